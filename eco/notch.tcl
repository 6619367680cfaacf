# Static-target notch of pkd_eco1: spare cells joined to release 1.3's routed nets
#
#   BASE_DB=build/pkd/final.odb BUILD_DIR=build/pkd_eco1 openroad eco/notch.tcl
#
# Only pins move between nets here, and every wire stays. eco_changes.txt lists what eco/route.py routes: each net
# that loses a pin, and each new net, is routed again (reroute), and each net that only gains pins keeps its wires
# and gets a branch to them (branch).
source [file join [file dirname [info script]] .. flow common.tcl]
read_views slow
read_db $::env(BASE_DB)
set block [ord::get_db_block]
set report [open $build/eco_notch_edits.rpt w]

# A joined net may have seven loads at most before the change, the kit's fanout limit of eight less one.
set max_joined_loads 7

proc note {line} {
    puts $line
    puts $::report $line
}

proc inst {name} {
    set found [[ord::get_db_block] findInst $name]
    if {$found eq "NULL"} {
        error "no instance $name"
    }
    return $found
}

proc pin {inst pin_name} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "no pin [$inst getName]/$pin_name"
    }
    return $iterm
}

proc net_of {inst pin_name} {
    set net [[pin $inst $pin_name] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin_name is unconnected"
    }
    return $net
}

proc driver_of {net} {
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} {
        error "[$net getName] has no driver"
    }
    return [$iterm getInst]
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [um [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

# What each net does in the change: gains pins only, or loses one (and is routed again)
set changes [dict create]
set joins {}
proc mark {net kind} {
    set name [$net getName]
    if {$kind eq "reroute" || ![dict exists $::changes $name]} {
        dict set ::changes $name $kind
    }
}

proc join_pin {iterm net} {
    set before [loads $net]
    if {[$iterm isInputSignal] && [$net getFirstOutput] ne "NULL" && $before > $::max_joined_loads} {
        error "[$net getName] has $before loads already"
    }
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        mark $old reroute
        $iterm disconnect
    }
    mark $net branch
    $iterm connect $net
    lappend ::joins [list [$net getName] [$inst getName] [[$iterm getMTerm] getName]]
    note [format "join  %-40s %-48s loads %d -> %d" "[$inst getName]/[[$iterm getMTerm] getName]" \
        [$net getName] $before [loads $net]]
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    dict set ::changes $name reroute
    return $net
}

proc tie_net {cluster value} {
    set net [[ord::get_db_block] findNet "spare_${cluster}_${value}0"]
    if {$net eq "NULL"} {
        error "cluster $cluster has no tie-$value net"
    }
    return $net
}

# spare clusters, each named by its flop
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(.+)_flop$} [$inst getName] -> cluster]} {
        lappend clusters $cluster
    }
}
proc spare {cluster kind} {
    return [inst "spare_${cluster}_$kind"]
}
proc nearest_cluster {target {skip {}}} {
    set best {}
    foreach cluster $::clusters {
        if {$cluster in $skip} continue
        set reach [distance [spare $cluster flop] $target]
        if {$best eq {} || $reach < [lindex $best 1]} {
            set best [list $cluster $reach]
        }
    }
    return [lindex $best 0]
}

# ---------------------------------------------------------------------------------------------------------------
# what the change joins

# tile ID register
# Its bits share the header-apply enable and the reset. The bit whose reset branch has room lends the notch its
# reset, and the notch goes ahead of it in its scan chain.
set tile {}
foreach inst [$block getInsts] {
    if {![string match {u_coord_ingress.cfg_tile*} [$inst getName]]} continue
    if {[loads [net_of $inst RESET_B]] <= $max_joined_loads} {
        set tile $inst
        break
    }
}
if {$tile eq {}} {
    error "no tile ID bit has a reset branch with room"
}

# header apply
# Every tile bit's D gate selects on the same buffered header-apply net, whose buffer is fed by the header-apply
# net itself. That net also feeds an inverter, and the inverter's output, the header apply inverted, has the fewest
# loads.
set shared {}
foreach inst [$block getInsts] {
    if {![string match {u_coord_ingress.cfg_tile*} [$inst getName]]} continue
    set inputs {}
    foreach iterm [[driver_of [net_of $inst D]] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    set shared [expr {$shared eq {} ? $inputs : [lmap name $shared {expr {$name in $inputs ? $name : [continue]}}]}]
}
if {[llength $shared] != 1} {
    error "the tile bits' D gates share [llength $shared] nets"
}
set header_apply_buffer [driver_of [$block findNet [lindex $shared 0]]]
if {![string match sg13g2_buf_* [master_of $header_apply_buffer]]} {
    error "[lindex $shared 0] is driven by [master_of $header_apply_buffer]"
}
set header_apply [net_of $header_apply_buffer A]
set header_hold {}
foreach iterm [$header_apply getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_inv_* [master_of [$iterm getInst]]]} {
        set header_hold [net_of [$iterm getInst] Y]
    }
}
if {$header_hold eq {}} {
    error "no inverter on [$header_apply getName]"
}
set header_bit [net_of [inst {u_coord_ingress.port_data\[5\]$_DFFE_PP_}] Q]

