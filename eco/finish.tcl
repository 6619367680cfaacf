# The revision's database from the spliced DEF, its checks and its timing on the flow's extraction
#
#   BUILD_DIR=build/pkd_eco1 openroad eco/finish.tcl
source [file join [file dirname [info script]] .. flow common.tcl]
set ::clock_tree_built 1
set corners {slow fast}
read_views $corners
read_def $build/final.def
set block [ord::get_db_block]
read_sdc $sdc_file
source $kit/setRC.tcl

# checks
check_placement -verbose
if {![design_is_routed]} {
    error "nets left unrouted"
}
if {[check_antennas -report_file $build/eco_antennas.rpt]} {
    error "antenna violations on the routed wires"
}
check_constraints
check_macros
foreach net {VDD VSS} {
    check_power_grid -net $net
}
save_stage final

# extracted timing
extract_spef final $corners
timing_summary $build/final.rpt "pkd_eco1 after the notch ECO, extracted parasitics" $corners
report_check_types -violators -max_slew -max_capacitance -max_fanout > $build/final_electrical.rpt
