#!/usr/bin/env python3
# ======================================================================
# make_cases.py   writes the testbench cases under tests/cases
# ======================================================================

import os
import random
import sys

from compressor import (
    BROKEN_HEADERS,
    BROKEN_SUB_BLOCKS,
    MAX_OFFSET,
    NEAR_LIMIT,
    Shape,
    Token,
    TokenWriter,
    broken_header_image,
    broken_sub_block,
    build_image,
    check_image,
    compress_page,
    far_offset,
    image_to_slot,
    near_offset,
    pick_offset,
    shaped_sub_block,
    sized_sub_block,
)
from dcmp_model import (
    LINE_BYTES,
    PAGE_LINES,
    SLOT_BYTES,
    SUB_BLOCKS,
    SUB_BLOCK_BYTES,
    SUB_BLOCK_LINES,
    decode_page,
    page_returns,
)

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
BEAT_BYTES = 32


# ----------------------------------------------------------------------
# Case container
# ----------------------------------------------------------------------

class Slots:
    def __init__(self, rng):
        self.rng = rng
        self.used = set()

    def in_set(self, set_index):
        while True:
            slot = (self.rng.getrandbits(28) << 8) | set_index
            if slot not in self.used:
                self.used.add(slot)
                return slot

    def fresh(self):
        taken = {slot & 0xFF for slot in self.used}
        free = [index for index in range(256) if index not in taken]
        return self.in_set(self.rng.choice(free))


class Case:
    def __init__(self, number, name, covers):
        self.number = number
        self.name = name
        self.covers = covers
        self.pages = []
        self.requests = []
        self.results = {}

    def add(self, slot, image):
        self.pages.append((slot, image_to_slot(image), len(image)))
        return len(self.pages) - 1

    def ask(self, page, line):
        self.requests.append((page, line))

    def tag(self, request):
        return (self.number << 12) | request

    def result(self, page):
        if page not in self.results:
            self.results[page] = decode_page(self.pages[page][1])
        return self.results[page]

    def installs(self):
        installed = {}
        for index, (slot, _, _) in enumerate(self.pages):
            installed.setdefault(slot, index)
        changes = []
        for request, (page, _) in enumerate(self.requests):
            slot = self.pages[page][0]
            if installed[slot] != page:
                changes.append((request, page, slot))
                installed[slot] = page
        return changes

    def error_lines(self):
        total = 0
        for page, line in self.requests:
            total += sum(1 for _, error, _ in page_returns(self.result(page), line) if error)
        return total

    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)

        with open(os.path.join(folder, "count.hex"), "w") as handle:
            handle.write(f"{len(self.pages):08x}\n{len(self.requests):08x}\n")

        with open(os.path.join(folder, "slots.hex"), "w") as handle:
            for slot, _, _ in self.pages:
                handle.write(f"{slot:09x}\n")

        with open(os.path.join(folder, "pages.hex"), "w") as handle:
            for _, content, _ in self.pages:
                for first in range(0, SLOT_BYTES, BEAT_BYTES):
                    handle.write(content[first:first + BEAT_BYTES][::-1].hex() + "\n")

        with open(os.path.join(folder, "requests.hex"), "w") as handle:
            for request, (page, line) in enumerate(self.requests):
                slot = self.pages[page][0]
                data = (self.tag(request) << 48) | (slot << 12) | (line << 6)
                handle.write(f"{(page << 72) | data:020x}\n")

        with open(os.path.join(folder, "expected.hex"), "w") as handle:
            for page, line in self.requests:
                for number, error, data in page_returns(self.result(page), line):
                    flags = (int(error) << 7) | number
                    handle.write(f"{flags:02x}{data[::-1].hex()}\n")


# ----------------------------------------------------------------------
# Shared sub-blocks
# ----------------------------------------------------------------------

def ordinary_sub_block(rng):
    shape = Shape(literal_min=4, literal_max=20, literal_empty=0.3, match_min=4, match_max=24)
    return shaped_sub_block(rng, shape).encode()


def ordinary_image(rng):
    return build_image([ordinary_sub_block(rng) for _ in range(SUB_BLOCKS)])


