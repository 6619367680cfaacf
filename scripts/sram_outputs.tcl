# Wire and load of every SRAM output (A_DOUT) by bank, on a routed stage with its slow-corner extraction
#
#   STAGE=10_route openroad -no_init -exit scripts/sram_outputs.tcl
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set spef [expr {$stage eq "final" ? "12_eco" : $stage}]
set ::clock_tree_built 1
load_stage $stage
read_spef $build/${spef}_slow.spef

# The kit's SRAM view allows each output 64 fF; the ECO round buffers one at 85% of that.
set limit 64.0
puts [format "%-24s %6s %10s %10s %9s %9s %8s" bank outputs "mean um" "max um" "mean fF" "max fF" ">=85%"]
foreach sram [lsort -command {apply {{a b} {expr {[bank_number $a] - [bank_number $b]}}}} [sram_insts]] {
    set lengths {}
    set loads {}
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set far 0
        foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            lassign [$load getAvgXY] found lx ly
            set far [expr {max($far, abs($lx - $x) + abs($ly - $y))}]
        }
        lappend lengths [um $far]
        lappend loads [expr {[[get_nets [$net getName]] capacitance [sta::find_scene slow] max] * 1e15}]
    }
    if {[llength $loads] != 32} {
        error "[$sram getName]: [llength $loads] connected outputs, 32 expected"
    }
    set high [llength [lmap load $loads {expr {$load >= 0.85 * $limit ? 1 : [continue]}}]]
    puts [format "%-24s %6d %10.1f %10.1f %9.1f %9.1f %8d" [$sram getName] [llength $loads] \
        [expr {[tcl::mathop::+ {*}$lengths] / 32}] [tcl::mathfunc::max {*}$lengths] \
        [expr {[tcl::mathop::+ {*}$loads] / 32}] [tcl::mathfunc::max {*}$loads] $high]
}
