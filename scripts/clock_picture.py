#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Picture of the clk tree and the spare groups over the floorplan.")
parser.add_argument("--shapes", required=True, help="clock_tree_shapes.txt of the layout stage")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1400)
args = parser.parse_args()

# STYLES
# kind: layer, fill, frame, edge width in um or 0 for none, marker size in um
STYLES = {
    "die": (1, 0x404040, 0x404040, 0.0, 0.0),
    "macro": (2, 0xd8d8d8, 0x909090, 0.0, 0.0),
    "register": (3, 0xa0c0e0, 0xa0c0e0, 0.0, 0.6),
    "buffer": (4, 0xd04020, 0xd04020, 0.25, 1.6),
    "gate": (5, 0x20a040, 0x107020, 0.35, 2.4),
    "spare": (6, 0xc020c0, 0x800080, 0.0, 0.0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")
layers = {kind: layout.layer(style[0], 0) for kind, style in STYLES.items()}
edges = {kind: layout.layer(100 + style[0], 0) for kind, style in STYLES.items() if style[3]}
counts = dict.fromkeys(STYLES, 0)


def point(x, y):
    return db.Point(round(float(x) / layout.dbu), round(float(y) / layout.dbu))


try:
    lines = open(args.shapes).read().splitlines()
except OSError as error:
    sys.exit(f"clock_picture: FAIL cannot read {args.shapes}: {error.strerror}")
for number, line in enumerate(lines, 1):
    fields = line.split()
    if len(fields) != 5 or fields[0] not in STYLES:
        sys.exit(f"clock_picture: FAIL {args.shapes}:{number}: cannot parse '{line}'")
    kind = fields[0]
    try:
        corner, other = point(*fields[1:3]), point(*fields[3:5])
    except ValueError:
        sys.exit(f"clock_picture: FAIL {args.shapes}:{number}: cannot parse '{line}'")
    counts[kind] += 1
    _, _, _, width, size = STYLES[kind]
    if size:
        half = round(size / 2 / layout.dbu)
        top.shapes(layers[kind]).insert(db.Box(corner.x - half, corner.y - half, corner.x + half, corner.y + half))
        if width:
            path = db.Path([other, corner], round(width / layout.dbu))
            top.shapes(edges[kind]).insert(path)
    elif kind == "die":
        ring = [corner, db.Point(other.x, corner.y), other, db.Point(corner.x, other.y), corner]
        top.shapes(layers[kind]).insert(db.Path(ring, round(0.5 / layout.dbu)))
    else:
        top.shapes(layers[kind]).insert(db.Box(corner, other))
if not counts["die"] or not counts["buffer"]:
    sys.exit(f"clock_picture: FAIL {args.shapes} holds no die or no clock buffer")

# DRAWING
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
order = ["die", "macro", "register"] + [f"{kind} edge" for kind in ("buffer", "gate")] + ["buffer", "gate", "spare"]
for name in order:
    kind, _, edge = name.partition(" ")
    _, fill, frame, _, _ = STYLES[kind]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{STYLES[kind][0] + (100 if edge else 0)}/0@{index + 1}"
    properties.frame_color = frame
    properties.fill_color = frame if edge else fill
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
die = top.bbox()
height = round(args.width * die.height() / die.width())
view.save_image(args.out, args.width, height)
print(f"clock_picture: {counts['buffer']} buffers, {counts['gate']} clock gates, "
      f"{counts['register']} registers, {counts['macro']} macros, {counts['spare']} spare groups drawn to {args.out}")
