# Clock tree of pkd against the insertion delay and skew limits, at the slow corner
#
#   openroad -no_init -exit scripts/check_clock_tree.tcl
#   env: TREE (default build/pkd/7_cts.odb), MAX_INSERTION (2.7 ns), MAX_SKEW (0.6 ns),
#        DAMAGE=1 delays one register's clock by three delay cells first, to show that the check fails

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set tree [setting TREE $build/7_cts.odb]
set max_insertion [setting MAX_INSERTION 2.7]
set max_skew [setting MAX_SKEW 0.6]
set failures 0

proc verdict {ok item text} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "%-5s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
}

if {![file exists $tree]} {
    puts "FAIL  $tree is missing"
    exit 1
}
read_views
read_db $tree
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
source $kit/setRC.tcl
set_wire_rc -clock -layers $clock_wire_layers

if {[setting DAMAGE 0]} {
    foreach victim [all_registers -clock_pins] {
        if {[string match u_peak.* [get_full_name $victim]]} break
    }
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $victim -buffer_name damage_delay_a
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $victim -buffer_name damage_delay_b
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $victim -buffer_name damage_delay_c
    puts "DAMAGE: three delay cells ahead of [get_full_name $victim]"
}

# Routed databases are extracted with the kit's rules, placed ones estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_spef check_clock_tree slow
    puts "parasitics: extracted from the routed wires, slow corner"
} else {
    estimate_parasitics -placement
    puts "parasitics: placement estimate"
}

# tree present
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]]} {
        incr buffers
    }
}
verdict [expr {$buffers > 0}] tree/buffers "$buffers clock tree buffers"

verdict [llength [get_clocks -quiet clk]] tree/clock "clock clk defined"
if {$failures} {
    exit 1
}

# Arrival of the rising clock edge at every register and SRAM clock pin, midway between the early and late
# derated arrivals, which is the arrival without on-chip variation.
# Spare flops stay off the tree with their clock pins tied low until an ECO uses them.
set sinks {}
set spare_clocks {}
foreach pin [all_registers -clock_pins] {
    if {[string match spare_*_flop/CLK [get_full_name $pin]]} {
        lappend spare_clocks $pin
    } else {
        lappend sinks $pin
    }
}
set live {}
foreach pin $spare_clocks {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match spare_*_tielo* [[$driver getInst] getName]]} {
        lappend live [get_full_name $pin]
    }
}
verdict [expr {[llength $spare_clocks] > 0 && ![llength $live]}] sinks/spares \
    "[llength $spare_clocks] spare flop clock pins, [llength $live] not tied low [lrange $live 0 4]"
set arrivals {}
set unclocked {}
foreach pin $sinks {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e9} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set kind [expr {[[[$pin instance] cell] name] eq $sram_master ? "sram" : "register"}]
    lappend arrivals [list [get_full_name $pin] $kind [expr {($early + $late) / 2.0}]]
}
verdict [expr {[llength $unclocked] == 0}] sinks/clocked \
    "[llength $arrivals] of [llength $sinks] clock pins reached by clk [lrange $unclocked 0 4]"
verdict [expr {[llength [lsearch -all -index 1 $arrivals sram]] == 8}] sinks/srams \
    "[llength [lsearch -all -index 1 $arrivals sram]] SRAM clock pins among them"
if {![llength $arrivals]} {
    exit 1
}

set sorted [lsort -real -index 2 $arrivals]
lassign [lindex $sorted 0] first_pin first_kind first
lassign [lindex $sorted end] last_pin last_kind last
foreach kind {register sram} {
    set times [lmap item [lsearch -all -inline -index 1 $arrivals $kind] {lindex $item 2}]
    if {![llength $times]} continue
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "      %-18s %4d pins, %.3f to %.3f ns, mean %.3f ns" $kind [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
}
verdict [expr {$last <= $max_insertion}] insertion \
    [format "%.3f ns at %s (limit %.2f ns)" $last $last_pin $max_insertion]
verdict [expr {$last - $first <= $max_skew}] skew \
    [format "%.3f ns, from %s at %.3f ns (limit %.2f ns)" [expr {$last - $first}] $first_pin $first $max_skew]

# The kit's fanout limit of 8 holds on every net of the tree, behind the clock gates too.
set crowded {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match clkbuf* $name] && ![string match delaybuf* $name] && ![string match clk_port_buffer* $name]
        && ![string match sg13g2_slgcp_* $master]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set loads [llength [lsearch -all -inline [lmap load [[$iterm getNet] getITerms] {$load isInputSignal}] 1]]
        if {$loads > $cts_cluster_size} {
            lappend crowded "$name ($loads)"
        }
    }
}
verdict [expr {[llength $crowded] == 0}] tree/fanout \
    "[llength $crowded] tree nets over a fanout of $cts_cluster_size [lrange $crowded 0 4]"

if {$failures} {
    puts "clock tree check: $failures failed"
    exit 1
}
puts "clock tree check: all passed"
