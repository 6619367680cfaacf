# Design-rule markers round the nets that the notch ECO routed, from the router's checker
#
#   DB=build/pkd_eco1/final.odb TAG=after BUILD_DIR=build/pkd_eco1 openroad eco/check.tcl
#
# With TAG=after the areas are taken round the pins of each net in eco_rerouted.txt and eco_branches.txt and written
# to eco_check_areas.txt, which a run on the base database (TAG=before) reads. Each run writes
# eco_markers_TAG.txt, one marker a line, for eco/check.py to compare.
set build $::env(BUILD_DIR)
set tag $::env(TAG)
set margin 10000
read_db $::env(DB)
set block [ord::get_db_block]

# areas
if {$tag eq "after"} {
    set names {}
    foreach file {eco_rerouted.txt eco_branches.txt} {
        set in [open $build/$file]
        foreach line [split [string trim [read $in]] \n] {
            lappend names [string range $line [expr {[string last " " $line] + 1}] end]
        }
        close $in
    }
    set out [open $build/eco_check_areas.txt w]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "no net $name in $::env(DB)"
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        if {![llength $xs]} continue
        puts $out [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
            [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
    }
    close $out
}

# markers
set in [open $build/eco_check_areas.txt]
set areas [split [string trim [read $in]] \n]
close $in
set out [open $build/eco_markers_$tag.txt w]
set index 0
foreach area $areas {
    set file $build/eco_check_${tag}_$index.rpt
    drt::check_drc -box $area -output_file $file -marker_name eco_${tag}_$index
    set report [open $file]
    set text [read $report]
    close $report
    foreach marker [regexp -all -inline -- {violation type: [^\n]+\n[^\n]+\n[^\n]+} $text] {
        regexp {violation type: ([^\n]+)} $marker -> kind
        set sources [lsort [lmap source [regexp -all -inline {net:\S+} $marker] {string range $source 4 end}]]
        regexp {bbox = (\([^)]+\) - \([^)]+\)) on Layer (\S+)} $marker -> place layer
        puts $out [join [list $kind $layer $place [join $sources ,]] |]
    }
    incr index
}
close $out
puts "markers in [llength $areas] areas written to eco_markers_$tag.txt"
