// ======================================================================
// dcmp_fetch.sv   credit-based fetch requests to memory
// ======================================================================

module dcmp_fetch (
  input  logic        clk,
  input  logic        rst_n,

  // Loads from dispatch
  input  logic        load_valid [4],
  input  logic [35:0] load_slot,
  input  logic [6:0]  load_beat [4],
  input  logic [5:0]  load_beats [4],
  input  logic [1:0]  first_lane,
  output logic        fetch_idle [4],

  // Header fetch
  input  logic        header_valid,
  input  logic [35:0] header_slot,
  output logic        header_accept,

  // Credits
  input  logic        in_credit [4],

  // Memory request port
  output logic        request_valid_q,
  input  logic        mem_req_valid,
  input  logic        mem_req_ready,
  output logic [42:0] mem_req_addr,
  output logic [4:0]  mem_req_beats,
  output logic [2:0]  mem_req_id
);

  // ------------------------------------------------------------------
  // Lane state
  // ------------------------------------------------------------------

  logic [35:0] slot [4];
  logic [6:0]  beat [4];
  logic [5:0]  beats_left [4];
  logic [5:0]  credits [4];
  logic        credit_q [4];
  logic        eligible_q [4];
  logic [2:0]  size_q [4];
  logic        opening [4];
  logic        follow [4];
  logic        wide [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        credit_q[lane] <= 1'b0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        credit_q[lane] <= in_credit[lane];
      end
    end
  end

  // Eligibility and size are registered from the state one cycle old.
  // Requests are at least two cycles apart, because the output flop must
  // empty first, so the lane state that they used has settled by then.
  logic [2:0] size [4];
  logic       eligible [4];
  logic       following;

  always_comb begin
    following = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (follow[lane] & ~wide[lane] & (beats_left[lane] > 6'd2)) begin
        size[lane] = 3'd2;
      end else if (beats_left[lane] > 6'd4) begin
        size[lane] = 3'd4;
      end else begin
        size[lane] = beats_left[lane][2:0];
      end
      eligible[lane] = (beats_left[lane] != 6'd0) & (credits[lane] >= {3'd0, size[lane]});
      following      = following | (follow[lane] & eligible[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        eligible_q[lane] <= 1'b0;
        size_q[lane]     <= 3'd0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        eligible_q[lane] <= eligible[lane] & (follow[lane] | ~following);
        size_q[lane]     <= size[lane];
      end
    end
  end

  // ------------------------------------------------------------------
  // Arbitration
  // ------------------------------------------------------------------

  logic       free;
  logic       lane_issue;
  logic [1:0] chosen;
  logic [1:0] pointer;
  logic [1:0] candidate;
  logic [3:0] grant;

  assign free          = ~request_valid_q;
  assign header_accept = free & header_valid;

  always_comb begin
    lane_issue = 1'b0;
    chosen     = pointer;
    for (int offset = 3; offset >= 0; offset--) begin
      candidate = pointer + offset[1:0];
      if (eligible_q[candidate]) begin
        lane_issue = 1'b1;
        chosen     = candidate;
      end
    end
    lane_issue = lane_issue & free & ~header_valid;
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      grant[lane] = lane_issue & (chosen == lane[1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 2'd0;
    end else if (load_valid[first_lane]) begin
      pointer <= first_lane;
    end else if (lane_issue) begin
      pointer <= chosen + 2'd1;
    end
  end

  // Opening share
  // The first request of a sub-block is followed at once by one of 4 beats
  // for the requested line's lane and of 2 for the others. The rotation
  // alone only keeps pace with a lane's literal rate, so a long opening
  // literal run is decoded from this lead. The requested line's lane waits
  // longest for its next share and gets the larger one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        opening[lane] <= 1'b0;
        follow[lane]  <= 1'b0;
        wide[lane]    <= 1'b0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (load_valid[lane]) begin
          opening[lane] <= 1'b1;
          follow[lane]  <= 1'b0;
          wide[lane]    <= (lane[1:0] == first_lane);
        end else if (grant[lane]) begin
          opening[lane] <= 1'b0;
          follow[lane]  <= opening[lane];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (load_valid[lane]) begin
        slot[lane] <= load_slot;
        beat[lane] <= load_beat[lane];
      end else if (grant[lane]) begin
        beat[lane] <= beat[lane] + {4'd0, size_q[lane]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        beats_left[lane] <= 6'd0;
        credits[lane]    <= 6'd32;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (load_valid[lane]) begin
          beats_left[lane] <= load_beats[lane];
        end else if (grant[lane]) begin
          beats_left[lane] <= beats_left[lane] - {3'd0, size_q[lane]};
        end
        credits[lane] <= credits[lane] + {5'd0, credit_q[lane]} - (grant[lane] ? {3'd0, size_q[lane]} : 6'd0);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      fetch_idle[lane] = (beats_left[lane] == 6'd0);
    end
  end

  // ------------------------------------------------------------------
  // Request flops
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
    end else if (header_accept | lane_issue) begin
      request_valid_q <= 1'b1;
    end else if (mem_req_valid & mem_req_ready) begin
      request_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_accept) begin
      mem_req_addr  <= {header_slot, 7'd0};
      mem_req_beats <= 5'd1;
      mem_req_id    <= 3'd4;
    end else if (lane_issue) begin
      mem_req_addr  <= {slot[chosen], beat[chosen]};
      mem_req_beats <= {2'd0, size_q[chosen]};
      mem_req_id    <= {1'b0, chosen};
    end
  end

endmodule
