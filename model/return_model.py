#!/usr/bin/env python3
# ======================================================================
# return_model.py   cycle model of the line drain and return ordering
# ======================================================================

import argparse
import itertools
import os
import random
import sys
from collections import deque

import read_schedule
from dcmp_model import Header

LANES = 4
LANE_LINES = 16
PAGE_LINES = 64
SLOTS = 64
LINE_BYTES = 64
BANKS = 4

# Window issue to its history write, and the four cycles a finished line
# may wait in its line buffer before it is held
WRITE_DELAY = 3
LINE_DEADLINE = 4

# Lane start to its first transfer at the top, and to the written bit
FIRST_TRANSFER_DELAY = 2
WRITTEN_DELAY = 7

# On the bank-pair streams the token parser finishes a sub-block 7 cycles
# before the copy issues its last window, and a command load is followed by
# the first window issue 8 cycles later. Before the first header the parser
# drops, one 16-byte chunk a cycle, the rest of the last sub-block's final
# 32-byte beat (the first chunk in the load cycle itself) and the chunk below
# the new start when it lies at byte 16 or above of its beat.
PARSER_LEAD = 7
LOAD_TO_ISSUE = 8
CHUNK_BYTES = 16
BEAT_BYTES = 32
HEADER_BYTES = 8

# The released parser loads the next command in the cycle after a
# sub-block's end and drops one chunk a cycle. The joined parser loads a
# command that is there in the end's own cycle and drops two chunks a cycle
# when both are in its window, as they are on these streams, whose coded
# sub-blocks take about 3 bytes a cycle. The end's cycle drops up to two of
# the chunks left in the last beat and below the new start; a command that
# comes later finds the last beat's chunks dropping two a cycle from the
# end's cycle on, and the chunk below its start dropped after its load.
PARSERS = ("released", "joined")
PARSER = ["joined"]

# First issue of the first page of a batch in each lane after the page is
# taken, in fetch order from the requested line's lane, as the testbench
# trace of the bank-pair batches shows them
FIRST_ISSUE_DELAY = [42, 52, 59, 64]

HOST_CREDITS = 3
RECORDS = 4

# The testbench prints page cycles to a tenth, and a page of back-to-back
# sub-blocks that each decode in 128 cycles reads 128.0 to 128.1 there
PAGE_CYCLES_LIMIT = 128.5

SCHEMES = ("released", "free_list", "spine_store", "copy_ports")
GRANT_ORDERS = ("host", "lane_reversed")
GROUPS = ("testbench", "stagger", "all", "sweep")


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------

class Profile:
    """Copy schedule of one sub-block: the banks the copy reads in each
    cycle from its first issue, the issue cycle that finishes each line, the
    coded length, and the cycles by which the parser finishes ahead of the
    last issue (None where it is not modelled)."""

    def __init__(self, tokens, coded=None, parser_lead=PARSER_LEAD):
        self.coded = coded if coded is not None else sum(token_bytes(*token) for token in tokens)
        self.parser_lead = parser_lead
        windows = read_schedule.plan_windows(tokens)
        issue, reads = read_schedule.schedule(windows, read_schedule.LOOKAHEAD)
        self.length = issue[-1] + 1
        self.reads = [frozenset(now) for now in reads]
        self.produced = [0] * self.length
        for (position, size, _), cycle in zip(windows, issue):
            self.produced[cycle] = max(self.produced[cycle], position + size)
        for step in range(1, self.length):
            self.produced[step] = max(self.produced[step], self.produced[step - 1])
        self.finishes = {}
        for index, (position, size, _) in enumerate(windows):
            for line in range(LANE_LINES):
                if position <= LINE_BYTES * line + LINE_BYTES - 1 < position + size:
                    self.finishes.setdefault(issue[index], []).append(line)


def extension_bytes(value):
    return value // 255 + 1


def token_bytes(literals, match, offset):
    """Coded length of one token, as the testbench writes it."""
    size = 1 + literals
    if literals >= 15:
        size += extension_bytes(literals - 15)
    if match >= 19:
        size += extension_bytes(match - 19)
    if match:
        size += 2
    return size


def bank_pair_tokens(rng, literals, match):
    """104 literals and an 8-byte match, then tokens of `literals` literals
    and a `match`-byte far match, every source at byte 7 of a bank 0 word."""
    tokens = [(104, 8, read_schedule.far_offset(rng, 104, 8, 7, (0,)))]
    produced = 112
    while produced + literals + match < 1024:
        offset = read_schedule.far_offset(rng, produced + literals, match, 7, (0,))
        tokens.append((literals, match, offset))
        produced += literals + match
    tokens.append((1024 - produced, 0, 0))
    return tokens


def sub_block_tokens(body):
    """Tokens of a coded sub-block as (literal run, match length, offset)."""
    tokens = []
    position = 0
    produced = 0
    while produced < 1024:
        token = body[position]
        position += 1
        literals = token >> 4
        match = (token & 15) + 4
        if literals == 15:
            while True:
                literals += body[position]
                position += 1
                if body[position - 1] != 255:
                    break
        if match == 19:
            while True:
                match += body[position]
                position += 1
                if body[position - 1] != 255:
                    break
        position += literals
        produced += literals
        if produced == 1024:
            tokens.append((literals, 0, 0))
            break
        offset = body[position] | (body[position + 1] << 8)
        position += 2
        tokens.append((literals, match, offset))
        produced += match
    return tokens