def random_bytes(rng, count):
    return bytes(rng.getrandbits(8) for _ in range(count))


def group_pages(rng, bodies):
    while len(bodies) % SUB_BLOCKS:
        bodies.append(ordinary_sub_block(rng))
    return [check_image(build_image(bodies[i:i + SUB_BLOCKS])) for i in range(0, len(bodies), SUB_BLOCKS)]


# ----------------------------------------------------------------------
# workload
# ----------------------------------------------------------------------

def workload(case, rng):
    slots = Slots(rng)
    pages = []
    while len(pages) < 40:
        shape = Shape(
            literal_min=8,
            literal_max=rng.randint(16, 32),
            literal_empty=rng.uniform(0.3, 0.6),
            match_min=8,
            match_max=rng.randint(12, 24),
            far_fraction=rng.uniform(0.4, 0.7),
            first_literals=(16, 32),
            final_literals=(8, 16),
        )
        image = build_image([shaped_sub_block(rng, shape).encode() for _ in range(SUB_BLOCKS)])
        if 0.5 * SLOT_BYTES <= len(image) <= 0.7 * SLOT_BYTES:
            pages.append(case.add(slots.fresh(), image))

    # Every fifth page is asked for again one to three requests later,
    # so a hit follows its miss.
    repeats = []
    for page in pages:
        case.ask(page, rng.randrange(PAGE_LINES))
        if page % 5 == 2:
            repeats.append((page, rng.randint(1, 3)))
        due = [entry for entry in repeats if entry[1] == 0]
        for entry in due:
            case.ask(entry[0], rng.randrange(PAGE_LINES))
            repeats.remove(entry)
        repeats = [(repeat, wait - 1) for repeat, wait in repeats]
    for repeat, _ in repeats:
        case.ask(repeat, rng.randrange(PAGE_LINES))


# ----------------------------------------------------------------------
# offsets
# ----------------------------------------------------------------------

FIRST_LITERALS = 16
LAST_MATCH_START = SUB_BLOCK_BYTES - 5


def offsets_fit(offsets):
    out = FIRST_LITERALS
    for offset in sorted(offsets):
        out = max(out, offset) + 4
    return out <= SUB_BLOCK_BYTES - 1


def pack_offsets(offsets):
    groups = []
    for offset in sorted(offsets, reverse=True):
        for group in groups:
            if offsets_fit(group + [offset]):
                group.append(offset)
                break
        else:
            groups.append([offset])
    return [sorted(group) for group in groups]


def offsets_sub_block(rng, offsets):
    latest = [0] * len(offsets)
    latest[-1] = LAST_MATCH_START
    for i in range(len(offsets) - 2, -1, -1):
        latest[i] = latest[i + 1] - 4

    writer = TokenWriter(rng)
    pending = FIRST_LITERALS
    for i, offset in enumerate(offsets):
        # filler matches up to the offset
        current = writer.out + pending
        while offset - current >= 4:
            gap = offset - current
            length = min(gap, rng.randint(8, 64))
            if 0 < gap - length < 4:
                length = gap - 4 if gap >= 8 else gap
            writer.match(pending, length, near_offset(rng, current))
            pending = 0
            current = writer.out
        pending += max(0, offset - current)

        start = writer.out + pending
        limit = (latest[i + 1] if i + 1 < len(offsets) else SUB_BLOCK_BYTES - 1) - start
        length = rng.randint(4, max(4, min(limit, 4 + 2 * offset, 24)))
        writer.match(pending, length, offset)
        pending = 0
    return writer.finish().encode()


def short_offset_sub_blocks(rng, pairs):
    bodies = []
    writer = TokenWriter(rng)
    pending = FIRST_LITERALS
    for offset, length in pairs:
        if writer.out + pending + length + 4 > SUB_BLOCK_BYTES:
            bodies.append(writer.finish().encode())
            writer = TokenWriter(rng)
            pending = FIRST_LITERALS
        if writer.out + pending < offset:
            pending = offset - writer.out
        writer.match(pending, length, offset)
        pending = rng.randint(0, 3)
    bodies.append(writer.finish().encode())
    return bodies


