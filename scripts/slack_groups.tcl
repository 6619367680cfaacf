# Setup or hold slack of pkd by group of paths, for the grade's trial and its before-and-after tables
#
#   DB=build/pkd_f140_trial/5_place.odb SDC=constraints/pkd_f140.sdc MODE=func CORNER=slow OUT=build/x/groups \
#   openroad -no_init -exit scripts/slack_groups.tcl
#
# SPEF, when set, names an extraction for the corner; without it the placed wires are estimated. PROPAGATED=1
# times a built tree. CHECK=hold gives hold slack in place of setup. OUT.tsv gets group, endpoints, failing endpoints, worst slack, TNS and the worst of the
# group's own paths, OUT.paths the worst path of each group in full. Each endpoint goes to the group of its own
# worst path.
source [file join [file dirname [info script]] .. flow common.tcl]
set ::clock_tree_built [expr {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)}]
set ::env(SIGNOFF_MODE) $::env(MODE)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set check [expr {[info exists ::env(CHECK)] ? $::env(CHECK) : "setup"}]
switch -- $check {
    setup { set ::path_delay max }
    hold { set ::path_delay min }
    default { error "CHECK=$check: setup or hold" }
}
read_views $corner
read_db $::env(DB)
source $kit/setRC.tcl

# The port delays count from the mean register arrival, which the SDC measures as it is read, so the wires come
# first.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    set_wire_rc -clock -layers $clock_wire_layers
    estimate_parasitics -placement
}
read_sdc $::env(SDC)

set groups {sram_read sram_control chain_in chain_out map coord list_loop gather xbar_peak divider_table other}

proc port_name {name} {
    return [regsub {\[.*} $name {}]
}

# A path's group, from its start and end: ports first, then the SRAM pins, then the endpoint's unit.
proc path_group {start end} {
    set start_inst [file dirname $start]
    set end_inst [file dirname $end]
    set start_port [expr {$start_inst eq "."} ]
    set end_port [expr {$end_inst eq "."}]
    if {$start_port} {
        switch -glob -- [port_name $start] {
            chain_in_* { return chain_in }
            chain_out_ready { return chain_out }
            map_* { return map }
            coord_* { return coord }
        }
    }
    if {$end_port} {
        switch -glob -- [port_name $end] {
            chain_in_ready { return chain_in }
            chain_out_* { return chain_out }
            map_ready { return map }
            coord_ready { return coord }
        }
    }
    if {[string match *u_macro $start_inst]} {
        return sram_read
    }
    if {[string match *u_macro $end_inst]} {
        return sram_control
    }
    if {$end_port} {
        return other
    }
    switch -glob -- $end_inst {
        u_list.u_queue* { return other }
        u_list.* { return list_loop }
        u_gather.* - u_map_writer.* - u_write_buffer.* - u_bank* { return gather }
        u_xbar.* - u_peak.* { return xbar_peak }
        u_interp.* { return divider_table }
    }
    return other
}

# worst path of every endpoint
set paths [find_timing_paths -path_delay $::path_delay -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
    error "no $check paths found"
}
foreach group $groups {
    set count($group) 0
    set failing($group) 0
    set tns($group) 0.0
}
foreach path $paths {
    set start [string map {\\ {}} [get_full_name [get_property $path startpoint]]]
    set end [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
    set group [path_group $start $end]
    incr count($group)
    if {$slack < 0} {
        incr failing($group)
        set tns($group) [expr {$tns($group) + $slack}]
    }
    if {![info exists worst($group)] || $slack < $worst($group)} {
        set worst($group) $slack
        set worst_start($group) [get_property $path startpoint]
        set worst_end($group) [get_property $path endpoint]
    }
}

# The port and SRAM groups also get the worst of all their own paths, since an endpoint that such a path reaches can
# have a worse path from elsewhere.
proc own_worst {args} {
    set slacks {}
    foreach query $args {
        foreach path [find_timing_paths -path_delay $::path_delay {*}$query -group_path_count 1 -sort_by_slack] {
            lappend slacks [get_property $path slack]
        }
    }
    return [expr {[llength $slacks] ? [format %.3f [tcl::mathfunc::min {*}$slacks]] : "-"}]
}
set srams [get_cells -quiet *u_macro]
set own(sram_read) [own_worst [list -from [get_pins -of_objects $srams -filter "direction==output"]]]
set own(sram_control) [own_worst [list -to [get_pins -of_objects $srams -filter "direction==input"]]]
set own(chain_in) [own_worst [list -from [get_ports chain_in_*]] [list -to [get_ports chain_in_ready]]]
set own(chain_out) [own_worst [list -to [get_ports chain_out_*]] [list -from [get_ports chain_out_ready]]]
set own(map) [own_worst [list -from [get_ports map_*]] [list -to [get_ports map_ready]]]
set own(coord) [own_worst [list -from [get_ports coord_*]] [list -to [get_ports coord_ready]]]

# table and worst paths
set table [open $::env(OUT).tsv w]
puts $table [join {group endpoints failing worst_ns tns_ns own_worst_ns start end} \t]
foreach group $groups {
    if {![info exists own($group)]} {
        set own($group) -
    }
    if {![info exists worst($group)]} {
        puts $table [join [list $group 0 0 - - $own($group) - -] \t]
        continue
    }
    set start [string map {\\ {}} [get_full_name $worst_start($group)]]
    set end [string map {\\ {}} [get_full_name $worst_end($group)]]
    puts $table [join [list $group $count($group) $failing($group) [format %.3f $worst($group)] \
        [format %.3f $tns($group)] $own($group) $start $end] \t]
    puts [format "%-14s %6d endpoints %6d failing  worst %7.3f  TNS %9.3f  own paths %7s" $group $count($group) \
        $failing($group) $worst($group) $tns($group) $own($group)]
}
close $table

file delete $::env(OUT).paths
foreach group $groups {
    if {![info exists worst($group)]} continue
    set report [open $::env(OUT).paths a]
    puts $report "== $group"
    close $report
    report_checks -path_delay $::path_delay -from $worst_start($group) -to $worst_end($group) \
        -fields {slew cap fanout} -digits 3 -format full_clock_expanded -no_line_splits >> $::env(OUT).paths
}
puts "GROUPS WRITTEN [llength $paths] endpoints, $check, $::env(MODE), $corner"
