#!/usr/bin/env python3
# ==============================================================================
# check_handoff.py -- hand-off views of one level checked and listed
# ==============================================================================

import argparse
import hashlib
import mmap
import re
import sys
from pathlib import Path

SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
HEAD_BYTES = 1 << 20

# GDS records: HEADER at the start, STRNAME before each cell name, ENDLIB last
GDS_HEADER = b"\x00\x06\x00\x02"
GDS_STRNAME = b"\x06\x06"
GDS_ENDLIB = b"\x00\x04\x04\x00"


class ViewError(Exception):
    pass


# ------------------------------------------------------------------------------
# Port names
# ------------------------------------------------------------------------------

def expand(name, msb, lsb):
    if msb is None:
        return {name}
    low, high = sorted((int(msb), int(lsb)))
    return {f"{name}[{bit}]" for bit in range(low, high + 1)}


def netlist_ports(text, cell):
    match = re.search(rf"^module\s+{cell}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise ViewError(f"no module {cell}")
    ports = set()
    for msb, lsb, names in re.findall(
            r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            ports |= expand(name.strip().lstrip("\\"), msb or None, lsb or None)
    return ports


def lef_macro(text, cell):
    match = re.search(rf"^MACRO\s+{cell}\s*$(.*?)^END\s+{cell}\s*$", text, re.M | re.S)
    if not match:
        raise ViewError(f"no MACRO {cell}")
    if not re.search(r"^\s*SIZE\s+[\d.]+\s+BY\s+[\d.]+", match.group(1), re.M):
        raise ViewError("no SIZE")
    return match.group(1)


def lef_ports(body):
    return set(re.findall(r"^\s*PIN\s+(\S+)\s*$", body, re.M)) - set(SUPPLY_PINS)


# The chip joins each supply pin on one layer, so the pin holds shapes of
# that layer alone and no vias.
def lef_supply(body, layer):
    for name, use in SUPPLY_PINS.items():
        match = re.search(rf"^\s*PIN\s+{name}\s*$(.*?)^\s*END\s+{name}\s*$", body, re.M | re.S)
        if not match:
            raise ViewError(f"no supply pin {name}")
        pin = match.group(1)
        if not re.search(rf"^\s*USE\s+{use}\s*;", pin, re.M):
            raise ViewError(f"{name} is not USE {use}")
        if re.search(r"^\s*VIA\s", pin, re.M):
            raise ViewError(f"{name} holds vias")
        layers = sorted(set(re.findall(r"^\s*LAYER\s+(\S+)", pin, re.M)))
        if layers != [layer] or not re.search(r"^\s*(?:RECT|POLYGON)\s", pin, re.M):
            raise ViewError(f"{name} has shapes on {', '.join(layers) or 'no layer'}, not on {layer} alone")


def liberty_ports(text, cell):
    cell_at = re.search(rf'^\s*cell\s*\(\s*"?{cell}"?\s*\)', text, re.M)
    if not cell_at:
        raise ViewError(f"no cell {cell}")
    widths = {}
    for name, body in re.findall(r'^\s*type\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.M | re.S):
        bit_from = re.search(r"bit_from\s*:\s*(\d+)", body)
        bit_to = re.search(r"bit_to\s*:\s*(\d+)", body)
        if not bit_from or not bit_to:
            raise ViewError(f"bus type {name} has no bit range")
        widths[name] = (bit_from.group(1), bit_to.group(1))
    ports = set()
    body = text[cell_at.end():]
    for name, bus_type in re.findall(r'^\s*bus\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?', body, re.M):
        if bus_type not in widths:
            raise ViewError(f"bus {name} has no type {bus_type}")
        ports |= expand(name, *widths[bus_type])
    for name in re.findall(r'^\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', body, re.M):
        if "[" not in name:
            ports.add(name)
    return ports


# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

def head(path):
    with open(path, "rb") as handle:
        return handle.read(HEAD_BYTES).decode("ascii", errors="replace")


def check_gds(path, cell):
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[:4] != GDS_HEADER:
            raise ViewError("no GDS header record")
        if data.find(GDS_STRNAME + cell.encode()) < 0:
            raise ViewError(f"no cell {cell}")
        end = len(data)
        while end > 0 and data[end - 1] == 0:
            end -= 1
        if data[end - 3:end] != GDS_ENDLIB[:3]:
            raise ViewError("no ENDLIB record at the end")
    return None


def check_lef(path, cell, supply_layer):
    body = lef_macro(Path(path).read_text(), cell)
    lef_supply(body, supply_layer)
    return lef_ports(body)


def check_liberty(path, cell, corner):
    text = Path(path).read_text()
    if not re.search(rf'^library\s*\(\s*"?{cell}_{corner}"?\s*\)', text, re.M):
        raise ViewError(f"library is not named {cell}_{corner}")
    return liberty_ports(text, cell)


def check_netlist(path, cell):
    text = Path(path).read_text()
    if not re.search(r"^\s*SDFH\w*\s", text, re.M):
        raise ViewError("no scan flops")
    return netlist_ports(text, cell)


def check_spef(path, cell):
    text = head(path)
    if not text.startswith("*SPEF"):
        raise ViewError("no *SPEF header")
    if not re.search(rf'^\*DESIGN\s+"?{cell}"?\s*$', text, re.M):
        raise ViewError(f"*DESIGN is not {cell}")
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data.find(b"\n*D_NET ") < 0:
            raise ViewError("no *D_NET")
    return None


# The mode shows in the case analysis on the scan enable.
def check_sdc(path, cell, mode):
    text = Path(path).read_text()
    if not re.search(rf"^current_design\s+{cell}\s*$", text, re.M):
        raise ViewError(f"current_design is not {cell}")
    if not re.search(r"^create_clock\s", text, re.M):
        raise ViewError("no create_clock")
    scan_enable = {"func": "0", "shift": "1"}[mode]
    if not re.search(rf"^set_case_analysis\s+{scan_enable}\s+\[get_ports\s+\{{?scan_en\}}?\]", text, re.M):
        raise ViewError(f"scan_en is not held at {scan_enable}")
    return None


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def views(cell, corners, modes, supply_layer):
    listed = [(f"{cell}.gds", check_gds, ()), (f"{cell}.lef", check_lef, (supply_layer,)),
              (f"{cell}.v", check_netlist, ())]
    listed += [(f"{cell}_{corner}.lib", check_liberty, (corner,)) for corner in corners]
    listed += [(f"{cell}_{corner}.spef", check_spef, ()) for corner in corners]
    listed += [(f"{cell}_{mode}_{corner}.sdc", check_sdc, (mode,)) for mode in modes for corner in corners]
    return listed


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--supply-layer", required=True, help="layer of the supply pins")
    parser.add_argument("--source", default="unknown", help="commit that the views were built from")
    parser.add_argument("--manifest", help="list of the views written when every view passes")
    args = parser.parse_args()

    folder = Path(args.dir)
    faults = []
    port_sets = {}
    for name, check, extra in views(args.cell, args.corners, args.modes, args.supply_layer):
        path = folder / name
        if not path.is_file():
            faults.append(f"{name}: missing")
            continue
        if path.stat().st_size == 0:
            faults.append(f"{name}: empty")
            continue
        try:
            ports = check(path, args.cell, *extra)
        except (ViewError, OSError, UnicodeDecodeError) as error:
            faults.append(f"{name}: {error}")
            continue
        if ports is not None:
            if not ports:
                faults.append(f"{name}: no ports")
            port_sets[name] = ports

    # Every view that lists ports must list those of the netlist.
    netlist = f"{args.cell}.v"
    if netlist in port_sets:
        reference = port_sets[netlist]
        for name, ports in port_sets.items():
            if name == netlist or ports == reference:
                continue
            missing = sorted(reference - ports)
            extra = sorted(ports - reference)
            faults.append(f"{name}: ports differ from the netlist, missing {missing[:4]} ({len(missing)}),"
                          f" extra {extra[:4]} ({len(extra)})")

    for fault in faults:
        print(f"handoff: {folder.name}/{fault}")
    if faults:
        print(f"handoff: {folder.name} FAIL, {len(faults)} faults")
        return 1

    listed = [name for name, _, _ in views(args.cell, args.corners, args.modes, args.supply_layer)]
    if args.manifest:
        lines = [f"# {args.cell} hand-off views, written by flow/check_handoff.py from commit {args.source}"]
        for name in listed:
            path = folder / name
            lines.append(f"{digest(path)}  {path.stat().st_size:>11}  {name}")
        Path(args.manifest).write_text("\n".join(lines) + "\n")
    print(f"handoff: {folder.name} PASS, {len(listed)} views, {len(port_sets[netlist])} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
