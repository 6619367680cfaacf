#!/usr/bin/env python3
"""Four-state simulation of the pkd RTL in Icarus: no control output may be unknown once reset has acted."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "four_state" / "four_state_tb.sv"
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
KIT = PDK_ROOT / "ihp-sg13g2" / "libs.ref"
KIT_MODELS = [KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
              KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
              KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
              KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# The spoiled copy: chain_out_last loses its reset, so it stays unknown until the first drain.
FAULT_FILE = "rtl/pkd_chain_out.sv"
FAULT_LINE = re.compile(r"^\s*chain_out_last <= 1'b0;\n", re.M)


class Failure(Exception):
    pass


def prepare_sources(work, fault, design_file):
    design = json.loads((ROOT / design_file).read_text())
    sources = []
    copies = work / "rtl"
    copies.mkdir(parents=True, exist_ok=True)
    spoiled = False
    for name in design["files"]:
        path = ROOT / name
        if not path.exists():
            raise Failure(f"{name} is missing")
        text = path.read_text()
        changed = text
        if fault and Path(name).name == Path(FAULT_FILE).name:
            changed, count = FAULT_LINE.subn("", changed)
            if count != 1:
                raise Failure(f"{FAULT_FILE}: the reset of chain_out_last was found {count} times, not once")
            spoiled = True
        if changed == text:
            sources.append(path)
        else:
            copy = copies / Path(name).name
            copy.write_text(changed)
            sources.append(copy)
            print(f"{name}: simulated from the rewritten copy {copy}")
    if fault and not spoiled:
        raise Failure(f"{FAULT_FILE} is not among the design's files")
    return sources


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/checks/four_state")
    parser.add_argument("--design", default="designs/pkd.json", help="the design file whose RTL is simulated")
    parser.add_argument("--fault", action="store_true", help="simulate a copy in which chain_out_last has no reset")
    parser.add_argument("--timeout", type=int, default=60)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()
    failed = False

    try:
        for path in [BENCH, *KIT_MODELS]:
            if not path.exists():
                raise Failure(f"{path} is missing")
        sources = prepare_sources(work, args.fault, args.design)
        binary = work / "four_state.vvp"
        compile_log = work / "compile.log"
        command = ["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL", "-s", "four_state_tb",
                   "-o", str(binary), str(BENCH), *map(str, sources), *map(str, KIT_MODELS)]
        with open(compile_log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        if result.returncode != 0:
            errors = [line for line in compile_log.read_text().splitlines() if "error" in line.lower()]
            raise Failure(f"iverilog failed, see {compile_log}: {errors[0] if errors else ''}")

        run_log = work / "run.log"
        try:
            with open(run_log, "w") as log:
                result = subprocess.run(["vvp", "-n", str(binary)], stdout=log, stderr=subprocess.STDOUT,
                                        timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"the simulation ran past {args.timeout} s, see {run_log}")
        lines = run_log.read_text().splitlines()
        for line in lines:
            if not line.startswith("entry "):
                print(line)
        verdict = [line for line in lines if line.startswith("FOUR_STATE ")]
        if result.returncode != 0 or not verdict:
            raise Failure(f"the simulation stopped without a verdict (exit {result.returncode}), see {run_log}")
        assertions = [line for line in lines if re.search(r"assert|ERROR", line, re.I)]
        if assertions:
            raise Failure(f"the simulation reported {assertions[0]}")
        failed = verdict[-1] != "FOUR_STATE PASS"
    except (Failure, subprocess.TimeoutExpired, OSError) as problem:
        print(f"FAIL  {problem}")
        failed = True

    print(f"four_state: {'FAIL' if failed else 'PASS'} in {time.time() - start:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
