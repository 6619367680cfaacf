# pkd_pair_f140 timing constraints for the modes func and shift: the test top on the 140 MHz grade, as
# constraints/pkd_pair.sdc with the period at 7.142 ns and each port budget at the same share of it as at 120 MHz
# The test top has the clock, interfaces and budgets of one copy; its ports keep the copies' names as two-bit or
# doubled-width vectors.

# mode
if {[info exists ::env(SIGNOFF_MODE)]} {
    set pair_mode $::env(SIGNOFF_MODE)
} else {
    set pair_mode flow
}
if {$pair_mode ni {func shift flow}} {
    error "constraints/pkd_pair_f140.sdc: unknown mode $pair_mode"
}
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# A pattern that matches no port is an error, not a warning.
proc pair_ports {args} {
    set found {}
    foreach pattern $args {
        set ports [get_ports -quiet $pattern]
        if {![llength $ports]} {
            error "constraints/pkd_pair_f140.sdc: no port matches $pattern"
        }
        lappend found {*}$ports
    }
    return $found
}

# clk
set pair_period [expr {$pair_mode eq "shift" ? 20.0 : 7.142}]
create_clock -name clk -period $pair_period [pair_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {$::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
# scan_en and test_mode of both copies are static in each mode: low in func, high while shifting.
if {$pair_mode eq "func"} {
    set_case_analysis 0 [pair_ports scan_en*]
    set_case_analysis 0 [pair_ports test_mode*]
}
if {$pair_mode eq "shift"} {
    set_case_analysis 1 [pair_ports scan_en*]
    set_case_analysis 1 [pair_ports test_mode*]
}

# drivers and loads
# The chain ports face the next copy up or down the column across 1.2 mm of wire.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.200 [pair_ports chain_*]

# clock at the copies' registers
# Port budgets count from the mean clock arrival at the registers, and every register of the test top sits
# inside a copy. With the copies' netlists (flat timing) at_mean_arrival finds them. With the copies as pkd's
# Liberty view (the flow, sign-off and the model check) the timer sees no register, and the budgets would count
# from the edge at the clk port, about 2 ns ahead of the registers that pkd was closed against. There the ports
# are timed against a virtual clock that arrives with the registers: the tree's mean arrival at the copies' clk
# pins plus the middle of the latency range inside pkd that the view gives (min and max_clock_tree_path). The
# view's range stands in for the mean of pkd's registers, which lies about 0.1 ns later. The latency is one
# number, so a session times one corner, and parasitics are read before this file. The virtual clock needs its
# own entry in the sign-off limits, so it is used only where PAIR_CLOCK_AT_REGISTERS is 1: the flow's make
# targets set it, and sign-off's modes must set it together with that entry.
source /opt/signoff/sdc.tcl
set pair_copy_clocks [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == pkd" *] -filter "direction == input && name == clk"]
set pair_at_registers [expr {[info exists ::env(PAIR_CLOCK_AT_REGISTERS)] && $::env(PAIR_CLOCK_AT_REGISTERS)}]
if {$pair_at_registers && [llength $pair_copy_clocks] && [llength [get_lib_cells -quiet */pkd]]} {
    sta::with_output_to_variable pair_latency_report {
        report_clock_latency -clocks [get_clocks clk] -include_internal_latency -digits 4
    }
    set pair_inside [regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+internal clock latency} $pair_latency_report -> \
        pair_inside_min pair_inside_max]
}
# A stand-in view without clock tree paths (sign-off's early run before pkd is built) leaves the edge at clk.
if {[info exists pair_inside] && $pair_inside} {
    set pair_tree 0.0
    if {$::clock_tree_built} {
        sta::worst_slack_cmd max
        foreach pin $pair_copy_clocks {
            set pair_tree [expr {$pair_tree + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
        }
        set pair_tree [expr {$pair_tree / [llength $pair_copy_clocks]}]
    }
    set pair_latency [expr {$pair_tree + ($pair_inside_min + $pair_inside_max) / 2}]
    create_clock -name clk_registers -period $pair_period
    set_clock_latency $pair_latency [get_clocks clk_registers]
    set_clock_uncertainty -setup 0.25 [get_clocks clk_registers]
    set_clock_uncertainty -hold 0.05 [get_clocks clk_registers]
    set pair_clock [list -clock clk_registers]
    puts [format "constraints/pkd_pair_f140.sdc: ports timed from %.3f ns (%.3f in the tree, %.3f to %.3f inside pkd)" \
        $pair_latency $pair_tree $pair_inside_min $pair_inside_max]
} else {
    set pair_clock [at_mean_arrival clk]
}

# Budget of an interface in ns: its share of the period in func (the specification's limits give shares), half
# the period otherwise.
proc pair_budget {func_share} {
    global pair_mode pair_period
    if {$pair_mode eq "shift"} {
        return [expr {0.5 * $pair_period}]
    }
    return [expr {$func_share * $pair_period}]
}

# map write: 45%, 3.214 ns
set map_in [pair_ports map_valid* map_addr* map_data*]
set map_out [pair_ports map_ready*]
set_input_delay {*}$pair_clock -max [pair_budget 0.45] $map_in
set_input_delay {*}$pair_clock -min 0.0 $map_in
set_output_delay {*}$pair_clock -max [pair_budget 0.45] $map_out
set_output_delay {*}$pair_clock -min 0.0 $map_out

# coordinate stream: 50%, 3.571 ns
set coord_in [pair_ports coord_valid* coord_data*]
set coord_out [pair_ports coord_ready*]
set_input_delay {*}$pair_clock -max [pair_budget 0.50] $coord_in
set_input_delay {*}$pair_clock -min 0.0 $coord_in
set_output_delay {*}$pair_clock -max [pair_budget 0.50] $coord_out
set_output_delay {*}$pair_clock -min 0.0 $coord_out

# chain in of u_upper, from the copy above: 65%, 4.642 ns
set chain_in [pair_ports chain_in_valid chain_in_last chain_in_frame* chain_in_data*]
set chain_in_out [pair_ports chain_in_ready]
set_input_delay {*}$pair_clock -max [pair_budget 0.65] $chain_in
set_input_delay {*}$pair_clock -min 0.0 $chain_in
set_output_delay {*}$pair_clock -max [pair_budget 0.65] $chain_in_out
set_output_delay {*}$pair_clock -min 0.0 $chain_in_out

# chain out of u_lower, to the copy below: 65%, 4.642 ns
set chain_out [pair_ports chain_out_valid chain_out_last chain_out_frame* chain_out_data*]
set chain_out_in [pair_ports chain_out_ready]
set_output_delay {*}$pair_clock -max [pair_budget 0.65] $chain_out
set_output_delay {*}$pair_clock -min 0.0 $chain_out
set_input_delay {*}$pair_clock -max [pair_budget 0.65] $chain_out_in
set_input_delay {*}$pair_clock -min 0.0 $chain_out_in

# reset and test
set test_in [pair_ports scan_in*]
set test_out [pair_ports scan_out*]
set_input_delay {*}$pair_clock -max [expr {0.5 * $pair_period}] $test_in
set_input_delay {*}$pair_clock -min 0.0 $test_in
set_output_delay {*}$pair_clock -max [expr {0.5 * $pair_period}] $test_out
set_output_delay {*}$pair_clock -min 0.0 $test_out

# In the flow's own mode scan_en and test_mode are left free, as in pkd, and all three controls are timed from
# an input delay of 0. The sign-off modes give rst_n half the period.
if {$pair_mode eq "flow"} {
    set test_direct [pair_ports rst_n* scan_en* test_mode*]
    set_input_delay {*}$pair_clock -max 0.0 $test_direct
    set_input_delay {*}$pair_clock -min 0.0 $test_direct
} else {
    set_input_delay {*}$pair_clock -max [expr {0.5 * $pair_period}] [pair_ports rst_n*]
    set_input_delay {*}$pair_clock -min 0.0 [pair_ports rst_n*]
}

# design rules
# The kit's cells are characterized for a fanout of at most 8, clock nets included.
set_max_fanout 8 [current_design]