# first Doppler bin
# Synthesis made the window's bin-0 test as nand3b(bit 3, nor4(bits 0 1 2 5), inv(bit 4)). Its output is low for
# bin 0, and the structure is checked here because the change relies on it.
set doppler3 [$block findNet {u_peak.win_doppler\[3\]}]
set not_first_bin {}
foreach iterm [$doppler3 getITerms] {
    set gate [$iterm getInst]
    if {[master_of $gate] ne "sg13g2_nand3b_1" || [[$iterm getMTerm] getName] ne "A_N"} continue
    set nor [driver_of [net_of $gate B]]
    set inverter [driver_of [net_of $gate C]]
    set nor_inputs [lsort [lmap name {A B C D} {[net_of $nor $name] getName}]]
    if {[master_of $nor] eq "sg13g2_nor4_1" && [master_of $inverter] eq "sg13g2_inv_1"
        && [[net_of $inverter A] getName] eq {u_peak.win_doppler\[4\]}
        && $nor_inputs eq [lsort [lmap bit {0 1 2 5} {format {u_peak.win_doppler\[%d\]} $bit}]]} {
        set not_first_bin [net_of $gate Y]
    }
}
if {$not_first_bin eq {}} {
    error "no bin-0 test on u_peak.win_doppler"
}

# peak result
# peak_valid takes a21oi(fail, not eof, not valid) and peak_drop takes and3(fail, not eof, valid). Both read the
# window's fail (not a peak, or a halo row) from one buffer, which drives it about 500 um on Metal5. The change goes
# in ahead of that buffer, on the short net from the gate that makes the fail, so the Metal5 trunk stays as it is.
set valid_register [inst {u_peak.peak_valid$_DFF_PN0_}]
set drop_register [inst {u_peak.peak_drop$_DFF_PN0_}]
set valid_gate [driver_of [net_of $valid_register D]]
set drop_gate [driver_of [net_of $drop_register D]]
if {[master_of $valid_gate] ne "sg13g2_a21oi_1" || [master_of $drop_gate] ne "sg13g2_and3_1"} {
    error "the peak registers' D gates are [master_of $valid_gate] and [master_of $drop_gate]"
}
set fail [net_of $valid_gate A1]
if {[net_of $drop_gate A] ne $fail} {
    error "the peak registers' D gates share no fail net"
}
set fail_buffer [driver_of $fail]
if {![string match sg13g2_buf_* [master_of $fail_buffer]]} {
    error "the fail net is driven by [master_of $fail_buffer], not a buffer"
}
set fail_source [net_of $fail_buffer A]

# ---------------------------------------------------------------------------------------------------------------
# spares

# The register takes the cluster nearest the tile bit, and the drop gate the cluster nearest the fail buffer. The
# bin-0 gate takes the cluster that gives the shortest sum of its three nets, counted to the notch register, to the
# nearest point of the box round the bin-0 test's pins and to the drop gate.
proc reach_to_box {inst box} {
    lassign [centre $inst] x y
    lassign $box x0 y0 x1 y1
    set dx [expr {max(0, $x0 - $x, $x - $x1)}]
    set dy [expr {max(0, $y0 - $y, $y - $y1)}]
    return [um [expr {$dx + $dy}]]
}
proc pin_box {net} {
    set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
    return [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
        [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}
set register_cluster [nearest_cluster $tile]
set drop_cluster [nearest_cluster $fail_buffer [list $register_cluster]]
set first_bin_box [pin_box $not_first_bin]
set kill_cluster {}
foreach cluster $clusters {
    if {$cluster in [list $register_cluster $drop_cluster]} continue
    set mux [spare $cluster mux2]
    set length [expr {[distance $mux [spare $register_cluster flop]] + [reach_to_box $mux $first_bin_box]
        + [distance $mux [spare $drop_cluster mux2]]}]
    if {$kill_cluster eq {} || $length < $kill_length} {
        set kill_cluster $cluster
        set kill_length $length
    }
}
note [format "clusters: register %s (%.0f um from %s), bin-0 gate %s (%.0f um over its three nets), drop gate %s (%.0f um from %s)" \
    $register_cluster [distance [spare $register_cluster flop] $tile] [$tile getName] $kill_cluster $kill_length \
    $drop_cluster [distance [spare $drop_cluster mux2] $fail_buffer] [$fail_buffer getName]]

# clock leaf
# The free-running leaf nearest the register's spare flop with a sink to spare, routed on the revision's layers
set flop [spare $register_cluster flop]
set leaf {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_clk_regs [$net getName]] || [loads $net] > $max_joined_loads} continue
    set reach [distance [driver_of $net] $flop]
    if {$leaf eq {} || $reach < $leaf_reach} {
        set leaf $net
        set leaf_reach $reach
    }
}
note [format "leaf %s, driver %.0f um from %s" [$leaf getName] $leaf_reach [$flop getName]]

