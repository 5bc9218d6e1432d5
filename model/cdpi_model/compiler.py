# ============================================================================
# compiler.py -- pattern set to signature, transition and rule tables
# ============================================================================

from collections import deque

from .winnow import pattern_key, split_fingerprint

MIN_LENGTH   = 17
MAX_LENGTH   = 64
MAX_STATES   = 512
AHEAD_MAX    = 61
DEPTH_MAX    = 63

BANKS        = 8
SIG_ROWS     = 128
TRANS_WAYS   = 2
TRANS_ROWS   = 256
RULE_ROWS    = 256

# slice address map
SIG_BASE     = 0x000
TRANS_BASE   = 0x400
RULE_BASE    = 0x800

# register address bits
REG_SLICE_TABLES = 0x8000
REG_BROADCAST    = 0x4000

CUCKOO_DEPTH = 8


def rotl8(value, amount):
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


def way0_row(state, byte):
    return ((state & 0xFF) ^ byte ^ ((state >> 8) << 7)) & 0xFF


def way1_row(state, byte):
    return rotl8(byte, 3) ^ ((state >> 1) & 0xFF) ^ (state & 1)


def way_row(way, state, byte):
    return way0_row(state, byte) if way == 0 else way1_row(state, byte)


# ----------------------------------------------------------------------------
# Entry encodings
# ----------------------------------------------------------------------------

def signature_entry(tag, ahead):
    return (1 << 31) | (tag << 15) | (ahead << 9)


def transition_entry(state, byte, target, chain=0):
    return (1 << 31) | (state << 22) | (byte << 14) | (target << 5) | (chain << 4)


def rule_entry(fail, out, rule, depth, chain=0):
    # A 64-byte pattern ends in a state of depth 64, which the 6-bit field
    # cannot hold. It is written as 63, which keeps the walk-on test at the
    # segment start exact because no other running occurrence can then start
    # before the segment.
    return (fail | (out << 9) | (rule << 10) | (min(depth, DEPTH_MAX) << 22)
            | (chain << 28))


# ----------------------------------------------------------------------------
# Table images
# ----------------------------------------------------------------------------

class Tables:
    def __init__(self):
        self.signature = [[0] * SIG_ROWS for _ in range(BANKS)]
        self.transition = [[0] * TRANS_ROWS for _ in range(TRANS_WAYS)]
        self.rule = [0] * RULE_ROWS

    def slice_image(self):
        image = {}
        for bank in range(BANKS):
            for row in range(SIG_ROWS):
                image[SIG_BASE | (bank << 7) | row] = self.signature[bank][row]
        for way in range(TRANS_WAYS):
            for row in range(TRANS_ROWS):
                image[TRANS_BASE | (way << 8) | row] = self.transition[way][row]
        for row in range(RULE_ROWS):
            image[RULE_BASE | row] = self.rule[row]
        return image

    def writes(self):
        """Broadcast register writes of every table row, zero rows included,
        because the tables are never cleared by a reset."""
        return [(REG_SLICE_TABLES | REG_BROADCAST | address, data)
                for address, data in sorted(self.slice_image().items())]


def image_from_writes(writes, slice_index=0):
    image = {}
    for address, data in writes:
        if not address & REG_SLICE_TABLES:
            continue
        if not address & REG_BROADCAST and (address >> 12) & 0x3 != slice_index:
            continue
        image[address & 0xFFF] = data
    return image


# ----------------------------------------------------------------------------
# Compiler
# ----------------------------------------------------------------------------

class Rejected:
    def __init__(self, rule, pattern, reason):
        self.rule = rule
        self.pattern = pattern
        self.reason = reason

    def __repr__(self):
        return 'Rejected(rule=0x%03x, length=%d, %s)' % (
            self.rule, len(self.pattern), self.reason)


