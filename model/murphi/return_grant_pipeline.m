-- ======================================================================
-- return_grant_pipeline.m   free list grants, cycle by cycle
-- ======================================================================

-- ----------------------------------------------------------------------
-- Sizes and rules
-- ----------------------------------------------------------------------

const
  LANES            : 2;
  LINES_PER_LANE   : 2;
  LINES            : LANES * LINES_PER_LANE;
  STORE_SLOTS      : 1;
  SLOTS            : LINES + STORE_SLOTS;
  PAGES_IN_FLIGHT  : 3;
  HISTORY_SLOTS    : 2;

  -- A line holds the lane's port for four cycles. A start reaches the
  -- top two cycles later, and drain_free reaches the lane two cycles
  -- after the top decides it.
  PORT_CYCLES      : 4;
  PATH_STAGES      : 3;

  -- Rules of the design. Each one set to false must make the model fail,
  -- and make model checks the first two.
  COUNT_ON_ARRIVAL : true;
  THREE_CYCLE_TAIL : true;
  LOW_ON_ARRIVAL   : true;

  -- Another form of the count on arrival. The grant that a first transfer
  -- used ends a cycle later, and in the decision of the arrival cycle its
  -- lane is not granted again and gets no next-page bits.
  COUNT_NEXT_CYCLE : true;
  MASK_ON_ARRIVAL  : true;

  -- Checks of the grant counts: a next-page first transfer finds its
  -- lane's reservation, and F is at least U + H in every decision. Off,
  -- a variant runs on until a line finds no free slot.
  CHECK_GRANTS     : true;

  -- Pages request line 0 or the last line only, unless this is true.
  ALL_REQUESTED_LINES : false;

  -- Inputs of a clock edge, for two lanes: each lane starts one of its
  -- lines or none, and the top withdraws any set of grants
  LANE_CHOICES     : LINES_PER_LANE + 1;
  LANE_INPUTS      : LANE_CHOICES * LANE_CHOICES;
  WITHDRAW_MASKS   : 4;

type
  lane_t       : 0 .. LANES - 1;
  local_t      : 0 .. LINES_PER_LANE - 1;
  line_t       : 0 .. LINES - 1;
  position_t   : 0 .. LINES;
  slot_t       : scalarset (SLOTS);
  count_t      : 0 .. SLOTS + LINES;

  -- page counted from the page being returned (0)
  offset_t     : 0 .. PAGES_IN_FLIGHT;
  mapped_t     : 0 .. 1;
  history_t    : 0 .. HISTORY_SLOTS - 1;
  open_t       : 0 .. HISTORY_SLOTS;
  stage_t      : 0 .. PATH_STAGES - 1;
  port_t       : 0 .. PORT_CYCLES - 1;
  transfer_count_t : 0 .. PORT_CYCLES - 1;
  tail_t       : 0 .. 2;

  line_state_t : enum { LINE_CODING, LINE_WAITING, LINE_STARTED };
  grant_t      : enum { GRANT_NONE, GRANT_HELD, GRANT_TAIL, GRANT_USED };

  command_t : record
    valid : boolean;
    page  : offset_t;
  end;

  sub_block_t : record
    page : offset_t;
    line : array [local_t] of line_state_t;
  end;

  -- a first transfer on its way from the lane to the top
  transfer_t : record
    valid : boolean;
    page  : offset_t;
    line  : local_t;
  end;

  -- transfers 2 to 4 of a line that has its slot
  writing_t : record
    valid : boolean;
    slot  : slot_t;
    page  : mapped_t;
    line  : local_t;
    left  : transfer_count_t;
  end;

  lane_state_t : record
    next      : command_t;
    open      : open_t;
    sub_block : array [history_t] of sub_block_t;
    view      : array [local_t] of boolean;
    armed     : array [local_t] of boolean;
    port      : port_t;
  end;

  slot_state_t : record
    owned   : boolean;
    written : boolean;
    page    : mapped_t;
    line    : line_t;
  end;

  page_queue_t : record
    requested : array [0 .. PAGES_IN_FLIGHT - 1] of line_t;
    count     : 0 .. PAGES_IN_FLIGHT;
  end;

  release_t : record
    valid : boolean;
    slot  : slot_t;
  end;

  free_bits_t : array [lane_t] of array [local_t] of boolean;

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  -- lanes
  lane        : array [lane_t] of lane_state_t;

  -- drain path: lane output flop, spine flop and, in the variant, one more
  path        : array [lane_t] of array [stage_t] of transfer_t;
  writing     : array [lane_t] of writing_t;

  -- top: drain_free register, page of each lane's next line, grants
  free_out    : free_bits_t;
  next_page   : array [lane_t] of array [local_t] of offset_t;
  grant       : array [lane_t] of grant_t;
  tail        : array [lane_t] of tail_t;
  withdrawn   : boolean;

  -- return buffer and return ordering
  slot        : array [slot_t] of slot_state_t;
  slot_map    : array [mapped_t] of array [line_t] of slot_t;
  pages       : page_queue_t;
  position    : position_t;
  release     : release_t;

