#!/usr/bin/env python3
# ======================================================================
# copy_window_cases.py   pages and trials of the copy window test
# ======================================================================

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from compressor import NEAR_LIMIT, Shape, TokenWriter, build_image, encode_tokens, image_to_slot, near_offset
from dcmp_model import LINE_BYTES, SUB_BLOCK_BYTES, SUB_BLOCK_LINES, SUB_BLOCKS, decode_page, page_returns

BEAT_BYTES = 32
PAGE_BEATS = 128
TRIAL_WORDS = 8

LEAD_LITERALS = 16
LEAD_MATCH = 200
COPY_BYTES = 8
COPY_OFFSET_MIN = 128
COPIES_LINE = 3
ERROR_LINE = 4

KIND_ERROR = 0
KIND_CLEAN = 1


# ----------------------------------------------------------------------
# Sub-blocks
# ----------------------------------------------------------------------

NEAR_SHAPE = Shape(literal_min=1, literal_max=16, literal_empty=0.3, match_min=4, match_max=18,
                   far_fraction=0.0, first_literals=(16, 32), final_literals=(1, 16))


def near_tokens(rng, writer):
    literal_count = NEAR_SHAPE.literal_run(rng)
    while True:
        length = rng.randint(NEAR_SHAPE.match_min, NEAR_SHAPE.match_max)
        if writer.out + literal_count + length + NEAR_SHAPE.final_literals[1] > SUB_BLOCK_BYTES:
            break
        writer.match(literal_count, length, near_offset(rng, writer.out + literal_count))
        literal_count = NEAR_SHAPE.literal_run(rng)
    return writer.finish()


def near_sub_block(rng):
    writer = TokenWriter(rng)
    writer.match(rng.randint(*NEAR_SHAPE.first_literals), 8, rng.randint(1, 16))
    return near_tokens(rng, writer).encode()


def far_copy(rng, writer):
    writer.match(0, COPY_BYTES, rng.randint(COPY_OFFSET_MIN, min(writer.out, 1020)))


# Far matches of 4 to 24 bytes up to line 12, then a near match and three
# 8-byte far copies on whole windows, as in the test page. A copy's figure
# depends on the reads of the windows before it, and the lane must leave
# the primer with the figure that the test page's copies give.
def primer_sub_block(rng):
    writer = TokenWriter(rng)
    writer.match(LEAD_LITERALS, LEAD_MATCH, rng.randint(1, LEAD_LITERALS))
    while writer.out < 12 * LINE_BYTES:
        literal_count = rng.randint(0, 12)
        offset = rng.randint(NEAR_LIMIT + 1, min(writer.out + literal_count, 1020))
        writer.match(literal_count, rng.randint(4, 24), offset)
    literal_count = rng.randint(1, 8)
    length = LEAD_MATCH // 2 + (-(writer.out + literal_count + LEAD_MATCH // 2)) % COPY_BYTES
    writer.match(literal_count, length, rng.randint(1, 16))
    for _ in range(3):
        far_copy(rng, writer)
    return writer.finish().encode()


# 16 literals and a 200-byte near match, `copies` 8-byte far copies, then
# a token whose literals bring the output into line 4 and near tokens to
# the end. With `broken` set that token's offset is 0, so the error
# position is the first byte of its match.
def copies_sub_block(rng, copies, broken):
    writer = TokenWriter(rng)
    writer.match(LEAD_LITERALS, LEAD_MATCH, rng.randint(1, LEAD_LITERALS))
    for _ in range(copies):
        far_copy(rng, writer)
    error_position = ERROR_LINE * LINE_BYTES + rng.randint(0, LINE_BYTES - 8)
    error_token = len(writer.tokens)
    literal_count = error_position - writer.out
    writer.match(literal_count, rng.randint(4, 18), near_offset(rng, error_position))
    near_tokens(rng, writer)
    if broken:
        writer.tokens[error_token].offset = 0
    return encode_tokens(writer.tokens), error_position if broken else SUB_BLOCK_BYTES


# ----------------------------------------------------------------------
# Case writer
# ----------------------------------------------------------------------

