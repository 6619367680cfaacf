include = "signoff/pkd_pair_f140.limits.toml"
design = "designs/pkd_pair_f140.json"
# two copies of the macro, each planned at about 32,000 cells; the top adds only its clock buffers
cells = 64000

[files]
synth = "build/pkd_pair_f140/synth.v"
odb = "build/pkd_pair_f140/final.odb"
gds = "build/pkd_pair_f140/final.gds"

# The grade's hand-off views, which make views writes here. With -D views=FOLDER the copies take another
# folder's, such as the provisional views from the placed grade.
[vars]
views = "build/pkd_f140/views"

# The test top's registers all sit inside the copies, so its SDC times the ports from a virtual clock that arrives
# with the copies' registers (constraints/pkd_pair_f140.sdc).
[[mode]]
name = "func"
sdc = ["constraints/pkd_pair_f140.sdc"]
vars = { PAIR_CLOCK_AT_REGISTERS = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/pkd_pair_f140.sdc"]
vars = { PAIR_CLOCK_AT_REGISTERS = "1" }

# the virtual clock at the copies' registers, with the period and uncertainty of clk
[[timing.clock]]
name = "clk_registers"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.25]
optional = true

[[timing.clock]]
name = "clk_registers"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]
optional = true

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "pkd"
lef = "$views/pkd.lef"
gds = "$views/pkd.gds"
lib = { slow = "$views/pkd_slow.lib", typical = "$views/pkd_typ.lib", fast = "$views/pkd_fast.lib" }

# The macro's RTL is mutated and judged at its own level, by its own twelve-run bench.
[[mutants.keep]]
module = "pkd"
reason = "pkd is a hardened block whose mutants are drawn and caught at its own level"

# Feed points at both ends of every TopMetal2 strap, where the chip's supply comes in from beyond the west and east
# edges (flow/pair_power_sources.tcl prints them).
[power]
sources.VDD = [["TopMetal2", 12.68, 117.80], ["TopMetal2", 12.68, 317.80], ["TopMetal2", 12.68, 517.80], ["TopMetal2", 12.68, 717.80], ["TopMetal2", 12.68, 917.80], ["TopMetal2", 12.68, 1117.80], ["TopMetal2", 12.68, 1317.80], ["TopMetal2", 12.68, 1517.80], ["TopMetal2", 12.68, 1717.80], ["TopMetal2", 12.68, 1917.80], ["TopMetal2", 12.68, 2117.80], ["TopMetal2", 12.68, 2317.80], ["TopMetal2", 12.68, 2517.80], ["TopMetal2", 12.68, 2717.80], ["TopMetal2", 12.68, 2917.80], ["TopMetal2", 12.68, 3117.80], ["TopMetal2", 12.68, 3317.80], ["TopMetal2", 12.68, 3517.80], ["TopMetal2", 1900.60, 117.80], ["TopMetal2", 1900.60, 317.80], ["TopMetal2", 1900.60, 517.80], ["TopMetal2", 1900.60, 717.80], ["TopMetal2", 1900.60, 917.80], ["TopMetal2", 1900.60, 1117.80], ["TopMetal2", 1900.60, 1317.80], ["TopMetal2", 1900.60, 1517.80], ["TopMetal2", 1900.60, 1717.80], ["TopMetal2", 1900.60, 1917.80], ["TopMetal2", 1900.60, 2117.80], ["TopMetal2", 1900.60, 2317.80], ["TopMetal2", 1900.60, 2517.80], ["TopMetal2", 1900.60, 2717.80], ["TopMetal2", 1900.60, 2917.80], ["TopMetal2", 1900.60, 3117.80], ["TopMetal2", 1900.60, 3317.80], ["TopMetal2", 1900.60, 3517.80]]
sources.VSS = [["TopMetal2", 12.68, 217.80], ["TopMetal2", 12.68, 417.80], ["TopMetal2", 12.68, 617.80], ["TopMetal2", 12.68, 817.80], ["TopMetal2", 12.68, 1017.80], ["TopMetal2", 12.68, 1217.80], ["TopMetal2", 12.68, 1417.80], ["TopMetal2", 12.68, 1617.80], ["TopMetal2", 12.68, 1817.80], ["TopMetal2", 12.68, 2017.80], ["TopMetal2", 12.68, 2217.80], ["TopMetal2", 12.68, 2417.80], ["TopMetal2", 12.68, 2617.80], ["TopMetal2", 12.68, 2817.80], ["TopMetal2", 12.68, 3017.80], ["TopMetal2", 12.68, 3217.80], ["TopMetal2", 12.68, 3417.80], ["TopMetal2", 1900.60, 217.80], ["TopMetal2", 1900.60, 417.80], ["TopMetal2", 1900.60, 617.80], ["TopMetal2", 1900.60, 817.80], ["TopMetal2", 1900.60, 1017.80], ["TopMetal2", 1900.60, 1217.80], ["TopMetal2", 1900.60, 1417.80], ["TopMetal2", 1900.60, 1617.80], ["TopMetal2", 1900.60, 1817.80], ["TopMetal2", 1900.60, 2017.80], ["TopMetal2", 1900.60, 2217.80], ["TopMetal2", 1900.60, 2417.80], ["TopMetal2", 1900.60, 2617.80], ["TopMetal2", 1900.60, 2817.80], ["TopMetal2", 1900.60, 3017.80], ["TopMetal2", 1900.60, 3217.80], ["TopMetal2", 1900.60, 3417.80]]