-- ----------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------

function line_of (l : lane_t; n : local_t) : line_t;
begin
  return l * LINES_PER_LANE + n;
end;

-- Host order: the requested line, then the others in ascending order
function host_line (requested : line_t; index : position_t) : line_t;
var
  seen : position_t;
begin
  if index = 0 then
    return requested;
  end;
  seen := 0;
  for candidate : line_t do
    if candidate != requested then
      seen := seen + 1;
      if seen = index then
        return candidate;
      end;
    end;
  end;
  error "host order position out of range";
end;

-- Stage that the top takes
function last_stage () : stage_t;
begin
  if COUNT_ON_ARRIVAL then
    return 1;
  end;
  return 2;
end;

-- Reservation after a withdrawal
function tail_decisions () : tail_t;
begin
  if THREE_CYCLE_TAIL then
    return 2;
  end;
  return 1;
end;

-- F
function free_slots () : count_t;
var
  count : count_t;
begin
  count := 0;
  for s : slot_t do
    if !slot[s].owned then
      count := count + 1;
    end;
  end;
  return count;
end;

-- U: lines of the returning page without a slot
function unplaced_lines () : count_t;
var
  count : count_t;
begin
  count := 0;
  if pages.count = 0 then
    return 0;
  end;
  for l : lane_t do
    for n : local_t do
      if next_page[l][n] = 0 then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- H: grants that hold a slot
function held_grants () : count_t;
var
  count : count_t;
begin
  count := 0;
  for l : lane_t do
    if grant[l] = GRANT_HELD | grant[l] = GRANT_TAIL then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Line that lane l starts at this edge, LINES_PER_LANE for none
function lane_input (inputs : 0 .. LANE_INPUTS - 1; l : lane_t) : 0 .. LANE_CHOICES - 1;
var
  code : 0 .. LANE_INPUTS - 1;
begin
  code := inputs;
  for k : lane_t do
    if k < l then
      code := code / LANE_CHOICES;
    end;
  end;
  return code % LANE_CHOICES;
end;

function starts (choice : 0 .. LANE_CHOICES - 1) : boolean;
begin
  return choice < LINES_PER_LANE;
end;

function withdraws (mask : 0 .. WITHDRAW_MASKS - 1; l : lane_t) : boolean;
var
  code : 0 .. WITHDRAW_MASKS - 1;
begin
  code := mask;
  for k : lane_t do
    if k < l then
      code := code / 2;
    end;
  end;
  return code % 2 = 1;
end;

-- ----------------------------------------------------------------------
-- Lane helpers
-- ----------------------------------------------------------------------

