#!/usr/bin/env python3
"""Unit table of a placed or routed pkd, from the tables that scripts/unit_dump.tcl writes.

    python3 scripts/unit_table.py DUMP_DIR [--rst FILE] [--json FILE]

Each cell is given to a unit:
- a cell whose name carries a unit's instance path (registers, clock gates, SRAMs and the cells that the
  floorplan and scan scripts name) belongs to that unit;
- the clock tree's buffers and inverters (clkbuf_*, clkload*, delaybuf_*) form the unit 'clock tree', and filler,
  decap, tap and antenna cells are left out;
- every other cell (the logic that synthesis names _N_, and the flow's repair buffers) belongs to the unit that
  takes most of its output's loads (logic that feeds both list banks, such as the key compare, counts as list
  control), found by working back from the named cells; a cell that only drives ports
  or unnamed cells with no unit takes the unit of most of its inputs' drivers.

So logic between two units counts with the unit that it feeds. The bits passing between units are the signal
nets whose driver lies in one unit and at least one load in another, counted once for each pair; scan links,
scan enable and reset pins are left out.
"""
import argparse
import collections
import json
import re
import sys

# unit, pattern on the cell name; the first match wins
UNITS = [
    ("write buffers", r"^u_map_writer\.g[a-z_]*\[\d+\]\.u_write_buffer\.|^u_map_writer\..*u_write_buffer"),
    ("map writer", r"^u_map_writer\."),
    ("coordinate ingress", r"^u_coord_ingress\."),
    ("gather", r"^u_gather\."),
    ("banks", r"^u_bank\d\."),
    ("crossbar", r"^u_xbar\."),
    ("peak test", r"^u_peak\."),
    ("divider and tables", r"^u_interp\.u_(range|doppler)_(divider|table)\."),
    ("interpolator", r"^u_interp\."),
    ("result queue", r"^u_list\.u_queue\."),
    ("list bank 0", r"^u_list\.g_bank\[0\]\.u_bank\."),
    ("list bank 1", r"^u_list\.g_bank\[1\]\.u_bank\."),
    ("list control", r"^u_list\."),
    ("chain in", r"^u_chain_in\."),
    ("chain out", r"^u_chain_out\."),
    ("reset synchronizer", r"^u_reset_sync\."),
    ("spares", r"^spare_"),
]
ORDER = [u for u, _ in UNITS] + ["clock tree", "ports and ties"]
CLOCK = re.compile(r"^(clkbuf_|clkload|delaybuf_)")
LEFT_OUT = re.compile(r"^(FILLER|TAP|PHY|ANTENNA|antenna_|decap)", re.I)
COMPILED = [(u, re.compile(p)) for u, p in UNITS]
LIST_UNITS = ("result queue", "list bank 0", "list bank 1", "list control")
# scan links, scan enable and the core reset are not data between units
TEST_PINS = {"SCD", "SCE", "RESET_B"}


def named_unit(name):
    for unit, pattern in COMPILED:
        if pattern.search(name):
            return unit
    return None


def read(dump):
    cells = {}
    with open(f"{dump}/cells.tsv") as file:
        for line in file:
            name, master, area, x, y, kind, width, height = line.rstrip("\n").split("\t")
            cells[name] = dict(master=master, area=float(area), x=float(x), y=float(y), kind=kind,
                               width=float(width), height=float(height))
    nets = []
    with open(f"{dump}/nets.tsv") as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            sinks = []
            for sink in fields[2:]:
                if sink.startswith("PORT:"):
                    sinks.append((sink, ""))
                else:
                    cell, _, pin = sink.rpartition("/")
                    sinks.append((cell, pin))
            nets.append((fields[0], fields[1], sinks))
    return cells, nets


def assign(cells, nets):
    unit = {}
    for name, cell in cells.items():
        if cell["kind"] == "fill" or LEFT_OUT.search(name):
            continue
        if CLOCK.search(name):
            unit[name] = "clock tree"
            continue
        found = named_unit(name)
        if found:
            unit[name] = found
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for _, driver, sinks in nets:
        for sink, _ in sinks:
            loads[driver].append(sink)
            drivers[sink].append(driver)
    open_cells = [n for n, c in cells.items() if n not in unit and c["kind"] != "fill" and not LEFT_OUT.search(n)]

    def vote(neighbours):
        # spares take no logic: their flops feed only the scan chains
        count = collections.Counter(unit[n] for n in neighbours if n in unit and unit[n] not in ("clock tree", "spares"))
        # the key compare feeds both banks, so it counts with the list's control
        if count["list bank 0"] and count["list bank 1"]:
            return "list control"
        return count.most_common(1)[0][0] if count else None

    # work back from the named cells through the logic, one level a pass
    for pick in (lambda n: loads[n], lambda n: drivers[n]):
        changed = True
        while changed:
            changed = False
            found = {}
            for name in open_cells:
                if name in unit:
                    continue
                choice = vote(pick(name))
                if choice:
                    found[name] = choice
            if found:
                unit.update(found)
                changed = True
    for name in open_cells:
        unit.setdefault(name, "ports and ties")
    return unit


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * (len(ordered) - 1) + 0.5))]


