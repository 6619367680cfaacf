#!/usr/bin/env python3
"""Trace the scan chains of a pkd netlist and shift a pattern through all of them in Verilator."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 8
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
KIT = PDK_ROOT / "ihp-sg13g2" / "libs.ref"
LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
               KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
GATE_MODEL = ROOT / "tests" / "scan" / "sg13g2_slgcp_1.v"
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT"}
PASS_CELLS = re.compile(r"sg13g2_(buf_|dlygate|inv_)")


class Failure(Exception):
    pass


def name(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


def read_netlist(path):
    """Instances as {name: (cell, {pin: net})}, and the aliases of assign statements."""
    text = Path(path).read_text()
    instances = {}
    aliases = {}
    for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        aliases[name(match.group(1))] = name(match.group(2))
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        pins = {pin: name(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)) if net.strip()}
        instances[name(match.group(2))] = (match.group(1), pins)
    if not instances:
        raise Failure(f"{path}: no cell instances found")
    return instances, aliases


class Netlist:
    def __init__(self, path):
        self.instances, aliases = read_netlist(path)
        self.aliases = aliases
        self.drivers = {}
        self.loads = {}
        for inst, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def cell(self, inst):
        return self.instances[inst][0]

    def pin(self, inst, pin):
        return self.instances[inst][1].get(pin)

    def scan_flops(self):
        return [inst for inst, (cell, pins) in self.instances.items()
                if ("SCD" in pins or cell.startswith("sg13g2_sdf")) and not self.tied_off(inst)]

    def tied_off(self, inst):
        """A spare flop whose clock and scan enable sit on tie-low cells waits off the chains for an ECO."""
        if not inst.startswith("spare_"):
            return False
        for pin in ("CLK", "SCE"):
            net = self.pin(inst, pin)
            driver = self.drivers.get(net)
            if driver is None or self.cell(driver[0]) != "sg13g2_tielo":
                return False
        return True

    def tied_off_flops(self):
        return [inst for inst in self.instances if self.tied_off(inst)]

    def plain_flops(self):
        return [inst for inst, (cell, pins) in self.instances.items()
                if "CLK" in pins and "Q" in pins and "SCD" not in pins and not cell.startswith("sg13g2_sdf")]

    def loads_through_buffers(self, net, pin):
        found = []
        for inst, load_pin in self.loads.get(net, []):
            if re.match(r"sg13g2_(buf_|dlygate)", self.cell(inst)):
                out = self.pin(inst, "X")
                if out:
                    found += self.loads_through_buffers(out, pin)
            elif load_pin == pin:
                found.append(inst)
        return found

    def trace_chain(self, chain):
        """Flops from scan_in to scan_out, and whether the chain inverts."""
        port = f"scan_out[{chain}]"
        net = self.aliases.get(port, port)
        flops = []
        inverted = False
        seen = set()
        while True:
            if net == f"scan_in[{chain}]":
                break
            if re.fullmatch(r"scan_in\[\d+\]", net):
                raise Failure(f"chain {chain} starts at {net}")
            if net not in self.drivers:
                where = f"SCD of {flops[-1]}" if flops else port
                raise Failure(f"chain {chain} is cut: {where} is on net {net}, which nothing drives")
            inst, _ = self.drivers[net]
            cell = self.cell(inst)
            if inst in seen:
                raise Failure(f"chain {chain} loops at {inst}")
            seen.add(inst)
            if cell.startswith("sg13g2_sdf"):
                flops.append(inst)
                net = self.pin(inst, "SCD")
                if net is None:
                    raise Failure(f"chain {chain} is cut: SCD of {inst} is unconnected")
            elif PASS_CELLS.match(cell):
                inverted ^= cell.startswith("sg13g2_inv_")
                net = self.pin(inst, "A")
                if net is None:
                    raise Failure(f"chain {chain} is cut: input of {inst} is unconnected")
            else:
                raise Failure(f"chain {chain}: net {net} is driven by {inst} ({cell}), not a flop or buffer")
        flops.reverse()
        return flops, inverted

    def synchronizer_flops(self):
        """Flops whose D comes from rst_n through buffers, and the stages fed straight from them."""
        stages = []
        net = "rst_n"
        while True:
            found = [inst for inst in self.loads_through_buffers(net, "D") if inst not in stages]
            if len(found) != 1:
                break
            stages.append(found[0])
            net = self.pin(found[0], "Q")
            if net is None:
                break
        return stages


def trace(netlist):
    """Chain table, failures and the reset synchronizer flops."""
    failures = []
    chains = {}
    for chain in range(CHAINS):
        try:
            chains[chain] = netlist.trace_chain(chain)
        except Failure as problem:
            failures.append(str(problem))

    # full scan and one chain per flop
    counted = {}
    for chain, (flops, _) in chains.items():
        for inst in flops:
            counted[inst] = counted.get(inst, 0) + 1
    doubled = [inst for inst, count in counted.items() if count > 1]
    if doubled:
        failures.append(f"{len(doubled)} flops lie on more than one chain, first {doubled[0]}")
    if len(chains) == CHAINS:
        missing = [inst for inst in netlist.scan_flops() if inst not in counted]
        if missing:
            failures.append(f"{len(missing)} scan flops lie on no chain, first {missing[0]}")
        spares = netlist.tied_off_flops()
        if spares:
            print(f"{len(spares)} spare flops tied off the chains and the clock, first {spares[0]}")
    plain = netlist.plain_flops()
    if plain:
        failures.append(f"{len(plain)} flops have no scan input, first {plain[0]}")

    # design review R10
    sync = netlist.synchronizer_flops()
    if len(sync) < 2:
        failures.append(f"reset synchronizer not found: {len(sync)} flops behind rst_n")
    for chain, (flops, _) in sorted(chains.items()):
        if flops and flops[-1] in sync:
            failures.append(f"chain {chain} ends on the reset synchronizer flop {flops[-1]}")
    return chains, sync, failures


def build_models(work):
    """Cell models from the kit's Liberty, rebuilt when the Liberty is newer."""
    models = work / "sg13g2_cells.v"
    if not LIBERTY.exists():
        raise Failure(f"{LIBERTY} is missing")
    if models.exists() and models.stat().st_mtime > LIBERTY.stat().st_mtime:
        return models

    # The clock gate has no function in the Liberty, so its model comes from tests/scan.
    script = f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {models}.new"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        raise Failure(f"yosys could not write cell models: {result.stderr.strip()[-300:]}")
    Path(f"{models}.new").rename(models)
    return models


