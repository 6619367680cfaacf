# deliberate test bug: bank 0's SRAM is turned MX in the placed database, which check_floorplan must catch
#
#   openroad -no_init -exit tests/faults/sram_mirrored.tcl   (env PLACED, default build/pkd/5_place.odb)

set placed [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "build/pkd/5_place.odb"}]
read_db $placed

set turned 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_bank0.* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setPlacementStatus FIRM
        puts "FAULT [$inst getName] turned MX"
        incr turned
    }
}
if {$turned != 1} {
    error "$turned SRAMs of bank 0 found, 1 expected"
}
write_db $placed
