# Hand-off views of the routed pkd: VIEW=timing with CORNER=slow, typ or fast, or VIEW=abstract
source [file join [file dirname [info script]] common.tcl]
set views $build/views
file mkdir $views
set ::clock_tree_built 1

# timing
# One corner a session: with several loaded, every view gets the slow corner's clock-to-output. The SDC is read
# without its driving cells, which write_timing_model would otherwise count into every arc. The flow's own mode
# keeps the scan paths, so the model serves the shift mode as well, and test_mode is then held at 0 as in func:
# left free, it gives rst_n the test bypass to every register's reset, a 3.25 ns setup arc that no chip mode has.
# The hop-facing inputs get the edge that the 1.2 mm hop from the copy above gives them at each corner (0.45 to
# 0.67 ns at slow in the test top's flat timing, runs/pair_model_check.rst), since a scalar setup or hold arc
# measured from an ideal edge cannot follow it.
set hop_transition {slow {0.62 0.51} typ {0.37 0.29} fast {0.22 0.19}}
if {$::env(VIEW) eq "timing"} {
    set corner $::env(CORNER)
    set ::pkd_views 1
    read_views $corner
    read_db $build/final.odb
    read_sdc $sdc_file
    set_case_analysis 0 [get_ports test_mode]
    lassign [dict get $hop_transition $corner] rise fall
    set hop_inputs [get_ports {chain_in_valid chain_in_last chain_in_frame* chain_in_data* chain_out_ready}]
    set_input_transition -rise $rise $hop_inputs
    set_input_transition -fall $fall $hop_inputs
    extract_spef views/extracted_$corner $corner
    file rename -force $views/extracted_${corner}_$corner.spef $views/pkd_$corner.spef
    file delete $views/extracted_$corner.spef
    write_timing_model -library_name pkd_$corner -cell_name pkd $views/pkd_$corner.lib
    puts "$views/pkd_$corner.lib written"
    exit
}

# abstract, netlist and constraints
# The abstract covers every routing layer up to TopMetal1 with obstruction outside the pins, since the chip
# routes over pkd on TopMetal2 only.
set ::env(SIGNOFF_MODE) func
read_views slow
read_db $build/final.odb
read_sdc $sdc_file
extract_spef views/extracted_abstract slow
write_abstract_lef -bloat_occupied_layers $views/pkd.lef
write_verilog -remove_cells $fill_cells $views/pkd.v
write_sdc -no_timestamp $views/pkd.sdc
file delete $views/extracted_abstract.spef $views/extracted_abstract_slow.spef
puts "abstract, netlist and SDC written to $views"
