# ============================================================================
# matcher.py -- golden matcher and engine model
# ============================================================================

from .compiler import (SIG_BASE, TRANS_BASE, RULE_BASE, TRANS_WAYS,
                       way_row)
from .winnow import (CARRY_BYTES, pack_context, unpack_context,
                     segment_block_ends, split_fingerprint)

WALK_BACK   = 16
TAIL_BACK   = 23
CHAIN_LIMIT = 64

REC_RULE_LSB    = 11
REC_END_LSB     = 23
REC_SLICE_LSB   = 39
REC_UNINSPECTED = 63


def flow_slice(flow):
    value = 0
    for shift in (0, 2, 4, 6, 8):
        value ^= (flow >> shift) & 0x3
    return value ^ ((flow >> 10) & 0x1)


def record_word(flow, rule, end, with_slice=True, uninspected=False):
    word = flow | (rule << REC_RULE_LSB) | (end << REC_END_LSB)
    if with_slice:
        word |= flow_slice(flow) << REC_SLICE_LSB
    if uninspected:
        word |= 1 << REC_UNINSPECTED
    return word


class Segment:
    __slots__ = ('flow', 'new', 'data')

    def __init__(self, flow, new, data):
        self.flow = flow
        self.new = new
        self.data = bytes(data)


class Match:
    __slots__ = ('flow', 'rule', 'segment', 'end', 'length', 'uninspected')

    def __init__(self, flow, rule, segment, end, length=None, uninspected=False):
        self.flow = flow
        self.rule = rule
        self.segment = segment
        self.end = end
        self.length = length
        self.uninspected = uninspected

    def key(self):
        return (self.flow, self.rule, self.segment, self.end, self.uninspected)

    def __repr__(self):
        return 'Match(flow=%d, rule=0x%03x, segment=%d, end=%d%s)' % (
            self.flow, self.rule, self.segment, self.end,
            ', uninspected' if self.uninspected else '')


def sort_matches(matches):
    """Order by flow, segment order, end position and decreasing length. The
    engine model leaves the length unset, so its records at one end keep
    the order of its output chain."""
    return sorted(matches, key=lambda m: (m.flow, m.segment, m.end, -(m.length or 0)))


# ----------------------------------------------------------------------------
# Golden matcher
# ----------------------------------------------------------------------------

def connections(segments):
    """Group segment indices by connection: a flow's segments up to the next
    segment that starts a new context."""
    open_by_flow = {}
    groups = []
    for index, segment in enumerate(segments):
        group = open_by_flow.get(segment.flow)
        if group is None or segment.new:
            group = []
            groups.append((segment.flow, group))
            open_by_flow[segment.flow] = group
        group.append(index)
    return groups


def golden_matches(segments, patterns):
    """Every occurrence of every pattern in each connection's byte stream."""
    matches = []
    for flow, group in connections(segments):
        stream = b''.join(segments[i].data for i in group)
        starts = []
        total = 0
        for i in group:
            starts.append(total)
            total += len(segments[i].data)
        for pattern, rule in patterns:
            found = stream.find(pattern)
            while found >= 0:
                end = found + len(pattern) - 1
                k = len(starts) - 1
                while starts[k] > end:
                    k -= 1
                matches.append(Match(flow, rule, group[k], end - starts[k], len(pattern)))
                found = stream.find(pattern, found + 1)
    return sort_matches(matches)


# ----------------------------------------------------------------------------
# Table reads
# ----------------------------------------------------------------------------

class TableView:
    def __init__(self, image):
        self.image = image

    def lookup(self, value):
        bank, row, entry, tag = split_fingerprint(value)
        word = self.image.get(SIG_BASE | (bank << 7) | row, 0)
        word = (word >> (32 * entry)) & 0xFFFFFFFF
        if word >> 31 and (word >> 15) & 0xFFFF == tag:
            return (word >> 9) & 0x3F
        return None

    def state_word(self, state):
        word = self.image.get(RULE_BASE | (state >> 1), 0)
        return (word >> (32 * (state & 1))) & 0xFFFFFFFF

    def transition(self, state, byte):
        """Next state and its chain flag, or None without a stored transition."""
        for way in range(TRANS_WAYS):
            word = self.image.get(TRANS_BASE | (way << 8) | way_row(way, state, byte), 0)
            for entry in range(2):
                half = (word >> (32 * entry)) & 0xFFFFFFFF
                if half >> 31 and (half >> 22) & 0x1FF == state and (half >> 14) & 0xFF == byte:
                    return (half >> 5) & 0x1FF, (half >> 4) & 1
        return None

    def next_state(self, state, byte):
        found = self.transition(state, byte)
        return None if found is None else found[0]


class SegmentTrace:
    """What the engine did in one segment, for coverage and the estimate."""

    def __init__(self):
        self.block_ends = []
        self.hits = []
        self.candidates = []
        self.candidate_windows = []
        self.start_steps = []
        self.candidate_steps = []
        self.tail_steps = []
        self.reports = []
        self.chain_visits = 0
        self.tail_restart = None
        self.dropped = []


