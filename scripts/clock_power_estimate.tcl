# Clock power of a stage database on the workload, at typical with placement parasitics (an estimate)
#
# The workload's activity comes from a sign-off run (activity/activity.tcl), which names the registers, clock
# gates and SRAMs as the flow does. Tree cells are renamed by every tree build, so each one takes the activity of
# the clock gate or port above it, found by walking the tree down from the clk port.
source [file join [file dirname [info script]] .. flow common.tcl]

set stage $::env(STAGE)
set activity_file $::env(ACTIVITY)
if {![file readable $activity_file]} {
    error "activity file $activity_file not found"
}
load_stage $stage typ
set_propagated_clock [all_clocks]
estimate_parasitics -placement
namespace eval ::so {}
source $activity_file

# tree walk
set block [ord::get_db_block]
set clock_period [get_property [get_clocks clk] period]
set full_rate [list [expr {2.0 / ($clock_period * 1e-9)}] 0.5]
set tree {}
set gates {}
set sinks {}
set pending [list [list [[$block findBTerm clk] getNet] $full_rate]]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net rate
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            foreach pin {A X Y} {
                set found [get_pins -quiet $name/$pin]
                if {[llength $found]} {
                    sta::set_power_pin_activity $found {*}$rate
                }
            }
            lappend tree $inst
            set out [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
            if {[$out getNet] ne "NULL"} {
                lappend pending [list [$out getNet] $rate]
            }
        } elseif {[string match *lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend gates $inst
            set key [string map {\\ {}} $name].GCLK
            if {![info exists ::so::activity($key)]} {
                error "no workload activity for $key"
            }
            lappend pending [list [[$inst findITerm GCLK] getNet] $::so::activity($key)]
        } else {
            set found [get_pins -quiet $name/[[$iterm getMTerm] getName]]
            if {[llength $found]} {
                sta::set_power_pin_activity $found {*}$rate
            }
            lappend sinks $inst
        }
    }
}

# sums
foreach cell [sta::network_leaf_instances] {
    set ::sta_cells([string map {\\ {}} [get_full_name $cell]]) $cell
}

proc power_of {insts} {
    set internal 0.0
    set switching 0.0
    set leakage 0.0
    foreach inst $insts {
        lassign [sta::instance_power $::sta_cells([string map {\\ {}} [$inst getName]]) [sta::cmd_scene]] i s l
        set internal [expr {$internal + $i}]
        set switching [expr {$switching + $s}]
        set leakage [expr {$leakage + $l}]
    }
    return [list [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
}

set spare_sinks {}
set registers {}
set srams {}
foreach inst $sinks {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    } elseif {[string match spare_* [$inst getName]]} {
        lappend spare_sinks $inst
    } else {
        lappend registers $inst
    }
}
set kinds [dict create]
foreach inst $tree {
    set prefix [lindex [regexp -inline {^[a-z_]+} [$inst getName]] 0]
    dict lappend kinds "$prefix [[$inst getMaster] getName]" $inst
}

set total 0.0
puts [format "%-34s %6s %9s %9s %9s" part cells internal switching total]
foreach {label insts} [list "clock gates" $gates] {
    lassign [power_of $insts] i s l
    puts [format "%-34s %6d %9.3f %9.3f %9.3f" $label [llength $insts] $i $s [expr {$i + $s + $l}]]
    set total [expr {$total + $i + $s + $l}]
}
foreach kind [lsort [dict keys $kinds]] {
    set insts [dict get $kinds $kind]
    lassign [power_of $insts] i s l
    puts [format "%-34s %6d %9.3f %9.3f %9.3f" $kind [llength $insts] $i $s [expr {$i + $s + $l}]]
    set total [expr {$total + $i + $s + $l}]
}
puts [format "CLOCK %.3f mW (tree cells and clock gates)" $total]
foreach {label insts} [list registers $registers "spare registers" $spare_sinks SRAMs $srams] {
    lassign [power_of $insts] i s l
    puts [format "%-34s %6d %9.3f %9.3f %9.3f" $label [llength $insts] $i $s [expr {$i + $s + $l}]]
}
puts [format "TREE %d cells, %d clock gates, %d sinks (%d spare registers, %d SRAMs)" \
    [llength $tree] [llength $gates] [llength $sinks] [llength $spare_sinks] [llength $srams]]
