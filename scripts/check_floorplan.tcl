# Holds the placed pkd and the flow settings to the floorplan and scan targets
#
#   openroad -no_init -exit scripts/check_floorplan.tcl
#   env: PLACED (default build/pkd/5_place.odb), START (build/pkd/2_floorplan.odb),
#        SETTINGS (flow/settings.tcl, or a list of files read in turn), DAMAGE=1 spoils the loaded design first to
#        show that the check fails

set root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set placed [setting PLACED build/pkd/5_place.odb]
set start [setting START build/pkd/2_floorplan.odb]
foreach file [setting SETTINGS $root/flow/settings.tcl] {
    source $file
}
set failures 0

proc verdict {ok item text} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

foreach file [list $placed $start] {
    if {![file exists $file]} {
        puts "FAIL  $file is missing"
        exit 1
    }
}

# targets of the specification
set target_utilization 0.52
set target_aspect 1.6
set target_chains 8
set target_top_layer TopMetal1

# settings
verdict [expr {$utilization == $target_utilization}] settings/utilization "utilization $utilization"
verdict [expr {$aspect_ratio == $target_aspect}] settings/aspect "aspect ratio $aspect_ratio"
verdict [expr {$scan_chains == $target_chains}] settings/chains "$scan_chains scan chains"
verdict [expr {$halo_pin_side >= 20.0 && $halo_side >= 10.0}] settings/halos "halo $halo_pin_side um on the pin side, $halo_side um on the others"
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
foreach range [list $signal_layers $signal_layers_closed_gap] {
    lassign [split $range -] low high
    verdict [expr {$low in $layers && $high in $layers}] settings/layers "signal layers $range"
}
verdict [expr {$strap_layer eq $target_top_layer}] settings/supply "supply straps and pins on $strap_layer"

# starting utilization, from the floorplan database
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start
set start_block [[$start_db getChip] getBlock]
set scale [expr {double([$start_block getDbUnitsPerMicron])}]
set cells 0.0
set keepout 0.0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / $scale}]
    set height [expr {[$master getHeight] / $scale}]
    if {[$master isBlock]} {
        set keepout [expr {$keepout + ($width + 2 * $halo_side) * ($height + $halo_pin_side)}]
    } else {
        set cells [expr {$cells + $width * $height}]
    }
}
set core [$start_block getCoreArea]
set core_area [expr {[$core dx] / $scale * [$core dy] / $scale}]
set start_utilization [expr {$cells / ($core_area - $keepout)}]
if {![info exists utilization_tolerance]} {
    set utilization_tolerance 0.01
}
verdict [expr {abs($start_utilization - $target_utilization) <= $utilization_tolerance}] start/utilization \
    [format "%.1f%% of the area left by SRAMs and halos" [expr {100 * $start_utilization}]]

# placed design
read_db $placed
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]

