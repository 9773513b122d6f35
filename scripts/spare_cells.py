#!/usr/bin/env python3
import argparse
import csv
import math
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

# SPARE KINDS
# kind: masters, spares wanted within reach of every register and logic cell (None: counted only)
KINDS = {
    "flop": (["SDFHx1"], 2),
    "two-input gate": (["NAND2x1", "NOR2x1", "AND2x2", "OR2x2", "XOR2x2", "XNOR2x2"], 4),
    "inverter": (["INVx1"], 2),
    "delay": (["BUFx2"], 2),  # the flow's hold-repair cell
    "complex gate": (["AO21x1", "OA21x2", "AOI21x1", "OAI21x1", "AO22x1"], None),  # AO22x1 as multiplexer
    "buffer": (["BUFx4f"], None),
    "clock gate": (["ICGx1"], None),
    "tie": (["TIEHIx1", "TIELOx1"], None),
}
MASTER_END = "_ASAP7_75t_L"
SPARE_PREFIX = "spare_"
REACH_UM = 20.0
AREA_SHARE_LIMIT = 0.03
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ROTATED = {"E", "W", "FE", "FW"}
ORIENTATIONS = {"N", "S", "FN", "FS"} | ROTATED

parser = argparse.ArgumentParser(description="Spare cells of a layout: count, area, reach from every cell, and their list.")
parser.add_argument("--def", dest="def_file", required=True, help="placed or final layout")
parser.add_argument("--lef-dir", required=True, help="the kit's LEF folder (cells and fakeram macros)")
parser.add_argument("--power", help="sign-off's power/instances.tsv of the same layout")
parser.add_argument("--list", help="write the spare cells to this CSV file")
args = parser.parse_args()

KIND_OF = {master + MASTER_END: kind for kind, (masters, _) in KINDS.items() for master in masters}


def fail(text):
    print(f"spare_cells: FAIL {text}", file=sys.stderr)
    sys.exit(1)


def check(ok, line):
    print(("pass: " if ok else "FAIL: ") + line)
    if not ok:
        failures.append(line)


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


# LEF SIZES
sizes = {}
lef_files = sorted(Path(args.lef_dir).glob("*.lef"))
if not lef_files:
    fail(f"no LEF file in {args.lef_dir}")
for lef in lef_files:
    macro = None
    for line_number, line in enumerate(read_text(lef).splitlines(), 1):
        words = line.split()
        if words[:1] == ["MACRO"] and len(words) == 2:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            try:
                if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                    raise ValueError
                size = (float(words[1]), float(words[3]))
            except ValueError:
                fail(f"{lef}:{line_number}: SIZE of {macro} not read")
            if sizes.get(macro, size) != size:
                fail(f"{lef}:{line_number}: {macro} has two sizes")
            sizes[macro] = size
        elif macro and words == ["END", macro]:
            macro = None

# DEF COMPONENTS
text = read_text(args.def_file)
units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
section = re.search(r"^COMPONENTS (\d+) ;\s*$(.*?)^END COMPONENTS", text, re.M | re.S)
if not units or not section:
    fail(f"{args.def_file}: no UNITS or COMPONENTS section")
scale = float(units[1])
cells = []
for statement in section[2].split(";")[:-1]:
    words = statement.split()
    if len(words) < 3 or words[0] != "-":
        fail(f"{args.def_file}: component not read: '{' '.join(words)[:120]}'")
    name, master = words[1].replace("\\", ""), words[2]
    placed = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
    if len(placed) != 1:
        fail(f"{args.def_file}: {name} is not placed")
    at = placed[0]
    try:
        if words[at - 1] != "+" or words[at + 1] != "(" or words[at + 4] != ")" or words[at + 5] not in ORIENTATIONS:
            raise ValueError
        x, y = int(words[at + 2]) / scale, int(words[at + 3]) / scale
    except (IndexError, ValueError):
        fail(f"{args.def_file}: placement of {name} not read: '{' '.join(words[at:at + 6])}'")
    orientation = words[at + 5]
    if master not in sizes:
        fail(f"no LEF macro {master} (instance {name}) in {args.lef_dir}")
    width, height = sizes[master]
    if orientation in ROTATED:
        width, height = height, width
    cells.append((name, master, x + width / 2, y + height / 2, orientation, width * height))
if len(cells) != int(section[1]):
    fail(f"{args.def_file}: {len(cells)} components read, {section[1]} declared")

# SPARES AND DESIGN CELLS
spares = defaultdict(list)
design = []
standard_area = 0.0
for name, master, x, y, orientation, area in cells:
    if master.startswith("fakeram") or PHYSICAL.match(master):
        continue
    standard_area += area
    if name.startswith(SPARE_PREFIX):
        if master not in KIND_OF:
            fail(f"spare {name} is a {master}, which is no spare kind")
        spares[KIND_OF[master]].append((name, master, x, y, orientation, area))
    else:
        design.append((name, x, y))
if not spares:
    fail(f"{args.def_file}: no spare cells (names beginning {SPARE_PREFIX})")
if not design:
    fail(f"{args.def_file}: no register or logic cells")

