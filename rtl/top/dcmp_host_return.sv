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
  output logic         output_valid_q,
  input  logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [511:0] host_rsp_data,
  output logic [15:0]  host_rsp_tag,
  output logic [5:0]   host_rsp_line,
  output logic         host_rsp_last,
  output logic         host_rsp_error,

  output logic         returned
);

  // ------------------------------------------------------------------
  // Lines in flight
  // ------------------------------------------------------------------

  // At most three lines are between the read and the pins. The register
  // file holds its read data until the next read, so the read stage below
  // keeps a line for as long as no new read is issued, and three lines
  // always fit in the read stage and the two skid entries.
  logic [1:0] in_flight;
  logic       transfer;

  assign transfer     = host_rsp_valid & host_rsp_ready;
  assign send_allowed = (in_flight != 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 2'd0;
      returned  <= 1'b0;
    end else begin
      in_flight <= in_flight + {1'b0, send} - {1'b0, transfer};
      returned  <= transfer & host_rsp_last;
    end
  end

  // ------------------------------------------------------------------
  // Read stage
  // ------------------------------------------------------------------

  logic         pending_valid;
  logic [23:0]  pending_meta;
  logic         read_valid;
  logic [23:0]  read_meta;
  logic [511:0] read_data_q;
  logic         push;

  // Macro data is registered with no logic in front of it
  always_ff @(posedge clk) begin
    read_data_q <= read_data;
  end

  always_ff @(posedge clk) begin
    if (send) begin
      pending_meta <= {send_error, send_last, send_line, send_tag};
    end
    if (pending_valid) begin
      read_meta <= pending_meta;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      read_valid    <= 1'b0;
    end else begin
      pending_valid <= send;
      read_valid    <= pending_valid | (read_valid & ~push);
    end
  end

  // ------------------------------------------------------------------
  // Skid entries
  // ------------------------------------------------------------------

  logic         skid_valid;
  logic [535:0] skid;
  logic [535:0] output_entry;
  logic         load_output;

  // Outside reset the pin valid equals the output flag, so the late ready
  // meets one gate before the output entry.
  assign push        = read_valid & ~skid_valid;
  assign load_output = ~output_valid_q | host_rsp_ready;

  // Only the output entry waits on host_rsp_ready. The skid entry takes
  // the read stage whenever it is empty, which halves the load on that
  // late input.
  always_ff @(posedge clk) begin
    if (load_output) begin
      output_entry <= skid_valid ? skid : {read_meta, read_data_q};
    end
    if (~skid_valid) begin
      skid <= {read_meta, read_data_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid_q <= 1'b0;
      skid_valid     <= 1'b0;
    end else begin
      if (load_output) begin
        output_valid_q <= skid_valid | push;
      end
      if (skid_valid) begin
        skid_valid <= ~load_output;
      end else begin
        skid_valid <= push & ~load_output;
      end
    end
  end

  assign host_rsp_data  = output_entry[511:0];
  assign host_rsp_tag   = output_entry[527:512];
  assign host_rsp_line  = output_entry[533:528];
  assign host_rsp_last  = output_entry[534];
  assign host_rsp_error = output_entry[535];

endmodule
