# Spare cells for metal-only fixes, fixed in clusters before global placement

set db [ord::get_db]

# band and chain gaps
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach sram [sram_insts] {
    set box [$sram getBBox]
    if {[bank_number $sram] < [llength [sram_insts]] / 2} {
        set band_top [expr {min($band_top, [$box yMin] - [dbu $halo_pin_side])}]
    } else {
        set band_bottom [expr {max($band_bottom, [$box yMax] + [dbu $halo_pin_side])}]
    }
}
set north_ports [$core yMax]
set south_ports [$core yMin]
foreach buffer $chain_buffers {
    set box [$buffer getBBox]
    if {[$box yMin] > $band_top} {
        set north_ports [expr {min($north_ports, [$box yMin])}]
    } else {
        set south_ports [expr {max($south_ports, [$box yMax])}]
    }
}

# grid
# An even number of columns keeps every column off the middle of the core, where the chain nets cross the band.
set columns [expr {int(ceil(double([$core dx]) / [dbu $spare_pitch]))}]
if {$columns % 2} {
    incr columns
}
set rows [expr {int(ceil(double($band_top - $band_bottom) / [dbu $spare_pitch]))}]
set column_pitch [expr {double([$core dx]) / $columns}]
set row_pitch [expr {double($band_top - $band_bottom) / $rows}]
set reach [expr {($column_pitch + $row_pitch) / 2}]
puts [format "spare grid: %d x %d clusters, %.1f x %.1f um, worst distance in the band %.1f um" \
    $columns $rows [um $column_pitch] [um $row_pitch] [um $reach]]
if {[um $reach] > $spare_reach} {
    error [format "spare grid leaves %.1f um to the nearest cluster, over %.1f um" [um $reach] $spare_reach]
}

# The chain registers fill the two gaps between the SRAM rows, beyond the band, so each gap gets a cluster of
# its own halfway between the band and the chain port cells.
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set clusters {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        lappend clusters "${column}_$row" \
            [expr {round([$core xMin] + ($column + 0.5) * $column_pitch)}] \
            [expr {round($band_bottom + ($row + 0.5) * $row_pitch)}]
    }
}
lappend clusters gap_north $centre [expr {($band_top + $north_ports) / 2}]
lappend clusters gap_south $centre [expr {($south_ports + $band_bottom) / 2}]

proc place_spare_row {cells x y} {
    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    set x [expr {$x - $width / 2}]
    foreach inst $cells {
        place_in_row $inst $x $y FIRM
        incr x [[$inst getMaster] getWidth]
    }
}

# clusters
# NOR2 inputs are tied high and every other input low, so that the series transistors of each gate are off.
set spares {}
set spare_flops {}
foreach {name x y} $clusters {
    set gates {}
    set flops {}
    set tied {low {} high {}}
    foreach {kind master} $spare_kinds {
        set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${name}_$kind"]
        # Every pin of the flop is tied, its clock low and its reset inactive, so it stays off the tree, the
        # chains and the reset and scan enable nets until an ECO joins it to them (doc/integration.rst, ECOs).
        if {[$inst findITerm SCD] ne "NULL"} {
            dict lappend tied low [$inst findITerm CLK] [$inst findITerm D] [$inst findITerm SCD] [$inst findITerm SCE]
            dict lappend tied high [$inst findITerm RESET_B]
            lappend flops $inst
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                dict lappend tied [expr {$kind eq "nor2" ? "high" : "low"}] $iterm
            }
        }
        lappend gates $inst
    }

    # tie cells, none over the kit's fanout limit
    set ties {}
    foreach {value master pin} {low sg13g2_tielo L_LO high sg13g2_tiehi L_HI} {
        set loads [dict get $tied $value]
        for {set first 0} {$first < [llength $loads]} {incr first $spare_tie_fanout} {
            set index [expr {$first / $spare_tie_fanout}]
            set tie [odb::dbInst_create $block [$db findMaster $master] "spare_${name}_tie$value$index"]
            set net [odb::dbNet_create $block "spare_${name}_$value$index"]
            [$tie findITerm $pin] connect $net
            foreach iterm [lrange $loads $first [expr {$first + $spare_tie_fanout - 1}]] {
                $iterm connect $net
            }
            lappend ties $tie
        }
    }

    # two rows on either side of the cluster centre
    set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
    place_spare_row [concat $flops $ties] $x [expr {$y - $row_height}]
    place_spare_row $gates $x $y
    lappend spares {*}$gates {*}$ties {*}$flops
    lappend spare_flops {*}$flops
}
connect_supplies

# Every spare is kept from the resizer, which would remove a cell without loads.
foreach inst $spares {
    $inst setDoNotTouch 1
}
puts "spare cells: [llength $spares] in [expr {[llength $clusters] / 3}] clusters, [llength $spare_flops] flops"
