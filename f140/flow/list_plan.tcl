# List block: both banks, the list control and the key compare in one fence at the chain column

# The fence runs across the band between the strips along the SRAM halos, which stay free for the cells that
# drive the SRAM pins, and its width follows from the cell area at list_fill. Its edges lie on the rows and sites.
# The chain slices stay out of it, in the gaps and the strips beside them, since with them inside the detailed
# placer failed to legalize the fence (DPL-0017). The result queue stays out too, on the west side where the
# interpolator fills it.
set north_row [lindex [lsort -integer [lmap sram [sram_insts] {[$sram getBBox] yMin}]] end]
set south_row [lindex [lsort -integer [lmap sram [sram_insts] {[$sram getBBox] yMax}]] 0]
set band_bottom [expr {[um $south_row] + $halo_pin_side + $sram_strip}]
set band_top [expr {[um $north_row] - $halo_pin_side - $sram_strip}]
set band_height [expr {$band_top - $band_bottom}]
set centre [um [expr {([$core xMin] + [$core xMax]) / 2}]]

set list_group [make_fence list_fence [unit_seeds u_list.* u_list.u_queue.*]]
puts "list cells: [join_groups] joined"
set list_width [expr {[group_area $list_group] / $band_height / $list_fill}]
set list_west [expr {$centre - $list_chain_offset}]
set list_box [list $list_west $band_bottom [expr {$list_west + $list_width}] $band_top]
set site [um [[lindex [$block getRows] 0] getSpacing]]
set row_y [um [$core yMin]]
lassign $list_box x0 y0 x1 y1
set x0 [expr {$x0 - fmod($x0 - [um [$core xMin]], $site)}]
set x1 [expr {$x1 - fmod($x1 - [um [$core xMin]], $site)}]
set y0 [expr {$y0 + [um $row_height] - fmod($y0 - $row_y, [um $row_height])}]
set y1 [expr {$y1 - fmod($y1 - $row_y, [um $row_height])}]
odb::dbBox_create [$list_group getRegion] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
puts [format "list_fence: %d cells, %.0f um2, x %.1f to %.1f um, y %.1f to %.1f um" \
    [llength [$list_group getInsts]] [group_area $list_group] $x0 $x1 $y0 $y1]
