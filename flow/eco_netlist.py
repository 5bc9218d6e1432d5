#!/usr/bin/env python3
# ==============================================================================
# eco_netlist.py -- gate edits that turn a routed base into a changed stepping
# ==============================================================================

import argparse
import gzip
import hashlib
import multiprocessing
import re
import sys
from pathlib import Path

# Nets are compared by their values over random patterns of the registers,
# the memories' outputs and the inputs, taken as bit vectors of this width
# (four parts, or five with --carry-runs). Two nets with the same values are
# taken as the same logic. The proof of the edited netlist against the
# changed RTL then settles it.
PART = 6144
WIDTH = 4 * PART
MASK = (1 << WIDTH) - 1
CARRY_RUNS = False

REGISTER = re.compile(r"^(DFFHQN|SDFH)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp)")
CONSTANT_INPUTS = {"scan_en": 0}

# Logic levels by which a reused base net may be later than the net of the
# changed netlist that it stands in for
LEVEL_SLACK = 1.0


# ------------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------------

def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell, body in re.findall(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)", text, re.S):
            outputs = {}
            for pin, pin_body in re.findall(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if re.search(r"direction\s*:\s*output", pin_body) and function:
                    outputs[pin] = function.group(1)
            if outputs:
                functions[cell] = outputs
    return functions


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return eval(f"lambda v: ({expression}) & MASK", {"MASK": MASK})


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, functions, macro_outputs):
        text = Path(path).read_text()
        self.path = path
        self.inputs = set()
        self.outputs = set()
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        self.aliases = {}
        for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
            self.aliases[left.lstrip("\\")] = right.lstrip("\\")
        self.cells = {}
        for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.M | re.S):
            if master in ("module", "input", "output", "wire") or PHYSICAL.match(master):
                continue
            pins = {}
            for pin, nets in re.findall(r"\.(\w+)\(([^()]*)\)", body):
                pins[pin] = [net.strip().lstrip("\\") for net in nets.strip().strip("{}").split(",") if net.strip()]
            self.cells[name.lstrip("\\")] = (master, pins)
        if not self.cells:
            sys.exit(f"{path}: no cells read")
        self.functions = functions
        self.macro_outputs = macro_outputs
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    if self.is_output(master, pin):
                        self.driver[net] = (name, pin, bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin, bit))

    def is_output(self, master, pin):
        if master in self.macro_outputs:
            return pin in self.macro_outputs[master]
        if REGISTER.match(master):
            return pin == "QN"
        if master.startswith("TIE"):
            return pin in ("H", "L")
        if CLOCK_GATE.match(master):
            return pin == "GCLK"
        if master not in self.functions:
            sys.exit(f"{self.path}: no function for {master}")
        return pin in self.functions[master]

    def is_register(self, name):
        return REGISTER.match(self.cells[name][0]) is not None

    def is_macro(self, name):
        return self.cells[name][0] in self.macro_outputs


