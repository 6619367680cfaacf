# Electrical repair and detailed placement of pkd
source [file join [file dirname [info script]] common.tcl]
load_stage 4_global_place
set_dont_use $dont_use
estimate_parasitics -placement

# slew, capacitance and fanout
repair_design {*}$electrical_margins
connect_supplies

# setup
# The resizer's broadcast trees for the list insertion come out of repair_design as strings of
# sg13g2_buf_1; sizing and rebuffering on the worst paths restores them before legalization.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10000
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
foreach net {VDD VSS} {
    check_power_grid -net $net
}
report_worst_slack -max
report_tns
cell_summary $build/5_place.rpt
save_stage 5_place
