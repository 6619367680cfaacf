# Legalization of the grade's fenced cells, for the stages that repair after the tree
#
# The resizer keeps a cell's east edge where the cell is flipped (R180, MY), so a fence member at the fence's west
# edge that it sizes up reaches out of the fence. The detailed placer does not bring such a member back: at global
# route it failed on a list flop with DPL-0017 after sizing up sg13g2_nor2_1 _34294_ at the west edge to
# sg13g2_nor2_2 one site outside. So before each legalization every member that reaches out of its fence is moved
# back inside by its overhang, and the placer then settles it among its neighbours.

proc fence_edges {} {
    set moved 0
    foreach region [[ord::get_db_block] getRegions] {
        set box [lindex [$region getBoundaries] 0]
        if {$box eq ""} continue
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                if {[$inst isFixed]} continue
                set bbox [$inst getBBox]
                set dx 0
                set dy 0
                if {[$bbox xMin] < [$box xMin]} {
                    set dx [expr {[$box xMin] - [$bbox xMin]}]
                } elseif {[$bbox xMax] > [$box xMax]} {
                    set dx [expr {[$box xMax] - [$bbox xMax]}]
                }
                if {[$bbox yMin] < [$box yMin]} {
                    set dy [expr {[$box yMin] - [$bbox yMin]}]
                } elseif {[$bbox yMax] > [$box yMax]} {
                    set dy [expr {[$box yMax] - [$bbox yMax]}]
                }
                if {$dx != 0 || $dy != 0} {
                    lassign [$inst getLocation] x y
                    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
                    incr moved
                }
            }
        }
    }
    return $moved
}

# join_groups gives a cell to a fence when all its loads are members, and the tree's root buffers qualify once the
# buffers that they drive stand in the fence. At repair the clock port buffer and the six latency buffers that the
# tree builder had spread from the clk pin towards the fence joined it that way, and the detailed placer piled them
# at the fence's west edge, 855 um from the pin. So a member that drives a clock net and stands outside the fence
# leaves the group, and stays where the tree builder put it.
proc release_clock_cells {} {
    set released 0
    foreach region [[ord::get_db_block] getRegions] {
        set box [lindex [$region getBoundaries] 0]
        if {$box eq ""} continue
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                set bbox [$inst getBBox]
                if {[$bbox xMin] >= [$box xMin] && [$bbox xMax] <= [$box xMax]
                    && [$bbox yMin] >= [$box yMin] && [$bbox yMax] <= [$box yMax]} continue
                set clock 0
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                        set clock 1
                    }
                }
                if {$clock} {
                    $group removeInst $inst
                    $region removeInst $inst
                    incr released
                }
            }
        }
    }
    return $released
}

# Every detailed_placement of the stage that sources this file first lets the tree's cells out of the fences and
# brings the other members inside.
if {![llength [info commands ::f140_detailed_placement]]} {
    rename detailed_placement ::f140_detailed_placement
    proc detailed_placement {args} {
        puts "clock tree cells outside a fence taken out of its group: [release_clock_cells]"
        puts "fence members moved back inside their fence: [fence_edges]"
        ::f140_detailed_placement {*}$args
    }
}
