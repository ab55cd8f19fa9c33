// ======================================================================
// dcmp_return_buffer.sv   one-page line store in eight register files
// ======================================================================

module dcmp_return_buffer (
  input  logic         clk,
  input  logic         rst_n,

  // Lane drains
  input  logic         drain_valid [4],
  input  logic [3:0]   drain_line [4],
  input  logic [1:0]   drain_pair [4],
  input  logic [127:0] drain_data [4],
  input  logic         drain_last [4],
  input  logic         drain_error [4],

  // Lines in the spine stage, and lines completed
  output logic         stage_busy [4],
  output logic         done_valid [4],
  output logic [3:0]   done_line [4],
  output logic         done_error [4],

  // Host read
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [511:0] read_data
);

  // ------------------------------------------------------------------
  // Spine stage
  // ------------------------------------------------------------------

  logic         stage_valid [4];
  logic [3:0]   stage_line [4];
  logic [127:0] stage_data [4];
  logic         stage_last [4];
  logic         stage_error [4];
  logic [3:0]   select [4];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      stage_line[lane]  <= drain_line[lane];
      stage_data[lane]  <= drain_data[lane];
      stage_last[lane]  <= drain_last[lane];
      stage_error[lane] <= drain_error[lane];
    end
  end

  // One-hot lane select for every column pair, decoded ahead of the write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        stage_valid[lane] <= 1'b0;
      end
      for (int pair = 0; pair < 4; pair++) begin
        select[pair] <= 4'd0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        stage_valid[lane] <= drain_valid[lane];
      end
      for (int pair = 0; pair < 4; pair++) begin
        for (int lane = 0; lane < 4; lane++) begin
          select[pair][lane] <= drain_valid[lane] & (drain_pair[lane] == pair[1:0]);
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      stage_busy[lane] = stage_valid[lane];
      done_valid[lane] = stage_valid[lane] & stage_last[lane];
      done_line[lane]  = stage_line[lane];
      done_error[lane] = stage_error[lane];
    end
  end

  // ------------------------------------------------------------------
  // Column pairs
  // ------------------------------------------------------------------

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic         write_enable;
    logic [5:0]   write_address;
    logic [127:0] write_data;

    always_comb begin
      write_enable  = 1'b0;
      write_address = 6'd0;
      write_data    = '0;
      for (int lane = 0; lane < 4; lane++) begin
        write_enable  = write_enable | select[pair][lane];
        write_address = write_address | ({6{select[pair][lane]}} & {lane[1:0], stage_line[lane]});
        write_data    = write_data | ({128{select[pair][lane]}} & stage_data[lane]);
      end
    end

    for (genvar half = 0; half < 2; half++) begin : g_column
      dcmp_regfile_64x64 u_column (
        .clk               (clk),
        .read_enable       (read_enable),
        .read_address      (read_address),
        .read_data         (read_data[128*pair + 64*half +: 64]),
        .write_enable      (write_enable),
        .write_address     (write_address),
        .write_data        (write_data[64*half +: 64]),
        .write_byte_enable (8'hff)
      );
    end
  end

endmodule
