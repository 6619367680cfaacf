#!/usr/bin/env bash
# Runs the warm-reset cases on one level's RTL, with the bench's map port model following the lock record through
# a warm reset (map_port.patch). The level's RTL is copied first, and a patch given as the third argument is
# applied to the copy.
#   tests/reset_locks/run.sh DESIGN_JSON OUT [RTL_PATCH]
set -euo pipefail
cd "$(dirname "$0")/../.."

design=$1
out=$(realpath -m "$2")
rtl_patch=${3:-}
runs=(reset_locks reset_locks_fast reset_locks_lost)

root=$out/root
rm -rf "$root"
mkdir -p "$root/tb" "$root/designs" "$root/tests/cases" "$root/rtl"
cp tb/run_bench.sh tb/pkd_tb.sv "$root/tb/"
patch -d "$root" -p1 --quiet --no-backup-if-mismatch < tests/reset_locks/map_port.patch

mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
for file in "${rtl[@]}"; do
    [ -f "$file" ] || { echo "reset_locks: missing RTL file $file"; exit 1; }
    cp "$file" "$root/rtl/"
done
if [ -n "$rtl_patch" ]; then
    patch -d "$root" -p1 --quiet --no-backup-if-mismatch < "$rtl_patch"
fi

for run in "${runs[@]}"; do
    ln -s "$PWD/tests/cases/$run.case" "$root/tests/cases/$run.case"
done
python3 - "$design" "$root/designs/pkd.json" "${runs[@]}" <<'PY'
import json, os, sys
design = json.load(open(sys.argv[1]))
design["files"] = ["rtl/" + os.path.basename(path) for path in design["files"]]
design["bench"]["plusargs"] = ["+test=" + run for run in sys.argv[3:]]
json.dump(design, open(sys.argv[2], "w"), indent=2)
PY

BENCH_DIR=$out/bench bash "$root/tb/run_bench.sh"
