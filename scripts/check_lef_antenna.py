#!/usr/bin/env python3
"""Every signal pin of a block abstract carries its antenna figures: a gate area on inputs, a diffusion area on outputs."""

import argparse
import re
import sys

SUPPLIES = {"POWER", "GROUND"}


class Unreadable(Exception):
    pass


def read_pins(path):
    """{pin: {"DIRECTION": ..., "USE": ..., "ANTENNAGATEAREA": [values], "ANTENNADIFFAREA": [values]}} of every MACRO."""
    pins = {}
    macro = pin = None
    in_port = False
    for number, line in enumerate(open(path).read().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if macro is None:
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
            continue
        if pin is None:
            if words == ["END", macro]:
                macro = None
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                if pin in pins:
                    raise Unreadable(f"line {number}: pin {pin} is given twice")
                pins[pin] = {"ANTENNAGATEAREA": [], "ANTENNADIFFAREA": []}
            continue
        if in_port:
            in_port = words != ["END"]
            continue
        if words == ["PORT"]:
            in_port = True
        elif words == ["END", pin]:
            pin = None
        elif words[0] == "END":
            raise Unreadable(f"line {number}: {line.strip()} inside pin {pin}")
        elif words[0] in ("DIRECTION", "USE"):
            pins[pin][words[0]] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            try:
                value = float(words[1])
            except (IndexError, ValueError):
                raise Unreadable(f"line {number}: {line.strip()}") from None
            pins[pin][words[0]].append(value)
    if macro is not None or pin is not None:
        raise Unreadable(f"the file ends inside {'pin ' + pin if pin else 'macro ' + macro}")
    if not pins:
        raise Unreadable("no MACRO with pins")
    return pins


def problems(pins):
    """[(pin, text)] for every signal pin without the figure that its direction needs."""
    found = []
    for name, pin in pins.items():
        if pin.get("USE", "SIGNAL") in SUPPLIES:
            continue
        direction = pin.get("DIRECTION", "")
        gate, diffusion = pin["ANTENNAGATEAREA"], pin["ANTENNADIFFAREA"]
        if direction not in ("INPUT", "OUTPUT", "OUTPUT TRISTATE", "INOUT"):
            found.append((name, f"direction {direction or 'missing'}"))
            continue
        if direction in ("INPUT", "INOUT") and not gate:
            found.append((name, f"{direction.lower()} without ANTENNAGATEAREA"))
        if direction != "INPUT" and not diffusion:
            found.append((name, f"{direction.lower()} without ANTENNADIFFAREA"))
        elif direction != "INPUT" and max(diffusion) <= 0:
            found.append((name, f"{direction.lower()} with no driver diffusion (ANTENNADIFFAREA {max(diffusion)})"))
        if any(value < 0 for value in gate + diffusion):
            found.append((name, "negative antenna area"))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    args = parser.parse_args()

    try:
        pins = read_pins(args.lef)
    except (OSError, Unreadable) as problem:
        print(f"FAIL  {args.lef}: {problem}")
        return 1
    signals = [name for name, pin in pins.items() if pin.get("USE", "SIGNAL") not in SUPPLIES]
    if not signals:
        print(f"FAIL  {args.lef}: no signal pins")
        return 1

    found = problems(pins)
    for name, text in found:
        print(f"FAIL  {name} {text}")
    inputs = sum(pins[name].get("DIRECTION") == "INPUT" for name in signals)
    summary = f"{len(signals)} signal pins ({inputs} inputs, {len(signals) - inputs} outputs)"
    if found:
        print(f"check_lef_antenna: {len(found)} failures among {summary} of {args.lef}")
        return 1
    print(f"check_lef_antenna: {summary} of {args.lef} carry their antenna figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
