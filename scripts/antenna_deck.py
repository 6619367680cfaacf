#!/usr/bin/env python3
"""Writes the strict antenna deck: the kit's KLayout antenna deck with each diode counted from its own metal.

    antenna_deck.py KIT_DECK OUT

The kit's deck (section 7.1 of the kit's layout rules, Ant.a to Ant.i) judges a net by the diode that the
whole finished net joins, so a diode that only a higher metal joins to a gate protects that gate on every lower
metal too. In this copy a diode or driver diffusion counts on a layer only when the metal up to that layer joins
it to the gate: the layer's area is then left out of the gate's cumulative ratio, and every gate is held to the
ratio of Ant.b and Ant.d (200 for metal, 20 for vias). The copy is written into the build folder at run time;
nothing of the kit's deck is kept in the repository. Each edit must match the kit's text exactly as many times
as expected, or the script fails, so a changed deck stops the check instead of weakening it.
"""
import os
import sys

EDITS = [
    # the diode flag that selects Ant.e/Ant.f is never set: every gate is held to Ant.b/Ant.d
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)", 1),
    # each layer's net evaluation also sees the diffusion that the metal up to that layer joins
    ("{ var => eval(layer.to_s) }", '{ "d" => diode, var => eval(layer.to_s) }', 1),
    # a layer's area counts only on nets that have no diode joined up to that layer
    ("put('#{ratio_name}', area(#{var}) / area)", "put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)", 1),
    # the rule values come from the kit's folder, not from the copy's
    ("  script_dir = File.expand_path(File.dirname(__FILE__))\n", None, 1),
]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    kit_deck, out = sys.argv[1:]
    text = open(kit_deck).read()
    kit_dir = os.path.dirname(os.path.abspath(kit_deck))
    for old, new, count in EDITS:
        found = text.count(old)
        if found != count:
            sys.exit(f"antenna_deck: expected {count} of {old.strip()!r} in {kit_deck}, found {found}")
        if new is None:
            new = f"  script_dir = {kit_dir!r}\n"
        text = text.replace(old, new)
    with open(out, "w") as handle:
        handle.write(f"# Written by scripts/antenna_deck.py from {kit_deck}; do not edit.\n")
        handle.write(text)


if __name__ == "__main__":
    main()
