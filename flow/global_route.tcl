# Global routing of pkd, repair on its parasitics and antenna repair
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 8_repair {slow fast}
set_dont_use $dont_use
set_wire_rc -clock -layers $clock_wire_layers
set_routing_layers -signal [signal_layer_range] -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# routing
# A design that still overflows after the congestion iterations stops here, with the map in the report.
global_route -congestion_iterations 100 -congestion_report_file $build/9_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
timing_summary $build/9_groute_before.rpt "pkd at global route, before repair, global-route parasitics" {slow fast}

# repair on global-route parasitics
# Moved and new cells are legalized and their nets routed again incrementally.
repair_design {*}$electrical_margins
repair_timing -setup -setup_margin $groute_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
repair_design {*}$electrical_margins
connect_supplies
global_route -start_incremental
puts "cells joining their unit's fence: [join_groups]"
detailed_placement
global_route -end_incremental -congestion_report_file $build/9_groute_congestion_repair.rpt

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $antenna_margin
connect_supplies
check_placement -verbose

# checks
estimate_parasitics -global_routing
check_constraints
check_macros
timing_summary $build/9_groute.rpt "pkd at global route, global-route parasitics" {slow fast}
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end >> $build/9_groute.rpt
report_checks -path_delay max -corner slow -fields {cap slew fanout} -digits 3 >> $build/9_groute.rpt
cell_summary $build/9_groute_cells.rpt
save_stage 9_groute
