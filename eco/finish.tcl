# The revision's database: the patched database with the changed nets' new wires, its checks and its timing on the
# flow's extraction
#
# The database is not read from the spliced DEF as a whole, since that would reorder its ports and change what
# write_timing_model makes of the supply pins. Only the changed nets' wires come from eco_wires.def.
#
#   BUILD_DIR=build/pkd_eco1 openroad eco/finish.tcl
source [file join [file dirname [info script]] .. flow common.tcl]
set ::clock_tree_built 1
set corners {slow fast}
read_views $corners
read_db $build/eco_patched.odb
set block [ord::get_db_block]
set changed {}
foreach file {eco_rerouted.txt eco_branches.txt} {
    set in [open $build/$file]
    foreach line [split [string trim [read $in]] \n] {
        set name [string range $line [expr {[string last " " $line] + 1}] end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "no net $name in the patched database"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend changed $net
    }
    close $in
}
read_def -floorplan_initialize $build/eco_wires.def
foreach net $changed {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
        error "[$net getName] has no wires after reading eco_wires.def"
    }
}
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
write_def $build/final.def

# extracted timing
extract_spef final $corners
timing_summary $build/final.rpt "pkd_eco1 after the notch ECO, extracted parasitics" $corners
report_check_types -violators -max_slew -max_capacitance -max_fanout > $build/final_electrical.rpt
