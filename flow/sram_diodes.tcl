# Antenna diodes at the SRAMs, sourced by the global placement and clock tree stages of every level
#
# An SRAM input is a single gate of 0.20 um2, so every micrometre of 0.2 um wire on its net adds about 1 to the
# ratio of metal area to gate area, against the kit's limit of 200. The macro's own wire to the gate takes up to
# 41% of that limit, and check_antennas sees only the part that the SRAM's abstract gives on Metal2. A diode counts
# only from the lowest metal that joins it to the gate, so the diode has to be near the pin, where the router joins
# it on Metal2 before the net's long wires.
#
# Every SRAM input on a signal net gets an sg13g2_antennanp in the first row beyond the halo, at the pin's x, and
# every gate that an SRAM output drives gets one beside it. They are added after global placement, which would
# pull them toward the net's other pins, and the legalizer gives them the nearest free sites. The clock pin gets
# its diode in the clock tree stage, once its net is final, and only where the diode keeps the net within the
# fanout limit.

# The row of standard cells next to the halo on the pin side of an SRAM, as for its read registers
proc sram_pin_row {sram} {
    global halo_pin_side
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row_height [[lindex [$block getRows] 0] getBBox]
    set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
    set box [$sram getBBox]
    if {[bank_number $sram] < [llength [sram_insts]] / 2} {
        return [expr {[$core yMin] + (([$box yMin] - [dbu $halo_pin_side] - [$core yMin]) / $row_height - 1) * $row_height}]
    }
    return [expr {[$core yMin] + (([$box yMax] + [dbu $halo_pin_side] - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
}

proc sram_diode_name {sram pin {suffix ""}} {
    return "antenna_sram[bank_number $sram]_[string map {[ _ ] {}} $pin]$suffix"
}

# Places a diode on the net of an SRAM pin in the pin's row, at the pin's x.
proc add_sram_pin_diode {sram iterm} {
    set pin [$iterm getBBox]
    set diode [add_diode [$iterm getNet] [sram_diode_name $sram [[$iterm getMTerm] getName]]]
    set width [[$diode getMaster] getWidth]
    $diode setLocation [expr {([$pin xMin] + [$pin xMax] - $width) / 2}] [sram_pin_row $sram]
    $diode setPlacementStatus PLACED
    return $diode
}

# Diodes on every SRAM input of a signal net but the clock, and beside every gate that an SRAM output drives
proc add_sram_diodes {} {
    set inputs 0
    set loads 0
    foreach sram [sram_insts] {
        foreach iterm [$sram getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pin [[$iterm getMTerm] getName]
            set direction [[$iterm getMTerm] getIoType]
            if {$direction eq "INPUT"} {
                if {$pin eq "A_CLK"} continue
                add_sram_pin_diode $sram $iterm
                incr inputs
            } elseif {$direction eq "OUTPUT"} {
                set index 0
                foreach load [$net getITerms] {
                    if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                    set box [[$load getInst] getBBox]
                    set diode [add_diode $net [sram_diode_name $sram $pin "_load$index"]]
                    $diode setLocation [$box xMax] [$box yMin]
                    $diode setPlacementStatus PLACED
                    incr index
                    incr loads
                }
            } else {
                error "[$sram getName]/$pin: unexpected direction $direction on a signal net"
            }
        }
    }
    puts "SRAM diodes: $inputs on inputs, $loads beside the gates of SRAM outputs"
}

# A diode on each SRAM clock net whose loads stay within the fanout limit with it
proc add_sram_clock_diodes {fanout_limit} {
    set added 0
    foreach sram [sram_insts] {
        set iterm [$sram findITerm A_CLK]
        set net [$iterm getNet]
        set count 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                incr count
            }
        }
        if {$count >= $fanout_limit} {
            puts "bank [bank_number $sram]: no diode on the SRAM clock net [$net getName], which has $count loads"
            continue
        }
        add_sram_pin_diode $sram $iterm
        incr added
    }
    puts "SRAM clock diodes: $added of [llength [sram_insts]]"
}