class Compiler:
    def __init__(self):
        self.patterns = []
        self.rejected = []
        self.children = [{}]
        self.depth = [0]
        self.out_rule = [None]
        self.signature = {}
        self.slots = {}
        self.key_info = {}

    # transition placement

    def _slots_of(self, state, byte):
        for way in range(TRANS_WAYS):
            row = way_row(way, state, byte)
            for entry in range(2):
                yield (way, row, entry)

    def _place(self, key):
        """Cuckoo placement by breadth-first search over displacement paths."""
        start = list(self._slots_of(key[0], key[1]))
        for slot in start:
            if slot not in self.slots:
                self.slots[slot] = key
                return True

        parent = {}
        queue = deque()
        for slot in start:
            parent[slot] = None
            queue.append((slot, 1))
        while queue:
            slot, level = queue.popleft()
            occupant = self.slots[slot]
            for other in self._slots_of(occupant[0], occupant[1]):
                if other in parent or other[0] == slot[0] and other[1] == slot[1]:
                    continue
                parent[other] = slot
                if other not in self.slots:
                    self._shift(parent, other)
                    self.slots[self._path_head(parent, other)] = key
                    return True
                if level < CUCKOO_DEPTH:
                    queue.append((other, level + 1))
        return False

    def _path_head(self, parent, slot):
        while parent[slot] is not None:
            slot = parent[slot]
        return slot

    def _shift(self, parent, free_slot):
        slot = free_slot
        while parent[slot] is not None:
            previous = parent[slot]
            self.slots[slot] = self.slots[previous]
            slot = previous
        del self.slots[slot]

    # one pattern

    def add(self, pattern, rule):
        """Add a pattern. Return None when it is loaded, else the reason."""
        pattern = bytes(pattern)
        reason = self._try_add(pattern, rule)
        if reason is not None:
            self.rejected.append(Rejected(rule, pattern, reason))
        return reason

    def _try_add(self, pattern, rule):
        if not MIN_LENGTH <= len(pattern) <= MAX_LENGTH:
            return 'length %d outside %d to %d' % (len(pattern), MIN_LENGTH, MAX_LENGTH)
        if not 0 <= rule < 4096:
            return 'rule ID out of range'
        for other, other_rule in self.patterns:
            if pattern == other:
                return 'equal to the pattern of rule 0x%03x' % other_rule

        # signature entry
        e1, e2, value = pattern_key(pattern)
        bank, row, entry, tag = split_fingerprint(value)
        ahead = len(pattern) - 1 - e2
        assert 0 <= ahead <= AHEAD_MAX
        place = (bank, row, entry)
        held = self.signature.get(place)
        if held is not None and held[0] != tag:
            return 'signature entry bank %d row %d entry %d holds another tag' % place

        # new trie states
        state = 0
        index = 0
        while index < len(pattern) and pattern[index] in self.children[state]:
            state = self.children[state][pattern[index]]
            index += 1
        new_states = len(pattern) - index
        if len(self.children) + new_states > MAX_STATES:
            return 'automaton would need %d states' % (len(self.children) + new_states)

        saved_slots = dict(self.slots)
        first_new = len(self.children)
        for byte in pattern[index:]:
            target = len(self.children)
            self.children.append({})
            self.depth.append(self.depth[state] + 1)
            self.out_rule.append(None)
            self.children[state][byte] = target
            if not self._place((state, byte, target)):
                self._undo_states(first_new, saved_slots)
                return 'transition (%d, 0x%02x) cannot be placed' % (state, byte)
            state = target
        self.out_rule[state] = rule

        self.signature[place] = (tag, max(ahead, held[1]) if held else ahead)
        self.key_info[rule] = (e1, e2, value)
        self.patterns.append((pattern, rule))
        return None

    def _undo_states(self, first_new, saved_slots):
        del self.children[first_new:]
        del self.depth[first_new:]
        del self.out_rule[first_new:]
        for links in self.children:
            for byte in [b for b, t in links.items() if t >= first_new]:
                del links[byte]
        self.slots = saved_slots

    # failure links and table images

    def failure_links(self):
        fail = [0] * len(self.children)
        queue = deque(self.children[0].values())
        while queue:
            state = queue.popleft()
            for byte, target in self.children[state].items():
                link = fail[state]
                while link and byte not in self.children[link]:
                    link = fail[link]
                candidate = self.children[link].get(byte, 0)
                fail[target] = candidate if candidate != target else 0
                queue.append(target)
        return fail

    def output_links(self, fail):
        """Chain flag and output link of every state. The link is the
        deepest reporting state on the failure chain, or 0 without one."""
        chain = [0] * len(self.children)
        link = [0] * len(self.children)
        for state in sorted(range(1, len(self.children)), key=lambda s: self.depth[s]):
            parent = fail[state]
            if parent == 0:
                continue
            if self.out_rule[parent] is not None:
                chain[state], link[state] = 1, parent
            elif chain[parent]:
                chain[state], link[state] = 1, link[parent]
        return chain, link

    def tables(self):
        result = Tables()
        for (bank, row, entry), (tag, ahead) in self.signature.items():
            result.signature[bank][row] |= signature_entry(tag, ahead) << (32 * entry)
        fail = self.failure_links()
        chain, link = self.output_links(fail)
        for (way, row, entry), (state, byte, target) in self.slots.items():
            word = transition_entry(state, byte, target, chain[target])
            result.transition[way][row] |= word << (32 * entry)
        for state in range(len(self.children)):
            rule = self.out_rule[state]
            field = rule if rule is not None else link[state]
            word = rule_entry(fail[state], int(rule is not None), field, self.depth[state],
                              chain[state])
            result.rule[state >> 1] |= word << (32 * (state & 1))
        return result


def compile_patterns(pairs):
    """Compile (pattern, rule) pairs in order. Return the compiler, which
    holds the loaded patterns, the rejections and the tables."""
    compiler = Compiler()
    for pattern, rule in pairs:
        compiler.add(pattern, rule)
    return compiler
