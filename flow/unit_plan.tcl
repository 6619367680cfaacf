# Unit fences of the band: the list on the chain column, the interpolator with its queue, and the ingress

# The fences run across the band between two strips along the SRAM halos, which stay free for the cells that
# drive the SRAM pins. Each fence is sized from its cells' area at unit_fill, so the placer still has room for
# the resizer's buffers inside it.
set north_row [lindex [lsort -integer [lmap sram [sram_insts] {[$sram getBBox] yMin}]] end]
set south_row [lindex [lsort -integer [lmap sram [sram_insts] {[$sram getBBox] yMax}]] 0]
set band_bottom [expr {[um $south_row] + $halo_pin_side + $sram_strip}]
set band_top [expr {[um $north_row] - $halo_pin_side - $sram_strip}]
set band_height [expr {$band_top - $band_bottom}]
set core_left [um [$core xMin]]
set centre [um [expr {([$core xMin] + [$core xMax]) / 2}]]

# list
# The two banks, their control and the key compare form one block on the chain column, between the chain pins.
set list_group [make_fence list_fence [unit_seeds u_list.* u_list.u_queue.*]]
puts "list cells: [join_groups] joined"
set list_width [expr {[group_area $list_group] / $band_height / $unit_fill}]
set list_box [list [expr {$centre - $list_width / 2}] $band_bottom [expr {$centre + $list_width / 2}] $band_top]

# interpolator and result queue
# Interpolator, dividers, tables and the queue they fill sit between the coordinate ingress and the list, which
# take most of their bits.
set interp_group [make_fence interp_fence [concat [unit_seeds u_interp.*] [unit_seeds u_list.u_queue.*]]]
puts "interpolator and queue cells: [join_groups] joined"
set interp_width [expr {[group_area $interp_group] / $band_height / $unit_fill}]

# ingress
# Map writer and coordinate ingress take the west pins.
set ingress_group [make_fence ingress_fence [concat [unit_seeds u_map_writer.* *u_write_buffer*] [unit_seeds u_coord_ingress.*]]]
puts "ingress cells: [join_groups] joined"
set ingress_width [expr {[group_area $ingress_group] / $band_height / $ingress_fill}]

set ingress_box [list $core_left $band_bottom [expr {$core_left + $ingress_width}] $band_top]
set interp_right [expr {[lindex $list_box 0] - $unit_gap}]
set interp_box [list [expr {$interp_right - $interp_width}] $band_bottom $interp_right $band_top]
if {[lindex $ingress_box 2] + $unit_gap > [lindex $interp_box 0]} {
    error "the ingress and interpolator fences overlap"
}
foreach {group box} [list $list_group $list_box $interp_group $interp_box $ingress_group $ingress_box] {
    set region [$group getRegion]
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    puts [format "%s: %d cells, %.0f um2, x %.1f to %.1f um, y %.1f to %.1f um" [$group getName] \
        [llength [$group getInsts]] [group_area $group] $x0 $x1 $y0 $y1]
}
