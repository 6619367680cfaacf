#!/usr/bin/env python3
"""Access energy of the SRAMs on a workload, counted edge by edge and priced with the Liberty's A_CLK conditions.

    python3 scripts/sram_energy.py EDGES --liberty LIB --period NS [--log RUN_LOG] [--signoff DIR] [--goal TOML]
"""
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

ENABLES = ("A_MEN", "A_WEN", "A_REN")
STATES = [(men, wen, ren) for men in (1, 0) for wen in (1, 0) for ren in (1, 0)]
KINDS = {
    (1, 1, 0): "write",
    (1, 0, 1): "read",
    (1, 1, 1): "write and read",
    (1, 0, 0): "enabled, no access",
    (0, 0, 0): "idle",
    (0, 1, 0): "!A_MEN, A_WEN",
    (0, 0, 1): "!A_MEN, A_REN",
    (0, 1, 1): "!A_MEN, A_WEN and A_REN",
}
EDGE = re.compile(r"^(\d+(?:\.\d+)?) ([rf]) (\S+) ([01]) ([01]) ([01])$")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
PERIOD_TOLERANCE = 0.01


class Failure(Exception):
    pass


# Liberty reading

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or name in group.args)]

    def walk(self):
        yield self
        for group in self.groups:
            yield from group.walk()


def liberty_tokens(text):
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"unparsed Liberty text at line {line}: {text[position:match.start()][:40]!r}")
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith(("/*", "//", "\\")):
            continue
        tokens.append((token, text.count("\n", 0, match.start()) + 1))
    if position != len(text):
        raise Failure(f"unparsed Liberty text at line {text.count(chr(10), 0, position) + 1}")
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_statements(tokens, index, group, path):
    while index < len(tokens):
        token, line = tokens[index]
        if token == "}":
            return index + 1
        following = tokens[index + 1][0] if index + 1 < len(tokens) else None

        # simple attribute, the semicolon being optional in the kit's files
        if following == ":":
            if index + 2 >= len(tokens):
                raise Failure(f"{path}:{line}: attribute {token} has no value")
            group.attributes.setdefault(token, []).append(unquote(tokens[index + 2][0]))
            index += 3
            if index < len(tokens) and tokens[index][0] == ";":
                index += 1
            continue

        # group or complex attribute
        if following == "(":
            args = []
            index += 2
            while index < len(tokens) and tokens[index][0] != ")":
                if tokens[index][0] != ",":
                    args.append(unquote(tokens[index][0]))
                index += 1
            index += 1
            if index < len(tokens) and tokens[index][0] == "{":
                child = Group(token, args)
                group.groups.append(child)
                index = parse_statements(tokens, index + 1, child, path)
            else:
                group.attributes.setdefault(token, []).append(args)
                if index < len(tokens) and tokens[index][0] == ";":
                    index += 1
            continue
        raise Failure(f"{path}:{line}: unparsed Liberty statement at {token!r}")
    if group.kind != "file":
        raise Failure(f"{path}: group {group.kind}({', '.join(group.args)}) is not closed")
    return index


