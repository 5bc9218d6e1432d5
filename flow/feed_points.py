#!/usr/bin/env python3
# ==============================================================================
# feed_points.py -- top supply feed at the redistribution landings
# ==============================================================================

import argparse
import re
import sys

NETS = ("VDD", "VSS")

# Redistribution stripes, in um from the die's south edge
STRIPE_PITCH_UM = 25.0
STRIPE_WIDTH_UM = 20.0
STRIPE_OFFSET_UM = 12.5
STRIPE_FIRST_NET = "VDD"
POINT_STEP_UM = 2.0


def fail(message):
    sys.exit(f"feed_points: {message}")


# ------------------------------------------------------------------------------
# Routed DEF
# ------------------------------------------------------------------------------

# A strap is an M9 wire of a supply net. A via entry holds one point and a
# via name, so it does not match.
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+M9\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                     r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)\s+\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)")


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    start = text.find("\nSPECIALNETS")
    if not units or not die or start < 0:
        fail(f"{path} has no UNITS, DIEAREA or SPECIALNETS")
    scale = int(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    section = text[start:text.find("\nEND SPECIALNETS", start)]

    straps = {}
    for net in NETS:
        body = re.search(r"\n\s*-\s+" + net + r"\s(.*?);\s*(?:\n|$)", section, re.S)
        if not body:
            fail(f"no special net {net} in {path}")
        straps[net] = []
        for match in SEGMENT.finditer(body.group(1)):
            width = int(match.group(1)) / scale
            x0, y0, x1, y1 = match.group(2, 3, 4, 5)
            if x1 not in ("*", x0) or y0 == "*":
                fail(f"an M9 strap of {net} at x = {int(x0) / scale} does not run north to south")
            y1 = y0 if y1 == "*" else y1
            low, high = sorted((int(y0) / scale, int(y1) / scale))
            straps[net].append((int(x0) / scale, low, high, width))
        if not straps[net]:
            fail(f"no M9 strap of {net} in {path}")
        straps[net].sort()
    return die, straps


# ------------------------------------------------------------------------------
# Stripes and landings
# ------------------------------------------------------------------------------

def stripes(die, pitch, width, offset, first):
    other = NETS[1] if first == NETS[0] else NETS[0]
    found = []
    index = 0
    while offset + index * pitch - width / 2 < die[3]:
        centre = offset + index * pitch
        low, high = max(centre - width / 2, die[1]), min(centre + width / 2, die[3])
        if high > low:
            found.append((first if index % 2 == 0 else other, low, high))
        index += 1
    return found


def landings(straps, bands, step):
    points = {net: [] for net in NETS}
    crossed = {net: set() for net in NETS}
    for net, low, high in bands:
        count = 0
        for index, (x, bottom, top, _) in enumerate(straps[net]):
            overlap_low, overlap_high = max(low, bottom), min(high, top)
            if overlap_high <= overlap_low:
                continue
            steps = max(1, round((overlap_high - overlap_low) / step))
            for position in range(steps):
                y = overlap_low + (position + 0.5) * (overlap_high - overlap_low) / steps
                points[net].append((x, y))
            crossed[net].add(index)
            count += 1
        if not count:
            fail(f"the {net} stripe from y = {low:g} to {high:g} um crosses no M9 strap of {net}")

    for net in NETS:
        for index, (x, bottom, top, _) in enumerate(straps[net]):
            if index not in crossed[net]:
                fail(f"the M9 strap of {net} at x = {x:g} um (y = {bottom:g} to {top:g}) meets no {net} stripe")
    return points


def main():
    parser = argparse.ArgumentParser(description="Writes the top's feed points at the redistribution landings.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pitch", type=float, default=STRIPE_PITCH_UM, help="between neighbouring stripes, um")
    parser.add_argument("--width", type=float, default=STRIPE_WIDTH_UM, help="stripe width, um")
    parser.add_argument("--offset", type=float, default=STRIPE_OFFSET_UM, help="centre of the southmost stripe, um")
    parser.add_argument("--first", choices=NETS, default=STRIPE_FIRST_NET, help="net of the southmost stripe")
    parser.add_argument("--step", type=float, default=POINT_STEP_UM, help="feed points along a landing, um")
    args = parser.parse_args()
    if not 0 < args.width < args.pitch or args.step <= 0:
        fail("a stripe must be narrower than the stripe pitch, and the step above zero")

    die, straps = read_def(args.def_path)
    bands = stripes(die, args.pitch, args.width, args.offset, args.first)
    points = landings(straps, bands, args.step)

    with open(args.out, "w") as handle:
        handle.write("# Generated by flow/feed_points.py from the routed top; do not edit.\n")
        handle.write(f"# Redistribution stripes {args.width:g} um wide, alternating every {args.pitch:g} um from "
                     f"y = {args.offset:g} um ({args.first} first).\n")
        for net in NETS:
            count = sum(1 for band in bands if band[0] == net)
            handle.write(f"# {net}: {count} stripes on {len(straps[net])} M9 straps, {len(points[net])} points "
                         f"{args.step:g} um apart.\n")
        handle.write("\n[power]\n")
        for net in NETS:
            rows = [f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[net]]
            handle.write(f"sources.{net} = [\n  " + ",\n  ".join(rows) + ",\n]\n")


if __name__ == "__main__":
    main()
