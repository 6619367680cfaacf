"""Routes what eco/notch.tcl changed, with every other wire held where it is.

    BUILD_DIR=build/pkd_eco1 openroad -python -exit eco/route.py

The router moves neighbours and clock trunks when it mends a short, so in this scratch session every net that the
change leaves alone is special and its wires are fixed shapes. A net that loses a pin, and each new net, is routed
again in full, and its old wires must lie on Metal1 to Metal4. A net that only gains pins keeps its wires, some of
which may be on Metal5, and the new pins get a branch of their own: a scratch net from the pins to a short window
cut out of the net's nearest Metal2 or Metal3 segment, which stands in as a pin. eco/splice.py adds each branch's
wires to its net. The session reads the DEF, because a database held this way stops the router.
"""
import os
import re
import sys

import odb
from openroad import Design, Tech

ECO_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Via1", "Via2", "Via3"}
ANCHOR_LAYERS = ("Metal2", "Metal3")
# An anchor window is 2 um of a segment, at least 1.5 um from its ends and 0.5 um clear of the net's vias.
ANCHOR_HALF = 1000
ANCHOR_END = 1500
ANCHOR_VIA_CLEARANCE = 500

build = os.environ["BUILD_DIR"]
kit = os.environ["PLATFORM_DIR"]
tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tech.readLef(f"{kit}/lef/sg13g2_tech.lef")
tech.readLef(f"{kit}/lef/sg13g2_stdcell.lef")
tech.readLef(f"{os.environ['SRAM_DIR']}/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef")
design.readDef(f"{build}/eco_patched.def")
block = design.getBlock()
tcl(f"set_thread_count {os.environ['THREADS']}")


