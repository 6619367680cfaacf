# The list's extent and its longest nets, for the grade's before-and-after table
#
#   DB=build/pkd_f140/5_place.odb openroad -no_init -exit scripts/list_nets.tcl
#
# Prints the bounding box of the list's named cells (the registers and clock gates of both banks and the list
# control, without the result queue), the longest entry enable and the longest broadcast, each as the half
# perimeter of the pins of its net and of the buffers behind it, and the span of each entry's registers.
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_db $::env(DB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

proc in_list {inst} {
    set name [$inst getName]
    return [expr {[string match u_list.* $name] && ![string match u_list.u_queue.* $name]}]
}

# bounding box of the named list cells
set box {}
set count 0
foreach inst [$block getInsts] {
    if {![in_list $inst]} continue
    set cell [$inst getBBox]
    if {![llength $box]} {
        set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
            [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
    }
    incr count
}
if {!$count} {
    error "no list cells in $::env(DB)"
}
lassign $box x0 y0 x1 y1
puts [format "list box: %d named cells, x %.1f to %.1f um, y %.1f to %.1f um (%.0f x %.0f um)" $count \
    [expr {$x0 / $scale}] [expr {$x1 / $scale}] [expr {$y0 / $scale}] [expr {$y1 / $scale}] \
    [expr {($x1 - $x0) / $scale}] [expr {($y1 - $y0) / $scale}]]

# The loads that a net reaches through buffers, and the pins of every net on the way.
proc reach {net} {
    set loads {}
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                lassign [$iterm getAvgXY] found x y
                if {$found} {
                    lappend pins [list $x $y]
                }
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    set output [$inst findITerm X]
                    if {[$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                } else {
                    lappend loads $inst
                }
            }
        }
        set nets $next
    }
    return [list $loads $pins]
}

proc span {pins} {
    set xs [lmap pin $pins {lindex $pin 0}]
    set ys [lmap pin $pins {lindex $pin 1}]
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

# Enables are the nets at the GATE pins of the list's clock gates. Broadcasts are the outputs of the list's
# registers, and of the queue head's and the chain-in slice's that feed it, that reach 16 loads or more through
# their buffers.
set enables {}
set broadcasts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isSequential] && ([string match u_list.u_queue.head_* $name] || [string match u_chain_in.up_* $name])} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            lassign [reach [$iterm getNet]] loads pins
            if {[llength $loads] >= 16} {
                lappend broadcasts [list [expr {[span $pins] / $scale}] [[$iterm getNet] getName] [llength $loads]]
            }
        }
    }
    if {![in_list $inst]} continue
    if {[string match sg13g2_slgcp_* [$master getName]]} {
        set net [[$inst findITerm GATE] getNet]
        lassign [reach $net] loads pins
        lappend enables [list [expr {[span $pins] / $scale}] [$net getName]]
    } elseif {[$master isSequential]} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            lassign [reach [$iterm getNet]] loads pins
            if {[llength $loads] >= 16} {
                lappend broadcasts [list [expr {[span $pins] / $scale}] [[$iterm getNet] getName] [llength $loads]]
            }
        }
    }
}
foreach {kind items} [list enable $enables broadcast $broadcasts] {
    if {![llength $items]} {
        error "no list $kind nets found"
    }
    set items [lsort -real -decreasing -index 0 $items]
    set total 0.0
    foreach item $items {
        set total [expr {$total + [lindex $item 0]}]
    }
    puts [format "%s: %d nets, longest %.1f um (%s), mean %.1f um" $kind [llength $items] [lindex $items 0 0] \
        [lindex $items 0 1] [expr {$total / [llength $items]}]]
}

# entries: the span of each entry's registers
set entries {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_list\.g_bank\[(\d)\]\.u_bank\.g_entry\[(\d+)\]\.value} $name -> bank index]} continue
    lassign [$inst getLocation] x y
    dict lappend entries $bank.$index [list $x $y]
}
if {![dict size $entries]} {
    error "no list entry registers found"
}
set widest 0
set total 0.0
dict for {entry points} $entries {
    set width [expr {[span $points] / $scale}]
    set total [expr {$total + $width}]
    if {$width > $widest} {
        set widest $width
        set widest_entry $entry
    }
}
puts [format "entries: %d, register span widest %.1f um (bank.entry %s), mean %.1f um" [dict size $entries] $widest \
    $widest_entry [expr {$total / [dict size $entries]}]]
