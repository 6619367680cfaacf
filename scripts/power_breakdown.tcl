# Clock network, register and SRAM power of a signed-off pkd, pin by pin, for scripts/power_breakdown.py
#
#   openroad -no_init -exit scripts/power_breakdown.tcl
#   env: LIBERTY (typical libraries), DB, SPEF, PORTS_SDC, ACTIVITY, OUT (folder of the tables)

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set signoff_dir [setting SIGNOFF_DIR build/signoff/pkd]
set platform_dir [setting PLATFORM_DIR /opt/orfs/flow/platforms/ihp-sg13g2]
set libraries [setting LIBERTY "$platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $signoff_dir/power/macro0.lib"]
set db_file [setting DB $signoff_dir/layout/final.odb]
set spef_file [setting SPEF $signoff_dir/parasitics/typ_1p20V_25C.spef]
set ports_file [setting PORTS_SDC $signoff_dir/power/ports.sdc]
set activity_file [setting ACTIVITY $signoff_dir/activity/activity.tcl]
set out [setting OUT build/power_breakdown]
foreach file [concat $libraries [list $db_file $spef_file $ports_file $activity_file]] {
    if {![file isfile $file] || [file size $file] == 0} {
        puts "FAIL  $file is missing or empty"
        exit 1
    }
}
file mkdir $out

# sign-off's session
foreach library $libraries {
    read_liberty $library
}
read_db $db_file
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
read_spef $spef_file
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_file
namespace eval ::so {}
source $activity_file
set scene [sta::cmd_scene]

proc plain {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

proc is_clock_port {pin} {
    set port [$pin liberty_port]
    return [expr {$port ne "NULL" && [get_property $port is_clock]}]
}

# registers and SRAMs
set registers [all_registers -cells]
set srams {}
foreach inst [get_cells *] {
    set cell [$inst liberty_cell]
    if {$cell ne "NULL" && [get_property $cell is_memory]} {
        lappend srams $inst
    }
}
if {![llength $registers] || ![llength $srams]} {
    puts "FAIL  no registers or no SRAMs in $db_file"
    exit 1
}

# internal power, as annotated and with only the clock pins toggling
# Every other pin keeps its duty, so that state-dependent clock pin power stays as it was. An instance's power
# depends only on its own pins' activity, so all of them are set at once. The duty comes from the annotation,
# because reading a pin's activity after a change propagates the activity of the whole design again.
set annotated [dict create]
foreach inst [concat $registers $srams] {
    dict set annotated [plain $inst] [sta::instance_power $inst $scene]
}
foreach inst [concat $registers $srams] {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [is_clock_port $pin]} continue
        set key [string map {/ .} [plain $pin]]
        if {![info exists ::so::activity($key)]} {
            puts "FAIL  [plain $pin] has no activity in $activity_file"
            exit 1
        }
        sta::set_power_pin_activity $pin 0.0 [lindex $::so::activity($key) 1]
    }
}
set split [open $out/splits.tsv w]
puts $split [join {instance cell internal_w clock_internal_w switching_w leakage_w} \t]
foreach inst [concat $registers $srams] {
    set name [plain $inst]
    lassign [dict get $annotated $name] internal switching leakage
    set clock_internal [lindex [sta::instance_power $inst $scene] 0]
    puts $split [join [list $name [get_property $inst ref_name] $internal $clock_internal $switching $leakage] \t]
}
close $split
source $activity_file

# clock network
# Sign-off's power session has no clock, so its slews are the propagated ones. The clock is defined only now,
# after the power figures, to find the pins that carry it. A cell with an output that carries the clock is in
# the clock network, and the nets that those outputs drive are the clock nets. The SRAMs' outputs carry the
# clock too, through their access arcs, and are left out.
create_clock -name clk -period 8.333 [get_ports clk]
set_propagated_clock [all_clocks]
set port_net [get_nets clk]
set clock_nets [dict create [plain $port_net] [list $port_net port:clk]]
set clock_cells [dict create]
set sram_names [lmap sram $srams {plain $sram}]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {![llength [get_property $pin clocks]] || [plain [$pin instance]] in $sram_names} continue
    dict set clock_cells [plain [$pin instance]] [$pin instance]
    if {[$pin net] ne "NULL"} {
        dict set clock_nets [plain [$pin net]] [list [$pin net] $pin]
    }
}

proc clock_input {inst} {
    foreach pin [get_pins -of_objects $inst -filter {direction == input}] {
        set net [$pin net]
        if {$net ne "NULL" && [dict exists $::clock_nets [plain $net]]} {
            return [list [get_property $pin lib_pin_name] [plain $net]]
        }
    }
    return {}
}

set gate_cell sg13g2_slgcp_1
proc cell_class {name master} {
    if {$master eq $::gate_cell} { return gate }
    if {$name in $::sram_names} { return sram }
    if {[string match clk_port_buffer* $name]} { return port_buffer }
    if {[string match clkbuf_split* $name]} { return split_buffer }
    if {[string match clkload* $name]} { return dummy_load }
    if {[regexp {^delaybuf_\d+_clk} $name]} { return delay_buffer }
    if {[string match clkbuf* $name]} { return tree_buffer }
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} { return other_buffer }
    return unknown
}

