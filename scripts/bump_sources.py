#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Feed points of the supply bumps on the M9 straps, for the sign-off drop analysis.",
    epilog="example: python3 scripts/bump_sources.py build/pfe/placed.def signoff/pfe.bumps.toml",
)
parser.add_argument("def_file", help="a DEF that holds the power grid")
parser.add_argument("output", help="the TOML file that the sign-off configuration includes")
parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch in um")
parser.add_argument("--pad", type=float, default=16.0, help="pad width across flats in um")
parser.add_argument("--step", type=float, default=2.0, help="spacing of the points along a strap in um")
args = parser.parse_args()

LAYER = "M9"
NETS = ("VDD", "VSS")

# Sections that carry nothing for the grid, and the single statements of the header.
SKIPPED_SECTIONS = {"VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "NETS", "NONDEFAULTRULES", "REGIONS", "GROUPS",
                    "FILLS", "PROPERTYDEFINITIONS", "STYLES", "SCANCHAINS", "SLOTS", "COMPONENTMASKSHIFT"}
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "ROW", "TRACKS", "GCELLGRID", "HISTORY"}


def fail(text):
    print(f"bump_sources: FAIL {text}", file=sys.stderr)
    sys.exit(1)


# DEF STATEMENTS
# A statement runs to its semicolon and may span lines, except an END line, which has none. Each
# comes back with the line it starts on.
def statements(path):
    pending = []
    start = 0
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0]
            if not pending and line.lstrip().startswith("END "):
                yield line_number, line.split()
                continue
            for piece in re.split(r"(;)", line):
                if piece == ";":
                    yield start, pending
                    pending = []
                    continue
                words = piece.split()
                if words and not pending:
                    start = line_number
                pending.extend(words)
    if pending:
        fail(f"{path}:{start}: statement without its semicolon")


def number(word, where):
    try:
        return int(word)
    except (TypeError, ValueError):
        fail(f"{where}: '{word}' is not an integer")


# Consecutive points from words[position], each as its list of words.
def points(words, position, where):
    found = []
    while position < len(words) and words[position] == "(":
        try:
            close = words.index(")", position)
        except ValueError:
            fail(f"{where}: unclosed point")
        found.append(words[position + 1:close])
        position = close + 1
    return found, position


# A point of a path, where * repeats the previous point's coordinate.
def absolute(point, previous, where):
    if len(point) < 2 or (previous is None and "*" in point[:2]):
        fail(f"{where}: cannot read the point ( {' '.join(point)} )")
    x = previous[0] if point[0] == "*" else number(point[0], where)
    y = previous[1] if point[1] == "*" else number(point[1], where)
    return x, y


# SPECIAL NET
# Only the wiring is read. A path is a layer, a width, options, then points and via names. Each
# straight piece of an M9 path is kept with its net and its two ends.
def special_net(words, where, pieces):
    name = words[1]
    _, position = points(words, 2, where)
    while position < len(words):
        word = words[position]
        option = words[position + 1] if word == "+" and position + 1 < len(words) else None
        if option in ("USE", "VOLTAGE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN"):
            position += 3
        elif option in ("ROUTED", "FIXED", "COVER") or word == "NEW":
            position += 2 if option else 1
            layer = words[position]
            width = number(words[position + 1], where)
            position += 2
            while position + 1 < len(words) and words[position] == "+" and words[position + 1] in ("SHAPE", "STYLE", "MASK"):
                position += 3
            path = []
            while position < len(words) and words[position] not in ("+", "NEW"):
                if words[position] == "(":
                    found, position = points(words, position, where)
                    for point in found:
                        path.append(absolute(point, path[-1] if path else None, where))
                elif re.fullmatch(r"[A-Za-z_][\w.]*", words[position]):
                    position += 1
                else:
                    fail(f"{where}: cannot read '{words[position]}' in a wire of {name}")
            if layer == LAYER and width > 0:
                pieces.extend((name, start, end) for start, end in zip(path, path[1:]))
        elif option == "RECT":
            found, position = points(words, position + 3, where)
            if len(found) != 2:
                fail(f"{where}: a RECT of {name} needs two points")
        else:
            fail(f"{where}: cannot read '{' '.join(words[position:position + 4])}' in special net {name}")


# READ
source = Path(args.def_file)
if not source.is_file():
    fail(f"there is no file {source}")
