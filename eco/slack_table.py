#!/usr/bin/env python3
"""Before-and-after table of the notch ECO's slack by group, from scripts/eco_slack.tcl's files.

    eco/slack_table.py FOLDER [--limit NS]

FOLDER holds pkd_MODE.tsv (release 1.3) and pkd_eco1_MODE.tsv for the modes func and shift. The list loop, the port
groups and the chain hop's ports must keep their release 1.3 slack within the limit (0.020 ns), and the script
fails on a group that moved further or is missing.
"""
import argparse
import sys

KEPT = ("all", "list_loop", "inputs", "outputs", "chain_in", "chain_out")


def read(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL  {error}")
    for line in lines:
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"FAIL  {path}: unparsed line: {line}")
        rows[(fields[0], fields[1])] = (fields[2], fields[3])
    return rows


def value(text):
    return None if text in ("-", "") else float(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--limit", type=float, default=0.020)
    args = parser.parse_args()
    failed = []
    for mode in ("func", "shift"):
        before = read(f"{args.folder}/pkd_{mode}.tsv")
        after = read(f"{args.folder}/pkd_eco1_{mode}.tsv")
        print(f"{mode}: group, corner, setup release 1.3 -> pkd_eco1, hold release 1.3 -> pkd_eco1 (ns)")
        for key in list(after) + [key for key in before if key not in after]:
            old = before.get(key, ("-", "-"))
            new = after.get(key, ("-", "-"))
            print(f"  {key[0]:44s} {key[1]:5s} {old[0]:>7s} -> {new[0]:>7s}   {old[1]:>7s} -> {new[1]:>7s}")
            if key[0] not in KEPT:
                continue
            for was, now in zip(old, new):
                if value(was) is None or value(now) is None:
                    failed.append(f"{mode} {key[0]} {key[1]}: missing")
                elif abs(value(now) - value(was)) > args.limit + 1e-9:
                    failed.append(f"{mode} {key[0]} {key[1]}: {was} -> {now}")
        for group in KEPT:
            if mode == "shift" and group.startswith("chain_"):
                continue
            if (group, "slow") not in after:
                failed.append(f"{mode} {group}: not reported")
    for line in failed:
        print(f"FAIL  {line} (limit {args.limit:.3f} ns)")
    print("ECO1_SLACK " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
