# ============================================================================
# test_model.py -- self-test of the reference model
# ============================================================================

import os
import random
import sys
import unittest

MODEL = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, MODEL)

from cdpi_model.compiler import (Compiler, RULE_BASE, compile_patterns,
                                 image_from_writes, way0_row, way1_row)
from cdpi_model.matcher import (Engine, Match, Segment, TableView,
                                check_drop_records, connections, flow_slice,
                                golden_matches, record_word, window_hits)
from cdpi_model.throughput import BANKS, beat_figures, lane_cycles
from cdpi_model.traffic import cut, place, random_bytes
from cdpi_model.winnow import (fingerprint, pair_hash, pattern_key,
                               pattern_selections, segment_block_ends,
                               split_fingerprint)

import gen_cases


def keys(matches):
    return [m.key() for m in matches]


def tables_image(compiler):
    return image_from_writes(compiler.tables().writes())


# ----------------------------------------------------------------------------
# Hash, windows and fingerprints
# ----------------------------------------------------------------------------

class WinnowTest(unittest.TestCase):

    def test_pair_hash(self):
        self.assertEqual(pair_hash(0, 0), 0)
        self.assertEqual(pair_hash(0x41, 0x42), 0xE02)

    def test_fingerprint(self):
        self.assertEqual(fingerprint([0x01]), 0x1BA7C6)
        self.assertEqual(fingerprint([0x01, 0x02]), 0x4364F0C)
        self.assertEqual(split_fingerprint(0x1BA7C6), (6, 120, 1, 884))

    def test_run_of_one_byte(self):
        ends, _, offset = segment_block_ends([0x90] * 8, 0, bytes([0x90] * 40))
        self.assertEqual([e.position for e in ends], list(range(40)))
        self.assertTrue(all(e.length == 1 for e in ends))
        self.assertEqual(offset, 0)

    def test_zero_context(self):
        rng = random.Random(1)
        for _ in range(50):
            data = random_bytes(rng, 30)
            ends, _, _ = segment_block_ends([0] * 8, 0, data)
            self.assertTrue(all(e.position >= 0 and e.window >= 7 for e in ends))

    def test_cut_independence(self):
        rng = random.Random(2)
        for _ in range(100):
            stream = random_bytes(rng, rng.randint(1, 300), [0, 1, 2, 0x90, 0xFF])
            whole, _, _ = segment_block_ends([0] * 8, 0, stream)
            carry, offset, base, pieces = [0] * 8, 0, 0, []
            for piece in cut(stream, [rng.randint(1, len(stream)) for _ in range(6)]):
                ends, carry, offset = segment_block_ends(carry, offset, piece)
                pieces += [(base + e.position, e.length, e.value) for e in ends]
                base += len(piece)
            self.assertEqual([(e.position, e.length, e.value) for e in whole], pieces)
            self.assertTrue(all(1 <= e.length <= 8 for e in whole))

    def test_pattern_key_is_always_formed(self):
        rng = random.Random(3)
        for _ in range(200):
            pattern = bytes(random_bytes(rng, rng.randint(17, 64), [1, 2, 3, 200]))
            e1, e2, value = pattern_key(pattern)
            self.assertTrue(1 <= e1 < e2 <= 16)
            stream = random_bytes(rng, 120, [1, 2, 3, 200])
            start = rng.randint(0, 120 - len(pattern))
            place(stream, start, pattern)
            ends, _, _ = segment_block_ends([0] * 8, 0, stream)
            found = {e.position: e for e in ends}
            self.assertIn(start + e2, found)
            self.assertEqual(found[start + e2].length, e2 - e1)
            self.assertEqual(found[start + e2].value, value)
            self.assertEqual(pattern_selections(pattern)[:2], [e1, e2])


# ----------------------------------------------------------------------------
# Compiler
# ----------------------------------------------------------------------------

