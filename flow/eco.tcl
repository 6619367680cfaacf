# ECO round on the routed pkd: setup, hold, slew and capacitance repair on extracted parasitics
#
#   ECO_FROM=10_route ECO_TO=11_eco openroad flow/eco.tcl
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set corners {slow fast}
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
load_stage $from $corners
set_dont_use $dont_use
set block [ord::get_db_block]
set_routing_layers -signal [signal_layer_range] -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# extracted timing before
# The routed stage's own extraction is read, because extracting here would drop the router's patches from
# the wires that the round leaves alone.
foreach corner $corners {
    read_spef -corner $corner $build/${from}_$corner.spef
}
timing_summary $build/${to}_before.rpt "pkd before the ECO round $to, extracted parasitics" $corners
report_check_types -violators -max_slew -max_capacitance -max_fanout > $build/${to}_before_electrical.rpt

# what the round starts from
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
}
set pins [dict create]
foreach net [$block getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

# repair
# The resizer has no parasitics for the nets it creates on a routed database, so it cannot judge a buffer there
# and leaves two kinds of miss that the extracted wires show. Both are mended by hand first, while the timer
# still reads the routed stage's extraction for every net.
remove_fillers
global_route -start_incremental

# A clock-gate enable that misses setup through a long wire from a single small gate, such as an sg13g2_o21ai_1,
# which has no larger size, gets a buffer at that gate. The clock tree stage puts each enable driver beside its
# gate, so this finds only a driver that the flow left far away.
set gate_buffers 0
set enable_reach 50.0
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [$path pin]
    set gate [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1" || [get_property $pin lib_pin_name] ne "GATE"} continue
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -of_objects $net -filter "direction==input"]] != 1} continue
    set driver [[sta::sta_to_db_net $net] getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] x y
    lassign [$gate getLocation] gate_x gate_y
    if {[um [expr {abs($x - $gate_x) + abs($y - $gate_y)}]] < $enable_reach} continue
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list [um $x] [um $y]] -buffer_name gate_enable_buffer
    incr gate_buffers
}
puts "ECO: $gate_buffers clock-gate enables buffered"

# A buffer over its capacitance limit becomes an sg13g2_buf_8.
sta::with_output_to_variable text {
    report_check_types -violators -max_capacitance
}
set upsized 0
foreach line [split $text \n] {
    if {![regexp {^(\S+)/X\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    incr upsized
}
puts "ECO: $upsized buffers over their capacitance limit made sg13g2_buf_8"

# An SRAM output drives its read register across the channel, and the kit's view allows it 0.064 pF. The resizer
# passes over a macro's driver, and report_check_types -violators drops a miss under 1 fF, so each SRAM output is
# judged here on the slow corner's extraction: at 85% of its limit or more it gets a buffer just below its pin.
set sram_output_cap_limit 0.064e-12
set sram_cap_limit [expr {$sram_output_cap_limit * 0.85}]
set sram_buffers 0
foreach inst [sram_insts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set net [get_nets -of_objects $pin]
        if {[$net capacitance [sta::find_scene slow] max] < $sram_cap_limit} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        insert_buffer -buffer_cell sg13g2_buf_2 -net $net -location [list [um $x] [expr {[um [$box yMin]] - 2.0}]] \
            -buffer_name sram_output_buffer
        incr sram_buffers
    }
}
puts "ECO: $sram_buffers SRAM outputs buffered"

# repair_design splits a net over its fanout limit with the smallest buffer, chosen without the wire that the timer
# cannot see on a routed database until the round is routed again. An antenna diode of the global route can put a
# broadcast net at 9 loads, and such splits cost 0.5 to 1.1 ns once rerouted (pkd_eco1 and the grade on release 1.5).
# The round's own fanout and wire buffers are therefore made sg13g2_buf_4 at least.
proc size_round_buffers {} {
    set sized 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::masters [$inst getName]] || ![regexp {^(fanout|wire)[0-9]+$} [$inst getName]]} continue
        if {[[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2}} continue
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
        incr sized
    }
    puts "ECO: $sized of the round's own buffers made sg13g2_buf_4"
}

repair_design {*}$electrical_margins
size_round_buffers
# On a routed database the timer keeps each pin's extracted wire, so a swapped pin would be judged on its twin's
# parasitics: one round that swapped 11 pins reached +0.158 ns and came out at -0.021 ns once rerouted. The second
# round leaves out buffer removal, whose slew estimate stopped the resizer with signal 11 (in
# estimateSlewsAfterBufferRemoval) in the second round of release 1.5's build.
set setup_skips [expr {$to eq "12_eco" ? "-skip_buffer_removal" : ""}]
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_pin_swap {*}$setup_skips
repair_timing -hold -hold_margin $hold_margin -repair_tns 100

# The last electrical repair sees every net on placement estimates, the resizer's own new nets included. Without
# them it once left an sg13g2_buf_1 of its own driving 0.35 pF to loads 1 mm apart.
estimate_parasitics -placement
repair_design {*}$electrical_margins
size_round_buffers
connect_supplies

# Cells that the repair left alone are locked while the new and resized ones are legalized.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "cells joining their unit's fence: [join_groups]"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Every net whose pins changed or moved loses its wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
        || [dict get $places $name] ne [$inst getLocation]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] $net
            }
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set now [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    if {![dict exists $pins $name] || [dict get $pins $name] ne $now} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build/${to}_congestion.rpt

# routing
if {[dict size $touched]} {
    detailed_route -output_drc $build/${to}_drc.rpt \
        -droute_end_iter $route_iterations -verbose 1
    set round 0
    while {[check_antennas -report_file $build/${to}_antennas.rpt] && $round < $antenna_rounds} {
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $antenna_margin
        connect_supplies
        detailed_route -output_drc $build/${to}_drc.rpt \
            -droute_end_iter $route_iterations -verbose 1
        incr round
    }
}

# fill
filler_placement $fill_cells
connect_supplies
check_placement -verbose

# checks
if {![design_is_routed]} {
    error "nets left unrouted"
}
check_antennas -report_file $build/${to}_antennas.rpt
check_constraints
check_macros
foreach net {VDD VSS} {
    check_power_grid -net $net
}
save_stage $to
write_def $build/$to.def

# extracted timing after
extract_spef $to $corners
timing_summary $build/$to.rpt "pkd after the ECO round $to, extracted parasitics" $corners
report_check_types -violators -max_slew -max_capacitance -max_fanout > $build/${to}_electrical.rpt
cell_summary $build/${to}_cells.rpt
