// ======================================================================
// dcmp_command_gate.sv   one command register a lane, gated by page
// ======================================================================

module dcmp_command_gate (
  input  logic        clk,
  input  logic        rst_n,

  // Commands from dispatch
  input  logic        cmd_valid [4],
  output logic        cmd_ready [4],
  input  logic [10:0] cmd_length [4],
  input  logic [4:0]  cmd_skip [4],
  input  logic        cmd_raw [4],
  input  logic        cmd_error [4],
  input  logic [4:0]  cmd_first [4],
  input  logic [1:0]  cmd_page,

  // Pages that the lanes may begin, by sequence number
  input  logic [3:0]  page_open,

  // Lane commands
  output logic        lane_valid [4],
  input  logic        lane_ready [4],
  output logic [10:0] lane_length [4],
  output logic [4:0]  lane_skip [4],
  output logic        lane_raw [4],
  output logic        lane_error [4],
  output logic [4:0]  lane_first [4]
);

  logic [1:0] page [4];
  logic       full [4];
  logic       move [4];
  logic       full_next [4];
  logic [1:0] page_next [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      cmd_ready[lane] = ~full[lane];
      move[lane]      = cmd_valid[lane] & ~full[lane];
      full_next[lane] = move[lane] | (full[lane] & ~(lane_valid[lane] & lane_ready[lane]));
      page_next[lane] = move[lane] ? cmd_page : page[lane];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (move[lane]) begin
        lane_length[lane] <= cmd_length[lane];
        lane_skip[lane]   <= cmd_skip[lane];
        lane_raw[lane]    <= cmd_raw[lane];
        lane_error[lane]  <= cmd_error[lane];
        lane_first[lane]  <= cmd_first[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        full[lane] <= 1'b0;
        page[lane] <= 2'd0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        full[lane] <= full_next[lane];
        page[lane] <= page_next[lane];
      end
    end
  end

  // The lane's cmd_valid is a select of two flops, so the gate takes one
  // cycle less
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_valid[lane] = full[lane] & page_open[page[lane]];
    end
  end

endmodule
