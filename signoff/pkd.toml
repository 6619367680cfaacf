include = "signoff/pkd.limits.toml"
design = "designs/pkd.json"

[files]
synth = "build/pkd/synth.v"
odb = "build/pkd/final.odb"
gds = "build/pkd/final.gds"

# make views writes the hand-off views here. With -D views=FOLDER the comparison and the faults in the views
# take another build's.
[vars]
views = "build/pkd/views"

[[mode]]
name = "func"
sdc = ["constraints/pkd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pkd.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before the power grid and stitched by location after global placement"

# reset synchronizer in func; test_mode bypasses it
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted and released through the two-stage synchronizer in pkd_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test_mode rst_n drives every register's reset directly so that scan controls it"

# Bit 13 is reserved in every kind of coordinate word, and the interface document says reserved bits are ignored.
[[allow]]
what = "unread_input"
names = ["coord_data[13]"]
reason = "reserved in every kind of coordinate word; the interface ignores reserved bits"

# Feed points where the chip's TopMetal2 straps cross the TopMetal1 supply pins, at the pitch that
# doc/integration.rst gives (scripts/power_sources.tcl prints them from the routed database).
[power]
sources.VDD = [["TopMetal1", 17.42, 80.00], ["TopMetal1", 83.28, 80.00], ["TopMetal1", 184.08, 80.00], ["TopMetal1", 284.88, 80.00], ["TopMetal1", 385.68, 80.00], ["TopMetal1", 486.48, 80.00], ["TopMetal1", 587.28, 80.00], ["TopMetal1", 688.08, 80.00], ["TopMetal1", 788.88, 80.00], ["TopMetal1", 889.68, 80.00], ["TopMetal1", 922.58, 80.00], ["TopMetal1", 990.48, 80.00], ["TopMetal1", 1091.28, 80.00], ["TopMetal1", 1192.08, 80.00], ["TopMetal1", 1292.88, 80.00], ["TopMetal1", 1393.68, 80.00], ["TopMetal1", 1494.48, 80.00], ["TopMetal1", 1595.28, 80.00], ["TopMetal1", 1696.08, 80.00], ["TopMetal1", 1796.88, 80.00], ["TopMetal1", 1836.86, 80.00], ["TopMetal1", 83.28, 280.00], ["TopMetal1", 184.08, 280.00], ["TopMetal1", 284.88, 280.00], ["TopMetal1", 385.68, 280.00], ["TopMetal1", 486.48, 280.00], ["TopMetal1", 587.28, 280.00], ["TopMetal1", 688.08, 280.00], ["TopMetal1", 788.88, 280.00], ["TopMetal1", 889.68, 280.00], ["TopMetal1", 990.48, 280.00], ["TopMetal1", 1091.28, 280.00], ["TopMetal1", 1192.08, 280.00], ["TopMetal1", 1292.88, 280.00], ["TopMetal1", 1393.68, 280.00], ["TopMetal1", 1494.48, 280.00], ["TopMetal1", 1595.28, 280.00], ["TopMetal1", 1696.08, 280.00], ["TopMetal1", 1796.88, 280.00], ["TopMetal1", 83.28, 480.00], ["TopMetal1", 184.08, 480.00], ["TopMetal1", 284.88, 480.00], ["TopMetal1", 385.68, 480.00], ["TopMetal1", 486.48, 480.00], ["TopMetal1", 587.28, 480.00], ["TopMetal1", 688.08, 480.00], ["TopMetal1", 788.88, 480.00], ["TopMetal1", 889.68, 480.00], ["TopMetal1", 990.48, 480.00], ["TopMetal1", 1091.28, 480.00], ["TopMetal1", 1192.08, 480.00], ["TopMetal1", 1292.88, 480.00], ["TopMetal1", 1393.68, 480.00], ["TopMetal1", 1494.48, 480.00], ["TopMetal1", 1595.28, 480.00], ["TopMetal1", 1696.08, 480.00], ["TopMetal1", 1796.88, 480.00], ["TopMetal1", 83.28, 680.00], ["TopMetal1", 184.08, 680.00], ["TopMetal1", 284.88, 680.00], ["TopMetal1", 385.68, 680.00], ["TopMetal1", 486.48, 680.00], ["TopMetal1", 587.28, 680.00], ["TopMetal1", 688.08, 680.00], ["TopMetal1", 788.88, 680.00], ["TopMetal1", 889.68, 680.00], ["TopMetal1", 990.48, 680.00], ["TopMetal1", 1091.28, 680.00], ["TopMetal1", 1192.08, 680.00], ["TopMetal1", 1292.88, 680.00], ["TopMetal1", 1393.68, 680.00], ["TopMetal1", 1494.48, 680.00], ["TopMetal1", 1595.28, 680.00], ["TopMetal1", 1696.08, 680.00], ["TopMetal1", 1796.88, 680.00], ["TopMetal1", 83.28, 880.00], ["TopMetal1", 184.08, 880.00], ["TopMetal1", 284.88, 880.00], ["TopMetal1", 385.68, 880.00], ["TopMetal1", 486.48, 880.00], ["TopMetal1", 587.28, 880.00], ["TopMetal1", 688.08, 880.00], ["TopMetal1", 788.88, 880.00], ["TopMetal1", 889.68, 880.00], ["TopMetal1", 990.48, 880.00], ["TopMetal1", 1091.28, 880.00], ["TopMetal1", 1192.08, 880.00], ["TopMetal1", 1292.88, 880.00], ["TopMetal1", 1393.68, 880.00], ["TopMetal1", 1494.48, 880.00], ["TopMetal1", 1595.28, 880.00], ["TopMetal1", 1696.08, 880.00], ["TopMetal1", 1796.88, 880.00], ["TopMetal1", 17.42, 1080.00], ["TopMetal1", 83.28, 1080.00], ["TopMetal1", 184.08, 1080.00], ["TopMetal1", 284.88, 1080.00], ["TopMetal1", 385.68, 1080.00], ["TopMetal1", 486.48, 1080.00], ["TopMetal1", 587.28, 1080.00], ["TopMetal1", 688.08, 1080.00], ["TopMetal1", 788.88, 1080.00], ["TopMetal1", 889.68, 1080.00], ["TopMetal1", 922.58, 1080.00], ["TopMetal1", 990.48, 1080.00], ["TopMetal1", 1091.28, 1080.00], ["TopMetal1", 1192.08, 1080.00], ["TopMetal1", 1292.88, 1080.00], ["TopMetal1", 1393.68, 1080.00], ["TopMetal1", 1494.48, 1080.00], ["TopMetal1", 1595.28, 1080.00], ["TopMetal1", 1696.08, 1080.00], ["TopMetal1", 1796.88, 1080.00], ["TopMetal1", 1836.86, 1080.00]]
sources.VSS = [["TopMetal1", 10.58, 180.00], ["TopMetal1", 32.88, 180.00], ["TopMetal1", 133.68, 180.00], ["TopMetal1", 234.48, 180.00], ["TopMetal1", 335.28, 180.00], ["TopMetal1", 436.08, 180.00], ["TopMetal1", 536.88, 180.00], ["TopMetal1", 637.68, 180.00], ["TopMetal1", 738.48, 180.00], ["TopMetal1", 839.28, 180.00], ["TopMetal1", 940.08, 180.00], ["TopMetal1", 1040.88, 180.00], ["TopMetal1", 1141.68, 180.00], ["TopMetal1", 1242.48, 180.00], ["TopMetal1", 1343.28, 180.00], ["TopMetal1", 1444.08, 180.00], ["TopMetal1", 1544.88, 180.00], ["TopMetal1", 1645.68, 180.00], ["TopMetal1", 1746.48, 180.00], ["TopMetal1", 1830.02, 180.00], ["TopMetal1", 32.88, 380.00], ["TopMetal1", 133.68, 380.00], ["TopMetal1", 234.48, 380.00], ["TopMetal1", 335.28, 380.00], ["TopMetal1", 436.08, 380.00], ["TopMetal1", 536.88, 380.00], ["TopMetal1", 637.68, 380.00], ["TopMetal1", 738.48, 380.00], ["TopMetal1", 839.28, 380.00], ["TopMetal1", 940.08, 380.00], ["TopMetal1", 1040.88, 380.00], ["TopMetal1", 1141.68, 380.00], ["TopMetal1", 1242.48, 380.00], ["TopMetal1", 1343.28, 380.00], ["TopMetal1", 1444.08, 380.00], ["TopMetal1", 1544.88, 380.00], ["TopMetal1", 1645.68, 380.00], ["TopMetal1", 1746.48, 380.00], ["TopMetal1", 32.88, 580.00], ["TopMetal1", 133.68, 580.00], ["TopMetal1", 234.48, 580.00], ["TopMetal1", 335.28, 580.00], ["TopMetal1", 436.08, 580.00], ["TopMetal1", 536.88, 580.00], ["TopMetal1", 637.68, 580.00], ["TopMetal1", 738.48, 580.00], ["TopMetal1", 839.28, 580.00], ["TopMetal1", 940.08, 580.00], ["TopMetal1", 1040.88, 580.00], ["TopMetal1", 1141.68, 580.00], ["TopMetal1", 1242.48, 580.00], ["TopMetal1", 1343.28, 580.00], ["TopMetal1", 1444.08, 580.00], ["TopMetal1", 1544.88, 580.00], ["TopMetal1", 1645.68, 580.00], ["TopMetal1", 1746.48, 580.00], ["TopMetal1", 32.88, 780.00], ["TopMetal1", 133.68, 780.00], ["TopMetal1", 234.48, 780.00], ["TopMetal1", 335.28, 780.00], ["TopMetal1", 436.08, 780.00], ["TopMetal1", 536.88, 780.00], ["TopMetal1", 637.68, 780.00], ["TopMetal1", 738.48, 780.00], ["TopMetal1", 839.28, 780.00], ["TopMetal1", 940.08, 780.00], ["TopMetal1", 1040.88, 780.00], ["TopMetal1", 1141.68, 780.00], ["TopMetal1", 1242.48, 780.00], ["TopMetal1", 1343.28, 780.00], ["TopMetal1", 1444.08, 780.00], ["TopMetal1", 1544.88, 780.00], ["TopMetal1", 1645.68, 780.00], ["TopMetal1", 1746.48, 780.00], ["TopMetal1", 10.58, 980.00], ["TopMetal1", 32.88, 980.00], ["TopMetal1", 133.68, 980.00], ["TopMetal1", 234.48, 980.00], ["TopMetal1", 335.28, 980.00], ["TopMetal1", 436.08, 980.00], ["TopMetal1", 536.88, 980.00], ["TopMetal1", 637.68, 980.00], ["TopMetal1", 738.48, 980.00], ["TopMetal1", 839.28, 980.00], ["TopMetal1", 940.08, 980.00], ["TopMetal1", 1040.88, 980.00], ["TopMetal1", 1141.68, 980.00], ["TopMetal1", 1242.48, 980.00], ["TopMetal1", 1343.28, 980.00], ["TopMetal1", 1444.08, 980.00], ["TopMetal1", 1544.88, 980.00], ["TopMetal1", 1645.68, 980.00], ["TopMetal1", 1746.48, 980.00], ["TopMetal1", 1830.02, 980.00]]

# Power of release 1.5 on the workload at typical, spares in, against 16.80 mW and 8.99 mW of clock in release 1.2.
[[goal]]
figure = "power_mw"
max = 14.5

[[goal]]
figure = "clock_power_mw"
max = 7.0

# The committed hand-off views must equal the ones that make views has just built.
[[rebuilt]]
committed = "views/pkd.lef"
built = "$views/pkd.lef"

[[rebuilt]]
committed = "views/pkd_*.lib"
built = "$views/pkd_*.lib"

[[rebuilt]]
committed = "views/pkd_*.sdc"
built = "$views/pkd_*.sdc"

# The project's own checks, each on a copy of the build with its fault planted. A command that reads a database
# names it with make -o, so that make takes the spoiled files as they stand and starts no flow stage. The test
# top's stage keys hash pkd's views, so without it the spoiled model would restart the test top's flow.
[[fault]]
name = "models_wrong_corner"
build = "cp $views/pkd_fast.lib $views/pkd_slow.lib"
command = "make -o build/pkd_pair/final.odb pair_models PKD_VIEWS=$views"
says = "FAIL  models slow"
needs = ["$views/pkd.v", "$views/pkd_*.spef"]
release = true

# The tree check writes its verdicts to the stage log, so they are printed from there.
[[fault]]
name = "clock_tree_delay"
build = "openroad -no_init -exit tests/faults/clock_delay.tcl"
command = "rm -f build/pkd/7_cts.rpt && make -o build/pkd/7_cts.odb check_clock_tree THREADS=1 || { grep FAIL build/pkd/7_cts_check.log; exit 1; }"
says = "FAIL  insertion"
needs = ["build/pkd/7_cts.odb"]
release = true

[[fault]]
name = "floorplan_sram_mirrored"
build = "openroad -no_init -exit tests/faults/sram_mirrored.tcl"
command = "make -o build/pkd/5_place.odb check_floorplan"
says = "FAIL  macros/bank0"
needs = ["build/pkd/5_place.odb", "build/pkd/2_floorplan.odb"]
release = true

[[fault]]
name = "floorplan_scan_cut"
build = "openroad -no_init -exit tests/faults/scan_link_cut.tcl"
command = "make -o build/pkd/5_place.odb check_floorplan"
says = "FAIL  scan/all"
needs = ["build/pkd/5_place.odb", "build/pkd/2_floorplan.odb"]
release = true

[[fault]]
name = "port_reset_on_tree"
build = "openroad -no_init -exit tests/faults/port_reset.tcl"
command = "make -o build/pkd/5_place.odb check_port_resets"
says = "FAIL  chain_in_ready"
needs = ["build/pkd/5_place.odb"]
release = true

# scripts/scan_shift.tcl writes the spoiled netlist where scan_shift reads it.
[[fault]]
name = "scan_chain_cut"
build = "DAMAGE=1 openroad -no_init -exit scripts/scan_shift.tcl"
command = "make -o build/pkd/5_place.odb scan_shift"
says = "FAIL  chain 2 is cut"
needs = ["build/pkd/5_place.odb"]
release = true

[[fault]]
patch = "tests/faults/four_state_reset.patch"
command = "make four_state"
says = "FOUR_STATE FAIL"
release = true

[[fault]]
name = "lef_antenna_stripped"
build = "sed -i '/^  PIN chain_in_valid$/,/^  END chain_in_valid$/{/ANTENNA/d}' $views/pkd.lef"
command = "make -o $views/pkd.lef check_lef_antenna V=$views"
says = "FAIL  chain_in_valid"
release = true