def shapes(net):
    """Every segment and via of a net's wire, as (kind, layer or via, x0, y0, x1, y1)."""
    found = []
    wire = net.getWire()
    if wire is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    part = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(part):
            shape = part.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                found.append(("via", via, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            else:
                found.append(("segment", shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                              shape.yMax()))
    return found


def layers(net):
    names = set()
    for kind, item, *_ in shapes(net):
        if kind == "via":
            names |= {item.getBottomLayer().getName(), item.getTopLayer().getName(),
                      re.sub(r"_.*", "", item.getName())}
        else:
            names.add(item.getName())
    return names


# The wire path walk leaves out the router's patches (RECT in the DEF), so they are read from the DEF's text.
patches = {}
with open(f"{build}/eco_patched.def") as text:
    net_name = None
    for line in text:
        words = line.split()
        if words[:1] == ["-"]:
            net_name = words[1]
        for layer, x, y, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", line):
            x, y = int(x), int(y)
            patches.setdefault(net_name, []).append(
                (layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))


def hold(net, window=None):
    """Makes the net special with its wire and patches as fixed boxes, leaving out an anchor window if given."""
    special = odb.dbSWire.create(net, "ROUTED")
    for layer, x0, y0, x1, y1 in patches.get(net.getName(), []):
        odb.dbSBox.create(special, block.getDataBase().getTech().findLayer(layer), x0, y0, x1, y1, "NONE")
    for kind, item, x0, y0, x1, y1 in shapes(net):
        if kind == "via":
            box = item.getBBox()
            odb.dbSBox.create(special, item, x0 - box.xMin(), y0 - box.yMin(), "NONE")
        elif window is not None and (item, x0, y0, x1, y1) == window["segment"]:
            for piece in window["pieces"]:
                odb.dbSBox.create(special, item, *piece, "NONE")
        else:
            odb.dbSBox.create(special, item, x0, y0, x1, y1, "NONE")
    odb.dbWire.destroy(net.getWire())
    net.setSpecial()


def anchor_window(net, pins):
    """The window of the net's Metal2 to Metal4 segments nearest the pins, clear of the net's vias."""
    px = sum(pin.getAvgXY()[1] for pin in pins) // len(pins)
    py = sum(pin.getAvgXY()[2] for pin in pins) // len(pins)
    all_shapes = shapes(net)
    vias = [box for kind, _, *box in all_shapes if kind == "via"]
    best = None
    for kind, layer, x0, y0, x1, y1 in all_shapes:
        if kind != "segment" or layer.getName() not in ANCHOR_LAYERS:
            continue
        horizontal = x1 - x0 > y1 - y0
        low, high = (x0, x1) if horizontal else (y0, y1)
        for middle in range(low + ANCHOR_END, high - ANCHOR_END + 1, 100):
            if horizontal:
                box = (middle - ANCHOR_HALF, y0, middle + ANCHOR_HALF, y1)
            else:
                box = (x0, middle - ANCHOR_HALF, x1, middle + ANCHOR_HALF)
            c = ANCHOR_VIA_CLEARANCE
            if any(not (vx1 < box[0] - c or vx0 > box[2] + c or vy1 < box[1] - c or vy0 > box[3] + c)
                   for vx0, vy0, vx1, vy1 in vias):
                continue
            reach = abs((box[0] + box[2]) // 2 - px) + abs((box[1] + box[3]) // 2 - py)
            if best is None or reach < best["reach"]:
                if horizontal:
                    pieces = [(x0, y0, box[0], y1), (box[2], y0, x1, y1)]
                else:
                    pieces = [(x0, y0, x1, box[1]), (x0, box[3], x1, y1)]
                best = {"reach": reach, "layer": layer, "box": box, "segment": (layer, x0, y0, x1, y1),
                        "pieces": pieces}
    if best is None:
        sys.exit(f"FAIL  {net.getName()}: no Metal2 to Metal4 segment has room for a branch")
    return best


# what eco/notch.tcl changed
# A net that only gains pins is routed again in full too when all its wires lie on Metal1 to Metal4, and gets a
# branch only when it reaches higher.
reroute = []
branch = []
for line in open(f"{build}/eco_changes.txt"):
    kind, name = line.split()
    net = block.findNet(name)
    if net is None:
        sys.exit(f"FAIL  {name} is not in the patched DEF")
    if kind == "branch" and layers(net) <= ECO_LAYERS:
        kind = "reroute"
    (reroute if kind == "reroute" else branch).append(net)

# A held Metal2 wire across a pin that the change joins leaves the router no way onto the pin, so such a
# neighbour is routed again too.
joined = []
for line in open(f"{build}/eco_joined_pins.txt"):
    _, instance, pin = line.split()
    box = block.findInst(instance).findITerm(pin).getBBox()
    joined.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
changed_names = {net.getName() for net in reroute + branch}
neighbours = []
for net in block.getNets():
    if net.getName() in changed_names or net.isSpecial() or net.getWire() is None:
        continue
    boxes = [iterm.getBBox() for iterm in net.getITerms()]
    if not boxes:
        continue
    near = 20000
    left = min(box.xMin() for box in boxes) - near
    right = max(box.xMax() for box in boxes) + near
    bottom = min(box.yMin() for box in boxes) - near
    top = max(box.yMax() for box in boxes) + near
    if not any(left <= x1 and right >= x0 and bottom <= y1 and top >= y0 for x0, y0, x1, y1 in joined):
        continue
    for kind, item, sx0, sy0, sx1, sy1 in shapes(net):
        if kind == "segment" and item.getName() == "Metal2" and any(
                sx0 < x1 and sx1 > x0 and sy0 < y1 and sy1 > y0 for x0, y0, x1, y1 in joined):
            neighbours.append(net)
            break
for net in neighbours:
    print(f"neighbour {net.getName()} crosses a joined pin on Metal2 and is routed again")

# Neighbours that an earlier attempt left too close to the new wires, as eco/check.tcl found them
if os.path.exists(f"{build}/eco_close.txt"):
    for name in open(f"{build}/eco_close.txt").read().split():
        net = block.findNet(name)
        if net is None or net in neighbours or net.getName() in changed_names:
            continue
        print(f"neighbour {name} was too close to the new wires in an earlier attempt and is routed again")
        neighbours.append(net)
reroute += neighbours
with open(f"{build}/eco_neighbours.txt", "w") as out:
    for net in neighbours:
        out.write(f"{net.getName()}\n")

# nets routed again in full
for net in reroute:
    beyond = sorted(layers(net) - ECO_LAYERS)
    if beyond:
        sys.exit(f"FAIL  {net.getName()} is routed again and has wires on {', '.join(beyond)}, beyond Metal4")
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())

# branches
# The pins that a net gains are those that eco/notch.tcl lists in eco_branch_pins.txt.
gained = {}
for line in open(f"{build}/eco_branch_pins.txt"):
    name, instance, pin = line.split()
    gained.setdefault(name, []).append(block.findInst(instance).findITerm(pin))
branch_nets = {}
held_windows = {}
for index, net in enumerate(branch):
    pins = gained.get(net.getName(), [])
    if not pins:
        sys.exit(f"FAIL  {net.getName()} gains no pin")
    window = anchor_window(net, pins)
    scratch = odb.dbNet.create(block, f"eco_branch_{index}")
    for pin in pins:
        pin.disconnect()
        pin.connect(scratch)
    anchor = odb.dbBTerm.create(scratch, f"eco_anchor_{index}")
    anchor.setIoType("INPUT")
    anchor_pin = odb.dbBPin.create(anchor)
    odb.dbBox.create(anchor_pin, window["layer"], *window["box"])
    anchor_pin.setPlacementStatus("PLACED")
    held_windows[net.getName()] = window
    branch_nets[scratch.getName()] = net.getName()
    print(f"branch {scratch.getName()} of {net.getName()}: {len(pins)} pins, anchor on {window['layer'].getName()} "
          f"at ({window['box'][0] / 1000:.2f}, {window['box'][1] / 1000:.2f}), {window['reach'] / 1000:.1f} um "
          f"from the pins")

# held nets
routed_names = {net.getName() for net in reroute} | set(branch_nets)
held = 0
for net in block.getNets():
    if net.getName() in routed_names or net.isSpecial() or net.getWire() is None:
        continue
    hold(net, held_windows.get(net.getName()))
    held += 1
print(f"held nets: {held}, routed again: {len(reroute)}, branches: {len(branch_nets)}")

# route
# Signal and clock wires of the revision go on Metal2 to Metal4, below the frozen Via4 and Metal5.
tcl("set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4")
tcl("global_route -verbose")
tcl(f"detailed_route -output_drc {build}/eco_route_drc.rpt -droute_end_iter 20 -verbose 1")
tcl(f"write_def {build}/eco_routed.def")
with open(f"{build}/eco_rerouted.txt", "w") as out:
    for net in reroute:
        out.write(f"{net.getName()}\n")
with open(f"{build}/eco_branches.txt", "w") as out:
    for scratch, name in sorted(branch_nets.items()):
        out.write(f"{scratch} {name}\n")

# Where a branch meets its net's held wire beside the window, the router sees two nets touch. They are one net
# once the branch is spliced in, so those markers are left out and every other marker fails.
markers = open(f"{build}/eco_route_drc.rpt").read().split("violation type:")[1:]
real = []
for marker in markers:
    sources = set(re.findall(r"net:(\S+)", marker))
    owners = {branch_nets.get(name, name) for name in sources}
    if len(sources) == 2 and len(owners) == 1:
        continue
    real.append(marker.strip().splitlines()[0:3])
print(f"routing markers: {len(markers)}, of a branch against its own net: {len(markers) - len(real)}")
for marker in real:
    print("  " + " | ".join(line.strip() for line in marker))
if real:
    sys.exit(f"FAIL  the changed nets left {len(real)} routing violations")
