// ======================================================================
// directed_pkg.sv   results shared by the directed bench and monitors
// ======================================================================

package directed_pkg;

  localparam int MAX_PAGES    = 256;
  localparam int REPORT_LIMIT = 8;

  typedef enum int {
    CHECK_SLOTS,
    CHECK_SPACE,
    CHECK_FALL,
    CHECK_LATER,
    CHECK_GATE,
    CHECKS
  } check_e;

  int failures [CHECKS];
  int requested_line [MAX_PAGES];

  // Monitor state that the tests wait on
  int     page_lead [MAX_PAGES];
  int     lines_finished [MAX_PAGES][4];
  longint command_cycle [MAX_PAGES][4];
  longint page_end_cycle [MAX_PAGES];

  // Monitor counts since the last clear
  int writes;
  int reads;
  int starts;
  int next_page_starts;
  int least_space;
  int lanes_in_window;
  int gate_commands;
  int gate_least_lines;
  int grants;
  int withdrawn_grants;
  int short_grants;
  int shortest_withdrawn;

  // Slot reuse around the last read of a page, macro slots [0] and line
  // registers [1]
  int reuse_after_end [2];
  int start_before_end [2];
  int least_write_gap [2];
  int stored_lines;

  // Slots across a core reset. The monitor restarts most_held and
  // slots_used at each reset.
  int held_slots;
  int most_held;
  int slots_used;
  int reset_reuses;
  int reset_slot_errors;

  function automatic void clear();
    for (int check = 0; check < CHECKS; check++) begin
      failures[check] = 0;
    end
    writes             = 0;
    reads              = 0;
    starts             = 0;
    next_page_starts   = 0;
    least_space        = 1 << 30;
    lanes_in_window    = 0;
    gate_commands      = 0;
    grants             = 0;
    withdrawn_grants   = 0;
    short_grants       = 0;
    shortest_withdrawn = 1 << 30;
    gate_least_lines   = 1 << 30;
    for (int kind = 0; kind < 2; kind++) begin
      reuse_after_end[kind]  = 0;
      start_before_end[kind] = 0;
      least_write_gap[kind]  = 1 << 30;
    end
    stored_lines      = 0;
    reset_reuses      = 0;
    reset_slot_errors = 0;
  endfunction

  function automatic void fail(input check_e check, input string message);
    failures[check]++;
    if (failures[check] <= REPORT_LIMIT) begin
      $display("MONITOR ERROR %0t %s", $realtime, message);
    end
  endfunction

endpackage