function coding_left (l : lane_t) : boolean;
begin
  if lane[l].open = 0 then
    return false;
  end;
  for n : local_t do
    if lane[l].sub_block[lane[l].open - 1].line[n] = LINE_CODING then
      return true;
    end;
  end;
  return false;
end;

-- Oldest sub-block still owing line n
function oldest_holding (l : lane_t; n : local_t) : open_t;
begin
  for h : history_t do
    if h < lane[l].open then
      if lane[l].sub_block[h].line[n] != LINE_STARTED then
        return h;
      end;
    end;
  end;
  return HISTORY_SLOTS;
end;

-- A finished line may start when the port is free, drain_free is high in
-- the lane's view and the lane has seen it low since it last started
-- that number.
function may_start (l : lane_t; n : local_t) : boolean;
var
  h : open_t;
begin
  h := oldest_holding(l, n);
  if h = HISTORY_SLOTS then
    return false;
  end;
  return lane[l].port = 0 &
         lane[l].view[n] &
         lane[l].armed[n] &
         lane[l].sub_block[h].line[n] = LINE_WAITING;
end;

procedure finish_line (l : lane_t);
var
  done : boolean;
begin
  done := false;
  for n : local_t do
    if !done & lane[l].sub_block[lane[l].open - 1].line[n] = LINE_CODING then
      lane[l].sub_block[lane[l].open - 1].line[n] := LINE_WAITING;
      done := true;
    end;
  end;
end;

procedure retire (l : lane_t);
begin
  if lane[l].open = 0 then
    return;
  end;
  for n : local_t do
    if lane[l].sub_block[0].line[n] != LINE_STARTED then
      return;
    end;
  end;
  if lane[l].open = 2 then
    lane[l].sub_block[0] := lane[l].sub_block[1];
  end;
  lane[l].open := lane[l].open - 1;
  undefine lane[l].sub_block[lane[l].open];
end;

-- Next command into the history
procedure take_command (l : lane_t);
begin
  if !lane[l].next.valid | lane[l].open = HISTORY_SLOTS | coding_left(l) then
    return;
  end;
  lane[l].sub_block[lane[l].open].page := lane[l].next.page;
  for n : local_t do
    lane[l].sub_block[lane[l].open].line[n] := LINE_CODING;
  end;
  lane[l].open := lane[l].open + 1;
  undefine lane[l].next;
  lane[l].next.valid := false;
end;

-- ----------------------------------------------------------------------
-- Return ordering helpers
-- ----------------------------------------------------------------------

procedure clear_transfer (var transfer : transfer_t);
begin
  undefine transfer;
  transfer.valid := false;
end;

-- Page switch, which ends every grant
procedure advance_pages ();
begin
  for s : slot_t do
    if slot[s].owned then
      assert slot[s].page = 1 "slot of the returned page still owned";
      slot[s].page := 0;
    end;
  end;

  for line : line_t do
    assert isundefined(slot_map[0][line]) "slot map of the returned page not empty";
    if !isundefined(slot_map[1][line]) then
      slot_map[0][line] := slot_map[1][line];
      undefine slot_map[1][line];
    end;
  end;

  for l : lane_t do
    for n : local_t do
      assert next_page[l][n] > 0 "line of the returned page without a slot";
      next_page[l][n] := next_page[l][n] - 1;
    end;
    grant[l] := GRANT_NONE;
    tail[l] := 0;

    if lane[l].next.valid then
      lane[l].next.page := lane[l].next.page - 1;
    end;
    for h : history_t do
      if h < lane[l].open then
        lane[l].sub_block[h].page := lane[l].sub_block[h].page - 1;
      end;
    end;
    for stage : stage_t do
      if path[l][stage].valid then
        path[l][stage].page := path[l][stage].page - 1;
      end;
    end;
    if writing[l].valid then
      assert writing[l].page = 1 "line of the returned page still written";
      writing[l].page := 0;
    end;
  end;

  for index : 0 .. PAGES_IN_FLIGHT - 2 do
    if index + 1 < pages.count then
      pages.requested[index] := pages.requested[index + 1];
    end;
  end;
  pages.count := pages.count - 1;
  undefine pages.requested[pages.count];
  position := 0;
  withdrawn := false;
