// ======================================================================
// dcmp_return_order.sv   line slot tracking and host return order
// ======================================================================

module dcmp_return_order (
  input  logic        clk,
  input  logic        rst_n,

  // Page records from dispatch
  input  logic        record_valid,
  output logic        record_space,
  input  logic [15:0] record_tag,
  input  logic [5:0]  record_line,
  input  logic        record_error,

  // Completed lines
  input  logic        done_valid [4],
  input  logic [3:0]  done_line [4],
  input  logic        done_error [4],
  output logic [15:0] drain_free [4],

  // Host read
  input  logic        send_allowed,
  output logic        send,
  output logic [5:0]  send_line,
  output logic [15:0] send_tag,
  output logic        send_last,
  output logic        send_error,

  // Page statistics
  output logic        page_done,
  output logic        page_failed,
  output logic [2:0]  page_kind,
  output logic [3:0]  page_lanes,
  output logic [15:0] page_tag,

  output logic        busy
);

  // ------------------------------------------------------------------
  // Page records
  // ------------------------------------------------------------------

  logic [22:0] record [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic        pop;
  logic        current_valid;
  logic [15:0] current_tag;
  logic [5:0]  current_first;
  logic        current_error;

  always_ff @(posedge clk) begin
    if (record_valid) begin
      record[write_pointer] <= {record_error, record_line, record_tag};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
      record_space  <= 1'b0;
    end else begin
      if (record_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count        <= count + {2'd0, record_valid} - {2'd0, pop};
      record_space <= ((count + {2'd0, record_valid} - {2'd0, pop}) < 3'd4);
    end
  end

  assign current_valid = (count != 3'd0);
  assign current_tag   = record[read_pointer][15:0];
  assign current_first = record[read_pointer][21:16];
  assign current_error = record[read_pointer][22];

  // ------------------------------------------------------------------
  // Line slots
  // ------------------------------------------------------------------

  // A slot holds a written line until it is sent. Nothing else marks it,
  // so the next page may write it as soon as its line has left.
  logic [63:0] written;
  logic [63:0] line_error;
  logic [63:0] sent_mask;

  assign sent_mask = send ? (64'd1 << send_line) : 64'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 64'd0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int line = 0; line < 16; line++) begin
          if (done_valid[lane] & (done_line[lane] == line[3:0])) begin
            written[16*lane + line] <= 1'b1;
          end else if (sent_mask[16*lane + line]) begin
            written[16*lane + line] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int line = 0; line < 16; line++) begin
        if (done_valid[lane] & (done_line[lane] == line[3:0])) begin
          line_error[16*lane + line] <= done_error[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        drain_free[lane] <= 16'd0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        drain_free[lane] <= ~written[16*lane +: 16];
      end
    end
  end

  // ------------------------------------------------------------------
  // Order
  // ------------------------------------------------------------------

  // The requested line leaves first, then the others ascending. The next
  // ascending line is kept ahead so that it never equals the first line.
  logic       first_pending;
  logic [5:0] next_line;
  logic [5:0] sent_count;
  logic [5:0] step_one;
  logic [5:0] step_two;

  assign send_line  = first_pending ? current_first : next_line;
  assign send       = current_valid & send_allowed & written[send_line];
  assign send_tag   = current_tag;
  assign send_last  = (sent_count == 6'd63);
  assign send_error = line_error[send_line] | current_error;
  assign pop        = send & send_last;

  assign step_one = next_line + 6'd1;
  assign step_two = next_line + 6'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pending <= 1'b1;
      next_line     <= 6'd0;
      sent_count    <= 6'd0;
    end else if (send) begin
      sent_count <= sent_count + 6'd1;
      if (send_last) begin
        first_pending <= 1'b1;
      end else if (first_pending) begin
        first_pending <= 1'b0;
        next_line     <= (current_first == 6'd0) ? 6'd1 : 6'd0;
      end else begin
        next_line <= (step_one == current_first) ? step_two : step_one;
      end
    end
  end

  // ------------------------------------------------------------------
  // Page statistics
  // ------------------------------------------------------------------

  logic [3:0] lanes_failed;
  logic [3:0] lane_mask;

  assign lane_mask = send_error ? (4'd1 << send_line[5:4]) : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes_failed <= 4'd0;
      page_done    <= 1'b0;
    end else begin
      page_done <= pop;
      if (pop) begin
        lanes_failed <= 4'd0;
      end else if (send) begin
        lanes_failed <= lanes_failed | lane_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      page_failed <= (lanes_failed != 4'd0) | send_error;
      page_kind   <= current_error ? 3'd1 : 3'd2;
      page_lanes  <= lanes_failed | lane_mask;
      page_tag    <= current_tag;
    end
  end

  assign busy = current_valid;

endmodule
