// ======================================================================
// dcmp_dispatch.sv   sub-block commands and fetch loads per lane
// ======================================================================

module dcmp_dispatch (
  input  logic        clk,
  input  logic        rst_n,

  // Looked-up page
  input  logic        page_valid,
  output logic        page_ready,
  input  logic [15:0] page_tag,
  input  logic [35:0] page_slot,
  input  logic [5:0]  page_line,
  input  logic [63:0] page_header,
  input  logic [12:0] page_length [4],
  input  logic        page_error,

  // Page record to return ordering
  output logic        record_valid,
  input  logic        record_space,
  output logic [15:0] record_tag,
  output logic [5:0]  record_line,
  output logic        record_error,

  // Commands to the lanes' command registers
  output logic        cmd_valid [4],
  input  logic        cmd_ready [4],
  output logic [10:0] cmd_length [4],
  output logic [4:0]  cmd_skip [4],
  output logic        cmd_raw [4],
  output logic        cmd_error [4],
  output logic [4:0]  cmd_first [4],
  output logic [1:0]  cmd_page,

  // Fetch loads
  input  logic        fetch_idle [4],
  output logic        load_valid [4],
  output logic [35:0] load_slot,
  output logic [6:0]  load_beat [4],
  output logic [5:0]  load_beats [4],
  output logic [1:0]  first_lane
);

  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    ISSUE
  } state_t;

  state_t      state;
  logic        take;
  logic [3:0]  issued;
  logic [11:0] start_offset [4];
  logic [10:0] length_q [4];
  logic        error_q;
  logic [5:0]  line_q;

  assign page_ready   = (state == IDLE) & record_space;
  assign take         = page_valid & page_ready;
  assign record_valid = take;
  assign record_tag   = page_tag;
  assign record_line  = page_line;
  assign record_error = page_error;

  // ------------------------------------------------------------------
  // Page capture
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (take) begin
      start_offset[0] <= 12'd8;
      start_offset[1] <= page_header[11:0];
      start_offset[2] <= page_header[23:12];
      start_offset[3] <= page_header[35:24];
      for (int lane = 0; lane < 4; lane++) begin
        length_q[lane]  <= page_length[lane][10:0];
        cmd_raw[lane]   <= page_header[48 + lane];
      end
      error_q   <= page_error;
      line_q    <= page_line;
      load_slot <= page_slot;
    end
  end

  // ------------------------------------------------------------------
  // Command fields
  // ------------------------------------------------------------------

  // A sub-block of length 0 reads no input, even when its start is not
  // on a beat boundary.
  logic [11:0] span [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      span[lane] = {7'd0, start_offset[lane][4:0]} + {1'b0, length_q[lane]} + 12'd31;
    end
  end

  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      for (int lane = 0; lane < 4; lane++) begin
        cmd_error[lane]  <= error_q;
        cmd_first[lane]  <= {(line_q[5:4] == lane[1:0]), line_q[3:0]};
        cmd_skip[lane]   <= start_offset[lane][4:0];
        load_beat[lane]  <= start_offset[lane][11:5];
        if (error_q) begin
          cmd_length[lane] <= 11'd0;
          load_beats[lane] <= 6'd0;
        end else begin
          cmd_length[lane] <= length_q[lane];
          load_beats[lane] <= (length_q[lane] == 11'd0) ? 6'd0 : span[lane][10:5];
        end
      end
    end
  end

  // The fetch selects its pointer by this lane in every cycle, so it is
  // reset rather than left unknown until the first command.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_lane <= 2'd0;
    end else if (state == PREPARE) begin
      first_lane <= line_q[5:4];
    end
  end

  // ------------------------------------------------------------------
  // Issue
  // ------------------------------------------------------------------

  // Pages are numbered modulo 4 in record order, as return ordering
  // numbers them, and a page's number moves on once its last command has
  // been issued.
  //
  // A command waits until its lane has fetched every beat of the
  // previous one, because one set of fetch counters serves each lane.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= IDLE;
      issued   <= 4'd0;
      cmd_page <= 2'd0;
      for (int lane = 0; lane < 4; lane++) begin
        cmd_valid[lane] <= 1'b0;
      end
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          issued <= 4'd0;
          state  <= ISSUE;
        end
        ISSUE: begin
          for (int lane = 0; lane < 4; lane++) begin
            if (cmd_valid[lane] & cmd_ready[lane]) begin
              cmd_valid[lane] <= 1'b0;
              issued[lane]    <= 1'b1;
            end else if (~issued[lane] & fetch_idle[lane]) begin
              cmd_valid[lane] <= 1'b1;
            end
          end
          if (issued == 4'hf) begin
            state    <= IDLE;
            cmd_page <= cmd_page + 2'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      load_valid[lane] = cmd_valid[lane] & cmd_ready[lane];
    end
  end

endmodule
