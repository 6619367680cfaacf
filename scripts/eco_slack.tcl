# Slack by group for the before-and-after table of a metal ECO: one database, one mode, both corners
#
#   DB=build/pkd_eco1/final.odb SPEF=build/pkd_eco1/final MODE=func NETS=build/pkd_eco1/eco_touched.txt \
#   LEAF=clknet_leaf_6_clk_regs OUT=build/pkd_eco1/slack_func.tsv openroad scripts/eco_slack.tcl
#
# SPEF names the extraction without its corner suffix (_slow.spef, _fast.spef). Every line of OUT is
# group, corner, setup slack, hold slack. A group that matches no path is an error.
source [file join [file dirname [info script]] .. flow common.tcl]
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE)
set corners {slow fast}
read_views $corners
read_db $::env(DB)
read_sdc $sdc_file
source $kit/setRC.tcl
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)_$corner.spef
}
set block [ord::get_db_block]

# Recovery and removal paths form groups of their own, so the worst over every group is taken.
proc worst {kind corner args} {
    set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} {
        return "-"
    }
    return [format "%.3f" [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
}

set out [open $::env(OUT) w]
proc row {group args} {
    foreach corner $::corners {
        set setup [worst max $corner {*}$args]
        set hold [worst min $corner {*}$args]
        if {$setup eq "-" && $hold eq "-"} {
            error "no path for $group"
        }
        puts $::out [join [list $group $corner $setup $hold] \t]
        puts [format "%-28s %-5s setup %7s  hold %7s" $group $corner $setup $hold]
    }
}

# whole design and the groups that the ECO must leave alone
row all
row list_loop -to [get_pins -hierarchical u_list.*/D]
row inputs -from [all_inputs]
row outputs -to [all_outputs]
if {$::env(MODE) eq "func"} {
    row chain_in -from [get_ports chain_in_*]
    row chain_out -to [get_ports chain_out_*]
}

# paths through each net that the ECO touched, where it exists in this database
set in [open $::env(NETS)]
foreach name [split [string trim [read $in]] \n] {
    set net [get_nets -quiet $name]
    if {[$block findNet $name] eq "NULL" || ![llength $net] || [string match spare_* $name]
        || [string match clknet_* $name]} {
        foreach corner $corners {
            puts $out [join [list "through $name" $corner - -] \t]
        }
        continue
    }
    if {[catch {row "through $name" -through $net}]} {
        foreach corner $corners {
            puts $out [join [list "through $name" $corner - -] \t]
        }
    }
}
close $in

# clock arrival at the joined leaf's sinks, the latest of the corners loaded (slow)
set leaf [$block findNet $::env(LEAF)]
set arrivals {}
foreach iterm [$leaf getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend arrivals [format "%.3f" [get_property -object_type pin $pin arrival_max_rise]]
}
set arrivals [lsort -real $arrivals]
puts $out [join [list "leaf $::env(LEAF), [llength $arrivals] sinks" slow [lindex $arrivals 0] [lindex $arrivals end]] \t]
close $out