def offset_past_start_sub_block(rng, offset):
    writer = TokenWriter(rng)
    shape = Shape(literal_min=4, literal_max=16, match_min=8, match_max=32)
    literal_count = 16
    while writer.out + literal_count + 32 < offset - 1:
        writer.match(literal_count, rng.randint(8, 32), shape.offset(rng, writer.out + literal_count))
        literal_count = shape.literal_run(rng)
    literal_count = offset - 1 - writer.out
    writer.output += writer.literal_bytes(literal_count)
    writer.tokens.append(Token(writer.output[-literal_count:], 4, offset))
    writer.tokens.append(Token(writer.literal_bytes(SUB_BLOCK_BYTES - offset + 1 - 4)))
    return writer.encode()


def offsets(case, rng):
    slots = Slots(rng)
    bodies = []

    # every offset that a valid sub-block can hold
    usable = list(range(1, LAST_MATCH_START + 1))
    for group in pack_offsets(usable):
        bodies.append(offsets_sub_block(rng, group))

    # short offsets with every length
    pairs = [(offset, length) for offset in range(1, 9) for length in range(4, 21)]
    rng.shuffle(pairs)
    bodies += short_offset_sub_blocks(rng, pairs)

    # overlapping copies, near and far
    pairs = [(offset, offset + rng.randint(1, min(offset, 24))) for offset in range(9, NEAR_LIMIT + 17)]
    rng.shuffle(pairs)
    bodies += short_offset_sub_blocks(rng, pairs)

    images = group_pages(rng, bodies)

    # Offsets 1020 to 1023 cannot occur in a valid sub-block, so they go
    # in matches that reach one to four bytes before the start.
    images.append(build_image([offset_past_start_sub_block(rng, offset) for offset in range(1020, 1024)]))

    for image in images:
        page = case.add(slots.fresh(), image)
        case.ask(page, rng.randrange(PAGE_LINES))


# ----------------------------------------------------------------------
# far_pairs
# ----------------------------------------------------------------------

def residue_circuit(rng):
    edges = {node: rng.sample(range(8), 8) for node in range(8)}
    stack = [rng.randrange(8)]
    circuit = []
    while stack:
        node = stack[-1]
        if edges[node]:
            stack.append(edges[node].pop())
        else:
            circuit.append(stack.pop())
    return circuit[::-1]


def far_run(rng, writer, residues=None):
    # back-to-back far matches of 8 to 12 bytes up to the end
    while writer.room >= 12 + 8:
        residue = rng.randrange(8) if residues is None else residues.pop(0)
        length = rng.randint(8, 12) if residues is None else 8
        writer.match(0, length, pick_offset(rng, writer.out, NEAR_LIMIT + 1, MAX_OFFSET, residue))
        if residues is not None and not residues:
            residues = None
    return writer.finish()


def far_pair_sub_block(rng, split):
    # Every junction of the circuit falls at byte split of a word, and
    # the 65 residues give all 64 ordered pairs of offset mod 8.
    writer = TokenWriter(rng)
    circuit = residue_circuit(rng)
    writer.match(128 + split, 8, pick_offset(rng, 128 + split, NEAR_LIMIT + 1, MAX_OFFSET, circuit[0]))
    return far_run(rng, writer, circuit[1:]).encode()


def far_pairs(case, rng):
    slots = Slots(rng)
    bodies = [far_pair_sub_block(rng, split) for split in range(1, 8)]
    for _ in range(5):
        writer = TokenWriter(rng)
        writer.match(96, 8, far_offset(rng, 96))
        bodies.append(far_run(rng, writer).encode())
    for image in group_pages(rng, bodies):
        page = case.add(slots.fresh(), image)
        case.ask(page, rng.randrange(PAGE_LINES))


# ----------------------------------------------------------------------
# limits
# ----------------------------------------------------------------------

def longest_literal_run(rng):
    writer = TokenWriter(rng)
    writer.match(1015, 8, rng.randint(1, 1015))
    return writer.finish().encode()


def longest_match(rng):
    writer = TokenWriter(rng)
    writer.match(1, 1022, 1)
    return writer.finish().encode()