# ----------------------------------------------------------------------------
# Engine model
# ----------------------------------------------------------------------------

class Engine:
    """Bit-accurate model of the prefilter and verifier of one engine.

    tail_rule selects the reading of the segment-end rule: 'spec' continues a
    qualifying walk from wherever it stopped, 'short' restarts at E - 23 when
    the walk stopped at or before E - 23 (same reports, fewer steps).

    For the B0 stepping in drop mode, run() takes the candidates that the
    candidate queue dropped, as a map from segment index to candidate numbers
    in window order. Which ones are dropped depends on queue timing that the
    model does not keep, so the caller chooses them."""

    def __init__(self, image, tail_rule='short', window=8):
        self.tables = TableView(image)
        self.tail_rule = tail_rule
        self.window = window
        self.contexts = {}
        self.state_cache = {}
        self.dropped = {}

    def state_fields(self, state):
        fields = self.state_cache.get(state)
        if fields is None:
            word = self.tables.state_word(state)
            fields = (word & 0x1FF, (word >> 9) & 1, (word >> 10) & 0xFFF, (word >> 22) & 0x3F,
                      (word >> 28) & 1)
            self.state_cache[state] = fields
        return fields

    def run(self, segments, keep_traces=False, dropped=None):
        matches = []
        traces = []
        self.dropped = dropped or {}
        for index, segment in enumerate(segments):
            trace = self.segment(segment, index, matches)
            if keep_traces:
                traces.append(trace)
        matches = sort_matches(matches)
        return (matches, traces) if keep_traces else matches

    def segment(self, segment, index, matches):
        trace = SegmentTrace()
        if segment.new:
            context = 0
        else:
            context = self.contexts.get(segment.flow, 0)
        carry, offset, state, walk = unpack_context(context)

        # prefilter
        ends, carry, offset = segment_block_ends(carry, offset, segment.data, self.window)
        trace.block_ends = ends
        candidates = []
        for end in ends:
            ahead = self.tables.lookup(end.value)
            trace.hits.append(ahead is not None)
            if ahead is not None:
                candidates.append((end.position, ahead))
                trace.candidate_windows.append(end.window)
        trace.candidates = candidates
        dropped = self.dropped.get(index, ())
        trace.dropped = sorted(number for number in set(dropped) if number < len(candidates))
        walked = [c for number, c in enumerate(candidates) if number not in trace.dropped]

        # verifier
        state = self.verify(segment.data, walked, state if walk else 0, trace)
        for rule, end in trace.reports:
            matches.append(Match(segment.flow, rule, index, end))
        if trace.dropped:
            matches.append(Match(segment.flow, 0, index, len(segment.data) - 1, uninspected=True))
        self.contexts[segment.flow] = pack_context(carry, offset, state, 1)
        return trace

    def verify(self, data, candidates, start_state, trace):
        last = len(data) - 1
        walked = bytearray(len(data))
        reports = trace.reports
        position = 0
        state = start_state
        origin = None

        def step(count):
            nonlocal position, state
            byte = data[position]
            found = self.tables.transition(state, byte)
            if found is None and state != 0:
                state = self.state_fields(state)[0]
                return count + 1
            state, chain = found if found is not None else (0, 0)
            count += 1

            # output chain
            report = not walked[position]
            visit = state
            out, rule = self.state_fields(visit)[1:3]
            if out and report:
                reports.append((rule, position))
            visits = 0
            while chain:
                # A broken link can close a loop, which the depth bound catches.
                visits += 1
                if visits > CHAIN_LIMIT:
                    raise RuntimeError('output chain of state %d does not end' % state)
                visit = self.state_fields(visit)[0] if out else rule & 0x1FF
                out, rule, _, chain = self.state_fields(visit)[1:5]
                if out and report:
                    reports.append((rule, position))
                trace.chain_visits += 1
                count += 1
            walked[position] = 1
            position += 1
            return count

        # resume an occurrence that began before the segment
        steps = 0
        while position <= last and self.state_fields(state)[3] > position:
            steps = step(steps)
        trace.start_steps.append(steps)

        # candidate walks
        for q, ahead in candidates:
            steps = 0
            if q - WALK_BACK > position:
                position = q - WALK_BACK
                state = 0
                origin = position
            target = min(q + ahead, last)
            while position <= target:
                steps = step(steps)
            trace.candidate_steps.append(steps)

        # tail walk
        steps = 0
        qualifies = origin is None or origin <= last - TAIL_BACK
        if self.tail_rule == 'short' and qualifies and last >= TAIL_BACK \
                and position <= last - TAIL_BACK:
            qualifies = False
        if not qualifies:
            if last >= TAIL_BACK:
                position = last - TAIL_BACK
                state = 0
            else:
                position = 0
                state = start_state
            trace.tail_restart = position
        while position <= last:
            steps = step(steps)
        trace.tail_steps.append(steps)
        return state


