# ======================================================================
# compressor.py   encoder for test sub-blocks and page images
# ======================================================================

from dcmp_model import (
    HEADER_BYTES,
    SLOT_BYTES,
    SUB_BLOCKS,
    SUB_BLOCK_BYTES,
    pack_header,
)

MAX_IMAGE_BYTES = 4095
MAX_OFFSET = 1023
NEAR_LIMIT = 64


# ----------------------------------------------------------------------
# Token encoding
# ----------------------------------------------------------------------

def length_field(value):
    if value < 15:
        return value, b""
    rest = value - 15
    extension = bytearray()
    while rest >= 255:
        extension.append(255)
        rest -= 255
    extension.append(rest)
    return 15, bytes(extension)


class Token:
    # offset holds the whole 16-bit field, so a broken token can carry
    # upper bits. A last token has offset None.
    def __init__(self, literals, length=0, offset=None, last_nibble=0, last_extension=b"\x00"):
        self.literals = bytes(literals)
        self.length = length
        self.offset = offset
        self.last_nibble = last_nibble
        self.last_extension = last_extension

    @property
    def last(self):
        return self.offset is None

    def encode(self):
        literal_nibble, literal_extension = length_field(len(self.literals))
        if self.last:
            match_nibble = self.last_nibble
            match_extension = self.last_extension if match_nibble == 15 else b""
        else:
            match_nibble, match_extension = length_field(self.length - 4)
        head = bytes([(literal_nibble << 4) | match_nibble])
        body = head + literal_extension + match_extension + self.literals
        if not self.last:
            body += self.offset.to_bytes(2, "little")
        return body


def encode_tokens(tokens):
    return b"".join(token.encode() for token in tokens)


# ----------------------------------------------------------------------
# Token writer
# ----------------------------------------------------------------------

class TokenWriter:
    def __init__(self, rng):
        self.rng = rng
        self.tokens = []
        self.output = bytearray()

    @property
    def out(self):
        return len(self.output)

    @property
    def room(self):
        return SUB_BLOCK_BYTES - len(self.output)

    def literal_bytes(self, count):
        return bytes(self.rng.getrandbits(8) for _ in range(count))

    def match(self, literal_count, length, offset, literals=None):
        if literals is None:
            literals = self.literal_bytes(literal_count)
        self.output += literals
        if not 1 <= offset <= min(self.out, MAX_OFFSET):
            raise ValueError(f"offset {offset} at output {self.out}")
        if length < 4 or self.out + length > SUB_BLOCK_BYTES:
            raise ValueError(f"match of {length} at output {self.out}")
        for _ in range(length):
            self.output.append(self.output[-offset])
        self.tokens.append(Token(literals, length, offset))

    def finish(self, last_nibble=0, last_extension=b"\x00", literals=None):
        if literals is None:
            literals = self.literal_bytes(self.room)
        if not literals or self.out + len(literals) != SUB_BLOCK_BYTES:
            raise ValueError("last token does not end the sub-block with literals")
        self.output += literals
        self.tokens.append(Token(literals, 0, None, last_nibble, last_extension))
        return self

    def encode(self):
        return encode_tokens(self.tokens)


def expand_tokens(tokens):
    output = bytearray()
    for token in tokens:
        output += token.literals
        if not token.last:
            offset = token.offset & 0x3FF
            for _ in range(token.length):
                output.append(output[-offset])
    return bytes(output)


# ----------------------------------------------------------------------
# Offset choice
# ----------------------------------------------------------------------

