# Bharani-PKD macro, 140 MHz grade: the specification's limits, as for pkd with the functional clock at 140 MHz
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
period_ns = 7.142                  # 140 MHz, rounded down
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 20.0                   # scan shift at 50 MHz
uncertainty_ns = [0.05, 0.25]

# port budgets in the functional mode, as the same shares of the period as at 120 MHz
[[timing.port]]
name = ["chain_in_*", "chain_out_*"]
modes = ["func"]
input_pct = [0, 65]                # 4.643 ns: about 1.2 mm of top-level wire per hop
output_pct = [0, 65]

[[timing.port]]
name = ["map_*"]
modes = ["func"]
input_pct = [0, 45]                # 3.214 ns: the integrator abuts the macro
output_pct = [0, 45]

[[timing.port]]
name = ["coord_*"]
modes = ["func"]
input_pct = [0, 50]                # 3.571 ns
output_pct = [0, 50]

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

# the outline of release 1.3, which the grade keeps: 1,845.60 x 1,160.46 um
[[goal]]
figure = "die_area_um2"
max = 2141745
