#!/usr/bin/env python3
"""Fixed mutants of the notch logic of revision pkd_eco1, each of which the notch run must catch."""

import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = "designs/pkd_eco1.json"
PATCHED = "build/pkd_eco1/rtl"
RUNS = ["+test=notch"]
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
MODELS = [
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]

INGRESS = "pkd_coord_ingress.sv"
PEAK = "pkd_peak.sv"
TOP = "pkd.sv"

NOTCH_RESET = "            cfg_notch <= 1'b0;\n"
NOTCH_LOAD = "            cfg_notch <= port_data[5];\n"
NOTCH_CELL = "    assign notch_cell = cfg_notch && first_bin;\n"
TABLE_COMMENT = "    // Table points reset to the identity"

# The notch register as a flop of its own that takes bit 5 of whatever word the port register holds
EVERY_CYCLE = """    always_ff @(posedge clk or negedge rst_n_core) begin
        if (!rst_n_core) begin
            cfg_notch <= 1'b0;
        end else begin
            cfg_notch <= port_data[5];
        end
    end

"""

# name, what it stands for, and its edits as (file, text, replacement)
MUTANTS = [
    ("reset_one", "the notch resets to 1",
     [(INGRESS, NOTCH_RESET, "            cfg_notch <= 1'b1;\n")]),
    ("reset_kept", "reset leaves the notch as it was",
     [(INGRESS, NOTCH_RESET, "")]),
    ("bit_4", "the notch loads from header bit 4 (chain head)",
     [(INGRESS, NOTCH_LOAD, "            cfg_notch <= port_data[4];\n")]),
    ("bit_6", "the notch loads from header bit 6 (load tables)",
     [(INGRESS, NOTCH_LOAD, "            cfg_notch <= port_data[6];\n")]),
    ("never_loaded", "no header loads the notch",
     [(INGRESS, NOTCH_LOAD, "")]),
    ("every_cycle", "the notch loads from the port register in every cycle",
     [(INGRESS, NOTCH_RESET, ""), (INGRESS, NOTCH_LOAD, ""), (INGRESS, TABLE_COMMENT, EVERY_CYCLE + TABLE_COMMENT)]),
    ("ignored", "the peak test ignores the notch",
     [(PEAK, NOTCH_CELL, "    assign notch_cell = 1'b0;\n")]),
    ("always_on", "the notch acts whether it is set or not",
     [(PEAK, NOTCH_CELL, "    assign notch_cell = first_bin;\n")]),
    ("either", "the notch drops every cell, and bin 0 always",
     [(PEAK, NOTCH_CELL, "    assign notch_cell = cfg_notch || first_bin;\n")]),
    ("last_bin", "the notch drops bin 63",
     [(PEAK, NOTCH_CELL, "    assign notch_cell = cfg_notch && last_bin;\n")]),
    ("bin_1", "the notch drops bin 1",
     [(PEAK, NOTCH_CELL, "    assign notch_cell = cfg_notch && win_doppler == 6'd1;\n")]),
    ("no_drop", "the drop term is left out of the peak test",
     [(PEAK, " && !halo_row && !notch_cell;", " && !halo_row;")]),
    ("head_wired", "the peak test takes the chain-head flag for the notch",
     [(TOP, "        .cfg_notch          (cfg_notch),\n", "        .cfg_notch          (cfg_head),\n")]),
    # The token lines are not the patch's own, but the notch term has to reach them to drop an end of frame.
    ("eof_dropped", "an end of frame 0 is dropped with the notch set",
     [(PEAK, "peak_valid <= win_valid && (win_eof || is_peak);",
       "peak_valid <= win_valid && (win_eof && !notch_cell || is_peak);"),
      (PEAK, "peak_drop  <= win_valid && !win_eof && !is_peak;",
       "peak_drop  <= win_valid && !(win_eof && !notch_cell || is_peak);")]),
]

# Bitwise and logical AND agree on single bits, so no run can catch this one.
EQUIVALENT = ("equivalent", "bitwise AND in the notch term (changes nothing)",
              [(PEAK, NOTCH_CELL, "    assign notch_cell = cfg_notch & first_bin;\n")])


