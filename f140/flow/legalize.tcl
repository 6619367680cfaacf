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

# Every detailed_placement of the stage that sources this file first brings the fence members inside.
if {![llength [info commands ::f140_detailed_placement]]} {
    rename detailed_placement ::f140_detailed_placement
    proc detailed_placement {args} {
        puts "fence members moved back inside their fence: [fence_edges]"
        ::f140_detailed_placement {*}$args
    }
}