if {[setting DAMAGE 0]} {
    puts "DAMAGE: bank 0 turned MX, chain_out_valid moved, one scan link cut"
    foreach inst [$block getInsts] {
        if {[string match *u_bank0.* [$inst getName]] && [[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
            $inst setOrient MX
            $inst setPlacementStatus FIRM
        }
    }
    set pin [lindex [[$block findBTerm chain_out_valid] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set x0 [expr {[$box xMin] - 4800}]
    set x1 [expr {[$box xMax] - 4800}]
    set y0 [$box yMin]
    set y1 [$box yMax]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
    foreach inst [$block getInsts] {
        set scd [$inst findITerm SCD]
        if {$scd ne "NULL" && [$scd getNet] ne "NULL" && ![$inst isDoNotTouch]} {
            $scd disconnect
            break
        }
    }
    puts "DAMAGE: one list entry register moved to the west edge of the core"
    foreach inst [$block getInsts] {
        if {[string match {u_list.g_bank\[0\].u_bank.g_entry\[5\].value*} [string map {\\ ""} [$inst getName]]]} {
            $inst setLocation [expr {[$core xMin] + 4800}] [[$inst getBBox] yMin]
            break
        }
    }
    puts "DAMAGE: spare flop of cluster 1_1 clocked by clk"
    set victim [$block findInst spare_1_1_flop]
    $victim setDoNotTouch 0
    set clock_pin [$victim findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[$block findBTerm clk] getNet]
    puts "DAMAGE: spare cluster 0_0 removed"
    foreach inst [$block getInsts] {
        if {[string match spare_0_0_* [$inst getName]]} {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
        }
    }
}

set aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($aspect - $target_aspect) <= 0.02}] outline/aspect [format "core %.2f x %.2f um, %.3f : 1" [um [$core dx]] [um [$core dy]] $aspect]

# SRAMs: orientation, rows flush with the core edges, keep-outs
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
verdict [expr {[llength $srams] == 8}] macros/count "[llength $srams] SRAMs"
set keepouts {}
foreach inst $srams {
    set name [$inst getName]
    set box [$inst getBBox]
    regexp {u_bank(\d+)\.} $name -> bank
    set north [expr {$bank < 4}]
    set orient [expr {$north ? "R0" : "MX"}]
    set flush [expr {$north ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
    verdict [expr {[$inst getOrient] eq $orient && $flush}] macros/bank$bank \
        "[$inst getOrient] [expr {$north ? "north" : "south"}] row, flush with the core edge: [expr {$flush ? "yes" : "no"}]"
    set side [expr {round($halo_side * 1000)}]
    set pin_side [expr {round($halo_pin_side * 1000)}]
    if {$north} {
        lappend keepouts [list $name [expr {[$box xMin] - $side}] [expr {[$box yMin] - $pin_side}] [expr {[$box xMax] + $side}] [$box yMax]]
    } else {
        lappend keepouts [list $name [expr {[$box xMin] - $side}] [$box yMin] [expr {[$box xMax] + $side}] [expr {[$box yMax] + $pin_side}]]
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr intruders
            if {$intruders <= 5} {
                puts "      [$inst getName] inside the halo of $name"
            }
        }
    }
}
verdict [expr {$intruders == 0}] macros/halos "$intruders cells inside an SRAM halo"

# pins
set band_bottom 0
set band_top [$core yMax]
foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {$y0 == [$core yMin]} {
        set band_bottom [expr {max($band_bottom, $y1)}]
    } else {
        set band_top [expr {min($band_top, $y0)}]
    }
}
set wrong {}
set chain_mismatch {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        lappend wrong "$name has [llength $pins] pins"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    if {[string match chain_in_* $name]} {
        set edge [expr {[$box yMax] == [$die yMax]}]
        set partner [$block findBTerm [string map {chain_in_ chain_out_} $name]]
        set other [lindex [[lindex [$partner getBPins] 0] getBoxes] 0]
        if {[$box xMin] != [$other xMin] || [$box xMax] != [$other xMax] || [$box getTechLayer] ne [$other getTechLayer]} {
            lappend chain_mismatch $name
        }
    } elseif {[string match chain_out_* $name]} {
        set edge [expr {[$box yMin] == [$die yMin]}]
    } else {
        set edge [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $band_bottom && [$box yMax] <= $band_top}]
    }
    if {!$edge} {
        lappend wrong $name
    }
}
verdict [expr {![llength $wrong]}] pins/sides "[llength $wrong] pins off their edge [lrange $wrong 0 4]"
verdict [expr {![llength $chain_mismatch]}] pins/chain "[llength $chain_mismatch] chain pins not above their chain_out twin [lrange $chain_mismatch 0 4]"

# layers: nothing on TopMetal2, pins on Metal2 to TopMetal1
set top2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                incr top2
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ni {Metal2 Metal3 Metal4 Metal5 TopMetal1}} {
                incr top2
            }
        }
    }
}
verdict [expr {$top2 == 0}] layers/top "$top2 shapes above TopMetal1 or pins off Metal2 to TopMetal1"

# scan chains: from scan_in[i] through buffers and the flops' SCD to scan_out[i]
proc driven_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Everything that a net reaches through buffers: {SCD pins} {ports}.
proc reach {net} {
    set scd {}
    set ports {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set following {}
        foreach candidate $frontier {
            lappend ports {*}[$candidate getBTerms]
            foreach iterm [driven_loads $candidate] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend scd $iterm
                } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    set out [[$inst findITerm X] getNet]
                    if {$out ne "NULL"} {
                        lappend following $out
                    }
                }
            }
        }
        set frontier $following
    }
    return [list $scd $ports]
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
        incr scan_flops
    }
}
source $root/flow/scan.tcl
set synchronizer_names [lmap inst [synchronizer_flops] {$inst getName}]
set chained 0
set chains 0
set chained_flops [dict create]
for {set i 0} {$i < $target_chains} {incr i} {
    set bterm [$block findBTerm "scan_in\[$i\]"]
    set out [$block findBTerm "scan_out\[$i\]"]
    set net [$bterm getNet]
    set length 0
    set ends ""
    set reaches 0
    set branched 0
    while {$net ne "NULL" && $length <= $scan_flops} {
        lassign [reach $net] scd ports
        if {![llength $scd] && $out in $ports} {
            set reaches 1
        }
        if {[llength $scd] > 1} {
            set branched 1
        }
        if {[llength $scd] != 1} {
            break
        }
        incr length
        set ends [[[lindex $scd 0] getInst] getName]
        dict set chained_flops $ends $i
        set net [[[[lindex $scd 0] getInst] findITerm Q] getNet]
    }
    if {$branched} {
        puts "      chain $i branches after $ends"
    }
    set synchronizer [expr {$ends in $synchronizer_names}]
    verdict [expr {$length > 0 && $reaches && !$synchronizer}] scan/chain$i \
        "$length flops, ends on $ends, reaches scan_out\[$i\]: [expr {$reaches ? "yes" : "no"}]"
    incr chained $length
    if {$length > 0 && $reaches} {
        incr chains
    }
}
verdict [expr {$chained == $scan_flops && $chains == $target_chains}] scan/all "$chained of $scan_flops scan flops in $chains chains"