def design_fields(design=None):
    with open(os.path.join(ROOT, design or DESIGN)) as handle:
        design = json.load(handle)
    return design["files"], design["bench"], design["clocks"][0]["period_ns"]


def prepare(work, mutant):
    name, _, edits = mutant
    rtl = os.path.join(work, name, "rtl")
    shutil.rmtree(os.path.join(work, name), ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, PATCHED), rtl)
    for file, text, replacement in edits:
        path = os.path.join(rtl, file)
        with open(path) as handle:
            source = handle.read()
        if source.count(text) != 1:
            raise RuntimeError(f"{name}: {file} holds {source.count(text)} copies of {text.strip()!r}, not one")
        with open(path, "w") as handle:
            handle.write(source.replace(text, replacement))
    return rtl


def build_bench(sources, bench, obj, log_path):
    """Builds the bench as tb/run_bench.sh does. Returns the binary, or None when the build fails."""
    models = [argument for model in MODELS for argument in ("-v", os.path.join(KIT, model))]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "-j", "1", "--top-module", bench["top"], "-Mdir", obj] + sources + bench["files"] + models
    with open(log_path, "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            return None
    return os.path.join(obj, "V" + bench["top"])


def run_once(binary, run, period, log_path, extra=(), timeout=120):
    """Runs the bench once. Returns what failed, or None when the run passes."""
    label = run.lstrip("+").replace(" +", ",")
    try:
        result = subprocess.run([binary] + run.split() + list(extra) + [f"+period_ns={period}"],
                                cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"{label} hangs"
    with open(log_path, "w") as log:
        log.write(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if not line.startswith(("- ", "FIGURE "))]
    failures = [line for line in lines if "BENCH FAIL" in line]
    if result.returncode != 0 or not lines or lines[-1] != "BENCH PASS" or failures:
        return f"{label}: " + (failures[0] if failures else f"exit {result.returncode}")
    return None


def judge(work, mutant):
    """Builds the bench on one mutant and runs it. Returns (caught, text)."""
    name = mutant[0]
    files, bench, period = design_fields()
    rtl = prepare(work, mutant)
    sources = [os.path.join(rtl, os.path.basename(path)) for path in files]
    log_path = os.path.join(work, name, "build.log")
    binary = build_bench(sources, bench, os.path.join(work, name, "obj"), log_path)
    if binary is None:
        raise RuntimeError(f"{name}: the bench does not build, see {log_path}")

    for run in RUNS:
        label = run.lstrip("+").replace(" +", ",")
        failure = run_once(binary, run, period, os.path.join(work, name, f"run.{label}.log"))
        if failure:
            return True, failure
    return False, "every run passes"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/checks/eco1_mutants")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--fault", action="store_true", help="add a mutant that changes nothing, which must survive")
    args = parser.parse_args()

    if not os.path.isdir(os.path.join(ROOT, PATCHED)):
        print(f"FAIL  {PATCHED} is missing (make eco1_rtl)")
        return 1
    work = os.path.abspath(os.path.join(ROOT, args.work))
    os.makedirs(work, exist_ok=True)
    mutants = MUTANTS + ([EQUIVALENT] if args.fault else [])
    original = ("original", "the patched RTL as it is", [])

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        jobs = {mutant[0]: pool.submit(judge, work, mutant) for mutant in [original] + mutants}
        try:
            verdicts = {name: job.result() for name, job in jobs.items()}
        except RuntimeError as error:
            print(f"FAIL  {error}")
            return 1

    caught, text = verdicts["original"]
    if caught:
        print(f"FAIL  the notch run fails without a mutant ({text})")
        return 1

    survivors = []
    for name, meaning, _ in mutants:
        caught, text = verdicts[name]
        print(f"{'CAUGHT' if caught else 'SURVIVED':9} {name:13} {meaning}: {text}")
        if not caught:
            survivors.append(name)
    total = len(mutants)
    if survivors:
        print(f"ECO1_MUTANTS FAIL: {total - len(survivors)} of {total} caught, survivors {' '.join(survivors)}")
        return 1
    print(f"ECO1_MUTANTS PASS: {total} of {total} caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
