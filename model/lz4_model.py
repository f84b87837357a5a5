BEAT_BYTES = 8
BANKS = 8
INDICES = 128
PREFIX_BYTES = 6
MIN_MATCH = 4
LAST_LITERALS = 5
MATCH_START_LIMIT = 12
MAX_BLOCK = 4096

LEVEL_FAST = 0
LEVEL_NORMAL = 1
LEVEL_DEEP = 2


class DecodeError(ValueError):
    pass


# LEVEL FIELD

def field_level(level_field):
    level = level_field & 3
    if level == 3:
        return LEVEL_DEEP
    return level


def field_window(level_field):
    return 1024 * (((level_field >> 2) & 3) + 1)


def field_margin(level_field):
    return (level_field >> 4) & 3


def make_level_field(level, window_code, margin=1):
    return (level & 3) | ((window_code & 3) << 2) | ((margin & 3) << 4)


# HASH

def word_at(data, position):
    return int.from_bytes(data[position:position + 4], "little")


def hash_position(data, position):
    word = word_at(data, position)
    mixed = word ^ (word >> 10) ^ (word >> 20) ^ (word >> 30)
    return mixed & 7, (mixed >> 3) & 0x7F


# LOOKUP ROUNDS AND CANDIDATES

def new_dictionary():
    return [[[None, None] for _ in range(INDICES)] for _ in range(BANKS)]


def candidate_lengths(data, level, window, dictionary=None, tag=1):
    """Return the candidate length and offset of every position.

    An entry is (prefix, position, tag). A fresh dictionary per block is the
    rule; passing one that persists lets a caller model a dictionary that is
    not cleared between blocks.
    """
    size = len(data)
    lengths = [0] * size
    offsets = [0] * size
    if dictionary is None:
        dictionary = new_dictionary()
    rounds = 2 if level == LEVEL_DEEP else 1
    used_ways = 1 if level == LEVEL_FAST else 2

    for beat_start in range(0, size, BEAT_BYTES):
        pending = [p for p in range(beat_start, min(beat_start + BEAT_BYTES, size))
                   if p + PREFIX_BYTES <= size]
        hashes = {p: hash_position(data, p) for p in pending}

        for _ in range(rounds):
            winners = {}
            losers = []
            for position in pending:
                bank = hashes[position][0]
                if bank in winners:
                    losers.append(position)
                else:
                    winners[bank] = position

            for bank, position in winners.items():
                slot = dictionary[bank][hashes[position][1]]
                prefix = data[position:position + PREFIX_BYTES]
                best_length = 0
                best_offset = 0
                for way in range(used_ways):
                    entry = slot[way]
                    if entry is None or entry[2] != tag:
                        continue
                    offset = (position - entry[1]) % MAX_BLOCK
                    if offset < 1 or offset > window:
                        continue
                    length = 0
                    while length < PREFIX_BYTES and entry[0][length] == prefix[length]:
                        length += 1
                    if length < MIN_MATCH:
                        continue
                    if length > best_length:
                        best_length = length
                        best_offset = offset
                lengths[position] = best_length
                offsets[position] = best_offset
                slot[1] = slot[0]
                slot[0] = (prefix, position, tag)

            pending = losers

    return lengths, offsets


# MATCH SELECTION

def select_matches(lengths, offsets, level, margin):
    lazy = level != LEVEL_FAST
    size = len(lengths)
    selections = []
    first_free = 0
    for position in range(size):
        if position < first_free or lengths[position] < MIN_MATCH:
            continue
        if lazy and position % BEAT_BYTES < BEAT_BYTES - 1:
            next_length = lengths[position + 1] if position + 1 < size else 0
            if next_length >= lengths[position] + margin:
                continue
        selections.append((position, offsets[position], lengths[position]))
        first_free = position + lengths[position]
    return selections


# EXTENSION AND RECONCILIATION

def reconcile(data, selections):
    size = len(data)
    extension_end_beat = -1
    cover = 0
    emitted = []
    for start, offset, length in selections:
        if start + length <= cover:
            continue
        end = start + length
        if length == PREFIX_BYTES and (start + PREFIX_BYTES) // BEAT_BYTES > extension_end_beat:
            extended = start + PREFIX_BYTES
            while extended < size and data[extended] == data[extended - offset]:
                extended += 1
            extension_end_beat = extended // BEAT_BYTES
            end = extended
        match_start = max(start, cover)
        end = min(end, size - LAST_LITERALS)
        if match_start > size - MATCH_START_LIMIT or end - match_start < MIN_MATCH:
            continue
        emitted.append((match_start, offset, end - match_start))
        cover = end
    return emitted


