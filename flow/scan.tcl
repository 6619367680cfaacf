# Scan insertion by odb: flop swap before the floorplan, chains stitched by placement

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Each flop becomes its scan twin with the same name and connections, and SCE joins scan_en.
proc swap_scan_flops {} {
    global scan_map
    set db [ord::get_db]
    set scan_en [port_net scan_en]
    set swapped 0
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![dict exists $scan_map $name]} continue
        set master [$db findMaster [dict get $scan_map $name]]

        # swapMaster refuses a master with more pins, so the flop is rebuilt under its own name.
        set inst_name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $master $inst_name]
        dict for {pin net} $nets {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SCE] connect $scan_en
        incr swapped
    }
    set plain 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock] && [$inst findITerm SCE] eq "NULL" && ![string match *gcp* [$master getName]]} {
            incr plain
            puts "not scanned: [$inst getName] ([$master getName])"
        }
    }
    if {$plain} {
        error "$plain flops have no scan twin"
    }
    puts "scan: $swapped flops swapped"
    return $swapped
}

proc scan_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        if {[$inst findITerm SCE] ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
            lappend found $inst
        }
    }
    return $found
}

# Loads of a net, seen through buffers.
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                lappend loads {*}[net_loads $out]
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# Flops of the reset synchronizer: those on the rst_n net itself, and every flop fed straight from one of them.
proc synchronizer_flops {} {
    set found {}
    foreach iterm [net_loads [port_net rst_n]] {
        set inst [$iterm getInst]
        if {[$inst findITerm SCE] ne "NULL" && $inst ni $found} {
            lappend found $inst
        }
    }
    for {set i 0} {$i < [llength $found]} {incr i} {
        set q [[[lindex $found $i] findITerm Q] getNet]
        if {$q eq "NULL"} continue
        foreach iterm [net_loads $q] {
            set next [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D" && $next ni $found} {
                lappend found $next
            }
        }
    }
    return $found
}

# Loads of a flop's Q, seen through buffers, before the chain joins its SCD pins.
proc q_fanout {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    return [llength [net_loads $net]]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_buffer {name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Eight chains from horizontal stripes of equal flop count. Each chain runs east along the upper half of its
# stripe and back west along the lower half, so it starts and ends near its scan pins on the west edge.
proc stitch_scan_chains {} {
    global scan_chains
    set block [ord::get_db_block]
    set flops {}
    foreach inst [scan_flops] {
        lappend flops [list $inst {*}[inst_center $inst]]
    }
    set flops [lsort -integer -decreasing -index 2 $flops]
    set total [llength $flops]
    set sync [synchronizer_flops]
    if {[llength $sync] < 2} {
        error "reset synchronizer flops not found ([llength $sync])"
    }
    puts "reset synchronizer flops: [join [lmap inst $sync {$inst getName}] {, }]"
    set scan_en [port_net scan_en]
    set report {}

    # scan pins from north to south, so stripe i meets the i-th pair of pins
    set pins {}
    for {set i 0} {$i < $scan_chains} {incr i} {
        set bterm [$block findBTerm "scan_in\[$i\]"]
        set box [$bterm getBBox]
        lappend pins [list $i [$box yMin]]
    }
    set pins [lsort -integer -decreasing -index 1 $pins]

    for {set stripe 0} {$stripe < $scan_chains} {incr stripe} {
        set chain [lindex $pins $stripe 0]
        set first [expr {$stripe * $total / $scan_chains}]
        set last [expr {($stripe + 1) * $total / $scan_chains - 1}]
        set members [lrange $flops $first $last]
        set half [expr {[llength $members] / 2}]
        set upper [lsort -integer -increasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
        set lower [lsort -integer -decreasing -index 1 [lrange $members $half end]]
        set order {}
        foreach item [concat $upper $lower] {
            lappend order [lindex $item 0]
        }

        # R10: a chain never ends on a synchronizer flop. R24: nor on a flop whose Q drives more than
        # $scan_tail_fanout loads, since repair_design then buffers that net and leaves scan_out behind a
        # broadcast's buffers. The last flop that is neither moves to the end.
        set end [expr {[llength $order] - 1}]
        while {$end >= 0 && ([lindex $order $end] in $sync || [q_fanout [lindex $order $end]] > $::scan_tail_fanout)} {
            incr end -1
        }
        if {$end < 0} {
            error "scan chain $chain has no flop to end on"
        }
        if {$end < [llength $order] - 1} {
            set tail [lindex $order $end]
            set order [lreplace $order $end $end]
            lappend order $tail
        }

        # scan_in buffer, the chain, the scan_out buffer
        set in_net [port_net "scan_in\[$chain\]"]
        lassign [inst_center [lindex $order 0]] x y
        set in_buffer [new_buffer "scan_in_buffer_$chain" $x $y]
        [$in_buffer findITerm A] connect $in_net
        set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
        [$in_buffer findITerm X] connect $previous
        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            set q [$inst findITerm Q]
            set previous [$q getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                $q connect $previous
            }
        }
        set out_bterm [$block findBTerm "scan_out\[$chain\]"]
        set tie_net [$out_bterm getNet]
        $out_bterm disconnect
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        }
        set out_net [odb::dbNet_create $block "scan_out_port_$chain"]
        $out_bterm connect $out_net
        lassign [inst_center [lindex $order end]] x y
        set out_buffer [new_buffer "scan_out_buffer_$chain" $x $y]
        [$out_buffer findITerm A] connect $previous
        [$out_buffer findITerm X] connect $out_net
        lappend report [list $chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName] \
            [q_fanout [lindex $order end]]]
    }
    foreach line [lsort -integer -index 0 $report] {
        lassign $line chain length head tail fanout
        puts [format "scan chain %d: %d flops, %s ... %s (%d loads besides scan_out)" $chain $length $head $tail $fanout]
    }
    return $report
}
