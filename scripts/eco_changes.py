"""Cells that the ECO rounds added, removed, resized or moved, by kind: routed stage against the last round's database.

    openroad -python -no_init -exit scripts/eco_changes.py [BUILD_DIR]
"""
import collections
import os
import sys

import odb

build = sys.argv[1] if len(sys.argv) > 1 else os.environ.get("BUILD_DIR", "build/pkd")
FILL = ("sg13g2_fill_", "sg13g2_decap_")


def cells(path):
    if not os.path.exists(path):
        sys.exit(f"FAIL  {path} not found")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    found = {}
    for inst in db.getChip().getBlock().getInsts():
        master = inst.getMaster().getName()
        if master.startswith(FILL):
            continue
        found[inst.getName()] = (master, tuple(inst.getLocation()))
    return found


before = cells(f"{build}/10_route.odb")
after = cells(f"{build}/12_eco.odb")

# Kinds follow the name prefixes that the round and the resizer give their cells.
kinds = collections.Counter()
for name, (master, _) in after.items():
    if name in before:
        continue
    prefix = name.rstrip("0123456789").rstrip("_")
    kinds[f"added {prefix} ({master})"] += 1
for name in before:
    if name not in after:
        kinds[f"removed ({before[name][0]})"] += 1
for name, (master, place) in after.items():
    if name in before:
        if before[name][0] != master:
            kinds[f"resized {before[name][0]} to {master}"] += 1
        elif before[name][1] != place:
            kinds["moved by legalization"] += 1

print(f"ECO changes in {build}: {sum(kinds.values())}")
for kind, count in sorted(kinds.items()):
    print(f"  {count:5d}  {kind}")