end;

-- A first transfer reaches the top: it takes a free slot, and the slot
-- count, U and the lane's grant change in this cycle's decision.
procedure arrive (l : lane_t; var arriving : free_bits_t);
var
  transfer : transfer_t;
  n        : local_t;
  line     : line_t;
  found    : boolean;
  chosen   : slot_t;
begin
  transfer := path[l][last_stage()];
  n := transfer.line;
  line := line_of(l, n);

  if transfer.page >= 2 then
    error "line of a page after the next";
  end;
  if transfer.page != next_page[l][n] then
    error "line ahead of the line of that number of an earlier page";
  end;
  if CHECK_GRANTS & transfer.page = 1 & grant[l] = GRANT_NONE then
    error "next-page line arrives at a lane without a grant";
  end;
  if !isundefined(slot_map[transfer.page][line]) then
    error "line written twice";
  end;
  assert !writing[l].valid "first transfer while the lane's last line is written";

  -- Slots are a scalarset and every free slot is alike, so taking the
  -- first one covers every allocation order.
  found := false;
  for s : slot_t do
    if !found & !slot[s].owned then
      found := true;
      chosen := s;
    end;
  end;
  if !found then
    error "line finds no free slot";
  end;

  slot[chosen].owned := true;
  slot[chosen].written := false;
  slot[chosen].page := transfer.page;
  slot[chosen].line := line;
  slot_map[transfer.page][line] := chosen;

  writing[l].valid := true;
  writing[l].slot := chosen;
  writing[l].page := transfer.page;
  writing[l].line := n;
  writing[l].left := PORT_CYCLES - 1;

  next_page[l][n] := next_page[l][n] + 1;
  if transfer.page = 1 then
    tail[l] := 0;
    if COUNT_NEXT_CYCLE then
      grant[l] := GRANT_USED;
    else
      grant[l] := GRANT_NONE;
    end;
  end;
  arriving[l][n] := true;
end;

-- Transfers 2 to 4 write the line's slot, which must still hold it
procedure write_transfer (l : lane_t);
var
  s : slot_t;
begin
  s := writing[l].slot;
  if !slot[s].owned | slot[s].written |
     slot[s].page != writing[l].page | slot[s].line != line_of(l, writing[l].line) then
    error "slot written while another line owns it";
  end;
  writing[l].left := writing[l].left - 1;
  if writing[l].left = 0 then
    slot[s].written := true;
    undefine writing[l];
    writing[l].valid := false;
  end;
end;

-- ----------------------------------------------------------------------
-- drain_free
-- ----------------------------------------------------------------------

-- The decision of this cycle, after its first transfers and its freed
-- slot. Bits of the returning page are high, bits of the next page follow
-- the lane's grant, and bits of later pages are low. A line whose first
-- transfer arrives in this cycle is low, so the lane sees every start.
procedure decide (withdraw : 0 .. WITHDRAW_MASKS - 1; arriving : free_bits_t;
                  var bits : free_bits_t);
var
  spare   : count_t;
  line    : line_t;
  l       : lane_t;
  n       : local_t;
  visited : array [lane_t] of boolean;
