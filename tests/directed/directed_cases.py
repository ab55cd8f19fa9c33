#!/usr/bin/env python3
# ======================================================================
# directed_cases.py   pages and expected returns of the directed tests
# ======================================================================

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from compressor import Shape, TokenWriter, build_image, image_to_slot, shaped_sub_block
from dcmp_model import LINE_BYTES, PAGE_LINES, SUB_BLOCKS, SUB_BLOCK_LINES, Header, decode_page, page_returns

BEAT_BYTES = 32
PAGE_BEATS = 128
NEAR_BYTES = 64
TRIAL_WORDS = 8

TESTS = ("D1", "D2", "D3", "D4", "D5", "FL1", "FL2", "GATE", "RST")


# ----------------------------------------------------------------------
# Sub-blocks
# ----------------------------------------------------------------------

# Tokens of 8 B or more, as in the sustained run
def workload_shape(rng):
    return Shape(
        literal_min=8,
        literal_max=rng.randint(16, 32),
        literal_empty=rng.uniform(0.3, 0.6),
        match_min=8,
        match_max=rng.randint(12, 24),
        far_fraction=rng.uniform(0.4, 0.7),
        first_literals=(16, 32),
        final_literals=(8, 16),
    )


def workload_sub_block(rng):
    return shaped_sub_block(rng, workload_shape(rng)).encode()


# Workload tokens up to line 14, then a last token of 128 literals, so the
# last two lines need input that no earlier token shares
def late_tail_sub_block(rng):
    shape = workload_shape(rng)
    writer = TokenWriter(rng)
    tail_start = 14 * LINE_BYTES
    literal_count = rng.randint(*shape.first_literals)
    while tail_start - writer.out >= literal_count + 8 + 40:
        length = rng.randint(shape.match_min, shape.match_max)
        writer.match(literal_count, length, shape.offset(rng, writer.out + literal_count))
        literal_count = shape.literal_run(rng)
    rest = tail_start - writer.out
    writer.match(rest - 8, 8, shape.offset(rng, writer.out + rest - 8))
    last_token = len(writer.encode())
    writer.finish()
    return writer.encode(), last_token


# Offset of a far match at output `position` whose source is byte 7 of a
# bank 0 word (word address a multiple of 4), as the testbench draws it
def bank_pair_offset(rng, position):
    low = NEAR_BYTES + 1
    high = min(position, 1020)
    for _ in range(200):
        source = position - rng.randint(low, high)
        source = source - source % 8 + 7
        word = source // 8
        source = 8 * (word - word % 4) + 7
        if low <= position - source <= high:
            return position - source
    for source in range(position - low, position - high - 1, -1):
        if source % 8 == 7 and (source // 8) % 4 == 0:
            return position - source
    raise ValueError(f"no bank 0 source before output {position}")


# 104 literals and an 8-byte match, then tokens of `literals` literals and
# a `match`-byte far match, every source at byte 7 of a bank 0 word
def bank_pair_sub_block(rng, literals, match):
    writer = TokenWriter(rng)
    writer.match(104, 8, bank_pair_offset(rng, 104))
    while writer.out + literals + match < 1024:
        writer.match(literals, match, bank_pair_offset(rng, writer.out + literals))
    writer.finish()
    return writer.encode()


# One literal and a 4-byte match at offset 8 a token, 137 cycles a
# sub-block
def slow_sub_block(rng):
    writer = TokenWriter(rng)
    writer.match(16, 4, 8)
    while writer.out + 5 < 1024:
        writer.match(1, 4, 8)
    writer.finish()
    return writer.encode()


STREAMS = {"bank_pair_far8": (0, 8), "bank_pair_4_5": (4, 5)}


# ----------------------------------------------------------------------
# Case writer
# ----------------------------------------------------------------------

class Case:
    def __init__(self, name):
        self.name = name
        self.slots = []
        self.images = []
        self.requests = []
        self.trials = []

    def page(self, bodies):
        image = build_image(bodies)
        if len(image) > 4095:
            raise ValueError(f"{self.name}: image of {len(image)} bytes")
        index = len(self.images)
        self.images.append(image_to_slot(image))
        self.slots.append((0xD1500 + index) << 8 | (37 * index + 11) & 255)
        return index

    def ask(self, page, line):
        self.requests.append((page, line))
        return len(self.requests) - 1

    def trial(self, first, *parameters):
        words = [first, len(self.requests) - first] + list(parameters)
        if len(words) > TRIAL_WORDS:
            raise ValueError(f"{self.name}: trial of {len(words)} words")
        self.trials.append(words + [0] * (TRIAL_WORDS - len(words)))

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "count.hex"), "w") as handle:
            handle.write(f"{len(self.images):08x}\n{len(self.requests):08x}\n{len(self.trials):08x}\n")
        with open(os.path.join(folder, "slots.hex"), "w") as handle:
            handle.writelines(f"{slot:09x}\n" for slot in self.slots)
        with open(os.path.join(folder, "pages.hex"), "w") as handle:
            for image in self.images:
                for beat in range(PAGE_BEATS):
                    word = int.from_bytes(image[BEAT_BYTES * beat:BEAT_BYTES * beat + BEAT_BYTES], "little")
                    handle.write(f"{word:064x}\n")
        with open(os.path.join(folder, "requests.hex"), "w") as handle:
            for number, (page, line) in enumerate(self.requests):
                data = (0xA000 + number) << 48 | self.slots[page] << 12 | line << 6
                handle.write(f"{page << 72 | data:020x}\n")
        with open(os.path.join(folder, "expected.hex"), "w") as handle:
            for page, line in self.requests:
                result = decode_page(self.images[page])
                if result.header_error or result.error_lanes():
                    raise ValueError(f"{self.name}: page {page} does not decode")
                for number, error, data in page_returns(result, line):
                    word = int(error) << 519 | number << 512 | int.from_bytes(data, "little")
                    handle.write(f"{word:0130x}\n")
        with open(os.path.join(folder, "trials.hex"), "w") as handle:
            for words in self.trials:
                handle.writelines(f"{word & 0xFFFFFFFF:08x}\n" for word in words)