# COUNT AND AREA
failures = []
spare_area = sum(cell[5] for group in spares.values() for cell in group)
spare_count = sum(len(group) for group in spares.values())
print(f"{'kind':16} {'masters':62} {'spares':>7} {'area um2':>9}")
for kind, (masters, _) in KINDS.items():
    found = defaultdict(int)
    for cell in spares[kind]:
        found[cell[1].removesuffix(MASTER_END)] += 1
    listed = " ".join(f"{master}:{found[master]}" for master in masters if found[master]) or "-"
    print(f"{kind:16} {listed:62} {len(spares[kind]):7} {sum(cell[5] for cell in spares[kind]):9.2f}")
print(f"{'all':16} {'':62} {spare_count:7} {spare_area:9.2f}")
print()
check(spare_area <= AREA_SHARE_LIMIT * standard_area,
      f"spare area {spare_area:.2f} um2 of {standard_area:.2f} um2 of standard cells without fill, decap and taps "
      f"({100 * spare_area / standard_area:.2f}%), at most {100 * AREA_SHARE_LIMIT:.0f}%")

# POWER
if args.power:
    lines = read_text(args.power).splitlines()
    if not lines or lines[0].split("\t") != POWER_COLUMNS:
        fail(f"{args.power}:1: header is not {' '.join(POWER_COLUMNS)}")
    power = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(POWER_COLUMNS) or not fields[0] or fields[0] in power:
                raise ValueError
            values = [float(field) for field in fields[2:]]
            if not all(math.isfinite(value) and value >= 0 for value in values):
                raise ValueError
        except ValueError:
            fail(f"{args.power}:{line_number}: line not read: '{line[:120]}'")
        power[fields[0]] = values[3]
    missing = [cell[0] for group in spares.values() for cell in group if cell[0] not in power]
    if missing:
        fail(f"{args.power}: no power for {len(missing)} spare cells, first {missing[0]}")
    total = sum(power.values())
    spare_power = sum(power[cell[0]] for group in spares.values() for cell in group)
    print(f"note: spare power {spare_power * 1e6:.3f} uW of {total * 1e3:.3f} mW "
          f"({100 * spare_power / total if total else 0:.3f}%)")

# REACH
# Spares are bucketed on a grid of the reach, so the 3 x 3 buckets around a cell hold every spare
# within reach. The k-th nearest is searched in growing rings until no farther ring can beat it.
print()
print(f"{len(design)} register and logic cells, spares within {REACH_UM:g} um (centre to centre)")
print(f"{'kind':16} {'wanted':>6} {'k-th nearest um: min':>21} {'median':>7} {'95%':>7} {'max':>7} {'cells short':>12}")
for kind, (_, wanted) in KINDS.items():
    k = wanted or 1
    points = spares[kind]
    buckets = defaultdict(list)
    for cell in points:
        buckets[(int(cell[2] // REACH_UM), int(cell[3] // REACH_UM))].append((cell[2], cell[3]))
    distances = []
    short = []
    for name, x, y in design:
        column, row = int(x // REACH_UM), int(y // REACH_UM)
        found = []
        ring = 0
        while len(points) >= k and len(found) < len(points):
            for i in range(column - ring, column + ring + 1):
                step = 1 if abs(i - column) == ring else 2 * ring
                for j in range(row - ring, row + ring + 1, step):
                    found += [math.hypot(px - x, py - y) for px, py in buckets.get((i, j), ())]
            if len(found) >= k:
                found.sort()
                if found[k - 1] <= ring * REACH_UM:
                    break
            ring += 1
        found.sort()
        distance = found[k - 1] if len(found) >= k else math.inf
        distances.append(distance)
        if wanted and distance > REACH_UM:
            short.append((distance, name, x, y))
    distances.sort()
    rank95 = distances[max(0, math.ceil(0.95 * len(distances)) - 1)]
    figures = " ".join(f"{value:7.2f}" if math.isfinite(value) else f"{'-':>7}"
                       for value in (distances[0], statistics.median(distances), rank95, distances[-1]))
    print(f"{kind:16} {wanted or '-':>6} {'':13} {figures} {len(short) if wanted else '-':>12}")
    if wanted:
        check(not short, f"{kind}: {wanted} spares within {REACH_UM:g} um of {len(design) - len(short)} of "
                         f"{len(design)} cells")
        for distance, name, x, y in sorted(short, reverse=True)[:5]:
            print(f"  short: {name} at ({x:.2f}, {y:.2f}) um, k-th nearest {distance:.2f} um")

# SPARE LIST
if args.list:
    try:
        with open(args.list, "w", newline="") as output:
            writer = csv.writer(output, lineterminator="\n")
            writer.writerow(["instance", "kind", "master", "x_um", "y_um", "orientation"])
            for kind in KINDS:
                for name, master, x, y, orientation, _ in sorted(spares[kind]):
                    writer.writerow([name, kind, master, f"{x:.4f}", f"{y:.4f}", orientation])
    except OSError as error:
        fail(f"cannot write {args.list}: {error.strerror}")
    print(f"note: {spare_count} spare cells listed in {args.list}")

if failures:
    fail(f"{len(failures)} spare-cell targets missed")
print("pass: every spare-cell target is met")
