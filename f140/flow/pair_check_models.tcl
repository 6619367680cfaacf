# Model check of the grade's Liberty views at one corner (CORNER), as scripts/check_models.tcl with the grade's
# constraints (SDC_FILE): the chain hops of pkd_pair_f140 timed with the views must agree within 3% with flat
# timing, both without derates
#
#   CORNER=slow sta -no_init -exit f140/flow/pair_check_models.tcl
#   env: PAIR_DIR, PKD_VIEWS, PLATFORM_DIR, SRAM_DIR, SDC_FILE; VIEW_CORNER reads another corner's view in place of
#   CORNER's, which the check must catch
source [file join [file dirname [file normalize [info script]]] .. .. flow pair_hops.tcl]
set corner $::env(CORNER)
set view_corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : $corner}]
set tolerance 0.03
set flat_file $pair_dir/flat/hops_${corner}_nominal.tsv
if {![file exists $flat_file]} {
    error "$flat_file is missing: run the flat timing first"
}
set table $pair_dir/models/hops_$corner.tsv
if {$view_corner ne $corner} {
    puts "VIEW pkd_$view_corner.lib stands in for pkd_$corner.lib"
    set table $pair_dir/models/hops_${corner}_view_$view_corner.tsv
}

# the test top on pkd's view
foreach file [dict get $cell_liberty $corner] {
    read_liberty $file
}
read_liberty $pkd_view_dir/pkd_$view_corner.lib
read_verilog $pair_dir/5_route.v
link_design pkd_pair
read_spef $pair_dir/5_route_$corner.spef
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
hop_derates_off

# flat timing, by net and check
set flat [dict create]
set in [open $flat_file]
gets $in header
while {[gets $in line] >= 0} {
    lassign [split $line \t] net check start end slack delay
    dict set flat $net $check [list $slack $delay]
}
close $in

# comparison
set rows [hop_paths]
if {[llength $rows] != 2 * [dict size $flat]} {
    error "[llength $rows] hop paths on the view, [expr {2 * [dict size $flat]}] in the flat timing"
}
set out [open $table w]
puts $out [join {net check flat_slack_ns model_slack_ns flat_delay_ns model_delay_ns difference_pct} \t]
set misses 0
set worst {0.0 ""}
foreach row $rows {
    lassign $row net check start end slack delay
    if {![dict exists $flat $net $check]} {
        error "$net $check is not in $flat_file"
    }
    lassign [dict get $flat $net $check] flat_slack flat_delay
    set difference [expr {($delay - $flat_delay) / abs($flat_delay)}]
    puts $out [join [list $net $check $flat_slack [format %.4f $slack] $flat_delay [format %.4f $delay] \
        [format %.2f [expr {100 * $difference}]]] \t]
    if {abs($difference) > $tolerance} {
        incr misses
    }
    if {abs($difference) >= abs([lindex $worst 0])} {
        set worst [list $difference "$net $check"]
    }
}
close $out

set summary [format "%s: %d hop paths, worst difference %+.2f%% (%s), %d beyond %.0f%%" $corner [llength $rows] \
    [expr {100 * [lindex $worst 0]}] [lindex $worst 1] $misses [expr {100 * $tolerance}]]
if {$misses} {
    puts "FAIL  models $summary"
    exit 1
}
puts "PASS  models $summary"