begin
  -- reservations of withdrawn grants
  for k : lane_t do
    if grant[k] = GRANT_TAIL then
      if tail[k] = 0 then
        grant[k] := GRANT_NONE;
      else
        tail[k] := tail[k] - 1;
      end;
    end;
    if withdraws(withdraw, k) & grant[k] = GRANT_HELD then
      grant[k] := GRANT_TAIL;
      tail[k] := tail_decisions();
      withdrawn := true;
    end;
  end;

  if CHECK_GRANTS & free_slots() < unplaced_lines() + held_grants() then
    error "free slots fewer than the returning page's lines and the grants";
  end;

  -- grants in the next page's host order while F - U - H is at least one
  if free_slots() < unplaced_lines() + held_grants() then
    spare := 0;
  else
    spare := free_slots() - unplaced_lines() - held_grants();
  end;
  if pages.count >= 2 then
    for k : lane_t do
      visited[k] := false;
    end;
    for index : 0 .. LINES - 1 do
      line := host_line(pages.requested[1], index);
      l := line / LINES_PER_LANE;
      n := line % LINES_PER_LANE;
      if next_page[l][n] = 1 & !visited[l] then
        visited[l] := true;
        if grant[l] = GRANT_NONE & spare >= 1 then
          grant[l] := GRANT_HELD;
          spare := spare - 1;
        end;
      end;
    end;
  end;

  for k : lane_t do
    for m : local_t do
      if pages.count = 0 | (LOW_ON_ARRIVAL & arriving[k][m]) then
        bits[k][m] := false;
      elsif next_page[k][m] = 0 then
        bits[k][m] := true;
      elsif next_page[k][m] = 1 & pages.count >= 2 then
        bits[k][m] := grant[k] = GRANT_HELD |
                      (grant[k] = GRANT_USED & !MASK_ON_ARRIVAL);
        if COUNT_NEXT_CYCLE & MASK_ON_ARRIVAL then
          for arrived : local_t do
            if arriving[k][arrived] then
              bits[k][m] := false;
            end;
          end;
        end;
      else
        bits[k][m] := false;
      end;
    end;
  end;

  -- a used grant ends after this decision
  for k : lane_t do
    if grant[k] = GRANT_USED then
      grant[k] := GRANT_NONE;
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------

startstate "reset"
begin
  for l : lane_t do
    undefine lane[l];
    lane[l].next.valid := false;
    lane[l].open := 0;
    lane[l].port := 0;
    for n : local_t do
      lane[l].view[n] := false;
      lane[l].armed[n] := true;
      free_out[l][n] := false;
      next_page[l][n] := 0;
    end;
    for stage : stage_t do
      clear_transfer(path[l][stage]);
    end;
    undefine writing[l];
    writing[l].valid := false;
    grant[l] := GRANT_NONE;
    tail[l] := 0;
  end;

  for s : slot_t do
    undefine slot[s];
    slot[s].owned := false;
  end;
  undefine slot_map;
  undefine pages;
  pages.count := 0;
  position := 0;
  undefine release;
  release.valid := false;
  withdrawn := false;
end;

-- ----------------------------------------------------------------------
-- One clk cycle
-- ----------------------------------------------------------------------

