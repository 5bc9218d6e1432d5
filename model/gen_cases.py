#!/usr/bin/env python3
# ============================================================================
# gen_cases.py -- testbench cases from the reference model
# ============================================================================

import argparse
import os
import random
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cdpi_model.compiler import Compiler, image_from_writes
from cdpi_model.matcher import (Engine, Segment, check_drop_records, flow_slice,
                                golden_matches, occurrence_classes, record_word,
                                window_hits)
from cdpi_model.throughput import lane_cycles
from cdpi_model.traffic import (by_slice, cut, embed, flows_of_slice,
                                interleave, place, random_bytes)
from cdpi_model.winnow import pattern_key, segment_block_ends

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COMMAND    = 'python3 model/gen_cases.py'
LETTERS    = list(b'abcdefghijklmnopqrstuvwxyz ')


# ----------------------------------------------------------------------------
# Pattern sets
# ----------------------------------------------------------------------------

def load_patterns(rng, lengths, alphabet=None, first_rule=0x100):
    """Load one random pattern per length, drawing again on a rejection."""
    compiler = Compiler()
    rule = first_rule
    for length in lengths:
        for attempt in range(20):
            if compiler.add(bytes(random_bytes(rng, length, alphabet)), rule) is None:
                break
        else:
            raise SystemExit('cannot load a pattern of %d bytes: %s'
                             % (length, compiler.rejected[-1].reason))
        rule += 1
    return compiler


def loaded(compiler):
    return [pattern for pattern, _ in compiler.patterns]


# ----------------------------------------------------------------------------
# basic
# ----------------------------------------------------------------------------

def build_basic(rng):
    compiler = load_patterns(rng, [17, 23, 41, 64])
    patterns = loaded(compiler)
    plan = [(index, offset) for index in range(4) for offset in range(8)]
    rng.shuffle(plan)

    segments = []
    flows = [flow for k in range(4) for flow in flows_of_slice(k, 2, first=0x40)]
    for j, flow in enumerate(flows):
        data = bytearray()
        for index, offset in plan[4 * j:4 * j + 4]:
            data += random_bytes(rng, rng.randint(9, 40))
            data += random_bytes(rng, (offset - len(data)) % 8)
            data += patterns[index]
        data += random_bytes(rng, rng.randint(0, 30))
        segments.append(Segment(flow, True, data))

    # a segment that is exactly one pattern, and one that ends on a match
    segments.append(Segment(flows_of_slice(0, 1, first=0x80)[0], True, patterns[0]))
    tail = random_bytes(rng, 45) + patterns[3]
    segments.append(Segment(flows_of_slice(2, 1, first=0x80)[0], True, tail))
    return compiler, segments, None


# ----------------------------------------------------------------------------
# span
# ----------------------------------------------------------------------------

SPAN_TARGETS = {'crossing': 40, 'resumed': 20, 'carry_candidate': 6,
                'reach_back': 3, 'three_segments': 6, 'short_middle': 4}


def span_cuts(rng, stream, occurrences, key_info_of):
    ends, _, _ = segment_block_ends([0] * 8, 0, stream)
    emitted = {end.position: end.window for end in ends}
    cuts = []
    for start, pattern in occurrences:
        last = start + len(pattern) - 1
        key = start + key_info_of(pattern)[1]
        window = emitted.get(key, key)
        mode = rng.choice(['carry', 'carry', 'cross', 'three', 'none'])
        if mode == 'carry' and window > key and start < window - 8:
            low = max(key + 1, start + 9)
            cuts.append(rng.randint(low, window))
        elif mode in ('carry', 'cross'):
            cuts.append(rng.randint(start + 1, last))
        elif mode == 'three':
            first = rng.randint(start + 1, last - 2)
            cuts += [first, first + rng.randint(1, min(22, last - first))]
    position = 0
    while position < len(stream):
        position += rng.randint(40, 300)
        cuts.append(position)
    return cuts


def build_span(rng):
    for attempt in range(50):
        compiler = load_patterns(rng, [17, 20, 26, 33, 48, 64])
        patterns = loaded(compiler)
        rules = {pattern: rule for pattern, rule in compiler.patterns}

        def key_info_of(pattern):
            return compiler.key_info[rules[pattern]]

        slices = []
        for k in range(4):
            flows = flows_of_slice(k, 2, first=0x100)
            pieces = {}
            for flow in flows:
                stream = random_bytes(rng, 1500)
                occurrences = []
                position = rng.randint(0, 30)
                while True:
                    pattern = rng.choice(patterns)
                    if position + len(pattern) > len(stream):
                        break
                    place(stream, position, pattern)
                    occurrences.append((position, pattern))
                    position += len(pattern) + rng.randint(10, 60)
                pieces[flow] = cut(stream, span_cuts(rng, stream, occurrences, key_info_of))

            # two flows of one slice alternate segment by segment
            order = []
            first = True
            while any(pieces.values()):
                for flow in flows:
                    if pieces[flow]:
                        order.append(Segment(flow, first, pieces[flow].pop(0)))
                first = False
            slices.append(order)

        segments = [s for group in slices for s in group]
        counts = occurrence_classes(segments, compiler.patterns, compiler.key_info)
        if all(counts[name] >= target for name, target in SPAN_TARGETS.items()):
            return compiler, segments, slices
    raise RuntimeError('span targets not reached: %s' % counts)


