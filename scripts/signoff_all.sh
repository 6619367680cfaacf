#!/usr/bin/env bash
# make signoff: every level from its sources to GDS, sign-off of all six levels and the project's checks
#
# The 140 MHz grade pkd_f140 and its test top run as one chain from the start, beside pkd (release 1.5), which is
# built to its views first. Then two more chains run side by side: release 1.5 with its test top, and the revision
# pkd_eco1 from its RTL through the same flow, with its own test top on its views. In each chain every target runs after the one before it, even when
# an earlier one fails, and the script fails if any did. Every chain logs to build/signoff_CHAIN.log. With
# RELEASE=1 each chain ends with sign-off's release runs of its two levels, on the figures that RECORD=1 has just
# written.
set -uo pipefail
cd "$(dirname "$0")/.."
make=${MAKE:-make}
record=${RECORD:-}
release=${RELEASE:-}
base_targets="signoff_pkd check_antenna_gds check_floorplan check_clock_tree check_port_resets scan_shift four_state check_lef_antenna
pair_signoff pair_antenna_gds pair_flat pair_models"
eco1_targets="eco1_final views check_antenna_gds check_floorplan check_clock_tree check_port_resets check_lef_antenna signoff_pkd scan_shift
four_state eco1_mutants pair_signoff pair_antenna_gds pair_flat pair_models"
f140_targets="final views check_antenna_gds check_floorplan check_clock_tree check_clock_tree_final check_port_resets scan_shift four_state check_lef_antenna
f140_mutants signoff_pkd pair_signoff pair_antenna_gds pair_flat pair_models"

chain() {
    local name=$1 revision=$2
    shift 2
    local status=0
    for target in "$@"; do
        echo "== $name $target ($(date -u +%H:%M))"
        $make --no-print-directory REVISION="$revision" RECORD="$record" "$target" || { echo "FAILED: $name $target"; status=1; }
    done
    return $status
}

release_runs() {
    local status=0
    [ -n "$release" ] || return 0
    for name in "$@"; do
        echo "== $name release ($(date -u +%H:%M))"
        signoff run "signoff/$name.toml" --release --out "build/signoff_release_$name" || { echo "FAILED: $name release"; status=1; }
    done
    return $status
}

status=0
mkdir -p build
# shellcheck disable=SC2086
{ chain pkd_f140 f140 $f140_targets; first=$?; release_runs pkd_f140 pkd_pair_f140 && exit $first; } \
    > build/signoff_pkd_f140.log 2>&1 &
f140=$!
echo "== pkd views ($(date -u +%H:%M))"
$make --no-print-directory views || { echo "FAILED: pkd views"; status=1; }
# shellcheck disable=SC2086
{ chain pkd "" $base_targets; first=$?; release_runs pkd pkd_pair && exit $first; } > build/signoff_pkd.log 2>&1 &
base=$!
# shellcheck disable=SC2086
{ chain pkd_eco1 eco1 $eco1_targets; first=$?; release_runs pkd_eco1 pkd_pair_eco1 && exit $first; } \
    > build/signoff_pkd_eco1.log 2>&1 &
eco1=$!
wait $base || status=1
wait $eco1 || status=1
wait $f140 || status=1
grep -hE "^(==|FAILED|SIGNOFF|PASS|FAIL|SCAN|scan_shift|four_state|check_lef_antenna|antenna_gds|ECO1_MUTANTS|PKD_F140_MUTANTS)" \
    build/signoff_pkd.log build/signoff_pkd_eco1.log build/signoff_pkd_f140.log

# the grade's energy per cycle against release 1.3's, on sign-off's figure and counted
echo "== f140_energy ($(date -u +%H:%M))"
$make --no-print-directory f140_energy || { echo "FAILED: f140_energy"; status=1; }

echo "== checksums and host record"
$make --no-print-directory checksums || { echo "FAILED: checksums"; status=1; }
$make --no-print-directory host_record || { echo "FAILED: host_record"; status=1; }
exit $status