def extension_edges(rng):
    # runs of 270 and 274 end their extension with a zero byte after 255
    writer = TokenWriter(rng)
    writer.match(270, 19, far_offset(rng, 270))
    writer.match(0, 274, far_offset(rng, writer.out))
    writer.match(15, 4, near_offset(rng, writer.out + 15))
    writer.match(14, 18, far_offset(rng, writer.out + 14))
    while writer.room > 60:
        literal_count = rng.randint(0, 20)
        writer.match(literal_count, rng.randint(4, 24), far_offset(rng, writer.out + literal_count))
    return writer.finish(last_nibble=15, last_extension=b"\xff\x03").encode()


def tiny_sub_block(rng):
    writer = TokenWriter(rng)
    writer.match(1, 1022, 1)
    return writer.finish(last_nibble=rng.randint(1, 14)).encode()


def limits(case, rng):
    slots = Slots(rng)
    requests = []

    def add(image, lines):
        page = case.add(slots.fresh(), image)
        requests.extend((page, line) for line in lines)

    add(build_image([ordinary_sub_block(rng), ordinary_sub_block(rng),
                     random_bytes(rng, SUB_BLOCK_BYTES), ordinary_sub_block(rng)],
                    raw=(False, False, True, False)), [37])
    add(build_image([random_bytes(rng, SUB_BLOCK_BYTES), ordinary_sub_block(rng),
                     ordinary_sub_block(rng), random_bytes(rng, SUB_BLOCK_BYTES)],
                    raw=(True, False, False, True)), [0])

    raw3 = [random_bytes(rng, SUB_BLOCK_BYTES) for _ in range(3)]
    image = check_image(build_image(raw3 + [sized_sub_block(rng, 1015).encode()], raw=(True, True, True, False)))
    assert len(image) == 4095
    add(image, [63])
    raw3 = [random_bytes(rng, SUB_BLOCK_BYTES) for _ in range(3)]
    image = check_image(build_image([sized_sub_block(rng, 1015).encode()] + raw3, raw=(False, True, True, True)))
    assert len(image) == 4095
    add(image, [20])

    # needs 4096 bytes, so the last end offset wraps to 0
    raw3 = [random_bytes(rng, SUB_BLOCK_BYTES) for _ in range(3)]
    image = build_image(raw3 + [sized_sub_block(rng, 1016).encode()], raw=(True, True, True, False))
    assert len(image) == 4096
    add(image, [50])

    # needs 4104 bytes, so the last end offset wraps to 8
    image = build_image([random_bytes(rng, SUB_BLOCK_BYTES) for _ in range(4)], raw=(True,) * 4)
    add(image, [5])

    add(build_image([longest_literal_run(rng), longest_match(rng),
                     extension_edges(rng), sized_sub_block(rng, 1024).encode()]), [15, 16])
    add(build_image([tiny_sub_block(rng) for _ in range(SUB_BLOCKS)]), [31])
    add(build_image([ordinary_sub_block(rng), broken_sub_block(rng, "empty_first_run"),
                     ordinary_sub_block(rng), ordinary_sub_block(rng)]), [17])

    for page, line in requests:
        case.ask(page, line)


# ----------------------------------------------------------------------
# lines
# ----------------------------------------------------------------------

WORDS = [b"page", b"line", b"lane", b"token", b"offset", b"header", b"match", b"slot",
         b"cache", b"fetch", b"the", b"of", b"and", b"to", b"data", b"return"]


def realistic_sub_block(rng, kind):
    data = bytearray()
    if kind == "zeros":
        data = bytearray(SUB_BLOCK_BYTES)
        for _ in range(rng.randint(4, 40)):
            data[rng.randrange(SUB_BLOCK_BYTES)] = rng.getrandbits(8)
    elif kind == "records":
        magic = random_bytes(rng, 6)
        counter = rng.getrandbits(16)
        while len(data) < SUB_BLOCK_BYTES:
            counter += 1
            data += magic + counter.to_bytes(4, "little") + bytes([rng.randrange(4)]) + bytes(5)
            data += random_bytes(rng, rng.choice([0, 2, 4])).ljust(16, b"\0")
    elif kind == "text":
        while len(data) < SUB_BLOCK_BYTES:
            data += rng.choice(WORDS) + b" "
    elif kind == "table":
        value = rng.getrandbits(20)
        while len(data) < SUB_BLOCK_BYTES:
            value += rng.randint(0, 300)
            data += value.to_bytes(4, "little")
    else:
        data = bytearray(random_bytes(rng, SUB_BLOCK_BYTES))
    return bytes(data[:SUB_BLOCK_BYTES])


