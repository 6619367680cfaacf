#!/usr/bin/env python3
"""Compare two abstracts (LEF) of pkd for the same slot in a chip.

Two levels fit the same slot when their macros have the same name, class, size and origin, the same pins with the
same direction and use, and every pin's shapes on the same layers at the same places, supply pins included. Antenna
figures and obstructions may differ: they follow each level's own routing. The script prints one line for each item,
PASS or FAIL, and a last line; it exits 1 on any difference and 2 on a file that it cannot read or a line inside a
pin that it does not know.

    compare_abstracts.py REFERENCE.lef OTHER.lef
"""
import re
import sys

PIN_SKIP = re.compile(r"^(ANTENNA\w*|SHAPE)\b")


def error(text):
    print(f"ERROR {text}", file=sys.stderr)
    sys.exit(2)


def read_lef(path):
    """Return the macro's header fields and, by pin, its direction, use and sorted shapes."""
    try:
        lines = open(path).read().splitlines()
    except OSError as problem:
        error(f"{path}: {problem}")
    header = {}
    pins = {}
    macro = None
    pin = None
    layer = None
    in_obs = False
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        if macro is None:
            if words[0] == "MACRO":
                macro = words[1]
                header["name"] = macro
            continue
        if in_obs:
            if words[0] == "END" and len(words) == 1:
                in_obs = False
            continue
        if pin is None:
            if words[0] == "OBS":
                in_obs = True
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif words[0] in ("CLASS", "FOREIGN", "SIZE", "ORIGIN", "SYMMETRY", "SITE"):
                header[words[0].lower()] = " ".join(words[1:])
            elif words[0] == "END" and words[1:] == [macro]:
                macro = ""
                break
            continue
        # inside a pin
        if words[0] == "END" and words[1:] == [pin]:
            pins[pin]["shapes"].sort()
            pin = None
        elif words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif words[0] == "PORT" or (words[0] == "END" and len(words) == 1):
            layer = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer is not None:
            pins[pin]["shapes"].append((layer, tuple(round(float(w), 3) for w in words[1:5])))
        elif PIN_SKIP.match(words[0]):
            continue
        else:
            error(f"{path}:{number}: unknown line in pin {pin}: {raw.strip()}")
    if macro != "":
        error(f"{path}: no complete MACRO")
    if not pins:
        error(f"{path}: no pins")
    return header, pins


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    reference_path, other_path = sys.argv[1:]
    reference_header, reference = read_lef(reference_path)
    other_header, other = read_lef(other_path)
    failures = 0

    def item(name, ok, detail):
        nonlocal failures
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name}  {detail}")

    for key in sorted(set(reference_header) | set(other_header)):
        a, b = reference_header.get(key), other_header.get(key)
        item(f"macro/{key}", a == b, a if a == b else f"{a} against {b}")
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    item("pins/set", not missing and not extra,
         f"{len(reference)} pins" if not missing and not extra
         else f"missing {' '.join(missing[:8])}{' ...' if len(missing) > 8 else ''}; "
              f"extra {' '.join(extra[:8])}{' ...' if len(extra) > 8 else ''}")
    differ = {"direction": [], "use": [], "shapes": []}
    for name in sorted(set(reference) & set(other)):
        for field in differ:
            if reference[name][field] != other[name][field]:
                differ[field].append(name)
    for field, names in differ.items():
        item(f"pins/{field}", not names,
             "equal on every pin" if not names else f"{len(names)} differ: {' '.join(names[:8])}")
    supply = [name for name in reference if reference[name]["use"] in ("POWER", "GROUND")]
    item("pins/supply", bool(supply) and all(name in other and other[name] == reference[name] for name in supply),
         f"{' '.join(sorted(supply))}, "
         f"{sum(len(reference[name]['shapes']) for name in supply)} shapes" if supply else "no supply pin")
    print(f"{'ABSTRACTS EQUAL' if failures == 0 else 'ABSTRACTS DIFFER'}: {reference_path} against {other_path}, "
          f"{failures} failing item(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
