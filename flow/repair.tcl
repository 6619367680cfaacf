# Setup and hold repair of pkd on the clock tree, with the slow and fast corners loaded
source [file join [file dirname [info script]] common.tcl]

# The port delays now count from a register's propagated clock, so the SDC is read after the tree is marked.
set ::clock_tree_built 1
load_stage 7_cts {slow fast}
set_dont_use $dont_use
set_wire_rc -clock -layers $clock_wire_layers
estimate_parasitics -placement
timing_summary $build/8_repair_before.rpt "pkd on the clock tree, before repair, placement parasitics" {slow fast}

# slew, capacitance and fanout of the new clock buffers' neighbours
repair_design {*}$electrical_margins
connect_supplies

# setup
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10000
connect_supplies

# hold
# Both corners are loaded, so SRAM input hold is repaired where it binds, at the slow corner (0.85 to 0.91 ns
# there against 0.33 to 0.36 ns at fast). Setup may not be given up for hold.
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
repair_design {*}$electrical_margins
connect_supplies

# legal placement
puts "cells joining their unit's fence: [join_groups]"
detailed_placement
optimize_mirroring
check_placement -verbose

# checks
estimate_parasitics -placement
check_constraints
check_macros
timing_summary $build/8_repair.rpt "pkd after repair on the clock tree, placement parasitics" {slow fast}
cell_summary $build/8_repair_cells.rpt
save_stage 8_repair
