#!/usr/bin/env python3
"""Clock and register power of a signed-off pkd by part, unit and clock gate, from sign-off's own figures.

    python3 scripts/power_breakdown.py DUMP_DIR UNITS_DIR --signoff SIGNOFF_DIR --database ODB --out RST \
        [--sram-energy SRAM_ENERGY_JSON]

DUMP_DIR is written by scripts/power_breakdown.tcl and UNITS_DIR by scripts/unit_dump.tcl, both on ODB.
"""
import argparse
import collections
import hashlib
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import unit_table  # noqa: E402

TOLERANCE = 0.01
TREE_CLASSES = [
    ("tree_buffer", "CTS tree buffers (``clkbuf_*``)"),
    ("split_buffer", "fanout split buffers (``clkbuf_split*``)"),
    ("delay_buffer", "latency delay buffers (``delaybuf_*_clk``)"),
    ("dummy_load", "dummy loads (``clkload*``)"),
    ("port_buffer", "clock port buffer (``clk_port_buffer*``)"),
    ("other_buffer", "other buffers and inverters on clock nets"),
]
CLOCK_CLASSES = {name for name, _ in TREE_CLASSES} | {"gate"}
REGISTER_CLASSES = {"register", "spare_register"}
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class Failure(Exception):
    pass


def read_table(path, header):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"{path} is missing or empty")
    rows = []
    with open(path) as file:
        first = file.readline().rstrip("\n").split("\t")
        if first[:len(header)] != header:
            raise Failure(f"{path}: header {first}, expected {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < len(header):
                raise Failure(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            rows.append(fields)
    return rows


def number(path, value):
    try:
        return float(value)
    except ValueError:
        raise Failure(f"{path}: {value!r} is not a number") from None


def read_instances(path):
    power = {}
    for fields in read_table(path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]):
        name, cell, internal, switching, leakage, total = fields[:6]
        if name in power:
            raise Failure(f"{path}: {name} twice")
        power[name] = dict(cell=cell, internal=number(path, internal), switching=number(path, switching),
                           leakage=number(path, leakage), total=number(path, total))
    return power


def read_activity(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"{path} is missing or empty")
    activity = {}
    with open(path) as file:
        for line in file:
            match = ACTIVITY.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Failure(f"{path}: no pin activity found")
    return activity


def read_dump(folder):
    folder = Path(folder)
    splits = {}
    for name, cell, internal, clock_internal, switching, leakage in read_table(
            folder / "splits.tsv", ["instance", "cell", "internal_w", "clock_internal_w", "switching_w", "leakage_w"]):
        splits[name] = dict(cell=cell, internal=float(internal), clock_internal=float(clock_internal))
    cells = {}
    for fields in read_table(folder / "clock_cells.tsv",
                             ["instance", "cell", "class", "clock_pin", "clock_net", "driver", "group"]):
        name, cell, kind, pin, net, driver, group = fields
        cells[name] = dict(cell=cell, kind=kind, pin=pin, net=net, driver=driver, group=group)
    nets = {}
    with open(folder / "clock_nets.tsv") as file:
        file.readline()
        for line in file:
            fields = line.rstrip("\n").split("\t")
            loads = []
            for load in fields[5:]:
                pin, _, cap = load.rpartition("=")
                loads.append((pin, float(cap)))
            nets[fields[0]] = dict(driver=fields[1], rate=float(fields[2]), wire=float(fields[3]),
                                   pin=float(fields[4]), loads=loads)
    if not nets:
        raise Failure(f"{folder}/clock_nets.tsv holds no clock nets")
    enables = {}
    for fields in read_table(folder / "enables.tsv", ["instance", "kind", "d_source", "d_cell", "feedback_pin",
                                                       "enable_net", "enable_polarity"]):
        enables[fields[0]] = dict(kind=fields[1], d_cell=fields[3], feedback=fields[4], enable=fields[5],
                                  polarity=fields[6])
    return splits, cells, nets, enables


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def agree(what, value, reference, failures):
    difference = value - reference
    if abs(difference) > TOLERANCE * abs(reference):
        failures.append(f"{what}: {value:.4f} mW against {reference:.4f} mW ({difference:+.4f} mW)")


def mw(watts):
    return f"{watts * 1e3:.3f}"


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(w) for w in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


class Breakdown:
    def __init__(self, power, splits, cells, nets, enables, units):
        self.power, self.splits, self.cells, self.nets, self.enables = power, splits, cells, nets, enables
        self.units = units
        self.failures = []
        self.classify()
        self.book_switching()
        self.serve()

    # sign-off's groups: macros first, then the clock network, then registers
    def classify(self):
        self.kind = {}
        self.group = {}
        unknown = []
        for name, entry in self.power.items():
            cell = self.cells.get(name)
            if cell:
                if cell["cell"] != entry["cell"]:
                    unknown.append(f"{name} is {entry['cell']} in the power table but {cell['cell']} in the database")
                    continue
                kind = cell["kind"]
            elif name in self.units["cells"]:
                database_kind = self.units["cells"][name]["kind"]
                if database_kind in ("register", "macro"):
                    unknown.append(f"{name} ({entry['cell']}) is a {database_kind} outside the clock dump")
                    continue
                kind = "combinational"
            else:
                unknown.append(f"{name} ({entry['cell']}) is not in the database")
                continue
            if kind == "sram":
                group = "macro"
            elif kind in CLOCK_CLASSES:
                group = "clock"
            elif kind in REGISTER_CLASSES:
                group = "sequential"
            elif kind == "combinational":
                group = "combinational"
            else:
                unknown.append(f"{name} ({entry['cell']}) is a clock network cell of no known class")
                continue
            self.kind[name] = kind
            self.group[name] = group
        missing = [name for name in self.units["cells"] if name not in self.power]
        if missing:
            unknown.append(f"{len(missing):,} instances of the database have no row in the power table, "
                           f"such as {missing[0]}")
        for name in self.cells:
            if name in self.power and self.kind.get(name) in REGISTER_CLASSES | {"sram"} and name not in self.splits:
                unknown.append(f"{name} has no clock pin split")
        if unknown:
            raise Failure("unclassified: " + "; ".join(unknown[:5]) +
                          (f"; and {len(unknown) - 5} more" if len(unknown) > 5 else ""))

    # A clock net's switching is booked to the wire and to each load in proportion to the capacitance.
    def book_switching(self):
        self.charge = collections.Counter()
        self.wire = collections.Counter()
        self.other_loads = 0.0
        booked = 0.0
        for net_name, net in self.nets.items():
            if net["driver"] == "port:clk":
                continue
            driver = net["driver"].rpartition("/")[0]
            switching = self.power[driver]["switching"]
            booked += switching
            total = net["wire"] + net["pin"]
            if total <= 0:
                self.wire[net_name] += switching
                continue
            self.wire[net_name] += switching * net["wire"] / total
            pins = sum(cap for _, cap in net["loads"])
            for pin, cap in net["loads"]:
                share = switching * net["pin"] / total * (cap / pins if pins else 0.0)
                load = pin.rpartition("/")[0]
                if load in self.cells:
                    self.charge[load] += share
                else:
                    self.other_loads += share
        clock_switching = sum(self.power[n]["switching"] for n, g in self.group.items() if g == "clock")
        agree("switching of the clock nets' drivers against the clock network's switching", booked * 1e3,
              clock_switching * 1e3, self.failures)

    # The registers and SRAMs that each clock net serves, down through the tree and the gates.
    def serve(self):
        self.net_served = {}
        self.outputs = {}
        for name, net in self.nets.items():
            if net["driver"] != "port:clk":
                self.outputs[net["driver"].rpartition("/")[0]] = name
        for name in self.nets:
            self.served(name)
        self.unit = {}
        for name, cell in self.cells.items():
            kind = cell["kind"]
            if kind in REGISTER_CLASSES | {"sram", "gate"}:
                self.unit[name] = self.units["unit"].get(name, "ports and ties")
        for name, cell in self.cells.items():
            if cell["kind"] in CLOCK_CLASSES - {"gate"}:
                served = self.net_served.get(self.outputs.get(name), set()) or self.net_served.get(cell["net"], set())
                self.unit[name] = self.unit_of(served)
        self.net_unit = {}
        for name, net in self.nets.items():
            served = self.net_served[name]
            if served:
                self.net_unit[name] = self.unit_of(served)
            else:
                self.net_unit[name] = self.unit.get(net["driver"].rpartition("/")[0], "shared")

    def served(self, net_name):
        if net_name in self.net_served:
            return self.net_served[net_name]
        found = set()
        for pin, _ in self.nets[net_name]["loads"]:
            load = pin.rpartition("/")[0]
            kind = self.cells.get(load, {}).get("kind")
            if kind in REGISTER_CLASSES | {"sram"}:
                found.add(load)
            elif load in self.outputs:
                found |= self.served(self.outputs[load])
        self.net_served[net_name] = found
        return found

    def unit_of(self, served):
        units = {self.unit[name] for name in served}
        return units.pop() if len(units) == 1 else "shared"

    # Each instance's power in the parts of the breakdown: own power, clock pin charge, and for registers the
    # clock pin's internal power apart from the rest.
    def parts(self, name):
        entry = self.power[name]
        kind = self.kind[name]
        charge = self.charge[name]
        if kind in REGISTER_CLASSES:
            clock_internal = self.splits[name]["clock_internal"]
            rest = entry["internal"] - clock_internal + entry["leakage"]
            return {"register clock pins": (clock_internal, charge), "register rest": (rest, entry["switching"])}
        if kind == "sram":
            return {"SRAM clock pins": (0.0, charge)}
        if kind == "gate":
            return {"clock gates": (entry["internal"] + entry["leakage"], charge)}
        return {kind: (entry["internal"] + entry["leakage"], charge)}

    def check_splits(self):
        for kinds, label in ((REGISTER_CLASSES, "registers"), ({"sram"}, "SRAMs")):
            names = [n for n in self.splits if self.kind.get(n) in kinds]
            ours = sum(self.splits[n]["internal"] for n in names)
            theirs = sum(self.power[n]["internal"] for n in names)
            agree(f"internal power of the {label}, this session against sign-off's", ours * 1e3, theirs * 1e3,
                  self.failures)
            off = [n for n in names if abs(self.splits[n]["internal"] - self.power[n]["internal"])
                   > TOLERANCE * max(abs(self.power[n]["internal"]), 1e-12)]
            if off:
                self.failures.append(f"{len(off)} {label} differ from sign-off's internal power by over 1%, "
                                     f"such as {off[0]}")


def part_table(breakdown, figures):
    rows = collections.defaultdict(lambda: [0.0, 0.0])
    counts = collections.Counter()
    for name, kind in breakdown.kind.items():
        if breakdown.group[name] == "combinational":
            continue
        spare = breakdown.unit[name] == "spares"
        if spare:
            counts["spare flops" if kind in REGISTER_CLASSES else "spare tree"] += 1
        for part, (own, charge) in breakdown.parts(name).items():
            key = "spares" if spare else part
            rows[key][0] += own
            rows[key][1] += charge
            counts[key] += not spare
    for net, value in breakdown.wire.items():
        key = "spares" if breakdown.net_unit[net] == "spares" else "clock wire"
        rows[key][1] += value
        counts["clock wire"] += key == "clock wire"
    rows["other loads"][1] += breakdown.other_loads

    body = []
    for kind, label in TREE_CLASSES:
        rows["tree"][0] += rows[kind][0]
        rows["tree"][1] += rows[kind][1]
        counts["tree"] += counts[kind]
    listed = [("tree", "tree buffers and inverters", False)] + \
        [(kind, label, True) for kind, label in TREE_CLASSES if counts[kind]] + \
        [("clock gates", "clock gates", False), ("register clock pins", "register clock pins", False),
         ("register rest", "register rest (data, scan, reset, output)", False),
         ("SRAM clock pins", "SRAM clock pins", False), ("clock wire", "clock wire", False)]
    if breakdown.other_loads:
        listed.append(("other loads", "other loads on clock nets", False))
    listed.append(("spares", "spares' share", False))
    total = [0.0, 0.0]
    for key, label, sub in listed:
        own, switching = rows[key]
        if key == "clock wire":
            count = f"{counts[key]:,} nets"
        elif key == "spares":
            count = f"{counts['spare flops']} flops, {counts['spare tree']} tree cells"
        else:
            count = f"{counts[key]:,}" if key != "other loads" else ""
        body.append([("\u2003" if sub else "") + label, count, mw(own), mw(switching), mw(own + switching)])
        if not sub:
            total[0] += own
            total[1] += switching
    reference = (figures["clock_power_mw"] + figures["sequential_power_mw"]) / 1e3
    difference = sum(total) - reference
    body.append(["total", "", mw(total[0]), mw(total[1]), mw(sum(total))])
    body.append(["sign-off's clock and sequential power", "", "", "",
                 f"{reference * 1e3:.3f} ({figures['clock_power_mw']:.3f} + {figures['sequential_power_mw']:.3f})"])
    body.append(["difference", "", "", "",
                 f"{round(difference * 1e3, 4) + 0.0:+.4f} ({round(difference / reference * 100, 3) + 0.0:+.3f}%)"])
    agree("sum of the parts against sign-off's clock and sequential power", sum(total) * 1e3, reference * 1e3,
          breakdown.failures)
    lines = list_table(["part", "cells", "internal and leakage (mW)", "switching (mW)", "total (mW)"], body,
                       [40, 14, 16, 14, 16])
    srams = [n for n in breakdown.splits if breakdown.kind.get(n) == "sram"]
    sram_clock = sum(breakdown.splits[n]["clock_internal"] for n in srams)
    sram_internal = sum(breakdown.power[n]["internal"] for n in srams)
    return lines, sum(total), sram_clock, sram_internal


def net_table(breakdown):
    kinds = collections.OrderedDict([
        ("register", "register clock pins"), ("spare_register", "spare flop clock pins"),
        ("sram", "SRAM clock pins"), ("gate", "clock gate clock pins")] +
        [(kind, f"inputs of the {label.split(' (')[0]}") for kind, label in TREE_CLASSES])
    capacitance = collections.Counter()
    power = collections.Counter()
    count = collections.Counter()
    wire_cap = wire_power = 0.0
    for net_name, net in breakdown.nets.items():
        if net["driver"] == "port:clk":
            continue
        wire_cap += net["wire"]
        wire_power += breakdown.wire[net_name]
        pins = sum(cap for _, cap in net["loads"])
        for pin, cap in net["loads"]:
            kind = breakdown.cells.get(pin.rpartition("/")[0], {}).get("kind", "other")
            capacitance[kind] += net["pin"] * cap / pins if pins else 0.0
            count[kind] += 1
    for name, value in breakdown.charge.items():
        power[breakdown.kind[name]] += value
    power["other"] += breakdown.other_loads
    rows = [["wire", f"{len(breakdown.nets) - 1:,} nets", f"{wire_cap * 1e12:.1f}", mw(wire_power)]]
    for kind, label in list(kinds.items()) + [("other", "other loads")]:
        if count[kind]:
            rows.append([label, f"{count[kind]:,}", f"{capacitance[kind] * 1e12:.1f}", mw(power[kind])])
    total_cap = wire_cap + sum(capacitance.values())
    rows.append(["total", "", f"{total_cap * 1e12:.1f}", mw(wire_power + sum(power.values()))])
    return list_table(["capacitance", "nets or pins", "capacitance (pF)", "switching (mW)"], rows), \
        wire_power, sum(power.values())


UNIT_COLUMNS = ["tree", "clock gates", "register clock pins", "register rest", "SRAM clock pins", "clock wire"]


def unit_table_rows(breakdown):
    table = collections.defaultdict(collections.Counter)
    registers = collections.Counter()
    for name, kind in breakdown.kind.items():
        if breakdown.group[name] not in ("clock", "sequential", "macro"):
            continue
        unit = breakdown.unit[name]
        for part, (own, charge) in breakdown.parts(name).items():
            column = "tree" if kind in CLOCK_CLASSES - {"gate"} else part
            table[unit][column] += own + charge
        registers[unit] += kind in REGISTER_CLASSES
    for net, value in breakdown.wire.items():
        table[breakdown.net_unit[net]]["clock wire"] += value
    if breakdown.other_loads:
        table["shared"]["clock wire"] += breakdown.other_loads
    order = [u for u in unit_table.ORDER if u in table] + sorted(u for u in table if u not in unit_table.ORDER)
    rows = []
    column_totals = collections.Counter()
    for unit in order:
        values = table[unit]
        column_totals.update(values)
        rows.append([unit, f"{registers[unit]:,}"] + [mw(values[c]) for c in UNIT_COLUMNS] +
                    [mw(sum(values[c] for c in UNIT_COLUMNS))])
    rows.append(["total", f"{sum(registers.values()):,}"] + [mw(column_totals[c]) for c in UNIT_COLUMNS] +
                [mw(sum(column_totals[c] for c in UNIT_COLUMNS))])
    return rows, sum(column_totals[c] for c in UNIT_COLUMNS)


def gate_rows(breakdown, activity, period):
    groups = collections.defaultdict(lambda: dict(power=0.0, registers=0, srams=0, tree=0))
    for name, cell in breakdown.cells.items():
        kind = cell["kind"]
        group = cell["group"]
        if group == "none" and kind == "spare_register":
            group = "tied off, spares"
        elif group in ("none", "unknown"):
            breakdown.failures.append(f"{name} has no clock source ({group})")
            continue
        elif kind in REGISTER_CLASSES and group == "free-running" and breakdown.unit[name] == "spares":
            group = "free-running, spares"
        elif kind in CLOCK_CLASSES - {"gate"} and group == "free-running" and breakdown.unit[name] == "spares":
            group = "free-running, spares"
        entry = groups[group]
        for part, (own, charge) in breakdown.parts(name).items():
            if part != "register rest":
                entry["power"] += own + charge
        entry["registers"] += kind in REGISTER_CLASSES
        entry["srams"] += kind == "sram"
        entry["tree"] += kind in CLOCK_CLASSES - {"gate"}
    for net_name, net in breakdown.nets.items():
        if net["driver"] == "port:clk":
            continue
        driver = net["driver"].rpartition("/")[0]
        group = breakdown.cells[driver]["group"]
        if group == "free-running" and breakdown.net_unit[net_name] == "spares":
            group = "free-running, spares"
        groups[group]["power"] += breakdown.wire[net_name]
    groups["free-running"]["power"] += breakdown.other_loads
    rows = []
    for group, entry in sorted(groups.items(), key=lambda item: -item[1]["power"]):
        if group.startswith("free-running") or group == "tied off, spares":
            behind = f"{entry['registers']:,}" + (f" and {entry['srams']} SRAMs" if entry["srams"] else "")
            rows.append([group, "", behind, "", "", "", f"{entry['tree']:,}", mw(entry["power"])])
            continue
        pin = activity.get(f"{group}.GATE")
        clock = activity.get(f"{group}.GCLK")
        if pin is None or clock is None:
            raise Failure(f"no activity for the pins of clock gate {group}")
        rate, duty = pin
        rows.append([f"``{group}``", breakdown.unit[group], f"{entry['registers']:,}", f"{duty:.3f}",
                     f"{rate * period:.3f}", f"{clock[0] * period / 2:.3f}", f"{entry['tree']:,}",
                     mw(entry["power"])])
    return rows, sum(entry["power"] for entry in groups.values())


def free_running_rows(breakdown):
    labels = dict(TREE_CLASSES)
    power = collections.Counter()
    count = collections.Counter()
    for name, cell in breakdown.cells.items():
        if cell["group"] != "free-running" or breakdown.unit[name] == "spares" or cell["kind"] == "gate":
            continue
        for part, (own, charge) in breakdown.parts(name).items():
            if part == "register rest":
                continue
            label = labels.get(part, part)
            power[label] += own + charge
            count[label] += 1
    for net_name, net in breakdown.nets.items():
        if net["driver"] == "port:clk":
            continue
        if breakdown.cells[net["driver"].rpartition("/")[0]]["group"] == "free-running" \
                and breakdown.net_unit[net_name] != "spares":
            power["clock wire"] += breakdown.wire[net_name]
            count["clock wire"] += 1
    power["clock wire"] += breakdown.other_loads
    rows = [[label, f"{count[label]:,}", mw(value)] for label, value in power.most_common()]
    rows.append(["total", "", mw(sum(power.values()))])
    return rows


def enable_rows(breakdown):
    gate_enables = {entry["enable"] for entry in breakdown.enables.values() if entry["kind"] == "gate"}
    table = collections.defaultdict(collections.Counter)
    power = collections.Counter()
    for name, cell in breakdown.cells.items():
        if cell["kind"] not in REGISTER_CLASSES or cell["group"] != "free-running":
            continue
        unit = breakdown.unit[name]
        table[unit]["registers"] += 1
        own, charge = breakdown.parts(name)["register clock pins"]
        power[unit] += own + charge
        enable = breakdown.enables.get(name)
        if enable is None:
            raise Failure(f"{name} has no entry in enables.tsv")
        hold = enable["enable"] != "-"
        synthesized = re.search(r"\$_S?DFF(SR)?E_", name) is not None
        if hold and enable["polarity"] == "high" and enable["enable"] in gate_enables:
            table[unit]["gate enable"] += 1
        elif hold or synthesized:
            table[unit]["own enable"] += 1
            table[unit]["hold mux"] += hold
        else:
            table[unit]["none"] += 1
    order = [u for u in unit_table.ORDER if u in table] + sorted(u for u in table if u not in unit_table.ORDER)
    rows = []
    totals = collections.Counter()
    for unit in order:
        values = table[unit]
        totals.update(values)
        rows.append([unit, f"{values['registers']:,}", mw(power[unit]), f"{values['gate enable']:,}",
                     f"{values['own enable']:,} ({values['hold mux']:,})", f"{values['none']:,}"])
    rows.append(["total", f"{totals['registers']:,}", mw(sum(power.values())), f"{totals['gate enable']:,}",
                 f"{totals['own enable']:,} ({totals['hold mux']:,})", f"{totals['none']:,}"])
    return rows, totals, sum(power.values())


def read_sram_energy(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"{path} is missing or empty: run make sram_energy for the level first")
    count = json.loads(path.read_text())
    for key in ("level", "banks", "signoff", "counted_sram_mw", "counted_total_mw", "supply_v"):
        if key not in count:
            raise Failure(f"{path}: no {key}")
    for bank, entry in count["banks"].items():
        for key in ("counts", "power_mw", "signoff_total_uw", "signoff_clock_term_uw", "counted_sram_uw"):
            if key not in entry:
                raise Failure(f"{path}: {bank} has no {key}")
    sources = path.parent / "sources.sha"
    netlist = None
    if sources.is_file():
        for line in sources.read_text().splitlines():
            digest, _, name = line.partition("  ")
            if name.endswith("views/pkd.v"):
                netlist = (name, digest)
    if netlist is None:
        raise Failure(f"{sources} is missing or names no netlist")
    count["netlist"] = netlist
    return count


# The SRAMs priced from their counted accesses. A bank keeps sign-off's power for every pin but A_CLK, and its
# A_CLK term, which sign-off evaluates from each enable's own probability, is replaced by the counted energy.
def sram_energy_rows(breakdown, figures, count, sram_clock, name):
    if count["level"] != name:
        raise Failure(f"the SRAM count is of {count['level']}, the sign-off run of {name}")
    srams = sorted(n for n, kind in breakdown.kind.items() if kind == "sram")
    missing = [n for n in srams if n not in count["banks"]]
    extra = [n for n in count["banks"] if n not in srams]
    if missing or extra:
        raise Failure("SRAM count and power table differ: " + "; ".join(
            [f"no count for {', '.join(missing)}"] * bool(missing) + [f"no SRAM {', '.join(extra)}"] * bool(extra)))
    rows = []
    signoff_sram = counted_sram = clock_term = 0.0
    for bank in srams:
        entry = count["banks"][bank]
        signoff = breakdown.power[bank]["total"] * 1e3
        counted = signoff - entry["signoff_clock_term_uw"] / 1e3 + entry["power_mw"]
        agree(f"{bank} in the SRAM count's sign-off run against this one", entry["signoff_total_uw"] / 1e3, signoff,
              breakdown.failures)
        agree(f"{bank} counted here against the SRAM count's own", counted, entry["counted_sram_uw"] / 1e3,
              breakdown.failures)
        signoff_sram += signoff
        counted_sram += counted
        clock_term += entry["signoff_clock_term_uw"] / 1e3
        counts = entry["counts"]
        rows.append([f"``{bank}``", f"{counts.get('write', 0):,}", f"{counts.get('read', 0):,}",
                     f"{signoff * 1e3:.1f}", f"{counted * 1e3:.1f}"])
    writes = sum(entry["counts"].get("write", 0) for entry in count["banks"].values())
    reads = sum(entry["counts"].get("read", 0) for entry in count["banks"].values())
    rows.append(["total", f"{writes:,}", f"{reads:,}", f"{signoff_sram * 1e3:,.1f}", f"{counted_sram * 1e3:,.1f}"])
    agree("SRAMs' A_CLK term in the SRAM count against their clock pin split here", clock_term, sram_clock * 1e3,
          breakdown.failures)
    agree("counted SRAM power here against the SRAM count's", counted_sram, count["counted_sram_mw"],
          breakdown.failures)
    total = figures["power_mw"]
    counted_total = total - figures["macro_power_mw"] + counted_sram
    agree("counted total here against the SRAM count's", counted_total, count["counted_total_mw"], breakdown.failures)
    voltage = count["supply_v"]
    clock_and_registers = f"{figures['clock_power_mw'] + figures['sequential_power_mw']:.3f}"
    figures_rows = [
        ["eight SRAMs, sign-off's macro group (mW)", f"{figures['macro_power_mw']:.3f}", f"{counted_sram:.3f}"],
        ["clock network and registers (mW)", clock_and_registers, clock_and_registers],
        ["combinational logic (mW)", f"{figures['combinational_power_mw']:.3f}",
         f"{figures['combinational_power_mw']:.3f}"],
        ["total (mW)", f"{total:.3f}", f"{counted_total:.3f}"],
        [f"supply current at {voltage:g} V (mA)", f"{total / voltage:.2f}", f"{counted_total / voltage:.2f}"],
    ]
    return list_table(["bank", "writes", "reads", "sign-off (uW)", "counted (uW)"], rows), \
        list_table(["figure", "sign-off", "counted"], figures_rows), counted_sram, counted_total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("dump")
    parser.add_argument("units")
    parser.add_argument("--signoff", required=True, help="sign-off's folder of pkd")
    parser.add_argument("--instances", help="default SIGNOFF/power/instances.tsv")
    parser.add_argument("--activity", help="default SIGNOFF/activity/activity.tcl")
    parser.add_argument("--report", help="default SIGNOFF/report.json")
    parser.add_argument("--database", required=True)
    parser.add_argument("--sram-energy", help="the SRAM access count of make sram_energy (sram_energy.json)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    signoff = Path(args.signoff)
    instances = Path(args.instances or signoff / "power" / "instances.tsv")
    activity_file = Path(args.activity or signoff / "activity" / "activity.tcl")
    report_file = Path(args.report or signoff / "report.json")
    try:
        for path in (instances, activity_file, report_file, Path(args.database)):
            if not path.is_file() or path.stat().st_size == 0:
                raise Failure(f"{path} is missing or empty")
        report = json.loads(report_file.read_text())
        figures = report.get("figures", {})
        for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                    "macro_power_mw", "period_ns"):
            if key not in figures:
                raise Failure(f"{report_file}: no figure {key}")
        count = read_sram_energy(args.sram_energy) if args.sram_energy else None
        database_sha = sha256(args.database)
        recorded = [v for k, v in report.get("inputs", {}).items() if k.endswith("final.odb")]
        if recorded and database_sha not in recorded:
            raise Failure(f"{args.database} (sha256 {database_sha[:12]}) is not the database that "
                          f"{report_file} signed off ({recorded[0][:12]})")
        power = read_instances(instances)
        activity = read_activity(activity_file)
        splits, cells, nets, enables = read_dump(args.dump)
        unit_cells, unit_nets = unit_table.read(args.units)
        units = dict(cells=unit_cells, unit=unit_table.assign(unit_cells, unit_nets))
        breakdown = Breakdown(power, splits, cells, nets, enables, units)
        breakdown.check_splits()

        # sign-off's groups, summed again from its own table
        sums = collections.Counter()
        for name, group in breakdown.group.items():
            sums[group] += power[name]["total"] * 1e3
        for group, key in (("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                           ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw")):
            agree(f"{group} group of the power table against sign-off's {key}", sums[group], figures[key],
                  breakdown.failures)
        agree("power table against sign-off's power_mw", sum(sums.values()), figures["power_mw"], breakdown.failures)

        parts, parts_total, sram_clock, sram_internal = part_table(breakdown, figures)
        nets_lines, wire_power, _ = net_table(breakdown)
        unit_rows, unit_total = unit_table_rows(breakdown)
        agree("sum over units against the sum of the parts", unit_total * 1e3, parts_total * 1e3, breakdown.failures)
        period = figures["period_ns"] * 1e-9
        group_rows, group_total = gate_rows(breakdown, activity, period)
        register_rest = sum(sum(breakdown.parts(name)["register rest"]) for name in breakdown.kind
                            if breakdown.kind[name] in REGISTER_CLASSES)
        agree("sum over clock gate groups against the parts less the register rest", group_total * 1e3,
              (parts_total - register_rest) * 1e3, breakdown.failures)
        free_rows, free_totals, free_power = enable_rows(breakdown)
        if count:
            bank_lines, total_lines, counted_sram, counted_total = sram_energy_rows(
                breakdown, figures, count, sram_clock, report.get("name"))
        if breakdown.failures:
            raise Failure("; ".join(breakdown.failures))
    except (Failure, OSError, json.JSONDecodeError, TypeError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    gates = sum(1 for kind in breakdown.kind.values() if kind == "gate")
    registers = sum(1 for kind in breakdown.kind.values() if kind in REGISTER_CLASSES)
    spare_flops = sum(1 for kind in breakdown.kind.values() if kind == "spare_register")
    srams = sum(1 for kind in breakdown.kind.values() if kind == "sram")
    gated = sum(1 for cell in cells.values()
                if cell["kind"] in REGISTER_CLASSES and cell["group"] not in ("free-running", "none"))
    tied = sum(1 for cell in cells.values() if cell["kind"] == "spare_register" and cell["group"] == "none")
    clocked_spares = sum(1 for cell in cells.values()
                         if cell["kind"] == "spare_register" and cell["group"] == "free-running")
    free_spares = f" ({clocked_spares} spare flops among them)" if clocked_spares else ""
    if tied:
        reach = (f"The clock reaches {registers - tied:,} scan flops and {srams} SRAMs, and the {tied} spare flops "
                 f"have their clock pins tied off.")
    else:
        reach = f"The clock reaches {registers:,} scan flops ({spare_flops} of them spares) and {srams} SRAMs."
    clock_pin_power = sum(breakdown.parts(n)["register clock pins"][0] for n in breakdown.kind
                          if breakdown.kind[n] in REGISTER_CLASSES)
    counted_source = ""
    counted_intro = ""
    if count:
        counted_source = (f" and the SRAM access count of {count['level']} on the netlist with sha256 "
                          f"{count['netlist'][1][:12]}")
        counted_intro = (f" With the SRAMs' access energy counted from the workload it takes {counted_total:.2f} mW "
                         "(*SRAMs and the total* below).")
    lines = [
        f".. Generated by scripts/power_breakdown.py (make power_breakdown) from sign-off's power of the database "
        f"with sha256 {database_sha[:12]}{counted_source}. Do not edit.",
        "",
        "Clock and register power",
        "========================",
        "",
        f"``pkd`` takes {figures['power_mw']:.2f} mW on the bench's workload at the typical corner, by sign-off's "
        f"own figures, and {figures['clock_power_mw'] + figures['sequential_power_mw']:.2f} mW of it is in the "
        f"clock network ({figures['clock_power_mw']:.2f} mW) and the registers "
        f"({figures['sequential_power_mw']:.2f} mW). {reach} {gated:,} flops sit behind {gates} clock gates "
        f"(``sg13g2_slgcp_1``) and the rest are leaves of the free-running clock.{counted_intro}",
        "",
        "We split that power by part, by unit and by clock gate below. The figures come from sign-off's table of "
        "each instance's power (``power/instances.tsv`` of its folder), with its activity annotation, SPEF and "
        f"routed database (``{args.signoff}``, sha256 {database_sha[:12]}, sign-off {report.get('version', '?')}, "
        f"{report.get('verdict', '?')}). ``scripts/power_breakdown.tcl`` reads the same inputs into OpenROAD "
        "as sign-off does and adds what the table cannot give.",
        "",
        "- A register's internal power is evaluated again with every pin but its clock pin held still (rate zero, "
        "duty kept). That part is the register's clock pin power, and the rest is due to data, scan, reset and "
        "its output.",
        "- A clock net's switching power, which sign-off books to the net's driver, is split over the wire and "
        "each load pin in proportion to their capacitance. The share of a load pin goes with the load, so a dummy "
        "load costs its own internal power and the charge of its input, and the wire's share is the clock wire.",
        "- A tree cell belongs to the unit whose registers it serves, or to 'shared' where it serves several. "
        "Registers, clock gates and SRAMs take their unit from ``scripts/unit_table.py``.",
        "",
        "By part",
        "-------",
        "",
        "Every part below is power that sign-off puts in its clock or sequential group, so the parts add up to "
        "those two figures. The spares' share holds the spare flops, the tree cells that serve only spare flops and "
        "those cells' nets, and it is left out of the other rows.",
        "",
    ]
    lines += parts
    lines += [
        f"The SRAMs' own internal power due to their clock pins, {sram_clock * 1e3:.3f} mW of their "
        f"{sram_internal * 1e3:.3f} mW, is in sign-off's macro group and not in the table. The SRAM clock pins "
        "above are only the charge of their ``A_CLK`` pins." + (
            " The internal power on ``A_CLK`` carries the SRAMs' access energy, most of which sign-off misses. It "
            "is counted from the workload in *SRAMs and the total* below." if count else ""),
        "",
        "The clock nets' switching by capacitance, spares included:",
        "",
    ]
    lines += nets_lines
    if count:
        lines += [
            "SRAMs and the total",
            "-------------------",
            "",
            "The kit's Liberty gives an SRAM's access energy as internal power of ``A_CLK`` under conditions on "
            "``A_MEN``, ``A_WEN`` and ``A_REN``. Sign-off evaluates each condition from the enables' own "
            "probabilities as if they were independent, while a write asserts ``A_MEN`` and ``A_WEN`` together, so "
            "it books only a small part of the accesses. We count them instead on a simulation of the routed "
            f"netlist (``{count['netlist'][0]}``, sha256 {count['netlist'][1][:12]}) on the same workload, with "
            f"``make sram_energy`` (``{args.sram_energy}``, beside sign-off's run in ``{count['signoff']}``). Each "
            "bank keeps sign-off's power for every pin but ``A_CLK``, and its ``A_CLK`` term is replaced by the "
            "counted energy of its edges at the typical Liberty.",
            "",
        ]
        lines += bank_lines
        lines += [
            "The clock network, the registers and the combinational logic are as sign-off gives them, so only the "
            "SRAMs and the total change:",
            "",
        ]
        lines += total_lines
    lines += [
        "By unit",
        "-------",
        "",
        "The tree column holds the tree buffers, inverters and dummy loads with the charge of their inputs. "
        "The spares row is the spares' share of the first table.",
        "",
    ]
    lines += list_table(["unit", "registers"] + [f"{c} (mW)" for c in UNIT_COLUMNS] + ["total (mW)"], unit_rows)
    lines += [
        "By clock gate",
        "-------------",
        "",
        "Each row is a clock gate with the tree behind it and its registers' clock pins: the gate's own power and "
        "the charge of its clock pin, the tree cells and their wire, and the registers' clock pin power. The "
        "enable is the gate's ``GATE`` pin on the workload: its duty is the fraction of cycles enabled, and its "
        "toggles and the clock pulses at ``GCLK`` are counted per cycle. The free-running rows hold everything "
        "that no gate drives, the trunk from the ``clk`` port to the gates included. Register rest is left out, "
        f"so the rows add up to {group_total * 1e3:.3f} mW.",
        "",
    ]
    lines += list_table(["clock gate", "unit", "registers", "enable duty", "enable toggles per cycle",
                         "clock pulses per cycle", "tree cells", "power (mW)"], group_rows)
    lines += [
        "The free-running row without the spares, by part (the clock wire counts nets):",
        "",
    ]
    lines += list_table(["part", "cells", "power (mW)"], free_running_rows(breakdown))
    lines += [
        "Free-running registers",
        "----------------------",
        "",
        f"{free_totals['registers']:,} registers{free_spares} take the free-running "
        f"clock, and their clock pins cost {free_power * 1e3:.3f} mW. A register could move behind a clock gate "
        "where it already has an enable, and we looked for one in two ways:",
        "",
        "- Its ``D`` comes from a hold mux, an ``sg13g2_mux2`` (seen through buffers) with the register's own ``Q`` "
        "on one input. The mux select, traced back through buffers, is its enable. Where that net is also the "
        "``GATE`` enable of an existing clock gate (traced the same way), with the same sense, the register could "
        "join that gate.",
        "- Synthesis mapped it from an enable flop (its name carries Yosys' ``$_DFFE_`` or ``$_SDFFE_`` type) but "
        "the hold logic was merged into other cells, so no mux is left to see.",
        "",
        "The last column counts the registers with neither. The column of their own enables gives the hold muxes "
        "among them in parentheses.",
        "",
    ]
    lines += list_table(["unit", "free-running registers", "clock pin power (mW)", "on an existing gate's enable",
                         "with an enable of their own", "no enable"], free_rows)
    text = "\n".join(lines).rstrip("\n") + "\n"
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"wrote {args.out}: parts {parts_total * 1e3:.3f} mW against sign-off's "
          f"{figures['clock_power_mw'] + figures['sequential_power_mw']:.3f} mW, clock wire {wire_power * 1e3:.3f} mW, "
          f"clock pins of registers {clock_pin_power * 1e3:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
