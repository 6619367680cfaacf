# Floorplan of pkd: scan flops, outline, SRAM rows and pins
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_views
read_verilog $build/synth.v
link_design pkd
read_sdc $sdc_file
check_constraints
set block [ord::get_db_block]
set report [open $build/floorplan.rpt w]

proc note {text} {
    global report
    puts $text
    puts $report $text
}

proc count_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            incr count
        }
    }
    return $count
}

# synthesis buffers
# ABC's buffers are sized for a guessed load; the resizer rebuffers from placed wires later.
note [format "cells after synthesis: %d" [count_cells]]
remove_buffers
note [format "cells without buffers: %d" [count_cells]]

# scan flops
# Swapped before sizing, so the outline counts the area that placement starts with.
note [format "scan flops: %d" [swap_scan_flops]]

# Every tie net is split into one tie cell per load at the floorplan, and every flop without a reset has a
# tied RESET_B, so the ties to come are counted now.
set ties 0
set tie_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni {sg13g2_tielo sg13g2_tiehi}} continue
    set loads 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        }
    }
    incr ties $loads
    set tie_area [expr {$tie_area + ($loads - 1) * [um [$master getWidth]] * [um [$master getHeight]]}]
}
set cells [expr {[cell_area] + $tie_area}]
note [format "tie cells after splitting: %d" $ties]
note [format "cell area at the start of placement: %.0f um2" $cells]

# outline
# Core = SRAMs with their halos + cells / utilization, at the aspect ratio. The halo on the core-edge side of
# each SRAM lies outside the core and is not counted.
set srams [sram_insts]
set master [[lindex $srams 0] getMaster]
set sram_width [um [$master getWidth]]
set sram_height [um [$master getHeight]]
set per_row [expr {[llength $srams] / 2}]
set keepout_width [expr {$sram_width + 2 * $halo_side}]
set keepout_height [expr {$sram_height + $halo_pin_side}]
set keepout [expr {[llength $srams] * $keepout_width * $keepout_height}]
set core_area [expr {$keepout + $cells / $utilization}]
set width [expr {sqrt($core_area * $aspect_ratio)}]
set height [expr {$core_area / $width}]
note [format "keep-out of %d SRAMs with halos: %.0f um2" [llength $srams] $keepout]
note [format "core by the rule: %.1f x %.1f um (%.0f um2)" $width $height $core_area]

# The chain gap stays open only if the SRAM row fits the width.
set row_open [expr {$per_row * $keepout_width + $chain_gap}]
set row_closed [expr {$per_row * $keepout_width}]
note [format "SRAM row: %.1f um with the chain gap, %.1f um without" $row_open $row_closed]
if {$width >= $row_open} {
    set gap $chain_gap
} elseif {$width >= $row_closed} {
    set gap 0.0
    note "the row does not fit with the gap: gap closed, the chain crosses the SRAM rows on TopMetal1"
} else {
    set gap 0.0
    set width $row_closed
    set height [expr {$core_area / $width}]
    note "the row does not fit even without the gap: gap closed, core widened to the row at the same area"
}
set site_width 0.48
set row_height 3.78

# The outline was fixed at RTL freeze (1,845.60 x 1,160.46 um of die), so the core keeps that size, and the rule only
# reports what this netlist would ask for.
set core_size {1830.24 1145.34}
note [format "core by the rule for this netlist: %.2f x %.2f um, kept at %.2f x %.2f um" \
    [expr {ceil($width / $site_width) * $site_width}] [expr {ceil($height / $row_height) * $row_height}] {*}$core_size]
lassign $core_size width height
set die_width [expr {$width + 2 * $core_margin_x}]
set die_height [expr {$height + 2 * $core_margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $width}] [expr {$core_margin_y + $height}]]
set left_over [expr {$width * $height - $keepout}]
note [format "core: %.2f x %.2f um, aspect %.3f, die %.2f x %.2f um" $width $height [expr {$width / $height}] $die_width $die_height]
note [format "chain gap: %.1f um" $gap]
note [format "starting utilization of the area left by SRAMs and halos: %.1f%%" [expr {100.0 * $cells / $left_over}]]

# tracks
# Upright layers on the 0.48 um site grid and flat ones on 0.42 um, so tracks meet the cells' pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# tie cells
# One tie per load, placed beside it, instead of one tie net across the macro.
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tiehi/L_HI]

