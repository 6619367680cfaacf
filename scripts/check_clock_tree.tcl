# Clock tree of pkd against the insertion delay and skew limits, at the slow corner
#
#   openroad -no_init -exit scripts/check_clock_tree.tcl
#   env: TREE (default build/pkd/7_cts.odb), MAX_INSERTION (2.7 ns), MAX_SKEW (0.6 ns), SRAM_LEAD,
#        SRAM_MAX_SLEW and PORT_SPREAD (ns, none by default),
#        DAMAGE=1 delays one register's clock by three delay cells and bank 0's SRAM clock by one first, to show
#        that the check fails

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
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins u_bank0.u_sram.u_macro/A_CLK] \
        -buffer_name damage_delay_sram
    puts "DAMAGE: a delay cell ahead of u_bank0.u_sram.u_macro/A_CLK"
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

# SRAM clock against its read registers, by bank
# The lead is taken as the setup check of each read path sees it: the read register's early clock plus the common
# path's credit, less the SRAM's late clock. Derates are in. The SRAM clock transition sets its access time too.
# With SRAM_LEAD or SRAM_MAX_SLEW set, each is a verdict, otherwise the figures are printed alone.
proc read_path_lead {clock_pin register} {
    sta::redirect_string_begin
    set data {}
    foreach pin [get_pins -of_objects $register] {
        if {[string match */D [get_full_name $pin]]} {
            set data $pin
        }
    }
    report_checks -path_delay max -from $clock_pin -to $data -format full -digits 4
    set text [sta::redirect_string_end]
    set latencies [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $text]
    if {[llength $latencies] != 4 || ![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
        error "no read path from $clock_pin to $register"
    }
    return [expr {[lindex $latencies 3] + $credit - [lindex $latencies 1]}]
}

set sram_lead [setting SRAM_LEAD ""]
set sram_max_slew [setting SRAM_MAX_SLEW ""]
foreach sram [sram_insts] {
    set bank [bank_number $sram]
    set clock_pin [get_pins [$sram getName]/A_CLK]
    set readers [lmap pin [get_pins -quiet u_bank$bank.read_data*/CLK] {$pin instance}]
    if {![llength $readers]} {
        verdict 0 sram/bank$bank "no read registers found"
        continue
    }
    set lead [tcl::mathfunc::min {*}[lmap register $readers {read_path_lead $clock_pin $register}]]
    set slew [get_property $clock_pin slew_max_rise]
    set text [format "SRAM clock %.3f ns late, lead over %d read registers at least %.3f ns, transition %.3f ns" \
        [get_property $clock_pin arrival_max_rise] [llength $readers] $lead $slew]
    if {$sram_lead eq "" && $sram_max_slew eq ""} {
        puts [format "      %-18s %s" bank$bank $text]
        continue
    }
    set ok 1
    if {$sram_lead ne "" && $lead < $sram_lead} {
        set ok 0
    }
    if {$sram_max_slew ne "" && $slew > $sram_max_slew} {
        set ok 0
    }
    verdict $ok sram/bank$bank "$text (limits: lead $sram_lead ns, transition $sram_max_slew ns)"
}

# chain port registers
# The registers of the chain slices launch and capture the chain hop, so their spread shows in the test top's hop
# edges. With PORT_SPREAD set it is a verdict.
set port_times [lmap item $arrivals {
    expr {[string match u_chain_in.* [lindex $item 0]] || [string match u_chain_out.* [lindex $item 0]] ? [lindex $item 2] : [continue]}
}]
if {![llength $port_times]} {
    verdict 0 ports/spread "no chain slice registers found"
} else {
    set port_spread [expr {[tcl::mathfunc::max {*}$port_times] - [tcl::mathfunc::min {*}$port_times]}]
    set text [format "%d chain slice registers, %.3f to %.3f ns, spread %.3f ns" [llength $port_times] \
        [tcl::mathfunc::min {*}$port_times] [tcl::mathfunc::max {*}$port_times] $port_spread]
    set port_limit [setting PORT_SPREAD ""]
    if {$port_limit eq ""} {
        puts [format "      %-18s %s" ports $text]
    } else {
        verdict [expr {$port_spread <= $port_limit}] ports/spread "$text (limit $port_limit ns)"
    }
}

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