def workload_pages(root):
    """Pages and requested lines of the testbench's sustained run."""
    folder = os.path.join(root, "tests", "cases", "workload")
    with open(os.path.join(folder, "pages.hex")) as handle:
        beats = [int(line, 16) for line in handle if line.strip()]
    with open(os.path.join(folder, "requests.hex")) as handle:
        requests = [int(line, 16) for line in handle if line.strip()]
    images = []
    for page in range(len(beats) // 128):
        slot = b"".join(beats[128 * page + beat].to_bytes(32, "little") for beat in range(128))
        header = Header.from_slot(slot)
        if header.error():
            raise ModelError(f"workload page {page} has a header error")
        profiles = []
        for lane in range(LANES):
            body = slot[header.starts[lane]:header.ends[lane]]
            tokens = [(1024, 0, 0)] if header.raw[lane] else sub_block_tokens(body)
            # The parser finishes these sub-blocks 7 to 23 cycles ahead of the
            # last issue, which hides the restart in all but 4 of 188 in the
            # +test=workload trace, so no gap is modelled for them
            profiles.append(Profile(tokens, len(body), None))
        images.append(profiles)
    return [(images[word >> 72], (word >> 6) & 63) for word in requests]


# ----------------------------------------------------------------------
# Lane: copy schedule and line drain
# ----------------------------------------------------------------------

def drop_cycles(left, skip, finish, load):
    """Cycles between a command load and the parser's first header decode,
    for `left` chunks of the last beat and `skip` chunks below the new start,
    with the parser ready to load at `finish` (None where its lead is not
    modelled) and loading at `load`."""
    if PARSER[0] == "released":
        left = 0 if finish is None else max(left - (load - finish + 1), 0)
        return left + skip
    if finish is None:
        rest = skip
    elif load == finish:
        rest = max(left + skip - 2, 0)
    else:
        rest = max(left - 2 * (load - finish + 1), 0) + skip
    return -(-rest // 2)


def parser_drops(previous, page, lane):
    """Chunks that the parser drops ahead of the lane's sub-block of `page`:
    those left in the last beat of the sub-block before, and the one below
    its start."""
    end = previous.spans[lane][1]
    start = page.spans[lane][0]
    return 2 * -(-end // BEAT_BYTES) - end // CHUNK_BYTES, (start % BEAT_BYTES) // CHUNK_BYTES


class Lane:
    def __init__(self, index, model):
        self.index = index
        self.model = model

        # Copy
        self.next_ordinal = 0
        self.active = None
        self.step = 0
        self.issued_last = -1
        self.copy_reads = frozenset()
        self.finish_events = {}
        self.first_write = {}
        self.retired = {}
        self.stalls = {}

        # Drain
        self.free_q = [False] * LANE_LINES
        self.armed = [True] * LANE_LINES
        self.pending = []
        self.oldest = None
        self.left = {}
        self.held = {}
        self.pop_q = False
        self.pop_delay = False
        self.send_active = False
        self.send_beat = 0
        self.readback = None
        self.starts = []

    # Copy ---------------------------------------------------------------

    def copy_step(self, cycle, wanted_banks):
        model = self.model
        self.copy_reads = frozenset()
        if self.active is None:
            ordinal = self.next_ordinal
            if ordinal >= len(model.pages) or cycle < model.available(ordinal, self.index):
                return
            if ordinal >= 1:
                restart = self.restart(ordinal)
                if restart is None or cycle < restart:
                    return
            if ordinal >= 2 and not (ordinal - 2 in self.retired and self.retired[ordinal - 2] < cycle):
                return
            if not model.may_begin(ordinal, cycle):
                return
            self.active = ordinal
            self.step = 0
            self.next_ordinal += 1
            self.first_write[cycle + WRITE_DELAY] = ordinal
            model.log(cycle, f"lane {self.index} begins page {ordinal}")
        profile = model.pages[self.active].profiles[self.index]
        reads = profile.reads[self.step]

        # Read-back may take a bank from the copy only in the copy-ports
        # fallback, and the copy then waits a cycle
        if model.scheme == "copy_ports" and reads & wanted_banks:
            self.stalls[self.active] = self.stalls.get(self.active, 0) + 1
            return
        self.copy_reads = reads
        for line in profile.finishes.get(self.step, []):
            self.finish_events.setdefault(cycle + WRITE_DELAY, []).append((self.active, line))
        self.step += 1
        if self.step == profile.length:
            self.active = None
            self.issued_last = cycle

    # Earliest first issue of the lane's next sub-block, or None while the
    # gate holds its command. The parser loads the command once it has
    # finished the sub-block before and the command has arrived; chunks it
    # drops after the load each cost a cycle.
    def restart(self, ordinal):
        model = self.model
        lead = model.pages[ordinal - 1].profiles[self.index].parser_lead
        finish = None if lead is None else self.issued_last - lead
        if finish is not None and PARSER[0] == "joined":
            finish -= 1
        load = finish
        if model.gate_lines is not None:
            opened = model.gate_open.get(ordinal)
            if opened is None:
                return None
            rank = model.gate_rank[ordinal][self.index]
            gated = opened + rank * model.gate_stagger + model.gate_latency - LOAD_TO_ISSUE
            load = gated if finish is None else max(finish, gated)
        # A lane whose input is held back begins its sub-block that much later
        earliest = self.issued_last + 1 + model.holds.get((ordinal, self.index), 0)
        if load is None:
            return earliest
        left, skip = parser_drops(model.pages[ordinal - 1], model.pages[ordinal], self.index)
        return max(earliest, load + LOAD_TO_ISSUE + drop_cycles(left, skip, finish, load))

    # Drain --------------------------------------------------------------

    def drain_step(self, cycle, drain_free):
        model = self.model
        oldest = self.oldest
        pop = oldest is not None and len(self.left.get(oldest, ())) == LANE_LINES
        port_open = not self.send_active or self.send_beat == 3

        def may_go(ordinal, line):
            older_left = ordinal == oldest or line in self.left.get(oldest, ())
            return self.free_q[line] and self.armed[line] and older_left

        go = [entry for entry in self.pending if may_go(entry[0], entry[1])]
        readback = self.readback
        readback_go = (readback is not None and readback["ready"] is not None and readback["ready"] <= cycle
                       and self.free_q[readback["line"]] and self.armed[readback["line"]])

        start = None
        if port_open and go:
            entry = min(go, key=lambda item: item[1] % 2)
            start = (entry[0], entry[1], "stream")
        elif port_open and readback_go:
            start = (readback["ordinal"], readback["line"], "history")

        # Lines that miss their four cycles are held
        timeouts = [entry for entry in self.pending
                    if entry[2] == LINE_DEADLINE - 1 and (start is None or start[:2] != tuple(entry[:2]))]

        # Read-back: requested line first, then ascending
        held_oldest = self.held.get(oldest, set())
        pick = None
        if readback is None and held_oldest and not pop and not self.pop_q and not self.pop_delay:
            requested = model.pages[oldest].requested_in_lane(self.index)
            pick = requested if requested in held_oldest else min(held_oldest)

        read_enable = set()
        if readback is not None:
            for bank in range(BANKS):
                if readback["want"][bank] and (model.scheme == "copy_ports" or bank not in self.copy_reads):
                    read_enable.add(bank)

        # Registers
        for line in range(LANE_LINES):
            self.armed[line] = self.armed[line] or not self.free_q[line]
        self.free_q = list(drain_free)

        if start is not None:
            ordinal, line, source = start
            self.armed[line] = False
            self.left.setdefault(ordinal, set()).add(line)
            self.starts.append((cycle, ordinal, line, source))
            model.lane_start(cycle, self.index, ordinal, line, source)
            if source == "history":
                self.readback = None
        for entry in timeouts:
            self.held.setdefault(entry[0], set()).add(entry[1])
            model.log(cycle, f"lane {self.index} holds page {entry[0]} line {16 * self.index + entry[1]}")
        if pick is not None:
            held_oldest.discard(pick)
            self.readback = {"ordinal": oldest, "line": pick, "want": [True] * BANKS, "half": [0] * BANKS,
                             "reads": 0, "ready": None}
        elif self.readback is not None:
            for bank in read_enable:
                self.readback["want"][bank] = self.readback["half"][bank] == 0
                self.readback["half"][bank] = 1
                self.readback["reads"] += 1
            if self.readback["reads"] == 2 * BANKS and self.readback["ready"] is None:
                self.readback["ready"] = cycle + 3

        self.pending = [[entry[0], entry[1], entry[2] + 1] for entry in self.pending
                        if entry not in timeouts and (start is None or start[:2] != tuple(entry[:2]))]
        for ordinal, line in self.finish_events.pop(cycle, []):
            self.pending.append([ordinal, line, 0])
        if len(self.pending) > 2:
            raise ModelError(f"lane {self.index} has three finished lines at cycle {cycle}")

        if start is not None:
            self.send_active = True
            self.send_beat = 0
        elif self.send_active:
            self.send_active = self.send_beat != 3
            self.send_beat += 1

        self.pop_delay = self.pop_q
        self.pop_q = pop
        if pop:
            self.retired[oldest] = cycle
            self.left.pop(oldest, None)
            self.held.pop(oldest, None)
            self.oldest = oldest + 1
        opened = self.first_write.pop(cycle, None)
        if opened is not None and self.oldest is None:
            self.oldest = opened


# ----------------------------------------------------------------------
# Top: slots, drain_free and return ordering
# ----------------------------------------------------------------------

class Page:
    def __init__(self, profiles, requested):
        self.profiles = profiles
        self.requested = requested
        self.spans = []
        position = HEADER_BYTES
        for profile in profiles:
            self.spans.append((position, position + profile.coded))
            position += profile.coded
        self.order = [requested] + [line for line in range(PAGE_LINES) if line != requested]
        self.position = {line: index for index, line in enumerate(self.order)}
        self.slot = {}
        self.written = {}
        self.sent = {}
        self.taken = None
        self.loaded = None
        self.done = None

    def requested_in_lane(self, lane):
        return self.requested % LANE_LINES if self.requested // LANE_LINES == lane else None


class Model:
    def __init__(self, pages, scheme="free_list", grant_order="host", trace=False, store_lines=1, extra_slots=0,
                 first_issue_delay=None, stagger_bound=None, gate_lines=None, gate_latency=10, gate_stagger=0,
                 holds=None):
        if scheme not in SCHEMES:
            raise ModelError(f"unknown scheme {scheme}")
        self.scheme = scheme
        self.first_issue_delay = first_issue_delay or FIRST_ISSUE_DELAY
        self.stagger_bound = stagger_bound
        self.gate_lines = gate_lines
        self.gate_latency = gate_latency
        self.gate_stagger = gate_stagger
        self.gate_rank = {}
        self.holds = holds or {}
        self.gate_open = {}
        self.lines_seen = {}
        self.latest_seen = [-1] * LANES
        self.grant_order = grant_order
        self.trace = trace
        self.pages = [Page(profiles, requested) for profiles, requested in pages]
        self.lanes = [Lane(index, self) for index in range(LANES)]
        self.free = deque(range(SLOTS + extra_slots))
        self.store = [0] * LANES
        self.store_lines = store_lines
        self.arrivals = {}
        self.frees = {}
        self.in_flight = {}
        self.started_seen = [[0] * LANE_LINES for _ in range(LANES)]
        self.granted = [False] * LANES
        self.hold = [None] * LANES
        self.tail = [-1] * LANES
        self.free_pipe = deque([[[False] * LANE_LINES for _ in range(LANES)]])
        self.returning = 0
        self.serving = 0
        self.index = 0
        self.held_lines = 0
        self.recent_sends = deque(maxlen=HOST_CREDITS)

    def log(self, cycle, text):
        if self.trace:
            print(f"{cycle:6d}  {text}")

    # Pages enter return ordering four at a time, and a lane takes its
    # sub-block after the fetch delay of a page
    def available(self, ordinal, lane):
        page = self.pages[ordinal]
        if page.taken is None:
            return 1 << 30
        fetch_rank = (lane - page.requested // LANE_LINES) % LANES
        if ordinal == 0:
            return page.taken + self.first_issue_delay[fetch_rank]
        return page.taken + self.first_issue_delay[0]

    # With a stagger bound of B cycles a lane begins page N+1 only once
    # every lane has begun page N and has at most 8 B bytes of it left to
    # write, so the lanes stay within about B cycles of each other. The
    # gate is applied at the lane's command load.
    def may_begin(self, ordinal, cycle):
        if ordinal == 0:
            return True
        if self.stagger_bound is None:
            return True
        for lane, (next_ordinal, active, step) in enumerate(self.progress):
            if next_ordinal < ordinal:
                return False
            if active == ordinal - 1:
                profile = self.pages[active].profiles[lane]
                written = profile.produced[step - 1] if step else 0
                if 1024 - written > 8 * self.stagger_bound:
                    return False
        return True

    # Command gate. The top passes a lane's command of page N+1 only once it
    # has seen every lane start K lines of page N, or a line of a later page.
    # The gate is a register, so it opens in the cycle after the last count
    # reaches K.
    def open_gates(self, cycle):
        ordinal = len(self.gate_open)
        while ordinal + 1 < len(self.pages):
            for lane in range(LANES):
                if self.lines_seen.get((lane, ordinal), 0) < self.gate_lines and self.latest_seen[lane] <= ordinal:
                    return
            self.gate_open[ordinal + 1] = cycle + 1
            self.gate_rank[ordinal + 1] = self.ranks(ordinal)
            self.log(cycle + 1, f"gate of page {ordinal + 1} opens")
            ordinal += 1

    # The gate offers page N+1 to the lanes one behind the other, the gate
    # stagger apart: first the lanes that have started more lines of page
    # N, and among lanes level with each other, in page N+1's fetch order
    def ranks(self, ordinal):
        progress = [self.lines_seen.get((lane, ordinal), 0) for lane in range(LANES)]
        first = self.pages[ordinal + 1].requested // LANE_LINES
        fetch = [(lane - first) % LANES for lane in range(LANES)]
        return [sum(1 for other in range(LANES)
                    if (progress[other], -fetch[other]) > (progress[lane], -fetch[lane]))
                for lane in range(LANES)]

    def lane_start(self, cycle, lane, ordinal, line, source):
        self.arrivals.setdefault(cycle + FIRST_TRANSFER_DELAY, []).append((lane, ordinal, line))
        if source == "history":
            self.held_lines += 1
        self.log(cycle, f"lane {lane} starts page {ordinal} line {16 * lane + line} from the {source}")

    # Slots --------------------------------------------------------------

    def slots_free(self):
        return len(self.free)

    def unplaced(self):
        page = self.pages[self.returning] if self.returning < len(self.pages) else None
        if page is None:
            return 0
        return sum(1 for line in range(PAGE_LINES) if line not in page.slot)

    def place(self, cycle, lane, ordinal, line):
        page = self.pages[ordinal]
        number = LANE_LINES * lane + line
        if self.scheme == "released":
            busy = any(other.slot.get(number) is not None and number not in other.sent
                       for other in self.pages if other is not page)
            if busy:
                raise ModelError(f"cycle {cycle}: slot {number} written by two lines")
            page.slot[number] = number
            return
        kind = "slot" if ordinal == self.returning else self.hold[lane]
        if kind == "slot" and self.free:
            page.slot[number] = self.free.popleft()
        elif kind == "store" and self.store[lane] < self.store_lines:
            self.store[lane] += 1
            page.slot[number] = ("store", lane)
        else:
            raise ModelError(f"cycle {cycle}: lane {lane} starts page {ordinal} line {number} with no slot "
                             f"({self.slots_free()} free, {self.unplaced()} unplaced)")
        if ordinal != self.returning:
            self.hold[lane] = None
            self.granted[lane] = False

    def release(self, page, number):
        slot = page.slot[number]
        if isinstance(slot, tuple):
            self.store[slot[1]] -= 1
        elif self.scheme != "released":
            self.free.append(slot)

    # drain_free ---------------------------------------------------------

    def decide(self, cycle):
        """drain_free of every lane as registered at the end of `cycle`."""
        bits = [[False] * LANE_LINES for _ in range(LANES)]
        if self.scheme == "released":
            for lane in range(LANES):
                for line in range(LANE_LINES):
                    number = LANE_LINES * lane + line
                    bits[lane][line] = not any(number in page.slot and page.sent.get(number, cycle) >= cycle
                                               for page in self.pages)
            return bits

        returning = self.returning
        following = returning + 1
        wanting = []
        for lane in range(LANES):
            lines = [line for line in range(LANE_LINES) if self.started_seen[lane][line] == following]
            if lines and following < len(self.pages):
                order = self.pages[following].position
                key = min(order[LANE_LINES * lane + line] for line in lines)
                wanting.append((key if self.grant_order == "host" else -lane, lane))
        wanting.sort()

        # A lane keeps its reservation from the decision that raises its
        # bits until its start arrives, or for two decisions after its bits
        # fall, since a start on the last raised bits arrives three cycles
        # after they fall
        margin = self.slots_free() - self.unplaced()
        if margin < 0:
            raise ModelError(f"cycle {cycle}: page {returning} has {self.unplaced()} lines without a slot "
                             f"and {self.slots_free()} slots free")
        for lane in range(LANES):
            if self.hold[lane] is not None and not self.granted[lane] and self.tail[lane] < cycle:
                self.hold[lane] = None
        spare = margin - sum(1 for kind in self.hold if kind == "slot")
        if spare < 0:
            raise ModelError(f"cycle {cycle}: {margin} spare slots for {LANES - self.hold.count(None)} reservations")
        granted = [False] * LANES
        for _, lane in wanting:
            if self.hold[lane] is not None:
                granted[lane] = True
            elif spare >= 1:
                self.hold[lane] = "slot"
                granted[lane] = True
                spare -= 1
            elif self.scheme == "spine_store" and self.store[lane] < self.store_lines:
                self.hold[lane] = "store"
                granted[lane] = True
        for lane in range(LANES):
            if self.granted[lane] and not granted[lane]:
                self.tail[lane] = cycle + 2
        self.granted = granted

        for lane in range(LANES):
            for line in range(LANE_LINES):
                page = self.started_seen[lane][line]
                if (lane, line) in self.in_flight and self.in_flight[(lane, line)] >= cycle:
                    continue
                if page == returning:
                    bits[lane][line] = True
                elif page == following:
                    bits[lane][line] = granted[lane]
        return bits

    # Cycle --------------------------------------------------------------

    def run(self, limit=200000):
        pages = self.pages
        pages[0].taken = 0
        for ordinal in range(1, min(RECORDS, len(pages))):
            pages[ordinal].taken = 2 * ordinal
        pages[0].loaded = 2
        taken = min(RECORDS, len(pages))

        cycle = 0
        while True:
            if cycle > limit:
                raise ModelError(f"page {self.serving} not returned by cycle {limit} (deadlock)")

            # First transfers reach the top, sent slots free
            for lane, ordinal, line in self.arrivals.pop(cycle, []):
                self.place(cycle, lane, ordinal, line)
                self.started_seen[lane][line] += 1
                self.lines_seen[(lane, ordinal)] = self.lines_seen.get((lane, ordinal), 0) + 1
                self.latest_seen[lane] = max(self.latest_seen[lane], ordinal)
                self.in_flight[(lane, line)] = cycle + WRITTEN_DELAY - FIRST_TRANSFER_DELAY - 1
                pages[ordinal].written[LANE_LINES * lane + line] = cycle + WRITTEN_DELAY - FIRST_TRANSFER_DELAY
            if self.gate_lines is not None:
                self.open_gates(cycle)
            for page, number in self.frees.pop(cycle, []):
                self.release(page, number)
                # The next page becomes the returning page, whose missing
                # lines the free slots cover, so its grants end
                if page.done is not None:
                    self.returning += 1
                    self.granted = [False] * LANES
                    self.hold = [None] * LANES

            if self.serving == len(pages):
                break

            # Host return. A line holds one of three credits from the cycle
            # after its read until it leaves at the pins two cycles later, so
            # with the host always ready three lines leave in four cycles.
            page = pages[self.serving]
            allowed = sum(1 for sent in self.recent_sends if sent >= cycle - 3) < HOST_CREDITS
            if page.loaded is not None and cycle >= page.loaded + 1 and allowed:
                line = page.order[self.index]
                written = page.written.get(line)
                if written is not None and written <= cycle - 1:
                    page.sent[line] = cycle
                    self.recent_sends.append(cycle)
                    self.frees.setdefault(cycle + 1, []).append((page, line))
                    self.index += 1
                    if self.index == PAGE_LINES:
                        page.done = cycle
                        self.log(cycle, f"page {self.serving} returned")
                        self.index = 0
                        self.serving += 1
                        if self.serving < len(pages):
                            pages[self.serving].loaded = cycle + 3
                        if taken < len(pages):
                            pages[taken].taken = cycle + 2
                            taken += 1

            # drain_free reaches the lanes two cycles after it is decided
            bits = self.decide(cycle)
            self.free_pipe.append(bits)
            seen = self.free_pipe.popleft()

            self.progress = [(lane.next_ordinal, lane.active, lane.step) for lane in self.lanes]
            for lane in self.lanes:
                wanted = set()
                if lane.readback is not None:
                    wanted = {bank for bank in range(BANKS) if lane.readback["want"][bank]}
                lane.copy_step(cycle, wanted)
                lane.drain_step(cycle, seen[lane.index])
            cycle += 1
        return [page.done for page in pages]


# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

# The testbench clears the lane counters after a batch's first page has
# returned and counts from the last page returned by the end of those two
# register writes. Its traces show a second page 126 cycles after the first
# counted, and one 236 cycles after it not, so the writes are taken to end
# 180 cycles after the first return. Gated runs put the second page 126 to
# 140 cycles behind, so no figure here depends on that choice.
BENCH_CLEAR_CYCLES = 180


def counted_from(done, first):
    if first is None:
        return 1 if done[1] - done[0] <= BENCH_CLEAR_CYCLES else 0
    return first


def page_cycles(done, first):
    return (done[-1] - done[first]) / (len(done) - 1 - first)


def lane_bound(pages, first):
    """Cycles a page of the slowest lane over the counted pages, with every
    sub-block begun as early as the parser allows."""
    worst = 0
    for lane in range(LANES):
        cycles = 0
        for previous, page in zip(pages[first:], pages[first + 1:]):
            cycles += page.profiles[lane].length
            lead = previous.profiles[lane].parser_lead
            if lead is not None:
                # The parser is ready to load `lead` cycles before the last
                # issue (one more for the joined parser), and the first issue
                # comes LOAD_TO_ISSUE cycles after the load
                left, skip = parser_drops(previous, page, lane)
                ready = -lead - (1 if PARSER[0] == "joined" else 0)
                cycles += max(ready + LOAD_TO_ISSUE + drop_cycles(left, skip, ready, ready) - 1, 0)
        worst = max(worst, cycles / (len(pages) - 1 - first))
    return worst


# Every case of one seed and stream draws the same sub-blocks in the same
# order, so they are scheduled once and shared
STREAM_PROFILES = {}


def bank_pair_pages(seed, literals, match, count):
    """Sub-blocks of the first `count` pages of a bank-pair stream, lane by lane."""
    rng, profiles = STREAM_PROFILES.setdefault((seed, literals, match), (random.Random(seed), []))
    while len(profiles) < LANES * count:
        profiles.append(Profile(bank_pair_tokens(rng, literals, match)))
    return [profiles[LANES * page:LANES * page + LANES] for page in range(count)]


def bank_pair_batch(seed, literals, match):
    """The testbench's batch: two pages ahead, then four, requested lines as
    in its directed rate runs."""
    index = 22 if match == 8 else 28
    lines = [0, 40] + [(21 * (index + 2 + page) + 63) % 64 for page in range(4)]
    return list(zip(bank_pair_pages(seed, literals, match, len(lines)), lines))


def requested_run(seed, source, lines, lead, delay_pages=()):
    """Back-to-back pages requesting `lines` in turn, behind a first page that
    requests line 0 of lane `lead`. The first page's fetch order staggers the
    lanes, lane `lead` first, and the stagger stays while no lane waits.
    Sub-blocks listed in `delay_pages` as (page, lane) decode in 137 cycles."""
    requested = [LANE_LINES * lead] + list(lines)
    if source == "workload":
        pages = [(list(WORKLOAD[page % len(WORKLOAD)][0]), line) for page, line in enumerate(requested)]
    else:
        literals, match = source
        pages = list(zip(bank_pair_pages(seed, literals, match, len(requested)), requested))
    for page, lane in delay_pages:
        pages[page][0][lane] = SLOW_PROFILE[0]
    return pages


def slow_tokens():
    """16 literals, then one literal and a 4-byte match at offset 8 per token,
    which decodes in 137 cycles, below the rate as known limit (a) says."""
    tokens = [(16, 4, 8)]
    produced = 20
    while produced + 5 < 1024:
        tokens.append((1, 4, 8))
        produced += 5
    tokens.append((1024 - produced, 0, 0))
    return tokens


SLOW_PROFILE = []
WORKLOAD = []
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STREAMS = {"bank_pair_far8": (0, 8), "bank_pair_4_5": (4, 5)}


def cases():
    """Name, pages, the completion that the figure counts from (None for the
    testbench's rule), and the first issue delays of the batch's first page,
    at the testbench's stagger."""
    found = []
    for name, (literals, match) in STREAMS.items():
        found.append((f"{name} batch", bank_pair_batch(1, literals, match), None, None))
    found.append(("workload", WORKLOAD, 4, None))
    for name, source in list(STREAMS.items()) + [("workload", "workload")]:
        for line in (15, 31, 47, 63):
            for lead in range(LANES):
                found.append((f"{name} line {line} lead {lead}", requested_run(2, source, [line] * 15, lead), 3, None))
        spread = [(profiles, (21 * page + 63) % 64)
                  for page, (profiles, _) in enumerate(requested_run(3, source, [0] * 15, 0))]
        found.append((f"{name} lines (21 i + 63) mod 64", spread, 3, None))
    return found


# Three-page patterns of requested lines that hold lines with the two-line
# store and no stagger bound, as (stream, leading lane, pattern)
PATTERNS = [
    ("bank_pair_far8", 2, (31, 31, 63)), ("bank_pair_far8", 2, (31, 63, 31)), ("bank_pair_far8", 2, (63, 31, 31)),
    ("bank_pair_far8", 3, (15, 31, 47)), ("bank_pair_far8", 3, (15, 47, 47)), ("bank_pair_far8", 3, (31, 31, 47)),
    ("bank_pair_far8", 3, (31, 47, 15)), ("bank_pair_far8", 3, (31, 47, 31)), ("bank_pair_far8", 3, (31, 47, 47)),
    ("bank_pair_far8", 3, (47, 15, 47)), ("bank_pair_far8", 3, (47, 31, 31)), ("bank_pair_far8", 3, (47, 31, 47)),
    ("bank_pair_far8", 3, (47, 47, 15)),
    ("bank_pair_4_5", 2, (63, 31, 31)), ("bank_pair_4_5", 3, (15, 31, 47)), ("bank_pair_4_5", 3, (31, 31, 47)),
    ("bank_pair_4_5", 3, (31, 47, 15)), ("bank_pair_4_5", 3, (31, 47, 31)), ("bank_pair_4_5", 3, (31, 47, 47)),
    ("bank_pair_4_5", 3, (31, 47, 63)), ("bank_pair_4_5", 3, (47, 31, 31)), ("bank_pair_4_5", 3, (47, 31, 47)),
]

# Requested line, leading lane and the lane whose second sub-block decodes
# in 137 cycles
SLOW_CASES = [(15, 1, 0), (15, 2, 0), (31, 2, 1), (47, 3, 2), (63, 0, 3)]

TRAILING_OFFSETS = (26, 32, 48, 64)

# Cycles by which a held lane begins its second sub-block late
HOLD_CYCLES = 74


def stagger_cases():
    """Cases off the testbench's stagger: a trailing lane further behind,
    mixed requested lines and one slow sub-block ahead of bank-pair pages."""
    found = []
    for offset in TRAILING_OFFSETS:
        delays = [42, 52, 59, 42 + offset]
        for name, source in STREAMS.items():
            for line in (15, 31, 47, 63):
                lead = (line // LANE_LINES + 1) % LANES
                found.append((f"{name} line {line} lead {lead} trailing {offset}",
                              requested_run(2, source, [line] * 15, lead), 3, delays))
    for name, source in STREAMS.items():
        found.append((f"{name} lines 48, then 31 and 47", requested_run(2, source, [31, 47] * 9, 3), 3, None))
    for name, lead, pattern in PATTERNS:
        lines = (list(pattern) * 6)[:18]
        found.append((f"{name} lines {pattern[0]}, {pattern[1]}, {pattern[2]} lead {lead}",
                      requested_run(2, STREAMS[name], lines, lead), 3, None))
    for line, lead, slow_lane in SLOW_CASES:
        found.append((f"bank_pair_far8 line {line} lead {lead} slow {slow_lane}",
                      requested_run(2, STREAMS["bank_pair_far8"], [line] * 23, lead, [(1, slow_lane)]), 4, None))
    # One lane's input held back on the second page, so that the gate holds
    # the others, as the directed gate test does with its memory channel
    for line, lead, slow_lane in SLOW_CASES:
        found.append((f"bank_pair_far8 line {line} lead {lead} hold {slow_lane}",
                      requested_run(2, STREAMS["bank_pair_far8"], [line] * 23, lead), 4, None,
                      {(1, slow_lane): HOLD_CYCLES}))
    return found


def sweep_cases():
    """Every three-page pattern of the lines 15, 31, 47 and 63 but the four
    repeats, every slow sub-block and every trailing offset, each lane leading."""
    found = []
    lines = (15, 31, 47, 63)
    for name, source in STREAMS.items():
        for lead in range(LANES):
            for pattern in itertools.product(lines, repeat=3):
                if len(set(pattern)) > 1:
                    found.append((f"{name} lines {pattern[0]}, {pattern[1]}, {pattern[2]} lead {lead}",
                                  requested_run(2, source, (list(pattern) * 6)[:18], lead), 3, None))
    for line in lines:
        for lead in range(LANES):
            for slow_lane in range(LANES):
                found.append((f"bank_pair_far8 line {line} lead {lead} slow {slow_lane}",
                              requested_run(2, STREAMS["bank_pair_far8"], [line] * 23, lead, [(1, slow_lane)]), 4,
                              None))
    for offset in TRAILING_OFFSETS:
        delays = [42, 52, 59, 42 + offset]
        for name, source in STREAMS.items():
            for line in lines:
                for lead in range(LANES):
                    found.append((f"{name} line {line} lead {lead} trailing {offset}",
                                  requested_run(2, source, [line] * 15, lead), 3, delays))
    return found


def measure(name, pages, first, delays, holds, options, scheme, limit, parser=None):
    PARSER[0] = parser or options.parser
    model = Model(pages, scheme, options.grant_order, options.trace, options.store_lines, options.extra_slots,
                  delays, options.stagger_bound, options.gate_lines, options.gate_latency, options.gate_stagger, holds)
    try:
        done = model.run()
    except ModelError as error:
        print(f"{name:<40} {error}  FAIL")
        return False
    first = counted_from(done, first)
    figure = page_cycles(done, first)
    bound = lane_bound(model.pages, first)
    longest = max(page.profiles[lane.index].length + lane.stalls.get(ordinal, 0)
                  for lane in model.lanes for ordinal, page in enumerate(model.pages))
    passed = limit(figure, bound, name)
    print(f"{name:<40} {figure:7.1f} cycles a page  lanes {bound:5.1f}  held {model.held_lines:4d}  "
          f"longest sub-block {longest:3d}  {'pass' if passed else 'FAIL'}")
    return passed


# Figures of the released design on the testbench (run S38)
BENCH_FIGURES = {"bank_pair_far8 batch": 189.8, "bank_pair_4_5 batch": 190.4}
CALIBRATION_LIMIT = 1.0
BATCH_LIMIT = 128.0
LANE_BOUND_MARGIN = 0.5


def main(arguments):
    parser = argparse.ArgumentParser(description="Cycle model of the return path on the testbench's streams.")
    parser.add_argument("--scheme", choices=SCHEMES, default="spine_store")
    parser.add_argument("--store-lines", type=int, default=2, help="lines of each lane's spine store")
    parser.add_argument("--extra-slots", type=int, default=0, help="return buffer slots beyond one page")
    parser.add_argument("--grant-order", choices=GRANT_ORDERS, default="host")
    parser.add_argument("--no-calibration", action="store_true", help="skip the released design's figures")
    parser.add_argument("--only", help="run only the cases whose name contains this")
    parser.add_argument("--stagger-bound", type=int, help="cycles that a lane may lead the last lane by")
    parser.add_argument("--gate-lines", type=int, help="lines of page N every lane starts before page N+1 is passed")
    parser.add_argument("--gate-latency", type=int, default=10, help="cycles from the gate's register to a begin")
    parser.add_argument("--gate-stagger", type=int, default=0,
                        help="cycles between the gate's offers to the lanes of a page, in fetch order")
    parser.add_argument("--group", choices=GROUPS, default="testbench",
                        help="cases at the testbench's stagger, off it, both, or the wider sweep")
    parser.add_argument("--against-lanes", action="store_true",
                        help="limit each case by its lanes' own bound, and the batches by the testbench's 128.0")
    parser.add_argument("--parser", choices=PARSERS, default="joined",
                        help="the released parser's restart between sub-blocks, or the joined one")
    parser.add_argument("--trace", action="store_true")
    options = parser.parse_args(arguments)
    if options.gate_lines is not None and not 1 <= options.gate_lines <= LANE_LINES:
        parser.error(f"--gate-lines must be 1 to {LANE_LINES}")
    if options.gate_latency < 0:
        parser.error("--gate-latency must not be negative")

    WORKLOAD.extend(workload_pages(ROOT))
    SLOW_PROFILE.append(Profile(slow_tokens()))
    chosen = []
    if options.group in ("testbench", "all"):
        chosen += cases()
    if options.group in ("stagger", "all"):
        chosen += stagger_cases()
    if options.group == "sweep":
        chosen += sweep_cases()
    all_cases = [case if len(case) == 5 else case + (None,)
                 for case in chosen if not options.only or options.only in case[0]]
    failures = 0

    # The released design against its testbench figures. It has neither
    # the bound nor the gate, so both are left off here.
    if not options.no_calibration:
        print(f"released design against the testbench, within {CALIBRATION_LIMIT} cycle")
        released = argparse.Namespace(**{**vars(options), "stagger_bound": None, "gate_lines": None})
        for name, pages, first, delays, holds in all_cases:
            if name in BENCH_FIGURES:
                bench = BENCH_FIGURES[name]
                print(f"{'':<40} testbench {bench:.1f}")
                if not measure(name, pages, first, delays, holds, released, "released",
                               lambda figure, bound, name: abs(figure - bench) <= CALIBRATION_LIMIT, "released"):
                    failures += 1

    store = f", {options.store_lines} store lines a lane" if options.scheme == "spine_store" else ""
    extra = f", {options.extra_slots} extra slots" if options.extra_slots else ""
    bound = f", stagger bound {options.stagger_bound}" if options.stagger_bound is not None else ""
    if options.gate_lines is not None:
        bound += f", gate {options.gate_lines} lines, latency {options.gate_latency}, stagger {options.gate_stagger}"
    # The lanes' own bound is the slowest lane's cycles a page with every
    # sub-block begun as early as its parser allows, which no return path
    # can beat. A batch must print as the testbench's goal of 128.0.
    def within(figure, bound, name):
        if not options.against_lanes:
            return figure <= PAGE_CYCLES_LIMIT
        if name in BENCH_FIGURES:
            return round(figure, 1) <= BATCH_LIMIT
        return figure <= max(PAGE_CYCLES_LIMIT, bound + LANE_BOUND_MARGIN)

    limit = (f"limit the lanes' bound + {LANE_BOUND_MARGIN} or {PAGE_CYCLES_LIMIT}, batches {BATCH_LIMIT}"
             if options.against_lanes else f"limit {PAGE_CYCLES_LIMIT}")
    print(f"scheme {options.scheme}{store}{extra}{bound}, grant order {options.grant_order}, "
          f"{options.parser} parser, {limit} cycles a page")
    for name, pages, first, delays, holds in all_cases:
        if not measure(name, pages, first, delays, holds, options, options.scheme, within):
            failures += 1
    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
