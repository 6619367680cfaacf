# Clock tree of pkd, with the SRAM clock pins early
source [file join [file dirname [info script]] common.tcl]
load_stage 5_place
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layers $clock_wire_layers

# tree
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stop at 8 sinks. Repeaters every
# 300 um keep the trunk from the west edge short: at 100 um the tree had 2.5 ns of insertion delay.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
    -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_buffer_max_cap_derate $cts_sink_buffer_derate \
    -repair_clock_nets

# fanout of the tree
# Behind a clock gate with many sinks the builder can leave the short branch points of its H-tree unbuffered,
# so one buffer drives up to 32 others. Those loads are split into groups of at most cts_cluster_size, each
# behind a buffer of its own at the group's centre.
set split 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $x $y]
        }
    }
    if {[llength $loads] <= $cts_cluster_size} continue
    set loads [lsort -integer -index 1 $loads]
    set groups [expr {([llength $loads] + $cts_cluster_size - 1) / $cts_cluster_size}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * [llength $loads] / $groups}] [expr {($group + 1) * [llength $loads] / $groups - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
        insert_buffer -buffer_cell $cts_root_buffer -load_pins [lmap member $members {lindex $member 0}] \
            -location [list [um $x] [um $y]] -buffer_name clkbuf_split
        incr split
    }
}
puts "fanout: $split buffers added"

# clock port buffer
# The chip drives one buffer at the clk pin on the west edge instead of the wire to the tree's roots, about
# 120 fF. It goes in after the tree, since the tree builder stops at a buffered port.
set pin_box [[[ord::get_db_block] findBTerm clk] getBBox]
set location [list [expr {[um [$pin_box xMax]] + 3.0}] [um [$pin_box yMin]]]
insert_buffer -buffer_cell $cts_root_buffer -net [get_nets clk] -location $location \
    -buffer_name clk_port_buffer -net_name clk_buffered
set clk_net [[[ord::get_db_block] findBTerm clk] getNet]
set port_buffer [[lindex [$clk_net getITerms] 0] getInst]
set diode [add_diode $clk_net antenna_clk]
$diode setLocation [[$port_buffer getBBox] xMax] [[$port_buffer getBBox] yMin]
$diode setPlacementStatus PLACED

# clock gate enables
# The tree builder moves each clock gate toward its sinks, up to 250 um from the gate that drives its enable. A
# list entry's enable is an sg13g2_o21ai_1, which has no larger size, so its driver follows the gate, and the
# buffers ahead of it take the wire.
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set net [[$inst findITerm GATE] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} continue
    set driver [$driver getInst]
    if {[[$driver getMaster] isSequential] || [$driver isFixed]} continue
    set box [$inst getBBox]
    $driver setLocation [expr {[$box xMin] - [[$driver getMaster] getWidth]}] [$box yMin]
    incr moved
}
puts "clock gate enables: $moved drivers moved beside their gates"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mid_arrival {pin} {
    set pin [get_pins $pin]
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Moves a clock pin up its own branch of the tree, a buffer at a time, while that brings its arrival nearer the
# target and the upper net stays within the fanout limit. A buffer left without loads is removed. Returns the
# arrivals before and after and the number of moves.
proc move_up {clock_pin target} {
    global cts_cluster_size
    set name [[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]
    set start [mid_arrival $name]
    set arrival $start
    set moves 0
    while 1 {
        set net [$clock_pin getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
        set buffer [$driver getInst]
        set upper_net [[$buffer findITerm A] getNet]
        set upper [mid_arrival [$buffer getName]/A]
        set alone [expr {[llength [signal_loads $net]] == 1}]
        set fanout [expr {[llength [signal_loads $upper_net]] + 1 - $alone}]
        if {abs($upper - $target) >= abs($arrival - $target) || $fanout > $cts_cluster_size} break
        $clock_pin disconnect
        $clock_pin connect $upper_net
        if {$alone} {
            [$buffer findITerm A] disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
        set arrival $upper
        incr moves
    }
    return [list $start $arrival $moves]
}

# SRAM clock pins early
# The tree builder puts the SRAMs on the same tree as the clock gates and balances them with the registers.
# Each SRAM clock pin is moved up until it arrives about sram_clock_lead before the mean of its bank's read
# registers. That pays part of the SRAM's input hold at the slow corner and gives the read path as much setup.
# No SRAM goes earlier than the skew limit less clock_skew_reserve before the latest register.
set clocked [lsearch -all -inline -not -glob [lmap pin [all_registers -edge_triggered -clock_pins] {get_full_name $pin}] spare_*]
set latest [tcl::mathfunc::max {*}[lmap pin $clocked {mid_arrival $pin}]]
set earliest [expr {$latest - $max_clock_skew + $clock_skew_reserve}]
foreach sram [sram_insts] {
    set bank [bank_number $sram]
    set readers [get_pins -quiet u_bank$bank.read_data*/CLK]
    if {![llength $readers]} {
        error "bank $bank: no read registers found"
    }
    set readers_mean [expr {[tcl::mathop::+ {*}[lmap pin $readers {mid_arrival $pin}]] / [llength $readers]}]
    lassign [move_up [$sram findITerm A_CLK] [expr {max($readers_mean - $sram_clock_lead, $earliest)}]] start arrival moves
    puts [format "bank %d: SRAM clock %.3f ns, read registers %.3f ns, moved up %d buffers to about %.3f ns" \
        $bank $start $readers_mean $moves $arrival]
}

# early registers
# A register that launches into the clock gates' enables, whose clock pins arrive well before the registers,
# is clocked early by up to early_register_lead where its own inputs have the setup to give.
foreach register $early_registers {
    set cell [get_cells -quiet $register]
    if {[llength $cell] != 1} {
        error "early register $register not found"
    }
    set inst [sta::sta_to_db_inst $cell]
    set clock_pin [$inst findITerm CLK]
    lassign [move_up $clock_pin [expr {[mid_arrival $register/CLK] - $early_register_lead}]] start arrival moves
    puts [format "%s: clock %.3f ns, moved up %d buffers to about %.3f ns" $register $start $moves $arrival]
}

# SRAM clock diodes
# flow/sram_diodes.tcl: a diode at each SRAM clock pin, on its net as the tree leaves it.
add_sram_clock_diodes $cts_cluster_size

# legal placement
puts "cells joining their unit's fence: [join_groups]"
detailed_placement
check_placement -verbose

# checks
estimate_parasitics -placement
connect_supplies
check_constraints
check_macros
save_stage 7_cts