class CompilerTest(unittest.TestCase):

    def test_rejections(self):
        rng = random.Random(4)
        base = bytes(random_bytes(rng, 30))
        compiler = Compiler()
        self.assertIsNone(compiler.add(base, 1))
        self.assertIn('length', compiler.add(base[:16], 2))
        self.assertIn('length', compiler.add(base + base + base, 3))
        self.assertIsNone(compiler.add(base[2:25], 4))
        self.assertIsNone(compiler.add(b'x' + base, 5))
        self.assertIn('equal', compiler.add(base, 6))
        self.assertIn('equal', compiler.add(base[2:25], 8))

        # a different tag on the same entry
        _, _, value = pattern_key(base)
        while True:
            other = bytes(random_bytes(rng, 20))
            _, _, other_value = pattern_key(other)
            if (other_value & 0x7FF) == (value & 0x7FF) and other_value != value:
                break
        self.assertIn('another tag', compiler.add(other, 7))

        # too many states
        big = Compiler()
        reasons = [big.add(bytes(random_bytes(rng, 64)), r) for r in range(9)]
        self.assertIn('states', reasons[-1])
        self.assertLessEqual(len(big.children), 512)

    def test_same_tag_merges(self):
        rng = random.Random(5)
        head = bytes(random_bytes(rng, 17))
        compiler = Compiler()
        self.assertIsNone(compiler.add(head + b'first pattern', 1))
        self.assertIsNone(compiler.add(head + b'second and longer pattern', 2))
        self.assertEqual(len(compiler.signature), 1)
        _, e2, _ = pattern_key(head + b'second and longer pattern')
        (tag, ahead), = compiler.signature.values()
        self.assertEqual(ahead, len(head) + 25 - 1 - e2)

    def test_tables_decode(self):
        rng = random.Random(6)
        pairs = [(bytes(random_bytes(rng, rng.randint(17, 40), [1, 2, 3, 4])), r)
                 for r in range(40)]
        compiler = compile_patterns(pairs)
        view = TableView(tables_image(compiler))
        fail = compiler.failure_links()
        strings = {0: b''}
        for state, links in enumerate(compiler.children):
            for byte, target in links.items():
                self.assertEqual(view.next_state(state, byte), target)
                strings[target] = strings[state] + bytes([byte])
        by_string = {s: k for k, s in strings.items()}
        for state, text in strings.items():
            suffix = text[1:]
            while suffix not in by_string:
                suffix = suffix[1:]
            self.assertEqual(fail[state], by_string[suffix] if text else 0)
            word = view.state_word(state)
            self.assertEqual(word & 0x1FF, fail[state])
            self.assertEqual((word >> 22) & 0x3F, min(len(text), 63))

    def test_full_automaton_places(self):
        rng = random.Random(7)
        compiler = Compiler()
        for rule in range(40):
            compiler.add(bytes(random_bytes(rng, rng.randint(17, 30))), rule)
        self.assertGreater(len(compiler.children), 480)
        placed = [r for r in compiler.rejected if 'placed' in r.reason]
        self.assertEqual(placed, [])
        self.assertEqual(len(compiler.slots), len(compiler.children) - 1)

    def test_row_hashes(self):
        self.assertEqual(way0_row(0x1FF, 0x0F), 0xFF ^ 0x0F ^ 0x80)
        self.assertEqual(way1_row(0x003, 0x81), 0x0C ^ 0x01 ^ 0x01)

    def test_write_addresses(self):
        compiler = compile_patterns([(b'0123456789abcdefghij', 0x5A5)])
        writes = compiler.tables().writes()
        self.assertEqual(len(writes), 1024 + 512 + 256)
        self.assertTrue(all(address & 0xC000 == 0xC000 for address, _ in writes))
        self.assertEqual(writes[-1][0], 0xC8FF)


# ----------------------------------------------------------------------------
# Nested patterns
# ----------------------------------------------------------------------------

