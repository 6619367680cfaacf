# pkd_f140 flow settings that differ from release 1.3's (flow/settings.tcl), by stage

# floorplan
# release 1.3's core, which with its margins gives the die of 1,845.60 x 1,160.46 um
set core_size {1830.24 1145.34}

# placement
# The list, with its control and the key compare, is one block on the chain column between the chain gaps, so no
# entry and no enable spans the band. The block is sized from its cells' area at list_fill and runs across the band
# between the strips along the SRAM halos.
set list_fill 0.50
# The block's west edge stands this far west of the chain column, so that most of it lies east of the column
# and the band west of it keeps room for the ingress, crossbar, peak test, interpolator and queue.
set list_chain_offset 60.0

# clock tree
# The SRAM read needs each SRAM clock pin at least 0.3 ns ahead of its read registers with the derates in, and an
# A_CLK transition of at most 0.19 ns. The tree aims at sram_clock_lead between the midpoint arrivals, since the
# derates and the legalization after the tree take up to 0.07 ns of it.
set sram_clock_lead 0.40
set sram_clock_min_lead 0.30
set sram_clock_max_slew 0.19
# The SRAMs may come as early as the skew limit less this reserve before the latest register, and the read registers
# as late as the skew limit less it after the earliest clock pin. On the routed wires the read registers' branches
# gained up to 0.04 ns more than the SRAM clock pins (runs/f140_tree.rst).
set clock_skew_reserve 0.12
# A read register leaf that the reserve stops more than this short of its lead may use the reserve down to this.
set sram_lead_reserve 0.02
# The read registers' delay cells, each about read_delay_step at slow, and the least size of the buffer that drives
# a bank's capture gate, whose wire from the tree runs up to 250 um.
set read_delay_cell sg13g2_buf_2
set read_delay_step 0.07
set capture_gate_driver sg13g2_buf_8
# The builder's latency buffers are resized to the smallest of these that keeps the arrival at each of their loads
# within the tolerance of the builder's.
set latency_buffer_sizes {sg13g2_buf_2 sg13g2_buf_8}
set latency_buffer_tolerance 0.012
# An SRAM clock pin whose own branch cannot bring it early enough may join another net of the tree this near.
set sram_clock_reach 150.0
# The port budgets count from the mean register arrival, so the registers behind the ports are clocked at it.
# A register clocked earlier than the mean loses setup on its input paths, and one later loses it on its output.
set port_register_tolerance 0.06
# The registered insertion launches into every entry's clock gate, whose clock pin arrives well before the
# registers, so its registers are clocked early where their own inputs have the setup to give.
set early_registers {u_list.insert_valid$_DFF_PN0_ u_list.insert_bank$_DFF_PN0_}
