#!/usr/bin/env python3
# ======================================================================
# restart_cases.py   pages of sub-blocks ending on matches and runs
# ======================================================================

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from compressor import MAX_OFFSET, TokenWriter, build_image, check_image, encode_tokens, near_offset  # noqa: E402
from dcmp_model import PAGE_LINES, SUB_BLOCKS, SUB_BLOCK_BYTES  # noqa: E402
from make_cases import Case, Slots, ordinary_sub_block  # noqa: E402


def inside_sources(path):
    """True for a folder inside the checkout but outside its build folder,
    which may be a link to another disk."""
    build = os.path.join(ROOT, "build")
    for form in (os.path.abspath(path), os.path.realpath(path)):
        if form == build or form.startswith(build + os.sep):
            return False
    real = os.path.realpath(path)
    return real == ROOT or real.startswith(ROOT + os.sep)


# Case number 15 keeps the tags apart from those of the locked cases
CASE_NUMBER = 15

# Pages of the first four requests, which the limits test asks again in
# burst mode behind its long host stall
STALL_REQUESTS = 4

# Endings of a sub-block, drawn with these weights
MATCH_ENDS = {"good": 4, "far": 2, "zero": 1, "upper": 1, "left_over": 3, "cut": 2, "long": 1, "short": 1}
LITERAL_ENDS = {"literals": 4, "literals_after_far": 1}


# Tokens up to a last match that fills the sub-block. The last match has
# no literals in a third of the cases, so both the header step and the
# literal run carry its check.
def match_end(rng, variant, short_left_over=False):
    writer = TokenWriter(rng)
    fill_tokens(rng, writer, 60)
    literals = rng.choice([0, rng.randint(1, 12), rng.randint(1, 12)])
    length = writer.room - literals
    writer.match(literals, length, rng.randint(1, min(writer.out + literals, 64)))
    tokens = writer.tokens
    last = tokens[-1]
    output_before = SUB_BLOCK_BYTES - length

    if variant == "far":
        last.offset = min(output_before + rng.randint(1, 30), MAX_OFFSET)
    elif variant == "zero":
        last.offset = 0
    elif variant == "upper":
        last.offset |= 1 << rng.randint(10, 15)
    elif variant == "long":
        last.length += rng.randint(1, 8)
    encoded = encode_tokens(tokens)

    # Up to 80 bytes left over put the new start several chunks away, so
    # the parser drops two chunks a cycle while it seeks
    if variant == "left_over":
        if short_left_over:
            extra = rng.randint(1, 40)
        else:
            extra = rng.choice([rng.randint(1, 16), rng.randint(17, 80), rng.randint(33, 80)])
        return encoded + bytes(rng.getrandbits(8) for _ in range(extra))
    if variant == "cut":
        return encoded[:-rng.randint(1, 2)]

    # Input that stops at a token boundary before the output is full ends
    # the sub-block in error in its header step
    if variant == "short":
        return encode_tokens(tokens[:-1])
    return encoded


# Tokens up to a last literal run of 1 to 40 bytes. A far offset in the
# match before it makes its check fail near the sub-block's end.
def literal_end(rng, variant):
    writer = TokenWriter(rng)
    tail = rng.randint(1, 40)
    fill_tokens(rng, writer, tail + 40)
    length = writer.room - tail
    literals = rng.randint(0, 8)
    length -= literals
    writer.match(literals, length, rng.randint(1, min(writer.out + literals, 64)))
    if variant == "literals_after_far":
        writer.tokens[-1].offset = min(writer.out - length + rng.randint(1, 30), MAX_OFFSET)
    writer.finish()
    return encode_tokens(writer.tokens)


def fill_tokens(rng, writer, margin):
    first = rng.randint(8, 40)
    while True:
        literals = first if not writer.tokens else rng.randint(0, 20)
        length = rng.randint(8, 40)
        if writer.out + literals + length + margin > SUB_BLOCK_BYTES:
            return
        if rng.random() < 0.5:
            offset = near_offset(rng, writer.out + literals)
        else:
            offset = rng.randint(1, min(writer.out + literals, MAX_OFFSET))
        writer.match(literals, length, offset)


