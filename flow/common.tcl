# Views, settings and checks shared by the OpenROAD stages
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] sram_diodes.tcl]

set kit $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set build $::env(BUILD_DIR)
set sdc_file $::env(SDC_FILE)
set_thread_count $::env(THREADS)

# Liberty by corner: the cells' and the SRAM's. The SRAM's fast view is characterized at -55 C, the
# cells' at -40 C.
set liberty_files [dict create \
    slow [list $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib] \
    typ [list $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib] \
    fast [list $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]]

proc read_views {{corners slow}} {
    global kit sram_dir sram_master liberty_files
    read_lef $kit/lef/sg13g2_tech.lef
    read_lef $kit/lef/sg13g2_stdcell.lef
    read_lef $sram_dir/lef/$sram_master.lef
    if {[llength $corners] == 1} {
        foreach file [dict get $liberty_files $corners] {
            read_liberty $file
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [dict get $liberty_files $corner] {
            read_liberty -corner $corner $file
        }
    }
}

proc load_stage {name {corners slow}} {
    global build sdc_file kit
    read_views $corners
    read_db $build/$name.odb
    read_sdc $sdc_file
    source $kit/setRC.tcl
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
}

proc sram_insts {} {
    global sram_master
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master} {
            lappend found $inst
        }
    }
    return $found
}

proc bank_number {inst} {
    if {![regexp {u_bank(\d+)\.} [$inst getName] -> number]} {
        error "SRAM [$inst getName] is not inside a u_bankN"
    }
    return $number
}

# Metal2 to Metal5 for signals, and TopMetal1 as well when the chain crosses the SRAM rows on it.
proc signal_layer_range {} {
    global signal_layers signal_layers_closed_gap
    set pin [lindex [[[ord::get_db_block] findBTerm chain_in_valid] getBPins] 0]
    if {[[[lindex [$pin getBoxes] 0] getTechLayer] getName] eq "TopMetal1"} {
        return $signal_layers_closed_gap
    }
    return $signal_layers
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Fill cells carry no logic and are left out of every area and count.
proc is_fill {master} {
    global fill_cells
    return [expr {[$master getName] in $fill_cells}]
}

proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_fill $master]} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