# spare cells
set spare_clusters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([^_]+_[^_]+)_(.+)$} [$inst getName] -> cluster kind]} {
        dict lappend spare_clusters $cluster [list $kind $inst]
    }
}
# The grid is counted on the floorplan's own SRAM rows, so a spoiled SRAM does not change it.
set start_core [$start_block getCoreArea]
set start_bottom [$start_core yMin]
set start_top [$start_core yMax]
foreach inst [$start_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] == [$start_core yMax]} {
        set start_top [expr {min($start_top, [$box yMin] - round($halo_pin_side * $scale))}]
    } else {
        set start_bottom [expr {max($start_bottom, [$box yMax] + round($halo_pin_side * $scale))}]
    }
}
set columns [expr {int(ceil([$start_core dx] / ($spare_pitch * $scale)))}]
if {$columns % 2} {
    incr columns
}
set rows [expr {int(ceil(($start_top - $start_bottom) / ($spare_pitch * $scale)))}]
set expected [expr {$columns * $rows + 2}]
set spares {}
set wrong_kinds {}
dict for {cluster members} $spare_clusters {
    set kinds {}
    foreach member $members {
        lassign $member kind inst
        lappend spares $inst
        if {[string match tie* $kind]} {
            set ok [expr {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}}]
        } else {
            set ok [expr {[dict exists $spare_kinds $kind] && [dict get $spare_kinds $kind] eq [[$inst getMaster] getName]}]
            lappend kinds $kind
        }
        if {!$ok} {
            lappend wrong_kinds [$inst getName]
        }
    }
    if {[lsort $kinds] ne [lsort [dict keys $spare_kinds]]} {
        lappend wrong_kinds $cluster
    }
}
verdict [expr {[dict size $spare_clusters] == $expected && ![llength $wrong_kinds]}] spares/count \
    "[llength $spares] cells in [dict size $spare_clusters] of $expected clusters, [llength $wrong_kinds] with other kinds [lrange $wrong_kinds 0 4]"

# Spares sit on a row site in the row's orientation, inside the core, clear of the halos, of the four rows of
# chain port cells at each end of the gap and of the two read register rows along each side of the band.
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set reserved [list \
    [list [$core xMin] [expr {[$core yMax] - 4 * $row_height}] [$core xMax] [$core yMax]] \
    [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + 4 * $row_height}]] \
    [list [$core xMin] [expr {$band_top - 2 * $row_height}] [$core xMax] $band_top] \
    [list [$core xMin] $band_bottom [$core xMax] [expr {$band_bottom + 2 * $row_height}]]]
foreach keepout $keepouts {
    lappend reserved [lrange $keepout 1 4]
}
set misplaced {}
foreach inst $spares {
    set box [$inst getBBox]
    set legal 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$box xMax] <= [$row_box xMax]
                && ([$box xMin] - [$row_box xMin]) % [[$row getSite] getWidth] == 0 && [$row getOrient] eq [$inst getOrient]} {
            set legal 1
        }
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        set legal 0
    }
    foreach area $reserved {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            set legal 0
        }
    }
    if {!$legal} {
        lappend misplaced [$inst getName]
    }
}
verdict [expr {![llength $misplaced]}] spares/place "[llength $misplaced] spare cells off a free row site [lrange $misplaced 0 4]"

# Every input is held by its cluster's tie cells and every output other than a tie's is open.
set loose {}
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            set ok [expr {$net ne "NULL"}]
            if {$ok} {
                set driver [$net getFirstOutput]
                set ok [expr {$driver ne "NULL" && [string match spare_*_tie* [[$driver getInst] getName]]
                    && [llength [$net getITerms]] <= $spare_tie_fanout + 1}]
            }
        } else {
            set ok [expr {[string match *_tie* [$inst getName]] || $net eq "NULL"}]
        }
        if {!$ok} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {![$inst isDoNotTouch]} {
        lappend loose "[$inst getName] (not do-not-touch)"
    }
}
verdict [expr {![llength $loose]}] spares/ties "[llength $loose] spare pins loose [lrange $loose 0 4]"

