# Bharani-PKD two-instance test top on the revision eco1 views: the specification's limits, as for pkd_pair
kind = "block"
kit = "ihp-sg13g2"

[limits]
ir_drop_pct = 1.0                  # the grid above the macros; each macro takes 2% of the 3% per rail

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
