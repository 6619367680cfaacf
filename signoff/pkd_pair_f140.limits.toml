# Bharani-PKD two-instance test top on the 140 MHz grade: the specification's limits, as for pkd_pair with the functional clock at 140 MHz
kind = "block"
kit = "ihp-sg13g2"

[limits]
ir_drop_pct = 1.0                  # the grid above the macros; each macro takes 2% of the 3% per rail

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