def workload_page(case, rng):
    return case.page([workload_sub_block(rng) for _ in range(SUB_BLOCKS)])


# A page whose sub-block in `lane` ends with the late tail, and the first
# beat of the page that the memory holds back so that the lane owes its
# last two lines. The lane sees one more beat after the last token's
# header, because it plans the word that ends line 13 only once it has
# parsed that token, and the tail's 64th literal lies beyond it.
def late_tail_page(case, rng, lane):
    bodies = [workload_sub_block(rng) for _ in range(SUB_BLOCKS)]
    bodies[lane], last_token = late_tail_sub_block(rng)
    page = case.page(bodies)
    header = Header.from_slot(case.images[page])
    return page, (header.starts[lane] + last_token) // BEAT_BYTES + 2


def stream_page(case, rng, stream, slow_lane=None):
    literals, match = STREAMS[stream]
    bodies = [slow_sub_block(rng) if lane == slow_lane else bank_pair_sub_block(rng, literals, match)
              for lane in range(SUB_BLOCKS)]
    return case.page(bodies)


# ----------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------

# Trial words after the first request and the count, by test:
#   D1, D3, D5, FL1  lane held back (-1 for none), its first held beat, cycles
#                    from the host's resumption to the beat's release, host
#                    stall after the first return when no lane is held back,
#                    host period and lines taken a period
#   D2               none
#   D4               phase and period of the host pattern, one cycle a period
#   FL2              stream (0 far8, 1 4_5), requested line
#   GATE             requested line, leading lane, slow lane
#   RST              requests before the reset, returns of the first one
#                    taken before the host slows, host period (0 for a
#                    stall), reset point (0 after 300 cycles, 1 after a
#                    line register's read, 2 after a write into one),
#                    register-port reset too, cycles from release to the
#                    next request (0 for the first cycle)