# SRAM rows
# Banks 0 to 3 sit flush with the north core edge in R0, banks 4 to 7 flush with the south edge in MX.
# The LEF has every signal pin on the bottom edge, so both rows face their pins to the central band.
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_top [um [$core yMax]]
set core_bottom [um [$core yMin]]
set row_width [expr {$gap > 0 ? $row_open : $row_closed}]
set row_start [expr {$core_x + ($width - $row_width) / 2 + $halo_side}]
set row_start [expr {$core_x + round(($row_start - $core_x) / $site_width) * $site_width}]
set ordered [lsort -command {apply {{a b} {expr {[bank_number $a] - [bank_number $b]}}}} $srams]
foreach inst $ordered {
    set bank [bank_number $inst]
    set column [expr {$bank % $per_row}]
    set x [expr {$row_start + $column * $keepout_width + ($column >= $per_row / 2 ? $gap : 0)}]
    if {$bank < $per_row} {
        $inst setOrient R0
        $inst setLocation [dbu $x] [dbu [expr {$core_top - $sram_height}]]
    } else {
        $inst setOrient MX
        $inst setLocation [dbu $x] [dbu $core_bottom]
    }
    $inst setPlacementStatus FIRM
    note [format "bank %d: %s at (%.2f, %.2f) %s" $bank [$inst getName] [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]] [$inst getOrient]]
}
check_macros

# Rows stop at the halos: 10 um on the sides, 20 um on the pin side that faces the band.
cut_rows -halo_width_x $halo_side -halo_width_y $halo_pin_side

# pins
# The band spans the west edge between the two SRAM rows' halos. The clock enters at its middle, the map
# write port above it, the reset, coordinate stream and test ports below.
set band_bottom [expr {$core_bottom + $sram_height + $halo_pin_side}]
set band_top [expr {$core_top - $sram_height - $halo_pin_side}]
set middle [expr {($band_bottom + $band_top) / 2}]
set above [list map_valid map_ready]
for {set i 0} {$i < 12} {incr i} { lappend above "map_addr\[$i\]" }
for {set i 0} {$i < 32} {incr i} { lappend above "map_data\[$i\]" }
set below [list rst_n coord_valid coord_ready]
for {set i 0} {$i < 16} {incr i} { lappend below "coord_data\[$i\]" }
lappend below scan_en test_mode
for {set i 0} {$i < 8} {incr i} { lappend below "scan_in\[$i\]" "scan_out\[$i\]" }
set track 0.42
set steps [expr {max([llength $above], [llength $below]) + 1}]
set pitch [expr {floor(($band_top - $middle - 10.0) / $steps / $track) * $track}]
set middle [expr {round($middle / $track) * $track}]
note [format "west pins: %d, pitch %.2f um, clock at y = %.2f um" [expr {[llength $above] + [llength $below] + 1}] $pitch $middle]
set west_size [list $pin_length $pin_width]
place_pin -pin_name clk -layer $west_pin_layer -location [list 0 $middle] -pin_size $west_size -force_to_die_boundary
set step 1
foreach name $above {
    place_pin -pin_name $name -layer $west_pin_layer -location [list 0 [expr {$middle + $step * $pitch}]] \
        -pin_size $west_size -force_to_die_boundary
    incr step
}
set step 1
foreach name $below {
    place_pin -pin_name $name -layer $west_pin_layer -location [list 0 [expr {$middle - $step * $pitch}]] \
        -pin_size $west_size -force_to_die_boundary
    incr step
}

# Chain in on the north edge and chain out on the south edge share order, x, layer and width, so one copy's
# outputs meet the next copy's inputs. They sit over the chain gap, centred on the core.
set chain_fields {valid ready last}
for {set i 0} {$i < 4} {incr i} { lappend chain_fields "frame\[$i\]" }
for {set i 0} {$i < 48} {incr i} { lappend chain_fields "data\[$i\]" }
# With the gap closed they go on TopMetal1, the one free upright layer over the SRAMs, at two tracks.
if {$gap > 0} {
    set chain_layer $chain_pin_layer
    set chain_pitch $chain_pin_pitch
    set chain_size [list $pin_width $pin_length]
} else {
    set chain_layer TopMetal1
    set chain_pitch 4.56
    set chain_size {1.64 3.28}
}
set centre [expr {$core_x + $width / 2}]
set chain_start [expr {round(($centre - ([llength $chain_fields] - 1) * $chain_pitch / 2) / 0.48) * 0.48}]
set index 0
foreach field $chain_fields {
    set x [expr {$chain_start + $index * $chain_pitch}]
    place_pin -pin_name "chain_in_$field" -layer $chain_layer -location [list $x $die_height] -pin_size $chain_size -force_to_die_boundary
    place_pin -pin_name "chain_out_$field" -layer $chain_layer -location [list $x 0] -pin_size $chain_size -force_to_die_boundary
    incr index
}
note [format "chain pins: %d per edge on %s, x %.2f to %.2f um" $index $chain_layer $chain_start [expr {$chain_start + ($index - 1) * $chain_pitch}]]

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no pin"
    }
}

check_constraints 1
close $report
save_stage 2_floorplan