def read_liberty(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"Liberty file {path} is missing")
    root = Group("file", [])
    parse_statements(liberty_tokens(path.read_text()), 0, root, path)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Failure(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def attribute(group, name, path):
    values = group.attributes.get(name)
    if not values:
        raise Failure(f"{path}: {group.kind}({', '.join(group.args)}) has no {name}")
    return values[-1]


def scalar(group, path, what):
    values = attribute(group, "values", path)
    numbers = [float(number) for value in values for number in value.replace("\\", " ").split(",") if number.strip()]
    if len(numbers) != 1:
        raise Failure(f"{path}: {what} has a table of {len(numbers)} values, and only a scalar can be priced per edge")
    return numbers[0]


def energy_unit(library, path):
    capacitance = attribute(library, "capacitive_load_unit", path)
    scales = {"ff": 1e-15, "pf": 1e-12}
    if len(capacitance) != 2 or capacitance[1].lower() not in scales:
        raise Failure(f"{path}: capacitive_load_unit {capacitance} is not understood")
    voltage = re.fullmatch(r"(\d+(?:\.\d*)?)(m?)V", attribute(library, "voltage_unit", path))
    if not voltage:
        raise Failure(f"{path}: voltage_unit is not understood")
    volts = float(voltage.group(1)) * (1e-3 if voltage.group(2) else 1.0)
    return float(capacitance[0]) * scales[capacitance[1].lower()] * volts ** 2


# Boolean conditions of Liberty, with ! and ' for not, & * and a space for and, ^ for xor, | + for or

CONDITION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'&*|+^()])")


def parse_condition(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = CONDITION_TOKEN.match(text, position)
        if not match:
            raise Failure(f"condition {text!r} is not understood at {text[position:]!r}")
        tokens.append(match.group(1))
        position = match.end()

    def primary(index):
        if index >= len(tokens):
            raise Failure(f"condition {text!r} ends early")
        token = tokens[index]
        if token == "!":
            node, index = primary(index + 1)
            node = ("not", node)
        elif token == "(":
            node, index = either(index + 1)
            if index >= len(tokens) or tokens[index] != ")":
                raise Failure(f"condition {text!r} has an open parenthesis")
            index += 1
        elif token in ("0", "1"):
            node, index = ("constant", token == "1"), index + 1
        elif re.match(r"[A-Za-z_]", token):
            node, index = ("pin", token), index + 1
        else:
            raise Failure(f"condition {text!r} has {token!r} where a pin is expected")
        while index < len(tokens) and tokens[index] == "'":
            node, index = ("not", node), index + 1
        return node, index

    def both(index):
        node, index = primary(index)
        while index < len(tokens) and (tokens[index] in ("&", "*") or tokens[index] in ("!", "(")
                                       or re.match(r"[A-Za-z_01]", tokens[index])):
            if tokens[index] in ("&", "*"):
                index += 1
            right, index = primary(index)
            node = ("and", node, right)
        return node, index

    def differ(index):
        node, index = both(index)
        while index < len(tokens) and tokens[index] == "^":
            right, index = both(index + 1)
            node = ("xor", node, right)
        return node, index

    def either(index):
        node, index = differ(index)
        while index < len(tokens) and tokens[index] in ("|", "+"):
            right, index = differ(index + 1)
            node = ("or", node, right)
        return node, index

    node, index = either(0)
    if index != len(tokens):
        raise Failure(f"condition {text!r} has {tokens[index]!r} left over")
    return node


def condition_pins(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "constant":
        return set()
    return set().union(*(condition_pins(child) for child in node[1:]))


def holds(node, values):
    kind = node[0]
    if kind == "pin":
        return bool(values[node[1]])
    if kind == "constant":
        return node[1]
    if kind == "not":
        return not holds(node[1], values)
    left, right = holds(node[1], values), holds(node[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def clock_conditions(library, cell_name, path):
    cells = library.find("cell", cell_name)
    if len(cells) != 1:
        raise Failure(f"{path}: cell {cell_name} is not in the library")
    pins = [group for group in cells[0].walk() if group.kind == "pin" and "A_CLK" in group.args]
    if len(pins) != 1:
        raise Failure(f"{path}: {cell_name} has {len(pins)} A_CLK pins")
    conditions = []
    for power in pins[0].find("internal_power"):
        text = attribute(power, "when", path) if "when" in power.attributes else "1"
        node = parse_condition(text)
        others = condition_pins(node) - set(ENABLES)
        if others:
            raise Failure(f"{path}: A_CLK condition {text!r} depends on {', '.join(sorted(others))}, "
                          "which the activity file does not carry")
        energies = {}
        for edge, group_kind in (("rise", "rise_power"), ("fall", "fall_power")):
            groups = power.find(group_kind)
            energies[edge] = scalar(groups[0], path, f"A_CLK {group_kind} when {text!r}") if groups else 0.0
        conditions.append({"when": " ".join(text.split()), "node": node, **energies})
    if not conditions:
        raise Failure(f"{path}: A_CLK of {cell_name} has no internal_power")
    return conditions


def state_energies(conditions, path):
    table = {}
    for state in STATES:
        values = dict(zip(ENABLES, state))
        matched = [condition for condition in conditions if holds(condition["node"], values)]
        if not matched:
            raise Failure(f"{path}: no A_CLK condition covers "
                          + ", ".join(f"{pin}={value}" for pin, value in values.items()))
        table[state] = {edge: sum(condition[edge] for condition in matched) for edge in ("rise", "fall")}
    return table


# edge dump of the workload run

def read_edges(path, prefix):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"activity file {path} is missing")
    banks = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            match = EDGE.match(line)
            if not match:
                raise Failure(f"{path}:{number}: unparsed line {line[:80]!r}")
            time, edge, instance = float(match.group(1)), match.group(2), match.group(3)
            instance = instance.removeprefix(prefix).removesuffix(".sram_energy_probe")
            state = tuple(int(match.group(group)) for group in (4, 5, 6))
            bank = banks.setdefault(instance, {"r": dict.fromkeys(STATES, 0), "f": dict.fromkeys(STATES, 0),
                                               "first": None, "last": None})
            bank[edge][state] += 1
            if edge == "r":
                bank["first"] = time if bank["first"] is None else bank["first"]
                bank["last"] = time
    if not banks:
        raise Failure(f"activity file {path} holds no clock edges")
    return banks


def rising(bank):
    return sum(bank["r"].values())


def check_edges(banks, expected_banks, period, cycles, path):
    if len(banks) != expected_banks:
        raise Failure(f"{path}: {len(banks)} SRAM instances, {expected_banks} expected")
    for name, bank in sorted(banks.items()):
        accesses = sum(count for state, count in bank["r"].items() if state[0] and (state[1] or state[2]))
        if accesses == 0:
            asserted = [pin for position, pin in enumerate(ENABLES)
                        if any(state[position] and count for state, count in bank["r"].items())]
            raise Failure(f"{path}: {name} makes no access in {rising(bank)} clock edges "
                          f"(asserted: {', '.join(asserted) or 'none of A_MEN, A_WEN, A_REN'})")
        if rising(bank) < 2:
            raise Failure(f"{path}: {name} has {rising(bank)} rising clock edges")
        measured = (bank["last"] - bank["first"]) / (rising(bank) - 1)
        if abs(measured - period) > PERIOD_TOLERANCE * period:
            raise Failure(f"{path}: {name} is clocked at {measured:.4f} ns, not at the given {period} ns")
        bank["period"] = measured
    counts = sorted({rising(bank) for bank in banks.values()})
    if counts[-1] - counts[0] > 1:
        raise Failure(f"{path}: the banks see from {counts[0]} to {counts[-1]} rising clock edges")
    # The bench may finish in the same instant as the last edge, before or after a probe records it.
    if cycles is not None and abs(counts[-1] - cycles) > 1:
        raise Failure(f"{path}: {counts[-1]} rising clock edges against the bench's {cycles} cycles")
    return counts[-1]


def read_log(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"run log {path} is missing")
    text = path.read_text()
    if not re.search(r"^BENCH PASS$", text, re.M) or "BENCH FAIL" in text:
        raise Failure(f"{path}: the workload run did not pass")
    match = re.search(r"^FIGURE cycles (\d+)$", text, re.M)
    if not match:
        raise Failure(f"{path}: no FIGURE cycles line")
    return int(match.group(1))


# sign-off's own figures

def read_signoff(folder, names):
    folder = Path(folder)
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise Failure(f"{report_path} is missing")
    report = json.loads(report_path.read_text())
    figures = {}
    for key in ("power_mw", "clock_power_mw", "macro_power_mw", "workload_ns", "period_ns"):
        if key not in report.get("figures", {}):
            raise Failure(f"{report_path}: no figure {key}")
        figures[key] = report["figures"][key]
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.search(r"([\d.]+) mV", item.get("text", ""))
        if item.get("name", "").startswith("drop/") and match:
            drops[item["name"].removeprefix("drop/")] = float(match.group(1))
    if not drops:
        raise Failure(f"{report_path}: no static drop per net in the ir check")

    instances_path = folder / "power" / "instances.tsv"
    if not instances_path.is_file():
        raise Failure(f"{instances_path} is missing")
    rows = {}
    with open(instances_path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            if fields.get("instance") in names:
                rows[fields["instance"]] = {key: float(fields[key]) for key in
                                            ("internal_w", "switching_w", "leakage_w", "total_w")}
    missing = sorted(set(names) - set(rows))
    if missing:
        raise Failure(f"{instances_path}: no row for {', '.join(missing)}")

    activity_path = folder / "activity" / "activity.tcl"
    if not activity_path.is_file():
        raise Failure(f"{activity_path} is missing")
    wanted = {f"{name}.{pin}": (name, pin) for name in names for pin in ("A_CLK", *ENABLES)}
    activity = {}
    with open(activity_path) as lines:
        for line in lines:
            match = ACTIVITY.match(line.rstrip("\n"))
            if match and match.group(1) in wanted:
                activity[wanted[match.group(1)]] = (float(match.group(2)), float(match.group(3)))
    missing = sorted(f"{name}.{pin}" for name, pin in wanted.values() if (name, pin) not in activity)
    if missing:
        raise Failure(f"{activity_path}: no activity for {', '.join(missing[:4])}")
    return {"folder": str(folder), "figures": figures, "drops": drops, "rows": rows, "activity": activity}


def clock_term(conditions, density, probability):
    """A_CLK internal power as OpenSTA gives it: rise and fall energies averaged, times the pin's transition
    density, times the probability of the condition."""
    total = 0.0
    for condition in conditions:
        chance = sum(probability(state) for state in STATES
                     if holds(condition["node"], dict(zip(ENABLES, state))))
        total += (condition["rise"] + condition["fall"]) / 2 * density * chance
    return total


def separate(probabilities):
    def probability(state):
        result = 1.0
        for value, high in zip(state, probabilities):
            result *= high if value else 1.0 - high
        return result
    return probability


def power_goal(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    for goal in tomllib.loads(path.read_text()).get("goal", []):
        if goal.get("figure") == "power_mw" and "max" in goal:
            return float(goal["max"])
    return None


# report

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).rjust(width) if re.match(r"[\d.\s-]+(\(|$)", str(cell)) else str(cell).ljust(width)
                        for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edges")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--cell", default="RM_IHPSG13_1P_512x32_c2_bm_bist")
    parser.add_argument("--period", type=float, required=True, help="clock period of the run in ns")
    parser.add_argument("--banks", type=int, default=8)
    parser.add_argument("--prefix", default="pkd_tb.dut.")
    parser.add_argument("--level", default="pkd")
    parser.add_argument("--log", help="run log of the workload, for its verdict and cycle count")
    parser.add_argument("--signoff", help="sign-off run folder whose power figures are set beside the count")
    parser.add_argument("--goal", help="sign-off configuration holding the level's power goal")
    parser.add_argument("--out")
    parser.add_argument("--json")
    args = parser.parse_args()

    try:
        library = read_liberty(args.liberty)
        unit_pj = energy_unit(library, args.liberty) / 1e-12
        voltage = float(attribute(library, "nom_voltage", args.liberty))
        conditions = clock_conditions(library, args.cell, args.liberty)
        priced = state_energies(conditions, args.liberty)
        cycles = read_log(args.log) if args.log else None
        banks = read_edges(args.edges, args.prefix)
        edges = check_edges(banks, args.banks, args.period, cycles, args.edges)
        signoff = read_signoff(args.signoff, list(banks)) if args.signoff else None
        goal = power_goal(args.goal) if args.goal else None
    except (Failure, OSError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  {error}")
        return 1

    workload_ns = edges * args.period
    names = sorted(banks)
    lines = [f"SRAM access energy of {args.level} on the workload", ""]
    lines += [f"edges: {args.edges}", f"Liberty: {args.liberty}",
              f"clock: {edges} rising edges a bank at {args.period} ns, {workload_ns:.1f} ns "
              f"(measured spacing {banks[names[0]]['period']:.4f} ns)", ""]

    # prices
    lines += ["A_CLK energy by state (pJ)", ""]
    lines += table(["A_MEN A_WEN A_REN", "kind", "rise", "fall"],
                   [(" ".join(f"{value:>5}" for value in state), KINDS[state],
                     f"{priced[state]['rise'] * unit_pj:.4f}", f"{priced[state]['fall'] * unit_pj:.4f}")
                    for state in STATES])

    # counts and energy by bank
    results = {}
    for name in names:
        bank = banks[name]
        energy = sum(bank[edge][state] * priced[state]["rise" if edge == "r" else "fall"] * unit_pj
                     for edge in ("r", "f") for state in STATES)
        results[name] = {"counts": {KINDS[state]: bank["r"][state] for state in STATES},
                         "falling_counts": {KINDS[state]: bank["f"][state] for state in STATES},
                         "rising_edges": rising(bank), "energy_pj": energy,
                         "power_mw": energy / workload_ns}
    small = [state for state in STATES if not state[0] and (state[1] or state[2])]
    rows = []
    for name in names:
        counts = banks[name]["r"]
        rows.append((name.split(".")[0], counts[(1, 1, 0)], counts[(1, 0, 1)], counts[(1, 1, 1)],
                     counts[(1, 0, 0)], counts[(0, 0, 0)], sum(counts[state] for state in small),
                     f"{results[name]['energy_pj'] / 1e3:.2f}", f"{results[name]['power_mw'] * 1e3:.1f}"))
    total_energy = sum(result["energy_pj"] for result in results.values())
    total_power = total_energy / workload_ns
    rows.append(("all", *(sum(row[column] for row in rows) for column in range(1, 7)),
                 f"{total_energy / 1e3:.2f}", f"{total_power * 1e3:.1f}"))
    lines += ["Rising A_CLK edges by state, and the access energy they carry", ""]
    lines += table(["bank", "write", "read", "write+read", "enabled only", "idle", "!A_MEN terms",
                    "energy (nJ)", "power (uW)"], rows)

    summary = {"level": args.level, "period_ns": args.period, "rising_edges": edges, "workload_ns": workload_ns,
               "banks": results, "access_energy_nj": total_energy / 1e3, "access_power_mw": total_power}

    if signoff:
        figures = signoff["figures"]
        rows = []
        signoff_clock = counted_sram = signoff_sram = 0.0
        for name in names:
            activity = signoff["activity"]
            density = activity[(name, "A_CLK")][0]
            apart = clock_term(conditions, density, separate([activity[(name, pin)][1] for pin in ENABLES]))
            together = clock_term(conditions, density,
                                  lambda state, name=name: banks[name]["r"][state] / rising(banks[name]))
            apart_w = apart * unit_pj * 1e-12
            together_w = together * unit_pj * 1e-12
            row = signoff["rows"][name]
            counted = row["total_w"] - apart_w + results[name]["power_mw"] * 1e-3
            signoff_clock += apart_w
            signoff_sram += row["total_w"]
            counted_sram += counted
            results[name].update({"signoff_total_uw": row["total_w"] * 1e6, "signoff_clock_term_uw": apart_w * 1e6,
                                  "joint_clock_term_uw": together_w * 1e6, "counted_sram_uw": counted * 1e6})
            rows.append((name.split(".")[0], *(f"{activity[(name, pin)][1]:.4f}" for pin in ENABLES),
                         f"{apart_w * 1e6:.1f}", f"{together_w * 1e6:.1f}", f"{row['total_w'] * 1e6:.1f}",
                         f"{counted * 1e6:.1f}"))
        rows.append(("all", "", "", "", f"{signoff_clock * 1e6:.1f}", "", f"{signoff_sram * 1e6:.1f}",
                     f"{counted_sram * 1e6:.1f}"))
        lines += [f"Sign-off run {signoff['folder']}: A_CLK power from the enables' separate probabilities, "
                  "as sign-off takes it, and from their joint probability as counted (uW)", ""]
        lines += table(["bank", "P(A_MEN)", "P(A_WEN)", "P(A_REN)", "A_CLK separate", "A_CLK joint",
                        "sign-off SRAM", "counted SRAM"], rows)

        total = figures["power_mw"]
        counted_total = total - signoff_sram * 1e3 + counted_sram * 1e3
        period = figures["period_ns"]
        rows = [("total power (mW)", f"{total:.3f}", f"{counted_total:.3f}"),
                ("clock power (mW)", f"{figures['clock_power_mw']:.3f}", f"{figures['clock_power_mw']:.3f}"),
                ("SRAM power (mW)", f"{signoff_sram * 1e3:.3f}", f"{counted_sram * 1e3:.3f}"),
                ("energy per cycle (pJ)", f"{total * period:.1f}", f"{counted_total * period:.1f}"),
                (f"supply current at {voltage:g} V (mA)", f"{total / voltage:.2f}", f"{counted_total / voltage:.2f}")]
        for net, drop in sorted(signoff["drops"].items()):
            rows.append((f"static drop {net} (mV)", f"{drop:.3f}", f"{drop * counted_total / total:.3f} (estimate)"))
        lines += ["Figures as sign-off gives them and with the SRAM access energy counted", ""]
        lines += table(["figure", "sign-off", "counted"], rows)
        lines += [f"Sign-off's macro_power_mw is {figures['macro_power_mw']:.3f} mW. The counted drop is sign-off's "
                  "scaled linearly with the total power, an estimate.", ""]
        summary.update({"signoff": signoff["folder"], "signoff_figures": figures, "signoff_sram_mw": signoff_sram * 1e3,
                        "signoff_clock_term_mw": signoff_clock * 1e3, "counted_sram_mw": counted_sram * 1e3,
                        "counted_total_mw": counted_total, "supply_v": voltage,
                        "counted_current_ma": counted_total / voltage, "signoff_drop_mv": signoff["drops"],
                        "counted_drop_mv_estimate": {net: drop * counted_total / total
                                                     for net, drop in signoff["drops"].items()}})
        if goal is not None:
            verdicts = ["meets" if figure <= goal else "misses" for figure in (total, counted_total)]
            lines += [f"Power goal of {args.level}: at most {goal} mW. Sign-off's {total:.3f} mW {verdicts[0]} it, "
                      f"and the counted {counted_total:.3f} mW {verdicts[1]} it.", ""]
            summary.update({"goal_mw": goal, "counted_meets_goal": counted_total <= goal})

    text = "\n".join(lines)
    print(text, end="")
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    if args.json:
        Path(args.json).parent.mkdir(parents=True, exist_ok=True)
        Path(args.json).write_text(json.dumps(summary, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