def lines(case, rng):
    slots = Slots(rng)
    kinds = ["zeros", "records", "text", "table", "random"]
    pages = []
    while len(pages) < 16:
        data = b"".join(realistic_sub_block(rng, rng.choice(kinds)) for _ in range(SUB_BLOCKS))
        image = compress_page(data)
        if image is not None:
            assert decode_page(image_to_slot(image)).lines == [data[i:i + LINE_BYTES] for i in range(0, SLOT_BYTES, LINE_BYTES)]
            pages.append(case.add(slots.fresh(), image))

    order = list(range(PAGE_LINES))
    rng.shuffle(order)
    for i, line in enumerate(order):
        case.ask(pages[i % len(pages)], line)
    for i in range(8):
        case.ask(pages[(5 * i) % len(pages)], 63)


# ----------------------------------------------------------------------
# errors
# ----------------------------------------------------------------------

def errors(case, rng):
    slots = Slots(rng)
    requests = []

    def add(image, line):
        page = case.add(slots.fresh(), check_image(image))
        requests.append((page, line))
        return page

    def add_good():
        add(ordinary_image(rng), rng.randrange(PAGE_LINES))

    for i, kind in enumerate(BROKEN_HEADERS):
        add(broken_header_image(rng, kind), rng.randrange(PAGE_LINES))
        if i % 2:
            add_good()
    header_page = requests[0][0]

    for i, (variant, _) in enumerate(BROKEN_SUB_BLOCKS):
        lane = i % SUB_BLOCKS
        bodies = [ordinary_sub_block(rng) for _ in range(SUB_BLOCKS)]
        bodies[lane] = broken_sub_block(rng, variant)
        if i % 2:
            line = lane * SUB_BLOCK_LINES + rng.randrange(SUB_BLOCK_LINES)
        else:
            line = ((lane + 1 + rng.randrange(3)) % SUB_BLOCKS) * SUB_BLOCK_LINES + rng.randrange(SUB_BLOCK_LINES)
        add(build_image(bodies), line)
        if i % 3 == 2:
            add_good()
    decode_page_index = requests[-2][0]

    bodies = [ordinary_sub_block(rng) for _ in range(SUB_BLOCKS)]
    bodies[1] = broken_sub_block(rng, "offset_before_start")
    bodies[2] = broken_sub_block(rng, "cut_offset")
    add(build_image(bodies), 40)
    add_good()

    requests.append((header_page, 7))
    requests.append((decode_page_index, 60))

    for page, line in requests:
        case.ask(page, line)


# ----------------------------------------------------------------------
# cache
# ----------------------------------------------------------------------

def cache(case, rng):
    slots = Slots(rng)
    shared_set = 0x5A
    a = [case.add(slots.in_set(shared_set), ordinary_image(rng)) for _ in range(3)]

    # The second version of each rewritten page has other end offsets,
    # so a stale header breaks its decode.
    slot_b = slots.in_set(0x13)
    slot_c = slots.in_set(0xC4)
    b1 = case.add(slot_b, ordinary_image(rng))
    c1 = case.add(slot_c, ordinary_image(rng))
    b2 = case.add(slot_b, build_image([sized_sub_block(rng, 900).encode() for _ in range(SUB_BLOCKS)]))
    c2 = case.add(slot_c, build_image([random_bytes(rng, SUB_BLOCK_BYTES), ordinary_sub_block(rng),
                                       ordinary_sub_block(rng), random_bytes(rng, SUB_BLOCK_BYTES)],
                                      raw=(True, False, False, True)))

    for page in [a[0], a[0], a[1], a[0], a[2], a[2], a[1],
                 b1, b1, b2, b2, c1, c1, c2, c2, a[1]]:
        case.ask(page, rng.randrange(PAGE_LINES))


