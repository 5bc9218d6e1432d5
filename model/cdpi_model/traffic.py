# ============================================================================
# traffic.py -- payload, segments and beats for cases and estimates
# ============================================================================

from .matcher import flow_slice

BEAT_BYTES = 32

FLAG_SOF = 0x1
FLAG_EOF = 0x2
FLAG_NEW = 0x4


def flows_of_slice(slice_index, count, first=0):
    flows = []
    flow = first
    while len(flows) < count:
        if flow_slice(flow) == slice_index:
            flows.append(flow)
        flow += 1
    return flows


def random_bytes(rng, count, alphabet=None):
    if alphabet is None:
        return bytearray(rng.getrandbits(8) for _ in range(count))
    return bytearray(rng.choice(alphabet) for _ in range(count))


def place(data, position, pattern):
    for j, byte in enumerate(pattern):
        if 0 <= position + j < len(data):
            data[position + j] = byte


def embed(rng, data, patterns, count, margin=0):
    """Write count whole occurrences at random places, and return their
    (start, pattern) pairs. Later occurrences may overwrite earlier ones."""
    placed = []
    for _ in range(count):
        pattern = rng.choice(patterns)
        if len(data) - len(pattern) - margin < margin:
            break
        start = rng.randrange(margin, len(data) - len(pattern) - margin + 1)
        place(data, start, pattern)
        placed.append((start, pattern))
    return placed


def cut(data, cuts):
    """Split a connection stream at the given positions."""
    points = sorted(set(c for c in cuts if 0 < c < len(data)))
    pieces = []
    previous = 0
    for point in points + [len(data)]:
        pieces.append(bytes(data[previous:point]))
        previous = point
    return pieces


# ----------------------------------------------------------------------------
# Beats
# ----------------------------------------------------------------------------

class Beat:
    __slots__ = ('flags', 'last_byte', 'flow', 'data')

    def __init__(self, flags, last_byte, flow, data):
        self.flags = flags
        self.last_byte = last_byte
        self.flow = flow
        self.data = data

    def hex(self):
        word = int.from_bytes(self.data.ljust(BEAT_BYTES, b'\0'), 'little')
        return '%02x%02x%04x%064x' % (self.flags, self.last_byte, self.flow, word)


def segment_beats(segment):
    beats = []
    data = segment.data
    for start in range(0, len(data), BEAT_BYTES):
        chunk = data[start:start + BEAT_BYTES]
        flags = 0
        if start == 0:
            flags |= FLAG_SOF
            if segment.new:
                flags |= FLAG_NEW
        if start + BEAT_BYTES >= len(data):
            flags |= FLAG_EOF
        beats.append(Beat(flags, len(chunk) - 1, segment.flow, bytes(chunk)))
    return beats


def interleave(segments_by_slice, rng=None):
    """Offer order of the beats: one beat at a time from each slice's open
    segment, so segments of different slices interleave and segments of one
    slice never do. Return the beats and the segments in the order of their
    first beats."""
    queues = [[segment_beats(s) for s in segments] for segments in segments_by_slice]
    owners = [list(segments) for segments in segments_by_slice]
    beats = []
    order = []
    while any(queues):
        live = [k for k in range(len(queues)) if queues[k]]
        picks = live if rng is None else [rng.choice(live)]
        for k in picks:
            current = queues[k][0]
            beat = current.pop(0)
            if beat.flags & FLAG_SOF:
                order.append(owners[k][0])
            beats.append(beat)
            if not current:
                queues[k].pop(0)
                owners[k].pop(0)
    return beats, order


def by_slice(segments):
    groups = [[], [], [], []]
    for segment in segments:
        groups[flow_slice(segment.flow)].append(segment)
    return groups
