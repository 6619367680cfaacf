# pkd_f140 timing constraints for the modes func and shift: the 140 MHz grade, by clock and interface as
# constraints/pkd.sdc, with the period at 7.142 ns and each port budget at the same share of it as at 120 MHz

# mode
# Sign-off sets SIGNOFF_MODE. The flow leaves it unset and gets the func clock with scan_en and test_mode
# free, so the shift paths are timed and repaired too.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set pkd_mode $::env(SIGNOFF_MODE)
} else {
    set pkd_mode flow
}
if {$pkd_mode ni {func shift flow}} {
    error "constraints/pkd_f140.sdc: unknown mode $pkd_mode"
}
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# A pattern that matches no port is an error, not a warning.
proc pkd_ports {args} {
    set found {}
    foreach pattern $args {
        set ports [get_ports -quiet $pattern]
        if {![llength $ports]} {
            error "constraints/pkd_f140.sdc: no port matches $pattern"
        }
        lappend found {*}$ports
    }
    return $found
}

# clk
set pkd_period [expr {$pkd_mode eq "shift" ? 20.0 : 7.142}]
create_clock -name clk -period $pkd_period [pkd_ports clk]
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
# scan_en and test_mode are static in each mode: both low in func, both high while shifting.
if {$pkd_mode eq "func"} {
    set_case_analysis 0 [pkd_ports scan_en]
    set_case_analysis 0 [pkd_ports test_mode]
}
if {$pkd_mode eq "shift"} {
    set_case_analysis 1 [pkd_ports scan_en]
    set_case_analysis 1 [pkd_ports test_mode]
}

# drivers and loads
# Each chain port carries about 1.2 mm of top-level wire, on the inputs too. The hand-off timing views are
# written with ::pkd_views set and no driving cell, which write_timing_model would count into every arc.
set pkd_inputs [pkd_ports clk rst_n map_valid map_addr* map_data* coord_valid coord_data* \
    chain_in_valid chain_in_last chain_in_frame* chain_in_data* chain_out_ready scan_en test_mode scan_in*]
set pkd_outputs [pkd_ports map_ready coord_ready chain_in_ready chain_out_valid chain_out_last \
    chain_out_frame* chain_out_data* scan_out*]
if {![info exists ::pkd_views] || !$::pkd_views} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X $pkd_inputs
}
set_load 0.010 $pkd_outputs
set_load 0.200 [pkd_ports chain_*]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set pkd_clock [at_mean_arrival clk]

# Budget of an interface in ns: its share of the period in func (the specification's limits give shares), half
# the period otherwise.
proc pkd_budget {func_share} {
    global pkd_mode pkd_period
    if {$pkd_mode eq "shift"} {
        return [expr {0.5 * $pkd_period}]
    }
    return [expr {$func_share * $pkd_period}]
}

# map write: 45%, 3.214 ns
set map_in [pkd_ports map_valid map_addr* map_data*]
set map_out [pkd_ports map_ready]
set_input_delay {*}$pkd_clock -max [pkd_budget 0.45] $map_in
set_input_delay {*}$pkd_clock -min 0.0 $map_in
set_output_delay {*}$pkd_clock -max [pkd_budget 0.45] $map_out
set_output_delay {*}$pkd_clock -min 0.0 $map_out

# coordinate stream: 50%, 3.571 ns
set coord_in [pkd_ports coord_valid coord_data*]
set coord_out [pkd_ports coord_ready]
set_input_delay {*}$pkd_clock -max [pkd_budget 0.50] $coord_in
set_input_delay {*}$pkd_clock -min 0.0 $coord_in
set_output_delay {*}$pkd_clock -max [pkd_budget 0.50] $coord_out
set_output_delay {*}$pkd_clock -min 0.0 $coord_out

# chain in, from the copy above: 65%, 4.642 ns
set chain_in [pkd_ports chain_in_valid chain_in_last chain_in_frame* chain_in_data*]
set chain_in_out [pkd_ports chain_in_ready]
set_input_delay {*}$pkd_clock -max [pkd_budget 0.65] $chain_in
set_input_delay {*}$pkd_clock -min 0.0 $chain_in
set_output_delay {*}$pkd_clock -max [pkd_budget 0.65] $chain_in_out
set_output_delay {*}$pkd_clock -min 0.0 $chain_in_out

# chain out, to the copy below: 65%, 4.642 ns
set chain_out [pkd_ports chain_out_valid chain_out_last chain_out_frame* chain_out_data*]
set chain_out_in [pkd_ports chain_out_ready]
set_output_delay {*}$pkd_clock -max [pkd_budget 0.65] $chain_out
set_output_delay {*}$pkd_clock -min 0.0 $chain_out
set_input_delay {*}$pkd_clock -max [pkd_budget 0.65] $chain_out_in
set_input_delay {*}$pkd_clock -min 0.0 $chain_out_in

# reset and test
set test_in [pkd_ports scan_in*]
set test_out [pkd_ports scan_out*]
set_input_delay {*}$pkd_clock -max [expr {0.5 * $pkd_period}] $test_in
set_input_delay {*}$pkd_clock -min 0.0 $test_in
set_output_delay {*}$pkd_clock -max [expr {0.5 * $pkd_period}] $test_out
set_output_delay {*}$pkd_clock -min 0.0 $test_out

# In the flow's own mode rst_n, scan_en and test_mode also reach every register and clock gate directly, as
# they do only while shifting at 20 ns. They are timed there against the 7.142 ns clock from an input delay
# of 0, a budget still below the shift mode's 10 ns. The sign-off modes give rst_n half the period.
if {$pkd_mode eq "flow"} {
    set test_direct [pkd_ports rst_n scan_en test_mode]
    set_input_delay {*}$pkd_clock -max 0.0 $test_direct
    set_input_delay {*}$pkd_clock -min 0.0 $test_direct
} else {
    set_input_delay {*}$pkd_clock -max [expr {0.5 * $pkd_period}] [pkd_ports rst_n]
    set_input_delay {*}$pkd_clock -min 0.0 [pkd_ports rst_n]
}

# design rules
# The kit's cells are characterized for a fanout of at most 8, clock nets included.
set_max_fanout 8 [current_design]
