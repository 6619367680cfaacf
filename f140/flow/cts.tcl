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

# latency buffers
# The builder's latency buffers are all sg13g2_buf_16, although most drive a single clock gate, SRAM pin or buffer.
# Each takes the smallest size in latency_buffer_sizes that keeps the arrival at every one of its loads within
# latency_buffer_tolerance of the arrival that the builder gave it, so the tree keeps its balance and the buffers'
# clock power falls. The buffers are taken from the root down, and every load is held to the builder's arrival, so
# the changes along a chain do not add up.
proc buffer_load_pins {inst} {
    set loads {}
    foreach iterm [signal_loads [[$inst findITerm X] getNet]] {
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return $loads
}
set latency_buffers {}
set builder_arrival [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    lappend latency_buffers [list $inst [mid_arrival [$inst getName]/A]]
    foreach pin [buffer_load_pins $inst] {
        dict set builder_arrival $pin [mid_arrival $pin]
    }
}
set sized [dict create]
foreach entry [lsort -real -index 1 $latency_buffers] {
    set inst [lindex $entry 0]
    set original [[$inst getMaster] getName]
    foreach size [concat $latency_buffer_sizes [list $original]] {
        replace_cell [$inst getName] $size
        estimate_parasitics -placement
        set worst 0.0
        foreach pin [buffer_load_pins $inst] {
            set worst [expr {max($worst, abs([mid_arrival $pin] - [dict get $builder_arrival $pin]))}]
        }
        if {$worst <= $latency_buffer_tolerance || $size eq $original} break
    }
    dict incr sized [[$inst getMaster] getName]
}
puts "latency buffers: [llength $latency_buffers], sized [lsort -stride 2 [dict get $sized]]"

# As move_up, but each move is judged at the pin itself after its new wire is estimated, and undone if it brings
# the pin before the floor or no nearer the target.
proc move_up_exact {clock_pin target floor} {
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
        set alone [expr {[llength [signal_loads $net]] == 1}]
        set fanout [expr {[llength [signal_loads $upper_net]] + 1 - $alone}]
        if {$fanout > $cts_cluster_size} break
        $clock_pin disconnect
        $clock_pin connect $upper_net
        estimate_parasitics -placement
        set moved [mid_arrival $name]
        if {$moved < $floor || abs($moved - $target) >= abs($arrival - $target)} {
            $clock_pin disconnect
            $clock_pin connect $net
            estimate_parasitics -placement
            break
        }
        if {$alone} {
            [$buffer findITerm A] disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            estimate_parasitics -placement
            set moved [mid_arrival $name]
        }
        set arrival $moved
        incr moves
    }
    return [list $start $arrival $moves]
}

