#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py -- placed layouts against floorplan and scan targets
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

# Outline, utilization and layers
UTILIZATION_TARGET = 0.46
UTILIZATION_TOLERANCE = 0.02

# Placed cells grow by this factor to the routed slice, with the tree, the
# hold buffers and the routed repairs (4,615 um2 placed and 5,206 um2 routed
# in run R22).
ROUTE_GROWTH = 1.13

SLICE_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"
SUPPLY_TOP_LAYER = "M9"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# DEF names of the orientations that ASAP7 macros may take
MACRO_ORIENTATIONS = {"N", "S", "FN", "FS"}

SCAN_CELL = re.compile(r"^SDFH")
SCAN_END_DISTANCE = 20.0
PASS_CELL = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2).strip("{}")
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES) \d+ ;(.*?)^END \1",
                             text, re.S | re.M):
        sections[match.group(1)] = [item.strip() for item in match.group(2).split(";") if item.strip()]
    return sections


class Layout:
    def __init__(self, path, sizes):
        text = Path(path).read_text()
        self.path = path
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(value) / self.dbu for value in
               re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = die
        sections = def_sections(text)

        self.components = {}
        for item in sections.get("COMPONENTS", []):
            words = item.split()
            name, master = words[1], words[2]
            match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", item)
            if not match:
                self.components[name] = {"master": master, "placed": False}
                continue
            x, y = float(match.group(2)) / self.dbu, float(match.group(3)) / self.dbu
            orient = match.group(4)
            width, height = sizes.get(master, (0.0, 0.0))
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.components[name] = {"master": master, "placed": True, "orient": orient,
                                     "box": (x, y, x + width, y + height), "status": match.group(1)}

        self.pins = {}
        for item in sections.get("PINS", []):
            words = item.split()
            name = words[1]
            if "+ SPECIAL" in item:
                continue
            layer = re.search(r"\+ LAYER (\S+)", item)
            place = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \)", item)
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "at": (float(place.group(2)) / self.dbu, float(place.group(3)) / self.dbu) if place else None,
            }

        self.special_layers = set()
        for item in sections.get("SPECIALNETS", []):
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", item))

        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) \S+ ;", text, re.M):
            x, y = float(match.group(1)) / self.dbu, float(match.group(2)) / self.dbu
            width = int(match.group(3)) * float(match.group(4)) / self.dbu
            self.rows.append((x, y, x + width, y + 0.27))

        self.blockages = []
        for item in sections.get("BLOCKAGES", []):
            self.blockages.append(item)

        self.nets = {}
        self.pin_net = {}
        for item in sections.get("NETS", []):
            words = item.split()
            name = words[1]
            terms = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
            self.nets[name] = terms
            for term in terms:
                self.pin_net[term] = name


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def item(self, level, name, passed, detail):
        status = "PASS" if passed else "FAIL"
        print(f"{status}  {level:5}  {name:24} {detail}")
        if not passed:
            self.failures += 1


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def macro_names(layout, classes):
    return [name for name, component in layout.components.items()
            if classes.get(component["master"], "").startswith("BLOCK")]


