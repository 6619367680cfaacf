#!/usr/bin/env python3
"""Write an RST table of worst slack by group from the TSV files of scripts/slack_groups.tcl.

    group_table.py "HEADING=FILE.tsv" ...

Each argument gives one column. A row is a group, and a cell its worst slack in ns, with the count of failing
endpoints behind it where there are any. Fails on a missing or unreadable file, a file with no groups, or files
whose groups differ.
"""
import csv
import sys


def read(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as problem:
        sys.exit(f"group_table: {problem}")
    if not rows or "group" not in rows[0] or "worst_ns" not in rows[0]:
        sys.exit(f"group_table: {path}: no groups")
    return {row["group"]: row for row in rows}, [row["group"] for row in rows]


def main():
    if len(sys.argv) < 2 or any("=" not in argument for argument in sys.argv[1:]):
        sys.exit(__doc__)
    columns = []
    order = None
    for argument in sys.argv[1:]:
        heading, path = argument.rsplit("=", 1)
        table, groups = read(path)
        if order is None:
            order = groups
        elif groups != order:
            sys.exit(f"group_table: {path}: groups {groups} differ from {order}")
        columns.append((heading, table))
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - group")
    for heading, _ in columns:
        print(f"     - {heading}")
    for group in order:
        print(f"   * - {group.replace('_', ' ')}")
        for _, table in columns:
            row = table[group]
            cell = row["worst_ns"]
            if cell not in ("-", "") and int(row["failing"]):
                cell += f" ({row['failing']} failing)"
            print(f"     - {cell}")


if __name__ == "__main__":
    main()
