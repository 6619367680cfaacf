"""Picture of the routed pkd_eco1 with the notch ECO's nets and spares marked.

    openroad -python -exit eco/picture.py build/pkd_eco1 runs/pkd_eco1_routed.png
"""
import os
import sys

import numpy
import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import unit_picture  # noqa: E402

build, out = sys.argv[1:3]
SCALE = 0.5  # pixels per um
MARGIN = 40
COLOURS = {
    "new": (0xE0, 0x10, 0x10),
    "routed again": (0x10, 0x60, 0xE0),
    "branch": (0x00, 0xA0, 0x30),
    "neighbour": (0xF0, 0x90, 0x00),
}

db = odb.dbDatabase.create()
odb.read_db(db, f"{build}/final.odb")
block = db.getChip().getBlock()
die = block.getDieArea()
width = int(die.dx() / 1000 * SCALE) + 2 * MARGIN
height = int(die.dy() / 1000 * SCALE) + 2 * MARGIN + 80
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def pixel(x, y):
    return MARGIN + int(x / 1000 * SCALE), MARGIN + int((die.yMax() - y) / 1000 * SCALE)


def box(x0, y0, x1, y1, fill=None, edge=None):
    left, bottom = pixel(x0, y0)
    right, top = pixel(x1, y1)
    unit_picture.draw_box(image, left, top, max(right, left + 1), max(bottom, top + 1), fill=fill, edge=edge)


# die, SRAMs, cells and spares
box(die.xMin(), die.yMin(), die.xMax(), die.yMax(), edge=(0, 0, 0))
used = set(open(f"{build}/eco_spares.txt").read().split())
for inst in block.getInsts():
    master = inst.getMaster()
    bbox = inst.getBBox()
    if master.isBlock():
        box(bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax(), fill=(0xC8, 0xC8, 0xC8), edge=(0x80, 0x80, 0x80))
    elif inst.getName().startswith("spare_") and inst.getName() not in used:
        box(bbox.xMin() - 1500, bbox.yMin() - 1500, bbox.xMax() + 1500, bbox.yMax() + 1500, fill=(0x60, 0x60, 0x60))

# the changed nets' wires
kinds = {}
for line in open(f"{build}/eco_changes.txt"):
    kind, name = line.split()
    kinds[name] = "new" if name.startswith("eco_") else "routed again"
for line in open(f"{build}/eco_branches.txt"):
    if line.strip():
        kinds[line.split()[1]] = "branch"
for name in open(f"{build}/eco_neighbours.txt").read().split():
    kinds[name] = "neighbour"
for name, kind in kinds.items():
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    part = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(part):
            shape = part.shape
            if shape.isVia():
                continue
            x0, y0, x1, y1 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
            grow = 1500
            box(x0 - grow, y0 - grow, x1 + grow, y1 + grow, fill=COLOURS[kind])

# used spares on top, labelled by cluster
clusters = {}
for name in sorted(used):
    bbox = block.findInst(name).getBBox()
    box(bbox.xMin() - 6000, bbox.yMin() - 6000, bbox.xMax() + 6000, bbox.yMax() + 6000, fill=(0xA0, 0x00, 0xC0))
    cluster, kind = name[len("spare_"):].rsplit("_", 1)
    clusters.setdefault(cluster, (bbox, []))[1].append(kind)
for index, (cluster, (bbox, members)) in enumerate(sorted(clusters.items())):
    left, top = pixel(bbox.xMin(), bbox.yMin())
    unit_picture.draw_text(image, left - 20, top + 12 + 16 * (index % 2), f"{cluster}: {' '.join(members)}",
                           (0xA0, 0x00, 0xC0))

# legend, in two rows
entries = [("new net", COLOURS["new"]), ("net routed again", COLOURS["routed again"]),
           ("net on Metal5 with a branch", COLOURS["branch"]), ("neighbour routed again", COLOURS["neighbour"]),
           ("spare used", (0xA0, 0x00, 0xC0)), ("spare cluster", (0x60, 0x60, 0x60))]
for row in range(2):
    left = MARGIN
    top = height - 62 + 26 * row
    for label, colour in entries[3 * row:3 * row + 3]:
        unit_picture.draw_box(image, left, top, left + 14, top + 14, fill=colour)
        unit_picture.draw_text(image, left + 20, top, label, (0, 0, 0))
        left += 40 + unit_picture.text_width(label)
unit_picture.write_png(out, image)
print(f"{out}: {width} x {height}")
