"""The nets that the notch ECO changed: loads and wire by layer before and after, and the wire that it added.

    openroad -python -exit eco/nets.py BASE.odb REVISION.odb BUILD_DIR

Writes BUILD_DIR/eco_nets.rpt. Lengths are the centre lines of the routed segments, in um.
"""
import sys

import odb

base_path, revision_path, build = sys.argv[1:4]


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def wire(net):
    """Wire length by layer, and the via count, of a net's routing."""
    lengths = {}
    vias = 0
    if net is None or net.getWire() is None:
        return lengths, vias
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    part = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(part):
            shape = part.shape
            if shape.isVia():
                vias += 1
                continue
            layer = shape.getTechLayer().getName()
            width = min(shape.getDX(), shape.getDY())
            lengths[layer] = lengths.get(layer, 0.0) + (max(shape.getDX(), shape.getDY()) - width) / 1000.0
    return lengths, vias


def loads(net):
    return 0 if net is None else sum(1 for iterm in net.getITerms() if iterm.isInputSignal())


base = load(base_path)
revision = load(revision_path)
names = []
for line in open(f"{build}/eco_changes.txt"):
    kind, name = line.split()
    names.append((name, kind))
names += [(name, "neighbour") for name in open(f"{build}/eco_neighbours.txt").read().split()]

added_total = 0.0
rows = []
for name, kind in names:
    before, before_vias = wire(base.findNet(name))
    after, after_vias = wire(revision.findNet(name))
    added = sum(after.values()) - sum(before.values())
    added_total += added
    layers = sorted(set(before) | set(after))
    detail = ", ".join(f"{layer} {before.get(layer, 0):.1f} -> {after.get(layer, 0):.1f}" for layer in layers)
    rows.append(f"{name:44s} {kind:9s} loads {loads(base.findNet(name))} -> {loads(revision.findNet(name))}  "
                f"wire {sum(before.values()):7.1f} -> {sum(after.values()):7.1f} um  vias {before_vias} -> "
                f"{after_vias}  ({detail})")

# nets whose wires differ anywhere, the changed ones included
differ = 0
for net in revision.getNets():
    old = base.findNet(net.getName())
    if old is None or wire(old) != wire(net):
        differ += 1

with open(f"{build}/eco_nets.rpt", "w") as out:
    for row in rows:
        out.write(row + "\n")
    out.write(f"wire added: {added_total:.1f} um over {len(rows)} nets; nets whose wires differ from the base: "
              f"{differ}\n")
print(open(f"{build}/eco_nets.rpt").read())
