// ======================================================================
// dcmp_lane_select.sv   byte selects of a window in stream order
// ======================================================================

module dcmp_lane_select (
  input  logic [1:0] a_kind,
  input  logic [3:0] a_count,
  input  logic [3:0] a_offset,
  input  logic       a_short,
  input  logic [3:0] a_source,
  input  logic [1:0] b_kind,
  input  logic [3:0] b_offset,
  input  logic       b_short,
  input  logic [3:0] b_source,
  output logic [6:0] byte_select [8]
);

  localparam logic [1:0] KIND_LITERAL = 2'd0;
  localparam logic [1:0] KIND_NEAR    = 2'd1;

  localparam logic [1:0] SOURCE_A       = 2'd0;
  localparam logic [1:0] SOURCE_B       = 2'd1;
  localparam logic [1:0] SOURCE_LITERAL = 2'd2;

  // Index modulo an offset of 1 to 7, for pattern replication
  function automatic logic [2:0] repeat_index(input logic [2:0] index, input logic [2:0] offset);
    logic [2:0] result;
    case ({offset, index})
      6'o10: result = 3'd0;
      6'o11: result = 3'd0;
      6'o12: result = 3'd0;
      6'o13: result = 3'd0;
      6'o14: result = 3'd0;
      6'o15: result = 3'd0;
      6'o16: result = 3'd0;
      6'o17: result = 3'd0;
      6'o20: result = 3'd0;
      6'o21: result = 3'd1;
      6'o22: result = 3'd0;
      6'o23: result = 3'd1;
      6'o24: result = 3'd0;
      6'o25: result = 3'd1;
      6'o26: result = 3'd0;
      6'o27: result = 3'd1;
      6'o30: result = 3'd0;
      6'o31: result = 3'd1;
      6'o32: result = 3'd2;
      6'o33: result = 3'd0;
      6'o34: result = 3'd1;
      6'o35: result = 3'd2;
      6'o36: result = 3'd0;
      6'o37: result = 3'd1;
      6'o40: result = 3'd0;
      6'o41: result = 3'd1;
      6'o42: result = 3'd2;
      6'o43: result = 3'd3;
      6'o44: result = 3'd0;
      6'o45: result = 3'd1;
      6'o46: result = 3'd2;
      6'o47: result = 3'd3;
      6'o50: result = 3'd0;
      6'o51: result = 3'd1;
      6'o52: result = 3'd2;
      6'o53: result = 3'd3;
      6'o54: result = 3'd4;
      6'o55: result = 3'd0;
      6'o56: result = 3'd1;
      6'o57: result = 3'd2;
      6'o60: result = 3'd0;
      6'o61: result = 3'd1;
      6'o62: result = 3'd2;
      6'o63: result = 3'd3;
      6'o64: result = 3'd4;
      6'o65: result = 3'd5;
      6'o66: result = 3'd0;
      6'o67: result = 3'd1;
      6'o70: result = 3'd0;
      6'o71: result = 3'd1;
      6'o72: result = 3'd2;
      6'o73: result = 3'd3;
      6'o74: result = 3'd4;
      6'o75: result = 3'd5;
      6'o76: result = 3'd6;
      6'o77: result = 3'd0;
      default: result = index;
    endcase
    return result;
  endfunction

  // Offsets below 8 repeat, and only offsets below 16 can reach a byte of
  // part A in the same window (a_short and b_short flag offsets below 16)
  logic a_repeat;
  logic b_repeat;

  assign a_repeat = a_short && !a_offset[3];
  assign b_repeat = b_short && !b_offset[3];

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      logic [2:0] a_index;
      logic [2:0] b_index;
      logic [4:0] reach;
      logic [3:0] distance;

      a_index = 3'(index);
      b_index = 3'(index) - a_count[2:0];
      if (a_kind == KIND_NEAR && a_repeat) begin
        a_index = repeat_index(a_index, a_offset[2:0]);
      end
      if (b_kind == KIND_NEAR && b_repeat) begin
        b_index = repeat_index(b_index, b_offset[2:0]);
      end
      reach    = {1'b0, a_count} + {2'b00, b_index};
      distance = reach[3:0] - b_offset;

      if (4'(index) < a_count) begin
        if (a_kind == KIND_LITERAL) begin
          byte_select[index] = {1'b0, SOURCE_LITERAL, 1'b0, a_index};
        end else begin
          byte_select[index] = {1'b0, SOURCE_A, a_source + {1'b0, a_index}};
        end
      end else if (b_kind == KIND_LITERAL) begin
        byte_select[index] = {1'b0, SOURCE_LITERAL, 1'b0, b_index};
      end else if (b_kind == KIND_NEAR && b_short && ({1'b0, b_offset} <= reach)) begin
        // A near source inside this window is an earlier byte of part A
        byte_select[index] = {1'b1, 3'd0, distance[2:0]};
      end else begin
        byte_select[index] = {1'b0, SOURCE_B, b_source + {1'b0, b_index}};
      end
    end
  end

endmodule
