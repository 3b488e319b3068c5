#!/usr/bin/env python3
# ===========================================================================
# supply_sources.py
# Supply feed points of both levels for sign-off
# ===========================================================================
"""Usage: supply_sources.py TOP.def CHAN.lef TOP_OUT.toml CHAN_OUT.toml

Writes the power.sources tables of both sign-off configurations from the
top's final DEF and the partition's abstract.
"""
import re
import sys
from pathlib import Path

NETS      = ("VDD", "VSS")
STRAP     = "TopMetal2"
PIN_LAYER = "TopMetal1"
CUT       = "TopVia2"
MASTER    = "mcs_chan"
EDGE_UM   = 10.0


def fail(message):
    print(f"sources: FAIL  {message}")
    sys.exit(1)


if len(sys.argv) != 5:
    fail("usage: supply_sources.py TOP.def CHAN.lef TOP_OUT.toml CHAN_OUT.toml")
top_def, chan_lef, top_out, chan_out = map(Path, sys.argv[1:])
for path in (top_def, chan_lef):
    if not path.is_file():
        fail(f"{path} does not exist")

# ---------------------------------------------------------------------------
# Top database
# ---------------------------------------------------------------------------
text = top_def.read_text()


def section(name):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not found:
        fail(f"{top_def} has no {name} section")
    return found[1]


units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not units:
    fail(f"{top_def} states no database units")
dbu = int(units[1])

die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
if not die:
    fail(f"{top_def} has no rectangular die area")
die_west, die_east = int(die[1]), int(die[3])

top_cuts = {name for name, layers in re.findall(r"^\s*- (\S+) .*?\+ LAYERS (\S+ \S+ \S+)", section("VIAS"), re.M)
            if layers.split()[1] == CUT}

places = {name: (int(x), int(y), orient) for name, x, y, orient in
          re.findall(rf"^\s*- (\S+) {MASTER} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", section("COMPONENTS"), re.M)}
if len(places) != 4:
    fail(f"{top_def} places {len(places)} copies of {MASTER}, not four")
if turned := sorted(name for name, (_, _, orient) in places.items() if orient != "N"):
    fail(f"{', '.join(turned)} not placed upright")

# Straps as (x0, x1, y, width), vias as (x, y)
straps = {net: [] for net in NETS}
vias = {net: [] for net in NETS}
for net, body in re.findall(r"^\s*- (\S+) .*?\n(.*?;)\s*$", section("SPECIALNETS"), re.M | re.S):
    if net not in NETS:
        continue
    for layer, width, shape, x0, y0, rest in re.findall(
            r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (\d+) (\d+) \) (\( \S+ \S+ \)|\S+)", body):
        if rest.startswith("("):
            x1, y1 = (int(value) if value != "*" else None for value in rest[2:-2].split())
            x1 = int(x0) if x1 is None else x1
            y1 = int(y0) if y1 is None else y1
            if layer == STRAP and shape == "STRIPE" and y1 == int(y0):
                straps[net].append((min(int(x0), x1), max(int(x0), x1), int(y0), int(width)))
        elif rest in top_cuts:
            vias[net].append((int(x0), int(y0)))

for net in NETS:
    if not straps[net]:
        fail(f"{net} has no east-west {STRAP} strap in {top_def}")
    # The chip can feed a strap only where it reaches the block edge
    short = [y for x0, x1, y, _ in straps[net] if x0 - die_west > EDGE_UM * dbu or die_east - x1 > EDGE_UM * dbu]
    if short:
        fail(f"{len(short)} {STRAP} straps of {net} stop short of the west or east edge, first at y {short[0] / dbu:g} um")
    if not vias[net]:
        fail(f"{net} has no {CUT} via in {top_def}")

# ---------------------------------------------------------------------------
# Partition abstract
# ---------------------------------------------------------------------------
lef = chan_lef.read_text()
lef_units = re.search(r"DATABASE MICRONS (\d+)", lef)
if not lef_units or int(lef_units[1]) != dbu:
    fail(f"{chan_lef} and {top_def} differ in database units")
macro = re.search(rf"^MACRO {MASTER}\n(.*?)^END {MASTER}", lef, re.M | re.S)
if not macro:
    fail(f"{chan_lef} holds no macro {MASTER}")

pins = {}
for net in NETS:
    pin = re.search(rf"^\s*PIN {net}\n(.*?)^\s*END {net}", macro[1], re.M | re.S)
    rects = pin and re.findall(rf"LAYER {PIN_LAYER} ;\n((?:\s*RECT .*;\n)+)", pin[1])
    if not rects:
        fail(f"{MASTER} has no {PIN_LAYER} shape on {net}")
    pins[net] = [tuple(round(float(value) * dbu) for value in rect.split())
                 for rect in re.findall(r"RECT\s+(\S+ \S+ \S+ \S+)", "".join(rects))]

# ---------------------------------------------------------------------------
# Feed points
# ---------------------------------------------------------------------------
# A point stands half a strap width in from each end, so that its square lies
# on the strap.
top_points = {net: sorted({(x0 + width // 2, y) for x0, _, y, width in straps[net]} |
                          {(x1 - width // 2, y) for _, x1, y, width in straps[net]}, key=lambda point: (point[1], point[0]))
              for net in NETS}

# Where the places differ, only the crossings that all four share are kept,
# which is the worst case for the partition.
chan_points = {}
for net in NETS:
    seen = {}
    for name, (origin_x, origin_y, _) in sorted(places.items()):
        local = {(x - origin_x, y - origin_y) for x, y in vias[net]}
        seen[name] = {(x, y) for x, y in local
                      if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in pins[net])}
    common = set.intersection(*seen.values())
    counts = ", ".join(f"{name} {len(points)}" for name, points in seen.items())
    same = "the same in all four" if all(points == common for points in seen.values()) else "shared by all four"
    print(f"sources: {net} crossings {counts}, {len(common)} {same}")
    bare = [rect for rect in pins[net]
            if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for x, y in common)]
    if bare:
        fail(f"{len(bare)} {PIN_LAYER} pins of {net} have no crossing in every place")
    chan_points[net] = sorted(common, key=lambda point: (point[0], point[1]))

for net in NETS:
    widths = sorted({width / dbu for _, _, _, width in straps[net]})
    print(f"sources: {net} {len(straps[net])} {STRAP} straps {widths} um wide, {len(top_points[net])} end points")

# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------
def write(path, description, origin, layer, points):
    lines = ["# " + "=" * 75, f"# {path.name}", f"# {description}", "# " + "=" * 75,
             "# Generated by scripts/supply_sources.py, not edited by hand, from",
             f"# {origin}.", "", "[power]"]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        lines += [f'    ["{layer}", {x / dbu:.3f}, {y / dbu:.3f}],' for x, y in points[net]]
        lines.append("]")
    path.write_text("\n".join(lines) + "\n")
    print(f"sources: wrote {path}, " + ", ".join(f"{net} {len(points[net])}" for net in NETS))


write(top_out, "Supply feed points of the top level", top_def, STRAP, top_points)
write(chan_out, "Supply feed points of the channel partition", f"{top_def} and {chan_lef}", PIN_LAYER, chan_points)