def build(name, seed):
    rng = random.Random(f"{name}:{seed}")
    case = Case(name)

    if name == "D1":
        for delay in (0, 40, 80, 160):
            first = len(case.requests)
            page, hold_beat = late_tail_page(case, rng, 0)
            case.ask(page, 16)
            case.ask(workload_page(case, rng), 0)
            case.trial(first, 0, hold_beat, delay, 0, 8, 1)

    elif name == "D2":
        first = len(case.requests)
        lines = [63, 0] + [rng.randrange(PAGE_LINES) for _ in range(8)]
        for line in lines:
            case.ask(workload_page(case, rng), line)
        case.trial(first)

    elif name == "D3":
        for stall in (160, 400):
            first = len(case.requests)
            for _ in range(3):
                case.ask(workload_page(case, rng), 0)
            case.trial(first, -1, 0, 0, stall, 1, 1)

    elif name == "D4":
        for phase in range(3):
            first = len(case.requests)
            case.ask(workload_page(case, rng), 63)
            case.ask(workload_page(case, rng), 0)
            case.trial(first, phase, 3)

        # Other host patterns, searching for a grant withdrawn at once
        for period in (2, 4, 5):
            for phase in range(period):
                first = len(case.requests)
                case.ask(workload_page(case, rng), 63)
                case.ask(workload_page(case, rng), 0)
                case.trial(first, phase, period)

    elif name == "D5":
        for stream in (None, "bank_pair_far8"):
            for line in (0, 40, 63):
                for period in (1, 5):
                    first = len(case.requests)
                    for number in range(3):
                        page = workload_page(case, rng) if stream is None else stream_page(case, rng, stream)
                        case.ask(page, line if number == 0 else (line + 21 * number) % PAGE_LINES)
                    case.trial(first, -1, 0, 0, 200, period, 1)

        # Lane 3 owes lines 62 and 63, so the page's last read comes from
        # a slot taken late, often a line register
        for period in (1, 4, 6):
            for delay in (0, 40):
                first = len(case.requests)
                page, hold_beat = late_tail_page(case, rng, 3)
                case.ask(page, 0)
                case.ask(workload_page(case, rng), 48)
                case.ask(workload_page(case, rng), 0)
                case.trial(first, 3, hold_beat, delay, 0, period, 1)

    elif name == "FL1":
        for behind in range(SUB_BLOCKS):
            first = len(case.requests)
            page, hold_beat = late_tail_page(case, rng, behind)
            case.ask(page, SUB_BLOCK_LINES * ((behind + 1) % SUB_BLOCKS))
            case.ask(workload_page(case, rng), 0)
            case.trial(first, behind, hold_beat, 48, 0, 24, 3)
        first = len(case.requests)
        case.ask(workload_page(case, rng), 63)
        case.ask(workload_page(case, rng), 0)
        case.trial(first, -1, 0, 0, 300, 24, 3)

    elif name == "FL2":
        for stream_index, stream in enumerate(STREAMS):
            for line in (15, 31, 47, 63):
                lead = (line // SUB_BLOCK_LINES + 1) % SUB_BLOCKS
                first = len(case.requests)
                case.ask(stream_page(case, rng, stream), SUB_BLOCK_LINES * lead)
                for _ in range(9):
                    case.ask(stream_page(case, rng, stream), line)
                case.trial(first, stream_index, line)

    elif name == "GATE":
        for line, lead, slow_lane in ((15, 1, 0), (15, 2, 0), (31, 2, 1), (47, 3, 2), (63, 0, 3)):
            first = len(case.requests)
            case.ask(stream_page(case, rng, "bank_pair_far8"), SUB_BLOCK_LINES * lead)
            case.ask(stream_page(case, rng, "bank_pair_far8", slow_lane), line)
            for _ in range(22):
                case.ask(stream_page(case, rng, "bank_pair_far8"), line)
            case.trial(first, line, lead, slow_lane)

    elif name == "RST":
        for lines, returns, period, point, both, gap in (((40, 0), 5, 0, 0, 0, 0),
                                                         ((0, 20), 20, 0, 0, 1, 50),
                                                         ((63, 0), 5, 4, 1, 0, 0),
                                                         ((16, 40), 10, 3, 2, 1, 0)):
            first = len(case.requests)
            for line in lines:
                case.ask(workload_page(case, rng), line)
            for _ in range(3):
                case.ask(workload_page(case, rng), rng.randrange(PAGE_LINES))
            case.trial(first, len(lines), returns, period, point, both, gap)

    else:
        raise ValueError(f"unknown test {name}")
    return case


def main(arguments):
    parser = argparse.ArgumentParser(description="Writes the pages, requests and expected returns of the "
                                                 "directed tests of the return path.")
    parser.add_argument("--out", required=True, help="folder that gets one subfolder a test")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--test", action="append", choices=TESTS)
    options = parser.parse_args(arguments)
    for name in options.test or TESTS:
        case = build(name, options.seed)
        case.write(os.path.join(options.out, name))
        print(f"{name}: {len(case.images)} pages, {len(case.requests)} requests, {len(case.trials)} trials")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
