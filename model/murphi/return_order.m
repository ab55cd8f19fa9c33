-- ======================================================================
-- return_order.m   return buffer slots, lane drains and host order
-- ======================================================================

-- ----------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------

const
  LANES           : 2;
  LINES_PER_LANE  : 2;
  LINES           : 4;
  PAGE_NUMBERS    : 3;
  PAGES_IN_FLIGHT : 2;
  DRAIN_DEPTH     : 2;
  HOST_DEPTH      : 2;
  FREE_DEPTH      : 2;

type
  lane_t      : 0 .. LANES - 1;
  local_t     : 0 .. LINES_PER_LANE - 1;
  line_t      : 0 .. LINES - 1;
  page_t      : 0 .. PAGE_NUMBERS - 1;
  position_t  : 0 .. LINES;
  drain_pos_t : 0 .. LINES_PER_LANE;

  slot_state_t : enum { SLOT_FREE, SLOT_WRITTEN, SLOT_SENT };

  slot_t : record
    state : slot_state_t;
    page  : page_t;
  end;

  -- one line written into the return buffer, or one line sent to the host
  line_message_t : record
    line : line_t;
    page : page_t;
  end;

  drain_channel_t : record
    entry : array [0 .. DRAIN_DEPTH - 1] of line_message_t;
    count : 0 .. DRAIN_DEPTH;
  end;

  host_channel_t : record
    entry : array [0 .. HOST_DEPTH - 1] of line_message_t;
    count : 0 .. HOST_DEPTH;
  end;

  -- drain_free of one line: every change of the level, oldest first
  free_channel_t : record
    entry : array [0 .. FREE_DEPTH - 1] of boolean;
    count : 0 .. FREE_DEPTH;
  end;

  page_info_t : record
    page      : page_t;
    requested : line_t;
  end;

  -- the host may still wait for the last lines of one page more
  page_queue_t : record
    entry : array [0 .. PAGES_IN_FLIGHT] of page_info_t;
    count : 0 .. PAGES_IN_FLIGHT + 1;
  end;

  lane_command_t : record
    valid      : boolean;
    page       : page_t;
    has_first  : boolean;
    first      : local_t;
  end;

  lane_state_t : record
    current    : lane_command_t;
    next       : lane_command_t;
    position   : drain_pos_t;
    free_view  : array [local_t] of boolean;
    wait_taken : array [local_t] of boolean;
  end;

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  slot           : array [line_t] of slot_t;
  order_pages    : page_queue_t;
  order_position : position_t;
  lane           : array [lane_t] of lane_state_t;
  drain_channel  : array [lane_t] of drain_channel_t;
  free_channel   : array [line_t] of free_channel_t;
  host_channel   : host_channel_t;
  host_pages     : page_queue_t;
  host_position  : position_t;
  next_page      : page_t;

-- ----------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------

function line_of (l : lane_t; n : local_t) : line_t;
begin
  return l * LINES_PER_LANE + n;
end;

-- Host order: the requested line, then the others in ascending order
function host_line (requested : line_t; position : position_t) : line_t;
var
  seen : 0 .. LINES;
begin
  if position = 0 then
    return requested;
  end;
  seen := 0;
  for candidate : line_t do
    if candidate != requested then
      seen := seen + 1;
      if seen = position then
        return candidate;
      end;
    end;
  end;
  error "host order position out of range";
end;

-- Drain order of one lane: its requested line when it holds it, then
-- the others in ascending order
function drain_local (command : lane_command_t; position : drain_pos_t) : local_t;
var
  seen : 0 .. LINES_PER_LANE;
begin
  if command.has_first then
    if position = 0 then
      return command.first;
    end;
    seen := 0;
    for candidate : local_t do
      if candidate != command.first then
        seen := seen + 1;
        if seen = position then
          return candidate;
        end;
      end;
    end;
    error "drain position out of range";
  end;
  return position;
end;

procedure push_free (line : line_t; level : boolean);
begin
  assert free_channel[line].count < FREE_DEPTH "drain_free changes pile up";
  free_channel[line].entry[free_channel[line].count] := level;
  free_channel[line].count := free_channel[line].count + 1;
