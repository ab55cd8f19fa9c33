// ======================================================================
// dcmp_return_buffer.sv   line slots in register files and line registers
// ======================================================================

module dcmp_return_buffer #(
  parameter int STORE_LINES = 10
) (
  input  logic         clk,
  input  logic         rst_n,

  // Lane drains
  input  logic         drain_valid [4],
  input  logic [3:0]   drain_line [4],
  input  logic [1:0]   drain_pair [4],
  input  logic [127:0] drain_data [4],
  input  logic         drain_last [4],
  input  logic         drain_error [4],
  input  logic         first_valid [4],
  input  logic [6:0]   first_slot [4],

  // Lines in the spine stage, and lines completed
  output logic         stage_busy [4],
  output logic [6:0]   stage_slot [4],
  output logic         done_valid [4],
  output logic [3:0]   done_line [4],
  output logic         done_error [4],

  // Host read
  input  logic         read_enable,
  input  logic [6:0]   read_slot,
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

  // A line keeps the slot of its first transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        stage_slot[lane] <= 7'd0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (first_valid[lane]) begin
          stage_slot[lane] <= first_slot[lane];
        end
      end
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

  // Slots 0 to 63 are word addresses of the register files and slots 64
  // and above are line registers. Each column pair keeps its 16 bytes of the
  // line registers beside its two macros, written from its own write bus.
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic         write_enable;
    logic         store_enable;
    logic [6:0]   write_slot;
    logic [127:0] write_data;
    logic [127:0] macro_data;
    logic [127:0] store [STORE_LINES];
    logic         store_read;
    logic [3:0]   store_index;

    always_comb begin
      write_enable = 1'b0;
      store_enable = 1'b0;
      write_slot   = 7'd0;
      write_data   = '0;
      for (int lane = 0; lane < 4; lane++) begin
        write_enable = write_enable | (select[pair][lane] & ~stage_slot[lane][6]);
        store_enable = store_enable | (select[pair][lane] & stage_slot[lane][6]);
        write_slot   = write_slot | ({7{select[pair][lane]}} & stage_slot[lane]);
        write_data   = write_data | ({128{select[pair][lane]}} & stage_data[lane]);
      end
    end

    for (genvar half = 0; half < 2; half++) begin : g_column
      dcmp_regfile_64x64 u_column (
        .clk               (clk),
        .read_enable       (read_enable & ~read_slot[6]),
        .read_address      (read_slot[5:0]),
        .read_data         (macro_data[64*half +: 64]),
        .write_enable      (write_enable),
        .write_address     (write_slot[5:0]),
        .write_data        (write_data[64*half +: 64]),
        .write_byte_enable (8'hff)
      );
    end

    // Line registers
    always_ff @(posedge clk) begin
      if (store_enable) begin
        store[write_slot[3:0]] <= write_data;
      end
    end

    // The select is registered at the read, so the read entry takes the
    // macros' or the line register's data in the same cycle after it.
    // A read slot is written again at the earliest two cycles later.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        store_read  <= 1'b0;
        store_index <= 4'd0;
      end else if (read_enable) begin
        store_read  <= read_slot[6];
        store_index <= read_slot[3:0];
      end
    end

    assign read_data[128*pair +: 128] = store_read ? store[store_index] : macro_data;
  end

endmodule
