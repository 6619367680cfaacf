# Clock tree of pkd_f140, with the SRAM clock pins early and the chain port registers at the mean arrival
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
# target, the upper net stays within the fanout limit and the pin stays at or after the floor. A buffer left
# without loads is removed. Returns the
# arrivals before and after and the number of moves.
proc move_up {clock_pin target {floor -1e9}} {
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
        if {abs($upper - $target) >= abs($arrival - $target) || $fanout > $cts_cluster_size || $upper < $floor} break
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

# SRAM read
# The read needs each SRAM clock pin at least sram_clock_min_lead ahead of its read registers with the derates in,
# while the skew limit covers the SRAMs too. So the read registers are clocked late, near the latest register,
# and each SRAM clock pin is moved up the tree to about sram_clock_lead before them, but no earlier than the skew
# limit less clock_skew_reserve before the latest register. The read registers launch into the crossbar, which has
# the setup to give.
proc leaves_of {pins} {
    set leaves {}
    foreach pin $pins {
        dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
    return $leaves
}

# Puts buffers ahead of the leaf's driver until its earliest register arrives no earlier than the target, as long
# as one more buffer of about step_delay leaves its latest register before the ceiling. A net that also drives
# buffers is a branch, not a leaf, and is left alone.
proc delay_leaf {leaf pins target ceiling name} {
    set step_delay 0.08
    set added 0
    foreach iterm [signal_loads [[ord::get_db_block] findNet $leaf]] {
        if {![[[$iterm getInst] getMaster] isSequential] && ![[[$iterm getInst] getMaster] isBlock]} {
            return 0
        }
    }
    for {set step 0} {$step < 8} {incr step} {
        set arrivals [lmap pin $pins {mid_arrival [get_full_name $pin]}]
        if {[tcl::mathfunc::min {*}$arrivals] >= $target
            || [tcl::mathfunc::max {*}$arrivals] + $step_delay > $ceiling} break
        set driver [[[[ord::get_db_block] findNet $leaf] getFirstOutput] getInst]
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
        insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins [$driver getName]/A] -buffer_name $name
        estimate_parasitics -placement
        incr added
    }
    return $added
}

# A delayed leaf can become the latest, so the read registers are brought up in two passes.
# Joins a clock pin to the clock net within sram_clock_reach whose driver's output arrives nearest the target, no
# earlier than the floor, among the ungated nets of clk above the registers' own tree with fewer than
# cts_cluster_size loads. Returns the
# new arrival and the net, or the old arrival and "" if no net is nearer the target.
proc move_across {clock_pin target floor} {
    global cts_cluster_size sram_clock_reach
    set pin_name [[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]
    set best [mid_arrival $pin_name]
    set best_net ""
    lassign [$clock_pin getAvgXY] found x y
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set output [$inst findITerm X]
        set net [$output getNet]
        if {$net eq "NULL" || ![regexp {^clknet_[a-z0-9_]+_clk$} [$net getName]] || [string match *u_* [$net getName]]} continue
        if {[llength [signal_loads $net]] >= $cts_cluster_size} continue
        lassign [$output getAvgXY] found driver_x driver_y
        if {[um [expr {abs($driver_x - $x) + abs($driver_y - $y)}]] > $sram_clock_reach} continue
        set time [mid_arrival [$inst getName]/X]
        if {$time < $floor || abs($time - $target) >= abs($best - $target)} continue
        set best $time
        set best_net $net
    }
    if {$best_net eq ""} {
        return [list $best ""]
    }
    $clock_pin disconnect
    $clock_pin connect $best_net
    estimate_parasitics -placement
    return [list [mid_arrival $pin_name] [$best_net getName]]
}

set clocked [lsearch -all -inline -not -glob [lmap pin [all_registers -edge_triggered -clock_pins] {get_full_name $pin}] spare_*]
set added 0
for {set pass 0} {$pass < 2} {incr pass} {
    set latest [tcl::mathfunc::max {*}[lmap pin $clocked {mid_arrival $pin}]]
    foreach sram [sram_insts] {
        set bank [bank_number $sram]
        set readers [get_pins -quiet u_bank$bank.read_data*/CLK]
        if {![llength $readers]} {
            error "bank $bank: no read registers found"
        }
        dict for {leaf pins} [leaves_of $readers] {
            incr added [delay_leaf $leaf $pins [expr {$latest - $read_register_margin}] $latest clkbuf_read_delay]
        }
    }
}
puts "read registers: $added buffers added"

set latest [tcl::mathfunc::max {*}[lmap pin $clocked {mid_arrival $pin}]]
set earliest [expr {$latest - $max_clock_skew + $clock_skew_reserve}]
puts [format "latest register %.3f ns, no SRAM before %.3f ns" $latest $earliest]
foreach sram [sram_insts] {
    set bank [bank_number $sram]
    set readers [get_pins -quiet u_bank$bank.read_data*/CLK]
    set readers_first [tcl::mathfunc::min {*}[lmap pin $readers {mid_arrival $pin}]]
    lassign [move_up [$sram findITerm A_CLK] [expr {max($readers_first - $sram_clock_lead, $earliest)}] $earliest] \
        start arrival moves
    puts [format "bank %d: SRAM clock %.3f ns, read registers from %.3f ns, moved up %d buffers to about %.3f ns" \
        $bank $start $readers_first $moves $arrival]

    # Where the branch above is full, the pin goes across to the nearest net of the tree that arrives nearer the
    # target and has room for one more load.
    set target [expr {max($readers_first - $sram_clock_lead, $earliest)}]
    if {$arrival - $target > 0.03} {
        lassign [move_across [$sram findITerm A_CLK] $target $earliest] arrival net
        if {$net ne ""} {
            puts [format "bank %d: SRAM clock moved across to %s, about %.3f ns" $bank $net $arrival]
        }
    }
}

# chain port registers
# The chain budgets count from the mean register arrival, and the free-running registers of the slices can come
# out of the tree before the gated ones that set the mean. Each leaf net of slice registers gets buffers ahead
# of it until its registers arrive within port_register_tolerance of the mean.
set slice_registers [lmap pin [all_registers -edge_triggered -clock_pins] {
    expr {[string match u_chain_in.* [get_full_name $pin]] || [string match u_chain_out.* [get_full_name $pin]] ? $pin : [continue]}
}]
estimate_parasitics -placement
set mean [expr {[tcl::mathop::+ {*}[lmap pin $clocked {mid_arrival $pin}]] / [llength $clocked]}]
# A free-running slice register that the tree builder hung on a branch net, above the leaves, moves to the nearest
# leaf of the registers' tree that has room and arrives nearest the mean.
proc move_to_leaf {clock_pin target} {
    global cts_cluster_size sram_clock_reach
    lassign [$clock_pin getAvgXY] found x y
    set best ""
    set best_time 0
    foreach net [[ord::get_db_block] getNets] {
        if {![string match clknet_leaf_*_clk_regs [$net getName]] || [llength [signal_loads $net]] >= $cts_cluster_size} continue
        set driver [$net getFirstOutput]
        lassign [$driver getAvgXY] found driver_x driver_y
        if {[um [expr {abs($driver_x - $x) + abs($driver_y - $y)}]] > $sram_clock_reach} continue
        set time [mid_arrival [[$driver getInst] getName]/X]
        if {$best eq "" || abs($time - $target) < abs($best_time - $target)} {
            set best $net
            set best_time $time
        }
    }
    if {$best eq ""} {
        return ""
    }
    $clock_pin disconnect
    $clock_pin connect $best
    return [$best getName]
}

set moved 0
foreach pin $slice_registers {
    set iterm [sta::sta_to_db_pin $pin]
    set net_name [[$iterm getNet] getName]
    if {[string match clknet_leaf_* $net_name] || ![string match *_clk_regs $net_name]} continue
    set leaf [move_to_leaf $iterm $mean]
    puts "[get_full_name $pin]: from [[$iterm getNet] getName] to [expr {$leaf eq "" ? "nowhere, no leaf with room" : $leaf}]"
    incr moved [expr {$leaf ne ""}]
}
estimate_parasitics -placement

set added 0
dict for {leaf pins} [leaves_of $slice_registers] {
    incr added [delay_leaf $leaf $pins [expr {$mean - $port_register_tolerance}] [expr {$mean + $port_register_tolerance}] \
        clkbuf_port_delay]
}
puts [format "chain port registers: %d moved to leaves, %d buffers added, mean arrival %.3f ns" $moved $added $mean]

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
