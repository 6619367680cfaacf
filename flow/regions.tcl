# Unit regions of the band: which cells belong to a planned unit, and the fence that holds them
#
# A unit's cells are found by query. Registers, clock gates and the cells that the flow names carry the unit's
# instance path. Synthesis names the logic between them _N_, so such a cell joins the unit that takes every one of
# its output's loads, working back from the named cells until nothing changes.

# Cells whose names match the pattern and not the exception.
proc unit_seeds {pattern {except ""}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match $pattern $name] && ($except eq "" || ![string match $except $name])} {
            lappend found $inst
        }
    }
    return $found
}

proc output_loads {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        foreach load [$net getITerms] {
            if {$load ne $iterm} {
                lappend loads [$load getInst]
            }
        }
        if {[llength [$net getBTerms]]} {
            lappend loads PORT
        }
    }
    return $loads
}

proc input_drivers {inst} {
    set drivers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        foreach driver [$net getITerms] {
            if {[$driver getIoType] eq "OUTPUT"} {
                lappend drivers [$driver getInst]
            }
        }
    }
    return $drivers
}

# The one group that takes every load of the cell, or "" if there is none.
proc load_group {inst} {
    set group ""
    foreach load [output_loads $inst] {
        if {$load eq "PORT"} {
            return ""
        }
        set owner [$load getGroup]
        if {$owner eq "NULL" || ($group ne "" && $owner ne $group)} {
            return ""
        }
        set group $owner
    }
    return $group
}

# Gives every unnamed movable cell (synthesis logic and the flow's buffers) whose loads all lie in one group that group. A cell is looked at again
# whenever one of its loads joins, so a cone joins from its registers back. Called before each legalization,
# so repair and clock buffers inside a unit stay with it.
proc join_groups {} {
    if {![llength [[ord::get_db_block] getRegions]]} {
        return 0
    }
    set queue {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend queue $inst
    }
    set joined 0
    while {[llength $queue]} {
        set next {}
        foreach inst $queue {
            if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
            if {[[$inst getMaster] isSequential] || [string match u_* [$inst getName]]} continue
            set group [load_group $inst]
            if {$group eq ""} continue
            $group addInst $inst
            [$group getRegion] addInst $inst
            incr joined
            lappend next {*}[input_drivers $inst]
        }
        set queue $next
    }

    # The resizer may leave a cell of no unit inside a fence, which legalization would then push out by up to half
    # the fence's width, so it joins the fence that it lies in.
    foreach region [[ord::get_db_block] getRegions] {
        set box [lindex [$region getBoundaries] 0]
        set group [lindex [$region getGroups] 0]
        if {$box eq "" || $group eq ""} continue
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
            lassign [$inst getLocation] x y
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $group addInst $inst
                $region addInst $inst
                incr joined
            }
        }
    }
    return $joined
}

proc group_area {group} {
    set area 0.0
    foreach inst [$group getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

# An exclusive fence whose group holds the instances; its box is given once its cells are counted.
proc make_fence {name insts} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
        $region addInst $inst
    }
    return $group
}