units = None
die = None
pieces = []
section = None
for line_number, words in statements(source):
    where = f"{source}:{line_number}"
    keyword = words[0]
    if section is not None:
        if words == ["END", section]:
            section = None
        elif section == "SPECIALNETS" and keyword == "-":
            special_net(words, where, pieces)
        elif section == "SPECIALNETS":
            fail(f"{where}: cannot read '{' '.join(words[:6])}' in SPECIALNETS")
        continue
    if keyword in SKIPPED_SECTIONS or keyword == "SPECIALNETS":
        section = keyword
    elif keyword == "UNITS":
        if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 4:
            fail(f"{where}: cannot read the units")
        units = number(words[3], where)
    elif keyword == "DIEAREA":
        corners, _ = points(words, 1, where)
        xs = [number(point[0], where) for point in corners]
        ys = [number(point[1], where) for point in corners]
        if len(corners) not in (2, 4) or len(set(xs)) != 2 or len(set(ys)) != 2:
            fail(f"{where}: the die is not a rectangle")
        die = (min(xs), min(ys), max(xs), max(ys))
    elif words == ["END", "DESIGN"]:
        break
    elif keyword not in HEADER:
        fail(f"{where}: cannot read '{' '.join(words[:6])}'")
if section is not None:
    fail(f"{source}: section {section} has no END")
if units is None:
    fail(f"{source}: no UNITS DISTANCE MICRONS")
if die is None:
    fail(f"{source}: no DIEAREA")

# STRAPS
# Every M9 strap is a vertical path, kept as its x and its span in y.
straps = {net: [] for net in NETS}
for net, (x1, y1), (x2, y2) in pieces:
    if net not in straps:
        fail(f"{source}: {net} has {LAYER} wires but is neither VDD nor VSS")
    if x1 != x2:
        fail(f"{source}: the {LAYER} wire of {net} from ({x1} {y1}) to ({x2} {y2}) is not vertical")
    straps[net].append((x1 / units, min(y1, y2) / units, max(y1, y2) / units))
for net in NETS:
    if not straps[net]:
        fail(f"{source}: no {LAYER} strap of {net}")

# BUMPS
# The bumps stand on a grid centred on the die, as many as fit with every pad wholly on it. Bump
# (i, j) is VDD when i + j is even, so the south-west bump is VDD. A pad is a regular octagon 16 um
# across, the small end of pads at a 50 um pitch, so that the drop is not read low. Each strap of
# the bump's net feeds it at points 2 um apart along its centre line inside the octagon, which puts
# a point within 1 um of every M8 crossing under the pad.
x0, y0, x1, y1 = (value / units for value in die)
columns = math.floor((x1 - x0 - args.pad) / args.pitch) + 1
rows = math.floor((y1 - y0 - args.pad) / args.pitch) + 1
if columns < 1 or rows < 1:
    fail(f"no {args.pad:g} um pad of a {args.pitch:g} um grid fits on a die of {x1 - x0:.3f} x {y1 - y0:.3f} um")
first_x = (x0 + x1) / 2 - args.pitch * (columns - 1) / 2
first_y = (y0 + y1) / 2 - args.pitch * (rows - 1) / 2
radius = args.pad / 2.0
diagonal = radius * math.sqrt(2.0)
sources = {net: [] for net in NETS}
bumps = {net: 0 for net in NETS}
for i in range(columns):
    for j in range(rows):
        bump_x = first_x + args.pitch * i
        bump_y = first_y + args.pitch * j
        net = NETS[(i + j) % 2]
        found = []
        for x, bottom, top in sorted(straps[net]):
            offset = abs(x - bump_x)
            if offset > radius:
                continue
            reach = min(radius, diagonal - offset)
            count = math.floor(2 * reach / args.step)
            for k in range(count + 1):
                y = bump_y - count * args.step / 2 + k * args.step
                if bottom <= y <= top:
                    found.append((x, y))
        if not found:
            fail(f"bump ({i}, {j}) of {net} at ({bump_x:.3f}, {bump_y:.3f}) has no {LAYER} strap of {net} under its pad")
        sources[net].extend(found)
        bumps[net] += 1

# WRITE
summary = ", ".join(f"{net} {bumps[net]} bumps and {len(sources[net])} points" for net in NETS)
lines = [
    f"# Generated by scripts/bump_sources.py from {source}. Do not edit.",
    f"# {columns} x {rows} bumps at {args.pitch:g} um pitch, octagonal pads {args.pad:g} um across: {summary}",
    "[power.sources]",
]
for net in NETS:
    lines.append(f"{net} = [")
    lines.extend(f'  ["{LAYER}", {x:.3f}, {y:.3f}],' for x, y in sources[net])
    lines.append("]")
Path(args.output).write_text("\n".join(lines) + "\n")
print(f"bump_sources: {columns} x {rows} bumps on a {x1 - x0:.3f} x {y1 - y0:.3f} um die: {summary}")
