#!/usr/bin/env python3
"""Puts the wires that eco/route.py made into the patched DEF of eco/notch.tcl.

    eco/splice.py BUILD_DIR

A net routed again in full takes its entry from eco_routed.def. A net that gained pins keeps its own wires and
takes its branch's wires besides. Every other line of eco_patched.def is copied unchanged, so the held nets keep
their wires exactly. The result is final.def, and eco_wires.def holds the changed nets' wires alone, which
eco/finish.tcl reads into the patched database.
"""
import re
import sys


def net_entries(path):
    """The NETS section of a DEF: the lines before it, the entries by net name, their order, the lines after it."""
    lines = open(path).read().split("\n")
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.strip() == "END NETS"), None)
    if start is None or end is None or end < start:
        sys.exit(f"FAIL  {path}: no NETS section")
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        text = line.strip()
        if current is None:
            if not text.startswith("- "):
                sys.exit(f"FAIL  {path}: unexpected line in NETS: {text[:80]}")
            name = text.split()[1]
            current = []
        current.append(line)
        if text.endswith(";"):
            if name in entries:
                sys.exit(f"FAIL  {path}: net {name} twice")
            entries[name] = current
            order.append(name)
            current = None
    if current is not None:
        sys.exit(f"FAIL  {path}: the last net entry has no end")
    if int(lines[start].split()[1]) != len(order):
        sys.exit(f"FAIL  {path}: NETS declares {lines[start].split()[1]} nets and holds {len(order)}")
    return lines[:start + 1], entries, order, lines[end:]


def pins(entry):
    """The connections of an entry: everything before its first property."""
    return " ".join(" ".join(entry).split("+")[0].split())


def wiring(entry):
    """The routing statements of an entry, each starting with NEW, without the final semicolon."""
    text = "\n".join(entry)
    match = re.search(r"\+ ROUTED ", text)
    if not match:
        return []
    body = text[match.start():].rstrip().rstrip(";").rstrip()
    body = "NEW " + body[len("+ ROUTED "):]
    return ["      " + line.strip() for line in body.split("\n") if line.strip()]


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    build = sys.argv[1]
    head, patched, order, tail = net_entries(f"{build}/eco_patched.def")
    _, routed, _, _ = net_entries(f"{build}/eco_routed.def")

    reroute = open(f"{build}/eco_rerouted.txt").read().split()
    branches = [line.split() for line in open(f"{build}/eco_branches.txt") if line.strip()]

    for name in reroute:
        if name not in patched or name not in routed:
            sys.exit(f"FAIL  {name} is missing from the patched or the routed DEF")
        if pins(patched[name]) != pins(routed[name]):
            sys.exit(f"FAIL  {name} has other connections in the routed DEF")
        if not wiring(routed[name]) and len([p for p in pins(routed[name]).split("(") if p.strip()]) > 2:
            sys.exit(f"FAIL  {name} has no wires in the routed DEF")
        patched[name] = routed[name]

    for scratch, name in branches:
        if scratch not in routed or name not in patched:
            sys.exit(f"FAIL  branch {scratch} of {name} is missing")
        added = wiring(routed[scratch])
        if not added:
            sys.exit(f"FAIL  branch {scratch} of {name} has no wires")
        entry = patched[name]
        last = entry[-1].rstrip()
        if not last.endswith(";"):
            sys.exit(f"FAIL  {name}: its entry does not end with a semicolon")
        patched[name] = entry[:-1] + [last[:-1].rstrip()] + added[:-1] + [added[-1] + " ;"]

    with open(f"{build}/final.def", "w") as out:
        out.write("\n".join(head + [line for name in order for line in patched[name]] + tail))

    changed = reroute + [name for _, name in branches]
    preamble = [line for line in head if line.split()[:1] in (["VERSION"], ["DIVIDERCHAR"], ["BUSBITCHARS"],
                                                                 ["DESIGN"], ["UNITS"])]
    with open(f"{build}/eco_wires.def", "w") as out:
        out.write("\n".join(preamble) + f"\nNETS {len(changed)} ;\n")
        for name in changed:
            lines = wiring(patched[name])
            if lines:
                lines[0] = lines[0].replace("NEW ", "+ ROUTED ", 1)
                out.write(f"- {name}\n" + "\n".join(lines) + " ;\n")
            else:
                out.write(f"- {name} ;\n")
        out.write("END NETS\nEND DESIGN\n")
    print(f"final.def: {len(reroute)} nets routed again, {len(branches)} branches added")


if __name__ == "__main__":
    main()
