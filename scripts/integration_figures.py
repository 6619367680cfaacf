#!/usr/bin/env python3
"""Gather the figures of the integration notes from sign-off's reports and the routed databases."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from datetime import datetime, timezone
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TCL = ROOT / "scripts" / "integration_figures.tcl"
CORNERS = [("slow", "slow_1p08V_125C", "slow, 1.08 V, 125 C"),
           ("typ", "typ_1p20V_25C", "typical, 1.20 V, 25 C"),
           ("fast", "fast_1p32V_m40C", "fast, 1.32 V, -40 C")]
CHAINS = 8
INSERTION_LIMIT_NS = 2.7
SKEW_LIMIT_NS = 0.6
MODEL_LIMIT_PCT = 3.0
TOOL_ENV = {"PLATFORM_DIR": "/opt/orfs/flow/platforms/ihp-sg13g2",
            "SRAM_DIR": "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram",
            "BUILD_DIR": "build/pkd",
            "SDC_FILE": "constraints/pkd.sdc"}


class Failure(Exception):
    pass


def number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise Failure(f"{where} is not a number ({value!r})")
    return float(value)


def decimal(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: {text!r} is not a number")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Report:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise Failure(f"{self.path} is missing")
        try:
            self.data = json.loads(self.path.read_text())
        except json.JSONDecodeError as error:
            raise Failure(f"{self.path}: not JSON ({error})")
        for key in ("name", "version", "verdict", "figures", "checks", "inputs"):
            if key not in self.data:
                raise Failure(f"{self.path}: no {key}")
        self.folder = self.path.parent

    def figure(self, name):
        if name not in self.data["figures"]:
            raise Failure(f"{self.path}: no figure {name}")
        return number(self.data["figures"][name], f"{self.path}: figure {name}")

    def check(self, name):
        check = self.data["checks"].get(name)
        if not isinstance(check, dict) or not isinstance(check.get("items"), list):
            raise Failure(f"{self.path}: no check {name} with items")
        if check.get("status") != "pass":
            raise Failure(f"{self.path}: check {name} is {check.get('status')}")
        return check

    def item(self, check, name, pattern):
        for item in self.check(check)["items"]:
            if item.get("name") == name:
                match = re.match(pattern, item.get("text", ""))
                if not match:
                    raise Failure(f"{self.path}: {check} item {name} not understood: {item.get('text')!r}")
                return match
        raise Failure(f"{self.path}: check {check} has no item {name}")

    def notes(self, check):
        return " ".join(self.check(check).get("notes", []))

    # The database that the run signed off must be the one read here.
    def database(self, path):
        path = Path(path)
        if not path.is_file():
            raise Failure(f"{path} is missing")
        recorded = [value for key, value in self.data["inputs"].items() if key.endswith("/final.odb")]
        if len(recorded) != 1:
            raise Failure(f"{self.path}: {len(recorded)} final.odb among the inputs, 1 expected")
        digest = sha256(path)
        if digest != recorded[0]:
            raise Failure(f"{path} (sha256 {digest[:12]}) is not the database of {self.path} ({recorded[0][:12]})")
        return digest

    # The commits whose files are exactly the run's sources, newest first along the history of HEAD.
    def source_commits(self, history):
        sources = {key: value for key, value in self.data["inputs"].items() if not key.startswith(("build/", "/"))}
        if not sources:
            raise Failure(f"{self.path}: no source files among the inputs")
        matching = []
        for revision, blobs in history(sorted(sources)):
            if all(blobs.get(path) == digest for path, digest in sources.items()):
                matching.append(revision)
            elif matching:
                break
        return len(sources), matching

    def timing_table(self, mode, corner):
        path = self.folder / "timing" / mode / corner / "sta.tsv"
        if not path.is_file():
            raise Failure(f"{path} is missing")
        return [line.split("\t") for line in path.read_text().splitlines()]


def openroad(work, name, env):
    log = work / f"{name}.log"
    command = os.environ.get("OPENROAD", "openroad -no_init -exit").split() + [str(TCL)]
    full_env = dict(os.environ)
    for key, value in TOOL_ENV.items():
        full_env.setdefault(key, value)
    full_env.update(env, THREADS="1")
    try:
        result = subprocess.run(command, cwd=ROOT, env=full_env, capture_output=True, text=True, timeout=1200)
    except subprocess.TimeoutExpired:
        raise Failure(f"openroad {name} timed out")
    except FileNotFoundError:
        raise Failure(f"openroad is not installed ({command[0]})")
    log.write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    failures = [line for line in lines if line.startswith("FAIL") or re.match(r"(\[ERROR|Error)", line)]
    if result.returncode != 0 or failures:
        tail = "\n".join(failures or (result.stdout + result.stderr).splitlines()[-5:])
        raise Failure(f"openroad {name} failed (exit {result.returncode}, log {log}):\n{tail}")
    return lines


def tagged(lines, tag, pattern, name):
    found = []
    for line in lines:
        if line.split(" ", 1)[0] != tag:
            continue
        match = re.fullmatch(pattern, line)
        if not match:
            raise Failure(f"openroad {name}: line not understood: {line!r}")
        found.append(match.groups())
    return found


def plain(name):
    return name.replace("\\", "")


# clock arrival at each corner, from the database with sign-off's parasitics
def clock_figures(lines, name, corner, signed):
    if any(line.startswith("UNCLOCKED") for line in lines):
        raise Failure(f"openroad {name}: clock pins without a clock")
    sinks = tagged(lines, "SINK", r"SINK (register|sram) (-?[\d.]+) (\S+)", name)
    registers = [(float(time), plain(pin)) for kind, time, pin in sinks if kind == "register"]
    srams = [(float(time), plain(pin)) for kind, time, pin in sinks if kind == "sram"]
    if not registers or len(srams) != 8:
        raise Failure(f"openroad {name}: {len(registers)} register and {len(srams)} SRAM clock pins")
    mean = sum(time for time, _ in registers) / len(registers)
    if abs(mean - signed) > 0.005:
        raise Failure(f"{corner}: mean register arrival {mean:.3f} ns on the database, "
                      f"{signed:.3f} ns in sign-off's report")
    every = registers + srams
    return {"registers": len(registers), "mean": mean, "signed_mean": signed,
            "first": min(registers), "last": max(registers),
            "sram_first": min(srams), "sram_last": max(srams),
            "earliest": min(every), "latest": max(every)}


def scan_figures(lines, name):
    flops = tagged(lines, "SCAN_FLOPS", r"SCAN_FLOPS (\d+)", name)
    spares = tagged(lines, "SPARE_FLOPS", r"SPARE_FLOPS (\d+)", name)
    chains = tagged(lines, "CHAIN", r"CHAIN (\d+) (\d+) (\S+) (\S+)", name)
    gates = tagged(lines, "CLOCK_GATES", r"CLOCK_GATES (\d+) (\d+)", name)
    if len(flops) != 1 or len(spares) != 1 or len(gates) != 1:
        raise Failure(f"openroad {name}: no count of scan flops or clock gates")
    if sorted(int(chain) for chain, *_ in chains) != list(range(CHAINS)):
        raise Failure(f"openroad {name}: chains {[chain for chain, *_ in chains]} traced, 0 to {CHAINS - 1} expected")
    total = int(flops[0][0])
    stitched = sum(int(length) for _, length, _, _ in chains)
    if stitched != total:
        raise Failure(f"openroad {name}: {stitched} flops on the chains, {total} scan flops in the database")
    return {"flops": total, "spares": int(spares[0][0]),
            "chains": sorted((int(chain), int(length), plain(first), plain(last))
                             for chain, length, first, last in chains),
            "gates": int(gates[0][0]), "gates_on_scan_en": int(gates[0][1])}


def hop_figures(lines, name):
    hops = tagged(lines, "HOP", r"HOP (\S+) ([\d.]+) (\d+) (\S+) (\S+)", name)
    if not hops:
        raise Failure(f"openroad {name}: no chain hop found")
    lengths = [float(length) for _, length, _, _, _ in hops]
    layers = sorted({layer for _, _, _, names, _ in hops for layer in names.split(",")})
    return {"count": len(hops), "shortest": min(lengths), "longest": max(lengths),
            "vias": sum(int(vias) for _, _, vias, _, _ in hops), "layers": layers}


# setup and hold slack of the hop paths, from the test top's sign-off timing
def hop_paths(report, long_corner):
    found = {}
    for fields in report.timing_table("func", long_corner):
        if fields[0] != "slack" or len(fields) < 7 or fields[2] not in ("setup", "hold"):
            continue
        end, start = fields[5], fields[6]
        if "/" not in end or "/" not in start or end.split("/")[0] == start.split("/")[0]:
            continue
        found.setdefault(fields[2], []).append((decimal(fields[4], f"{report.path}: slack"), f"{start} to {end}"))
    return found


def model_check(folder, corner):
    path = Path(folder) / f"models_{corner}.log"
    if not path.is_file():
        raise Failure(f"{path} is missing")
    pattern = (rf"(PASS|FAIL)  models {corner}: (\d+) hop paths, "
               rf"worst difference ([-+][\d.]+)% \((\S+) (setup|hold)\), (\d+) beyond ([\d.]+)%")
    lines = [re.fullmatch(pattern, line) for line in path.read_text().splitlines() if line.startswith(("PASS", "FAIL"))]
    if len(lines) != 1 or lines[0] is None:
        raise Failure(f"{path}: no verdict line of the model check")
    verdict, paths, worst, hop, check, beyond, bar = lines[0].groups()
    if float(bar) != MODEL_LIMIT_PCT:
        raise Failure(f"{path}: the check was run against {bar}%, not {MODEL_LIMIT_PCT}%")
    written = datetime.fromtimestamp(path.stat().st_mtime, timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    return {"verdict": verdict, "paths": int(paths), "worst": float(worst), "hop": hop, "check": check,
            "beyond": int(beyond), "log": path, "written": written}


def git(*words):
    try:
        return subprocess.run(["git", *words], cwd=ROOT, capture_output=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise Failure(f"git {' '.join(words)}: {error}")


def commit():
    head = git("rev-parse", "--short", "HEAD").decode().strip()
    dirty = git("status", "--porcelain", "--untracked-files=no").decode().strip()
    return head + (" with local changes" if dirty else "")


# File contents as sha256 by path, for each of the last commits on the first-parent history.
class History:
    def __init__(self, depth=200):
        self.revisions = git("rev-list", "--first-parent", f"--max-count={depth}", "--abbrev-commit",
                             "HEAD").decode().split()
        self.digests = {}

    def __call__(self, paths):
        for revision in self.revisions:
            blobs = {}
            for line in git("ls-tree", "-r", revision, "--", *paths).decode().splitlines():
                mode_type_blob, path = line.split("\t", 1)
                blob = mode_type_blob.split()[2]
                if blob not in self.digests:
                    self.digests[blob] = hashlib.sha256(git("cat-file", "blob", blob)).hexdigest()
                blobs[path] = self.digests[blob]
            yield revision, blobs


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def section(title):
    return [title, "-" * len(title), ""]


def gather(args):
    pkd = Report(args.pkd)
    pair = Report(args.pair)
    figures = {"pkd": pkd, "pair": pair}

    # clock, as sign-off measured it
    figures["signed_mean"] = {corner: pkd.figure(f"clock_arrival_clk_func_{long_corner}_ns")
                              for corner, long_corner, _ in CORNERS}
    figures["skew"] = pkd.figure("clock_skew_ns")
    port_skew = r"([\d.]+) ns \(at most ([\d.]+)\), \S+ at ([\d.]+), mean ([\d.]+); 0 of (\d+) port registers over"
    figures["port_skew"] = {corner: pkd.item("clocks", f"port_skew/func/{long_corner}/clk", port_skew)
                            for corner, long_corner, _ in CORNERS}

    # power and static drop
    parts = ["clock", "sequential", "combinational", "macro", "pad"]
    power = {part: pkd.figure(f"{part}_power_mw") for part in parts}
    for name in ("power", "leakage_power", "internal_power", "switching_power"):
        power[name] = pkd.figure(f"{name}_mw")
    if abs(sum(power[part] for part in parts) - power["power"]) > 0.01 * power["power"]:
        raise Failure(f"{pkd.path}: the parts of the power do not add up to power_mw")
    figures["power"] = power
    figures["workload"] = pkd.item("power", "total", r"([\d.]+) mW on the run test=(\S+), mode (\S+), corner (\S+)$")
    figures["workload_ns"] = pkd.figure("workload_ns")
    figures["period"] = pkd.figure("period_clk_ns")
    drop = r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)$"
    for level, report in (("pkd", pkd), ("pair", pair)):
        feeds = dict((net, int(count)) for net, count in re.findall(r"(VDD|VSS) at the (\d+) points of power\.sources",
                                                                   report.notes("ir")))
        if sorted(feeds) != ["VDD", "VSS"]:
            raise Failure(f"{report.path}: the static IR run names no feed points for VDD and VSS")
        rails = {net: report.item("ir", f"drop/{net}", drop) for net in ("VDD", "VSS")}
        worst = max(float(rail.group(3)) for rail in rails.values())
        if abs(worst - report.figure("ir_drop_mv")) > 0.01:
            raise Failure(f"{report.path}: ir_drop_mv is not the worst rail's drop")
        figures[f"ir_{level}"] = (feeds, rails)

    # timing of pkd by mode, and the shift clock from sign-off's own session
    figures["slack"] = {(mode, corner): (pkd.figure(f"setup_slack_{mode}_{long_corner}_ns"),
                                         pkd.figure(f"hold_slack_{mode}_{long_corner}_ns"))
                        for mode in ("func", "shift") for corner, long_corner, _ in CORNERS}
    clocks = [fields for fields in pkd.timing_table("shift", CORNERS[0][1]) if fields[:2] == ["clock", "clk"]]
    if len(clocks) != 1:
        raise Failure(f"{pkd.folder}: no clock clk in the shift mode's timing")
    figures["shift_period"] = decimal(clocks[0][2], f"{pkd.folder}: shift period")

    # hops on the test top, and the model check
    figures["hop_paths"] = {corner: hop_paths(pair, long_corner) for corner, long_corner, _ in CORNERS}
    figures["models"] = {corner: model_check(args.models, corner) for corner, _, _ in CORNERS}

    # the databases that the reports signed off, three tool sessions at a time
    figures["pkd_digest"] = pkd.database(args.database)
    figures["pair_digest"] = pair.database(args.pair_database)
    database = str(Path(args.database).resolve())
    jobs = {"scan": {"PART": "scan", "DATABASE": database},
            "hops": {"PART": "hops", "DATABASE": str(Path(args.pair_database).resolve())}}
    for corner, long_corner, _ in CORNERS:
        spef = pkd.folder / "parasitics" / f"{long_corner}.spef"
        if not spef.is_file():
            raise Failure(f"{spef} is missing")
        jobs[f"clock_{corner}"] = {"PART": "clock", "DATABASE": database, "CORNER": corner, "SPEF": str(spef.resolve())}
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=3) as pool:
        futures = {name: pool.submit(openroad, work, name, env) for name, env in jobs.items()}
        output = {name: future.result() for name, future in futures.items()}
    figures["clock"] = {corner: clock_figures(output[f"clock_{corner}"], f"clock_{corner}", corner,
                                              figures["signed_mean"][corner])
                        for corner, _, _ in CORNERS}
    figures["scan"] = scan_figures(output["scan"], "scan")
    figures["hops"] = hop_figures(output["hops"], "hops")
    for corner, paths in figures["hop_paths"].items():
        for check in ("setup", "hold"):
            if len(paths.get(check, [])) != figures["hops"]["count"]:
                raise Failure(f"{pair.path}: {len(paths.get(check, []))} hop {check} paths at {corner}, "
                              f"{figures['hops']['count']} hops in the database")
    figures["hop_slack"] = {corner: {check: min(paths[check]) for check in ("setup", "hold")}
                            for corner, paths in figures["hop_paths"].items()}
    return figures


def ns(value):
    return f"{value:.3f}"


def write(figures, args):
    pkd, pair = figures["pkd"], figures["pair"]
    lines = [f".. Generated by scripts/integration_figures.py at commit {commit()}. Do not edit; run "
             f"make integration_figures.", "",
             "Integration figures", "===================", "",
             "The figures below come from the sign-off reports and routed databases named in the first table. "
             "Each database is the one its report signed off (same sha256). The sources of a run are the commits, "
             "along the history of HEAD, whose files equal the source files that the report lists among its inputs.",
             ""]

    rows = []
    history = History()
    levels = (("``pkd``", pkd, figures["pkd_digest"]), ("``pkd_pair``", pair, figures["pair_digest"]))
    for level, report, digest in levels:
        sources, matching = report.source_commits(history)
        if not matching:
            state = f"none of the last {len(history.revisions)} commits"
        elif len(matching) == 1:
            state = matching[0]
        else:
            state = f"{matching[-1]} to {matching[0]}"
        rows.append([level, f"``{report.path}``", f"{report.data['version']}, {report.data['verdict']}",
                     f"``{digest[:12]}``", f"{sources} files, as in {state}"])
    lines += section("Runs")
    lines += table(["level", "sign-off report", "version, verdict", "database sha256", "sources of the run"], rows)
    models = figures["models"]
    lines += [f"The model check is read from ``{Path(args.models)}`` (written "
              f"{min(model['written'] for model in models.values())} to "
              f"{max(model['written'] for model in models.values())}).", ""]

    # clock
    lines += section("Clock")
    rows = []
    for corner, _, label in CORNERS:
        clock = figures["clock"][corner]
        rows.append([label, ns(clock["mean"]), f"{ns(clock['first'][0])} to {ns(clock['last'][0])}",
                     f"{ns(clock['sram_first'][0])} to {ns(clock['sram_last'][0])}",
                     ns(clock["latest"][0] - clock["earliest"][0]),
                     f"{ns(float(figures['port_skew'][corner].group(1)))} of {figures['port_skew'][corner].group(5)}"])
    lines += table(["corner", "mean at the registers (ns)", "registers (ns)", "SRAM clock pins (ns)",
                    "skew, SRAMs included (ns)", "port registers, furthest from the mean (ns)"], rows)
    slow = figures["clock"]["slow"]
    lines += [f"Arrivals are midway between the early and late derated arrivals of the rising edge at "
              f"{slow['registers']} register and 8 SRAM clock pins, on sign-off's extracted parasitics. "
              f"The means agree "
              f"with sign-off's within 5 ps. At slow the earliest sink is ``{slow['earliest'][1]}`` and the latest "
              f"``{slow['latest'][1]}``, against limits of {INSERTION_LIMIT_NS} ns of insertion delay and "
              f"{SKEW_LIMIT_NS} ns of skew. Sign-off's register skew (SRAMs left out) is {ns(figures['skew'])} ns.", ""]

    # power
    power = figures["power"]
    workload = figures["workload"]
    cycles = figures["workload_ns"] / figures["period"]
    lines += section("Power")
    lines += [f"Run ``{workload.group(2)}`` in mode ``{workload.group(3)}`` at ``{workload.group(4)}``, "
              f"{figures['workload_ns'] / 1000:.1f} us (about {cycles:,.0f} cycles of {figures['period']} ns).", ""]
    rows = [[part, f"{power[part]:.3f}", f"{100 * power[part] / power['power']:.1f}%"]
            for part in ("clock", "sequential", "combinational", "macro")]
    rows.append(["total", f"{power['power']:.3f}", "100%"])
    rows.append(["leakage, within the parts above", f"{power['leakage_power']:.4f}",
                 f"{100 * power['leakage_power'] / power['power']:.2f}%"])
    lines += table(["part", "power (mW)", "share"], rows)
    rows = []
    for level, name in (("pkd", "``pkd``, at the TopMetal2 strap crossings"),
                        ("pair", "``pkd_pair``, TopMetal2 straps fed at the west and east edges")):
        feeds, rails = figures[f"ir_{level}"]
        for net in ("VDD", "VSS"):
            rail = rails[net]
            rows.append([name, net, str(feeds[net]), f"{float(rail.group(3)):.3f}", f"{float(rail.group(1)):.3f}%",
                         f"{rail.group(2)}%", f"``{rail.group(4)}`` ({rail.group(5)}, {rail.group(6)})"])
    lines += ["Static drop with ideal supplies at the feed points:", ""]
    lines += table(["level", "rail", "feed points", "drop (mV)", "drop", "limit", "worst point"], rows)

    # scan
    scan = figures["scan"]
    lines += section("Scan")
    lines += table(["chain", "flops", "first flop (after ``scan_in``)", "last flop (before ``scan_out``)"],
                   [[str(chain), str(length), f"``{first}``", f"``{last}``"]
                    for chain, length, first, last in scan["chains"]])
    lines += [f"The chains hold all {scan['flops']} scan flops of the logic, and the {scan['spares']} spare flops, "
              f"whose pins are tied, stay off them. {scan['gates_on_scan_en']} of {scan['gates']} clock "
              f"gates take their test enable (SCE) from ``scan_en``. Sign-off times the shift mode with ``clk`` at "
              f"{figures['shift_period']:.1f} ns.", ""]

    # timing
    lines += section("Timing of pkd")
    rows = []
    for mode in ("func", "shift"):
        for corner, _, label in CORNERS:
            setup, hold = figures["slack"][(mode, corner)]
            rows.append([f"``{mode}``", label, ns(setup), ns(hold)])
    lines += table(["mode", "corner", "worst setup slack (ns)", "worst hold slack (ns)"], rows)

    # hops
    hops = figures["hops"]
    lines += section("Chain hops on pkd_pair")
    lines += [f"{hops['count']} hop nets, {hops['shortest']:.2f} to {hops['longest']:.2f} um of routed wire on "
              f"{', '.join(hops['layers'])}, {hops['vias']} vias, no cell. Slack is from sign-off of the test top in "
              f"``func`` with ``pkd``'s Liberty views.", ""]
    rows = []
    for corner, _, label in CORNERS:
        slack = figures["hop_slack"][corner]
        model = models[corner]
        rows.append([label, f"{ns(slack['setup'][0])} (``{slack['setup'][1]}``)",
                     f"{ns(slack['hold'][0])} (``{slack['hold'][1]}``)",
                     f"{model['verdict']}, {model['worst']:+.2f}% (``{model['hop']}`` {model['check']}), "
                     f"{model['beyond']} of {model['paths']} beyond {MODEL_LIMIT_PCT:.0f}%"])
    lines += table(["corner", "worst hop setup slack (ns)", "worst hop hold slack (ns)", "model check"], rows)

    out = Path(args.out)
    temporary = out.with_suffix(".tmp")
    temporary.write_text("\n".join(lines).rstrip() + "\n")
    temporary.replace(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pkd", nargs="?", default="build/signoff/pkd/report.json")
    parser.add_argument("pair", nargs="?", default="build/signoff/pkd_pair/report.json")
    parser.add_argument("--database", default="build/pkd/final.odb")
    parser.add_argument("--pair-database", default="build/pkd_pair/final.odb")
    parser.add_argument("--models", default="build/pkd_pair/models")
    parser.add_argument("--work", default="build/integration_figures")
    parser.add_argument("--out", default="runs/integration_figures.rst")
    args = parser.parse_args()
    try:
        figures = gather(args)
        write(figures, args)
    except Failure as error:
        print(f"FAIL  {error}")
        return 1
    print(f"integration figures written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