# SEQUENCE WRITER

def length_bytes(value):
    out = bytearray()
    while value >= 255:
        out.append(255)
        value -= 255
    out.append(value)
    return out


def write_sequences(data, emitted):
    out = bytearray()
    anchor = 0
    for start, offset, length in emitted:
        literal_count = start - anchor
        match_code = length - MIN_MATCH
        out.append((min(literal_count, 15) << 4) | min(match_code, 15))
        if literal_count >= 15:
            out += length_bytes(literal_count - 15)
        out += data[anchor:start]
        out += offset.to_bytes(2, "little")
        if match_code >= 15:
            out += length_bytes(match_code - 15)
        anchor = start + length
    literal_count = len(data) - anchor
    out.append(min(literal_count, 15) << 4)
    if literal_count >= 15:
        out += length_bytes(literal_count - 15)
    out += data[anchor:]
    return bytes(out)


# BLOCK COMPRESSION

def compress_block(data, level_field, margin=None):
    """Compress one block. margin None gives the base design's margin of 1."""
    data = bytes(data)
    if not 1 <= len(data) <= MAX_BLOCK:
        raise ValueError("block size %d outside 1..%d" % (len(data), MAX_BLOCK))
    if margin is None:
        margin = 1
    if margin == 0:
        margin = 1
    level = field_level(level_field)
    window = field_window(level_field)
    lengths, offsets = candidate_lengths(data, level, window)
    selections = select_matches(lengths, offsets, level, margin)
    emitted = reconcile(data, selections)
    return write_sequences(data, emitted), selections, emitted


# STRICT DECODER

def read_length(block, cursor):
    total = 0
    while True:
        if cursor >= len(block):
            raise DecodeError("truncated length at byte %d" % cursor)
        value = block[cursor]
        cursor += 1
        total += value
        if value != 255:
            return total, cursor


def decompress(block):
    block = bytes(block)
    out = bytearray()
    cursor = 0
    if not block:
        raise DecodeError("empty block")
    while True:
        if cursor >= len(block):
            raise DecodeError("block ends after a match")
        token = block[cursor]
        cursor += 1
        literal_count = token >> 4
        if literal_count == 15:
            extra, cursor = read_length(block, cursor)
            literal_count += extra
        if cursor + literal_count > len(block):
            raise DecodeError("truncated literals at byte %d" % cursor)
        out += block[cursor:cursor + literal_count]
        cursor += literal_count
        if cursor == len(block):
            if token & 0x0F:
                raise DecodeError("last sequence has a match length")
            return bytes(out)
        if cursor + 2 > len(block):
            raise DecodeError("truncated offset at byte %d" % cursor)
        offset = block[cursor] | (block[cursor + 1] << 8)
        cursor += 2
        if offset == 0 or offset > len(out):
            raise DecodeError("offset %d with %d bytes decoded" % (offset, len(out)))
        match_length = (token & 0x0F) + MIN_MATCH
        if token & 0x0F == 15:
            extra, cursor = read_length(block, cursor)
            match_length += extra
        source = len(out) - offset
        for step in range(match_length):
            out.append(out[source + step])


# LEVEL DECISION

def level_decision(force, forced_level, depth_fast, depth_deep, size_poor, size_good,
                   windows, queue_depth, last_size):
    """Return the 8-bit in_level field that the dispatcher sends with a block."""
    depth_fast &= 0xFFFF
    depth_deep &= 0xFFFF
    size_poor &= 0x1FFF
    size_good &= 0x1FFF
    queue_depth &= 0xFFFF
    last_size &= 0x1FFF
    if force:
        level = LEVEL_DEEP if forced_level & 3 == 3 else forced_level & 3
    elif queue_depth >= depth_fast or last_size >= size_poor:
        level = LEVEL_FAST
    elif queue_depth <= depth_deep and last_size <= size_good:
        level = LEVEL_DEEP
    else:
        level = LEVEL_NORMAL
    window_code = (windows >> (2 * level)) & 3
    return make_level_field(level, window_code, 1)