def nested_set(rng, alphabet=None):
    """A 40-byte pattern with a suffix, a suffix of the suffix, an infix, a
    prefix and a pattern that extends one of its suffixes."""
    while True:
        outer = bytes(random_bytes(rng, 40, alphabet))
        pairs = [(outer[20:], 5), (outer, 1), (outer[10:], 2), (outer[5:27], 3),
                 (outer[:24], 4), (outer[5:] + bytes(random_bytes(rng, 6, alphabet)), 6)]
        compiler = compile_patterns(pairs)
        if len(compiler.patterns) == len(pairs):
            return compiler, outer


def state_strings(compiler):
    strings = {0: b''}
    for state in sorted(range(len(compiler.children)), key=lambda s: compiler.depth[s]):
        for byte, target in compiler.children[state].items():
            strings[target] = strings[state] + bytes([byte])
    return strings


class NestedTest(unittest.TestCase):

    def test_chain_fields(self):
        rng = random.Random(10)
        for trial in range(20):
            alphabet = [1, 2] if trial % 2 else None
            pairs = []
            for rule in range(12):
                pattern = bytes(random_bytes(rng, rng.randint(17, 64), alphabet))
                if pairs and rng.random() < 0.7:
                    donor = rng.choice(pairs)[0]
                    start = rng.randrange(0, len(donor) - 16)
                    pattern = donor[start:start + rng.randint(17, len(donor) - start)]
                pairs.append((pattern, rule))
            compiler = compile_patterns(pairs)
            chained = 0
            view = TableView(tables_image(compiler))
            strings = state_strings(compiler)
            reporting = {text for text, _ in compiler.patterns}
            by_string = {text: state for state, text in strings.items()}
            for state, text in strings.items():
                word = view.state_word(state)
                below = [text[k:] for k in range(1, len(text))
                         if text[k:] in reporting and text[k:] in by_string]
                self.assertEqual((word >> 28) & 1, int(bool(below)), text)
                chained += bool(below)
                self.assertEqual(word >> 29, 0)
                if below and text not in reporting:
                    self.assertEqual((word >> 10) & 0xFFF, by_string[below[0]])
                for byte, target in compiler.children[state].items():
                    found = view.transition(state, byte)
                    self.assertEqual(found, (target, (view.state_word(target) >> 28) & 1))
            self.assertGreater(chained, 0)

    def test_nested_set_agrees(self):
        rng = random.Random(11)
        for trial in range(60):
            alphabet = rng.choice([None, [0, 1], [5, 6, 7]])
            compiler, outer = nested_set(rng, alphabet)
            patterns = [p for p, _ in compiler.patterns] + [outer] * 3
            segments = random_traffic(rng, patterns, alphabet or list(range(256)))
            expected = keys(golden_matches(segments, compiler.patterns))
            image = tables_image(compiler)
            for tail_rule in ('short', 'spec'):
                self.assertEqual(keys(Engine(image, tail_rule).run(segments)), expected,
                                 'trial %d, %s' % (trial, tail_rule))

    def test_suffix_reported(self):
        # The end of the outer pattern reports it, visits the state of
        # outer[5:], which does not report, and follows its output link to
        # the suffix and on to the suffix of the suffix.
        rng = random.Random(12)
        compiler, outer = nested_set(rng)
        stream = bytes(random_bytes(rng, 30)) + outer + bytes(random_bytes(rng, 30))
        end = 30 + 39
        image = tables_image(compiler)
        by_rule = {rule: pattern for pattern, rule in compiler.patterns}
        strings = state_strings(compiler)
        hop = {text: state for state, text in strings.items()}[outer[5:]]
        word = TableView(image).state_word(hop)
        self.assertEqual((word >> 9) & 1, 0)
        self.assertEqual((word >> 28) & 1, 1)

        broken = dict(image)
        shift = 10 + 32 * (hop & 1)
        broken[RULE_BASE | hop >> 1] &= ~(0x1FF << shift)
        for point in [0, 40, 60, 66, 69, 70, 71, 90]:
            segments = [Segment(3, True, stream[:point]), Segment(3, False, stream[point:])]
            segments = [s for s in segments if s.data]
            records = Engine(image).run(segments)
            at_end = [m.rule for m in records if m.end + (point if m.segment else 0) == end]
            self.assertEqual(at_end, [1, 2, 5], 'cut at %d' % point)
            self.assertEqual([len(by_rule[r]) for r in at_end], [40, 30, 20])
            missed = Engine(broken).run(segments)
            self.assertNotIn(2, [m.rule for m in missed])

    def test_golden_order(self):
        rng = random.Random(13)
        compiler, outer = nested_set(rng)
        segment = Segment(1, True, outer + outer)
        lengths = [m.length for m in golden_matches([segment], compiler.patterns)
                   if m.end == 79]
        self.assertEqual(lengths, [40, 30, 20])