def sub_block(rng):
    if rng.random() < 0.7:
        variant = rng.choices(list(MATCH_ENDS), weights=list(MATCH_ENDS.values()))[0]
        return match_end(rng, variant)
    variant = rng.choices(list(LITERAL_ENDS), weights=list(LITERAL_ENDS.values()))[0]
    return literal_end(rng, variant)


# The image must fit in 4095 bytes. A page that does not fit gets an
# ordinary sub-block, then cut endings, in random places.
def page_image(rng):
    bodies = [sub_block(rng) for _ in range(SUB_BLOCKS)]
    if sum(len(body) for body in bodies) + 8 > 4095:
        bodies[rng.randrange(SUB_BLOCKS)] = ordinary_sub_block(rng)
    while sum(len(body) for body in bodies) + 8 > 4095:
        bodies[rng.randrange(SUB_BLOCKS)] = match_end(rng, "cut")
    return check_image(build_image(bodies))


# Every sub-block ends on a match that fills it, with 1 to 40 bytes left
# over. Asked behind the host stall, each lane still holds lines of the
# page in its history when the end comes, and must put none in error.
def held_end_image(rng):
    while True:
        bodies = [match_end(rng, "left_over", short_left_over=True) for _ in range(SUB_BLOCKS)]
        if sum(len(body) for body in bodies) + 8 <= 4095:
            return check_image(build_image(bodies))


def main():
    parser = argparse.ArgumentParser(description="Writes pages whose sub-blocks end on a filling match or a "
                                                 "literal run, back to back, with the reference model's returns.")
    parser.add_argument("--out", required=True, help="cases folder of the scratch working directory")
    parser.add_argument("--name", default="limits", help="case folder that the testbench test reads")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pages", type=int, default=64)
    parser.add_argument("--asks", type=int, default=3, help="requests a page, in random order")
    parser.add_argument("--mode", choices=["mixed", "held_end"], default="mixed",
                        help="held_end: the first four requests ask four pages whose every sub-block ends on a "
                             "filling match with input left over")
    options = parser.parse_args()

    out = os.path.realpath(options.out)
    if inside_sources(options.out):
        print(f"restart_cases.py: {options.out} is inside the checkout and not in its build folder", file=sys.stderr)
        return 1
    if not 1 <= options.pages <= 64 or not 1 <= options.pages * options.asks <= 384:
        print("restart_cases.py: the testbench holds 1 to 64 pages and 1 to 384 requests", file=sys.stderr)
        return 1
    held_pages = STALL_REQUESTS if options.mode == "held_end" else 0
    if options.pages < held_pages:
        print(f"restart_cases.py: mode held_end needs {held_pages} pages or more", file=sys.stderr)
        return 1

    # Mode mixed keeps its seed string, so its pages are as before
    prefix = "kington-dcmp-restart" if options.mode == "mixed" else "kington-dcmp-restart-held-end"
    rng = random.Random(f"{prefix}-{options.seed}")
    case = Case(CASE_NUMBER, options.name, "lane restart")
    slots = Slots(rng)
    for page in range(options.pages):
        case.add(slots.fresh(), held_end_image(rng) if page < held_pages else page_image(rng))

    # A page asked again meets other neighbours, so its ends see the next
    # command at other times. The held pages lead, once each.
    order = list(range(options.pages)) * options.asks
    for page in range(held_pages):
        order.remove(page)
    rng.shuffle(order)
    order = list(range(held_pages)) + order
    for page in order:
        case.ask(page, rng.randrange(PAGE_LINES))
    case.write(out)
    print(f"{options.name}: {len(case.pages)} pages, {len(case.requests)} requests, "
          f"{case.error_lines()} error lines, seed {options.seed}, mode {options.mode}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
