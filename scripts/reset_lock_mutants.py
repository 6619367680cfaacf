#!/usr/bin/env python3
"""Fixed mutants of the buffer lock record and the cold-reset count, each of which the reset_locks runs must catch."""

import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = "designs/pkd.json"
RUNNER = "tests/reset_locks/run.sh"

WRITER = "pkd_map_writer.sv"
SYNC = "pkd_reset_sync.sv"

WARM = "            in_use <= in_use & ~(eof_pending | eof_taken);\n"
COLD_USE = "            in_use <= 2'b00;\n            eof_pending <= 2'b00;\n        end else if (port_clear) begin\n"
PENDING = "            eof_pending <= (eof_pending & ~released) | eof_taken;\n"
TAKEN = "    assign eof_taken = {2{coord_valid & coord_ready & (coord_kind == 2'b01)}} & {coord_buffer, ~coord_buffer};\n"
COLD = "    assign cold_reset = &reset_held;\n"
SHIFT = "        reset_held <= port_clear ? {reset_held[6:0], 1'b1} : 8'd0;\n"

# name, what it stands for, and its edits as (file, text, replacement)
MUTANTS = [
    ("warm_clears", "a warm reset clears the record",
     [(WRITER, WARM, "            in_use <= 2'b00;\n")]),
    ("warm_keeps", "a warm reset keeps the lock of a lost end of frame",
     [(WRITER, WARM, "            in_use <= in_use;\n")]),
    ("last_edge_missed", "an end of frame taken at edge a + 2 keeps its lock",
     [(WRITER, WARM, "            in_use <= in_use & ~eof_pending;\n")]),
    ("cold_keeps", "a cold reset keeps the locks",
     [(WRITER, COLD_USE, COLD_USE.replace("            in_use <= 2'b00;\n", ""))]),
    ("pending_kept", "an end of frame that passes the gather stays pending",
     [(WRITER, PENDING, "            eof_pending <= eof_pending | eof_taken;\n")]),
    ("pending_never", "no end of frame is followed",
     [(WRITER, PENDING, "            eof_pending <= eof_pending & ~released;\n")]),
    # the register bit that sign-off's draw of 30 left as a survivor on its twelve runs
    ("pending_inverted", "bit 1 of the pending record is inverted at its output",
     [(WRITER, WARM, "            in_use <= in_use & ~({~eof_pending[1], eof_pending[0]} | eof_taken);\n"),
      (WRITER, PENDING, "            eof_pending <= ({~eof_pending[1], eof_pending[0]} & ~released) | eof_taken;\n")]),
    ("any_kind", "every coordinate word counts as an end of frame",
     [(WRITER, TAKEN, TAKEN.replace("(coord_kind == 2'b01)", "1'b1"))]),
    ("other_buffer", "an end of frame marks the other buffer",
     [(WRITER, TAKEN, TAKEN.replace("{coord_buffer, ~coord_buffer}", "{~coord_buffer, coord_buffer}"))]),
    ("seven_edges", "seven edges make a cold reset",
     [(SYNC, COLD, "    assign cold_reset = &reset_held[6:0];\n")]),
    ("nine_edges", "nine edges make a cold reset",
     [(SYNC, "    logic [7:0] reset_held;\n", "    logic [8:0] reset_held;\n"),
      (SYNC, SHIFT, "        reset_held <= port_clear ? {reset_held[7:0], 1'b1} : 9'd0;\n")]),
    ("never_cold", "no reset is cold",
     [(SYNC, COLD, "    assign cold_reset = 1'b0;\n")]),
    ("count_kept", "the count is not cleared outside reset",
     [(SYNC, SHIFT, "        reset_held <= port_clear ? {reset_held[6:0], 1'b1} : reset_held;\n")]),
]

# With both locks clear every word may go ahead, whichever buffer the last word went to, so no run can tell.
EQUIVALENT = ("equivalent", "a cold reset leaves the last buffer as it was (changes nothing)",
              [(WRITER, "            last_buffer <= 1'b0;\n            in_use <= 2'b00;\n",
                "            in_use <= 2'b00;\n")])


def prepare(work, mutant):
    name, _, edits = mutant
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    with open(os.path.join(ROOT, DESIGN)) as handle:
        design = json.load(handle)
    rtl = os.path.join(folder, "rtl")
    os.makedirs(rtl)
    for path in design["files"]:
        shutil.copy(os.path.join(ROOT, path), rtl)
    for file, text, replacement in edits:
        path = os.path.join(rtl, file)
        with open(path) as handle:
            source = handle.read()
        if source.count(text) != 1:
            raise RuntimeError(f"{name}: {file} holds {source.count(text)} copies of {text.strip()!r}, not one")
        with open(path, "w") as handle:
            handle.write(source.replace(text, replacement))
    design["files"] = [os.path.join(rtl, os.path.basename(path)) for path in design["files"]]
    with open(os.path.join(folder, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
    return folder


def judge(work, mutant):
    """Runs the reset_locks cases on one mutant. Returns (caught, text)."""
    folder = prepare(work, mutant)
    result = subprocess.run([os.path.join(ROOT, RUNNER), os.path.join(folder, "design.json"),
                             os.path.join(folder, "out")], cwd=ROOT, capture_output=True, text=True)
    with open(os.path.join(folder, "run.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    if any("the build failed" in line for line in lines):
        raise RuntimeError(f"{mutant[0]}: the bench does not build, see {folder}/out/bench/build.log")
    failed = [line.strip() for line in lines if line.startswith("test=") and "BENCH PASS" not in line]
    if result.returncode != 0 and failed:
        return True, failed[0][:150]
    if result.returncode != 0:
        raise RuntimeError(f"{mutant[0]}: the runner failed without a failing run, see {folder}/run.log")
    return False, "every run passes"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/reset_locks/mutants")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--fault", action="store_true", help="add a mutant that changes nothing, which must survive")
    args = parser.parse_args()

    work = os.path.abspath(os.path.join(ROOT, args.work))
    os.makedirs(work, exist_ok=True)
    mutants = MUTANTS + ([EQUIVALENT] if args.fault else [])
    original = ("original", "the RTL as it is", [])

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        jobs = {mutant[0]: pool.submit(judge, work, mutant) for mutant in [original] + mutants}
        try:
            verdicts = {name: job.result() for name, job in jobs.items()}
        except RuntimeError as error:
            print(f"FAIL  {error}")
            return 1

    caught, text = verdicts["original"]
    if caught:
        print(f"FAIL  the reset_locks runs fail without a mutant ({text})")
        return 1

    survivors = []
    for name, meaning, _ in mutants:
        caught, text = verdicts[name]
        print(f"{'CAUGHT' if caught else 'SURVIVED':9} {name:17} {meaning}: {text}")
        if not caught:
            survivors.append(name)
    total = len(mutants)
    if survivors:
        print(f"RESET_LOCK_MUTANTS FAIL: {total - len(survivors)} of {total} caught, survivors {' '.join(survivors)}")
        return 1
    print(f"RESET_LOCK_MUTANTS PASS: {total} of {total} caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
