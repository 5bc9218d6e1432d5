#!/usr/bin/env python3
# ============================================================================
# gen_cases.py -- testbench cases from the reference model
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cdpi_model.compiler import Compiler, image_from_writes
from cdpi_model.matcher import (Engine, Segment, golden_matches,
                                occurrence_classes, record_word)
from cdpi_model.traffic import (by_slice, cut, embed, flows_of_slice,
                                interleave, place, random_bytes)
from cdpi_model.winnow import segment_block_ends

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


CASES = [('basic', build_basic, 101),
         ('span', build_span, 102),
         ('random', build_random, 103),
         ('workload', build_workload, 104),
         ('flood', build_flood, 105),
         ('reuse', build_reuse, 106),
         ('gap', build_gap, 107)]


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
    return writes, golden, block_ends, candidates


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
                'lookups hit, for the bytes-a-cycle figure',
    'flood': 'a run of 0x90 on which every block end hits and fills the '
             'candidate queue (DR-4)',
    'reuse': 'pl_new on a pending flow, flow ID reuse and a flow never '
             'seen since reset (DR-3)',
    'gap': 'one segment with 2.9 KB between two candidates, more than the '
           'history ring holds',
}


def write_readme(directory, rows):
    lines = [README_HEAD % COMMAND, '',
             '==========  ========  ========  =======  ========  ==========  ==========',
             'Case        Patterns  Segments  Beats    Records   Lookups     Hits',
             '==========  ========  ========  =======  ========  ==========  ==========']
    for name, patterns, segments, beats, records, lookups, hits in rows:
        lines.append('%-10s  %8d  %8d  %7d  %8d  %10d  %10d' % (
            name, patterns, segments, beats, records, lookups, hits))
    lines.append(lines[2])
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
        writes, golden, block_ends, candidates = check_case(name, compiler, order)
        counts = occurrence_classes(order, compiler.patterns, compiler.key_info)
        write_case(args.out, name, compiler, beats, writes, golden)
        rows.append((name, len(compiler.patterns), len(order), len(beats), len(golden),
                     block_ends, candidates))
        print('%-9s patterns %3d segments %4d beats %5d records %4d lookups %6d hits %5d '
              '(%.2f%%) %s' % (name, len(compiler.patterns), len(order), len(beats),
                               len(golden), block_ends, candidates,
                               100.0 * candidates / max(block_ends, 1),
                               ' '.join('%s=%d' % item for item in counts.items())))
    if not args.only:
        write_readme(args.out, rows)


if __name__ == '__main__':
    main()