# Stops the stage on an unconstrained endpoint, a loop or a missing clock. Before the chains are stitched
# the open scan inputs (SCD) are the only endpoints allowed to stand unconstrained.
proc check_constraints {{unstitched 0}} {
    sta::with_output_to_variable text {
        check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks
    }
    if {[string trim $text] ne ""} {
        puts $text
        error "timing constraints are incomplete"
    }

    # Spare flops have their clock pin tied off until an ECO uses them.
    sta::with_output_to_variable text {
        check_setup -verbose -no_clock
    }
    set unclocked {}
    foreach line [split $text \n] {
        set pin [string trim $line]
        if {$pin eq "" || [string match Warning* $pin] || [string match spare_*_flop/CLK $pin]} continue
        lappend unclocked $pin
    }
    if {[llength $unclocked]} {
        puts [join [lrange $unclocked 0 20] \n]
        error "[llength $unclocked] unclocked register pins"
    }
    sta::with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints
    }
    set open {}
    foreach line [split $text \n] {
        set pin [string trim $line]
        if {$pin eq "" || [string match Warning* $pin]} continue
        if {$unstitched && [string match */SCD $pin]} continue
        if {[string match spare_*_flop/* $pin]} continue
        lappend open $pin
    }
    if {[llength $open]} {
        puts [join [lrange $open 0 20] \n]
        error "[llength $open] unconstrained endpoints"
    }
    puts "constraints: every endpoint constrained"
}

# Stops the stage on a cell whose supply pin is left open.
proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} {
                    puts "open supply: [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open} {
        error "$open supply pins are not on VDD or VSS"
    }
    puts "supply pins: all connected"
}

proc connect_supplies {} {
    global_connect
    check_supply_pins
}

# Stops the stage on an SRAM that is unplaced, off the grid, outside the core, overlapping, or turned wrong.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set faults {}
    set srams [sram_insts]
    if {[llength $srams] != 8} {
        lappend faults "[llength $srams] SRAMs found, 8 expected"
    }
    foreach inst $srams {
        set name [$inst getName]
        set box [$inst getBBox]
        set bank [bank_number $inst]
        set orient [expr {$bank < 4 ? "R0" : "MX"}]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        if {[$inst getOrient] ne $orient} {
            lappend faults "$name is [$inst getOrient], not $orient"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        foreach other $srams {
            if {$other eq $inst} continue
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        puts [join $faults \n]
        error "illegal SRAM placement"
    }
    puts "SRAMs: 8 placed legally"
}

# Cell counts by kind, with and without buffers; the SRAMs and fill are not counted.
proc cell_summary {file} {
    set counts [dict create all 0 buffers 0 ties 0 flops 0 gates 0 diodes 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [is_fill [$inst getMaster]]} continue
        dict incr counts all
        switch -glob $master {
            sg13g2_buf_* { dict incr counts buffers }
            sg13g2_tie* { dict incr counts ties }
            sg13g2_sdf* - sg13g2_df* { dict incr counts flops }
            sg13g2_slgcp_* { dict incr counts gates }
            sg13g2_antennanp { dict incr counts diodes }
        }
    }
    set out [open $file w]
    puts $out [format "cells %d, without buffers %d (buffers %d, ties %d, flops %d, clock gates %d, diodes %d), area %.0f um2" \
        [dict get $counts all] [expr {[dict get $counts all] - [dict get $counts buffers]}] [dict get $counts buffers] \
        [dict get $counts ties] [dict get $counts flops] [dict get $counts gates] [dict get $counts diodes] [cell_area]]
    close $out
}

# Setup and hold by corner, and the cell area, to the log and to a report file.
proc timing_summary {file title {corners slow}} {
    set out [open $file w]
    set lines [list $title]
    foreach corner $corners {
        set args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        lappend lines [format "%-5s setup WNS %7.3f ns, TNS %9.2f ns; hold WNS %7.3f ns, TNS %9.2f ns" $corner \
            [worst_slack -max {*}$args] [total_negative_slack -max {*}$args] \
            [worst_slack -min {*}$args] [total_negative_slack -min {*}$args]]
    }
    lappend lines [format "cell area %.0f um2" [cell_area]]
    foreach line $lines {
        puts $line
        puts $out $line
    }
    close $out
}

# Parasitics from the routed wires with the kit's rules, written as SPEF and read for each corner. As in
# sign-off, the slow corner takes 12% more capacitance and the fast corner 12% less, through the SPEF's
# capacitance unit.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

proc extract_spef {name corners} {
    global kit build capacitance_scale
    extract_parasitics -ext_model_file $kit/IHP_rcx_patterns.rules
    write_spef $build/$name.spef
    foreach corner $corners {
        set file $build/${name}_$corner.spef
        scale_spef $build/$name.spef $file [dict get $capacitance_scale $corner]
        if {[llength $corners] == 1} {
            read_spef $file
        } else {
            read_spef -corner $corner $file
        }
    }
}

proc scale_spef {from to scale} {
    set in [open $from]
    set out [open $to w]
    while {[gets $in line] >= 0} {
        if {[string match {\*C_UNIT *} $line]} {
            if {$line ne "*C_UNIT 1 PF"} {
                error "$from: unexpected capacitance unit: $line"
            }
            set line "*C_UNIT $scale PF"
            puts $out $line
            break
        }
        puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
}

# A fixed cell takes the orientation of the row under it; x is snapped to the row's sites.
proc place_in_row {inst x y status} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] != $y || $x < [$box xMin] || $x + [[$inst getMaster] getWidth] > [$box xMax]} continue
        set site [[$row getSite] getWidth]
        set x [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        return
    }
    error "no row at ([um $x], [um $y]) um for [$inst getName]"
}

# An antenna diode on a net
proc add_diode {net name} {
    set diode [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_antennanp] $name]
    [$diode findITerm A] connect $net
    return $diode
}
