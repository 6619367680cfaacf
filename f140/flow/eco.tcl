# ECO round of the grade: release 1.3's round, with the tree's cells kept out of the list fence and the fence members
# brought back inside it before the legalization of the new and resized cells (legalize.tcl)
source [file join [file dirname [info script]] legalize.tcl]
# The second round's setup repair stops in the resizer on a buffer that the first round added (RSZ-0074, "Failed to
# build tree from global routes ... found route to 1 pins, expected 4", at grid (925200, 104400) in three builds of
# the grade, with and without its buffering move), so the grade's second round leaves setup as the first round
# left it and repairs only the electrical misses and hold. In place of the resizer's setup repair, every
# sg13g2_buf_1 and sg13g2_buf_2 on a path within the round's setup margin at the slow corner, on the first round's
# extraction, is made sg13g2_buf_4, unless it is kept from the resizer. The list loop runs through placement
# buffers that drive a broadcast: with the SRAM diodes the first round left it at -0.024 ns through an sg13g2_buf_1
# driving eight loads of insert_data[34], and sizing the 24 buffers on the 36 paths within 0.15 ns gave +0.139 ns
# on the same wires before they were routed again.
proc size_path_buffers {margin} {
    set sized [dict create]
    set paths [find_timing_paths -corner slow -path_delay max -slack_max $margin -group_path_count 1000 \
        -endpoint_path_count 1]
    foreach path_end $paths {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} continue
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2} || [$inst isDoNotTouch]} continue
            $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
            dict set sized [$inst getName] 1
        }
    }
    puts "ECO: [dict size $sized] buffers on [llength $paths] paths within $margin ns made sg13g2_buf_4"
}
if {$::env(ECO_TO) eq "12_eco"} {
    rename repair_timing repair_timing_of_the_resizer
    proc repair_timing {args} {
        if {"-setup" in $args} {
            puts "ECO: the resizer's setup repair left out in the grade's second round"
            size_path_buffers $::eco_setup_margin
            return
        }
        repair_timing_of_the_resizer {*}$args
    }
}
# repair_design splits a net over its fanout limit with sg13g2_buf_1, chosen without the wire that the timer cannot
# see on a routed database. An antenna diode of the global route can put a net of the list loop's broadcasts at 9
# loads, and two such splits in series cost the loop 1.1 ns once rerouted (-1.053 ns at slow). The round's own
# buffers are therefore made sg13g2_buf_4 at least.
rename repair_design repair_design_of_the_resizer
proc repair_design {args} {
    repair_design_of_the_resizer {*}$args
    set sized 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::masters [$inst getName]] || ![regexp {^(fanout|wire)[0-9]+$} [$inst getName]]} continue
        if {[[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2}} continue
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
        incr sized
    }
    puts "ECO: $sized of the round's own buffers made sg13g2_buf_4"
}
source [file join [file dirname [info script]] .. .. flow eco.tcl]
