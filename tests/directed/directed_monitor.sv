// ======================================================================
// directed_monitor.sv   slot ownership, drain_free and gate checks
// ======================================================================

`timescale 1ns/1ps

module directed_monitor #(
  parameter int SLOTS        = 64,
  parameter int GATE_LINES   = -1,
  parameter int FREE_LATENCY = 2,
  parameter bit RESET_FREES  = 1
) (
  input logic        clk,
  input logic        rst_n,

  // Lane ports
  input logic        drain_valid [4],
  input logic [3:0]  drain_line [4],
  input logic [1:0]  drain_pair [4],
  input logic        drain_last [4],
  input logic [15:0] drain_free [4],
  input logic        cmd_valid [4],
  input logic        cmd_ready [4],

  // Return buffer, one write port a column pair
  input logic        write_enable [4],
  input logic [6:0]  write_slot [4],
  input logic        read_enable,
  input logic [6:0]  read_slot
);

  import directed_pkg::*;

  localparam int MAX_SLOTS   = 128;
  localparam int QUEUE_DEPTH = 16;
  localparam int PAGE_LINES  = 64;

  // A lane starts a line two cycles before its first transfer leaves the
  // lane's port
  localparam int START_TO_PORT = 2;

  longint cycle;

  // ------------------------------------------------------------------
  // Lane state
  // ------------------------------------------------------------------

  bit     first_next [4];
  int     start_count [4][16];
  longint last_start [4][16];
  bit     seen_low [4][16];
  bit     grant_before [4];
  int     grant_page;
  longint grant_rise [4];
  int     line_slot [4];
  longint next_page_start [4];
  int     cmd_count [4];

  // Transfers on their way from a lane's port to the buffer
  int     queue_pair [4][QUEUE_DEPTH];
  int     queue_line [4][QUEUE_DEPTH];
  bit     queue_first [4][QUEUE_DEPTH];
  int     queue_page [4][QUEUE_DEPTH];
  longint queue_cycle [4][QUEUE_DEPTH];
  int     queue_head [4];
  int     queue_count [4];

  // ------------------------------------------------------------------
  // Slot and page state
  // ------------------------------------------------------------------

  bit     owned [MAX_SLOTS];
  int     owner_lane [MAX_SLOTS];
  int     owner_line [MAX_SLOTS];
  int     owner_page [MAX_SLOTS];
  int     owner_transfers [MAX_SLOTS];
  bit     was_read [MAX_SLOTS];
  bit     read_ended_page [MAX_SLOTS];
  longint read_cycle [MAX_SLOTS];

  // Slots across a core reset, which frees every slot
  int     epoch;
  bit     reset_before;
  int     owner_epoch [MAX_SLOTS];
  bit     held_at_reset [MAX_SLOTS];
  bit     used [MAX_SLOTS];

  int     read_count;
  int     started_unread;
  int     page_started [MAX_PAGES];
  int     lane_started [MAX_PAGES][4];
  longint page_first_start [MAX_PAGES][4];

  function automatic int returning();
    return read_count / PAGE_LINES;
  endfunction

  function automatic int host_line(input int requested, input int position);
    if (position == 0) begin
      return requested;
    end
    return (position - 1 < requested) ? position - 1 : position;
  endfunction

  function automatic void reset_state(input bit keep_slots);
    for (int lane = 0; lane < 4; lane++) begin
      first_next[lane]      = 1;
      line_slot[lane]       = -1;
      next_page_start[lane] = -100;
      grant_before[lane]    = 0;
      grant_rise[lane]      = -100;
      cmd_count[lane]       = 0;
      queue_head[lane]      = 0;
      queue_count[lane]     = 0;
      for (int line = 0; line < 16; line++) begin
        start_count[lane][line] = 0;
        last_start[lane][line]  = -100;
        seen_low[lane][line]    = 1;
      end
    end
    for (int slot = 0; slot < MAX_SLOTS; slot++) begin
      if (!keep_slots) begin
        owned[slot]           = 0;
        was_read[slot]        = 0;
        read_ended_page[slot] = 0;
      end
      used[slot] = 0;
    end
    if (!keep_slots) begin
      held_slots = 0;
    end
    most_held  = held_slots;
    slots_used = 0;
    for (int page = 0; page < MAX_PAGES; page++) begin
      page_started[page]   = 0;
      page_end_cycle[page] = -1;
      page_lead[page]      = -1;
      for (int lane = 0; lane < 4; lane++) begin
        lane_started[page][lane]     = 0;
        page_first_start[page][lane] = -1;
        lines_finished[page][lane]   = 0;
        command_cycle[page][lane]    = -1;
      end
    end
    read_count     = 0;
    started_unread = 0;
    grant_page     = 0;
  endfunction

  initial begin
    cycle        = 0;
    epoch        = 0;
    reset_before = 0;
    reset_state(0);
    for (int slot = 0; slot < MAX_SLOTS; slot++) begin
      held_at_reset[slot] = 0;
    end
  end

  // ------------------------------------------------------------------
  // Steps of one clock edge
  // ------------------------------------------------------------------

  // The slot read must hold the whole line that host order names next
  function automatic void check_read();
    int slot;
    int page;
    int line;
    slot = int'(read_slot);
    page = returning();
    line = host_line(requested_line[page % MAX_PAGES], read_count % PAGE_LINES);
    if (slot >= SLOTS || !owned[slot]) begin
      fail(CHECK_SLOTS, $sformatf("read of slot %0d for page %0d line %0d, but the slot holds no line", slot, page,
                                  line));
    end else if (owner_transfers[slot] != 4) begin
      fail(CHECK_SLOTS, $sformatf("read of slot %0d after %0d of the 4 transfers of page %0d line %0d", slot,
                                  owner_transfers[slot], owner_page[slot], owner_line[slot]));
    end else if (owner_page[slot] != page || owner_line[slot] != line) begin
      fail(CHECK_SLOTS, $sformatf("read of slot %0d holding page %0d line %0d, host order names page %0d line %0d",
                                  slot, owner_page[slot], owner_line[slot], page, line));
    end
    if (read_count % PAGE_LINES == PAGE_LINES - 1) begin
      page_end_cycle[page % MAX_PAGES] = cycle;
    end
  endfunction

  function automatic void start_line(input int lane);
    int line;
    int page;
    int space;
    int lanes;
    line = int'(drain_line[lane]);
    page = start_count[lane][line];

    if (!seen_low[lane][line]) begin
      fail(CHECK_FALL, $sformatf("lane %0d started line %0d of page %0d with drain_free not low since its start at cycle %0d",
                                 lane, line, page, last_start[lane][line]));
    end
    if (page > returning() + 1) begin
      fail(CHECK_LATER, $sformatf("lane %0d started line %0d of page %0d while page %0d is returned", lane, line, page,
                                  returning()));
    end else if (page < returning()) begin
      fail(CHECK_SLOTS, $sformatf("lane %0d started line %0d of page %0d, which has been read out", lane, line, page));
    end else if (page == returning() + 1) begin
      space = SLOTS - started_unread - (PAGE_LINES - page_started[returning() % MAX_PAGES]);
      least_space = (space < least_space) ? space : least_space;
      if (space < 1) begin
        fail(CHECK_SPACE, $sformatf("lane %0d started line %0d of page %0d with F - U = %0d, %0d lines of page %0d without a slot",
                                    lane, line, page, space, PAGE_LINES - page_started[returning() % MAX_PAGES],
                                    returning()));
      end
      next_page_starts++;
      next_page_start[lane] = cycle;
      lanes = 0;
      for (int other = 0; other < 4; other++) begin
        lanes += (cycle - next_page_start[other] < 4) ? 1 : 0;
      end
      lanes_in_window = (lanes > lanes_in_window) ? lanes : lanes_in_window;
    end

    start_count[lane][line]++;
    last_start[lane][line] = cycle;
    seen_low[lane][line]   = 0;
    started_unread++;
    page_started[page % MAX_PAGES]++;
    lane_started[page % MAX_PAGES][lane]++;
    starts++;
    if (page_first_start[page % MAX_PAGES][lane] < 0) begin
      page_first_start[page % MAX_PAGES][lane] = cycle;
      if (page_first_start[page % MAX_PAGES][0] >= 0 && page_first_start[page % MAX_PAGES][1] >= 0
          && page_first_start[page % MAX_PAGES][2] >= 0 && page_first_start[page % MAX_PAGES][3] >= 0) begin
        longint earliest;
        earliest = page_first_start[page % MAX_PAGES][0];
        for (int other = 1; other < 4; other++) begin
          earliest = (page_first_start[page % MAX_PAGES][other] < earliest) ? page_first_start[page % MAX_PAGES][other]
                                                                            : earliest;
        end
        page_lead[page % MAX_PAGES] = int'(cycle - earliest);
      end
    end
  endfunction

  function automatic void push_transfer(input int lane, input bit first);
    int tail;
    if (drain_last[lane]) begin
      lines_finished[(start_count[lane][drain_line[lane]] - 1) % MAX_PAGES][lane]++;
    end
    if (queue_count[lane] == QUEUE_DEPTH) begin
      fail(CHECK_SLOTS, $sformatf("lane %0d has %0d transfers on their way with no buffer write", lane, QUEUE_DEPTH));
      return;
    end
    tail = (queue_head[lane] + queue_count[lane]) % QUEUE_DEPTH;
    queue_pair[lane][tail]  = int'(drain_pair[lane]);
    queue_line[lane][tail]  = int'(drain_line[lane]);
    queue_first[lane][tail] = first;
    queue_page[lane][tail]  = start_count[lane][drain_line[lane]] - 1;
    queue_cycle[lane][tail] = cycle;
    queue_count[lane]++;
  endfunction

  // A write is the oldest transfer on its way to that column pair
  function automatic void check_write(input int pair);
    int     lane;
    int     head;
    int     slot;
    int     kind;
    int     line;
    int     page;
    longint start;
    lane = -1;
    for (int candidate = 0; candidate < 4; candidate++) begin
      head = queue_head[candidate];
      if (queue_count[candidate] > 0 && queue_pair[candidate][head] == pair
          && (lane < 0 || queue_cycle[candidate][head] < queue_cycle[lane][queue_head[lane]])) begin
        lane = candidate;
      end
    end
    if (lane < 0) begin
      fail(CHECK_SLOTS, $sformatf("write to column pair %0d with no transfer on its way", pair));
      return;
    end
    head = queue_head[lane];
    queue_head[lane]  = (head + 1) % QUEUE_DEPTH;
    queue_count[lane]--;
    slot  = int'(write_slot[pair]);
    line  = 16 * lane + queue_line[lane][head];
    page  = queue_page[lane][head];
    start = queue_cycle[lane][head] - START_TO_PORT;
    kind  = (slot >= 64) ? 1 : 0;
    writes++;

    if (slot >= SLOTS) begin
      fail(CHECK_SLOTS, $sformatf("page %0d line %0d written into slot %0d of %0d", page, line, slot, SLOTS));
      return;
    end

    if (queue_first[lane][head]) begin
      if (owned[slot] && owner_epoch[slot] != epoch) begin
        reset_slot_errors++;
        fail(CHECK_SLOTS, $sformatf("page %0d line %0d written into slot %0d, which holds page %0d line %0d from before the reset",
                                    page, line, slot, owner_page[slot], owner_line[slot]));
      end else if (owned[slot]) begin
        fail(CHECK_SLOTS, $sformatf("page %0d line %0d written into slot %0d, which holds page %0d line %0d not yet read",
                                    page, line, slot, owner_page[slot], owner_line[slot]));
      end else begin
        held_slots++;
        most_held = (held_slots > most_held) ? held_slots : most_held;
      end
      if (!used[slot]) begin
        used[slot] = 1;
        slots_used++;
        reset_reuses += held_at_reset[slot] ? 1 : 0;
      end
      if (was_read[slot]) begin
        least_write_gap[kind] = (cycle - read_cycle[slot] < least_write_gap[kind]) ? int'(cycle - read_cycle[slot])
                                                                                   : least_write_gap[kind];
        if (read_ended_page[slot] && start - read_cycle[slot] >= 1 && start - read_cycle[slot] <= 3) begin
          reuse_after_end[kind]++;
        end
      end
      if (page >= 1 && page_end_cycle[(page - 1) % MAX_PAGES] >= 0 && page_end_cycle[(page - 1) % MAX_PAGES] - start >= 1
          && page_end_cycle[(page - 1) % MAX_PAGES] - start <= 3) begin
        start_before_end[kind]++;
      end
      stored_lines += kind;
      owned[slot]           = 1;
      owner_lane[slot]      = lane;
      owner_line[slot]      = line;
      owner_page[slot]      = page;
      owner_transfers[slot] = 1;
      owner_epoch[slot]     = epoch;
      line_slot[lane]       = slot;
    end else if (slot != line_slot[lane]) begin
      fail(CHECK_SLOTS, $sformatf("transfer of page %0d line %0d written into slot %0d, its first went to slot %0d",
                                  page, line, slot, line_slot[lane]));
    end else if (!owned[slot] || owner_lane[slot] != lane || owner_line[slot] != line) begin
      fail(CHECK_SLOTS, $sformatf("transfer of page %0d line %0d written into slot %0d, which now holds another line",
                                  page, line, slot));
    end else begin
      owner_transfers[slot]++;
    end
  endfunction

  function automatic void apply_read();
    int slot;
    slot = int'(read_slot);
    if (slot < MAX_SLOTS) begin
      held_slots -= owned[slot] ? 1 : 0;
      owned[slot]           = 0;
      was_read[slot]        = 1;
      read_cycle[slot]      = cycle;
      read_ended_page[slot] = (read_count % PAGE_LINES == PAGE_LINES - 1);
    end
    read_count++;
    started_unread--;
    reads++;
  endfunction

  // A lane holds a grant while any bit of a next-page line is high, apart
  // from a line whose own start the top may not have seen yet. A grant
  // that ends with no next-page start since it began is withdrawn.
  function automatic void check_free_bits(input int lane);
    int line_page;
    bit granted;
    granted = 0;
    for (int line = 0; line < 16; line++) begin
      granted |= drain_free[lane][line] && start_count[lane][line] == returning() + 1
                 && cycle - last_start[lane][line] > FREE_LATENCY;
    end
    // Across a page switch the lines change class, so tracking restarts
    if (returning() != grant_page) begin
      grant_before[lane] = 0;
    end
    if (granted && !grant_before[lane]) begin
      grant_rise[lane] = cycle;
      grants++;
    end else if (!granted && grant_before[lane] && next_page_start[lane] < grant_rise[lane]) begin
      withdrawn_grants++;
      short_grants += (cycle - grant_rise[lane] <= 2) ? 1 : 0;
      shortest_withdrawn = (cycle - grant_rise[lane] < shortest_withdrawn) ? int'(cycle - grant_rise[lane])
                                                                          : shortest_withdrawn;
    end
    grant_before[lane] = granted;

    for (int line = 0; line < 16; line++) begin
      line_page = start_count[lane][line];
      if (drain_free[lane][line] && line_page > returning() + 1 && cycle - last_start[lane][line] > FREE_LATENCY) begin
        fail(CHECK_LATER, $sformatf("drain_free of lane %0d line %0d high, its next start is of page %0d and page %0d is returned",
                                    lane, line, line_page, returning()));
      end
      if (!drain_free[lane][line] && last_start[lane][line] != cycle) begin
        seen_low[lane][line] = 1;
      end
    end
  endfunction

  function automatic void check_command(input int lane);
    int page;
    int least;
    page = cmd_count[lane];
    cmd_count[lane]++;
    command_cycle[page % MAX_PAGES][lane] = cycle;
    if (page == 0 || GATE_LINES < 0) begin
      return;
    end
    gate_commands++;
    if (returning() > page - 1) begin
      return;
    end
    least = 16;
    for (int other = 0; other < 4; other++) begin
      least = (lane_started[(page - 1) % MAX_PAGES][other] < least) ? lane_started[(page - 1) % MAX_PAGES][other]
                                                                     : least;
    end
    gate_least_lines = (least < gate_least_lines) ? least : gate_least_lines;
    if (least < GATE_LINES) begin
      fail(CHECK_GATE, $sformatf("lane %0d took the command of page %0d with %0d lines of page %0d started in some lane, GATE_LINES %0d",
                                 lane, page, least, page - 1, GATE_LINES));
    end
  endfunction

  always @(posedge clk) begin
    bit later [4];
    cycle <= cycle + 1;
    if (!rst_n) begin
      if (reset_before) begin
        for (int slot = 0; slot < MAX_SLOTS; slot++) begin
          held_at_reset[slot] = owned[slot];
        end
        epoch++;
      end
      reset_state(!RESET_FREES);
    end else begin
      if (read_enable) begin
        check_read();
      end

      // Returning page's starts first, so they take no space from the others
      for (int lane = 0; lane < 4; lane++) begin
        later[lane] = start_count[lane][drain_line[lane]] > returning();
      end
      for (int pass = 0; pass < 2; pass++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (drain_valid[lane] && first_next[lane] && (later[lane] == (pass == 1))) begin
            start_line(lane);
          end
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (drain_valid[lane]) begin
          push_transfer(lane, first_next[lane]);
          first_next[lane] = drain_last[lane];
        end
      end

      for (int pair = 0; pair < 4; pair++) begin
        if (write_enable[pair]) begin
          check_write(pair);
        end
      end
      if (read_enable) begin
        apply_read();
      end

      for (int lane = 0; lane < 4; lane++) begin
        check_free_bits(lane);
        if (cmd_valid[lane] && cmd_ready[lane]) begin
          check_command(lane);
        end
      end
      grant_page = returning();
    end
    reset_before = rst_n;
  end

endmodule
