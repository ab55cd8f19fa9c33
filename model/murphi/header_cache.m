-- ======================================================================
-- header_cache.m   header cache lookup, miss fill and invalidation
-- ======================================================================

-- ----------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------

-- Slots 0 and 2 share set 0 with different tags, slot 1 has set 1.
const
  SETS        : 2;
  SLOTS       : 3;
  QUEUE_DEPTH : 2;
  SEQUENCES   : 4;

type
  set_t      : 0 .. SETS - 1;
  slot_t     : 0 .. SLOTS - 1;
  sequence_t : 0 .. SEQUENCES - 1;

  -- A header as read from memory. pending: read before a rewrite of its
  -- page whose invalidation has not reached the cache. stale: read before
  -- a rewrite whose invalidation (or a core reset) has reached the cache.
  header_t : record
    slot    : slot_t;
    pending : boolean;
    stale   : boolean;
  end;

  request_t : record
    slot     : slot_t;
    sequence : sequence_t;
  end;

  entry_t : record
    tag    : slot_t;
    header : header_t;
  end;

  invalidate_t : enum { INVALIDATE_NONE, INVALIDATE_SET0, INVALIDATE_SET1, INVALIDATE_ALL };

  fill_state_t : enum { FILL_IDLE, FILL_WAIT };

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  -- tables: valid flops, tag and data macros (one word a set)
  valid          : array [set_t] of boolean;
  entry          : array [set_t] of entry_t;

  -- request queue
  queue          : array [0 .. QUEUE_DEPTH - 1] of request_t;
  queue_count    : 0 .. QUEUE_DEPTH;

  -- compare stage: request and the macro words read for it
  compare_valid  : boolean;
  compare        : request_t;
  compare_entry  : entry_t;

  -- miss fill and the memory behind it
  fill_state     : fill_state_t;
  fill           : request_t;
  fill_raced     : boolean;
  fill_read      : boolean;
  fill_header    : header_t;

  -- header register towards dispatch
  out_valid      : boolean;
  out            : request_t;
  out_header     : header_t;

  -- software and checker
  rewrite_valid  : boolean;
  rewrite_slot   : slot_t;
  next_sequence  : sequence_t;
  taken_sequence : sequence_t;

-- ----------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------

function set_of (slot : slot_t) : set_t;
begin
  return slot % SETS;
end;

function covers (command : invalidate_t; set : set_t) : boolean;
begin
  switch command
  case INVALIDATE_ALL:  return true;
  case INVALIDATE_SET0: return set = 0;
  case INVALIDATE_SET1: return set = 1;
  else                  return false;
  end;
end;

-- A copy read before the pending rewrite goes out of date
procedure expire (var header : header_t);
begin
  if header.pending then
    header.pending := false;
    header.stale := true;
  end;
end;

procedure mark_rewrite (var header : header_t; slot : slot_t);
begin
  if header.slot = slot then
    header.pending := true;
  end;
end;

-- Every copy of the rewritten page, wherever it is, is now out of date
procedure expire_all_copies ();
begin
  for set : set_t do
    if !isundefined(entry[set].header.slot) then
      expire(entry[set].header);
    end;
  end;
  if compare_valid then
    if !isundefined(compare_entry.header.slot) then
      expire(compare_entry.header);
    end;
  end;
  if fill_read then
    expire(fill_header);
  end;
  if out_valid then
    expire(out_header);
  end;
  rewrite_valid := false;
  undefine rewrite_slot;
end;

procedure clear_compare ();
begin
  compare_valid := false;
  undefine compare;
  undefine compare_entry;
end;

procedure clear_fill ();
begin
  fill_state := FILL_IDLE;
  undefine fill;
  undefine fill_raced;
  fill_read := false;
  undefine fill_header;
end;

procedure clear_out ();
begin
  out_valid := false;
  undefine out;
  undefine out_header;
end;

-- Core reset: every clk flop of the cache is cleared and the memory
-- channel drops its fetch. The macros keep their words.
procedure core_reset ();
begin
  for set : set_t do
    valid[set] := false;
  end;
  undefine queue;
  queue_count := 0;
  clear_compare();
  clear_fill();
  clear_out();
  next_sequence := 0;
  taken_sequence := 0;
end;

-- ----------------------------------------------------------------------
-- Power-up
-- ----------------------------------------------------------------------

-- The macros power up with any words in them
ruleset tag0 : slot_t; tag1 : slot_t do
  startstate "power-up"
  begin
    entry[0].tag := tag0;
    entry[0].header.slot := tag0;
    entry[0].header.pending := false;
    entry[0].header.stale := true;
    entry[1].tag := tag1;
    entry[1].header.slot := tag1;
    entry[1].header.pending := false;
    entry[1].header.stale := true;
    rewrite_valid := false;
    undefine rewrite_slot;
    core_reset();
  end;
end;

-- ----------------------------------------------------------------------
-- Software and memory, between clock edges
-- ----------------------------------------------------------------------