def engine_matches(writes_image, segments, tail_rule='short'):
    return Engine(writes_image, tail_rule).run(segments)


# ----------------------------------------------------------------------------
# B0 drop mode
# ----------------------------------------------------------------------------

def check_drop_records(segments, golden, records):
    """Problems of a record list under the drop mode of the B0 stepping, an
    empty list if there are none. A segment that lost a candidate ends with
    one uninspected record (rule 0, end at its last byte). Every other record
    is a golden record in golden order, and a golden record may be missing
    only if its occurrence overlaps a segment with an uninspected record."""
    problems = []
    for flow, group in connections(segments):
        starts = {}
        total = 0
        for index in group:
            starts[index] = total
            total += len(segments[index].data)

        flagged = []
        for index in group:
            mine = [m for m in records if m.segment == index]
            marks = [m for m in mine if m.uninspected]
            if not marks:
                continue
            flagged.append(index)
            size = len(segments[index].data)
            if len(marks) > 1:
                problems.append('segment %d: %d uninspected records' % (index, len(marks)))
            if mine[-1] is not marks[-1]:
                problems.append('segment %d: uninspected record is not the last' % index)
            if (marks[0].flow, marks[0].rule, marks[0].end) != (flow, 0, size - 1):
                problems.append('segment %d: uninspected record %r' % (index, marks[0]))

        def excused(match):
            last = starts[match.segment] + match.end
            first = last - match.length + 1
            return any(starts[i] <= last and first < starts[i] + len(segments[i].data)
                       for i in flagged)

        wanted = [m for m in golden if m.segment in starts]
        found = [m for m in records if m.segment in starts and not m.uninspected]
        position = 0
        for match in found:
            while position < len(wanted) and wanted[position].key() != match.key():
                if not excused(wanted[position]):
                    problems.append('missing %r outside a segment with a drop' % wanted[position])
                position += 1
            if position == len(wanted):
                problems.append('%r is not a golden record or out of order' % match)
                break
            position += 1
        problems += ['missing %r outside a segment with a drop' % m
                     for m in wanted[position:] if not excused(m)]
    return problems


# ----------------------------------------------------------------------------
# Window hit share
# ----------------------------------------------------------------------------

def segment_window_hits(size, trace, previous):
    """Windows of one segment whose selected block end hit, and whether the
    selection left at the segment end hit. Windows before the first new
    block end keep the selection of the previous segment."""
    count = 0
    window = 0
    current = previous
    for end, hit in zip(trace.block_ends, trace.hits):
        count += current * (end.window - window)
        window = end.window
        current = hit
    count += current * (size - window)
    return count, current


def window_hits(segments, traces):
    """Hit windows and all windows of a run of segments."""
    last = {}
    count = 0
    total = 0
    for segment, trace in zip(segments, traces):
        previous = False if segment.new else last.get(segment.flow, False)
        hits, last[segment.flow] = segment_window_hits(len(segment.data), trace, previous)
        count += hits
        total += len(segment.data)
    return count, total


# ----------------------------------------------------------------------------
# Occurrence classes
# ----------------------------------------------------------------------------

def occurrence_classes(segments, patterns, key_info):
    """Count the golden occurrences by how the engine has to find them.
    key_info maps a rule to (e1, e2, fingerprint) of its pattern."""
    counts = {'within': 0, 'crossing': 0, 'resumed': 0, 'carry_candidate': 0,
              'reach_back': 0, 'three_segments': 0, 'short_middle': 0}
    for flow, group in connections(segments):
        stream = b''.join(segments[i].data for i in group)
        starts = []
        total = 0
        for i in group:
            starts.append(total)
            total += len(segments[i].data)
        ends, _, _ = segment_block_ends([0] * CARRY_BYTES, 0, stream)
        emitted = {end.position: end.window for end in ends}

        def segment_of(position):
            k = len(starts) - 1
            while starts[k] > position:
                k -= 1
            return k

        for pattern, rule in patterns:
            e2 = key_info[rule][1]
            found = stream.find(pattern)
            while found >= 0:
                last = found + len(pattern) - 1
                first_segment = segment_of(found)
                last_segment = segment_of(last)
                key_segment = segment_of(emitted[found + e2])
                key_base = starts[key_segment]
                if first_segment == last_segment:
                    counts['within'] += 1
                else:
                    counts['crossing'] += 1
                if key_segment < last_segment:
                    counts['resumed'] += 1
                if found + e2 < key_base:
                    counts['carry_candidate'] += 1
                    if found < key_base - CARRY_BYTES:
                        counts['reach_back'] += 1
                if last_segment - first_segment >= 2:
                    counts['three_segments'] += 1
                    counts['short_middle'] += any(
                        len(segments[group[k]].data) <= TAIL_BACK
                        for k in range(first_segment + 1, last_segment))
                found = stream.find(pattern, found + 1)
    return counts
