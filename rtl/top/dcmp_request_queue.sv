// ======================================================================
// dcmp_request_queue.sv   four-entry host request queue
// ======================================================================

module dcmp_request_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        host_req_valid,
  input  logic [63:0] host_req_data,
  output logic        ready_q,
  input  logic        host_req_ready,

  output logic        head_valid,
  output logic [15:0] head_tag,
  output logic [35:0] head_slot,
  output logic [5:0]  head_line,
  input  logic        head_pop,

  output logic        accepted
);

  // ------------------------------------------------------------------
  // West edge capture
  // ------------------------------------------------------------------

  // The pins go straight into these flops. A request counts only if the
  // gated ready that the host saw was high in the same cycle.
  logic        capture_valid;
  logic [57:0] capture_data;
  logic        capture_ready;

  always_ff @(posedge clk) begin
    capture_valid <= host_req_valid;
    capture_data  <= host_req_data[63:6];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_ready <= 1'b0;
    end else begin
      capture_ready <= host_req_ready;
    end
  end

  assign accepted = capture_valid & capture_ready;

  // ------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------

  logic [57:0] entry [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic        pop;

  assign pop = head_pop & head_valid;

  always_ff @(posedge clk) begin
    if (accepted) begin
      entry[write_pointer] <= capture_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
    end else begin
      if (accepted) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'b00, accepted} - {2'b00, pop};
    end
  end

  // ------------------------------------------------------------------
  // Ready
  // ------------------------------------------------------------------

  // Ready for the next cycle assumes that a request is taken in this one,
  // so the capture flop and the four entries can never overflow.
  logic [2:0] reserved;

  assign reserved = count + {2'b00, accepted} + {2'b00, host_req_ready} - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (reserved < 3'd4);
    end
  end

  // ------------------------------------------------------------------
  // Head
  // ------------------------------------------------------------------

  logic [57:0] head;

  assign head       = entry[read_pointer];
  assign head_valid = (count != 3'd0);
  assign head_tag   = head[57:42];
  assign head_slot  = head[41:6];
  assign head_line  = head[5:0];

endmodule
