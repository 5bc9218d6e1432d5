#!/usr/bin/env python3
# ==============================================================================
# top_content.py -- top-level cells by group, from the synthesized netlist
# ==============================================================================

import argparse
import collections
import re
import sys
from pathlib import Path

# Groups by the first part of a register's name
GROUPS = [
    (r"^g_corridor\[\d+\]$", "corridor"),
    (r"^u_dispatch$", "payload dispatcher"),
    (r"^u_ctx_store$", "context store pipeline"),
    (r"^u_rec_merge$", "record merge and queue"),
    (r"^u_regblock$", "register block"),
    (r"^u_(core|reg)_reset$", "reset synchronizers"),
]
ORDER = ["input buffers", "corridor", "payload dispatcher", "context store pipeline",
         "record merge and queue", "register block", "reset synchronizers", "output buffers"]

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
PASS = re.compile(r"^(BUF|INV|HB)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def read_netlist(path):
    text = Path(path).read_text()
    module = re.search(r"^module\s+(\S+)", text, re.M)
    inputs = set()
    outputs = set()
    for kind, body in re.findall(r"^\s*(input|output)\s+(.*?);", text, re.M):
        for name in body.replace("wire", "").split(","):
            name = name.split("]")[-1].strip()
            if name:
                (inputs if kind == "input" else outputs).add(name)
    cells = {}
    for master, name, body in re.findall(r"^\s+(\w+)\s+(\\\S+|[\w$]+)\s+\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            pins[pin] = [net.strip() for net in nets.strip().strip("{}").split(",") if net.strip()]
        cells[name.lstrip("\\")] = (master, pins)
    if not module or not cells:
        sys.exit(f"{path}: no module or no cells read")
    return cells, inputs, outputs


def base(net):
    return net.split("[")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()
    cells, inputs, outputs = read_netlist(args.netlist)

    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            if pin in OUTPUTS:
                for net in nets:
                    drivers[net] = name

    group = {}
    for name, (master, pins) in cells.items():
        first = name.split(".")[0]
        for pattern, label in GROUPS:
            if re.match(pattern, first) and "." in name:
                group[name] = label
                break

    # Buffers on an input port, and cells that drive an output port alone
    for name, (master, pins) in cells.items():
        if name in group:
            continue
        if PASS.match(master) and any(base(net) in inputs for net in pins.get("A", [])):
            group[name] = "input buffers"
        elif any(pin in OUTPUTS and base(net) in outputs for pin, nets in pins.items() for net in nets):
            group[name] = "output buffers"

    # Every other cell belongs to the group of the nearest register that it
    # feeds, found level by level backwards from all registers at once. The
    # cells that feed a slice's inputs directly drive the corridor.
    front = [(name, group[name]) for name in cells if name in group]
    front += [(name, "corridor") for name, (master, pins) in cells.items() if master == "cdpi_slice"]
    while front:
        following = []
        for name, label in front:
            for pin, nets in cells[name][1].items():
                if pin in OUTPUTS:
                    continue
                for net in nets:
                    driver = drivers.get(net)
                    if driver and driver not in group and not REGISTER.match(cells[driver][0]):
                        group[driver] = label
                        following.append((driver, label))
        front = following

    counts = collections.Counter()
    registers = collections.Counter()
    unknown = []
    for name, (master, pins) in cells.items():
        if master == "cdpi_slice":
            continue
        label = group.get(name)
        if label is None:
            unknown.append(name)
            continue
        counts[label] += 1
        if REGISTER.match(master):
            registers[label] += 1
    if unknown:
        sys.exit(f"{len(unknown)} cells in no group, such as {unknown[0]}")

    total = sum(counts.values())
    width = max(len(label) for label in ORDER)
    rule = f"{'=' * width}  ======  =========="
    print(rule)
    print(f"{'Group':{width}}  Cells   Registers")
    print(rule)
    for label in ORDER:
        print(f"{label:{width}}  {counts[label]:6,}  {registers[label]:10,}")
    print(f"{'total':{width}}  {total:6,}  {sum(registers.values()):10,}")
    print(rule)


if __name__ == "__main__":
    main()
