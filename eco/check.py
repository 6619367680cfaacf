#!/usr/bin/env python3
"""Compares the router checker's markers round the changed nets in the revision and in the base.

    eco/check.py BUILD_DIR

The router held every other net as fixed special wires, and it judges spacing to such wires more loosely than to
routed ones. So a marker that the revision has and the base lacks at the same place is the change's. Its
neighbours go to eco_close.txt, for the next attempt of eco/route.py to route again. A marker between changed nets
alone cannot be mended that way, and fails.
"""
import sys

build = sys.argv[1]


def markers(tag):
    return {line.strip() for line in open(f"{build}/eco_markers_{tag}.txt") if line.strip()}


changed = set(open(f"{build}/eco_rerouted.txt").read().split())
changed |= {line.split()[1] for line in open(f"{build}/eco_branches.txt") if line.strip()}
new = sorted(markers("after") - markers("before"))
close = set()
own = 0
with open(f"{build}/eco_check.rpt", "w") as out:
    for marker in new:
        kind, layer, place, sources = marker.split("|")
        names = [name for name in sources.split(",") if name]
        out.write(f"{kind} on {layer} at {place}: {', '.join(names)}\n")
        others = [name for name in names if name not in changed]
        if others:
            close.update(others)
        else:
            own += 1
with open(f"{build}/eco_close.txt", "a") as out:
    for name in sorted(close):
        out.write(name + "\n")
print(f"ECO check: {len(new)} markers that the base lacks, {len(close)} neighbours too close, {own} between "
      f"changed nets alone")
sys.exit(1 if new else 0)
