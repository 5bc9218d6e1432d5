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
from cdpi_model.matcher import (Engine, Segment, TableView, flow_slice,
                                golden_matches, record_word)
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
        self.assertIn('substring', compiler.add(base[2:25], 4))
        self.assertIn('contains', compiler.add(b'x' + base, 5))
        self.assertIn('substring', compiler.add(base, 6))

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
            if not os.path.exists(path):
                self.skipTest('cases not generated')
            compiler, beats, order = gen_cases.build(name, builder, seed)
            with open(path) as handle:
                lines = handle.read().split()
            golden = golden_matches(order, compiler.patterns)
            self.assertEqual(int(lines[0], 16), len(golden), name)
            self.assertEqual(lines[1:], ['%016x' % record_word(m.flow, m.rule, m.end)
                                         for m in golden], name)
            with open(os.path.join(directory, name + '.beats.hex')) as handle:
                self.assertEqual(handle.read().split()[1:], [b.hex() for b in beats], name)


if __name__ == '__main__':
    unittest.main()