-- Software rewrites a page in memory, then writes INVALIDATE for it. A
-- second rewrite waits until the first one's invalidation has landed.
ruleset slot : slot_t do
  rule "software rewrites page"
    !rewrite_valid
  ==>
  begin
    rewrite_valid := true;
    rewrite_slot := slot;
    for set : set_t do
      if !isundefined(entry[set].header.slot) then
        mark_rewrite(entry[set].header, slot);
      end;
    end;
    if compare_valid then
      if !isundefined(compare_entry.header.slot) then
        mark_rewrite(compare_entry.header, slot);
      end;
    end;
    if fill_read then
      mark_rewrite(fill_header, slot);
    end;
    if out_valid then
      mark_rewrite(out_header, slot);
    end;
  end;
end;

-- The memory reads the header at some time after the fetch has left
rule "memory reads header"
  fill_state = FILL_WAIT & !fill_read
==>
begin
  fill_read := true;
  fill_header.slot := fill.slot;
  fill_header.pending := false;
  if rewrite_valid then
    fill_header.pending := rewrite_slot = fill.slot;
  end;
  fill_header.stale := false;
end;

-- ----------------------------------------------------------------------
-- One clk cycle
-- ----------------------------------------------------------------------

-- Inputs of the cycle: a host request (arrive, for slot), an invalidation
-- performed by the register block, the fill beat, and dispatch taking the
-- header register.
ruleset arrive : boolean; slot : slot_t; invalidate : invalidate_t;
        respond : boolean; take : boolean do
  rule "clock edge"
    (arrive | slot = 0) &
    (!respond | (fill_state = FILL_WAIT & fill_read)) &
    (!take | out_valid)
  ==>
  var
    hit           : boolean;
    issue         : boolean;
    waiting       : boolean;
    fill_set      : set_t;
    new_request   : request_t;
    write_out     : boolean;
    next_out      : request_t;
    next_header   : header_t;
    next_compare  : request_t;
    next_entry    : entry_t;
  begin
    -- Compare stage: the valid flop and the tag word are read together,
    -- and this cycle is the request's lookup
    write_out := false;
    hit := false;
    waiting := fill_state = FILL_WAIT & !respond;
    if compare_valid then
      hit := valid[set_of(compare.slot)] & compare_entry.tag = compare.slot;
      if hit then
        assert compare_entry.header.slot = compare.slot "hit returns another page's header";
        assert !compare_entry.header.stale "hit on a header older than an invalidation before the lookup";
      end;
    end;

    -- Lookup issue: one request at a time, none while a miss is open or
    -- the header register is full
    issue := queue_count > 0 & !compare_valid & fill_state = FILL_IDLE & !out_valid;
    if issue then
      next_compare := queue[0];
      next_entry := entry[set_of(queue[0].slot)];
    end;

    -- Dispatch takes the header register
    if take then
      assert out.sequence = taken_sequence "headers leave out of order";
      assert out_header.slot = out.slot "header of another page";
      taken_sequence := (taken_sequence + 1) % SEQUENCES;
      clear_out();
    end;

    -- Compare result
    if compare_valid then
      if hit then
        write_out := true;
        next_out := compare;
        next_header := compare_entry.header;
      else
        fill_state := FILL_WAIT;
        fill := compare;
        fill_raced := covers(invalidate, set_of(compare.slot));
        fill_read := false;
        undefine fill_header;
      end;
      clear_compare();
    end;

    -- Fill: write the macros, serve the request that missed, and set the
    -- valid flop only if no invalidation of the set came while it was out
    if respond then
      fill_set := set_of(fill.slot);
      entry[fill_set].tag := fill.slot;
      entry[fill_set].header := fill_header;
      valid[fill_set] := !fill_raced;
      write_out := true;
      next_out := fill;
      next_header := fill_header;
      clear_fill();
    end;

    if write_out then
      out_valid := true;
      out := next_out;
      out_header := next_header;
    end;

    -- Invalidation: clears valid flops, marks an open miss as raced. It
    -- comes after the fill, so it wins over a fill in the same cycle.
    if invalidate != INVALIDATE_NONE then
      for set : set_t do
        if covers(invalidate, set) then
          valid[set] := false;
        end;
      end;
      if waiting then
        if covers(invalidate, set_of(fill.slot)) then
          fill_raced := true;
        end;
      end;
      if rewrite_valid then
        if covers(invalidate, set_of(rewrite_slot)) then
          expire_all_copies();
        end;
      end;
    end;

    -- Queue
    if issue then
      compare_valid := true;
      compare := next_compare;
      compare_entry := next_entry;
      for index : 0 .. QUEUE_DEPTH - 2 do
        if index + 1 < queue_count then
          queue[index] := queue[index + 1];
        end;
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
    end;

    if arrive & queue_count < QUEUE_DEPTH then
      new_request.slot := slot;
      new_request.sequence := next_sequence;
      queue[queue_count] := new_request;
      queue_count := queue_count + 1;
      next_sequence := (next_sequence + 1) % SEQUENCES;
    end;
  end;
end;

-- A core reset makes every header read before it out of date
rule "core reset"
  true
==>
begin
  if rewrite_valid then
    expire_all_copies();
  end;
  core_reset();
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "a valid set holds the header of its own tag"
  forall set : set_t do
    valid[set] -> (entry[set].header.slot = entry[set].tag & set_of(entry[set].tag) = set)
  endforall;

invariant "nothing is looked up while a miss is open"
  fill_state = FILL_WAIT -> !compare_valid;

liveness "every accepted request reaches dispatch"
  queue_count = 0 & !compare_valid & fill_state = FILL_IDLE & !out_valid;
