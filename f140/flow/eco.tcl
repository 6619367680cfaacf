# ECO round of the grade: release 1.3's round, with the tree's cells kept out of the list fence and the fence members
# brought back inside it before the legalization of the new and resized cells (legalize.tcl)
source [file join [file dirname [info script]] legalize.tcl]
# The second round's setup repair stops in the resizer on a buffer that the first round added (RSZ-0074, "Failed to
# build tree from global routes ... found route to 1 pins, expected 4", at grid (925200, 104400) in three builds of
# the grade, with and without its buffering move), so the grade's second round leaves setup as the first round
# left it and repairs only the electrical misses and hold. The first round must therefore meet setup on its own
# extraction, which the second round's report shows before and after.
if {$::env(ECO_TO) eq "12_eco"} {
    rename repair_timing repair_timing_of_the_resizer
    proc repair_timing {args} {
        if {"-setup" in $args} {
            puts "ECO: setup repair left out in the grade's second round"
            return
        }
        repair_timing_of_the_resizer {*}$args
    }
}
source [file join [file dirname [info script]] .. .. flow eco.tcl]