def check_utilization(report, level, layout, classes, settings):
    margin = settings["slice_core_margin"]
    core_area = (layout.die[2] - layout.die[0] - 2 * margin) * (layout.die[3] - layout.die[1] - 2 * margin)
    macro_area = 0.0
    cell_area = 0.0
    tap_area = 0.0
    for component in layout.components.values():
        if not component["placed"]:
            continue
        box = component["box"]
        area = (box[2] - box[0]) * (box[3] - box[1])
        kind = classes.get(component["master"], "")
        if kind.startswith("BLOCK"):
            macro_area += area
        elif "WELLTAP" in kind or component["master"].startswith("TAPCELL"):
            tap_area += area
        else:
            cell_area += area
    placed = (macro_area + cell_area + tap_area) / core_area
    projected = (macro_area + tap_area + cell_area * ROUTE_GROWTH) / core_area
    report.item(level, "utilization", abs(projected - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                f"placed {100 * placed:.1f}%, projected to routing {100 * projected:.1f}% "
                f"(target {100 * UTILIZATION_TARGET:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}), "
                f"core {core_area:.0f} um2")


def check_placement(report, level, layout, classes, halo, margin):
    unplaced = [name for name, component in layout.components.items() if not component["placed"]]
    report.item(level, "placed", not unplaced, f"{len(unplaced)} unplaced instances"
                + (f", such as {unplaced[0]}" if unplaced else ""))

    core = (layout.die[0] + margin, layout.die[1] + margin, layout.die[2] - margin, layout.die[3] - margin)
    macros = macro_names(layout, classes)
    outside = [name for name in macros if not (
        layout.components[name]["box"][0] >= core[0] - 1e-3 and layout.components[name]["box"][1] >= core[1] - 1e-3
        and layout.components[name]["box"][2] <= core[2] + 1e-3 and layout.components[name]["box"][3] <= core[3] + 1e-3)]
    report.item(level, "macros in core", not outside, f"{len(macros)} macros, {len(outside)} outside the core")

    clashes = []
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if overlaps(layout.components[first]["box"], layout.components[second]["box"]):
                clashes.append(f"{first}/{second}")
    report.item(level, "macro overlaps", not clashes, f"{len(clashes)} overlapping pairs"
                + (f", such as {clashes[0]}" if clashes else ""))

    # The keep-out is the band around each macro that holds no row, so that
    # no cell can be legalized into it. Global placement is not yet legal and
    # may still leave cells over a macro, which are only counted here.
    intrusions = []
    for row in layout.rows:
        for name in macros:
            if overlaps(row, grow(layout.components[name]["box"], halo - 1e-3)):
                intrusions.append(name)
    covered = 0
    for name, component in layout.components.items():
        if component["placed"] and name not in macros:
            box = component["box"]
            center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            for macro in macros:
                macro_box = layout.components[macro]["box"]
                if macro_box[0] < center[0] < macro_box[2] and macro_box[1] < center[1] < macro_box[3]:
                    covered += 1
                    break
    report.item(level, "keep-outs", not intrusions and bool(layout.rows),
                f"{len(intrusions)} rows inside the {halo} um keep-out of a macro"
                + (f", such as at {intrusions[0]}" if intrusions else "")
                + f"; {covered} unlegalized cells over macros")


def check_orientations(report, level, layout, expected):
    wrong = []
    for name, orient in expected.items():
        actual = layout.components[name]["orient"]
        if actual not in MACRO_ORIENTATIONS or actual != orient:
            wrong.append(f"{name} {actual} (planned {orient})")
    report.item(level, "macro orientation", not wrong, f"{len(expected)} macros"
                + (f", {len(wrong)} wrong such as {wrong[0]}" if wrong else ", all as planned"))


def check_pin_sides(report, level, layout, rules):
    misplaced = []
    for name, pin in layout.pins.items():
        for pattern, side, limit in rules:
            if re.match(pattern, name):
                if pin["at"] is None:
                    misplaced.append(f"{name} unplaced")
                    break
                x, y = pin["at"]
                tolerance = 1.0
                on_side = {
                    "north": abs(y - layout.die[3]) < tolerance,
                    "south": abs(y - layout.die[1]) < tolerance,
                    "west": abs(x - layout.die[0]) < tolerance,
                    "east": abs(x - layout.die[2]) < tolerance,
                }[side]
                if not on_side or (limit is not None and x > limit):
                    misplaced.append(f"{name} at ({x:.1f}, {y:.1f})")
                break
        else:
            misplaced.append(f"{name} has no side")
    report.item(level, "pin sides", not misplaced, f"{len(layout.pins)} pins"
                + (f", {len(misplaced)} misplaced such as {misplaced[0]}" if misplaced else ", all on their edges"))


def check_layers(report, level, layout, signal_top, supply_top, settings_top):
    limit = LAYERS.index(signal_top)
    high = sorted({pin["layer"] for pin in layout.pins.values()
                   if pin["layer"] in LAYERS and LAYERS.index(pin["layer"]) > limit})
    report.item(level, "signal layers", not high and settings_top == signal_top,
                f"routing to {settings_top} in the settings (required {signal_top})"
                + (f", pins on {', '.join(high)}" if high else ""))
    supply_limit = LAYERS.index(supply_top)
    high = sorted(layer for layer in layout.special_layers
                  if layer in LAYERS and LAYERS.index(layer) > supply_limit)
    report.item(level, "supply layers", not high,
                f"grid on {', '.join(sorted(layout.special_layers & set(LAYERS)))} (up to {supply_top})")


def next_scan_stops(layout, net, stops, depth=0):
    found = []
    for instance, pin in layout.nets.get(net, []):
        if (instance, pin) in stops:
            found.append((instance, pin))
            continue
        component = layout.components.get(instance)
        if component is None:
            continue
        if pin == "SI" and SCAN_CELL.match(component["master"]):
            found.append((instance, pin))
        elif pin == "A" and PASS_CELL.match(component["master"]) and depth < 16:
            output = layout.pin_net.get((instance, "Y"))
            if output:
                found.extend(next_scan_stops(layout, output, stops, depth + 1))
    return found


def check_scan(report, level, layout, chains, block_master=None, end_distance=None):
    flops = {name for name, component in layout.components.items() if SCAN_CELL.match(component["master"])}
    plain = [name for name, component in layout.components.items()
             if re.match(r"^(DFF|DHL|DLL)", component["master"])]
    report.item(level, "scan flops", not plain, f"{len(flops)} scan flops, {len(plain)} flops without scan")

    blocks = sorted((name for name, component in layout.components.items()
                     if block_master and component["master"] == block_master),
                    key=lambda name: layout.components[name]["box"][0])
    seen = set()
    faults = []
    lengths = []
    ends = []
    ahead = 0
    for chain in range(chains):
        port_in = ("PIN", f"scan_in[{chain}]")
        port_out = ("PIN", f"scan_out[{chain}]")
        stops = {port_out}
        for block in blocks:
            stops.add((block, f"scan_in[{chain}]"))
        net = layout.pin_net.get(port_in)
        length = 0
        first = last = None
        blocks_left = len(blocks)
        before_blocks = 0
        while True:
            if net is None:
                faults.append(f"chain {chain} is open after {length} flops")
                break
            found = next_scan_stops(layout, net, stops)
            if len(found) != 1:
                faults.append(f"chain {chain} has {len(found)} successors after {length} flops")
                break
            instance, pin = found[0]
            if (instance, pin) == port_out:
                break
            if instance in blocks:
                blocks_left -= 1
                net = layout.pin_net.get((instance, f"scan_out[{chain}]"))
                continue
            if instance in seen:
                faults.append(f"chain {chain} meets {instance} twice")
                break
            seen.add(instance)
            length += 1
            if blocks_left:
                before_blocks += 1
            first = first or instance
            last = instance
            net = layout.pin_net.get((instance, "QN"))
        lengths.append(length)
        ends.append((chain, first, last))
        if blocks_left < len(blocks):
            ahead += before_blocks
    missing = flops - seen
    report.item(level, "scan chains", not faults and not missing,
                f"{chains} chains of {min(lengths)} to {max(lengths)} flops, {len(missing)} flops on no chain"
                + (f", {faults[0]}" if faults else ""))

    # The slices' scan inputs keep the RTL's nets, so no flop of this level
    # may stand ahead of the last block on a chain.
    if blocks:
        report.item(level, "scan order", ahead == 0,
                    f"{ahead} flops of this level ahead of the last block on the chains")

    # Each chain starts and ends at a flop next to its pins.
    if end_distance is not None:
        far = []
        for chain, first, last in ends:
            for instance, port in ((first, f"scan_in[{chain}]"), (last, f"scan_out[{chain}]")):
                box = layout.components[instance]["box"] if instance else None
                pin = layout.pins.get(port, {}).get("at")
                if box is None or pin is None:
                    far.append(f"{port} has no flop or no place")
                    continue
                distance = (abs((box[0] + box[2]) / 2 - pin[0]) + abs((box[1] + box[3]) / 2 - pin[1]))
                if distance > end_distance:
                    far.append(f"{instance} {distance:.1f} um from {port}")
        report.item(level, "scan chain ends", not far,
                    f"first and last flop of every chain within {end_distance:g} um of its pins"
                    + (f"; {len(far)} not, such as {far[0]}" if far else ""))

    enables = {layout.pin_net.get((name, "SE")) for name in flops}
    root = layout.pin_net.get(("PIN", "scan_en"))
    largest = max((len(layout.nets.get(net, [])) for net in enables if net), default=0)
    report.item(level, "scan_en tree", None not in enables and root not in enables or not flops,
                f"{len(enables)} leaf nets, at most {largest - 1} loads each")


# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

def check_slice(report, path, sizes, classes, settings):
    layout = Layout(path, sizes)
    check_utilization(report, "slice", layout, classes, settings)
    check_placement(report, "slice", layout, classes, settings["slice_halo"], settings["slice_core_margin"])

    expected = {}
    crossbar = None
    banks = [name for name, component in layout.components.items() if component["master"] == "fakeram7_128x64"]
    if banks:
        crossbar = (min(layout.components[name]["box"][2] for name in banks)
                    + max(layout.components[name]["box"][0] for name in banks)) / 2
    for name, component in layout.components.items():
        master = component["master"]
        if master == "fakeram7_128x64":
            expected[name] = "FN" if component["box"][0] < crossbar else "N"
        elif master == "fakeregfile_128x64":
            expected[name] = "FN"
        elif master == "fakeram_256x64":
            pattern = settings["slice_rule_pattern"].replace("*", ".*")
            expected[name] = "FN" if re.fullmatch(pattern, name.replace("\\", "")) else "N"
    check_orientations(report, "slice", layout, expected)

    # Two spare areas for the late changes and the half-density strip at the
    # east bank column's pin face
    partial = [item for item in layout.blockages if "PARTIAL" in item]
    report.item("slice", "spare rows", len(partial) == 3,
                f"{len(partial)} partial placement blockages (2 spare areas and 1 face strip expected)")

    check_pin_sides(report, "slice", layout, [(r".*", "north", None)])
    span = settings["slice_scan_pin_span"]
    width = layout.die[2] - layout.die[0]
    scan_pins = [(name, pin["at"]) for name, pin in layout.pins.items() if name.startswith("scan_")]
    misplaced = [name for name, at in scan_pins if at is None
                 or (name.startswith("scan_in") and at[0] > layout.die[0] + span)
                 or (name.startswith("scan_out") and at[0] < layout.die[0] + width - span)]
    report.item("slice", "scan pins", scan_pins and not misplaced,
                f"scan_in within {span:g} um of the west end, scan_out within {span:g} um of the east end"
                + (f"; {len(misplaced)} not, such as {misplaced[0]}" if misplaced else ""))
    check_layers(report, "slice", layout, SLICE_TOP_LAYER, SLICE_TOP_LAYER, settings["slice_max_layer"])
    check_scan(report, "slice", layout, int(settings["slice_scan_chains"]), end_distance=SCAN_END_DISTANCE)


def check_top(report, path, sizes, classes, settings):
    layout = Layout(path, sizes)
    check_placement(report, "top", layout, classes, settings["top_halo"], settings["top_core_margin"])

    slices = sorted((name for name, component in layout.components.items() if component["master"] == "cdpi_slice"),
                    key=lambda name: layout.components[name]["box"][0])
    stores = sorted((name for name, component in layout.components.items()
                     if component["master"] == "fakeram7_2048x39"),
                    key=lambda name: layout.components[name]["box"][0])
    expected = {name: "N" for name in slices}
    expected.update(dict(zip(stores, ["FN", "N"])))
    for name, component in layout.components.items():
        if component["master"] == "fakeregfile_128x64":
            expected[name] = "N"
    check_orientations(report, "top", layout, expected)

    gaps = [layout.components[east]["box"][0] - layout.components[west]["box"][2]
            for west, east in zip(slices, slices[1:])]
    limit = settings["top_channel_limit"]
    report.item("top", "slice channels", len(slices) == 4 and all(0 < gap <= limit for gap in gaps),
                f"{len(slices)} slices, channels {', '.join(f'{gap:.2f}' for gap in gaps)} um (at most {limit:g})")

    south = min((layout.components[name]["box"][1] for name in slices), default=0.0)
    corridor = layout.die[3] - max((layout.components[name]["box"][3] for name in slices), default=0.0)
    report.item("top", "corridor", corridor >= settings["top_corridor_height"] and
                south <= layout.die[1] + settings["top_core_margin"] + 0.01,
                f"slices on the south edge, corridor {corridor:.1f} um (at least {settings['top_corridor_height']:g})")

    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    report.item("top", "outline", abs(width / height - 6.0) <= 0.1,
                f"{width:g} x {height:g} um, {width / height:.2f}:1")

    register_end = settings["top_register_pins_end"]
    check_pin_sides(report, "top", layout, [
        (r"^pl_", "west", None),
        (r"^(clk|rst_n|scan_en)$", "west", None),
        (r"^rec_", "east", None),
        (r"^scan_(in|out)\[[0-7]\]$", "north", settings["top_scan_pins_end"]),
        (r"^(reg_|scan_in\[8\]|scan_out\[8\])", "north", register_end),
    ])
    scan_west = [name for name, pin in layout.pins.items()
                 if re.match(r"^scan_(in|out)\[[0-7]\]$", name) and pin["at"] and pin["at"][0] < register_end]
    report.item("top", "scan pins", not scan_west,
                f"core scan ports on the north edge from {register_end:g} to {settings['top_scan_pins_end']:g} um"
                + (f"; {len(scan_west)} west of it, such as {scan_west[0]}" if scan_west else ""))
    check_layers(report, "top", layout, TOP_TOP_LAYER, SUPPLY_TOP_LAYER, settings["top_max_layer"])
    check_scan(report, "top", layout, int(settings["top_scan_chains"]) + 1, "cdpi_slice")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--top")
    parser.add_argument("--block-lef")
    parser.add_argument("--flow", default="flow")
    arguments = parser.parse_args()

    lef_dir = Path(arguments.platform) / "lef"
    lefs = sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [lef_dir / f"{macro}.lef" for macro in
             ("fakeram7_128x64", "fakeram_256x64", "fakeregfile_128x64", "fakeram7_2048x39")]
    if arguments.block_lef:
        lefs.append(Path(arguments.block_lef))
    sizes, classes = read_lef_sizes(lefs)

    report = Report()
    check_slice(report, arguments.slice, sizes, classes, read_settings(Path(arguments.flow) / "slice/settings.tcl"))
    if arguments.top:
        check_top(report, arguments.top, sizes, classes, read_settings(Path(arguments.flow) / "top/settings.tcl"))
    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