# ----------------------------------------------------------------------------
# random
# ----------------------------------------------------------------------------

def segment_length(rng):
    choice = rng.random()
    if choice < 0.15:
        return rng.randint(1, 24)
    if choice < 0.5:
        return rng.randint(25, 256)
    return rng.randint(257, 1400)


def build_random(rng):
    lengths = [rng.randint(17, 48) for _ in range(10)]
    compiler = load_patterns(rng, lengths)
    text = load_patterns(rng, [rng.randint(17, 30) for _ in range(7)], LETTERS, first_rule=0x800)
    for pattern, rule in text.patterns:
        compiler.add(pattern, rule)
    binary = [p for p, r in compiler.patterns if r < 0x800]
    letters = [p for p, r in compiler.patterns if r >= 0x800]

    slices = []
    for k in range(4):
        per_flow = {}
        for flow in flows_of_slice(k, 6, first=0x200 + 0x40 * k):
            pieces = []
            for connection in range(rng.randint(1, 3)):
                size = rng.randint(300, 4000)
                if rng.random() < 0.3:
                    stream = random_bytes(rng, size, LETTERS)
                    embed(rng, stream, letters, size // 200)
                else:
                    stream = random_bytes(rng, size)
                    embed(rng, stream, binary, size // 250)
                cuts = []
                position = 0
                while position < size:
                    position += segment_length(rng)
                    cuts.append(position)
                new = connection > 0 or rng.random() < 0.5
                for j, piece in enumerate(cut(stream, cuts)):
                    pieces.append(Segment(flow, new and j == 0, piece))
            per_flow[flow] = pieces
        order = []
        while any(per_flow.values()):
            flow = rng.choice([f for f in per_flow if per_flow[f]])
            order.append(per_flow[flow].pop(0))
        slices.append(order)
    return compiler, None, slices


# ----------------------------------------------------------------------------
# workload
# ----------------------------------------------------------------------------

WORKLOAD_SEGMENT   = 1024
WORKLOAD_BYTES     = 160 * 1024
WORKLOAD_HIT_BYTES = 470


def build_workload(rng):
    compiler = load_patterns(rng, [rng.randint(17, 48) for _ in range(14)])
    patterns = loaded(compiler)
    slices = []
    for k in range(4):
        flows = flows_of_slice(k, 16, first=0x400 + 0x80 * k)
        streams = {}
        for flow in flows:
            size = WORKLOAD_BYTES // 64
            stream = random_bytes(rng, size)
            embed(rng, stream, patterns, size // WORKLOAD_HIT_BYTES + (rng.random() < 0.5))
            cuts = []
            position = 0
            while position < size:
                position += rng.randint(WORKLOAD_SEGMENT // 2, 3 * WORKLOAD_SEGMENT // 2)
                cuts.append(position)
            streams[flow] = [Segment(flow, j == 0, piece)
                             for j, piece in enumerate(cut(stream, cuts))]
        order = []
        while any(streams.values()):
            for flow in flows:
                if streams[flow]:
                    order.append(streams[flow].pop(0))
        slices.append(order)
    return compiler, None, slices


# ----------------------------------------------------------------------------
# flood
# ----------------------------------------------------------------------------

FLOOD_BYTE = 0x90


def build_flood(rng):
    compiler = Compiler()
    flood_pattern = bytes([FLOOD_BYTE] * 12) + bytes(random_bytes(rng, 30))
    assert compiler.add(flood_pattern, 0x0F0) is None
    e1, e2, _ = compiler.key_info[0x0F0]
    assert flood_pattern[e1 + 1:e2 + 1] == bytes([FLOOD_BYTE])
    other = load_patterns(rng, [24, 37], first_rule=0x0F1)
    for pattern, rule in other.patterns:
        assert compiler.add(pattern, rule) is None
    plain = loaded(other)

    flooded = flows_of_slice(0, 2, first=0x600)
    busy = flows_of_slice(1, 1, first=0x600)[0]
    run_a = random_bytes(rng, 50) + bytes([FLOOD_BYTE] * 1000)
    run_b = bytes([FLOOD_BYTE] * 300) + flood_pattern[12:] + random_bytes(rng, 20)
    after = random_bytes(rng, 300)
    place(after, 100, flood_pattern)
    place(after, 200, plain[0])
    slices = [[Segment(flooded[0], True, run_a),
               Segment(flooded[0], False, run_b),
               Segment(flooded[1], True, after)], [], [], []]
    stream = random_bytes(rng, 2400)
    embed(rng, stream, plain, 8)
    slices[1] = [Segment(busy, True, piece) if j == 0 else Segment(busy, False, piece)
                 for j, piece in enumerate(cut(stream, range(300, 2400, 300)))]
    return compiler, None, slices


# ----------------------------------------------------------------------------
# reuse
# ----------------------------------------------------------------------------

def build_reuse(rng):
    compiler = load_patterns(rng, [20, 32, 45])
    patterns = loaded(compiler)
    first, second, third = patterns
    x_flow, y_flow = flows_of_slice(0, 2, first=0x700)
    z_flow = flows_of_slice(1, 1, first=0x700)[0]

    # The old connection ends inside an occurrence that the new one
    # completes, so a stale carry, offset or state reports a false match.
    def split(pattern, at):
        return bytes(pattern[:at]), bytes(pattern[at:])

    head, rest = split(first, 12)
    head2, rest2 = split(second, 25)
    x1 = random_bytes(rng, 90) + head
    x2 = rest + random_bytes(rng, 60) + head2
    x3 = rest2 + random_bytes(rng, 40)
    y1 = random_bytes(rng, 70) + third[:30]
    y2 = third[30:] + random_bytes(rng, 50) + head
    x4 = rest + random_bytes(rng, 30) + first
    y3 = rest + random_bytes(rng, 10)

    slice0 = [Segment(x_flow, True, x1),
              Segment(x_flow, True, x2),
              Segment(y_flow, False, y1),
              Segment(x_flow, False, x3),
              Segment(y_flow, False, y2),
              Segment(x_flow, True, x4),
              Segment(y_flow, True, y3)]

    # a flow never seen since reset starts without pl_new from the cleared store
    z1 = bytes(first) + random_bytes(rng, 40)
    z2 = random_bytes(rng, 5)
    slice1 = [Segment(z_flow, False, z1), Segment(z_flow, True, z2),
              Segment(z_flow, False, rest + random_bytes(rng, 20))]
    return compiler, None, [slice0, slice1, [], []]


# ----------------------------------------------------------------------------
# gap
# ----------------------------------------------------------------------------

GAP_BYTES = 3000


def build_gap(rng):
    compiler = load_patterns(rng, [30, 40])
    first, second = loaded(compiler)
    image = image_from_writes(compiler.tables().writes())
    flow = flows_of_slice(2, 1, first=0x780)[0]

    # No block end may hit between the two matches, so that one segment has
    # a stretch without candidates longer than the history ring.
    while True:
        data = random_bytes(rng, GAP_BYTES)
        place(data, 10, first)
        place(data, GAP_BYTES - 50, second)
        segment = Segment(flow, True, data)
        trace = Engine(image).segment(segment, 0, [])
        if all(q < 60 or q > GAP_BYTES - 60 for q, _ in trace.candidates):
            break
    other = flows_of_slice(3, 1, first=0x780)[0]
    return compiler, [segment, Segment(other, True, random_bytes(rng, 500))], None


# ----------------------------------------------------------------------------
# Directed occurrences
# ----------------------------------------------------------------------------

class Phases(list):
    """Slice lists that are offered one after the other."""


def load_exact(pairs):
    compiler = Compiler()
    for pattern, rule in pairs:
        if compiler.add(pattern, rule) is not None:
            return None
    return compiler


def occurrence_stream(rng, items, gap=(4, 30)):
    """Random payload with each (pattern, cuts) item placed after a random
    gap. Return the stream and the cut positions, where a cut k inside an
    item falls after byte k - 1 of its pattern."""
    stream = bytearray()
    cuts = []
    for pattern, offsets in items:
        stream += random_bytes(rng, rng.randint(*gap))
        cuts += [len(stream) + k for k in offsets]
        stream += pattern
    stream += random_bytes(rng, rng.randint(*gap))
    return stream, cuts


def flow_segments(flow, stream, cuts, new=True):
    return [Segment(flow, new and j == 0, piece) for j, piece in enumerate(cut(stream, cuts))]


def crossing_cuts(rng, stream, occurrences, low, high):
    """Segment lengths of low to high bytes, with a cut inside every
    occurrence that no length cut crosses."""
    cuts = []
    position = 0
    while position < len(stream):
        position += rng.randint(low, high)
        cuts.append(position)
    for start, pattern in occurrences:
        if not any(start < c <= start + len(pattern) - 1 for c in cuts):
            cuts.append(rng.randint(start + 1, start + len(pattern) - 1))
    return cuts


def spaced_occurrences(rng, patterns, size, gap=(3, 25)):
    """A stream of size bytes with whole occurrences that do not overlap."""
    stream = random_bytes(rng, size)
    occurrences = []
    position = rng.randint(*gap)
    while True:
        pattern = rng.choice(patterns)
        if position + len(pattern) > size:
            return stream, occurrences
        place(stream, position, pattern)
        occurrences.append((position, pattern))
        position += len(pattern) + rng.randint(*gap)


# ----------------------------------------------------------------------------
# nested
# ----------------------------------------------------------------------------

def build_nested(rng):
    # Load the shortest first, so that the longer patterns extend its states.
    # The extended pattern puts a state that does not report between the
    # outer pattern and its suffix on the output chain.
    while True:
        outer = bytes(random_bytes(rng, 40))
        suffix = outer[10:]
        inner = outer[20:]
        infix = outer[5:27]
        prefix = outer[:24]
        extended = outer[5:] + bytes(random_bytes(rng, 6))
        compiler = load_exact([(inner, 0x304), (outer, 0x300), (suffix, 0x301),
                               (infix, 0x302), (prefix, 0x303), (extended, 0x305)])
        if compiler is not None:
            break
    shorts = [suffix, inner, infix, prefix, extended]

    # the resumed walk of the next segment reaches the end of the outer one
    flows = [flow for k in range(4) for flow in flows_of_slice(k, 3, first=0x300)]
    stream, cuts = occurrence_stream(rng, [(outer, [36])])
    segments = flow_segments(flows[0], stream, cuts)

    # the outer pattern cut after every byte, and after two bytes at random
    items = [(outer, [k]) for k in range(1, 40)]
    items += [(outer, sorted(rng.sample(range(1, 40), 2))) for _ in range(8)]
    items.append((outer, []))
    rng.shuffle(items)
    for j, flow in enumerate(flows[1:7]):
        stream, cuts = occurrence_stream(rng, items[8 * j:8 * j + 8])
        segments += flow_segments(flow, stream, cuts)

    # the short patterns alone, whole and cut
    items = []
    for pattern in shorts:
        items.append((pattern, []))
        items += [(pattern, [rng.randint(1, len(pattern) - 1)]) for _ in range(5)]
    rng.shuffle(items)
    for j, flow in enumerate(flows[7:]):
        stream, cuts = occurrence_stream(rng, items[6 * j:6 * j + 6])
        segments += flow_segments(flow, stream, cuts)
    return compiler, segments, None


# ----------------------------------------------------------------------------
# chain
# ----------------------------------------------------------------------------

CHAIN_COPIES = 60


def build_chain(rng):
    # Every copy ends with three records at one position, the last two from
    # the output chain, so a held record port soon stops a chain.
    while True:
        outer = bytes(random_bytes(rng, 40))
        compiler = load_exact([(outer, 1), (outer[10:], 2), (outer[20:], 3)])
        if compiler is not None:
            break
    flow = flows_of_slice(1, 1, first=0x7C0)[0]
    return compiler, [Segment(flow, True, outer * CHAIN_COPIES)], None


# ----------------------------------------------------------------------------
# short
# ----------------------------------------------------------------------------

SHORT_BORDER = 6


def build_short(rng):
    # The key block of the 24-byte pattern ends at byte 16, in its third
    # segment, so the candidate walk starts inside the segment-start state.
    while True:
        early = bytes(random_bytes(rng, 24))
        if pattern_key(early)[1] == 16:
            break

    # The 40-byte pattern starts and ends with the same six bytes, so a
    # second occurrence starts in the 9-byte tail of the first.
    while True:
        border = bytes(random_bytes(rng, SHORT_BORDER))
        late = border + bytes(random_bytes(rng, 40 - 2 * SHORT_BORDER)) + border
        others = [bytes(random_bytes(rng, rng.randint(17, 30))) for _ in range(2)]
        compiler = load_exact([(early, 0x380), (late, 0x381),
                               (others[0], 0x382), (others[1], 0x383)])
        if compiler is not None:
            break
    patterns = [early, late] + others
    flows = [flow for k in range(4) for flow in flows_of_slice(k, 2, first=0x380)]

    segments = [Segment(flows[0], True, early[:8]),
                Segment(flows[0], False, early[8:12]),
                Segment(flows[0], False, early[12:]),
                Segment(flows[0], False, random_bytes(rng, 20))]
    head = random_bytes(rng, 37)
    segments += [Segment(flows[1], True, head),
                 Segment(flows[1], False, early[:8]),
                 Segment(flows[1], False, early[8:12]),
                 Segment(flows[1], False, early[12:] + random_bytes(rng, 5))]

    overlap = late + late[SHORT_BORDER:]
    segments += [Segment(flows[2], True, random_bytes(rng, 12)),
                 Segment(flows[2], False, overlap[:31]),
                 Segment(flows[2], False, overlap[31:40]),
                 Segment(flows[2], False, overlap[40:] + random_bytes(rng, 9))]

    # random splits into segments of 1 to 12 bytes
    for flow in flows[3:]:
        stream, occurrences = spaced_occurrences(rng, patterns, 300)
        segments += flow_segments(flow, stream, crossing_cuts(rng, stream, occurrences, 1, 12))
    return compiler, segments, None


# ----------------------------------------------------------------------------
# backtoback
# ----------------------------------------------------------------------------

def back_to_back(rng, flows, patterns, size):
    pieces = {}
    for flow in flows:
        stream, occurrences = spaced_occurrences(rng, patterns, size)
        pieces[flow] = flow_segments(flow, stream, crossing_cuts(rng, stream, occurrences, 1, 40))
    order = []
    while any(pieces.values()):
        for flow in flows:
            if pieces[flow]:
                order.append(pieces[flow].pop(0))
    return order


def build_backtoback(rng):
    compiler = load_patterns(rng, [17, 21, 26, 33, 40])
    patterns = loaded(compiler)
    three = flows_of_slice(3, 3, first=0x3C0)

    # one flow, then two flows of slice 3, then two flows on every slice
    phases = Phases()
    phases.append([[], [], [], back_to_back(rng, three[:1], patterns, 500)])
    phases.append([[], [], [], back_to_back(rng, three[1:], patterns, 300)])
    phases.append([back_to_back(rng, flows_of_slice(k, 2, first=0x3E0), patterns, 240)
                   for k in range(4)])
    return compiler, None, phases


# ----------------------------------------------------------------------------
# padding (B0 stepping)
# ----------------------------------------------------------------------------

PADDING_BYTES = 64 * 1024
PADDING_SHARE = 0.5


def build_padding(rng):
    # Half of every stream is runs of zero bytes, in which all eight block
    # ends of a slice beat read one row of one bank.
    compiler = load_patterns(rng, [rng.randint(17, 48) for _ in range(8)])
    patterns = loaded(compiler)
    slices = []
    for k in range(4):
        flows = flows_of_slice(k, 4, first=0x480 + 0x40 * k)
        streams = {}
        for flow in flows:
            size = PADDING_BYTES // 16
            stream = random_bytes(rng, size)
            while stream.count(0) < PADDING_SHARE * size:
                length = rng.randint(64, 1024)
                start = rng.randrange(size)
                stream[start:start + length] = bytes(len(stream[start:start + length]))
            embed(rng, stream, patterns, size // WORKLOAD_HIT_BYTES)
            cuts = []
            position = 0
            while position < size:
                position += rng.randint(512, 1536)
                cuts.append(position)
            streams[flow] = [Segment(flow, j == 0, piece)
                             for j, piece in enumerate(cut(stream, cuts))]
        order = []
        while any(streams.values()):
            for flow in flows:
                if streams[flow]:
                    order.append(streams[flow].pop(0))
        slices.append(order)
    return compiler, None, slices


# ----------------------------------------------------------------------------
# drop (B0 stepping)
# ----------------------------------------------------------------------------

def build_drop(rng):
    compiler = Compiler()
    flood_pattern = bytes([FLOOD_BYTE] * 12) + bytes(random_bytes(rng, 30))
    assert compiler.add(flood_pattern, 0x0F0) is None
    e1, e2, _ = compiler.key_info[0x0F0]
    assert flood_pattern[e1 + 1:e2 + 1] == bytes([FLOOD_BYTE])
    other = load_patterns(rng, [20, 33, 45], first_rule=0x0F1)
    for pattern, rule in other.patterns:
        assert compiler.add(pattern, rule) is None
    plain = loaded(other)

    # Slices 0 and 2 carry flows whose segments alternate between runs of
    # the flood byte and plain payload. Two of the three runs of a flow end
    # in an occurrence of the flood pattern, and the other is followed at
    # once by the next occurrence. An occurrence of a plain pattern starts
    # near the end of every segment and ends in the next one. Segment
    # lengths differ within a flow, so that the end of an uninspected record
    # names its segment.
    slices = [[], [], [], []]
    for k in (0, 2):
        pieces = {}
        for flow in flows_of_slice(k, 2, first=0x680):
            stream = bytearray()
            cuts = []
            lengths = set()
            for j in range(6):
                while True:
                    if j % 2 == 0:
                        data = random_bytes(rng, rng.randint(5, 40)) + bytes([FLOOD_BYTE] * rng.randint(400, 900))
                        if j != 2:
                            data += flood_pattern[12:] + random_bytes(rng, rng.randint(10, 60))
                    else:
                        data = random_bytes(rng, rng.randint(150, 400))
                        place(data, rng.randint(40, 90), rng.choice(plain))
                    # After a run the split lies beyond the 24 bytes of the
                    # tail walk, so a dropped key block loses the occurrence.
                    crossing = rng.choice(plain[1:]) if j % 2 == 0 else rng.choice(plain)
                    low = 26 if j % 2 == 0 else 3
                    split = rng.randint(low, len(crossing) - 3)
                    data += crossing[:split]
                    if len(data) not in lengths:
                        break
                lengths.add(len(data))
                stream += data
                cuts.append(len(stream))
                stream += crossing[split:]
            stream += random_bytes(rng, 30)
            pieces[flow] = flow_segments(flow, stream, cuts)
        order = []
        while any(pieces.values()):
            for flow in pieces:
                if pieces[flow]:
                    order.append(pieces[flow].pop(0))
        slices[k] = order

    # Slices 1 and 3 carry plain payload with sparse occurrences.
    for k in (1, 3):
        pieces = {}
        for flow in flows_of_slice(k, 2, first=0x680):
            stream = random_bytes(rng, 3000)
            embed(rng, stream, plain, 10)
            cuts = []
            position = 0
            while position < len(stream):
                position += rng.randint(250, 700)
                cuts.append(position)
            pieces[flow] = flow_segments(flow, stream, cuts)
        order = []
        while any(pieces.values()):
            for flow in pieces:
                if pieces[flow]:
                    order.append(pieces[flow].pop(0))
        slices[k] = order
    return compiler, None, slices


def check_drop_case(compiler, segments):
    """Drop every candidate of each flood run in the engine model, as the
    worst case of drop mode, and apply the drop rules to the result. The
    case must lose records, crossing occurrences among them, and still
    pass the rules."""
    image = image_from_writes(compiler.tables().writes())
    golden = golden_matches(segments, compiler.patterns)
    _, traces = Engine(image).run(segments, keep_traces=True)
    dropped = {}
    for index, (segment, trace) in enumerate(zip(segments, traces)):
        if bytes([FLOOD_BYTE] * 64) in segment.data:
            dropped[index] = range(len(trace.candidates))
    records = Engine(image).run(segments, dropped=dropped)
    problems = check_drop_records(segments, golden, records)
    if problems:
        raise SystemExit('drop: the model breaks its own drop rules: %s' % problems[:3])
    previous = {}
    last_of_flow = {}
    for index, segment in enumerate(segments):
        previous[index] = last_of_flow.get(segment.flow)
        last_of_flow[segment.flow] = index
    kept = set(m.key()[:4] for m in records if not m.uninspected)
    lost = [m for m in golden if m.key()[:4] not in kept]
    crossing = [m for m in lost if previous[m.segment] in dropped and m.segment not in dropped]
    marks = sum(m.uninspected for m in records)
    if not lost or not crossing or marks != len(dropped):
        raise SystemExit('drop: %d records lost, %d of them crossing, %d uninspected records for %d '
                         'segments' % (len(lost), len(crossing), marks, len(dropped)))
    return len(dropped), len(lost), len(crossing)


def lane_rule_rates(compiler, segments, lanes=5):
    """Bytes a cycle over four slices from the slice beat rate alone, under
    the base and B0 lane rules, from the engine model's block ends."""
    image = image_from_writes(compiler.tables().writes())
    _, traces = Engine(image).run(segments, keep_traces=True)
    size = [0] * 4
    cycles = [[0, 0] for _ in range(4)]
    for segment, trace in zip(segments, traces):
        k = flow_slice(segment.flow)
        words = (len(segment.data) + 7) // 8
        slots = [[None] * 8 for _ in range(words)]
        for end in trace.block_ends:
            slots[end.window // 8][end.window % 8] = end.value & 0x3FF
        size[k] += len(segment.data)
        for rule in (0, 1):
            cycles[k][rule] += sum(lane_cycles(s, lanes, rule == 1) for s in slots)
    return [sum(size[k] / cycles[k][rule] for k in range(4)) for rule in (0, 1)]


CASES = [('basic', build_basic, 101),
         ('span', build_span, 102),
         ('random', build_random, 103),
         ('workload', build_workload, 104),
         ('flood', build_flood, 105),
         ('reuse', build_reuse, 106),
         ('gap', build_gap, 107),
         ('nested', build_nested, 108),
         ('short', build_short, 109),
         ('backtoback', build_backtoback, 110),
         ('padding', build_padding, 111),
         ('drop', build_drop, 112),
         ('chain', build_chain, 113)]


# ----------------------------------------------------------------------------
# Checking and writing
# ----------------------------------------------------------------------------

def check_case(name, compiler, segments):
    tables = compiler.tables()
    writes = tables.writes()
    image = image_from_writes(writes)
    golden = golden_matches(segments, compiler.patterns)
    for tail_rule in ('short', 'spec'):
        engine = Engine(image, tail_rule)
        found, traces = engine.run(segments, keep_traces=True)
        if [m.key() for m in found] != [m.key() for m in golden]:
            missing = sorted(set(m.key() for m in golden) - set(m.key() for m in found))
            extra = sorted(set(m.key() for m in found) - set(m.key() for m in golden))
            raise SystemExit('%s: engine model (%s) disagrees with the golden matcher, '
                             'missing %s extra %s' % (name, tail_rule, missing[:5], extra[:5]))
    block_ends = sum(len(t.block_ends) for t in traces)
    candidates = sum(len(t.candidates) for t in traces)
    hit_windows, windows = window_hits(segments, traces)
    return writes, golden, block_ends, candidates, hit_windows / max(windows, 1)


def write_lines(path, lines):
    with open(path, 'w') as handle:
        handle.write('%x\n' % len(lines))
        for line in lines:
            handle.write(line + '\n')


def write_case(directory, name, compiler, beats, writes, golden):
    base = os.path.join(directory, name)
    write_lines(base + '.tables.hex', ['%04x%016x' % (a, d) for a, d in writes])
    write_lines(base + '.patterns.hex',
                ['%03x%02x%0128x' % (rule, len(pattern), int.from_bytes(pattern, 'little'))
                 for pattern, rule in compiler.patterns])
    write_lines(base + '.beats.hex', [beat.hex() for beat in beats])
    write_lines(base + '.expect.hex',
                ['%016x' % record_word(m.flow, m.rule, m.end) for m in golden])


def build(name, builder, seed):
    rng = random.Random(seed)
    compiler, segments, slices = builder(rng)
    if compiler.rejected and name != 'random':
        raise SystemExit('%s: patterns rejected: %s' % (name, compiler.rejected))
    if slices is None:
        slices = by_slice(segments)
    if isinstance(slices, Phases):
        beats, order = [], []
        for phase in slices:
            phase_beats, phase_order = interleave(phase)
            beats += phase_beats
            order += phase_order
        return compiler, beats, order
    beats, order = interleave(slices, random.Random(seed + 1000) if name == 'random' else None)
    return compiler, beats, order


README_HEAD = """\
.. ============================================================================
.. README.rst -- generated testbench cases
.. ============================================================================

=====================
Testbench Cases
=====================

These files are generated by ``%s`` from the reference model in
``model/`` and must not be edited by hand. The generator checks that the
engine model and the golden matcher agree on every case before it writes it.

1 Files
=======

Each case NAME has four files. Every file starts with a line that holds the
count of the lines that follow. Every line, the count included, is
hexadecimal with the most significant digit first, so a file can be read
with ``$readmemh``.

====================  ========  ==============================================
File                  Digits    Line contents
====================  ========  ==============================================
NAME.tables.hex       20        register address (16 bits), data (64 bits)
NAME.patterns.hex     133       rule ID (12 bits), length (8 bits), pattern
                                (512 bits, byte 0 in the low bits, zero above)
NAME.beats.hex        72        flags (8 bits), ``pl_bytes`` (8 bits), flow
                                (16 bits), ``pl_data`` (256 bits)
NAME.expect.hex       16        match record (64 bits, slice field included)
====================  ========  ==============================================

The flags of a beat are ``pl_sof`` (bit 0), ``pl_eof`` (bit 1) and
``pl_new`` (bit 2). A beat that is not the last of its segment carries
``pl_bytes`` = 31, and the unused bytes of a last beat are zero.

The table writes are broadcast writes of every row of every slice table,
zero rows included, because a reset does not clear the tables. They must
all be performed before the first beat is offered.

Beats of one slice must be offered in file order. Beats of different slices
may be offered in any order, so a sender that skips a slice whose
``pl_ready`` bit is low stays within the sender rules. Records are listed
by flow and, within a flow, in the order in which they must leave.

2 Cases
=======

The cases are listed in the following table."""

CASE_NOTES = {
    'basic': 'four patterns at every start offset 0 to 7 of a slice beat',
    'span': 'occurrences across segment ends, key block ends in the carry '
            'with the first block before it (design review DR-1)',
    'random': 'random and text payload, 24 flows, interleaved segments',
    'workload': 'sustained traffic under the sender rules, about 1% of '
                'windows hit, for the bytes-a-cycle figure',
    'flood': 'a run of 0x90 on which every block end hits and fills the '
             'candidate queue (DR-4)',
    'reuse': 'pl_new on a pending flow, flow ID reuse and a flow never '
             'seen since reset (DR-3)',
    'gap': 'one segment with 2.9 KB between two candidates, more than the '
           'history ring holds',
    'nested': 'a 40-byte pattern with a suffix, a suffix of that suffix, an '
              'infix, a prefix and an extension of a suffix, cut after every '
              'byte, and each short pattern alone',
    'short': 'a 24-byte pattern (e1 = 8, e2 = 16) in segments of 8, 4 and 12 '
             'bytes, a 40-byte pattern in segments of 31 and 9 bytes with a '
             'second occurrence starting in the 9 bytes, segments of 1 to 12 '
             'bytes',
    'backtoback': 'segments of 1 to 40 bytes of one flow of slice 3, then of '
                  'two flows of slice 3, then of two flows on every slice, '
                  'every occurrence across a segment end',
    'padding': 'random payload with half of its bytes in runs of 64 to 1,024 '
               'zero bytes and an occurrence about every 470 bytes, for the '
               'lane rule of the B0 stepping',
    'drop': 'runs of 0x90 of 400 to 900 bytes in every other segment of two '
            'slices, each segment ending inside an occurrence, and sparse '
            'occurrences on the other two slices, for drop mode (DR-8)',
    'chain': 'a 40-byte pattern with its last 30 and its last 20 bytes, 60 '
             'copies of it back to back in one segment of slice 1, for table '
             'access while an output chain waits behind the record port',
}


def write_readme(directory, rows):
    rule = '==========  ========  ========  =======  ========  ==========  ==========  ========'
    lines = [README_HEAD % COMMAND, '', rule,
             'Case        Patterns  Segments  Beats    Records   Lookups     Hits        Windows',
             rule]
    for name, patterns, segments, beats, records, lookups, hits, share, _, _ in rows:
        lines.append('%-10s  %8d  %8d  %7d  %8d  %10d  %10d  %7.2f%%' % (
            name, patterns, segments, beats, records, lookups, hits, 100 * share))
    lines.append(rule)
    lines.append('')
    text = ('A window hits when the block end that it selects is a candidate. The '
            'last column gives the share of all windows that hit.')
    for name, _, _, _, _, _, _, share, per_byte, extra in rows:
        if name == 'workload':
            text += (' The workload case has %.2f%% of its windows hitting and %.4f '
                     'candidates a payload byte.' % (100 * share, per_byte))
        if name == 'padding':
            text += (' From the slice beat rate alone, the lane rules give the padding '
                     'case %.2f bytes a cycle over four slices in the base stepping and '
                     '%.2f in B0.' % tuple(extra))
        if name == 'drop':
            text += (' When the engine model drops every candidate of the %d segments of '
                     'the drop case that hold a run of the flood byte, %d records are '
                     'lost, %d of them in the segment after the run, and the result '
                     'keeps the drop rules.' % extra)
    lines += textwrap.wrap(text, 76)
    lines.append('')
    lines.append('The cases cover the following situations.')
    lines.append('')
    lines.append('==========  ' + '=' * 64)
    lines.append('Case        Contents')
    lines.append('==========  ' + '=' * 64)
    for name, _, _ in CASES:
        lines.append('%-10s  %s' % (name, CASE_NOTES[name]))
    lines.append('==========  ' + '=' * 64)
    with open(os.path.join(directory, 'README.rst'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', default=os.path.join(REPOSITORY, 'tests', 'cases'))
    parser.add_argument('--only', action='append')
    args = parser.parse_args()

    rows = []
    for name, builder, seed in CASES:
        if args.only and name not in args.only:
            continue
        compiler, beats, order = build(name, builder, seed)
        writes, golden, block_ends, candidates, window_share = check_case(name, compiler, order)
        counts = occurrence_classes(order, compiler.patterns, compiler.key_info)
        write_case(args.out, name, compiler, beats, writes, golden)
        size = sum(len(segment.data) for segment in order)
        extra = None
        if name == 'padding':
            extra = lane_rule_rates(compiler, order)
            print('padding    lane rules give %.2f bytes a cycle in the base and %.2f in B0'
                  % tuple(extra))
        if name == 'drop':
            extra = check_drop_case(compiler, order)
            print('drop       with every candidate of its %d flood segments dropped, %d records '
                  'are lost, %d of them crossing into the next segment' % extra)
        rows.append((name, len(compiler.patterns), len(order), len(beats), len(golden),
                     block_ends, candidates, window_share, candidates / size, extra))
        print('%-10s patterns %3d segments %4d beats %5d records %4d lookups %6d hits %5d '
              '(%.2f%%) windows %.2f%% hits a byte %.5f %s' % (
                  name, len(compiler.patterns), len(order), len(beats), len(golden),
                  block_ends, candidates, 100.0 * candidates / max(block_ends, 1),
                  100.0 * window_share, candidates / size,
                  ' '.join('%s=%d' % item for item in counts.items())))
    if not args.only:
        write_readme(args.out, rows)


if __name__ == '__main__':
    main()
