// ======================================================================
// dcmp_response_skid.sv   memory data skid and steering by id
// ======================================================================

module dcmp_response_skid (
  input  logic         clk,
  input  logic         rst_n,

  // East edge
  input  logic         mem_rsp_valid,
  input  logic         mem_rsp_ready,
  input  logic [255:0] mem_rsp_data,
  input  logic [2:0]   mem_rsp_id,
  output logic         ready_q,

  // Header fill
  output logic         fill_valid,
  output logic [63:0]  fill_data,

  // Landing buffers
  input  logic         landing_space [4],
  output logic         landing_valid [4],
  output logic [255:0] landing_data
);

  // ------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------

  logic [255:0] data [2];
  logic [2:0]   id [2];
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   count;
  logic         push;
  logic         pop;

  assign push = mem_rsp_valid & mem_rsp_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      data[write_pointer] <= mem_rsp_data;
      id[write_pointer]   <= mem_rsp_id;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
      ready_q       <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
      count         <= count + {1'b0, push} - {1'b0, pop};
      ready_q       <= ((count + {1'b0, push} - {1'b0, pop}) != 2'd2);
    end
  end

  // ------------------------------------------------------------------
  // Steering
  // ------------------------------------------------------------------

  // Header beats and ids above 4 never wait. A lane beat waits only for
  // its own landing buffer.
  logic [2:0] head_id;
  logic       head_valid;
  logic       lane_beat;

  assign head_valid   = (count != 2'd0);
  assign head_id      = id[read_pointer];
  assign landing_data = data[read_pointer];
  assign fill_data    = landing_data[63:0];
  assign lane_beat    = ~head_id[2];
  assign fill_valid   = head_valid & (head_id == 3'd4);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      landing_valid[lane] = head_valid & lane_beat & (head_id[1:0] == lane[1:0]) & landing_space[lane];
    end
  end

  assign pop = head_valid & (~lane_beat | landing_space[head_id[1:0]]);

endmodule
