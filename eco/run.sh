#!/usr/bin/env bash
# The notch ECO of pkd_eco1 from release 1.3's routed database, in up to three routing attempts
#
#   BUILD_DIR=build/pkd_eco1 BASE_DB=build/pkd/final.odb eco/run.sh
#
# Each attempt routes the changed nets with every other wire held, splices them in and checks the areas round
# them. Neighbours that an attempt leaves too close to the new wires are routed again in the next one.
set -euo pipefail
build=${BUILD_DIR:?}
base=${BASE_DB:?}
openroad=${OPENROAD:-openroad -no_init -exit}
python=${PYTHON:-python3}

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$build/$name.log" 2>&1; then
        echo "$name: $((SECONDS - start)) s"
    else
        echo "$name: $((SECONDS - start)) s, failed"
        grep -E "FAIL|Error|ERROR" "$build/$name.log" | tail -5
        return 1
    fi
}

rm -f "$build/eco_close.txt"
step eco_notch env BASE_DB="$base" $openroad eco/notch.tcl
for attempt in 1 2 3; do
    echo "attempt $attempt"
    step eco_route_$attempt $openroad -python eco/route.py
    step eco_splice_$attempt $python eco/splice.py "$build"
    step eco_finish_$attempt $openroad eco/finish.tcl
    step eco_check_after_$attempt env DB="$build/final.odb" TAG=after $openroad eco/check.tcl
    step eco_check_before_$attempt env DB="$base" TAG=before $openroad eco/check.tcl
    if step eco_check_$attempt $python eco/check.py "$build"; then
        exit 0
    fi
    cat "$build/eco_check.rpt"
done
echo "the changed nets still break design rules after three attempts"
exit 1
