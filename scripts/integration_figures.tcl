# Figures from the routed databases for scripts/integration_figures.py
#
#   openroad -no_init -exit scripts/integration_figures.tcl
#   env: PART (clock, scan or hops), DATABASE, and for clock also CORNER (slow, typ or fast) and SPEF

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
set part $::env(PART)
set database $::env(DATABASE)
if {![file exists $database]} {
    puts "FAIL  $database is missing"
    exit 1
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]
}

# What drives a net, seen back through buffers: {port NAME}, {flop INST}, {other INST} or {open {}}.
proc source_of {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set iterm [driver $net]
        if {$iterm eq ""} {
            return [list open {}]
        }
        set inst [$iterm getInst]
        if {[$inst findITerm SCD] ne "NULL"} {
            return [list flop $inst]
        }
        if {![is_buffer $inst]} {
            return [list other $inst]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return [list open {}]
        }
    }
}

# clock arrival at every register and SRAM clock pin
# The arrival is taken midway between the early and late derated arrivals, as sign-off takes it.
if {$part eq "clock"} {
    set corner $::env(CORNER)
    read_views $corner
    read_db $database
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) func
    read_sdc $sdc_file
    puts "CORNER $corner"
    foreach pin [all_registers -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        set name [get_full_name $pin]
        # Spare flops have their clock pins tied low.
        if {[string match spare_*_flop/CLK $name]} {
            puts "SPARE $name"
            continue
        }
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9 || abs($early) > 1e9} {
            puts "UNCLOCKED $name"
            continue
        }
        set kind [expr {[[[$pin instance] cell] name] eq $sram_master ? "sram" : "register"}]
        puts [format "SINK %s %.4f %s" $kind [expr {($early + $late) / 2.0}] $name]
    }
    exit
}

read_db $database
set block [ord::get_db_block]

# scan chains, traced from scan_out back to scan_in through the SCD pins
if {$part eq "scan"} {
    set scan_flops 0
    set spare_flops 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} continue
        if {[string match spare_* [$inst getName]]} {
            incr spare_flops
        } else {
            incr scan_flops
        }
    }
    puts "SCAN_FLOPS $scan_flops"
    puts "SPARE_FLOPS $spare_flops"
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            puts "FAIL  scan_out\[$chain\] is missing or open"
            continue
        }
        set iterm [driver [$bterm getNet]]
        if {$iterm eq ""} {
            puts "FAIL  scan_out\[$chain\] has no driver"
            continue
        }
        lassign [source_of [$bterm getNet]] kind item
        set length 0
        set last [expr {$kind eq "flop" ? [$item getName] : ""}]
        while {$kind eq "flop" && $length <= $scan_flops} {
            incr length
            set first [$item getName]
            set scd [[$item findITerm SCD] getNet]
            if {$scd eq "NULL"} {
                lassign {open {}} kind item
                break
            }
            lassign [source_of $scd] kind item
        }
        if {$kind ne "port" || $item ne "scan_in\[$chain\]" || !$length} {
            set seen [expr {$kind in {flop other} ? [$item getName] : $item}]
            puts "FAIL  chain $chain does not reach scan_in\[$chain\] ($kind $seen after $length flops)"
            continue
        }
        puts "CHAIN $chain $length $first $last"
    }

    # The test enable of every clock gate must come from scan_en.
    set gates 0
    set on_scan_en 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
        incr gates
        set sce [[$inst findITerm SCE] getNet]
        if {$sce ne "NULL" && [source_of $sce] eq {port scan_en}} {
            incr on_scan_en
        } else {
            puts "GATE_OFF [$inst getName]"
        }
    }
    puts "CLOCK_GATES $gates $on_scan_en"
    exit
}

# chain hops of the test top: every net from one copy of pkd to the other
if {$part eq "hops"} {
    set copies {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "pkd"} {
            lappend copies [$inst getName]
        }
    }
    if {[llength $copies] != 2} {
        puts "FAIL  [llength $copies] copies of pkd found, 2 expected"
        exit 1
    }
    set scale [$block getDbUnitsPerMicron]
    foreach net [$block getNets] {
        set iterms [$net getITerms]
        if {[lsort [lmap iterm $iterms {[$iterm getInst] getName}]] ne [lsort $copies]} continue
        set ends [lmap iterm $iterms {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            puts "FAIL  hop [$net getName] is not routed"
            continue
        }
        set length 0
        set vias 0
        set layers {}
        set path [odb::dbWirePath]
        set shape [odb::dbWirePathShape]
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set box [$shape cget -shape]
                if {[$box isVia]} {
                    incr vias
                    continue
                }
                incr length [$box getLength]
                set layer [[$box getTechLayer] getName]
                if {$layer ni $layers} {
                    lappend layers $layer
                }
            }
        }
        puts [format "HOP %s %.2f %d %s %s" [$net getName] [expr {double($length) / $scale}] $vias \
            [join $layers ,] [join $ends ,]]
    }
    exit
}

puts "FAIL  unknown PART $part"
exit 1
