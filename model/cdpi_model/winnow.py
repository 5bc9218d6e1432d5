# ============================================================================
# winnow.py -- pair hash, block ends and fingerprints
# ============================================================================

WINDOW       = 8
HASH_MASK    = 0xFFF
FP_BITS      = 27
FP_MASK      = (1 << FP_BITS) - 1
FP_LENGTH_K  = 0x13A5C7
CARRY_BYTES  = 8

# context fields
CTX_STATE_LSB = 64
CTX_WALK_BIT  = 73
CTX_OFF_LSB   = 74


def pair_hash(a, c):
    return ((a << 4) ^ c ^ (c << 8) ^ (a >> 2) ^ (c << 5)) & HASH_MASK


def expand(x):
    return (x ^ (x << 9) ^ (x << 19)) & FP_MASK


def rotl27(value, amount):
    amount %= FP_BITS
    return ((value << amount) | (value >> (FP_BITS - amount))) & FP_MASK


# rotated byte images, one table per distance from the block end
ROTATED = [[rotl27(expand(x), (7 * j) % FP_BITS) for x in range(256)]
           for j in range(WINDOW)]


def fingerprint(block):
    """Fingerprint of a block given as its bytes in stream order."""
    n = len(block)
    value = (FP_LENGTH_K * n) & FP_MASK
    for j in range(n):
        value ^= ROTATED[j][block[n - 1 - j]]
    return value


def split_fingerprint(value):
    bank  = value & 0x7
    row   = (value >> 3) & 0x7F
    entry = (value >> 10) & 0x1
    tag   = (value >> 11) & 0xFFFF
    return bank, row, entry, tag


def rightmost_min(hashes, first, last):
    best = first
    for k in range(first + 1, last + 1):
        if hashes[k] <= hashes[best]:
            best = k
    return best


# ----------------------------------------------------------------------------
# Pattern key block
# ----------------------------------------------------------------------------

def pattern_selections(pattern):
    """Distinct selections of the windows that lie wholly inside a pattern."""
    hashes = [0] + [pair_hash(pattern[i - 1], pattern[i])
                    for i in range(1, len(pattern))]
    selections = []
    for end in range(WINDOW, len(pattern)):
        chosen = rightmost_min(hashes, end - WINDOW + 1, end)
        if not selections or selections[-1] != chosen:
            selections.append(chosen)
    return selections


def pattern_key(pattern):
    """Return (e1, e2, fingerprint of the block (e1, e2])."""
    selections = pattern_selections(pattern)
    if len(selections) < 2:
        raise ValueError('pattern has fewer than two own selections')
    e1, e2 = selections[0], selections[1]
    return e1, e2, fingerprint(pattern[e1 + 1:e2 + 1])


# ----------------------------------------------------------------------------
# Context
# ----------------------------------------------------------------------------

def pack_context(carry, offset, state, walk):
    word = 0
    for k, byte in enumerate(carry):
        word |= byte << (8 * k)
    word |= (state & 0x1FF) << CTX_STATE_LSB
    word |= (walk & 1) << CTX_WALK_BIT
    word |= (offset & 0x7) << CTX_OFF_LSB
    return word


def unpack_context(word):
    carry = [(word >> (8 * k)) & 0xFF for k in range(CARRY_BYTES)]
    state = (word >> CTX_STATE_LSB) & 0x1FF
    walk = (word >> CTX_WALK_BIT) & 1
    offset = (word >> CTX_OFF_LSB) & 0x7
    return carry, offset, state, walk


# ----------------------------------------------------------------------------
# Block ends of one segment
# ----------------------------------------------------------------------------

class BlockEnd:
    __slots__ = ('position', 'length', 'value', 'window')

    def __init__(self, position, length, value, window):
        self.position = position
        self.length = length
        self.value = value
        self.window = window


def segment_block_ends(carry, offset, data, window=WINDOW):
    """Block ends of a segment in emission order, and the carry and offset
    that the segment leaves. Positions are relative to the segment, so the
    carry bytes are -8 to -1. The window argument is only varied by the
    throughput estimate."""
    buffer = list(carry) + list(data)
    last = len(data) - 1
    hashes = [0] * len(buffer)
    for k in range(1, len(buffer)):
        hashes[k] = pair_hash(buffer[k - 1], buffer[k])

    previous = CARRY_BYTES - 1 - offset
    ends = []
    for index in range(CARRY_BYTES, CARRY_BYTES + last + 1):
        chosen = rightmost_min(hashes, index - window + 1, index)
        if chosen != previous:
            block = buffer[previous + 1:chosen + 1]
            ends.append(BlockEnd(chosen - CARRY_BYTES, chosen - previous,
                                 fingerprint(block), index - CARRY_BYTES))
            previous = chosen

    new_carry = buffer[-CARRY_BYTES:]
    new_offset = last - (previous - CARRY_BYTES)
    return ends, new_carry, new_offset
