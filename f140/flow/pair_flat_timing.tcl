# Flat timing of the chain hops of pkd_pair_f140 at one corner (CORNER), as scripts/flat_timing.tcl with the
# grade's constraints (SDC_FILE) in func
#
#   CORNER=slow sta -no_init -exit f140/flow/pair_flat_timing.tcl
#   env: PAIR_DIR, PKD_VIEWS, PLATFORM_DIR, SRAM_DIR, SDC_FILE
# Writes the hops with the SDC's derates to flat/hops_CORNER.tsv and without them, for the model check, to
# flat/hops_CORNER_nominal.tsv.
source [file join [file dirname [file normalize [info script]]] .. .. flow pair_hops.tcl]
set corner $::env(CORNER)

# netlists
foreach file [dict get $cell_liberty $corner] {
    read_liberty $file
}
read_verilog $pkd_view_dir/pkd.v
read_verilog $pair_dir/5_route.v
link_design pkd_pair

# parasitics
# The top's nets come from its own extraction; each copy's from pkd's, read under its instance.
read_spef $pair_dir/5_route_$corner.spef
foreach copy [hop_copies] {
    read_spef -path $copy $pkd_view_dir/pkd_$corner.spef
}

# Every driver with a load must be annotated, or the flat timing estimates what it should have read. The
# tree's dummy loads drive nothing and have no parasitics to read.
sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "no parasitic annotation report"
}
set bare {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        error "unannotated driver $name is not a pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend bare $name
    }
}
if {[llength $bare]} {
    puts [join [lrange $bare 0 20] \n]
    error "[llength $bare] drivers without parasitics or only partly annotated"
}

# constraints
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# hops
set rows [hop_paths]
write_hops $pair_dir/flat/hops_$corner.tsv $rows
set worst [lindex [lsort -real -index 4 [lsearch -all -inline -index 1 $rows setup]] 0]
puts [format "hop paths at %s: %d, worst setup slack %.3f ns through %s" $corner [llength $rows] [lindex $worst 4] [lindex $worst 0]]
report_checks -from [get_pins [lindex $worst 2]] -to [get_pins [lindex $worst 3]] -path_delay max \
    -format full_clock_expanded -fields {slew cap} -digits 3
set worst [lindex [lsort -real -index 4 [lsearch -all -inline -index 1 $rows hold]] 0]
puts [format "worst hold slack %.3f ns through %s" [lindex $worst 4] [lindex $worst 0]]

# hop edges
# The rise and fall transition at each receiving pin, which the views' SDC gives the hop-facing inputs.
lassign [hop_copies] upper lower
set edges [open $pair_dir/flat/edges_$corner.tsv w]
puts $edges "pin\trise_ns\tfall_ns"
set rises {}
set falls {}
foreach pin [get_pins [list $lower/chain_in_valid $lower/chain_in_last $lower/chain_in_frame* $lower/chain_in_data* $upper/chain_out_ready]] {
    set copy [lindex [split [get_full_name $pin] /] 0]
    set rise 0.0
    set fall 0.0
    foreach load [get_pins -quiet -of_objects [get_nets [get_full_name $pin]] -filter "direction == input"] {
        if {![string match $copy/* [get_full_name $load]] || [get_property $load slew_max_rise] < 0} continue
        set rise [expr {max($rise, [get_property $load slew_max_rise])}]
        set fall [expr {max($fall, [get_property $load slew_max_fall])}]
    }
    if {$rise <= 0.0 || $fall <= 0.0} {
        error "no edge found at [get_full_name $pin]"
    }
    puts $edges [format "%s\t%.3f\t%.3f" [get_full_name $pin] $rise $fall]
    lappend rises $rise
    lappend falls $fall
}
close $edges
foreach edge {rise fall} {
    set values [set ${edge}s]
    puts [format "hop edges at %s, %s: %d pins, %.3f to %.3f ns, mean %.3f ns" $corner $edge [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# hops without derates, for the model check
hop_derates_off
write_hops $pair_dir/flat/hops_${corner}_nominal.tsv [hop_paths]