# Walks up from a clock net to the nearest clock gate, or to the clk port for the free-running clock.
proc gate_group {net} {
    global clock_nets group_of gate_cell
    set path {}
    while {![info exists group_of($net)]} {
        lappend path $net
        set driver [lindex [dict get $clock_nets $net] 1]
        if {$driver eq "port:clk"} {
            set group_of($net) free-running
            break
        }
        set inst [$driver instance]
        if {[get_property $inst ref_name] eq $gate_cell} {
            set group_of($net) [plain $inst]
            break
        }
        lassign [clock_input $inst] pin upper
        if {$upper eq ""} {
            set group_of($net) unknown
            break
        }
        set net $upper
    }
    foreach step $path {
        set group_of($step) $group_of($net)
    }
    return $group_of($net)
}

set table [open $out/clock_cells.tsv w]
puts $table [join {instance cell class clock_pin clock_net driver group} \t]
foreach inst [concat [dict values $clock_cells] $registers $srams] {
    set name [plain $inst]
    if {[info exists written($name)]} continue
    set written($name) 1
    set master [get_property $inst ref_name]
    if {[dict exists $clock_cells $name] || $name in $sram_names} {
        set class [cell_class $name $master]
    } elseif {[string match spare_* $name]} {
        set class spare_register
    } else {
        set class register
    }
    lassign [clock_input $inst] pin net
    if {$net eq ""} {
        puts $table [join [list $name $master $class - - - none] \t]
        continue
    }
    set driver [lindex [dict get $clock_nets $net] 1]
    set driver [expr {$driver eq "port:clk" ? $driver : [plain [$driver instance]]}]
    # a gate heads its own group
    set group [expr {$class eq "gate" ? $name : [gate_group $net]}]
    puts $table [join [list $name $master $class $pin $net $driver $group] \t]
}
close $table

# clock nets: wire and pin capacitance, the driver's rate and every load's pin capacitance
set table [open $out/clock_nets.tsv w]
puts $table [join {net driver rate wire_f pin_f loads} \t]
dict for {name entry} $clock_nets {
    lassign $entry net driver
    if {$driver eq "port:clk"} {
        set rate [lindex $::so::activity(clk) 0]
    } else {
        set rate [lindex [get_property $driver activity] 0]
        set driver [plain $driver]
    }
    set loads {}
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        set port [$pin liberty_port]
        set cap [expr {$port eq "NULL" ? 0.0 : [$port capacitance NULL max]}]
        lappend loads "[plain $pin]=$cap"
    }
    puts $table [join [list $name $driver $rate [$net wire_capacitance $scene max] \
        [$net pin_capacitance $scene max] {*}$loads] \t]
}
close $table

# enables of the registers
# A hold mux is a mux2 ahead of D, seen through buffers, with the register's own Q on one input. Its enable is
# the select net that loads D, traced back through buffers, and a clock gate's enable is traced the same way.
proc root_net {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return $net }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} { return $net }
        set net [[$inst findITerm A] getNet]
    }
}
proc root_name {net} {
    return [string map {\\ {}} [[root_net $net] getName]]
}
set table [open $out/enables.tsv w]
puts $table [join {instance kind d_source d_cell feedback_pin enable_net enable_polarity} \t]
foreach inst [dict values $clock_cells] {
    if {[get_property $inst ref_name] ne $gate_cell} continue
    set db_inst [sta::sta_to_db_inst $inst]
    set net [[$db_inst findITerm GATE] getNet]
    puts $table [join [list [plain $inst] gate - - - [root_name $net] high] \t]
}
foreach inst $registers {
    set db_inst [sta::sta_to_db_inst $inst]
    set q_net [[$db_inst findITerm Q] getNet]
    set d_net [[$db_inst findITerm D] getNet]
    set source NULL
    if {$d_net ne "NULL"} {
        set source [[root_net $d_net] getFirstOutput]
    }
    if {$q_net eq "NULL" || $source eq "NULL"} {
        puts $table [join [list [plain $inst] register - - - - -] \t]
        continue
    }
    set q_root [root_net $q_net]
    set source [$source getInst]
    set feedback -
    foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [root_net [$iterm getNet]] eq $q_root} {
            set feedback [[$iterm getMTerm] getName]
        }
    }
    set enable -
    set polarity -
    if {[string match sg13g2_mux2_* [[$source getMaster] getName]] && $feedback in {A0 A1}} {
        set enable [root_name [[$source findITerm S] getNet]]
        set polarity [expr {$feedback eq "A0" ? "high" : "low"}]
    }
    puts $table [join [list [plain $inst] register [string map {\\ {}} [$source getName]] \
        [[$source getMaster] getName] $feedback $enable $polarity] \t]
}
close $table
puts "wrote $out: splits.tsv, clock_cells.tsv, clock_nets.tsv, enables.tsv"