class Case:
    def __init__(self):
        self.slots = []
        self.images = []
        self.requests = []
        self.trials = []

    def page(self, bodies):
        image = build_image(bodies)
        if len(image) > 4095:
            raise ValueError(f"image of {len(image)} bytes")
        index = len(self.images)
        self.images.append(image_to_slot(image))
        self.slots.append((0xC0F00 + index) << 8 | (29 * index + 7) & 255)
        return index

    def ask(self, page, line):
        self.requests.append((page, line))
        return len(self.requests) - 1

    def write(self, folder, header):
        os.makedirs(folder, exist_ok=True)
        for name in ["count.hex", "slots.hex", "pages.hex", "requests.hex", "expected.hex", "trials.hex"]:
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(f"// {header}\n")
        with open(os.path.join(folder, "count.hex"), "a") as handle:
            handle.write(f"{len(self.images):08x}\n{len(self.requests):08x}\n{len(self.trials):08x}\n")
        with open(os.path.join(folder, "slots.hex"), "a") as handle:
            handle.writelines(f"{slot:09x}\n" for slot in self.slots)
        with open(os.path.join(folder, "pages.hex"), "a") as handle:
            for image in self.images:
                for beat in range(PAGE_BEATS):
                    word = int.from_bytes(image[BEAT_BYTES * beat:BEAT_BYTES * beat + BEAT_BYTES], "little")
                    handle.write(f"{word:064x}\n")
        with open(os.path.join(folder, "requests.hex"), "a") as handle:
            for number, (page, line) in enumerate(self.requests):
                data = (0xC000 + number) << 48 | self.slots[page] << 12 | line << 6
                handle.write(f"{page << 72 | data:020x}\n")
        with open(os.path.join(folder, "expected.hex"), "a") as handle:
            for page, line in self.requests:
                for number, error, data in page_returns(decode_page(self.images[page]), line):
                    word = int(error) << 519 | number << 512 | int.from_bytes(data, "little")
                    handle.write(f"{word:0130x}\n")
        with open(os.path.join(folder, "trials.hex"), "a") as handle:
            for words in self.trials:
                handle.writelines(f"{word & 0xFFFFFFFF:08x}\n" for word in words)


# The model must agree with the layout: sub-block `lane` in error from
# line 4 exactly when broken, every other sub-block whole
def check_page(image, lane, error_position):
    result = decode_page(image)
    expected = ["offset_zero" if other == lane and error_position < SUB_BLOCK_BYTES else None
                for other in range(SUB_BLOCKS)]
    if result.header_error or result.lane_errors != expected:
        raise ValueError(f"page decodes with {result.header_error} {result.lane_errors}, expected {expected}")
    first_error = error_position // LINE_BYTES
    for line in range(SUB_BLOCK_LINES):
        if result.line_error(lane * SUB_BLOCK_LINES + line) != (line >= first_error):
            raise ValueError(f"line {line} of sub-block {lane} does not match error position {error_position}")


# Trial words: kind, lane, far copies, first line in error (16 for none),
# primer request, test request, error position in the sub-block, spare
def build(seed, extra):
    rng = random.Random(f"copy_window:{seed}")
    case = Case()
    if extra:
        plan = [(KIND_ERROR, lane, 1) for lane in range(SUB_BLOCKS)] + [(KIND_CLEAN, 1, 1)]
    else:
        plan = [(KIND_ERROR, trial % SUB_BLOCKS, 1 + trial // SUB_BLOCKS) for trial in range(12)]
        plan += [(KIND_CLEAN, lane, 1 + (lane + 1) % 3) for lane in range(SUB_BLOCKS)]
    for kind, lane, copies in plan:
        primer = case.ask(case.page([primer_sub_block(rng) for _ in range(SUB_BLOCKS)]), rng.randrange(64))
        bodies = [near_sub_block(rng) for _ in range(SUB_BLOCKS)]
        bodies[lane], error_position = copies_sub_block(rng, copies, kind == KIND_ERROR)
        page = case.page(bodies)
        check_page(case.images[page], lane, error_position)
        test = case.ask(page, lane * SUB_BLOCK_LINES + COPIES_LINE)
        first_error = error_position // LINE_BYTES
        case.trials.append([kind, lane, copies, first_error, primer, test, error_position, 0])
    return case


def main(arguments):
    parser = argparse.ArgumentParser(description="Writes the pages, requests, expected returns and trials of the "
                                                 "copy window test.")
    parser.add_argument("--out", required=True, help="case folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra", action="store_true",
                        help="the short set of the sign-off's extra bench, one far copy in an error on each lane "
                             "and one clean end")
    options = parser.parse_args(arguments)
    case = build(options.seed, options.extra)
    out = os.path.relpath(os.path.abspath(options.out), ROOT)
    if out.startswith(".."):
        out = options.out
    flags = f"--out {out} --seed {options.seed}" + (" --extra" if options.extra else "")
    case.write(options.out, f"Generated by tests/copy_window/copy_window_cases.py {flags}, do not edit")
    print(f"copy_window: {len(case.images)} pages, {len(case.requests)} requests, {len(case.trials)} trials")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
