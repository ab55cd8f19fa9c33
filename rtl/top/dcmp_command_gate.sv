// ======================================================================
// dcmp_command_gate.sv   one command register a lane, gated by page
// ======================================================================

module dcmp_command_gate #(
  parameter int STAGGER = 7
) (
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
  input  logic [1:0]  first_lane,

  // Pages that the lanes may begin, by sequence number, the lines that
  // each lane has started of the two pages that can have started lines,
  // by parity, and the page being returned
  input  logic [3:0]  page_open,
  input  logic [4:0]  lane_started [2][4],
  input  logic [1:0]  page_returning,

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

  // A command of page s is offered STAGGER cycles after the gate opens
  // for each lane ahead of its own: a lane that has started more lines of
  // page s - 1, or as many and comes earlier in page s's fetch order from
  // the requested line's lane. Lanes that run one behind the other take
  // their commands in that order, as they need them; lanes that the gate
  // has held level with each other leave it one behind the other, as the
  // fetch would have started them. A page offered because page s - 1 has
  // been returned has no count to rank by and is offered to every lane.
  localparam int WAIT_BITS = $clog2(3 * STAGGER + 1);

  logic [1:0]           fetch_rank [4];
  logic [WAIT_BITS-1:0] waited [4];
  logic                 due [4];
  logic                 open [4];
  logic [4:0]           progress [4][4];
  logic [1:0]           ahead [4];
  logic                 ranked [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      cmd_ready[lane] = ~full[lane];
      move[lane]      = cmd_valid[lane] & ~full[lane];
      full_next[lane] = move[lane] | (full[lane] & ~(lane_valid[lane] & lane_ready[lane]));
      page_next[lane] = move[lane] ? cmd_page : page[lane];
      open[lane]      = full[lane] & page_open[page[lane]];
      ranked[lane]    = (page[lane] != page_returning);
      for (int other = 0; other < 4; other++) begin
        progress[lane][other] = lane_started[~page[lane][0]][other];
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      ahead[lane] = 2'd0;
      for (int other = 0; other < 4; other++) begin
        if ((other != lane) &&
            ((progress[lane][other] > progress[lane][lane]) ||
             ((progress[lane][other] == progress[lane][lane]) && (fetch_rank[other] < fetch_rank[lane])))) begin
          ahead[lane] = ahead[lane] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        fetch_rank[lane] <= 2'd0;
        waited[lane]     <= '0;
        due[lane]        <= 1'b0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (move[lane]) begin
          fetch_rank[lane] <= lane[1:0] - first_lane;
          waited[lane]     <= '0;
          due[lane]        <= 1'b0;
        end else if (open[lane] & ~due[lane]) begin
          if (32'(waited[lane]) < 3 * STAGGER) begin
            waited[lane] <= waited[lane] + 1'b1;
          end
          due[lane] <= ~ranked[lane] | (32'(waited[lane]) + 1 >= 32'(ahead[lane]) * STAGGER);
        end
      end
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

  // The lane's cmd_valid is a select of two flops and an AND with a
  // third, so the gate takes one cycle less
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_valid[lane] = open[lane] & due[lane];
    end
  end

endmodule
