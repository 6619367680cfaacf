# pkd flow settings, by stage; each value is derived in the floorplan document

# floorplan
set utilization 0.52
set aspect_ratio 1.6
set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist
set halo_pin_side 20.0
set halo_side 10.0
set chain_gap 60.0
# Two rows of core sites between the die edge and the core leave the pins' own access clear of the rows.
set core_margin_x 7.68
set core_margin_y 7.56

# pins
# Two Metal4 tracks a chain pin leave a free track beside each pin and fit all 55 pins into the 60 um gap.
set west_pin_layer Metal3
set chain_pin_layer Metal4
set chain_pin_pitch 0.96
set pin_width 0.20
set pin_length 0.80

# power grid
# The drop is well under 0.1% at this pitch, so the pitch is set by the Metal2 and Metal4 tracks that the via
# stacks take (about 6%) while every SRAM still gets four straps of each net.
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 3.0
set strap_pitch 100.8
set sram_strap_layer Metal5
set sram_strap_width 2.0
set sram_strap_pitch 40.0
# The chip's own straps over pkd: TopMetal2, east-west, VDD at the offset from the die's south edge and every
# pitch above it, VSS half a pitch higher. Sign-off feeds the grid where they cross the TopMetal1 pins.
set chip_strap_width 10.0
set chip_strap_pitch 200.0
set chip_strap_offset 80.0

# placement
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
# Density just above the starting 52% lets the placer pull the list and crossbar together while leaving
# room for the resizer's buffers.
set place_density 0.60

# unit fences, a trial switched on by UNIT_FENCES=1
set unit_fences [expr {[info exists ::env(UNIT_FENCES)] && $::env(UNIT_FENCES)}]
# Fences hold their cells at this fill, and the list's fence stands this far from the interpolator's. The strips
# along the SRAM halos, eight rows each, stay outside every fence.
set unit_fill 0.58
# The ingress is mostly registers and port buffers, so its fence is filled more, to leave the west end of the
# band to the write buffers of banks 0 and 4.
set ingress_fill 0.70
set unit_gap 20.0
set sram_strip 30.24

# spares
# One of each kind per cluster, on a grid of at most this pitch over the band and one cluster in each chain gap.
# Every register must lie within spare_reach (Manhattan, to a cluster's centre) of a cluster.
set spare_pitch 150.0
set spare_reach 140.0
set spare_kinds {
    inv sg13g2_inv_2
    nand2 sg13g2_nand2_2
    nor2 sg13g2_nor2_2
    aoi21 sg13g2_a21oi_2
    oai21 sg13g2_o21ai_1
    mux2 sg13g2_mux2_2
    buf sg13g2_buf_4
    flop sg13g2_sdfrbpq_1
}
set spare_tie_fanout 8

# repair
# Sign-off times the slow corner with 12% more capacitance than the flow's extraction and holds the SRAM inputs
# to 0.595 ns of slew, which the weakest scan flop misses by a little across the halo. A margin of 20% on slew
# and capacitance covers both. The hold margin covers the gap between placement estimates and extracted wires.
set electrical_margins {-slew_margin 20 -cap_margin 20}
set setup_margin 0.05
set hold_margin 0.05
# Global route estimates leave out the 12% of extra capacitance that sign-off gives the slow corner, and the
# extracted worst path came out 0.19 ns below its global-route figure, so repair there keeps more margin.
set groute_setup_margin 0.15
# The ECO round's own rerouting of the nets it touches cost its worst path 0.08 ns after repair, so it repairs with
# more margin too.
set eco_setup_margin 0.15

# scan
set scan_chains 8
# A chain's last flop drives at most this many loads besides the chain, so that its scan_out tap stays on a
# short, unbuffered net (R24).
set scan_tail_fanout 4
set scan_map {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# routing
# TopMetal1 carries signals only where the chain has to cross an SRAM row; TopMetal2 is the chip's.
set signal_layers Metal2-Metal5
set signal_layers_closed_gap Metal2-TopMetal1
# Global routing keeps most of Metal2 and half of Metal3 free for pin access, which moves wires up to the nearly
# empty Metal4 and Metal5 (8% and 13% used at a flat 0.3) for 0.5% more wire and no overflow.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_iterations 64
set antenna_margin 20
set antenna_rounds 3
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# clock tree
# Clock nets go on Metal3 to Metal5 and are estimated as Metal4 and Metal5 wires, not as the kit's average
# wire, which is mostly Metal2.
set clock_layers Metal3-Metal5
set clock_wire_layers {Metal4 Metal5}
# Fanout limit of 8 at the leaves; 300 um between repeaters gave 1.75 ns of insertion and 0.26 ns of skew at
# placement, against 2.5 ns and 0.25 ns at 100 um.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 300
# A leaf buffer drives at most eight sinks within 60 um, so buffers are chosen against their full load limit and
# the leaves get sg13g2_buf_4. A leaf of sg13g2_buf_16 spends four times the internal energy for the same load.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_sink_buffer_derate 1.0
# The SRAM clock leads its read registers by this much, inside the skew limit, of which the placement
# estimate may use all but the reserve.
set max_clock_skew 0.6
set sram_clock_lead 0.3
set clock_skew_reserve 0.15
# local_insert launches the list insertion into every entry's clock gate, whose clock pin arrives about 0.6 ns
# before the registers. Its own input has over 1.6 ns of setup slack, so its clock comes early. head_frame[0] and
# up_frame[0] choose the target bank with it, but their leaf buffers' parents are at the fanout limit, so the
# tree offers them no earlier branch.
set early_registers {u_list.local_insert$_DFF_PN0_}
set early_register_lead 0.2
