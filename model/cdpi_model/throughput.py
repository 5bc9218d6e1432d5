# ============================================================================
# throughput.py -- cycle-level throughput estimate of the engine
# ============================================================================

import argparse
import random
from collections import deque

from .compiler import Compiler, image_from_writes
from .matcher import Engine, Segment, segment_window_hits
from .traffic import BEAT_BYTES, cut, embed, flows_of_slice, random_bytes

SLICES       = 4
BANKS        = 8
SLOT_MASK    = 0x3FF
WORD_BYTES   = 8
CREDITS      = 5
QUEUE        = 8
SLOTS        = 4
RING_WORDS   = 256
CTX_CREDITS  = 2
STEAL_WAIT   = 4
TAIL_BACK    = 23
WALK_BACK    = 16
TARGET       = 24.0
STUCK_CYCLES = 20000


def lane_cycles(slots, lanes, share_rows=False):
    """Cycles of one slice beat. slots[k] is the bank and row (f[9:0]) of the
    block end at byte offset k of the word, or None where offset k ends no
    block. Block ends go in offset order, lanes of them a cycle, and an end
    that meets a bank taken in the cycle waits with all later ones.

    With share_rows (B0 stepping) an end shares the read of the end at the
    offset below when that end also remains and has the same slot. The beat
    still finishes only in a cycle that starts with its ends fitting the
    lanes in distinct banks, so a beat whose last ends share a row takes one
    more cycle."""
    left = [(offset, slot) for offset, slot in enumerate(slots) if slot is not None]
    cycles = 0
    while True:
        cycles += 1
        banks = [slot % BANKS for _, slot in left]
        if len(left) <= lanes and len(set(banks)) == len(banks):
            return cycles
        taken = set()
        served = 0
        for offset, slot in left[:lanes]:
            shared = (share_rows and served > 0
                      and left[served - 1] == (offset - 1, slot))
            if slot % BANKS in taken and not shared:
                break
            taken.add(slot % BANKS)
            served += 1
        left = left[served:]


# ----------------------------------------------------------------------------
# Traffic and per-segment work
# ----------------------------------------------------------------------------