def simulate(netlist_path, chains, work, tag, timeout):
    models = build_models(work)
    for path in [BENCH, GATE_MODEL, *SRAM_MODELS]:
        if not path.exists():
            raise Failure(f"{path} is missing")
    objects = work / f"{tag}.obj"
    build_log = work / f"{tag}.build.log"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "-j", "2", "--top-module", "scan_shift_tb", "-Mdir", str(objects),
               str(BENCH), str(netlist_path), str(models), str(GATE_MODEL), *map(str, SRAM_MODELS)]
    with open(build_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        raise Failure(f"verilator failed, see {build_log}")

    # Flops start from random values, so no chain passes on a run of zeros.
    plusargs = ["+verilator+rand+reset+2", "+verilator+seed+7"]
    for chain, (flops, inverted) in chains.items():
        plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={int(inverted)}"]
    run_log = work / f"{tag}.log"
    try:
        with open(run_log, "w") as log:
            result = subprocess.run([str(objects / "Vscan_shift_tb"), *plusargs], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"the simulation ran past {timeout} s, see {run_log}")
    lines = run_log.read_text().splitlines()
    verdict = [line for line in lines if line.startswith("SCAN ")]
    if result.returncode != 0 or not verdict:
        raise Failure(f"the simulation stopped without a verdict (exit {result.returncode}), see {run_log}")
    return [line for line in lines if line.startswith(("chain ", "SCAN "))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/checks/scan/pkd_place.v")
    parser.add_argument("--expect", help="take the chains to expect from this netlist instead")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()
    failed = False

    try:
        if not Path(args.netlist).exists():
            raise Failure(f"{args.netlist} is missing")
        chains, sync, failures = trace(Netlist(args.netlist))
        print(f"reset synchronizer: {', '.join(sync) if sync else 'none'}")
        for chain, (flops, inverted) in sorted(chains.items()):
            polarity = ", inverted" if inverted else ""
            print(f"chain {chain}: {len(flops)} flops{polarity}, {flops[0]} ... {flops[-1]}")
        for problem in failures:
            print(f"FAIL  {problem}")
        failed = bool(failures)

        if args.expect:
            chains, _, expect_failures = trace(Netlist(args.expect))
            if expect_failures or len(chains) != CHAINS:
                raise Failure(f"{args.expect} does not trace cleanly")
            print(f"expected chains taken from {args.expect}")
        elif len(chains) != CHAINS:
            raise Failure("not every chain traced, so there is nothing to simulate")

        tag = Path(args.netlist).stem
        for line in simulate(args.netlist, chains, work, tag, args.timeout):
            print(line)
            if line.startswith("SCAN FAIL") or line.startswith("chain ") and "FAIL" in line:
                failed = True
    except (Failure, subprocess.TimeoutExpired, OSError) as problem:
        print(f"FAIL  {problem}")
        failed = True

    print(f"scan_shift: {'FAIL' if failed else 'PASS'} in {time.time() - start:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
