# Bharani-PKD macro, revision eco1 (a metal-only change of release 1.3): the specification's limits, as for pkd
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # a ceiling: twice the planned 32,000 cells

[limits]
ir_drop_pct = 2.0                  # the macro's share of 3% per rail; the grid above it takes 1%

[routing]
top_layer = "TopMetal1"            # Metal1 to TopMetal1; TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

# clock, by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333                  # 120 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 20.0                   # scan shift at 50 MHz
uncertainty_ns = [0.05, 0.25]

# port budgets in the functional mode
[[timing.port]]
name = ["chain_in_*", "chain_out_*"]
modes = ["func"]
input_ns = [0.0, 5.4]              # 65%: about 1.2 mm of top-level wire per hop
output_ns = [0.0, 5.4]

[[timing.port]]
name = ["map_*"]
modes = ["func"]
input_ns = [0.0, 3.75]             # 45%: the integrator abuts the macro
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["coord_*"]
modes = ["func"]
input_ns = [0.0, 4.2]              # 50%
output_ns = [0.0, 4.2]

# chain loads, every mode
[[timing.port]]
name = ["chain_in_*", "chain_out_*"]
load_ff = 200                      # 1.2 mm of unbuffered wire across the CFAR line buffers

# the rest: test ports in every mode, every port in shift
[[timing.port]]
name = ["*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10

# throughput and latency, from the workload's FIGURE lines
[[goal]]
figure = "bench_idle_cells_per_cycle"
min = 1.0

[[goal]]
figure = "bench_loaded_cells_per_cycle"
min = 0.5

[[goal]]
figure = "bench_latency_cycles"
max = 18

# the outline fixed at RTL freeze: 1,845.60 x 1,160.46 um, from 52% starting utilization of the area left
# by the SRAMs and their halos, at 1.6 : 1
[[goal]]
figure = "die_area_um2"
max = 2141745
