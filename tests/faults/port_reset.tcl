# deliberate test bug: the register behind chain_in_ready gets its reset pin on the reset tree in the placed
# database, which check_port_resets must catch
#
#   openroad -no_init -exit tests/faults/port_reset.tcl   (env PLACED, default build/pkd/5_place.odb)

set placed [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "build/pkd/5_place.odb"}]
read_db $placed
set block [ord::get_db_block]

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# back from the port through buffers to its register
set inst [driver [[$block findBTerm chain_in_ready] getNet]]
while {$inst ne "" && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
    set inst [driver [[$inst findITerm A] getNet]]
}
if {$inst eq "" || [$inst findITerm RESET_B] eq "NULL"} {
    error "no register with a reset pin drives chain_in_ready"
}
set victim [$inst findITerm RESET_B]

# a reset pin that the reset tree drives, not a tie cell
foreach other [$block getInsts] {
    set pin [$other findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set source [driver [$pin getNet]]
    if {$source eq "" || [string match sg13g2_tie* [[$source getMaster] getName]]} continue
    $victim disconnect
    $victim connect [$pin getNet]
    puts "FAULT [$inst getName]/RESET_B now on [[$pin getNet] getName]"
    write_db $placed
    exit
}
error "no register reset on the reset tree"
