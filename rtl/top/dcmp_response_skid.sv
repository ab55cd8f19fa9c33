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
  // Destination
  // ------------------------------------------------------------------

  // The id is decoded on the way in, so the head drives the landing
  // buffer enables from flops. Ids above 4 have no destination and are
  // dropped.
  logic [4:0] destination;

  always_comb begin
    for (int target = 0; target < 5; target++) begin
      destination[target] = (mem_rsp_id == target[2:0]);
    end
  end

  // ------------------------------------------------------------------
  // Head and spare entries
  // ------------------------------------------------------------------

  logic         push;
  logic         pop;
  logic         head_valid;
  logic [4:0]   head_target;
  logic [255:0] head_data;
  logic         spare_valid;
  logic [4:0]   spare_target;
  logic [255:0] spare_data;
  logic         load_head;

  assign push      = mem_rsp_valid & mem_rsp_ready;
  assign load_head = ~head_valid | pop;

  // The spare takes the pins whenever it is empty, and only its valid
  // flag depends on the handshake.
  always_ff @(posedge clk) begin
    if (~spare_valid) begin
      spare_target <= destination;
      spare_data   <= mem_rsp_data;
    end
    if (load_head) begin
      head_target <= spare_valid ? spare_target : destination;
      head_data   <= spare_valid ? spare_data : mem_rsp_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      ready_q     <= 1'b0;
    end else begin
      if (load_head) begin
        head_valid <= spare_valid | push;
      end
      if (spare_valid) begin
        spare_valid <= ~load_head;
      end else begin
        spare_valid <= push & ~load_head;
      end
      ready_q <= spare_valid ? ~load_head : ~(push & ~load_head);
    end
  end

  // ------------------------------------------------------------------
  // Steering
  // ------------------------------------------------------------------

  // Header beats never wait. A lane beat waits only for its own landing
  // buffer.
  logic [3:0] blocked;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      landing_valid[lane] = head_valid & head_target[lane] & landing_space[lane];
      blocked[lane]       = head_target[lane] & ~landing_space[lane];
    end
  end

  assign pop          = head_valid & (blocked == 4'd0);
  assign fill_valid   = head_valid & head_target[4];
  assign fill_data    = head_data[63:0];
  assign landing_data = head_data;

endmodule