# Spare flops wait off the clock tree, with the clock pin on a tie-low cell of their own cluster.
set clocked {}
set spare_flops 0
foreach inst $spares {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    incr spare_flops
    regexp {^spare_(.+)_flop$} [$inst getName] -> cluster
    set net [$clock_pin getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match spare_${cluster}_tielow* [[$driver getInst] getName]]} {
        lappend clocked [$inst getName]
    }
}
verdict [expr {$spare_flops > 0 && ![llength $clocked]}] spares/clock \
    "$spare_flops spare flops, [llength $clocked] with a clock pin not tied low in their cluster [lrange $clocked 0 4]"

# reach
set centres {}
dict for {cluster members} $spare_clusters {
    set x0 [$core xMax]
    set y0 [$core yMax]
    set x1 [$core xMin]
    set y1 [$core yMin]
    foreach member $members {
        set box [[lindex $member 1] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    lappend centres [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}
set registers 0
set worst 0
set worst_register ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]} continue
    incr registers
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest inf
    foreach {cx cy} $centres {
        set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_register [$inst getName]
    }
}
verdict [expr {$worst <= round($spare_reach * [$block getDbUnitsPerMicron])}] spares/reach \
    [format "%d registers, farthest %.1f um from a spare cluster (limit %.1f um): %s" \
        $registers [um $worst] $spare_reach $worst_register]

set chained_spares {}
foreach inst $spares {
    if {[dict exists $chained_flops [$inst getName]]} {
        lappend chained_spares [$inst getName]
    }
}
verdict [expr {![llength $chained_spares]}] spares/chains "[llength $chained_spares] spare flops on the scan chains [lrange $chained_spares 0 4]"

# unit plan: every planned unit inside its fence, and every list entry's registers within the span
# The fences and their members are the ones that global placement saved in the database. A build without fences
# (UNIT_FENCES=0, the default) has none of these items, and the check says so.
set target_entry_span 700.0
if {[info exists unit_plan_fences]} {
    set plan $unit_plan_fences
} else {
    set plan {
        list_fence {u_list.*} {u_list.u_queue.*}
        interp_fence {u_interp.* u_list.u_queue.*} {}
        ingress_fence {u_map_writer.* u_coord_ingress.*} {*u_write_buffer*}
    }
}
set seeds {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isSequential] || [string match *_gate.* $name]} {
        lappend seeds $inst
    }
}
if {![llength [$block getRegions]]} {
    puts "NOTE  units                  no fences in this build (UNIT_FENCES=0): unit plan items not checked"
} else {
    foreach {fence patterns except} $plan {
        set group [$block findGroup $fence]
        if {$group eq "NULL" || [$group getRegion] eq "NULL" || [llength [[$group getRegion] getBoundaries]] != 1} {
            verdict 0 units/$fence "no fence with one box"
            continue
        }
        set box [lindex [[$group getRegion] getBoundaries] 0]
        set outside {}
        foreach inst [$group getInsts] {
            set cell [$inst getBBox]
            if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
                lappend outside [$inst getName]
            }
        }
        set strays {}
        foreach inst $seeds {
            set name [$inst getName]
            set member 0
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set member 1
                }
            }
            foreach pattern $except {
                if {[string match $pattern $name]} {
                    set member 0
                }
            }
            if {$member && [$inst getGroup] ne $group} {
                lappend strays $name
            }
        }
        verdict [expr {![llength $outside] && ![llength $strays]}] units/$fence [format \
            "%d cells, x %.1f to %.1f um, y %.1f to %.1f um; %d outside it, %d of its registers not in it %s" \
            [llength [$group getInsts]] [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]] \
            [llength $outside] [llength $strays] [lrange [concat $outside $strays] 0 2]]
    }

    set entries {}
    foreach inst $seeds {
        if {[regexp {^u_list\.g_bank\\?\[(\d)\\?\]\.u_bank\.g_entry\\?\[(\d+)\\?\]\.value} [$inst getName] -> bank entry]} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set key $bank.$entry
            if {![dict exists $entries $key]} {
                dict set entries $key [list $x $x]
            }
            lassign [dict get $entries $key] low high
            dict set entries $key [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
        }
    }
    set widest 0
    set widest_entry ""
    dict for {key span} $entries {
        set width [expr {[lindex $span 1] - [lindex $span 0]}]
        if {$width > $widest} {
            set widest $width
            set widest_entry $key
        }
    }
    verdict [expr {[dict size $entries] == 2 * 24 && [um $widest] <= $target_entry_span}] units/entries [format \
        "%d list entries, widest register span %.1f um (bank.entry %s), limit %.1f um" \
        [dict size $entries] [um $widest] $widest_entry $target_entry_span]
}

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
