#!/usr/bin/env python3
"""Reads the report of the strict antenna deck (scripts/antenna_deck.py) and judges it.

    antenna_report.py REPORT.lyrdb [--def DESIGN.def] [--expect pass|fail|fail_metal2]

Every rule of the deck's section 7.1 must be among the report's categories. Any item in any category is a
violation: one line per net, found as the gates that share the same set of ratios, with the first cumulative
step over its limit, the ratio there, and the SRAM that holds the gates when a DEF is given. Exit status 0 when the
report has no violation, 1 when it has, 2 when it cannot be read. With --expect the status says whether the report
came out as expected (fail_metal2: violations, the first of them on Metal2).
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
CATEGORIES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + [f"Ant.b_{m}" for m in METALS] +
              [f"Ant.e_{m}" for m in METALS] + [f"Ant.d_{v}" for v in VIAS] + [f"Ant.f_{v}" for v in VIAS])
STEP = {f"Ant.b_{m}": (i, s) for i, (m, s) in enumerate(zip(METALS, METAL_SUMS))}
STEP.update({f"Ant.d_{v}": (10 + i, s) for i, (v, s) in enumerate(zip(VIAS, VIA_SUMS))})
SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SRAM_SIZE = (416.64, 191.34)


def fail_read(message):
    print(f"FAIL  antenna_gds: {message}")
    sys.exit(2)


def srams(def_file):
    """SRAM instances of the DEF with their boxes in micrometres"""
    text = open(def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail_read(f"{def_file}: no UNITS line")
    scale = float(units.group(1))
    found = []
    pattern = r"-\s+(\S+)\s+" + SRAM + r"\b[^;]*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    for name, x, y, orient in re.findall(pattern, text):
        width, height = SRAM_SIZE if orient in ("N", "S", "FN", "FS") else SRAM_SIZE[::-1]
        x, y = int(x) / scale, int(y) / scale
        found.append((name.replace("\\", ""), x, y, x + width, y + height))
    if not found:
        fail_read(f"{def_file}: no {SRAM} placed")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--expect", choices=["pass", "fail", "fail_metal2"])
    args = parser.parse_args()
    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        fail_read(f"cannot read {args.report}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail_read(f"{args.report}: no categories or items")
    names = {c.findtext("name"): c.findtext("description") or "" for c in categories}
    missing = [c for c in CATEGORIES if c not in names]
    if missing:
        fail_read(f"{args.report}: rules not run: {' '.join(missing)}")
    limits = {}
    for name, text in names.items():
        match = re.search(r"= ([0-9]+(?:\.[0-9]+)?)\.?$", text.strip())
        if match:
            limits[name] = float(match.group(1))
    boxes = srams(args.def_file) if args.def_file else []

    nets = {}
    others = []
    for item in items:
        category = (item.findtext("category") or "").strip("'")
        if category not in names:
            fail_read(f"{args.report}: item of unknown category {category!r}")
        values = [v.text or "" for v in item.find("values")]
        polygon = next((v for v in values if v.startswith("polygon:") or v.startswith("box:")), None)
        ratios = {}
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)", value)
            if match:
                ratios[match.group(1)] = float(match.group(2))
        if category not in STEP:
            others.append((category, polygon))
            continue
        if not ratios or polygon is None:
            fail_read(f"{args.report}: {category} item without its ratios or its shape")
        key = tuple(sorted((k, round(v, 6)) for k, v in ratios.items() if k.endswith("ratio")))
        net = nets.setdefault(key, {"steps": [], "points": set(), "ratios": ratios})
        net["steps"].append(category)
        points = [tuple(map(float, p.split(","))) for p in re.findall(r"(-?[\d.]+,-?[\d.]+)", polygon)]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        net["points"].add((round(x, 2), round(y, 2)))

    lines = []
    for net in nets.values():
        first = min(net["steps"], key=lambda c: STEP[c][0])
        ratio = net["ratios"].get(STEP[first][1])
        if ratio is None:
            fail_read(f"{args.report}: {first} item without {STEP[first][1]}")
        x, y = sorted(net["points"])[0]
        where = ""
        for name, x1, y1, x2, y2 in boxes:
            if x1 <= x <= x2 and y1 <= y <= y2:
                where = f" in {name}"
        worst = max(net["ratios"].get(STEP[c][1], 0.0) for c in net["steps"])
        lines.append((first, ratio, f"FAIL  {first}: ratio {ratio:.1f} against {limits.get(first, 0):g}, "
                      f"{len(net['points'])} gate(s) at ({x:.2f}, {y:.2f}){where}; "
                      f"{len(set(net['steps']))} cumulative steps over, up to {worst:.1f}"))
    for category, polygon in others:
        lines.append((category, 0.0, f"FAIL  {category}: {polygon}"))
    for line in sorted(lines, key=lambda entry: (-entry[1], entry[0])):
        print(line[2])
    count = len(lines)
    print(f"{'PASS' if not count else 'FAIL'}  antenna_gds: {len(names)} rule categories read, "
          f"{count} net(s) or shape(s) over a limit")
    if args.expect is None:
        sys.exit(1 if count else 0)
    if args.expect == "pass":
        met = count == 0
    elif args.expect == "fail":
        met = count > 0
    else:
        met = count > 0 and min(STEP.get(line[0], (99,))[0] for line in lines) == STEP["Ant.b_Metal2"][0]
    print(f"{'EXPECTED' if met else 'UNEXPECTED'}  {args.expect}")
    sys.exit(0 if met else 1)


if __name__ == "__main__":
    try:
        main()
    except (ValueError, KeyError, IndexError, AttributeError) as error:
        fail_read(f"cannot read the report: {error!r}")