# ----------------------------------------------------------------------
# short_tokens
# ----------------------------------------------------------------------

SHORT_PATTERNS = [(4, 5), (3, 5), (2, 6), (1, 7), (0, 8)]


def short_token_sub_block(rng, patterns):
    writer = TokenWriter(rng)
    literal_count, length = rng.choice(patterns)
    literal_count += 8
    while writer.out + literal_count + length + 1 <= SUB_BLOCK_BYTES:
        at = writer.out + literal_count
        offset = far_offset(rng, at) if at > NEAR_LIMIT and rng.random() < 0.5 else near_offset(rng, at)
        writer.match(literal_count, length, offset)
        literal_count, length = rng.choice(patterns)
    return writer.finish().encode()


def short_tokens(case, rng):
    slots = Slots(rng)
    choices = [[pattern] for pattern in SHORT_PATTERNS[:4]]
    choices.append([(0, 8), (4, 4)])
    choices.append(SHORT_PATTERNS + [(4, 4)])
    for p in range(16):
        bodies = [short_token_sub_block(rng, choices[(4 * p + k) % len(choices)]) for k in range(SUB_BLOCKS)]
        page = case.add(slots.fresh(), check_image(build_image(bodies)))
        case.ask(page, rng.randrange(PAGE_LINES))


# ----------------------------------------------------------------------
# far10
# ----------------------------------------------------------------------

FAR10_SOURCES = [7, 39, 71, 103]


def far10_sub_block(rng):
    writer = TokenWriter(rng)
    literal_count = 256
    source = 0
    while writer.out + literal_count + 10 + 8 <= SUB_BLOCK_BYTES:
        offset = writer.out + literal_count - FAR10_SOURCES[source % 4]
        writer.match(literal_count, 10, offset)
        literal_count = 0
        source += 1
    return writer.finish().encode()


def far10(case, rng):
    slots = Slots(rng)
    for _ in range(6):
        page = case.add(slots.fresh(), build_image([far10_sub_block(rng) for _ in range(SUB_BLOCKS)]))
        case.ask(page, rng.randrange(PAGE_LINES))


# ----------------------------------------------------------------------
# sparse
# ----------------------------------------------------------------------

def sparse_sub_block(rng):
    writer = TokenWriter(rng)
    while writer.room > 16:
        at = writer.out + 8
        offset = far_offset(rng, at) if at > NEAR_LIMIT and rng.random() < 0.6 else near_offset(rng, at)
        writer.match(8, 8, offset)
    return writer.finish().encode()


def sparse(case, rng):
    slots = Slots(rng)
    for _ in range(24):
        page = case.add(slots.fresh(), build_image([sparse_sub_block(rng) for _ in range(SUB_BLOCKS)]))
        case.ask(page, rng.randrange(PAGE_LINES))


# ----------------------------------------------------------------------
# Case list and README
# ----------------------------------------------------------------------

CASES = [
    (workload, "workload",
     "literal runs 0 or 8 B and up, matches 8 B and up, near and far, hits after misses"),
    (offsets, "offsets",
     "offsets 1 to 1019, offsets 1 to 8 at lengths 4 to 20, overlaps, 1020 to 1023 in error"),
    (far_pairs, "far_pairs",
     "two far matches in one word at 8 x 8 alignments and 7 splits, far runs of 8 to 12 B"),
    (limits, "limits",
     "raw sub-blocks, 4095 B images, 4096 and 4104 B wraps, longest runs, 48 B image"),
    (lines, "lines",
     "requested lines 0 to 63 on ordinary data, then line 63 in eight requests in a row"),
    (errors, "errors",
     "every header and decode error kind, one page with two lanes in error, repeats"),
    (cache, "cache",
     "three slots in one set, hits, two slots rewritten with other headers"),
    (short_tokens, "short_tokens",
     "tokens of 4 + 5, 3 + 5, 2 + 6 and 1 + 7 B, and 0 + 8 mixed with 4 + 4 B"),
    (far10, "far10",
     "256 literals, then 10 B matches from bytes 7, 39, 71 and 103 in turn"),
    (sparse, "sparse",
     "tokens of 8 literals and an 8 B match, about 710 B a sub-block"),
]