# SRAM read
# The read needs each SRAM clock pin at least sram_clock_min_lead ahead of its read registers with the derates in,
# while the skew limit covers the SRAMs too. So each SRAM clock pin is moved up the tree as near as it comes to the
# skew limit less clock_skew_reserve before the latest register, and then its read registers are delayed to about
# sram_clock_lead after it. The read registers launch into the crossbar, which has the setup to give.
proc leaves_of {pins} {
    set leaves {}
    foreach pin $pins {
        dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
    return $leaves
}

# Puts buffers of read_delay_cell ahead of the leaf's driver, each beside the cell that it drives, until its earliest
# register arrives no earlier than the target, as long as one more buffer of about read_delay_step leaves its latest
# register before the ceiling. A buffer that takes the latest register past the ceiling all the same is removed. Where the registers hang on a net that also drives other cells, or whose driver is
# not a buffer, a buffer of read_delay_cell at their centre first takes them onto a leaf of their own.
proc delay_leaf {leaf pins target ceiling name} {
    global read_delay_cell read_delay_step
    set step_delay $read_delay_step
    set added 0
    set net [[ord::get_db_block] findNet $leaf]
    set own 1
    foreach iterm [signal_loads $net] {
        if {![[[$iterm getInst] getMaster] isSequential] && ![[[$iterm getInst] getMaster] isBlock]} {
            set own 0
        }
    }
    set driver [$net getFirstOutput]
    if {[llength [signal_loads $net]] != [llength $pins] || $driver eq "NULL"
        || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set own 0
    }
    for {set step 0} {$step < 8} {incr step} {
        set arrivals [lmap pin $pins {mid_arrival [get_full_name $pin]}]
        if {[tcl::mathfunc::min {*}$arrivals] >= $target
            || [tcl::mathfunc::max {*}$arrivals] + $step_delay > $ceiling} break
        set centre [expr {!$own}]
        if {!$own} {
            set xs [lmap pin $pins {lindex [[sta::sta_to_db_pin $pin] getAvgXY] 1}]
            set ys [lmap pin $pins {lindex [[sta::sta_to_db_pin $pin] getAvgXY] 2}]
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            insert_buffer -buffer_cell $read_delay_cell -load_pins $pins -buffer_name $name \
                -location [list [um $x] [um $y]]
            set leaf [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getName]
            set own 1
        } else {
            set driver [[[[ord::get_db_block] findNet $leaf] getFirstOutput] getInst]
            lassign [$driver getLocation] x y
            insert_buffer -buffer_cell $read_delay_cell -load_pins [get_pins [$driver getName]/A] -buffer_name $name \
                -location [list [um $x] [um $y]]
        }
        estimate_parasitics -placement
        # A step that takes the latest register past the ceiling is undone.
        if {[tcl::mathfunc::max {*}[lmap pin $pins {mid_arrival [get_full_name $pin]}]] > $ceiling} {
            if {$centre} {
                set buffer [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
            } else {
                set driver [[[[ord::get_db_block] findNet $leaf] getFirstOutput] getInst]
                set buffer [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
            }
            set upper [[$buffer findITerm A] getNet]
            set lower [[$buffer findITerm X] getNet]
            foreach iterm [signal_loads $lower] {
                $iterm disconnect
                $iterm connect $upper
            }
            [$buffer findITerm A] disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $lower
            estimate_parasitics -placement
            break
        }
        incr added
    }
    return $added
}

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

# The wire from the tree to each bank's capture gate runs up to 250 um, and on the routed wires a small leaf buffer
# there gained 0.06 ns more than the registers' tree did, so that buffer is made at least capture_gate_driver.
set sized 0
foreach sram [sram_insts] {
    set gate [get_cells -quiet u_bank[bank_number $sram].u_capture_gate.u_icg]
    if {[llength $gate] != 1} {
        error "bank [bank_number $sram]: no capture gate found"
    }
    set driver [[[[sta::sta_to_db_inst $gate] findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver [$driver getInst]
    set master [[$driver getMaster] getName]
    if {[lsearch $cts_buffers $master] >= 0 && [lsearch $cts_buffers $master] < [lsearch $cts_buffers $capture_gate_driver]} {
        replace_cell [$driver getName] $capture_gate_driver
        incr sized
    }
}
estimate_parasitics -placement
puts "capture gates: $sized drivers made $capture_gate_driver"

set clocked [lsearch -all -inline -not -glob [lmap pin [all_registers -edge_triggered -clock_pins] {get_full_name $pin}] spare_*]
set latest [tcl::mathfunc::max {*}[lmap pin $clocked {mid_arrival $pin}]]
set earliest [expr {$latest - $max_clock_skew + $clock_skew_reserve}]
puts [format "latest register %.3f ns, no SRAM before %.3f ns" $latest $earliest]

# Each SRAM clock pin first goes up its branch, and across where the branch is full, as near the floor as the tree
# allows, judged at the pin itself with its new wire.
foreach sram [sram_insts] {
    set bank [bank_number $sram]
    set pin [$sram findITerm A_CLK]
    lassign [move_up_exact $pin $earliest $earliest] start arrival moves
    puts [format "bank %d: SRAM clock %.3f ns, moved up %d buffers to %.3f ns" $bank $start $moves $arrival]
    if {$arrival - $earliest > 0.03} {
        lassign [move_across $pin $earliest $earliest] across net
        if {$net ne ""} {
            puts [format "bank %d: SRAM clock moved across to %s, %.3f ns" $bank $net $across]
        }
    }
}
estimate_parasitics -placement

# Then each bank's read registers get delay cells until they arrive sram_clock_lead after their own SRAM clock, but
# no later than the skew limit less clock_skew_reserve after the earliest clock pin.
set first [tcl::mathfunc::min {*}[lmap pin $clocked {mid_arrival $pin}] \
    {*}[lmap sram [sram_insts] {mid_arrival [$sram getName]/A_CLK}]]
set ceiling [expr {$first + $max_clock_skew - $clock_skew_reserve}]
set added 0
foreach sram [sram_insts] {
    set bank [bank_number $sram]
    set readers [get_pins -quiet u_bank$bank.read_data*/CLK]
    if {![llength $readers]} {
        error "bank $bank: no read registers found"
    }
    set sram_arrival [mid_arrival [$sram getName]/A_CLK]
    # A leaf whose registers spread so that the reserve stops it short of the lead may use the reserve, down to
    # sram_lead_reserve below its target, but never the skew limit itself.
    # A delay cell ahead of one leaf lightens the net above its siblings, which then come earlier, so the leaves
    # are brought up in two passes.
    for {set pass 0} {$pass < 2} {incr pass} {
        dict for {leaf pins} [leaves_of $readers] {
            incr added [delay_leaf $leaf $pins [expr {$sram_arrival + $sram_clock_lead}] $ceiling clkbuf_read_delay]
        }
    }
    dict for {leaf pins} [leaves_of $readers] {
        incr added [delay_leaf $leaf $pins [expr {$sram_arrival + $sram_clock_lead - $sram_lead_reserve}] \
            [expr {$first + $max_clock_skew - $sram_lead_reserve}] clkbuf_read_delay]
    }
    set arrivals [lmap pin $readers {mid_arrival [get_full_name $pin]}]
    puts [format "bank %d: SRAM clock %.3f ns, read registers %.3f to %.3f ns" $bank $sram_arrival \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
puts [format "read registers: %d delay cells added, ceiling %.3f ns" $added $ceiling]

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
# is clocked early by up to early_register_lead where its own inputs have the setup to give, and no earlier than
# the SRAM clock pins may come, so that it does not widen the skew.
foreach register $early_registers {
    set cell [get_cells -quiet $register]
    if {[llength $cell] != 1} {
        error "early register $register not found"
    }
    set inst [sta::sta_to_db_inst $cell]
    set clock_pin [$inst findITerm CLK]
    lassign [move_up $clock_pin [expr {[mid_arrival $register/CLK] - $early_register_lead}] $earliest] start arrival moves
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
