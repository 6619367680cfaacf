#!/usr/bin/env python3
"""Energy per cycle of a level against a reference level, on sign-off's figure and with the SRAM access energy counted.

    python3 scripts/energy_ratio.py LEVEL.json REFERENCE.json --max 1.10

Both files are written by scripts/sram_energy.py (make sram_energy). The energy per cycle is the power times the
period of the level's own run. Prints a PASS or FAIL line for each figure and exits 1 on any FAIL.
"""

import argparse
import json
import sys
from pathlib import Path

FIELDS = ("level", "period_ns", "counted_total_mw", "signoff_figures")


def load(path):
    path = Path(path)
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    data = json.loads(path.read_text())
    for field in FIELDS:
        if field not in data:
            raise ValueError(f"{path} has no {field}")
    power = data["signoff_figures"].get("power_mw")
    if power is None:
        raise ValueError(f"{path} has no sign-off power_mw")
    period = float(data["period_ns"])
    return data["level"], {"sign-off": float(power) * period, "counted": float(data["counted_total_mw"]) * period}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("reference")
    parser.add_argument("--max", type=float, required=True, help="highest ratio of energy per cycle")
    args = parser.parse_args()
    try:
        name, energy = load(args.level)
        reference_name, reference = load(args.reference)
    except (ValueError, json.JSONDecodeError) as error:
        print(f"FAIL  {error}")
        return 1
    failed = 0
    for figure in ("sign-off", "counted"):
        ratio = energy[figure] / reference[figure]
        verdict = "PASS" if ratio <= args.max else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict}  {figure:8s} {name} {energy[figure]:.1f} pJ a cycle, {reference_name} {reference[figure]:.1f} pJ,"
              f" ratio {ratio:.3f} (at most {args.max:.2f})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