def table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for n, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if n == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def readme(cases):
    text = [
        ".. " + "=" * 70,
        ".. README.rst   test pages and expected returns of the testbench",
        ".. " + "=" * 70,
        "",
        ".. Generated by python3 model/make_cases.py. Do not edit.",
        "",
        "=" * 28,
        "Kington-DCMP testbench cases",
        "=" * 28,
        "",
        "1 Cases",
        "=======",
        "",
        "Every folder here is generated by ``python3 model/make_cases.py`` from fixed",
        "seeds, and the expected returns come from the reference model in",
        "``model/dcmp_model.py``. Running the generator again gives the same files.",
        "The cases are listed in the table below. The mean image is the mean image",
        "length of the pages whose header is valid, as a share of the 4096-byte slot.",
        "",
    ]
    rows = [("Case", "Pages", "Requests", "Error lines", "Mean image", "Covers")]
    for case in cases:
        valid = [length for slot, content, length in case.pages if decode_page(content).header_error is None]
        mean = 100.0 * sum(valid) / len(valid) / SLOT_BYTES
        rows.append((f"``{case.name}``", str(len(case.pages)), str(len(case.requests)),
                     str(case.error_lines()), f"{mean:.0f} %", case.covers))
    text.append(table(rows))
    text += [
        "",
        "2 File format",
        "=============",
        "",
        "Each folder holds the five files below, read with ``$readmemh``.",
        "",
    ]
    rows = [
        ("File", "Lines", "Contents"),
        ("``count.hex``", "2", "number of pages P, then number of requests R"),
        ("``slots.hex``", "P", "slot address of page j (byte address bits 47:12), 9 digits"),
        ("``pages.hex``", "128 P", "beat i of page j at line 128 j + i, byte 0 in bits 7:0"),
        ("``requests.hex``", "R", "page j in bits 79:72, host_req_data in bits 63:0"),
        ("``expected.hex``", "64 R", "returns in order, {error, 0, line} in bits 519:512, data below"),
    ]
    text.append(table(rows))
    text += [
        "",
        "The bytes of a slot beyond its image are zero. The data of an error return",
        "is zero and is not compared. Tags are unique within a case.",
        "",
        "3 Rewritten pages",
        "=================",
        "",
        "At the start the memory model serves, for each slot, the page of the lowest",
        "index. A request whose page is not the one installed at its slot needs that",
        "page installed first, after its header cache set is invalidated through",
        "``INVALIDATE`` or across a core reset. The installs are listed below,",
        "with requests counted from 0.",
        "",
    ]
    rows = [("Case", "Before request", "Install page", "Slot", "Set")]
    for case in cases:
        for request, page, slot in case.installs():
            rows.append((f"``{case.name}``", str(request), str(page), f"0x{slot:09x}", f"0x{slot & 0xFF:02x}"))
    if len(rows) == 1:
        rows.append(("none", "", "", "", ""))
    text.append(table(rows))
    text += [
        "",
        "In ``cache`` the first install is meant to follow an ``INVALIDATE`` of its",
        "set and the second a core reset or an ``INVALIDATE`` of all sets. The other",
        "cases install nothing.",
        "",
    ]
    return "\n".join(text)


def main():
    cases = []
    for number, (build, name, covers) in enumerate(CASES, start=1):
        case = Case(number, name, covers)
        build(case, random.Random(f"kington-dcmp-{name}"))
        assert len({case.tag(r) for r in range(len(case.requests))}) == len(case.requests)
        for slot, content, length in case.pages:
            assert len(content) == SLOT_BYTES and slot < (1 << 36)
        case.write(ROOT)
        cases.append(case)
        print(f"{name:13s} {len(case.pages):3d} pages {len(case.requests):3d} requests")
    with open(os.path.join(ROOT, "README.rst"), "w") as handle:
        handle.write(readme(cases))
    total_pages = sum(len(case.pages) for case in cases)
    total_requests = sum(len(case.requests) for case in cases)
    print(f"total         {total_pages:3d} pages {total_requests:3d} requests")
    return 0


if __name__ == "__main__":
    sys.exit(main())
