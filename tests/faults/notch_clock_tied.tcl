# deliberate test bug: the notch register of pkd_eco1 keeps its clock pin on its cluster's tie-low net, as if the
# ECO had left it there, which the revision's scan check must catch
#
#   openroad -no_init -exit tests/faults/notch_clock_tied.tcl   (env ROUTED, default build/pkd_eco1/final.odb)

set routed [expr {[info exists ::env(ROUTED)] ? $::env(ROUTED) : "build/pkd_eco1/final.odb"}]
read_db $routed
set block [ord::get_db_block]

# the spare flop that drives the notch net
set notch [$block findNet eco_notch]
if {$notch eq "NULL"} {
    error "no notch net in $routed"
}
set flop [[$notch getFirstOutput] getInst]
if {![regexp {^spare_(.+)_flop$} [$flop getName] -> cluster]} {
    error "the notch net is driven by [$flop getName], not a spare flop"
}
set tie [$block findNet "spare_${cluster}_low0"]
if {$tie eq "NULL"} {
    error "cluster $cluster has no tie-low net"
}
set clock [$flop findITerm CLK]
puts "DAMAGE: [$flop getName]/CLK moved from [[$clock getNet] getName] to [$tie getName]"
# The ECO leaves its spares dont-touch, which also stops a change of their pins.
$flop setDoNotTouch 0
$clock disconnect
$clock connect $tie
$flop setDoNotTouch 1
write_db $routed