def table(cells, nets, unit):
    rows = {}
    for name, owner in unit.items():
        cell = cells[name]
        row = rows.setdefault(owner, dict(cells=0, registers=0, area=0.0, xs=[], ys=[]))
        # the SRAMs themselves are not counted in their bank's cells or area
        if cell["kind"] == "macro":
            continue
        row["cells"] += 1
        row["registers"] += cell["kind"] == "register"
        row["area"] += cell["area"]
        row["xs"].append(cell["x"])
        row["ys"].append(cell["y"])
    summary = {}
    for owner, row in rows.items():
        xs, ys = row["xs"], row["ys"]
        entry = dict(cells=row["cells"], registers=row["registers"], area=round(row["area"]))
        if xs:
            entry.update(
                x_mean=round(sum(xs) / len(xs)), y_mean=round(sum(ys) / len(ys)),
                x10=round(percentile(xs, 0.1)), x90=round(percentile(xs, 0.9)),
                y10=round(percentile(ys, 0.1)), y90=round(percentile(ys, 0.9)))
        summary[owner] = entry
    crossings = collections.Counter()
    for _, driver, sinks in nets:
        source = "ports and ties" if driver.startswith("PORT:") else unit.get(driver)
        if source is None or source == "clock tree":
            continue
        targets = set()
        for sink, pin in sinks:
            if pin in TEST_PINS:
                continue
            target = "ports and ties" if sink.startswith("PORT:") else unit.get(sink)
            if target and target != source and target != "clock tree":
                targets.add(target)
        for target in targets:
            crossings[(source, target)] += 1
    return summary, crossings


ENTRY = re.compile(r"^u_list\.g_bank\[(\d)\]\.u_bank\.g_entry\[(\d+)\]\.")


def entry_spans(cells):
    boxes = {}
    for name, cell in cells.items():
        match = ENTRY.match(name)
        if match and cell["kind"] == "register":
            key = (int(match.group(1)), int(match.group(2)))
            box = boxes.setdefault(key, [cell["x"], cell["y"], cell["x"], cell["y"], 0])
            box[0], box[1] = min(box[0], cell["x"]), min(box[1], cell["y"])
            box[2], box[3] = max(box[2], cell["x"]), max(box[3], cell["y"])
            box[4] += 1
    return {k: dict(registers=b[4], width=round(b[2] - b[0]), height=round(b[3] - b[1]))
            for k, b in sorted(boxes.items())}


def broadcast_boxes(cells):
    boxes = {}
    for name, cell in cells.items():
        match = ENTRY.match(name)
        if match and cell["kind"] == "register":
            box = boxes.setdefault(int(match.group(2)), [cell["x"], cell["y"], cell["x"], cell["y"]])
            box[0], box[1] = min(box[0], cell["x"]), min(box[1], cell["y"])
            box[2], box[3] = max(box[2], cell["x"]), max(box[3], cell["y"])
    return {k: dict(half_perimeter=round(b[2] - b[0] + b[3] - b[1])) for k, b in sorted(boxes.items())}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("dump")
    parser.add_argument("--json")
    parser.add_argument("--label", default="", help="source named in the output")
    args = parser.parse_args()
    cells, nets = read(args.dump)
    unit = assign(cells, nets)
    summary, crossings = table(cells, nets, unit)
    spans = entry_spans(cells)
    if not spans:
        print("FAIL  no list entry registers found")
        return 1
    print(f"units of {args.label or args.dump}")
    print(f"{'unit':22s} {'cells':>6s} {'regs':>5s} {'area um2':>9s}  {'x 10-90% (um)':>13s}  {'y 10-90% (um)':>13s}  mean")
    for owner in ORDER:
        if owner not in summary:
            continue
        s = summary[owner]
        where = (f"{s['x10']:5d}-{s['x90']:<5d}    {s['y10']:5d}-{s['y90']:<5d}    ({s['x_mean']}, {s['y_mean']})"
                 if "x10" in s else "")
        print(f"{owner:22s} {s['cells']:6d} {s['registers']:5d} {s['area']:9d}  {where}")
    print("bits between units (nets from the first unit with a load in the second), 16 and more")
    for (source, target), count in sorted(crossings.items(), key=lambda i: -i[1]):
        if count >= 16:
            print(f"  {source:22s} -> {target:22s} {count:5d}")
    widths = [s["width"] for s in spans.values()]
    print(f"list entries: {len(spans)}, register span in x: {min(widths)} to {max(widths)} um, "
          f"mean {sum(widths) / len(widths):.0f} um")
    # stays_ahead[i] reaches entry i of both banks, so its wire is at least the half perimeter of their box
    broadcasts = broadcast_boxes(cells)
    lengths = [b["half_perimeter"] for b in broadcasts.values()]
    print(f"stays_ahead broadcasts (half perimeter of entry i in both banks): {min(lengths)} to {max(lengths)} um, "
          f"mean {sum(lengths) / len(lengths):.0f} um")
    if args.json:
        with open(args.json, "w") as file:
            json.dump(dict(source=args.label, units=summary,
                           crossings=[[s, t, c] for (s, t), c in sorted(crossings.items())],
                           entries={f"{b}.{e}": v for (b, e), v in spans.items()},
                           broadcasts=broadcasts), file, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