-- Inputs of the edge: the host takes a line or stalls, the top withdraws
-- grants, and each lane starts one of its waiting lines or none. Inputs
-- that would change nothing are left out.
ruleset withdraw : 0 .. WITHDRAW_MASKS - 1; inputs : 0 .. LANE_INPUTS - 1; ready : boolean do
  rule "clock edge"
    forall l : lane_t do
      (!withdraws(withdraw, l) | (grant[l] = GRANT_HELD & !withdrawn)) &
      (!starts(lane_input(inputs, l)) | may_start(l, lane_input(inputs, l)))
    endforall &
    (!ready | (pages.count > 0 & position < LINES &
               !isundefined(slot_map[0][host_line(pages.requested[0], position)]) &
               slot[slot_map[0][host_line(pages.requested[0], position)]].written))
  ==>
  var
    arriving : free_bits_t;
    bits     : free_bits_t;
    line     : line_t;
    s        : slot_t;
    returned : boolean;
    choice   : 0 .. LANE_CHOICES - 1;
    n        : local_t;
    h        : open_t;
  begin
    -- Host read, on the state before this edge
    if ready then
      line := host_line(pages.requested[0], position);
      s := slot_map[0][line];
      if !slot[s].owned | !slot[s].written | slot[s].page != 0 | slot[s].line != line then
        error "host reads a slot that does not hold its line";
      end;
      undefine slot_map[0][line];
    end;

    -- Lines being written, then first transfers reaching the top
    for l : lane_t do
      for m : local_t do
        arriving[l][m] := false;
      end;
    end;
    for l : lane_t do
      if writing[l].valid then
        write_transfer(l);
      end;
    end;
    for l : lane_t do
      if path[l][last_stage()].valid then
        arrive(l, arriving);
      end;
    end;

    -- The slot read in the last cycle is free in this one
    returned := false;
    if release.valid then
      undefine slot[release.slot];
      slot[release.slot].owned := false;
      returned := position = LINES;
      undefine release;
      release.valid := false;
    end;
    if ready then
      release.valid := true;
      release.slot := s;
      position := position + 1;
    end;
    if returned then
      advance_pages();
    end;

    decide(withdraw, arriving, bits);

    -- Lanes act on the view registered from the top two cycles ago
    for l : lane_t do
      choice := lane_input(inputs, l);
      for index : 0 .. PATH_STAGES - 2 do
        if PATH_STAGES - 1 - index <= last_stage() then
          path[l][PATH_STAGES - 1 - index] := path[l][PATH_STAGES - 2 - index];
        end;
      end;
      clear_transfer(path[l][0]);
      if lane[l].port > 0 then
        lane[l].port := lane[l].port - 1;
      end;

      for m : local_t do
        lane[l].armed[m] := lane[l].armed[m] | !lane[l].view[m];
      end;
      if starts(choice) then
        n := choice;
        h := oldest_holding(l, n);
        lane[l].sub_block[h].line[n] := LINE_STARTED;
        lane[l].armed[n] := false;
        lane[l].port := PORT_CYCLES - 1;
        path[l][0].valid := true;
        path[l][0].page := lane[l].sub_block[h].page;
        path[l][0].line := n;
      end;
      retire(l);

      lane[l].view := free_out[l];
      free_out[l] := bits[l];
    end;

    for l : lane_t do
      take_command(l);
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Dispatch and decode, between edges
-- ----------------------------------------------------------------------

-- A page enters when return ordering has a record free and every lane has
-- taken its last command. The lanes take it at once if they can, as they
-- would at the edge before.
ruleset requested : line_t do
  rule "dispatch page"
    (ALL_REQUESTED_LINES | requested = 0 | requested = LINES - 1) &
    pages.count < PAGES_IN_FLIGHT &
    forall l : lane_t do !lane[l].next.valid endforall
  ==>
  begin
    for l : lane_t do
      lane[l].next.valid := true;
      lane[l].next.page := pages.count;
    end;
    pages.requested[pages.count] := requested;
    pages.count := pages.count + 1;
    for l : lane_t do
      take_command(l);
    end;
  end;
end;

-- A lane finishes its lines in ascending order, in any cycle. Finishing
-- between edges gives the same states as finishing at the edge before.
ruleset l : lane_t do
  rule "lane finishes line"
    coding_left(l)
  ==>
  begin
    finish_line(l);
    take_command(l);
  end;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "every mapped line owns a slot that holds it"
  forall p : mapped_t do
    forall line : line_t do
      !isundefined(slot_map[p][line]) ->
        (slot[slot_map[p][line]].owned &
         slot[slot_map[p][line]].page = p &
         slot[slot_map[p][line]].line = line)
    endforall
  endforall;

invariant "a free slot holds no line"
  forall s : slot_t do
    !slot[s].owned -> isundefined(slot[s].line)
  endforall;

-- Deadlock is rumur's check for a state whose every successor is itself.
-- Without a read, the lanes, dispatch and the one withdrawal a page allows
-- change the state only a bounded number of times, so every state from
-- which the host's next line can never come leads to such a state.
