# Global placement of pkd_f140 and scan stitching by location, with the list as one block on the chain column
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. .. flow scan.tcl]
load_stage 3_pdn
set_dont_use $dont_use
set_routing_layers -signal [signal_layer_range]
set_global_routing_layer_adjustment [signal_layer_range] 0.3

# port buffers
# Every port switches through a buffer of the macro's own, placed at its pin.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]

# chain port cells
# Every chain pin gets the same cell at the same place below it, so every hop sees one edge: an sg13g2_buf_4,
# the drive that the constraints assume, on each output, and an sg13g2_buf_2 with an antenna diode on each
# input. Each takes 3.84 um, four pin pitches, so they fill four rows under the pins in turn.
set slot_offset [dbu 1.44]
set chain_buffers {}
foreach edge {north south} {
    set pins {}
    foreach bterm [$block getBTerms] {
        set box [$bterm getBBox]
        if {![string match chain_* [$bterm getName]]} continue
        if {($edge eq "north") != ([$box yMax] == [[$block getDieArea] yMax])} continue
        lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $bterm]
    }
    set index 0
    foreach pin [lsort -integer -index 0 $pins] {
        lassign $pin x bterm
        set net [$bterm getNet]
        set row [expr {$index % 4}]
        set y [expr {$edge eq "north" ? [$core yMax] - ($row + 1) * $row_height : [$core yMin] + $row * $row_height}]
        set x [expr {$x - $slot_offset}]
        if {[$bterm getIoType] eq "OUTPUT"} {
            set buffer [[$net getFirstOutput] getInst]
            $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
        } else {
            set loads [$net getITerms]
            if {[llength $loads] != 1} {
                error "[$bterm getName] has [llength $loads] loads after buffer_ports"
            }
            set buffer [[lindex $loads 0] getInst]
            $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_2]
            set diode [add_diode $net "antenna_[string map {[ _ ] {}} [$bterm getName]]"]
            place_in_row $diode [expr {$x + [[$buffer getMaster] getWidth]}] $y FIRM
        }
        place_in_row $buffer $x $y FIRM
        lappend chain_buffers $buffer
        incr index
    }
    puts "chain port cells: $index on the $edge edge"
}

# SRAM read registers
# Each bank's read register sits just beyond the halo from its SRAM's A_DOUT pin, even bits in the first row and
# odd bits in the second, so the SRAM drives about 25 um of wire instead of reaching toward the crossbar.
set read_registers {}
foreach sram [sram_insts] {
    set box [$sram getBBox]
    if {[bank_number $sram] < [llength [sram_insts]] / 2} {
        set first [expr {[$core yMin] + (([$box yMin] - [dbu $halo_pin_side] - [$core yMin]) / $row_height - 1) * $row_height}]
        set step [expr {-$row_height}]
    } else {
        set first [expr {[$core yMin] + (([$box yMax] + [dbu $halo_pin_side] - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
        set step $row_height
    }
    foreach iterm [$sram getITerms] {
        if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
        set registers {}
        foreach load [[$iterm getNet] getITerms] {
            if {[[[$load getInst] getMaster] isSequential] && ![[[$load getInst] getMaster] isBlock]} {
                lappend registers [$load getInst]
            }
        }
        if {[llength $registers] != 1} {
            error "[$sram getName]/A_DOUT\[$bit\] reaches [llength $registers] registers"
        }
        set register [lindex $registers 0]
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax] - [[$register getMaster] getWidth]) / 2}]
        place_in_row $register $x [expr {$first + ($bit % 2) * $step}] FIRM
        lappend read_registers $register
    }
}
puts "SRAM read registers placed: [llength $read_registers]"
connect_supplies

# A cell that is kept from the resizer is also kept from global_connect, so it is marked once connected.
foreach buffer $chain_buffers {
    $buffer setDoNotTouch 1
}

# spare cells
source [file join [file dirname [info script]] .. .. flow spares.tcl]

# list block
source [file join [file dirname [info script]] list_plan.tcl]

# placement
global_placement -density $place_density -timing_driven -routability_driven
foreach register $read_registers {
    $register setPlacementStatus PLACED
}

# scan chains
stitch_scan_chains

# input diodes
# Every input pin gets an antenna diode beside its first gate, since the chip's antenna check cannot see the
# gate area inside the macro. The chain pins have theirs already, and clk gets its own with the port buffer
# of the clock tree stage.
set diodes 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name eq "clk" || [string match chain_* $name]} continue
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] > 1} {
        error "$name has [llength $loads] loads after the port buffers"
    }
    set diode [add_diode [$bterm getNet] "antenna_[string map {[ _ ] {}} $name]"]
    if {[llength $loads]} {
        set box [[[lindex $loads 0] getInst] getBBox]
        $diode setLocation [$box xMax] [$box yMin]
    } else {
        $diode setLocation [$core xMin] [[$bterm getBBox] yMin]
    }
    $diode setPlacementStatus PLACED
    incr diodes
}
puts "input diodes: $diodes"

# SRAM diodes
# flow/sram_diodes.tcl: a diode at every SRAM input but the clock, and beside every gate of an SRAM output.
add_sram_diodes
connect_supplies
check_constraints
check_macros
save_stage 4_global_place