# ----------------------------------------------------------------------------
# Engine model against the golden matcher
# ----------------------------------------------------------------------------

def random_traffic(rng, patterns, alphabet):
    segments = []
    flows = rng.sample(range(2048), rng.randint(1, 4))
    for flow in flows:
        for connection in range(rng.randint(1, 2)):
            stream = random_bytes(rng, rng.randint(1, 400), alphabet)
            for _ in range(len(stream) // 25 + 1):
                place(stream, rng.randrange(-10, len(stream)), rng.choice(patterns))
            cuts = [rng.choice([1, 3, 7, 9, 16, 23, 24, 30, 64, 150]) for _ in range(40)]
            points = [sum(cuts[:k + 1]) for k in range(len(cuts))]
            for j, piece in enumerate(cut(stream, points)):
                segments.append(Segment(flow, j == 0 and connection > 0, piece))
    rng.shuffle(segments)
    segments.sort(key=lambda s: flows.index(s.flow))
    return segments


class EngineTest(unittest.TestCase):

    def test_random_streams(self):
        rng = random.Random(8)
        for trial in range(150):
            alphabet = rng.choice([[0, 1], [7, 8, 9], [0x90, 0x91], list(range(256))])
            pairs = []
            for rule in range(rng.randint(1, 10)):
                if pairs and rng.random() < 0.4:
                    donor = rng.choice(pairs)[0]
                    head = donor[rng.randrange(1, len(donor)):]
                    pattern = head + bytes(random_bytes(rng, 64, alphabet))
                    pattern = pattern[:max(17, rng.randint(17, 64))]
                else:
                    pattern = bytes(random_bytes(rng, rng.randint(17, 64), alphabet))
                pairs.append((pattern, rule))
            compiler = compile_patterns(pairs)
            if not compiler.patterns:
                continue
            patterns = [p for p, _ in compiler.patterns]
            segments = random_traffic(rng, patterns, alphabet)
            expected = keys(golden_matches(segments, compiler.patterns))
            image = tables_image(compiler)
            for tail_rule in ('short', 'spec'):
                self.assertEqual(keys(Engine(image, tail_rule).run(segments)), expected,
                                 'trial %d, %s' % (trial, tail_rule))

    def test_depth_of_a_64_byte_pattern(self):
        # A 64-byte pattern ends while another is still running from the
        # previous segment. With its depth wrapped to zero the walk-on test
        # stops and the second match is lost, so the compiler saturates it.
        rng = random.Random(9)
        while True:
            first = bytes(random_bytes(rng, 64))
            second = first[40:] + bytes(random_bytes(rng, 30))
            compiler = compile_patterns([(first, 1), (second, 2)])
            if len(compiler.patterns) == 2:
                break
        stream = bytes(random_bytes(rng, 30)) + first + second[24:] + bytes(random_bytes(rng, 20))
        image = tables_image(compiler)
        terminal = compiler.depth.index(64)
        shift = 22 + 32 * (terminal & 1)
        self.assertEqual((image[RULE_BASE | terminal >> 1] >> shift) & 0x3F, 63)
        wrapped = dict(image)
        wrapped[RULE_BASE | terminal >> 1] &= ~(0x3F << shift)

        lost = 0
        for point in range(30 + 41, 30 + 63):
            segments = [Segment(5, True, stream[:point]), Segment(5, False, stream[point:])]
            expected = keys(golden_matches(segments, compiler.patterns))
            self.assertEqual(len(expected), 2)
            self.assertEqual(keys(Engine(image).run(segments)), expected)
            lost += keys(Engine(wrapped).run(segments)) != expected
        self.assertGreater(lost, 0)

    def test_record_word(self):
        self.assertEqual(flow_slice(0x702), 0)
        self.assertEqual(flow_slice(0x703), 1)
        self.assertEqual(flow_slice(0x400), 1)
        self.assertEqual(record_word(0x703, 0x101, 6), 0x0000_0080_0308_0F03)
        self.assertEqual(record_word(0x703, 0, 6, uninspected=True), 0x8000_0080_0300_0703)


# ----------------------------------------------------------------------------
# B0 stepping
# ----------------------------------------------------------------------------

def offset_order_cycles(banks, lanes):
    """The base lane rule as first written, for comparison."""
    cycles = 0
    index = 0
    while True:
        cycles += 1
        taken = set()
        while index < len(banks) and len(taken) < lanes and banks[index] not in taken:
            taken.add(banks[index])
            index += 1
        if index == len(banks):
            return cycles


def arbiter_cycles(slots, lanes, share_rows):
    """The lane arbiter's equations of stage 5, a cycle at a time. An offset
    without a block end still has a fingerprint, which must not matter."""
    left = [slot is not None for slot in slots]
    slots = [0x2A5 if slot is None else slot for slot in slots]
    cycles = 0
    while True:
        cycles += 1
        ends = [k for k in range(len(slots)) if left[k]]
        banks = [slots[k] % BANKS for k in ends]
        if len(ends) <= lanes and len(set(banks)) == len(banks):
            return cycles
        open_chain = True
        grant = [False] * len(slots)
        for k in range(len(slots)):
            rank = sum(left[:k])
            conflict = any(left[j] and slots[j] % BANKS == slots[k] % BANKS for j in range(k))
            share = (share_rows and k > 0 and left[k - 1] and slots[k - 1] == slots[k])
            open_chain = open_chain and not (left[k] and conflict and not share)
            grant[k] = left[k] and rank < lanes and open_chain
        left = [left[k] and not grant[k] for k in range(len(slots))]


def crossing_case(rng):
    """One 40-byte pattern that starts in the first segment of a flow and
    ends ten bytes into the second, and the number of its candidate."""
    while True:
        pattern = bytes(random_bytes(rng, 40))
        compiler = compile_patterns([(pattern, 7)])
        if compiler.patterns:
            break
    start = 50
    stream = random_bytes(rng, 120)
    place(stream, start, pattern)
    segments = [Segment(9, True, stream[:start + 30]), Segment(9, False, stream[start + 30:])]
    image = tables_image(compiler)
    _, traces = Engine(image).run(segments, keep_traces=True)
    numbers = [n for n, (q, _) in enumerate(traces[0].candidates) if start <= q < start + 17]
    return compiler, image, segments, numbers


class SteppingTest(unittest.TestCase):

    def test_lane_rule_without_shared_rows(self):
        rng = random.Random(20)
        for _ in range(3000):
            lanes = rng.randint(3, 6)
            slots = [rng.choice([None, rng.randrange(1024)]) for _ in range(rng.randint(0, 8))]
            banks = [s % BANKS for s in slots if s is not None]
            self.assertEqual(lane_cycles(slots, lanes), offset_order_cycles(banks, lanes))
            present = [s for s in slots if s is not None]
            if len(set(present)) == len(present):
                self.assertEqual(lane_cycles(slots, lanes, True), lane_cycles(slots, lanes))

    def test_lane_rule_with_shared_rows(self):
        padding = [0x2A5] * 8
        self.assertEqual(lane_cycles(padding, 5), 8)
        self.assertEqual(lane_cycles(padding, 5, True), 3)
        self.assertEqual(lane_cycles(padding, 4, True), 3)
        self.assertEqual(lane_cycles(padding[:5], 5, True), 2)
        self.assertEqual(lane_cycles([0x011, 0x011, 0x019], 5), 3)
        self.assertEqual(lane_cycles([0x011, 0x011, 0x019], 5, True), 2)
        self.assertEqual(lane_cycles([0x011, 0x019, 0x011], 5, True), 3)
        self.assertEqual(lane_cycles([0x011, None, 0x011, None, 0x011], 5, True), 3)
        self.assertEqual(lane_cycles([0x011, 0x011, 0x022, 0x011], 5, True), 2)
        self.assertEqual(lane_cycles([0x011, 0x011, 0x022, 0x011, 0x011], 5, True), 3)
        _, base = beat_figures(random.Random(21), 8, 5, size=20000, padding=0.5)
        _, shared = beat_figures(random.Random(21), 8, 5, size=20000, padding=0.5,
                                 share_rows=True)
        self.assertLess(shared, 0.6 * base)

    def test_lane_rule_follows_the_arbiter(self):
        rng = random.Random(23)
        for _ in range(5000):
            lanes = rng.randint(3, 6)
            choices = [None] + [rng.randrange(1024) for _ in range(3)] + [0x2A5, 0x2AD]
            slots = [rng.choice(choices) for _ in range(8)]
            for share_rows in (False, True):
                self.assertEqual(lane_cycles(slots, lanes, share_rows),
                                 arbiter_cycles(slots, lanes, share_rows), (slots, lanes))

    def test_no_drop_is_the_base(self):
        rng = random.Random(22)
        compiler, outer = nested_set(rng)
        patterns = [p for p, _ in compiler.patterns] + [outer] * 3
        segments = random_traffic(rng, patterns, list(range(256)))
        image = tables_image(compiler)
        self.assertEqual(keys(Engine(image).run(segments, dropped={})),
                         keys(Engine(image).run(segments)))

    def test_drop_loses_a_crossing_occurrence(self):
        compiler, image, segments, numbers = crossing_case(random.Random(23))
        golden = golden_matches(segments, compiler.patterns)
        self.assertEqual(keys(golden), [(9, 7, 1, 9, False)])
        self.assertEqual(len(numbers), 1)
        records = Engine(image).run(segments, dropped={0: numbers})
        self.assertEqual(keys(records), [(9, 0, 0, len(segments[0].data) - 1, True)])
        self.assertEqual(check_drop_records(segments, golden, records), [])

    def test_drop_check_fails_on_bad_records(self):
        compiler, image, segments, numbers = crossing_case(random.Random(23))
        golden = golden_matches(segments, compiler.patterns)
        records = Engine(image).run(segments, dropped={0: numbers})
        mark = records[0]
        last = len(segments[0].data) - 1
        stray = Match(9, 3, 1, 4)
        bad = {'no uninspected record': [],
               'two uninspected records': [mark, mark],
               'rule not zero': [Match(9, 1, 0, last, uninspected=True)],
               'end not the last byte': [Match(9, 0, 0, last - 1, uninspected=True)],
               'not a golden record': [mark, stray],
               'not the last of its segment': [Match(9, 0, 0, last, uninspected=True),
                                               Match(9, 3, 0, 2)]}
        for name, records in bad.items():
            self.assertNotEqual(check_drop_records(segments, golden, records), [], name)

    def test_random_drops(self):
        rng = random.Random(24)
        missing = 0
        for trial in range(60):
            alphabet = rng.choice([[0, 1], [0x90, 0x91], list(range(256))])
            compiler, outer = nested_set(rng, alphabet)
            patterns = [p for p, _ in compiler.patterns] + [outer] * 3
            segments = random_traffic(rng, patterns, alphabet)
            image = tables_image(compiler)
            golden = golden_matches(segments, compiler.patterns)
            _, traces = Engine(image).run(segments, keep_traces=True)
            dropped = {}
            for index, trace in enumerate(traces):
                if trace.candidates and rng.random() < 0.3:
                    count = len(trace.candidates)
                    dropped[index] = rng.sample(range(count), rng.randint(1, count))
            records = Engine(image).run(segments, dropped=dropped)
            self.assertEqual(check_drop_records(segments, golden, records), [], 'trial %d' % trial)
            self.assertEqual(sorted(m.segment for m in records if m.uninspected),
                             sorted(dropped), 'trial %d' % trial)
            missing += len(golden) - sum(not m.uninspected for m in records)
        self.assertGreater(missing, 0)


# ----------------------------------------------------------------------------
# Generated cases
# ----------------------------------------------------------------------------

class CaseTest(unittest.TestCase):

    def test_reuse_needs_new_context(self):
        compiler, _, order = gen_cases.build('reuse', gen_cases.build_reuse, 106)
        expected = keys(golden_matches(order, compiler.patterns))
        stale = [Segment(s.flow, False, s.data) for s in order]
        self.assertNotEqual(keys(Engine(tables_image(compiler)).run(stale)), expected)

    def test_span_needs_saved_state(self):
        class NoResume(Engine):
            def segment(self, segment, index, matches):
                context = self.contexts.get(segment.flow, 0)
                self.contexts[segment.flow] = context & ~(1 << 73)
                return Engine.segment(self, segment, index, matches)

        compiler, _, order = gen_cases.build('span', gen_cases.build_span, 102)
        expected = keys(golden_matches(order, compiler.patterns))
        self.assertNotEqual(keys(NoResume(tables_image(compiler)).run(order)), expected)

    def test_files_match_the_generator(self):
        directory = os.path.join(os.path.dirname(MODEL), 'tests', 'cases')
        for name, builder, seed in gen_cases.CASES:
            path = os.path.join(directory, name + '.expect.hex')
            self.assertTrue(os.path.exists(path), 'case %s not generated' % name)
            compiler, beats, order = gen_cases.build(name, builder, seed)
            with open(path) as handle:
                lines = handle.read().split()
            golden = golden_matches(order, compiler.patterns)
            self.assertEqual(int(lines[0], 16), len(golden), name)
            self.assertEqual(lines[1:], ['%016x' % record_word(m.flow, m.rule, m.end)
                                         for m in golden], name)
            with open(os.path.join(directory, name + '.beats.hex')) as handle:
                self.assertEqual(handle.read().split()[1:], [b.hex() for b in beats], name)
            with open(os.path.join(directory, name + '.tables.hex')) as handle:
                self.assertEqual(handle.read().split()[1:],
                                 ['%04x%016x' % w for w in compiler.tables().writes()], name)

    def test_window_hits(self):
        # Recount the selection of every window over each connection's whole
        # stream, which needs no carry.
        compiler, _, order = gen_cases.build('nested', gen_cases.build_nested, 108)
        view = TableView(tables_image(compiler))
        _, traces = Engine(view.image).run(order, keep_traces=True)
        count, total = window_hits(order, traces)
        expected = 0
        for flow, group in connections(order):
            stream = b''.join(order[i].data for i in group)
            buffer = bytes(8) + stream
            hashes = [0] + [pair_hash(buffer[k - 1], buffer[k]) for k in range(1, len(buffer))]
            previous = 7
            hit = False
            for index in range(8, len(buffer)):
                chosen = index - 7
                for k in range(index - 6, index + 1):
                    if hashes[k] <= hashes[chosen]:
                        chosen = k
                if chosen != previous:
                    hit = view.lookup(fingerprint(buffer[previous + 1:chosen + 1])) is not None
                    previous = chosen
                expected += hit
        self.assertEqual(total, sum(len(s.data) for s in order))
        self.assertEqual(count, expected)
        self.assertGreater(count, 0)


if __name__ == '__main__':
    unittest.main()
