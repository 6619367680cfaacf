#!/usr/bin/env python3
"""Write a spoiled copy of an abstract for make f140_abstract_fault: chain_in_valid's shapes move 0.48 um east and
the first VDD strap that reaches y = 1153.12 ends at 1100.00. Fails when either change finds nothing to change.

    spoil_abstract.py IN.lef OUT.lef
"""
import sys

source, target = sys.argv[1:3]
pin = None
moved = cut = 0
out = []
for line in open(source).read().splitlines():
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["END"] and words[1:] == [pin]:
        pin = None
    elif pin == "chain_in_valid" and words[:1] == ["RECT"]:
        x0, y0, x1, y1 = (float(w) for w in words[1:5])
        line = f"        RECT  {x0 + 0.48:.2f} {y0:.2f} {x1 + 0.48:.2f} {y1:.2f} ;"
        moved += 1
    elif pin == "VDD" and words[:1] == ["RECT"] and not cut and words[4] == "1153.12":
        line = line.replace("1153.12 ;", "1100.00 ;")
        cut += 1
    out.append(line)
if not moved or not cut:
    sys.exit(f"spoil_abstract: moved {moved} shapes of chain_in_valid and cut {cut} VDD straps")
open(target, "w").write("\n".join(out) + "\n")
