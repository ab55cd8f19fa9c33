// ======================================================================
// dcmp_lane_prepare.sv   history words that a window needs
// ======================================================================

module dcmp_lane_prepare (
  input  logic [1:0] a_kind,
  input  logic [3:0] a_count,
  input  logic [9:0] a_source,
  input  logic       b_valid,
  input  logic [1:0] b_kind,
  input  logic [3:0] b_count,
  input  logic [9:0] b_source,

  output logic [1:0] a_need,
  output logic [5:0] a_address [2],
  output logic [1:0] a_near [2],
  output logic [1:0] b_need,
  output logic [5:0] b_address [2],
  output logic [1:0] b_near [2]
);

  localparam logic [1:0] KIND_FAR = 2'd2;

  logic a_spill;
  logic b_spill;
  logic a_far;
  logic b_far;

  assign a_far   = a_kind == KIND_FAR;
  assign b_far   = b_valid && (b_kind == KIND_FAR);
  assign a_spill = ({1'b0, a_source[2:0]} + a_count) > 4'd8;
  assign b_spill = ({1'b0, b_source[2:0]} + b_count) > 4'd8;

  // Bank 0 holds even words, bank 1 odd words. A part reaches at most the
  // word of its first byte and the one after it.
  assign a_need[0]    = a_far && (!a_source[3] || a_spill);
  assign a_need[1]    = a_far && (a_source[3] || a_spill);
  assign a_address[0] = a_source[9:4] + {5'd0, a_source[3]};
  assign a_address[1] = a_source[9:4];
  assign a_near[0]    = a_source[5:4] + {1'b0, a_source[3]};
  assign a_near[1]    = a_source[5:4];

  assign b_need[0]    = b_far && (!b_source[3] || b_spill);
  assign b_need[1]    = b_far && (b_source[3] || b_spill);
  assign b_address[0] = b_source[9:4] + {5'd0, b_source[3]};
  assign b_address[1] = b_source[9:4];
  assign b_near[0]    = b_source[5:4] + {1'b0, b_source[3]};
  assign b_near[1]    = b_source[5:4];

endmodule