# scan enable
# The branch of the nearest scan flop whose branch has room
set scan_enable {}
foreach inst [$block getInsts] {
    if {[master_of $inst] ne "sg13g2_sdfrbpq_1" || $inst eq $flop || [string match spare_* [$inst getName]]} continue
    set net [[pin $inst SCE] getNet]
    if {$net eq "NULL" || [loads $net] > $max_joined_loads} continue
    set reach [distance $inst $flop]
    if {$scan_enable eq {} || $reach < $scan_reach} {
        set scan_enable $net
        set scan_reach $reach
        set scan_neighbour $inst
    }
}
note [format "scan enable %s of %s, %.0f um from %s" [$scan_enable getName] [$scan_neighbour getName] $scan_reach \
    [$flop getName]]

# ---------------------------------------------------------------------------------------------------------------
# changes

note "notch register"
set notch [new_net eco_notch]
set notch_next [new_net eco_notch_next]
set enable [spare $register_cluster mux2]
join_pin [pin $flop Q] $notch
join_pin [pin $enable X] $notch_next
join_pin [pin $flop D] $notch_next
join_pin [pin $enable A0] $header_bit
join_pin [pin $enable A1] $notch
join_pin [pin $enable S] $header_hold
join_pin [pin $flop CLK] $leaf
join_pin [pin $flop RESET_B] [net_of $tile RESET_B]

note "scan: the notch register goes ahead of [$tile getName]"
set chain [net_of $tile SCD]
join_pin [pin $flop SCD] $chain
join_pin [pin $tile SCD] $notch
join_pin [pin $flop SCE] $scan_enable

note "bin-0 cell with the notch set"
set notch_cell [new_net eco_notch_cell]
set kill [spare $kill_cluster mux2]
join_pin [pin $kill X] $notch_cell
join_pin [pin $kill S] $not_first_bin
join_pin [pin $kill A0] $notch

note "the peak test fails such a cell, as it fails a halo cell"
set peak_fail [new_net eco_peak_fail]
set drop [spare $drop_cluster mux2]
join_pin [pin $drop X] $peak_fail
join_pin [pin $fail_buffer A] $peak_fail
join_pin [pin $drop A0] $fail_source
join_pin [pin $drop S] $notch_cell
join_pin [pin $drop A1] [tie_net $drop_cluster high]

# ---------------------------------------------------------------------------------------------------------------
# record

# The spares keep dont-touch, so that no later step of the flow resizes or removes them.
foreach inst [list $flop $enable $kill $drop] {
    $inst setDoNotTouch 1
}
set out [open $build/eco_changes.txt w]
note "nets: loads before and after, and how each is routed"
foreach name [lsort [dict keys $changes]] {
    set net [$block findNet $name]
    set kind [dict get $changes $name]
    note [format "  %-48s %-8s loads %d" $name $kind [loads $net]]
    puts $out "$kind $name"
}
close $out
set out [open $build/eco_branch_pins.txt w]
foreach join $joins {
    if {[dict get $changes [lindex $join 0]] eq "branch"} {
        puts $out [join $join " "]
    }
}
close $out
set out [open $build/eco_joined_pins.txt w]
foreach join $joins {
    puts $out [join $join " "]
}
close $out
set out [open $build/eco_spares.txt w]
foreach inst [list $flop $enable $kill $drop] {
    puts $out [$inst getName]
}
close $out
close $report

write_db $build/eco_patched.odb
write_def $build/eco_patched.def
