# Synthesis of the 140 MHz grade pkd_f140 at the slow corner: release 1.3's script (flow/synth.tcl) with ABC's
# delay target at the grade's period
yosys -import

set kit $::env(PLATFORM_DIR)
set slow_lib $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $::env(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
set out $::env(BUILD_DIR)

# cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $slow_lib $sram_lib

# RTL
set slang_args [list -D SYNTHESIS --ignore-assertions --top $::env(TOP)]
if {$::env(LIST_DEPTH) ne ""} {
    lappend slang_args -G LIST_DEPTH=$::env(LIST_DEPTH)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(TOP)

# generic synthesis
# The Kogge-Stone carry map shortens the 32-bit key compares of the list insertion.
synth -top $::env(TOP) -flatten -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(TOP) -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Registers keep their RTL names, which the scan stitcher, the equivalence check and the reports use.
yosys rename -wire t:*DFF*
opt -purge

# flip-flops
# sg13g2_dfrbp_2 and the clock gates are the kit's dont-use cells. The RTL instantiates its own gates.
set dont_use {-dont_use sg13g2_dfrbp_2 -dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1 -dont_use sg13g2_sighold}
dfflibmap -liberty $slow_lib {*}$dont_use
opt
setundef -zero

# combinational mapping
# The kit's area script maps for delay at the period and was faster here than the speed script. The buffers
# that it adds are removed at the floorplan, where the resizer buffers against placed wires instead.
set constr $out/abc.constr
set file [open $constr w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 0.006"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $slow_lib {*}$dont_use -constr $constr -D 7142

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# reports and netlist
tee -o $out/synth_check.rpt check
tee -o $out/synth_stat.rpt stat -liberty $slow_lib -liberty $sram_lib
set cells [llength [tee -q -s result.string select -list t:sg13g2_*]]
set buffers [llength [tee -q -s result.string select -list t:sg13g2_buf_*]]
set file [open $out/synth_cells.rpt w]
puts $file "cells $cells, without buffers [expr {$cells - $buffers}], buffers $buffers (SRAMs not counted)"
close $file
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
