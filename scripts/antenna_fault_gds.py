# Small layouts for the fault check of the strict antenna deck:
#   klayout -b -r scripts/antenna_fault_gds.py -rd case=CASE -rd gds_file=OUT.gds
# Needs SRAM_DIR and PDK_ROOT in the environment.
#
# Each layout holds one SRAM of the design's size, at the origin, with a Metal2 wire of 300 um run from its
# A_ADDR[6] pin (one gate of 0.20 um2, so a ratio near 390 on Metal2 alone), and:
#   bare       no diode: Ant.b must fail on Metal2 and above.
#   high_diode an sg13g2_antennanp at the wire's far end that only Metal3 joins to the wire: the kit's deck
#              passes this net, the strict deck must fail it on Metal2.
#   diode      the same diode joined to the wire by Via1, on Metal2: the strict deck must pass it.
# The cells are read from the kit's GDS at run time.
import os

import pya

sram_dir = os.environ["SRAM_DIR"]
stdcell_gds = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
sram = "RM_IHPSG13_1P_512x32_c2_bm_bist"
if case not in ("bare", "high_diode", "diode"):
    raise RuntimeError(f"antenna_fault_gds: unknown case {case}")

layout = pya.Layout()
layout.read(os.path.join(sram_dir, "gds", sram + ".gds"))
layout.read(stdcell_gds)
for name in (sram, "sg13g2_antennanp"):
    if layout.cell(name) is None:
        raise RuntimeError(f"antenna_fault_gds: no cell {name} in the kit's GDS")
top = layout.create_cell("antenna_fault")
# Layers of the kit's layer map: Metal1 8/0, Via1 19/0, Metal2 10/0, Via2 29/0, Metal3 30/0
metal1, via1, metal2, via2, metal3 = (layout.layer(n, 0) for n in (8, 19, 10, 29, 30))


def box(layer, x1, y1, x2, y2):
    top.shapes(layer).insert(pya.DBox(x1, y1, x2, y2))


top.insert(pya.DCellInstArray(layout.cell(sram).cell_index(), pya.DTrans(0, 0)))
# A_ADDR[6] of the SRAM's abstract: Metal2, 192.28 to 192.54 by 0 to 0.26
x1, x2 = 192.28, 192.54
length = 300.0
box(metal2, x1, -length, x2, 0.26)
if case != "bare":
    # diode below the wire's end; its A pin has Metal1 at 0.38..0.98 by 2.08..2.68 in the cell
    dx, dy = x1 - 0.5, -length - 10.0
    top.insert(pya.DCellInstArray(layout.cell("sg13g2_antennanp").cell_index(), pya.DTrans(pya.DVector(dx, dy))))
    vx, vy = dx + 0.585, dy + 2.285
    box(via1, vx, vy, vx + 0.19, vy + 0.19)
    if case == "diode":
        # the wire runs down to the diode's pin on Metal2
        box(metal2, vx - 0.05, vy - 0.05, x2, -length)
    else:
        # a Metal2 pad on the diode, apart from the wire, joined to the wire's end through Metal3 only
        box(metal2, vx - 0.05, vy - 0.05, vx + 0.24, vy + 0.24)
        box(via2, vx, vy, vx + 0.19, vy + 0.19)
        box(via2, x1 + 0.035, -length + 0.5, x1 + 0.225, -length + 0.69)
        box(metal3, vx - 0.05, vy - 0.05, x2, -length + 0.74)
layout.write(gds_file)
print(f"antenna_fault_gds: case {case} written to {gds_file}")
