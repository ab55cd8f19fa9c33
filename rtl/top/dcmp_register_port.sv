// ======================================================================
// dcmp_register_port.sv   four-phase register handshake on reg_clk
// ======================================================================

module dcmp_register_port (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        core_ready,

  // Pins
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        ack_q,
  output logic [31:0] rdata_q,

  // Crossing to the core
  output logic        request_level,
  output logic        access_write,
  output logic [13:0] access_address,
  output logic [9:0]  access_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RETRY,
    ACK
  } state_t;

  state_t state;
  logic   ack_sync;
  logic   core_ready_q;

  dcmp_sync u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (rst_n),
    .data_in  (core_ack),
    .data_out (ack_sync)
  );

  // core_ready falls asynchronously with rst_n. The handshake takes it
  // through this one flop, so that its flops never split between two next
  // states on the edge of the fall. It has no reset, so the port's own
  // reset does not move the first request after reg_rst_n.
  always_ff @(posedge reg_clk) begin
    core_ready_q <= core_ready;
  end

  // ------------------------------------------------------------------
  // Request capture
  // ------------------------------------------------------------------

  // The pins are sampled only while idle, so the core reads held values
  // for as long as the request level is high. Only the write data bits
  // that some register uses cross (bit 31 and bits 8:0).
  always_ff @(posedge reg_clk) begin
    if (state == IDLE) begin
      access_write   <= reg_write;
      access_address <= reg_addr[15:2];
      access_wdata   <= {reg_wdata[31], reg_wdata[8:0]};
    end
  end

  // ------------------------------------------------------------------
  // Handshake
  // ------------------------------------------------------------------

  // A new request starts only after the core has dropped the acknowledge
  // of the previous one, which also covers the cycles after this port
  // leaves reset while the core still holds an old acknowledge.
  //
  // A transfer waiting for the core withdraws its request once core_ready_q
  // is low, because an acknowledge already on its way through the
  // synchronizer would carry data read before the reset. The request is
  // raised again once the core has left reset and its acknowledge is seen
  // low.
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      request_level <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req & ~ack_sync & core_ready_q) begin
            request_level <= 1'b1;
            state         <= WAIT;
          end
        end
        WAIT: begin
          if (~core_ready_q) begin
            request_level <= 1'b0;
            state         <= RETRY;
          end else if (ack_sync) begin
            request_level <= 1'b0;
            state         <= ACK;
          end
        end
        RETRY: begin
          if (core_ready_q & ~ack_sync) begin
            request_level <= 1'b1;
            state         <= WAIT;
          end
        end
        ACK: begin
          if (~ack_q) begin
            state <= RETRY;
          end else if (~reg_req) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // reg_ack never rises while the core is in reset, so the acknowledge
  // also takes core_ready itself on the edge that enters ACK. It is the
  // only other flop that sees the fall. When it stays low, ACK passes on
  // to RETRY and the access is performed again after the reset. When it
  // rises with core_ready_q already low, the data was taken before the
  // reset and the transfer completes.
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else if ((state == WAIT) & core_ready_q & ack_sync) begin
      ack_q <= core_ready;
    end else if ((state == ACK) & ~reg_req) begin
      ack_q <= 1'b0;
    end
  end

  // Core read data is held while the acknowledge crosses, so it is taken
  // only on the synchronized acknowledge.
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      rdata_q <= 32'd0;
    end else if ((state == WAIT) & ack_sync & core_ready_q) begin
      rdata_q <= core_rdata;
    end
  end

endmodule
