// ======================================================================
// dcmp_host_return.sv   host return skid buffer at the west edge
// ======================================================================

module dcmp_host_return (
  input  logic         clk,
  input  logic         rst_n,

  // Line read from the return buffer
  input  logic         send,
  input  logic [15:0]  send_tag,
  input  logic [5:0]   send_line,
  input  logic         send_last,
  input  logic         send_error,
  input  logic [511:0] read_data,
  output logic         send_allowed,

  // West edge
  input  logic         port_enable,
  output logic         port_valid_q,
  input  logic         host_rsp_ready,
  output logic [511:0] host_rsp_data,
  output logic [15:0]  host_rsp_tag,
  output logic [5:0]   host_rsp_line,
  output logic         host_rsp_last,
  output logic         host_rsp_error,

  output logic         returned
);

  localparam int GROUPS     = 8;
  localparam int GROUP_BITS = 67;

  // ------------------------------------------------------------------
  // Handshake
  // ------------------------------------------------------------------

  logic accept;
  logic control_valid_q;
  logic control_load;
  logic transfer;

  assign accept       = host_rsp_ready & port_enable;
  assign control_load = ~control_valid_q | accept;
  assign transfer     = control_valid_q & accept;

  // ------------------------------------------------------------------
  // Lines in flight
  // ------------------------------------------------------------------

  // A line counts from its read until it leaves at the pins, and three
  // lines fill the read, skid and output entries. A read is therefore
  // issued only when its line has an entry waiting for it.
  //
  // host_rsp_ready only reaches transfer_q here. The stored count takes a
  // transfer a cycle late, and the count used below subtracts transfer_q
  // again, so the limit sees every transfer as early as before.
  logic       transfer_q;
  logic       last_q;
  logic [2:0] late_count;
  logic [2:0] in_flight;

  assign in_flight    = late_count - {2'd0, transfer_q};
  assign send_allowed = (in_flight != 3'd3);
  assign returned     = transfer_q & last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_q <= 1'b0;
      late_count <= 3'd0;
    end else begin
      transfer_q <= transfer;
      late_count <= late_count + {2'd0, send} - {2'd0, transfer_q};
    end
  end

  always_ff @(posedge clk) begin
    last_q <= host_rsp_last;
  end

  // ------------------------------------------------------------------
  // Read entry
  // ------------------------------------------------------------------

  logic         pending_valid;
  logic [23:0]  pending_meta;
  logic         read_valid;
  logic [535:0] read_entry;
  logic         skid_valid;

  always_ff @(posedge clk) begin
    if (send) begin
      pending_meta <= {send_error, send_last, send_line, send_tag};
    end
  end

  // The register file's output is taken only in the cycle after its read.
  // Its views do not promise to hold read data while ren is low, so no
  // later cycle may sample it.
  always_ff @(posedge clk) begin
    if (pending_valid) begin
      read_entry <= {pending_meta, read_data};
    end
  end

  // The count above keeps a new line from meeting a full read entry and
  // a full skid entry at once, so the read entry never drops a line.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      read_valid    <= 1'b0;
    end else begin
      pending_valid <= send;
      read_valid    <= pending_valid | (read_valid & skid_valid);
    end
  end

  // ------------------------------------------------------------------
  // Skid entry
  // ------------------------------------------------------------------

  logic [535:0] skid_entry;
  logic [535:0] next_entry;

  // The skid entry copies the read entry whenever it is empty, so its
  // enable and the output select come from flops.
  assign next_entry = skid_valid ? skid_entry : read_entry;

  always_ff @(posedge clk) begin
    if (~skid_valid) begin
      skid_entry <= read_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= ~control_load;
    end else begin
      skid_valid <= read_valid & ~control_load;
    end
  end

  // ------------------------------------------------------------------
  // Output entry
  // ------------------------------------------------------------------

  logic [GROUPS*GROUP_BITS-1:0] output_entry;

  // Each group of output flops has its own copy of the valid flag, and
  // host_rsp_ready meets it in the group's enable, so the late ready is
  // buffered to eight gates and not to one wide net. Every copy holds on
  // its own output, which keeps synthesis from merging the copies.
  for (genvar group = 0; group < GROUPS; group++) begin : g_output
    logic valid_copy_q;
    logic load;

    assign load = ~valid_copy_q | accept;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_copy_q <= 1'b0;
      end else if (load) begin
        valid_copy_q <= skid_valid | read_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        output_entry[GROUP_BITS*group +: GROUP_BITS] <= next_entry[GROUP_BITS*group +: GROUP_BITS];
      end
    end
  end

  // Control and port copies of the same flag. The port copy drives only
  // the reset gate in front of host_rsp_valid and the flag gates below.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_valid_q <= 1'b0;
    end else if (control_load) begin
      control_valid_q <= skid_valid | read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else if (~port_valid_q | accept) begin
      port_valid_q <= skid_valid | read_valid;
    end
  end

  assign host_rsp_data  = output_entry[511:0];
  assign host_rsp_tag   = output_entry[527:512];
  assign host_rsp_line  = output_entry[533:528];
  // The entry flops have no reset, so the two flags are gated by the
  // port's valid copy to be known from reset on
  assign host_rsp_last  = output_entry[534] & port_valid_q;
  assign host_rsp_error = output_entry[535] & port_valid_q;

endmodule
