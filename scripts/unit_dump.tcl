# Writes the placed cells and the signal nets of a pkd database as two tab-separated tables, for
# scripts/unit_table.py
#
#   openroad -no_init -exit scripts/unit_dump.tcl
#   env: DB (default build/pkd/final.odb), OUT (default build/pkd/units)
#
# cells.tsv: name, master, area (um2), x, y (centre, um), kind (register, macro, fill, logic), width, height (um)
# nets.tsv: net name, driver cell, then every sink as cell/pin (ports as PORT:name); supply and clock nets left out

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set db_file [setting DB build/pkd/final.odb]
set out [setting OUT build/pkd/units]
if {![file exists $db_file]} {
    puts "FAIL  $db_file is missing"
    exit 1
}
file mkdir $out
set db [odb::dbDatabase_create]
odb::read_db $db $db_file
set block [[$db getChip] getBlock]
set scale [expr {double([$block getDbUnitsPerMicron])}]

set cells [open $out/cells.tsv w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ ""} [$inst getName]]
    set mname [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / $scale / $scale}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match "sg13g2_fill_*" $mname] || [string match "sg13g2_decap_*" $mname]} {
        set kind fill
    } elseif {[$master isSequential]} {
        set kind register
    } else {
        set kind logic
    }
    set width [expr {([$box xMax] - [$box xMin]) / $scale}]
    set height [expr {([$box yMax] - [$box yMin]) / $scale}]
    puts $cells [join [list $name $mname [format %.3f $area] [format %.2f $x] [format %.2f $y] $kind \
        [format %.2f $width] [format %.2f $height]] \t]
}
close $cells

set nets [open $out/nets.tsv w]
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND CLOCK}} {
        continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        set iname [string map {\\ ""} [[$iterm getInst] getName]]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
            set driver $iname
        } else {
            lappend sinks $iname/[$mterm getName]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver PORT:[$bterm getName]
        } else {
            lappend sinks PORT:[$bterm getName]
        }
    }
    if {$driver eq "" || [llength $sinks] == 0} {
        continue
    }
    puts $nets [join [concat [list [string map {\\ ""} [$net getName]] $driver] $sinks] \t]
}
close $nets
puts "wrote $out/cells.tsv and $out/nets.tsv from $db_file"