def pick_offset(rng, out, low, high, residue=None):
    high = min(high, out, MAX_OFFSET)
    if residue is None:
        if high < low:
            raise ValueError(f"no offset in {low}..{high}")
        return rng.randint(low, high)
    first = low + ((residue - low) % 8)
    if first > high:
        raise ValueError(f"no offset in {low}..{high} with residue {residue}")
    return first + 8 * rng.randint(0, (high - first) // 8)


def near_offset(rng, out):
    return pick_offset(rng, out, 1, NEAR_LIMIT)


def far_offset(rng, out):
    return pick_offset(rng, out, NEAR_LIMIT + 1, MAX_OFFSET)


# ----------------------------------------------------------------------
# Shaped token streams
# ----------------------------------------------------------------------

class Shape:
    # literal runs are empty with probability literal_empty, else
    # literal_min to literal_max long
    def __init__(self, literal_min=1, literal_max=16, literal_empty=0.0,
                 match_min=4, match_max=18, far_fraction=0.5,
                 first_literals=(16, 32), final_literals=(1, 16),
                 offsets=None):
        self.literal_min = literal_min
        self.literal_max = literal_max
        self.literal_empty = literal_empty
        self.match_min = match_min
        self.match_max = match_max
        self.far_fraction = far_fraction
        self.first_literals = first_literals
        self.final_literals = final_literals
        self.offsets = offsets

    def literal_run(self, rng):
        if rng.random() < self.literal_empty:
            return 0
        return rng.randint(self.literal_min, self.literal_max)

    def offset(self, rng, out):
        if self.offsets is not None:
            return self.offsets(rng, out)
        if out > NEAR_LIMIT and rng.random() < self.far_fraction:
            return far_offset(rng, out)
        return near_offset(rng, out)


def shaped_sub_block(rng, shape):
    writer = TokenWriter(rng)
    literal_count = rng.randint(*shape.first_literals)
    while True:
        length = rng.randint(shape.match_min, shape.match_max)
        if writer.out + literal_count + length + shape.final_literals[0] > SUB_BLOCK_BYTES:
            break
        offset = shape.offset(rng, writer.out + literal_count)
        writer.match(literal_count, length, offset)
        literal_count = shape.literal_run(rng)
    return writer.finish()


def sized_sub_block(rng, size, prefix_output=600):
    # Literal-heavy tokens up to prefix_output bytes of output, then one
    # token and a short last run chosen so that the encoding is exactly
    # size bytes long.
    shape = Shape(literal_min=8, literal_max=40, match_min=4, match_max=6)
    for attempt in range(64):
        writer = TokenWriter(rng)
        literal_count = rng.randint(8, 24)
        while writer.out + literal_count + 6 < prefix_output:
            writer.match(literal_count, rng.randint(4, 6), shape.offset(rng, writer.out + literal_count))
            literal_count = shape.literal_run(rng)
        used = len(writer.encode())
        for length in range(4, writer.room):
            for final in range(1, 15):
                run = writer.room - length - final
                if run < 0:
                    continue
                encoded = 1 + len(length_field(run)[1]) + len(length_field(length - 4)[1]) + run + 2
                encoded += 1 + final
                if used + encoded == size:
                    offset = shape.offset(rng, writer.out + run)
                    writer.match(run, length, offset)
                    writer.finish()
                    assert len(writer.encode()) == size
                    return writer
        prefix_output -= 16
    raise ValueError(f"no sub-block of exactly {size} bytes")


# ----------------------------------------------------------------------
# Greedy compressor for ordinary data
# ----------------------------------------------------------------------

def compress_sub_block(data, match_min=4, match_max=SUB_BLOCK_BYTES, chain=32):
    data = bytes(data)
    assert len(data) == SUB_BLOCK_BYTES
    heads = {}
    tokens = []
    literal_start = 0
    position = 0
    limit = SUB_BLOCK_BYTES - 1

    while position < limit:
        best_length = 0
        best_offset = 0
        key = data[position:position + 4]
        candidates = heads.get(key, [])
        for source in reversed(candidates[-chain:]):
            offset = position - source
            if offset > MAX_OFFSET:
                break
            length = 0
            top = min(match_max, limit - position)
            while length < top and data[source + length] == data[position + length]:
                length += 1
            if length > best_length:
                best_length = length
                best_offset = offset
        if best_length >= match_min:
            tokens.append(Token(data[literal_start:position], best_length, best_offset))
            for i in range(position, position + best_length):
                heads.setdefault(data[i:i + 4], []).append(i)
            position += best_length
            literal_start = position
        else:
            heads.setdefault(key, []).append(position)
            position += 1

    tokens.append(Token(data[literal_start:]))
    return tokens


# ----------------------------------------------------------------------
# Page images
# ----------------------------------------------------------------------

def end_offsets(bodies):
    ends = []
    position = HEADER_BYTES
    for body in bodies:
        position += len(body)
        ends.append(position)
    return ends


def build_image(bodies, raw=(False,) * SUB_BLOCKS, reserved=0, ends=None):
    if ends is None:
        ends = end_offsets(bodies)
    return pack_header(ends, raw, reserved) + b"".join(bodies)


def image_to_slot(image):
    # An image of 4096 bytes or more has no valid header; keep what fits
    # in the slot.
    return bytes(image[:SLOT_BYTES]).ljust(SLOT_BYTES, b"\0")


def compress_page(data):
    bodies = []
    raw = []
    for k in range(SUB_BLOCKS):
        chunk = data[k * SUB_BLOCK_BYTES:(k + 1) * SUB_BLOCK_BYTES]
        coded = encode_tokens(compress_sub_block(chunk))
        if len(coded) > SUB_BLOCK_BYTES:
            bodies.append(bytes(chunk))
            raw.append(True)
        else:
            bodies.append(coded)
            raw.append(False)
    image = build_image(bodies, raw)
    if len(image) > MAX_IMAGE_BYTES:
        return None
    return image


def check_image(image):
    if len(image) > MAX_IMAGE_BYTES:
        raise ValueError(f"image of {len(image)} bytes")
    return image


# ----------------------------------------------------------------------
# Broken sub-blocks
# ----------------------------------------------------------------------

BROKEN_SUB_BLOCKS = (
    ("offset_zero", "offset_zero"),
    ("offset_before_start", "offset_before_start"),
    ("offset_upper_bits", "offset_upper_bits"),
    ("overrun_match", "output_overrun"),
    ("overrun_literals", "output_overrun"),
    ("cut_extension", "read_past_end"),
    ("cut_literals", "read_past_end"),
    ("cut_offset", "read_past_end"),
    ("left_over", "input_left_over"),
    ("missing_last", "input_short"),
    ("empty", "input_short"),
    ("empty_first_run", "offset_before_start"),
)


def broken_sub_block(rng, variant):
    shape = Shape(literal_min=1, literal_max=12, match_min=4, match_max=16)
    writer = shaped_sub_block(rng, shape)
    tokens = writer.tokens
    middle = len(tokens) // 2

    if variant == "offset_zero":
        tokens[middle].offset = 0
        return encode_tokens(tokens)

    if variant == "offset_before_start":
        out = len(expand_tokens(tokens[:middle])) + len(tokens[middle].literals)
        tokens[middle].offset = rng.randint(out + 1, min(out + 64, MAX_OFFSET))
        return encode_tokens(tokens)

    if variant == "offset_upper_bits":
        tokens[middle].offset |= 1 << rng.randint(10, 15)
        return encode_tokens(tokens)

    if variant == "overrun_match":
        # a match that starts within the last word and runs past 1024
        prefix = TokenWriter(rng)
        prefix.match(32, 16, rng.randint(1, 32))
        while prefix.room > 40:
            literal_count = rng.randint(0, 8)
            prefix.match(literal_count, rng.randint(8, 24), near_offset(rng, prefix.out + literal_count))
        literal_count = prefix.room - 8
        prefix.match(literal_count, 4, near_offset(rng, prefix.out + literal_count))
        prefix.tokens.append(Token(b"", 12, near_offset(rng, prefix.out)))
        prefix.tokens.append(Token(prefix.literal_bytes(4)))
        return prefix.encode()

    if variant == "overrun_literals":
        last = tokens[-1]
        last.literals = last.literals + writer.literal_bytes(rng.randint(1, 8))
        return encode_tokens(tokens)

    if variant == "cut_extension":
        prefix = encode_tokens(tokens[:middle])
        return prefix + bytes([0xF0, 255, 255])

    if variant == "cut_literals":
        encoded = encode_tokens(tokens)
        last = tokens[-1]
        return encoded[:len(encoded) - rng.randint(1, len(last.literals))]

    if variant == "cut_offset":
        cut = encode_tokens(tokens[:middle + 1])
        return cut[:-1]

    if variant == "left_over":
        return encode_tokens(tokens) + writer.literal_bytes(rng.randint(1, 3))

    if variant == "missing_last":
        return encode_tokens(tokens[:-1])

    if variant == "empty":
        return b""

    if variant == "empty_first_run":
        # a first token with no literals, so its match has no history
        return encode_tokens([Token(b"", 8, 1)] + tokens[1:])

    raise ValueError(f"unknown variant {variant}")


BROKEN_HEADERS = (
    "end_below_start",
    "raw_length",
    "coded_length",
    "reserved_bits",
)


def broken_header_image(rng, kind):
    shape = Shape(literal_min=4, literal_max=16, match_min=4, match_max=24)
    bodies = [shaped_sub_block(rng, shape).encode() for _ in range(SUB_BLOCKS)]

    if kind == "end_below_start":
        lane = rng.randint(1, SUB_BLOCKS - 1)
        ends = end_offsets(bodies)
        ends[lane] = ends[lane - 1] - rng.randint(1, 16)
        return build_image(bodies, ends=ends)

    if kind == "raw_length":
        raw = [False] * SUB_BLOCKS
        raw[rng.randint(0, SUB_BLOCKS - 1)] = True
        return build_image(bodies, raw)

    if kind == "coded_length":
        # incompressible data sent coded instead of raw
        lane = rng.randint(0, SUB_BLOCKS - 1)
        writer = TokenWriter(rng)
        writer.finish()
        bodies[lane] = writer.encode()
        return build_image(bodies)

    if kind == "reserved_bits":
        return build_image(bodies, reserved=1 << rng.randint(0, 11))

    raise ValueError(f"unknown header kind {kind}")