def random_bits(seed, bits):
    words = bytearray()
    counter = 0
    while len(words) * 8 < bits:
        words += hashlib.sha256(seed + counter.to_bytes(4, "little")).digest()
        counter += 1
    return int.from_bytes(words[:bits // 8], "little")


def pattern(key):
    """The same random bits for the same register, memory output or input.
    A part of the patterns is even, one sparse (one in sixteen bits set) and
    one dense, so that wide decodes and nearly constant nets are seen to
    switch. The fourth repeats words (see repeated), and the fifth, with
    --carry-runs, gives buses runs from bit 0 (see runs)."""
    seed = hashlib.sha256(key.encode()).digest()
    part = PART
    draws = [random_bits(seed + bytes([index]), part) for index in range(9)]
    even = draws[0]
    sparse = draws[1] & draws[2] & draws[3] & draws[4]
    dense = draws[5] | draws[6] | draws[7] | draws[8]
    value = even | (sparse << part) | (dense << (2 * part)) | (repeated(key, part) << (3 * part))
    if CARRY_RUNS:
        value |= runs(key, part) << (4 * part)
    return value & MASK


# A bit of a bus in the repeated part equals the bit one period further on,
# in every group of a period that is not broken, so that compares of two
# fields of one bus (neighbouring fingerprints, say) come out equal in some
# patterns. Random bits give two 10-bit fields equal once in a thousand.
REPEAT_SEGMENT = 64
REPEAT_PERIODS = list(range(1, 97))
BUS_BIT = re.compile(r"^(?P<bus>.*)\[(?P<index>\d+)\](?P<rest>[^\[\]]*)$")


def repeated(key, bits):
    match = BUS_BIT.match(key)
    if not match:
        return random_bits(hashlib.sha256((key + " repeated").encode()).digest(), bits)
    bus = match["bus"]
    index = int(match["index"])
    value = 0
    for segment in range(bits // REPEAT_SEGMENT):
        period = REPEAT_PERIODS[segment % len(REPEAT_PERIODS)]
        group = index // period
        shared = random_bits(hashlib.sha256(f"{bus} {segment} {index % period}".encode()).digest(), REPEAT_SEGMENT)
        own = random_bits(hashlib.sha256(f"{bus} {segment} bit {index}".encode()).digest(), REPEAT_SEGMENT)
        broken = random_bits(hashlib.sha256(f"{bus} {segment} group {group}".encode()).digest(), REPEAT_SEGMENT)
        value |= ((shared & ~broken) | (own & broken)) << (segment * REPEAT_SEGMENT)
    return value


# In the run part, each group of patterns gives every bus a run of equal
# bits from bit 0 up to a drawn length, ones or zeros, and random bits
# above it. A counter's carry or borrow then reaches its top bits, which
# random bits give once in 2**29 patterns for bit 29.
RUN_LENGTHS = 48


def runs(key, bits):
    match = BUS_BIT.match(key)
    if not match:
        return random_bits(hashlib.sha256((key + " runs").encode()).digest(), bits)
    bus = match["bus"]
    index = int(match["index"])
    every = (1 << REPEAT_SEGMENT) - 1
    value = 0
    for segment in range(bits // REPEAT_SEGMENT):
        draw = hashlib.sha256(f"{bus} {segment} run".encode()).digest()
        if index < draw[0] % RUN_LENGTHS:
            word = every if draw[1] & 1 else 0
        else:
            word = random_bits(hashlib.sha256(f"{bus} {segment} run bit {index}".encode()).digest(), REPEAT_SEGMENT)
        value |= word << (segment * REPEAT_SEGMENT)
    return value


# With --input-level an input starts at that level rather than at 0, for an
# input that arrives late in the cycle, and its buffer tree adds no level,
# so that the level stands for its arrival at the tree's leaves in either
# netlist. With --slow-levels, adders, majority
# gates and exclusive ORs count two levels, as their delay is about twice a
# simple gate's in this library.
INPUT_LEVELS = {}
SLOW_LEVELS = False
SLOW_CELL = re.compile(r"^(FA|HA|MAJ|XOR|XNOR)")


def depths(netlist):
    """Logic levels of every net from the registers, memories and inputs.
    Buffers and inverters count half a level."""
    level = {}
    tree = set()
    for net in netlist.inputs:
        level[net] = INPUT_LEVELS.get(net, 0.0)
        if net in INPUT_LEVELS:
            tree.add(net)
    for net in netlist.driver:
        if net in level:
            continue
        stack = [net]
        while stack:
            current = stack[-1]
            if current in level:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                level[current] = 0.0
                stack.pop()
                continue
            cell = driver[0]
            master, pins = netlist.cells[cell]
            if netlist.is_register(cell) or netlist.is_macro(cell) or master.startswith("TIE") \
                    or CLOCK_GATE.match(master):
                level[current] = 0.0
                stack.pop()
                continue
            inputs = [n for pin, nets in pins.items() if not netlist.is_output(master, pin) for n in nets]
            missing = [n for n in inputs if n not in level]
            if missing:
                stack.extend(missing)
                continue
            step = 0.5 if re.match(r"^(BUF|INV|HB|CKINV|CKBUF)", master) else 1.0
            if SLOW_LEVELS and SLOW_CELL.match(master):
                step = 2.0
            branch = step == 0.5 and len(inputs) == 1 and inputs[0] in tree
            for pin, nets in pins.items():
                if netlist.is_output(master, pin):
                    for n in nets:
                        level[n] = (0.0 if branch else step) + max((level[i] for i in inputs), default=0.0)
                        if branch:
                            tree.add(n)
            stack.pop()
    return level


def register_key(name):
    return "register " + name


def simulate(netlist, compiled):
    """Values of every net, with registers, memory outputs and inputs free."""
    values = {}
    for net in netlist.inputs:
        values[net] = CONSTANT_INPUTS.get(net, pattern("input " + net)) & MASK if net not in CONSTANT_INPUTS else 0
    for name, (master, pins) in netlist.cells.items():
        if netlist.is_register(name):
            for net in pins.get("QN", []):
                values[net] = pattern(register_key(name))
        elif netlist.is_macro(name):
            for pin, nets in pins.items():
                if netlist.is_output(master, pin):
                    for bit, net in enumerate(nets):
                        values[net] = pattern(f"macro {name}.{pin}[{bit}]")
        elif master.startswith("TIEHI"):
            values[pins["H"][0]] = MASK
        elif master.startswith("TIELO"):
            values[pins["L"][0]] = 0
        elif CLOCK_GATE.match(master):
            values[pins["GCLK"][0]] = 0

    def value(net):
        constant = re.match(r"^1'b([01])$", net)
        if constant:
            values[net] = MASK if constant.group(1) == "1" else 0
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in netlist.driver:
                values[current] = 0
                stack.pop()
                continue
            cell, out_pin, bit = netlist.driver[current]
            master, pins = netlist.cells[cell]
            missing = [n for pin, nets in pins.items() if not netlist.is_output(master, pin)
                       for n in nets if n not in values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {pin: values[nets[0]] for pin, nets in pins.items()
                      if not netlist.is_output(master, pin) and nets}
            for pin, nets in pins.items():
                if netlist.is_output(master, pin) and nets:
                    values[nets[0]] = compiled[master][pin](inputs)
            stack.pop()
        return values[net]

    for net in list(netlist.driver):
        value(net)
    for net in netlist.loads:
        value(net)
    return values


# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

def sinks(netlist):
    """Every data input of a register, memory or output port, by a name that
    both netlists share."""
    found = {}
    for name, (master, pins) in netlist.cells.items():
        if netlist.is_register(name):
            found[(name, "D", 0)] = pins["D"][0]
        elif netlist.is_macro(name):
            for pin, nets in pins.items():
                if not netlist.is_output(master, pin) and pin not in ("clk", "CLK"):
                    for bit, net in enumerate(nets):
                        found[(name, pin, bit)] = net
        elif CLOCK_GATE.match(master):
            found[(name, "ENA", 0)] = pins["ENA"][0]
    # The scan outputs follow the chains, which the layout stitches.
    for port in netlist.outputs:
        if not port.startswith("scan_out"):
            found[("port", port, 0)] = netlist.aliases.get(port, port)
    return found


def evaluate(netlist, compiled, cell, values):
    """The output values of one cell from the values of its inputs."""
    master, pins = netlist.cells[cell]
    if netlist.is_register(cell) or netlist.is_macro(cell) or master.startswith("TIE") or CLOCK_GATE.match(master):
        return {}
    inputs = {pin: values.get(nets[0], 0) for pin, nets in pins.items()
              if not netlist.is_output(master, pin) and nets}
    return {nets[0]: compiled[master][pin](inputs) for pin, nets in pins.items()
            if netlist.is_output(master, pin) and nets}


def propagate(netlist, compiled, values, changes):
    """Values after the given nets take new values, as an overlay."""
    overlay = dict(changes)
    view = _View(values, overlay)
    queue = list(changes)
    while queue:
        net = queue.pop()
        for cell, pin, bit in netlist.loads.get(net, []):
            for out, value in evaluate(netlist, compiled, cell, view).items():
                if view.get(out) != value:
                    overlay[out] = value
                    queue.append(out)
    return overlay


class _View(dict):
    """Overlay values on top of the base values without copying them."""

    def __init__(self, base, overlay):
        super().__init__()
        self.base_values = base
        self.overlay = overlay

    def get(self, key, default=None):
        if key in self.overlay:
            return self.overlay[key]
        return self.base_values.get(key, default)


# Trials of one round run in forked workers, which see the round's state as
# the parent held it when the pool started.
_TRIAL = None


def _run_trial(item):
    return _TRIAL(item)


_RECTIFY = None


def _run_rectify(net):
    return _RECTIFY(net)


# A base net may also be mended in place, by one gate between it and its
# loads that combines it with a net of the base or of the changed netlist.
# This is how a changed condition that the synthesis merged into other
# logic (a stall that a new mode bit now lifts) is found. Rectification is
# judged on this many nets that reach the most differing sinks.
RECTIFY_NETS = 32
GATE_FORMS = {
    "x": 0,
    "~x": 1,
    "v&x": 1,
    "v|x": 1,
    "v&~x": 2,
    "v|~x": 2,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed base netlist")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[], help="MASTER:PIN,PIN outputs of a macro")
    parser.add_argument("--prefix", required=True, help="name prefix of added cells and nets")
    parser.add_argument("--out", required=True, help="edits as a Tcl file")
    parser.add_argument("--repeat-period", type=int, action="append", default=[],
                        help="field width of a bus whose fields the change compares")
    parser.add_argument("--jobs", type=int, default=1, help="worker processes for the trials of a round")
    parser.add_argument("--carry-runs", action="store_true",
                        help="add a part of patterns with runs of equal bits from bit 0 of each bus")
    parser.add_argument("--rectify", action="store_true",
                        help="also mend base nets in place by one gate (see RECTIFY_NETS)")
    parser.add_argument("--input-level", action="append", default=[], metavar="PORT=LEVEL",
                        help="logic level at which a late input arrives")
    parser.add_argument("--slow-levels", action="store_true",
                        help="count adders, majority gates and exclusive ORs as two levels")
    args = parser.parse_args()

    global WIDTH, MASK, CARRY_RUNS
    if args.carry_runs:
        CARRY_RUNS = True
        WIDTH = 5 * PART
        MASK = (1 << WIDTH) - 1

    if args.repeat_period:
        REPEAT_PERIODS[:] = args.repeat_period
    global SLOW_LEVELS
    SLOW_LEVELS = args.slow_levels
    for entry in args.input_level:
        port, level = entry.split("=")
        INPUT_LEVELS[port] = float(level)
    functions = read_functions(args.liberty)
    compiled = {master: {pin: compile_function(text) for pin, text in outputs.items()}
                for master, outputs in functions.items()}
    macro_outputs = {}
    for entry in args.macro:
        master, pins = entry.split(":")
        macro_outputs[master] = set(pins.split(","))

    base = Netlist(args.base, functions, macro_outputs)
    changed = Netlist(args.changed, functions, macro_outputs)
    values = simulate(base, compiled)
    changed_values = simulate(changed, compiled)
    base_level = depths(base)
    changed_level = depths(changed)

    new_registers = [name for name in changed.cells if changed.is_register(name) and name not in base.cells]
    targets = {}
    sink_nets = {}
    changed_sinks = sinks(changed)
    for key, net in changed_sinks.items():
        if key[0] in new_registers:
            continue
        targets[key] = changed_values[net]
    for key, net in sinks(base).items():
        sink_nets[key] = net
    for key in targets:
        if key not in sink_nets:
            sys.exit(f"sink {key} of the changed netlist is not in the base")

    def wrong_sinks(view):
        return {key for key, target in targets.items() if view.get(sink_nets[key]) != target}

    # ------------------------------------------------------------------
    # Added logic, built from the changed netlist on base nets
    # ------------------------------------------------------------------

    added = {}
    made = {}
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return f"{args.prefix}_{kind}_{counter[0]}"

    # Base nets by value. A driven net goes ahead of an input port of the
    # same value, so that new logic takes a buffered copy of an input (the
    # reset's tree) and adds no load to the port, which the top times against
    # the slice's view. Among equal nets the earliest in logic levels comes
    # first; realize then picks among them by neighbourhood (see choose).
    def rank(net):
        return (net in base.inputs, base_level.get(net, 0.0), net)

    def by_value_table():
        table = {}
        equal[0] = {}
        for net, value in values.items():
            if (net in base.driver or net in base.inputs) and net not in CONSTANT_INPUTS:
                equal[0].setdefault(value, []).append(net)
        for value, nets in equal[0].items():
            nets.sort(key=rank)
            table[value] = nets[0]
        return table

    equal = [{}]

    # Cells near the logic that a round changes: the loads of the replaced
    # net and their loads, or a rebuilt sink's cell and the two levels of
    # cells ahead of it. Of several equal base nets, new logic reads the one
    # that feeds most of these cells, a sibling of the logic that it joins,
    # rather than the first of a buffer tree that is placed elsewhere.
    context = set()

    def near_cells(net, sink_cell=None):
        cells = set()
        if sink_cell is not None:
            cells.add(sink_cell)
            frontier = [net]
            for _ in range(2):
                ahead = []
                for current in frontier:
                    driver = base.driver.get(current)
                    if driver is None or base.is_register(driver[0]) or base.is_macro(driver[0]):
                        continue
                    cells.add(driver[0])
                    master, pins = base.cells[driver[0]]
                    ahead.extend(n for pin, nets in pins.items() if not base.is_output(master, pin) for n in nets)
                frontier = ahead
            return cells
        frontier = [net]
        for _ in range(2):
            ahead = []
            for current in frontier:
                for cell, pin, bit in base.loads.get(current, []):
                    cells.add(cell)
                    if base.is_register(cell) or base.is_macro(cell):
                        continue
                    master, pins = base.cells[cell]
                    ahead.extend(n for out, nets in pins.items() if base.is_output(master, out) for n in nets)
            frontier = ahead
        return cells

    def choose(value, net=None):
        """The base net of this value that new logic for net should read."""
        found = [n for n in equal[0].get(value, []) if n not in forbidden]
        if net is not None and changed.driver.get(net) is not None:
            found = [n for n in found if usable(net, n)]
        if not found:
            return None
        driven = [n for n in found if n not in base.inputs] or found
        return max(driven, key=lambda n: (sum(1 for cell, pin, bit in base.loads.get(n, []) if cell in context),
                                          -base_level.get(n, 0.0), [-ord(c) for c in n]))

    # A base net stands in for a net of the changed netlist only if it is
    # not later in logic levels, so that the added logic keeps the changed
    # netlist's depth.
    def usable(net, base_net):
        return base_level.get(base_net, 0.0) <= changed_level.get(net, 0.0) + LEVEL_SLACK

    table = [by_value_table()]

    def add_cell(name, master, connections):
        added[name] = (master, connections)
        base.cells[name] = (master, {pin: [net] for pin, net in connections.items() if isinstance(net, str)})
        for pin, net in connections.items():
            if not isinstance(net, str):
                continue
            if base.is_output(master, pin):
                base.driver[net] = (name, pin, 0)
            else:
                base.loads.setdefault(net, []).append((name, pin, 0))

    # Nets that the substitution of a round is about to change: the replaced
    # net and its combinational fan-out. Logic built in that round must not
    # read them, or the moved loads would close a loop through it.
    forbidden = set()

    def downstream(net):
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for cell, pin, bit in base.loads.get(current, []):
                if base.is_register(cell) or base.is_macro(cell):
                    continue
                master, pins = base.cells[cell]
                for out_pin, nets in pins.items():
                    if base.is_output(master, out_pin):
                        stack.extend(nets)
        return seen

    def realize(net):
        """A net of the edited base that carries the changed netlist's net."""
        if net in made and made[net] not in forbidden:
            return made[net]
        value = changed_values[net]
        driver = changed.driver.get(net)
        # A net that stays constant over every pattern takes a tie cell,
        # never a base net that only seldom switches.
        if value in (0, MASK):
            out = new_name("net")
            master = "TIEHIx1_ASAP7_75t_R" if value else "TIELOx1_ASAP7_75t_R"
            add_cell(new_name("cell"), master, {("H" if value else "L"): out})
            values[out] = value
            made[net] = out
            return out
        same = choose(value, net)
        if same is not None:
            made[net] = same
            return made[net]
        inverse = ~value & MASK
        opposite = choose(inverse, net)
        if opposite is not None and (driver is None or not changed.cells[driver[0]][0].startswith("INV")):
            out = new_name("net")
            add_cell(new_name("cell"), "INVx1_ASAP7_75t_R", {"A": opposite, "Y": out})
            values[out] = value
            made[net] = out
            return out
        if driver is None:
            sys.exit(f"net {net} of the changed netlist has no driver and no match in the base")
        cell, out_pin, bit = driver
        master, pins = changed.cells[cell]
        out = new_name("net")
        made[net] = out
        values[out] = value
        if cell in new_registers:
            add_cell(cell, master, {"QN": out})
            data = realize(pins["D"][0])
            base.cells[cell][1]["D"] = [data]
            base.loads.setdefault(data, []).append((cell, "D", 0))
            added[cell][1]["D"] = data
            shared = [load for load, pin, _ in changed.loads.get(pins["CLK"][0], [])
                      if pin == "CLK" and load in base.cells and load not in added and base.is_register(load)]
            if not shared:
                sys.exit(f"no base register shares the clock of {cell}")
            added[cell][1]["CLK"] = base.cells[shared[0]][1]["CLK"][0]
            added[cell][1]["near"] = shared[0]
            return out
        connections = {}
        for pin, nets in pins.items():
            if changed.is_output(master, pin):
                if pin == out_pin:
                    connections[pin] = out
            else:
                connections[pin] = realize(nets[0])
        add_cell(new_name("cell"), master, connections)
        return out

    def move_loads(net, new_net, only=None):
        moved_here = []
        for load in list(base.loads.get(net, [])):
            if only is not None and load not in only:
                continue
            base.loads[net].remove(load)
            base.loads.setdefault(new_net, []).append(load)
            cell, pin, bit = load
            base.cells[cell][1][pin][bit] = new_net
            if cell in added:
                added[cell][1][pin] = new_net
            else:
                moved.append((cell, pin, bit, new_net))
            moved_here.append(load)
        return moved_here

    moved = []
    wrong = wrong_sinks(_View(values, {}))
    print(f"eco: {len(targets)} sinks, {len(wrong)} differ from the changed netlist")

    # ------------------------------------------------------------------
    # Substitutions at the earliest differing nets
    # ------------------------------------------------------------------

    # A base net that the fan-in of a differing sink holds is replaced by a
    # net of the changed netlist whose values lie nearest to it, where that
    # mends sinks and breaks none.
    def fan_in(nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = base.driver.get(net)
            if driver is None:
                continue
            cell = driver[0]
            master, pins = base.cells[cell]
            if base.is_register(cell) or base.is_macro(cell):
                continue
            for pin, nets2 in pins.items():
                if not base.is_output(master, pin):
                    stack.extend(nets2)
        return seen

    def cost(net, seen):
        """Cells that building a net of the changed netlist would add."""
        value = changed_values.get(net)
        if net in seen or net in made or (value in table[0] and usable(net, table[0][value])):
            return 0
        seen.add(net)
        driver = changed.driver.get(net)
        if driver is None or driver[0] in new_registers:
            return 1
        master, pins = changed.cells[driver[0]]
        return 1 + sum(cost(n, seen) for pin, nets in pins.items()
                       if not changed.is_output(master, pin) for n in nets)

    new_nets = [net for net, value in changed_values.items()
                if net in changed.driver and value not in table[0] and (~value & MASK) not in table[0]]
    sinks_at = {}
    for key in targets:
        sinks_at.setdefault(sink_nets[key], []).append(key)

    def form_value(form, v, x):
        return {"x": x, "~x": ~x & MASK, "v&x": v & x, "v|x": v | x,
                "v&~x": v & ~x & MASK, "v|~x": (v | ~x) & MASK}[form]

    # The values that a net must take for every sink behind it to stay
    # right and for as many wrong ones as possible to come right: it must be
    # 1 in need_one, 0 in need_zero, and is free elsewhere. The cheapest
    # offer that fits, alone or with the net itself, is the mend.
    def step_of(master):
        if re.match(r"^(BUF|INV|HB|CKINV|CKBUF)", master):
            return 0.5
        return 2.0 if SLOW_LEVELS and SLOW_CELL.match(master) else 1.0

    def height(net, memo):
        """Logic levels from a net to the registers, memories and ports it feeds."""
        if net in memo:
            return memo[net]
        memo[net] = 0.0
        deepest = 0.0
        for cell, pin, bit in base.loads.get(net, []):
            master, pins = base.cells[cell]
            if base.is_register(cell) or base.is_macro(cell) or CLOCK_GATE.match(master):
                continue
            for out_pin, nets in pins.items():
                if base.is_output(master, out_pin):
                    for out in nets:
                        deepest = max(deepest, step_of(master) + height(out, memo))
        memo[net] = deepest
        return deepest

    # A mend may make the paths through the net no deeper than they are, or
    # than the changed netlist makes the sinks that it feeds, by more than
    # LEVEL_SLACK.
    def deep_enough(net, form, kind, name, keys):
        below = height(net, {})
        through = base_level.get(net, 0.0) + below
        limit = max([through] + [changed_level.get(changed_sinks[key], 0.0) for key in keys if key in changed_sinks])
        x_level = base_level.get(name, 0.0) if kind == "base" else changed_level.get(name, 0.0)
        inverted = 0.5 if "~" in form else 0.0
        if form in ("x", "~x"):
            depth = x_level + inverted + below
        else:
            depth = max(base_level.get(net, 0.0), x_level + inverted) + 1.0 + below
        return depth <= limit + LEVEL_SLACK

    def rectify(net):
        zero = propagate(base, compiled, values, {net: 0})
        one = propagate(base, compiled, values, {net: MASK})
        view_zero = _View(values, zero)
        view_one = _View(values, one)
        keep_zero = keep_one = MASK
        open_keys = []
        for touched in sorted(set(zero) | set(one)):
            for key in sinks_at.get(touched, []):
                right_zero = ~(view_zero.get(touched) ^ targets[key]) & MASK
                right_one = ~(view_one.get(touched) ^ targets[key]) & MASK
                if key in wrong:
                    open_keys.append((key, right_zero, right_one))
                else:
                    keep_zero &= right_zero
                    keep_one &= right_one
        mended = 0
        behind = [key for key, _, _ in open_keys]
        for touched in set(zero) | set(one):
            behind.extend(sinks_at.get(touched, []))
        for key, right_zero, right_one in sorted(open_keys):
            if (right_zero | right_one) != MASK:
                continue
            if ((keep_zero & right_zero) | (keep_one & right_one)) == MASK:
                keep_zero &= right_zero
                keep_one &= right_one
                mended += 1
        if not mended:
            return None
        need_one = keep_one & ~keep_zero
        need_zero = keep_zero & ~keep_one
        window = (1 << 4096) - 1
        low_one = need_one & window
        low_zero = need_zero & window
        v = values[net]
        low_v = v & window
        below = downstream(net)
        for price, kind, name, x in offers:
            if kind == "base" and name in below:
                continue
            low_x = x & window
            for form, gates in GATE_FORMS.items():
                low_f = form_value(form, low_v, low_x) & window
                if (low_f & low_one) != low_one or low_f & low_zero:
                    continue
                f = form_value(form, v, x)
                if (f & need_one) == need_one and not f & need_zero \
                        and deep_enough(net, form, kind, name, behind):
                    return mended, price + gates, form, kind, name
        return None

    def mend_in_place(net, form, kind, name):
        """Put the gate of a rectification between net and its loads."""
        forbidden.clear()
        forbidden.update(downstream(net))
        context.clear()
        context.update(near_cells(net))
        if kind == "base":
            x_net = name
            x_value = values[name]
        else:
            x_net = realize(name)
            x_value = changed_values[name]
        forbidden.clear()
        if form in ("~x", "v&~x", "v|~x"):
            inverse = ~x_value & MASK
            found = [n for n in equal[0].get(inverse, []) if n not in downstream(net)]
            if found and kind == "base":
                x_net = found[0]
            else:
                out = new_name("net")
                add_cell(new_name("cell"), "INVx1_ASAP7_75t_R", {"A": x_net, "Y": out})
                values[out] = inverse
                x_net = out
            x_value = inverse
            form = form.replace("~", "")
        loads = list(base.loads.get(net, []))
        value = form_value(form, values[net], x_value)
        if form == "x":
            built = x_net
        else:
            built = new_name("net")
            master = "AND2x2_ASAP7_75t_R" if "&" in form else "OR2x2_ASAP7_75t_R"
            add_cell(new_name("cell"), master, {"A": net, "B": x_net, "Y": built})
        for load in move_loads(net, built, only=loads):
            if load in sink_nets:
                sinks_at[sink_nets[load]].remove(load)
                sink_nets[load] = built
                sinks_at.setdefault(built, []).append(load)
        values.update(propagate(base, compiled, values, {built: value}))
        return built

    rounds = 0
    while wrong and rounds < 400:
        rounds += 1
        # In name order, so that ties in the ranking below fall the same way
        # in every run, whatever order a set of names takes in this process.
        candidates = sorted(net for net in fan_in(sink_nets[key] for key in wrong)
                            if net in base.driver and not base.is_register(base.driver[net][0])
                            and not base.is_macro(base.driver[net][0]))
        priced = sorted((cost(net, set()), net) for net in new_nets)

        # The trials are batched in price order and judged in that order,
        # so the pick is the same for any number of workers.
        def trial(item):
            new, net = item
            overlay = propagate(base, compiled, values, {net: changed_values[new]})
            view = _View(values, overlay)
            now_wrong = {key for key in targets
                         if sink_nets[key] in overlay and view.get(sink_nets[key]) != targets[key]}
            was_wrong = {key for key in wrong if sink_nets[key] in overlay}
            fixed = was_wrong - now_wrong
            broken = now_wrong - was_wrong
            return len(fixed) if fixed and not broken else 0

        if args.rectify:
            base_level.clear()
            base_level.update(depths(base))
        reach = {}
        for key in sorted(wrong) if args.rectify else []:
            for net in fan_in([sink_nets[key]]):
                if net in base.driver and not base.is_macro(base.driver[net][0]):
                    reach[net] = reach.get(net, 0) + 1
        points = sorted(reach, key=lambda net: (-reach[net], net))[:RECTIFY_NETS]
        offers = sorted([(0, "base", net, value) for value, net in table[0].items()]
                        + [(price, "changed", new, changed_values[new]) for price, new in priced],
                        key=lambda offer: (offer[0], offer[1], offer[2]))

        global _TRIAL, _RECTIFY
        _TRIAL = trial
        _RECTIFY = rectify
        pool = multiprocessing.get_context("fork").Pool(args.jobs) if args.jobs > 1 else None
        best = None
        position = 0
        stop = False
        while position < len(priced) and not stop:
            batch = priced[position:position + 2 * max(args.jobs, 1)]
            position += len(batch)
            items = []
            for price, new in batch:
                target = changed_values[new]
                ranked = sorted(candidates, key=lambda net: (values[net] ^ target).bit_count())[:3]
                for net in ranked:
                    if (values[net] ^ target).bit_count() <= WIDTH // 4:
                        items.append((price, new, net))
            work = [(new, net) for _, new, net in items]
            results = pool.map(_run_trial, work) if pool else [trial(item) for item in work]
            for (price, new, net), count in zip(items, results):
                if best is not None and price > 2 * best[4] + 2:
                    stop = True
                    break
                if count:
                    score = count / (1 + price)
                    if best is None or score > best[0]:
                        best = (score, net, new, None, price, count)
        mends = pool.map(_run_rectify, points) if pool else [rectify(net) for net in points]
        mend = None
        for net, found in zip(points, mends):
            if found is None:
                continue
            count, price, form, kind, name = found
            score = count / (1 + price)
            if (best is None or score > best[0]) and (mend is None or score > mend[0]):
                mend = (score, net, form, kind, name, price, count)
        if pool:
            pool.close()
            pool.join()
        if mend is not None:
            score, net, form, kind, name, price, count = mend
            before = wrong
            built = mend_in_place(net, form, kind, name)
            table[0] = by_value_table()
            new_nets = [n for n in new_nets if changed_values[n] not in table[0]]
            wrong = wrong_sinks(_View(values, {}))
            if wrong - before:
                sys.exit(f"eco: mending {net} in place broke {len(wrong - before)} sinks")
            print(f"eco: round {rounds}: {net} takes {form} of {kind} net {name} as {built}, "
                  f"{len(before) - len(wrong)} sinks mended, {len(wrong)} left, "
                  f"{len(added)} cells added so far", flush=True)
            continue
        if best is None:
            break
        score, net, new, _, price, count = best
        overlay = propagate(base, compiled, values, {net: changed_values[new]})
        forbidden.clear()
        forbidden.update(downstream(net))
        context.clear()
        context.update(near_cells(net))
        built = realize(new)
        forbidden.clear()
        move_loads(net, built)
        values.update(overlay)
        values[built] = changed_values[new]
        table[0] = by_value_table()
        new_nets = [n for n in new_nets if changed_values[n] not in table[0]]
        wrong = wrong_sinks(_View(values, {}))
        print(f"eco: round {rounds}: {net} takes {new}, {count} sinks mended, {len(wrong)} left, "
              f"{len(added)} cells added so far", flush=True)

    # Sinks that no substitution mends take the changed netlist's logic
    for key in sorted(wrong):
        cell, pin, bit = key
        context.clear()
        if cell != "port":
            context.update(near_cells(sink_nets[key], cell))
        built = realize(changed.aliases.get(pin, pin) if cell == "port" else changed.cells[cell][1][pin][bit])
        if cell == "port":
            moved.append(("port", pin, 0, built))
        else:
            move_loads(sink_nets[key], built, only=[key])
        print(f"eco: {key} rebuilt from the changed netlist")

    # Base cells whose outputs drive nothing after the edits
    removed = []
    changed_any = True
    while changed_any:
        changed_any = False
        for cell, (master, pins) in list(base.cells.items()):
            if cell in added or cell in removed or base.is_register(cell) or base.is_macro(cell) \
                    or CLOCK_GATE.match(master) or master.startswith("TIE"):
                continue
            outputs = [net for pin, nets in pins.items() if base.is_output(master, pin) for net in nets]
            if outputs and all(not base.loads.get(net) and net not in base.outputs
                               and net not in base.aliases.values() for net in outputs):
                removed.append(cell)
                for pin, nets in pins.items():
                    if not base.is_output(master, pin):
                        for net in nets:
                            base.loads[net] = [load for load in base.loads.get(net, []) if load[0] != cell]
                changed_any = True

    lines = [f"# Generated by flow/eco_netlist.py from {Path(args.base).name} and {Path(args.changed).name}; do not edit.",
             f"# {len(added)} cells added, {len(moved)} pins moved"]
    for name, (master, connections) in sorted(added.items()):
        pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()) if pin != "near")
        lines.append(f"eco_add {{{name}}} {master} {{{pins}}} {{{connections.get('near', '')}}}")
    for cell, pin, bit, net in moved:
        if cell == "port":
            lines.append(f"eco_port {{{pin}}} {{{net}}}")
        else:
            width = len(base.cells[cell][1][pin])
            name = f"{pin}[{width - 1 - bit}]" if width > 1 else pin
            lines.append(f"eco_move {{{cell}}} {{{name}}} {{{net}}}")
    # Gates that the change leaves without loads stay in place as spare
    # gates, so the start's placement is kept whole.
    lines.append(f"# {len(removed)} gates left without loads stay as spares")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"eco: {len(added)} cells added ({len([c for c in added if c in new_registers])} registers), "
          f"{len(moved)} pins moved, {len(removed)} gates left without loads")


if __name__ == "__main__":
    main()