end;

procedure pop_free (line : line_t);
begin
  for index : 0 .. FREE_DEPTH - 2 do
    if index + 1 < free_channel[line].count then
      free_channel[line].entry[index] := free_channel[line].entry[index + 1];
    end;
  end;
  free_channel[line].count := free_channel[line].count - 1;
  undefine free_channel[line].entry[free_channel[line].count];
end;

procedure pop_drain (l : lane_t);
begin
  for index : 0 .. DRAIN_DEPTH - 2 do
    if index + 1 < drain_channel[l].count then
      drain_channel[l].entry[index] := drain_channel[l].entry[index + 1];
    end;
  end;
  drain_channel[l].count := drain_channel[l].count - 1;
  undefine drain_channel[l].entry[drain_channel[l].count];
end;

procedure pop_host ();
begin
  for index : 0 .. HOST_DEPTH - 2 do
    if index + 1 < host_channel.count then
      host_channel.entry[index] := host_channel.entry[index + 1];
    end;
  end;
  host_channel.count := host_channel.count - 1;
  undefine host_channel.entry[host_channel.count];
end;

procedure pop_page (var queue : page_queue_t);
begin
  for index : 0 .. PAGES_IN_FLIGHT - 1 do
    if index + 1 < queue.count then
      queue.entry[index] := queue.entry[index + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

procedure clear_command (var command : lane_command_t);
begin
  undefine command;
  command.valid := false;
end;

-- ----------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------

startstate "reset"
begin
  for line : line_t do
    undefine slot[line];
    slot[line].state := SLOT_FREE;
    undefine free_channel[line];
    free_channel[line].count := 0;
  end;

  for l : lane_t do
    clear_command(lane[l].current);
    clear_command(lane[l].next);
    lane[l].position := 0;
    for n : local_t do
      lane[l].free_view[n] := true;
      lane[l].wait_taken[n] := false;
    end;
    undefine drain_channel[l];
    drain_channel[l].count := 0;
  end;

  undefine order_pages;
  order_pages.count := 0;
  order_position := 0;
  undefine host_pages;
  host_pages.count := 0;
  host_position := 0;
  undefine host_channel;
  host_channel.count := 0;
  next_page := 0;
end;

-- ----------------------------------------------------------------------
-- Dispatch
-- ----------------------------------------------------------------------

-- A page enters when return ordering has room for it and every lane can
-- take its command. The host keeps its own copy of the request.
ruleset requested : line_t do
  rule "dispatch page"
    order_pages.count < PAGES_IN_FLIGHT &
    host_pages.count <= PAGES_IN_FLIGHT &
    forall l : lane_t do !lane[l].next.valid endforall
  ==>
  var
    info : page_info_t;
  begin
    info.page := next_page;
    info.requested := requested;
    order_pages.entry[order_pages.count] := info;
    order_pages.count := order_pages.count + 1;
    host_pages.entry[host_pages.count] := info;
    host_pages.count := host_pages.count + 1;

    for l : lane_t do
      lane[l].next.valid := true;
      lane[l].next.page := next_page;
      lane[l].next.has_first := requested / LINES_PER_LANE = l;
      if lane[l].next.has_first then
        lane[l].next.first := requested % LINES_PER_LANE;
      else
        undefine lane[l].next.first;
      end;
    end;

    next_page := (next_page + 1) % PAGE_NUMBERS;
  end;
end;

-- ----------------------------------------------------------------------
-- Lane drains
-- ----------------------------------------------------------------------

ruleset l : lane_t do

  -- Decoding is left out, so the next command starts when the drain of
  -- the current one has ended.
  rule "lane takes command"
    !lane[l].current.valid & lane[l].next.valid
  ==>
  begin
    lane[l].current := lane[l].next;
    clear_command(lane[l].next);
    lane[l].position := 0;
  end;

  -- A line starts only on drain_free high, and only after the lane has
  -- seen its own previous write of that line taken (drain_free low).
  rule "lane drains line"
    lane[l].current.valid &
    drain_channel[l].count < DRAIN_DEPTH &
    lane[l].free_view[drain_local(lane[l].current, lane[l].position)] &
    !lane[l].wait_taken[drain_local(lane[l].current, lane[l].position)]
  ==>
  var
    n       : local_t;
    message : line_message_t;
  begin
    n := drain_local(lane[l].current, lane[l].position);
    message.line := line_of(l, n);
    message.page := lane[l].current.page;
    drain_channel[l].entry[drain_channel[l].count] := message;
    drain_channel[l].count := drain_channel[l].count + 1;
    lane[l].wait_taken[n] := true;

    if lane[l].position + 1 = LINES_PER_LANE then
      clear_command(lane[l].current);
      lane[l].position := 0;
    else
      lane[l].position := lane[l].position + 1;
    end;
  end;

  ruleset n : local_t do
    rule "lane sees drain_free change"
      free_channel[line_of(l, n)].count > 0
    ==>
    var
      level : boolean;
    begin
      level := free_channel[line_of(l, n)].entry[0];
      pop_free(line_of(l, n));
      if level = lane[l].free_view[n] then
        error "drain_free change that does not change the level";
      end;
      lane[l].free_view[n] := level;
      if !level then
        lane[l].wait_taken[n] := false;
      end;
    end;
  end;

end;

-- ----------------------------------------------------------------------
-- Return buffer and return ordering
-- ----------------------------------------------------------------------

ruleset l : lane_t do
  rule "buffer takes drained line"
    drain_channel[l].count > 0
  ==>
  var
    message : line_message_t;
  begin
    message := drain_channel[l].entry[0];
    pop_drain(l);
    if slot[message.line].state != SLOT_FREE then
      error "line written into a slot that is not free";
    end;
    slot[message.line].state := SLOT_WRITTEN;
    slot[message.line].page := message.page;
    push_free(message.line, false);
  end;
end;

rule "ordering sends line"
  order_pages.count > 0 &
  host_channel.count < HOST_DEPTH &
  slot[host_line(order_pages.entry[0].requested, order_position)].state = SLOT_WRITTEN
==>
var
  line    : line_t;
  message : line_message_t;
begin
  line := host_line(order_pages.entry[0].requested, order_position);
  assert slot[line].page = order_pages.entry[0].page "slot holds a line of another page";
  message.line := line;
  message.page := slot[line].page;
  host_channel.entry[host_channel.count] := message;
  host_channel.count := host_channel.count + 1;
  slot[line].state := SLOT_SENT;

  if order_position + 1 = LINES then
    pop_page(order_pages);
    order_position := 0;
  else
    order_position := order_position + 1;
  end;
end;

-- The read of a sent line has left the buffer, so the slot is free
ruleset line : line_t do
  rule "slot freed"
    slot[line].state = SLOT_SENT
  ==>
  begin
    undefine slot[line];
    slot[line].state := SLOT_FREE;
    push_free(line, true);
  end;
end;

-- ----------------------------------------------------------------------
-- Host
-- ----------------------------------------------------------------------

rule "host takes line"
  host_channel.count > 0
==>
var
  message : line_message_t;
begin
  message := host_channel.entry[0];
  pop_host();
  if host_pages.count = 0 then
    error "line returned with no request outstanding";
  end;
  if message.page != host_pages.entry[0].page then
    error "line of the wrong page";
  end;
  if message.line != host_line(host_pages.entry[0].requested, host_position) then
    error "line out of order";
  end;

  if host_position + 1 = LINES then
    pop_page(host_pages);
    host_position := 0;
  else
    host_position := host_position + 1;
  end;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "a free slot holds no page"
  forall line : line_t do
    slot[line].state = SLOT_FREE -> isundefined(slot[line].page)
  endforall;

invariant "the host has never more pages than ordering"
  host_pages.count >= order_pages.count;

liveness "every page in flight is returned"
  order_pages.count = 0 & host_pages.count = 0;
