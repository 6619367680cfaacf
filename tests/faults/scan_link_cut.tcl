# deliberate test bug: one scan link is cut in the placed database, which check_floorplan must catch
#
#   openroad -no_init -exit tests/faults/scan_link_cut.tcl   (env PLACED, default build/pkd/5_place.odb)

set placed [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "build/pkd/5_place.odb"}]
read_db $placed

# The hundredth scan flop keeps clear of the chain ends.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL" || [incr count] < 100} continue
    puts "FAULT [$inst getName]/SCD left open, was on [[$scan_in getNet] getName]"
    $scan_in disconnect
    write_db $placed
    exit
}
error "fewer than 100 connected scan flops"
