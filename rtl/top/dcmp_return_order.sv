// ======================================================================
// dcmp_return_order.sv   slot free list, drain grants and host order
// ======================================================================

module dcmp_return_order #(
  parameter int GATE_LINES  = 10,
  parameter int STORE_LINES = 10
) (
  input  logic        clk,
  input  logic        rst_n,

  // Page records from dispatch
  input  logic        record_valid,
  output logic        record_space,
  input  logic [15:0] record_tag,
  input  logic [5:0]  record_line,
  input  logic        record_error,

  // Lane drains, lines in the spine stage and completed lines
  input  logic        drain_valid [4],
  input  logic [3:0]  drain_line [4],
  input  logic        drain_last [4],
  input  logic        stage_busy [4],
  input  logic        done_valid [4],
  input  logic [3:0]  done_line [4],
  input  logic        done_error [4],
  output logic [15:0] drain_free [4],

  // Slot of every line that starts, and of the line in the spine stage
  output logic        first_valid [4],
  output logic [6:0]  first_slot [4],
  input  logic [6:0]  stage_slot [4],

  // Command gate, by page sequence number, with the lines that each lane
  // has started of the two pages that can have started lines, by the
  // parity of the page's sequence number, and the page being returned
  output logic [3:0]  page_open,
  output logic [4:0]  lane_started [2][4],
  output logic [1:0]  page_returning,

  // Host read
  input  logic        send_allowed,
  output logic        send,
  output logic [6:0]  send_slot,
  output logic [5:0]  send_line,
  output logic [15:0] send_tag,
  output logic        send_last,
  output logic        send_error,

  // Page statistics
  output logic        page_done,
  output logic        page_failed,
  output logic [2:0]  page_kind,
  output logic [3:0]  page_lanes,
  output logic [15:0] page_tag
);

  localparam int SLOTS = 64 + STORE_LINES;

  // ------------------------------------------------------------------
  // Page records
  // ------------------------------------------------------------------

  // Entry 0 is always the current page, so the order logic below reads
  // its first line straight from flops.
  logic [22:0] record [4];
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic [3:0]  write_keep;
  logic [3:0]  write_shift;
  logic        pop;
  logic        pop_q;
  logic        current_valid;
  logic [15:0] current_tag;
  logic [5:0]  current_first;
  logic        current_error;

  // A finished page leaves the records a cycle after its last send, so
  // the shift hangs off a flop and not off the send.
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      write_keep[entry]  = record_valid & (count == entry[2:0]);
      write_shift[entry] = record_valid & (count == entry[2:0] + 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (pop_q ? write_shift[entry] : write_keep[entry]) begin
        record[entry] <= {record_error, record_line, record_tag};
      end else if (pop_q & (entry < 3)) begin
        record[entry] <= record[(entry + 1) % 4];
      end
    end
  end

  assign count_next = count + {2'd0, record_valid} - {2'd0, pop_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count        <= 3'd0;
      record_space <= 1'b0;
      pop_q        <= 1'b0;
    end else begin
      pop_q        <= pop;
      count        <= count_next;
      record_space <= (count_next < 3'd4);
    end
  end

  assign current_valid = (count != 3'd0);
  assign current_tag   = record[0][15:0];
  assign current_first = record[0][21:16];
  assign current_error = record[0][22];

  // Pages carry 2-bit sequence numbers in record order. The returning
  // page moves on in the cycle after its last send, while the finished
  // record is still in entry 0.
  logic [1:0] returning_page;
  logic [1:0] next_page;
  logic       next_valid;
  logic [5:0] next_first;

  assign next_page  = returning_page + 2'd1;
  assign next_valid = pop_q ? (count > 3'd2) : (count > 3'd1);
  assign next_first = pop_q ? record[2][21:16] : record[1][21:16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returning_page <= 2'd0;
    end else if (pop) begin
      returning_page <= next_page;
    end
  end

  // ------------------------------------------------------------------
  // First transfers
  // ------------------------------------------------------------------

  logic [3:0] between;
  logic [3:0] first;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      first[lane] = drain_valid[lane] & between[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      between <= 4'hf;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (drain_valid[lane]) begin
          between[lane] <= drain_last[lane];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Page of every lane's next line
  // ------------------------------------------------------------------

  // Each line number of a lane counts its first transfers against the
  // returning page's sequence number: its count goes up at every start and
  // down when the returning page has been returned, so it gives the page of
  // the lane's next line of that number as 0 for the returning page, 1 for
  // the next one and 2 for the one after. Every line of the returning page
  // has started before it is returned, so no count goes below 0.
  logic [1:0]  page_ahead [4][16];
  logic [15:0] on_returning [4];
  logic [15:0] on_next [4];
  logic [15:0] start_mask [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int line = 0; line < 16; line++) begin
        on_returning[lane][line] = (page_ahead[lane][line] == 2'd0);
        on_next[lane][line]      = (page_ahead[lane][line] == 2'd1);
      end
      start_mask[lane] = first[lane] ? (16'd1 << drain_line[lane]) : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int line = 0; line < 16; line++) begin
          page_ahead[lane][line] <= 2'd0;
        end
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int line = 0; line < 16; line++) begin
          page_ahead[lane][line] <= page_ahead[lane][line] + {1'b0, start_mask[lane][line]} - {1'b0, pop};
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Starts
  // ------------------------------------------------------------------

  // A start is registered with its line and page, its slot is in the
  // spine stage, and return ordering counts it from the next cycle on, so
  // the drain ports reach only the line counts, the slot choice, the
  // in-flight bits and the registers below. A next-page start counts for
  // the returning page when that page moves on in the same cycle. The line
  // and slot stay until the lane's next start, and so does its page, as
  // the line's count has moved on by one.
  logic [3:0] arrived;
  logic [3:0] arrived_line [4];
  logic [1:0] arrived_page [4];
  logic [3:0] arrived_returning;
  logic [3:0] arrived_next;
  logic [3:0] start_returning;
  logic [3:0] start_next;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      start_returning[lane] = first[lane] & on_returning[lane][drain_line[lane]];
      start_next[lane]      = first[lane] & on_next[lane][drain_line[lane]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived           <= 4'd0;
      arrived_returning <= 4'd0;
      arrived_next      <= 4'd0;
      for (int lane = 0; lane < 4; lane++) begin
        arrived_line[lane] <= 4'd0;
      end
    end else begin
      arrived           <= first;
      arrived_returning <= start_returning | (pop ? start_next : 4'd0);
      arrived_next      <= pop ? 4'd0 : start_next;
      for (int lane = 0; lane < 4; lane++) begin
        if (first[lane]) begin
          arrived_line[lane] <= drain_line[lane];
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      arrived_page[lane] = returning_page + page_ahead[lane][arrived_line[lane]] - 2'd1;
    end
  end

  // ------------------------------------------------------------------
  // Free list
  // ------------------------------------------------------------------

  // Lanes 0 and 1 take the two lowest free slots and lanes 2 and 3 the
  // two highest, so up to four starts find distinct slots in one cycle.
  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] free_left;
  logic [SLOTS-1:0] free_reversed;
  logic [SLOTS-1:0] low_rest;
  logic [SLOTS-1:0] high_rest;
  logic [SLOTS-1:0] high_reversed [2];
  logic [SLOTS-1:0] low_one [2];
  logic [SLOTS-1:0] high_one [2];
  logic [SLOTS-1:0] placed;
  logic [SLOTS-1:0] released;
  logic [6:0]       low_slot [2];
  logic [6:0]       high_slot [2];

  // The free list takes the slots of the registered starts off in the
  // next cycle, so the starts reach it only through flops. x & -x keeps
  // the lowest set bit of x.
  always_comb begin
    placed = '0;
    for (int lane = 0; lane < 4; lane++) begin
      placed = placed | (arrived[lane] ? (SLOTS'(1) << stage_slot[lane]) : '0);
    end
    free_left = free & ~placed;
    for (int slot = 0; slot < SLOTS; slot++) begin
      free_reversed[slot] = free_left[SLOTS - 1 - slot];
    end
    low_one[0]       = free_left & (~free_left + 1'b1);
    low_rest         = free_left & ~low_one[0];
    low_one[1]       = low_rest & (~low_rest + 1'b1);
    high_reversed[0] = free_reversed & (~free_reversed + 1'b1);
    high_rest        = free_reversed & ~high_reversed[0];
    high_reversed[1] = high_rest & (~high_rest + 1'b1);
    for (int slot = 0; slot < SLOTS; slot++) begin
      high_one[0][slot] = high_reversed[0][SLOTS - 1 - slot];
      high_one[1][slot] = high_reversed[1][SLOTS - 1 - slot];
    end
  end

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      low_slot[index]  = 7'd0;
      high_slot[index] = 7'd0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        low_slot[index]  = low_slot[index] | ({7{low_one[index][slot]}} & slot[6:0]);
        high_slot[index] = high_slot[index] | ({7{high_one[index][slot]}} & slot[6:0]);
      end
    end

    first_slot[0] = low_slot[0];
    first_slot[1] = first[0] ? low_slot[1] : low_slot[0];
    first_slot[2] = high_slot[0];
    first_slot[3] = first[2] ? high_slot[1] : high_slot[0];

    for (int lane = 0; lane < 4; lane++) begin
      first_valid[lane] = first[lane];
    end
    released = send ? (SLOTS'(1) << send_slot) : '0;
  end

  // A read slot is free from the next cycle on. The read entry takes the
  // slot's data in that cycle, before a new line can write it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
    end else begin
      free <= free_left | released;
    end
  end

  // ------------------------------------------------------------------
  // Slot counts
  // ------------------------------------------------------------------

  // F free slots, U lines of the returning page without a slot, and the
  // lines of the next page already placed. All three count the registered
  // starts, so no count waits on the drain ports.
  logic [6:0] free_count;
  logic [6:0] unplaced;
  logic [6:0] placed_next;
  logic [2:0] arrived_count;
  logic [2:0] returning_count;
  logic [2:0] next_count;

  always_comb begin
    arrived_count   = 3'd0;
    returning_count = 3'd0;
    next_count      = 3'd0;
    for (int lane = 0; lane < 4; lane++) begin
      arrived_count   = arrived_count + {2'd0, arrived[lane]};
      returning_count = returning_count + {2'd0, arrived_returning[lane]};
      next_count      = next_count + {2'd0, arrived_next[lane]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count  <= 7'(SLOTS);
      unplaced    <= 7'd64;
      placed_next <= 7'd0;
    end else begin
      free_count <= free_count - {4'd0, arrived_count} + {6'd0, send};
      if (pop) begin
        unplaced    <= 7'd64 - placed_next - {4'd0, next_count};
        placed_next <= 7'd0;
      end else begin
        unplaced    <= unplaced - {4'd0, returning_count};
        placed_next <= placed_next + {4'd0, next_count};
      end
    end
  end

  // ------------------------------------------------------------------
  // Grants
  // ------------------------------------------------------------------

  // A granted lane holds one slot for the next page until its start of a
  // next-page line is counted, a cycle after it reaches the top. The
  // grants are decided from flops, and a start leaves F - U - H as it was.
  // In the cycle in which any start reaches the top, its lane keeps its
  // grant but gets no next-page bits, because the lane's next start may
  // read them before the start is counted.
  logic [3:0] hold;
  logic [3:0] hold_left;
  logic [3:0] want;
  logic [3:0] candidate;
  logic [3:0] grant;
  logic [2:0] hold_count;
  logic [6:0] margin;
  logic [2:0] spare;
  logic [1:0] requested_lane;
  logic       requested_waits;
  logic [3:0] ahead [4];
  logic [2:0] rank [4];

  // The grant order comes from the cycle before, which only delays a
  // change of order by a cycle, while the counts that keep the grants
  // within the free slots stay current.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requested_lane  <= 2'd0;
      requested_waits <= 1'b0;
    end else begin
      requested_lane  <= next_first[5:4];
      requested_waits <= on_next[next_first[5:4]][next_first[3:0]];
    end
  end

  always_comb begin
    hold_count = 3'd0;
    for (int lane = 0; lane < 4; lane++) begin
      hold_left[lane] = hold[lane] & ~arrived_next[lane];
      hold_count      = hold_count + {2'd0, hold_left[lane]};
      want[lane]      = next_valid & (on_next[lane] != 16'd0);
      candidate[lane] = want[lane] & ~hold_left[lane];
    end

    // F - U - H after the registered starts
    margin = free_count - unplaced - {4'd0, next_count} - {4'd0, hold_count};
    spare  = (margin > 7'd4) ? 3'd4 : margin[2:0];

    // Next page's host order: the requested line's lane while that line
    // waits, then ascending lanes
    for (int lane = 0; lane < 4; lane++) begin
      rank[lane] = 3'd0;
      for (int other = 0; other < 4; other++) begin
        if (requested_waits & (requested_lane == other[1:0])) begin
          ahead[lane][other] = (other != lane);
        end else if (requested_waits & (requested_lane == lane[1:0])) begin
          ahead[lane][other] = 1'b0;
        end else begin
          ahead[lane][other] = (other < lane);
        end
        rank[lane] = rank[lane] + {2'd0, candidate[other] & ahead[lane][other]};
      end
      grant[lane] = (want[lane] & hold_left[lane]) | (candidate[lane] & (rank[lane] < spare));
    end
  end

  // Every grant ends when the returning page has been returned, because
  // the free slots then cover the new returning page's missing lines.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 4'd0;
    end else if (pop) begin
      hold <= 4'd0;
    end else begin
      hold <= grant;
    end
  end

  // ------------------------------------------------------------------
  // drain_free
  // ------------------------------------------------------------------

  // A line is on its way from its first transfer at the lane's port to
  // its last one in the spine stage. Its bit is low meanwhile, so the lane
  // sees it low after every start, even when its next line of that number
  // may start at once.
  logic [15:0] in_flight [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      in_flight[lane] = 16'd0;
      if (drain_valid[lane]) begin
        in_flight[lane] = in_flight[lane] | (16'd1 << drain_line[lane]);
      end
      if (stage_busy[lane]) begin
        in_flight[lane] = in_flight[lane] | (16'd1 << done_line[lane]);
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
        drain_free[lane] <= ~in_flight[lane]
                            & (on_returning[lane] | (on_next[lane] & {16{grant[lane] & ~first[lane]}}));
      end
    end
  end

  // ------------------------------------------------------------------
  // Slot map
  // ------------------------------------------------------------------

  // Bank b holds the slot, written bit and error flag of every line of
  // the page in flight whose sequence number has parity b
  logic [6:0]  map_slot [2][64];
  logic [63:0] map_written [2];
  logic [63:0] map_error [2];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int line = 0; line < 16; line++) begin
          if (arrived[lane] & (arrived_line[lane] == line[3:0]) & (arrived_page[lane][0] == bank[0])) begin
            map_slot[bank][16*lane + line] <= stage_slot[lane];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_written[0] <= 64'd0;
      map_written[1] <= 64'd0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int lane = 0; lane < 4; lane++) begin
          for (int line = 0; line < 16; line++) begin
            if (done_valid[lane] & (done_line[lane] == line[3:0]) & (arrived_page[lane][0] == bank[0])) begin
              map_written[bank][16*lane + line] <= 1'b1;
            end else if (pop & (returning_page[0] == bank[0])) begin
              map_written[bank][16*lane + line] <= 1'b0;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int line = 0; line < 16; line++) begin
          if (done_valid[lane] & (done_line[lane] == line[3:0]) & (arrived_page[lane][0] == bank[0])) begin
            map_error[bank][16*lane + line] <= done_error[lane];
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Command gate
  // ------------------------------------------------------------------

  // Registered starts of each lane in the two pages that can have started
  // lines, by the parity of the page's sequence number. The gate is
  // registered from the counts of the next cycle, so it opens two cycles
  // after the start that it waits for reaches the top.
  logic [4:0] started [2][4];
  logic [4:0] started_next [2][4];
  logic [1:0] started_enough;
  logic [1:0] returning_next;

  assign returning_next = pop ? next_page : returning_page;
  assign lane_started   = started;
  assign page_returning = returning_page;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      started_enough[bank] = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        if (pop & (returning_page[0] == bank[0])) begin
          started_next[bank][lane] = 5'd0;
        end else if (arrived[lane] & (arrived_page[lane][0] == bank[0])) begin
          started_next[bank][lane] = started[bank][lane] + 5'd1;
        end else begin
          started_next[bank][lane] = started[bank][lane];
        end
        started_enough[bank] = started_enough[bank] & (started_next[bank][lane] >= 5'(GATE_LINES));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int lane = 0; lane < 4; lane++) begin
          started[bank][lane] <= 5'd0;
        end
      end
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int lane = 0; lane < 4; lane++) begin
          started[bank][lane] <= started_next[bank][lane];
        end
      end
    end
  end

  // Page s is offered to the lanes once page s - 1 has been returned or
  // every lane has started GATE_LINES of its lines. No line of a page
  // two after the returning one has started yet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_open <= 4'd0;
    end else begin
      for (int page = 0; page < 4; page++) begin
        case (page[1:0] - returning_next)
          2'd0:    page_open[page] <= 1'b1;
          2'd1:    page_open[page] <= started_enough[returning_next[0]];
          2'd2:    page_open[page] <= started_enough[~returning_next[0]];
          default: page_open[page] <= (GATE_LINES == 0);
        endcase
      end
    end
  end

  // ------------------------------------------------------------------
  // Order
  // ------------------------------------------------------------------

  // Return i of a page carries the first line for i = 0, and otherwise
  // line j + (j >= first) with j = i - 1. The current and the following
  // line are kept in flops with their written bits and slots looked up a
  // cycle ahead, so a send never waits on a 64-way select. A looked-up
  // written bit stays true until the page has been returned. A page is
  // loaded only while its record is present, and the record stays until
  // the cycle after its last send.
  logic       loaded;
  logic [5:0] index;
  logic [5:0] following;
  logic [5:0] after_next;
  logic [5:0] next_line;
  logic       ready_q;
  logic       error_q;
  logic       current_written;
  logic       next_written;
  logic       bank;

  assign bank       = returning_page[0];
  assign following  = index + 6'd1;
  assign after_next = following + {5'd0, (following >= current_first)};

  assign current_written = map_written[bank][send_line];
  assign next_written    = map_written[bank][next_line];

  assign send       = loaded & ready_q & send_allowed;
  assign send_tag   = current_tag;
  assign send_last  = (index == 6'd63);
  assign send_error = error_q | current_error;
  assign pop        = send & send_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded  <= 1'b0;
      ready_q <= 1'b0;
    end else if (~loaded) begin
      loaded  <= current_valid & ~pop_q;
      ready_q <= 1'b0;
    end else if (pop) begin
      loaded  <= 1'b0;
      ready_q <= 1'b0;
    end else if (send) begin
      ready_q <= next_written;
    end else begin
      ready_q <= current_written;
    end
  end

  // The slot and error flag are written before the written bit, so those
  // looked up with the written bit belong to the same line.
  always_ff @(posedge clk) begin
    if (send) begin
      error_q <= map_error[bank][next_line];
    end else begin
      error_q <= map_error[bank][send_line];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_slot <= 7'd0;
    end else if (send) begin
      send_slot <= map_slot[bank][next_line];
    end else begin
      send_slot <= map_slot[bank][send_line];
    end
  end

  // The index is reset as well, since its clear behind ~loaded synthesizes
  // into logic that keeps an unknown start value in four-state simulation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index <= 6'd0;
    end else if (~loaded) begin
      index <= 6'd0;
    end else if (send) begin
      index <= following;
    end
  end

  always_ff @(posedge clk) begin
    if (~loaded) begin
      send_line <= current_first;
      next_line <= (current_first == 6'd0) ? 6'd1 : 6'd0;
    end else if (send) begin
      send_line <= next_line;
      next_line <= after_next;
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

  // A header error names no lane
  always_ff @(posedge clk) begin
    if (pop) begin
      page_failed <= (lanes_failed != 4'd0) | send_error;
      page_kind   <= current_error ? 3'd1 : 3'd2;
      page_lanes  <= current_error ? 4'd0 : (lanes_failed | lane_mask);
      page_tag    <= current_tag;
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

`ifndef SYNTHESIS
  // The checks start one cycle after a reset has been seen, so that a
  // four-state run from an unknown start does not judge the checker's own
  // unknown state
  logic checker_armed;
  logic checker_reset_seen;

  always_ff @(posedge clk) begin
    checker_armed <= (rst_n === 1'b1) && (checker_armed === 1'b1 || checker_reset_seen);
  end

  always_ff @(posedge clk) begin
    if (rst_n === 1'b0) begin
      checker_reset_seen <= 1'b1;
    end else if (checker_reset_seen !== 1'b1) begin
      checker_reset_seen <= 1'b0;
    end
  end

  // Slots that hold a line not yet read, kept apart from the free list
  logic [SLOTS-1:0] owned;
  logic [SLOTS-1:0] taken;

  always_comb begin
    taken = '0;
    for (int lane = 0; lane < 4; lane++) begin
      taken = taken | (first[lane] ? (SLOTS'(1) << first_slot[lane]) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owned <= '0;
    end else begin
      owned <= (owned | taken) & ~released;
    end
  end

  always_ff @(posedge clk) begin
    if (checker_armed === 1'b1) begin
      // Counts, with the starts of the last cycle taken off
      assert (free_count - {4'd0, arrived_count} == 7'($countones(free_left)));
      assert (free_count - {4'd0, arrived_count} >= unplaced - {4'd0, returning_count});
      assert ({1'b0, free_count} >= {1'b0, unplaced} + {5'd0, next_count} + {5'd0, hold_count});
      assert ($countones(first) <= $countones(free_left));

      // Slots
      for (int lane = 0; lane < 4; lane++) begin
        if (first[lane]) begin
          assert (first_slot[lane] < 7'(SLOTS));
          assert (free_left[first_slot[lane]] && !owned[first_slot[lane]]);
          for (int other = 0; other < 4; other++) begin
            assert ((other >= lane) || !first[other] || (first_slot[other] != first_slot[lane]));
          end
        end
      end
      if (send) begin
        assert (owned[send_slot]);
      end

      // Starts belong to the returning or the next page, and a start of
      // the next page finds its lane's grant held
      for (int lane = 0; lane < 4; lane++) begin
        if (arrived[lane]) begin
          assert (arrived_returning[lane] || arrived_next[lane]);
          assert (!arrived_next[lane] || hold[lane]);
        end
        assert (!hold_left[lane] || want[lane] || pop);
      end

      // No bit for a page after the next, and every line of the returning
      // page started before it has been returned
      for (int lane = 0; lane < 4; lane++) begin
        for (int line = 0; line < 16; line++) begin
          assert (!pop || (page_ahead[lane][line] != 2'd0));
          assert (page_ahead[lane][line] <= 2'd2);
          assert (!drain_free[lane][line] || (page_ahead[lane][line] <= 2'd1));
        end
      end
    end
  end
`endif

endmodule