class Work:
    """Prefilter and verifier work of one segment, from the engine model."""

    def __init__(self, segment, trace, lanes, hit_windows, share_rows=False):
        self.hit_windows = hit_windows
        self.flow = segment.flow
        self.new = segment.new
        self.size = len(segment.data)
        self.last = self.size - 1
        self.words = (self.size + WORD_BYTES - 1) // WORD_BYTES
        self.beats = (self.size + BEAT_BYTES - 1) // BEAT_BYTES
        slots = [[None] * WORD_BYTES for _ in range(self.words)]
        for end in trace.block_ends:
            slots[end.window // WORD_BYTES][end.window % WORD_BYTES] = end.value & SLOT_MASK
        self.block_ends = len(trace.block_ends)
        self.word_cycles = [lane_cycles(s, lanes, share_rows) for s in slots]
        self.word_candidates = [[] for _ in range(self.words)]
        for (q, ahead), window, steps in zip(trace.candidates, trace.candidate_windows,
                                             trace.candidate_steps):
            need = min(q + ahead, self.last)
            self.word_candidates[window // WORD_BYTES].append((q, need, steps))
        self.start_steps = trace.start_steps[0]
        self.tail_steps = trace.tail_steps[0]
        self.candidates = len(trace.candidates)


def workload_patterns(rng, count=14):
    compiler = Compiler()
    rule = 0
    while len(compiler.patterns) < count:
        compiler.add(bytes(random_bytes(rng, rng.randint(17, 48))), rule)
        rule += 1
    return compiler


def make_segments(rng, average, total, patterns, hit_bytes, flows_per_slice=16):
    """Per slice, segments of its flows in turn, lengths uniform over
    [average/2, 3*average/2], with one occurrence about every hit_bytes."""
    slices = []
    share = total // (SLICES * flows_per_slice)
    low, high = max(1, average // 2), max(1, 3 * average // 2)
    for k in range(SLICES):
        flows = flows_of_slice(k, flows_per_slice, first=0x40 * k)
        pieces = {}
        for flow in flows:
            stream = random_bytes(rng, share)
            if patterns and hit_bytes:
                count = int(share / hit_bytes + rng.random())
                embed(rng, stream, patterns, count)
            points = []
            position = 0
            while position < share:
                position += rng.randint(low, high)
                points.append(position)
            pieces[flow] = [Segment(flow, j == 0, piece)
                            for j, piece in enumerate(cut(stream, points))]
        order = []
        while any(pieces.values()):
            for flow in flows:
                if pieces[flow]:
                    order.append(pieces[flow].pop(0))
        slices.append(order)
    return slices


def prepare(slices, image, window, lanes, share_rows=False):
    engine = Engine(image, window=window)
    last = {}
    works = []
    for order in slices:
        works.append([])
        for segment in order:
            trace = engine.segment(segment, 0, [])
            previous = False if segment.new else last.get(segment.flow, False)
            hits, last[segment.flow] = segment_window_hits(len(segment.data), trace, previous)
            works[-1].append(Work(segment, trace, lanes, hits, share_rows))
    return works


# ----------------------------------------------------------------------------
# Cycle simulation
# ----------------------------------------------------------------------------

class SliceState:
    def __init__(self, index, works):
        self.index = index
        self.works = works

        # A beat also passes the dispatcher's port register, store stage and
        # east register before the corridor.
        self.latency = index + 2
        self.arrival = index + 5

        # sender side
        self.beats = deque((s, b) for s in range(len(works)) for b in range(works[s].beats))
        self.credits = CREDITS

        # input buffer and ring
        self.buffer = deque()
        self.arrived = [0] * len(works)
        self.base = [None] * len(works)
        self.write_words = 0

        # prefilter
        self.pf_segment = 0
        self.pf_word = 0
        self.pf_left = 0
        self.pf_active = False
        self.slots = 0
        self.queue = deque()

        # verifier
        self.v_segment = 0
        self.v_phase = 'start'
        self.v_left = 0
        self.v_position = 0
        self.v_after = None
        self.ctx_credits = CTX_CREDITS
        self.busy = 0


class Simulation:
    def __init__(self, works, protection='bounded', overhead=0, drop=False):
        self.slices = [SliceState(k, works[k]) for k in range(SLICES)]
        self.protection = protection
        self.overhead = overhead
        self.drop = drop
        self.dropped = 0
        self.events = {}
        self.write_queue = deque()
        self.steal = False
        self.cycle = 0
        self.accepted_bytes = 0
        self.last_accept = 0
        self.turn = 0
        self.store_reads = 0
        self.store_writes = 0
        self.steals = 0

    def at(self, delay, action):
        self.events.setdefault(self.cycle + delay, []).append(action)

    # dispatcher and store

    def dispatch(self, ready):
        if self.steal:
            self.steal = False
            self.steals += 1
            return False
        for step in range(SLICES):
            k = (self.turn + step) % SLICES
            state = self.slices[k]
            if not ready[k] or not state.beats:
                continue
            self.turn = (k + 1) % SLICES
            segment, beat = state.beats.popleft()
            state.credits -= 1
            work = state.works[segment]
            size = min(BEAT_BYTES, work.size - beat * BEAT_BYTES)
            self.accepted_bytes += size
            self.last_accept = self.cycle
            self.at(state.arrival, lambda s=state, g=segment, b=beat, n=size: self.arrive(s, g, b, n))
            return beat == 0 and not work.new
        return False

    def store(self, read):
        if read:
            self.store_reads += 1
        elif self.write_queue:
            state, _ = self.write_queue.popleft()
            self.store_writes += 1
            self.at(state.latency, lambda s=state: self.confirm(s))
        if self.write_queue and self.cycle - self.write_queue[0][1] >= STEAL_WAIT:
            self.steal = True

    def arrive(self, state, segment, beat, size):
        state.buffer.append([segment, beat, size, False])

    def confirm(self, state):
        state.slots -= 1
        state.ctx_credits += 1

    # ring

    def protected_word(self, state):
        if state.v_segment >= len(state.works):
            return state.write_words
        base = state.base[state.v_segment]
        if base is None or state.v_phase == 'start':
            return state.write_words if base is None else base
        work = state.works[state.v_segment]
        position = state.v_position
        if self.protection == 'bounded':
            bound = work.last + 1
            for entry in state.queue:
                if entry[0] == state.v_segment:
                    bound = entry[1] - WALK_BACK if entry[1] is not None else bound
                    break
            else:
                if state.pf_segment == state.v_segment:
                    bound = state.pf_word * WORD_BYTES - TAIL_BACK
            position = max(position, bound)
        return base + max(0, position - 24) // WORD_BYTES

    def write_ring(self, state):
        for entry in state.buffer:
            if entry[3]:
                continue
            segment, beat, size, _ = entry
            if beat == 0:
                state.base[segment] = state.write_words
            words = (size + WORD_BYTES - 1) // WORD_BYTES
            if state.write_words + words - self.protected_word(state) > RING_WORDS - 1:
                return
            state.write_words += words
            state.arrived[segment] += size
            entry[3] = True
            return

    # prefilter

    def prefilter(self, state):
        if state.pf_segment >= len(state.works):
            return
        work = state.works[state.pf_segment]
        if not state.pf_active:
            beat = state.pf_word // 4
            head = state.buffer[0] if state.buffer else None
            if head is None or head[0] != state.pf_segment or head[1] != beat or not head[3]:
                return
            if state.pf_word == 0:
                if state.slots >= SLOTS:
                    return
                state.slots += 1
            state.pf_active = True
            state.pf_left = work.word_cycles[state.pf_word]
        if state.pf_left > 1:
            state.pf_left -= 1
            return

        # In drop mode the candidates that find no entry are lost, but a word
        # with the end marker waits as in the base.
        candidates = work.word_candidates[state.pf_word]
        last_word = state.pf_word == work.words - 1
        if len(state.queue) + len(candidates) + last_word > QUEUE:
            if not self.drop or last_word:
                return
            room = QUEUE - len(state.queue)
            self.dropped += len(candidates) - room
            candidates = candidates[:room]
        for q, need, steps in candidates:
            state.queue.append((state.pf_segment, q, need, steps))
        state.pf_active = False
        state.pf_word += 1
        if state.pf_word % 4 == 0 or last_word:
            state.buffer.popleft()
            self.at(state.latency, lambda s=state: self.credit(s))
        if last_word:
            state.queue.append((state.pf_segment, None, None, work.tail_steps))
            state.pf_segment += 1
            state.pf_word = 0

    def credit(self, state):
        state.credits += 1

    # verifier

    def verifier(self, state):
        if state.v_segment >= len(state.works):
            return
        work = state.works[state.v_segment]
        if state.v_left > 0:
            state.v_left -= 1
            state.busy += 1
            return
        if state.v_after is not None:
            state.v_position = state.v_after
            state.v_after = None
        if state.v_phase == 'start':
            if state.arrived[state.v_segment] == 0:
                return
            state.v_phase = 'walk'
            state.v_position = 0
            state.v_left = work.start_steps
            return self.verifier(state) if state.v_left else None
        if state.v_phase == 'writeback':
            if state.ctx_credits == 0:
                return
            state.ctx_credits -= 1
            self.at(state.latency, lambda s=state: self.write_request(s))
            state.v_segment += 1
            state.v_phase = 'start'
            return
        if not state.queue or state.queue[0][0] != state.v_segment:
            return
        segment, q, need, steps = state.queue[0]
        if q is None:
            state.queue.popleft()
            state.v_position = work.last + 1
            state.v_left = max(steps, 1) - 1 + self.overhead
            state.busy += 1
            state.v_phase = 'writeback'
            return
        if state.arrived[segment] <= need:
            return
        state.queue.popleft()
        state.v_position = max(state.v_position, q - WALK_BACK)
        state.v_after = max(state.v_position, need + 1)
        state.v_left = max(steps, 1) - 1 + self.overhead
        state.busy += 1

    def write_request(self, state):
        self.write_queue.append((state, self.cycle))

    # main loop

    def run(self):
        ready = [True] * SLICES
        stuck = 0
        while any(s.v_segment < len(s.works) for s in self.slices):
            for action in self.events.pop(self.cycle, []):
                action()
            read = self.dispatch(ready)
            self.store(read)
            before = sum(s.busy + s.pf_word + s.write_words for s in self.slices)
            for state in self.slices:
                self.verifier(state)
                self.prefilter(state)
                self.write_ring(state)
            after = sum(s.busy + s.pf_word + s.write_words for s in self.slices)
            stuck = 0 if after != before or read or self.events else stuck + 1
            if stuck > STUCK_CYCLES:
                return None
            ready = [s.credits > 0 and not self.steal for s in self.slices]
            self.cycle += 1
        return self.accepted_bytes / (self.last_accept + 1)


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def beat_figures(rng, window, lanes, size=200000, padding=0.0, share_rows=False):
    """Block ends and cycles of a 64-bit slice beat on random payload, with
    the given share of the bytes in runs of zero bytes."""
    payload = random_bytes(rng, size)
    padded = 0
    while padded < padding * size:
        length = rng.randint(64, 1024)
        start = rng.randrange(size)
        payload[start:start + length] = bytes(len(payload[start:start + length]))
        padded = payload.count(0)
    engine = Engine({}, window=window)
    trace = engine.segment(Segment(1, True, payload), 0, [])
    words = size // WORD_BYTES
    slots = [[None] * WORD_BYTES for _ in range(words)]
    for end in trace.block_ends:
        if end.window // WORD_BYTES < words:
            slots[end.window // WORD_BYTES][end.window % WORD_BYTES] = end.value & SLOT_MASK
    cycles = sum(lane_cycles(s, lanes, share_rows) for s in slots)
    ends = sum(slot is not None for s in slots for slot in s)
    return ends / words, cycles / words


class Load:
    def __init__(self, works, simulation):
        size = sum(w.size for ws in works for w in ws)
        ends = sum(w.block_ends for ws in works for w in ws)
        candidates = sum(w.candidates for ws in works for w in ws)
        self.lookup_share = candidates / max(ends, 1)
        self.window_share = sum(w.hit_windows for ws in works for w in ws) / max(size, 1)
        self.per_byte = candidates / max(size, 1)
        self.busy = max(s.busy for s in simulation.slices) / max(simulation.cycle, 1)


def sustained(average, total, window, lanes, hit_bytes, seed, protection='bounded',
              overhead=0, share_rows=False, drop=False):
    rng = random.Random(seed)
    if hit_bytes:
        compiler = workload_patterns(rng)
        image = image_from_writes(compiler.tables().writes())
        patterns = [p for p, _ in compiler.patterns]
    else:
        image, patterns = {}, []
    slices = make_segments(rng, average, total, patterns, hit_bytes)
    works = prepare(slices, image, window, lanes, share_rows)
    simulation = Simulation(works, protection, overhead, drop)
    rate = simulation.run()
    return rate, Load(works, simulation), simulation


def load_table(title, lengths, args, hit_bytes):
    print(title)
    heading = '  %-8s  %-14s  %-8s  %-8s  %-8s  %-9s  ' % (
        'segment', 'bytes a cycle', 'lookups', 'windows', 'a byte', 'verifier')
    print(heading + ('%-14s  %s' % ('context steals', 'dropped') if args.b0 else 'context steals'))
    results = []
    for average in lengths:
        rate, load, simulation = sustained(average, args.bytes, 8, args.lanes, hit_bytes,
                                           args.seed, overhead=args.overhead,
                                           share_rows=args.b0, drop=args.b0)
        results.append((average, rate))
        line = '  %-8d  %-14.1f  %-8s  %-8s  %-8.4f  %-9s  ' % (
            average, rate, '%.2f%%' % (100 * load.lookup_share),
            '%.2f%%' % (100 * load.window_share), load.per_byte,
            '%.0f%%' % (100 * load.busy))
        if args.b0:
            print(line + '%-14d  %d' % (simulation.steals, simulation.dropped))
        else:
            print(line + '%d' % simulation.steals)
    return results


def padding_table(args):
    """Slice beat cycles of the base and B0 lane rules as padding grows."""
    print('Slice beat with runs of zero bytes, %d lanes, %d banks, window 8' % (args.lanes, BANKS))
    print('  %-8s  %-12s  %-14s  %-14s  %-18s  %s' % (
        'padding', 'ends a beat', 'base cycles', 'B0 cycles', 'base bytes a cycle',
        'B0 bytes a cycle'))
    for share in (0.0, 0.1, 0.25, 0.5, 0.9):
        ends, base = beat_figures(random.Random(args.seed), 8, args.lanes, padding=share)
        _, b0 = beat_figures(random.Random(args.seed), 8, args.lanes, padding=share,
                             share_rows=True)
        print('  %-8s  %-12.2f  %-14.3f  %-14.3f  %-18.1f  %.1f' % (
            '%d%%' % round(100 * share), ends, base, b0, SLICES * WORD_BYTES / base,
            SLICES * WORD_BYTES / b0))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lanes', type=int, default=4)
    parser.add_argument('--bytes', type=int, default=256 * 1024)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--overhead', type=int, default=0,
                        help='extra verifier cycles for every candidate and segment end')
    parser.add_argument('--lengths', default='64,128,192,256,320,384,512,768,1024,1460,4096')
    parser.add_argument('--hit-bytes', type=int, default=470,
                        help='payload bytes for each placed occurrence')
    parser.add_argument('--stress-bytes', type=int, default=80,
                        help='payload bytes for each placed occurrence in the stress run')
    parser.add_argument('--stress-lengths', default='512,1024,1460,4096')
    parser.add_argument('--b0', action='store_true',
                        help='B0 stepping: lanes share a bank row, drop mode on')
    parser.add_argument('--padding', action='store_true',
                        help='only the slice beat table with runs of zero bytes')
    args = parser.parse_args()

    if args.padding:
        padding_table(args)
        return

    print('Slice beat on random payload, %d lanes, %d banks' % (args.lanes, BANKS))
    print('  %-8s  %-16s  %-16s  %s' % ('window', 'ends a beat', 'cycles a beat', 'bytes a cycle'))
    for window in (8, 4):
        ends, cycles = beat_figures(random.Random(args.seed), window, args.lanes)
        print('  %-8d  %-16.2f  %-16.3f  %.1f' % (window, ends, cycles,
                                                  SLICES * WORD_BYTES / cycles))

    print()
    print('Engine at no hits, 1460-byte segments, context reads and writes included')
    print('  %-8s  %s' % ('window', 'bytes a cycle'))
    for window in (8, 4):
        rate, _, _ = sustained(1460, args.bytes, window, args.lanes, 0, args.seed)
        print('  %-8d  %.1f' % (window, rate))

    print()
    title = ('Engine with one occurrence every %d bytes, w = 8, %d lanes, '
             '%d cycles of walk overhead' % (args.hit_bytes, args.lanes, args.overhead))
    results = load_table(title, [int(x) for x in args.lengths.split(',')], args,
                         args.hit_bytes)

    shortest = None
    for (short, short_rate), (long, long_rate) in zip(results, results[1:]):
        if short_rate < TARGET <= long_rate:
            shortest = short + (TARGET - short_rate) * (long - short) / (long_rate - short_rate)
            break
    if results and results[0][1] >= TARGET:
        shortest = results[0][0]
    print()
    if shortest is None:
        print('24 bytes a cycle is not reached at any listed length')
    else:
        print('24 bytes a cycle holds from an average segment of about %d bytes' % round(shortest))

    if args.stress_bytes:
        print()
        title = ('Stress with one occurrence every %d bytes, w = 8, %d lanes, '
                 '%d cycles of walk overhead' % (args.stress_bytes, args.lanes, args.overhead))
        load_table(title, [int(x) for x in args.stress_lengths.split(',')], args,
                   args.stress_bytes)


if __name__ == '__main__':
    main()
