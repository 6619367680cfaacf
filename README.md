# Bharani-PKD

Bharani-PKD is the sparse detection peak unit of a 60 GHz radar SoC. One macro, `pkd`, takes the coordinates of the
cells that a CFAR engine flagged in one range slice of the range-Doppler power map, tests each for a local peak in its
3x3 neighbourhood, interpolates its position and power to a fraction of a bin, and keeps the K strongest detections of
the frame in a sorted list. Four copies stand in a column and merge their lists down the chain. The macro is built in
IHP SG13G2 at 120 MHz around eight 512x32 single-port SRAMs that hold two frames of the map.

![routed pkd, units in colour](runs/pkd_units.png)

The routed `pkd` of release 1.5 at `LIST_DEPTH` = 24 (working build of the flow of commit 8c12f61), drawn by `make
image_units` with each unit in its own colour and the 72 clusters of spare cells in black.
The SRAM rows along the north and south edges face their pins to the logic band, the map, coordinate, clock, reset and
scan pins are on the west edge, and the chain enters at the north edge and leaves at the south edge over the gap in
each SRAM row. The list covers half of the band, and its entries stretch across it.

## Targets and results

There are three levels of the macro, each with a test top of two copies. Release 1.5 is the design of RTL freeze:
release 1.3 with the buffer lock record kept through a warm reset (*Bharani-PKD interface*, Reset). `pkd_eco1` adds
the static-target notch on configuration header bit 5 (*Bharani-PKD interface*, Revisions), from release 1.5's RTL
with `eco/notch.patch` through the same flow. `pkd_f140` is a speed grade with the function of `pkd_eco1` at 140 MHz
in the same slot, built from its own RTL patches and flow steps (`doc/f140.rst`); its figures are in the second table.

The figures come from the working build of 26 December, on the RTL of commit 4dd43bb and the flow of commit 8c12f61,
which puts an antenna diode at every SRAM input, with the grade's second ECO round of commit 1d75bf1. The views are
committed from that build, which was signed off with `make signoff_pkd RECORD=1`, `make REVISION=eco1 signoff_pkd
RECORD=1`, `make REVISION=f140 signoff_pkd RECORD=1` and each level's `pair_signoff` (`runs/signoff.csv`,
[runs/sram_antenna.rst](runs/sram_antenna.rst)). They have not been repeated from an empty `build/` in a clean
clone. Timing is at the slow corner (1.08 V, 125 C) in `func` unless the row says otherwise, with
scan flops, clock gates, 5% derates and 0.25 ns setup uncertainty in. Cell counts from synthesis leave out the 864
spare cells, which the flow adds at placement. Release 1.3's and release 1.4's figures are in
[runs/release_1.4.rst](runs/release_1.4.rst).

| target | specification | release 1.5 | `pkd_eco1` | run |
|---|---|---|---|---|
| idle and loaded throughput | at least 1.0 and 0.5 cells a cycle | 1.000 and 0.939 | 1.000 and 0.939 | bench `workload` |
| latency | at most 18 cycles | 14 | 14 | bench `workload` |
| size | about 32,000 cells, K from 24 to 40 | 33,613 logic cells, 7,031 flops | 33,597, 7,032 | sign-off |
| starting utilization | 52% of the area left by SRAMs and halos | 52.0% | 52.0% | `make check_floorplan` |
| outline | at most 2,141,745 um2 of die (goal), about 1.6 : 1 | 2,141,745 um2 (1,845.60 x 1,160.46 um), core 1.598 : 1 | the same | sign-off |
| spare cells | every register near spares | 864 in 72 clusters; every register within 140 um of a cluster (137.1 um at most); the spare flops tied off | the same | `make check_floorplan` |
| setup and hold, routed, after the ECO rounds | at least 0 in every mode and corner | +0.151 ns (slow), +0.050 ns (fast) | +0.165 ns, +0.050 ns | sign-off |
| clock tree | at most 2.7 ns insertion, 0.6 ns skew | 1.977 ns, 0.474 ns over registers and SRAMs routed; 1.840 ns mean and 0.392 ns by sign-off | 1.929 ns, 0.534 ns; 1.778 and 0.348 ns | `make check_clock_tree_final`, sign-off |
| port registers from the mean arrival | sign-off's 0.5 ns | 0.255 ns | 0.198 ns | sign-off |
| slew, capacitance, fanout | Liberty's and the SDC's | no miss | no miss | sign-off |
| static IR drop at the chip's feed points | at most 2% per rail | VDD 0.941 mV (0.078%), VSS 0.634 mV (0.053%) | VDD 1.06 mV, VSS 0.649 mV | sign-off |
| power on the workload at typical (goal) | at most 14.5 mW | 13.16 mW by sign-off, **16.07 mW with the SRAMs' access energy counted, a miss** | 13.11 mW, **16.02 mW, a miss** | sign-off, `make sram_energy` |
| clock power on the workload at typical (goal) | at most 7.0 mW | 5.74 mW | 5.65 mW | sign-off |
| DRC, LVS, antennas, router | no marker | 0, clean, 0, 0 | 0, clean, 0, 0 | sign-off |
| antennas on the GDS, the SRAMs' own metal and gates counted, a diode only from the metal that joins it | no gate over 200 on metal or 20 on vias | 0 nets over; 1,248 SRAM pins and 256 SRAM loads with a diode beside them | 0 nets over | `make check_antenna_gds` |
| equivalence, RTL against netlist, crossings, gate-level bench | pass | pass | pass | sign-off |
| RTL line and branch coverage | at least 90% | 100% and 99.53% | 100% and 99.53% | sign-off |
| mutants caught | 26 of 30, and 14 of 20 in control | 28 of 30, and 20 of 20 | 28 of 30, and 20 of 20 | sign-off |
| committed views equal to a rebuild | `rebuilt` | 6 of 6 | 6 of 6 | sign-off |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | `make signoff_pkd`, `make REVISION=eco1 signoff_pkd` |
| warm reset with frames unread, and ends of frame lost with a reset | every later frame's list from its own tile; no lock left | `reset_locks`, `reset_locks_fast`, `reset_locks_lost` pass; 13 of 13 fixed mutants caught | pass | `make reset_locks`, `make reset_lock_mutants` |
| scan shift through eight chains | every chain shifts its pattern | pass, 878 and 879 flops a chain | pass, 879 | `make scan_shift` |
| four-state reset | no control output unknown after reset | pass (cold reset of ten edges) | pass | `make four_state` |
| antenna figures in the abstract | every signal pin | 194 of 194 | 194 of 194 | `make check_lef_antenna` |
| abstract | the same outline and pins at every level | | equal to release 1.5's | `scripts/compare_abstracts.py` |
| test top, every check in both modes | SIGNOFF PASS | SIGNOFF PASS, 29 checks; setup +0.237 ns, hold +0.129 ns; its tree 2.579 ns from `clk` to the latest register; static drop VDD 0.707 mV, VSS 0.557 mV; 27 of 30 mutants; antennas on its GDS: 0 nets over | SIGNOFF PASS, 29 checks; setup +0.328 ns, hold +0.117 ns; tree 2.532 ns; antennas 0 | `make pair_signoff`, `make pair_antenna_gds` |
| Liberty views against flat timing | within 3% on every chain hop, without derates | pass at slow, typical and fast; worst +0.86% (`hop_data[47]` hold, slow and fast); flat hops setup 4.826 ns at slow, hold 0.411 ns at fast | pass; worst +0.95% | `make pair_models` |

| target | specification | `pkd_f140` | release 1.5 | run |
|---|---|---|---|---|
| clock | 140 MHz | 7.142 ns | 8.333 ns | `signoff/pkd_f140.limits.toml` |
| latency | at most 18 cycles | 15 to the list, 16 to the entry in its bank | 14 | bench `workload` |
| throughput, idle and loaded | at least 1.0 and 0.5 cells a cycle | 1.000 and 0.939 | 1.000 and 0.939 | bench `workload` |
| size | about 32,000 cells | 42,073 synthesized cells, 7,228 flops | 41,491, 7,031 | sign-off |
| outline, pins and supply pins | release 1.5's | equal: size, 196 pins, their shapes and the 46 supply shapes | | `make f140_abstract` |
| sign-off of the grade | SIGNOFF PASS | SIGNOFF PASS, 30 checks, goals among them | SIGNOFF PASS | `make REVISION=f140 signoff_pkd` |
| setup and hold, routed, every mode and corner | at least 0 | +0.140 ns (slow), +0.050 ns (fast) | +0.151 ns, +0.050 ns | sign-off |
| list loop, routed | meets | +0.252 ns | +0.151 ns | `make f140_groups` |
| SRAM clock lead over the read registers, derates in | at least 0.3 ns, clock edge at most 0.19 ns | 0.357 to 0.427 ns, edge at most 0.056 ns | | `make REVISION=f140 check_clock_tree_final` |
| clock tree | at most 2.7 ns insertion, 0.6 ns skew | 2.147 ns; **0.644 ns skew over registers and SRAMs, a miss of 44 ps** (0.465 ns by sign-off) | 1.977 ns, 0.474 ns | `make REVISION=f140 check_clock_tree_final` |
| port registers from the mean arrival | sign-off's 0.5 ns | 0.204 ns | 0.255 ns | sign-off |
| power on the workload at typical (goal) | at most 16.3 mW | 15.78 mW by sign-off; 19.18 mW with the SRAMs counted | 13.16 mW | sign-off, `make f140_energy` |
| clock power (goal) | at most 6.7 mW | 6.46 mW | 5.74 mW | sign-off |
| energy per cycle against release 1.5 | at most 1.10 both ways | 1.028 by sign-off (112.7 against 109.6 pJ), 1.023 counted (137.0 against 133.9 pJ) | | `make f140_energy` |
| static drop | at most 2% | VDD 0.826 mV (0.069%), VSS 1.15 mV (0.096%) | VDD 0.941 mV, VSS 0.634 mV | sign-off |
| DRC, LVS, antennas, equivalence, crossings, gate-level bench | pass | pass | pass | sign-off |
| antennas on the GDS, a diode counted only from the metal that joins it | no gate over 200 on metal or 20 on vias | 0 nets over | 0 nets over | `make REVISION=f140 check_antenna_gds` |
| coverage, mutants | 90%, 26 of 30 and 14 of 20 | 100% and 99.59%; 27 of 30 and 20 of 20; 191 of the changed logic's 191 | 100% and 99.53%; 28 of 30 | sign-off, `make f140_mutants` |
| warm-reset cases, scan shift, four-state reset, port resets, floorplan | pass | pass, 903 and 904 flops a chain | pass | `make reset_locks`, `make REVISION=f140 ...` |
| committed views equal to the rebuild | `rebuilt` | 6 of 6 | 6 of 6 | sign-off |
| test top `pkd_pair_f140` | SIGNOFF PASS | SIGNOFF PASS, 29 checks; setup +0.161 ns, hold +0.139 ns; **its tree check 2.748 ns from `clk` to the latest register, a miss of 48 ps**; antennas on its GDS: 0 nets over | | `make REVISION=f140 pair_signoff`, `make REVISION=f140 pair_antenna_gds` |
| Liberty views against flat timing | within 3% on every hop | +0.92%, -0.64%, +0.88% at slow, typical and fast | +0.86%, -0.68%, +0.86% | `make REVISION=f140 pair_models` |

## Status

Every level now has an antenna diode at each SRAM input, beside each gate that an SRAM output drives and at each SRAM
clock pin ([runs/sram_antenna.rst](runs/sram_antenna.rst)). On the GDS of release 1.5 before this (commit fa593aa),
nets into SRAM address pins broke the kit's antenna ratio of 200 once the metal and gates inside the SRAMs are counted
and a diode counts only from the metal that joins it: bank 1's `A_ADDR[6]` of `pkd_eco1` at 247.7 on Metal3 in a
rebuild of fa593aa here, and six address pins of `pkd_f140` at 223 to 251 on the GDS of fa593aa from a clean
checkout. Sign-off's `antenna` check, the flow's `check_antennas` and the kit's own deck passed them. `make
check_antenna_gds` now runs the kit's deck in that stricter form on each level's GDS (`make pair_antenna_gds` on the
test tops); it finds no net over a limit on any of the six levels of the flow of 8c12f61, and `make
check_antenna_gds_fault` (in CI) sees it fail on an SRAM pin with a long wire and no diode, or a diode that only Metal3
joins. Every level was built again from synthesis for it, and all six give SIGNOFF PASS. The grade's second ECO round
now sizes the buffers on its nearly failing paths in place of the resizer's setup repair, which it leaves out
(commit 1d75bf1): its first round had left the list loop at -0.024 ns, and the grade now meets setup by 0.140 ns. The
grade's two tree misses grew in this build: routed skew 0.644 ns (0.612 ns before) and its test top's insertion
2.748 ns (2.710 ns before).

Release 1.5 is release 1.3 with the map writer's buffer lock record kept through a warm reset, so a reset of the block
alone no longer lets the integrator overwrite frames that are still to be read (*Bharani-PKD interface*, Reset;
[runs/release_1.5.rst](runs/release_1.5.rst)). A reset that holds `rst_n` low for eight edges or more is a cold reset
and clears the record, so power-up and the end of scan test need one; a reset of one copy alone must be shorter. Every
level takes the change and was built again from synthesis: `pkd`, `pkd_eco1` and `pkd_f140`, each with its test top.
In the working build all six levels give SIGNOFF PASS: `pkd` and `pkd_eco1` with 30 checks each, `pkd_f140` with 30,
and the three test tops with 29 each. Two of the project's own tree checks miss on the grade: its routed skew over
registers and SRAMs is 0.644 ns against 0.6 ns, and its test top's insertion 2.748 ns against 2.7 ns; both stand in
`signoff/pending`, and the test top's later stages were run past its check. Every other project check passed at every
level, the warm-reset cases among them.

The release 1.5 run of `make signoff RECORD=1 RELEASE=1` in a clean clone from an empty `build/` is not made: the
figures come from the working build of 26 December, whose targets ran one by one, and they have not been repeated
from an empty `build/` or in a clone. `make signoff` as a whole and sign-off's release runs (`--release`, with the planted faults)
were not run on release 1.5.

`pkd_eco1` is now built from release 1.5's RTL with `eco/notch.patch` through the same flow. The metal ECO that made
it from release 1.3's routed database (`eco/run.sh`, `eco/notch.tcl` and the scripts beside them) found its gates by
their structure in release 1.3's netlist and does not fit release 1.5's, so it stays in `eco/` outside the build and
CI; it runs at commit 94227af, the release 1.4 commit ([runs/release_1.4.rst](runs/release_1.4.rst)). Release 1.5
changes every mask in any case. The floorplan now holds the core at the outline fixed at RTL freeze, which the
utilization rule alone would have widened by two sites for release 1.5's ten more flip-flops. Both ECO rounds size
the round's own fanout and wire buffers up to `sg13g2_buf_4`, and the second round's setup repair leaves out buffer
removal, where the resizer stopped with signal 11 on release 1.5's `pkd` (commits 599e4b8, ad89290 and 7bf6110).

Release 1.4 (release 1.3 and its metal revision `pkd_eco1`, each with its test top) was signed off from a clean clone
of 94227af whose `build/` started empty ([runs/release_1.4.rst](runs/release_1.4.rst)), and a clean clone of 4ae1223
on 24 December gave the same stage files. Releases 1.3 (commit ba968a3), 1.2 (186a7da) and 1.1 (0b795b8) stay
buildable from their commits. RTL freeze stands at the RTL of commit 4dd43bb. The outline is fixed at 1,845.60 x
1,160.46 um.

Release 1.5 with the SRAM diodes takes 13.16 mW on the workload at typical by sign-off, 5.74 mW of it in the clock
(release 1.3: 12.71 and 5.28 mW). Sign-off prices the eight SRAMs at 0.37 mW, because it evaluates the access
conditions of their `A_CLK` power from each enable's own probability. Counted from the workload on the routed netlist
(`make sram_energy`), they take 3.28 mW, so release 1.5 takes 16.07 mW and misses the goal of 14.5 mW by 1.57 mW, and
`pkd_eco1` 16.02 mW, a miss of 1.52 mW. The goal stands, and the power goals of `pkd` and `pkd_eco1` are `tool:` rows
in `signoff/pending`, with the project's count standing in for the SRAM share; signoff 1.6d still gives the SRAMs
0.367 mW. The grade's energy per cycle stays within 1.10 times release 1.5's both ways (1.028 by sign-off, 1.023
counted); its power goal of 16.3 mW, which comes from release 1.3's sign-off figure, is met by sign-off (15.78 mW) and
missed counted (19.18 mW). The spare flops are tied off and leave the clock tree and the scan chains, so they cost nothing until
an ECO clocks one (the steps are in the integration notes, *ECOs*). `make power_breakdown` splits the clock and
register power by part, unit and clock gate, and sets the SRAMs' counted power beside sign-off's; it was not run on
release 1.5.

Release 1.1 had been signed off on one build, and a later `make signoff` in a clean clone of 0b795b8 from an empty
`build/` failed `rebuilt` at `pkd` (setup +0.074 ns) and `levels` at the test top; its logs are not kept here. A
rebuild of 0b795b8 on this machine at the Makefile's eight threads repeated the release 1.1 build exactly, every stage
database, the DEF and the six views ([runs/repeat.rst](runs/repeat.rst)), so what made that run differ is not known.

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`, with `map_ready` given cycle by cycle and the cold
and warm reset), the review table (`doc/design_review.rst`, rows W1 to W4 for the warm reset, A1 for the SRAM
antennas), the floorplan and integration notes, the reference model, the RTL of every unit at full size, the testbenches of both levels (locked)
and the warm-reset cases on a patched copy, the constraints of both modes, the flow from synthesis to GDS with its
two ECO rounds, the spare cells with their flops tied off, the power breakdown and goals, the hand-off views
(committed in `views/`, `views_eco1/` and `views_f140/`, with antenna figures in the abstract) and the test top, the
project's own checks (floorplan, spares and scan, port resets, clock tree, scan shift, four-state reset, flat timing,
model check, the abstract's antenna figures, the antennas of the GDS with the SRAMs' inside and the warm-reset cases
with their mutants), the unit table and
picture (`make image_units`), RTL freeze, the revision `pkd_eco1` (its RTL patch, model, notch case and review rows
E1 to E10) and the grade `pkd_f140`. The ECO round's SRAM output and enable mends find nothing: the read registers
sit at their SRAM pins and every enable driver beside its gate (review R18 and R19). No scan chain ends on a flop
that drives more than four loads, so every `scan_out` is taken from a short net of its own (R24).

Open: the grade's routed tree misses its skew limit by 44 ps and its test top's insertion limit by 48 ps (see
[runs/sram_antenna.rst](runs/sram_antenna.rst) and [runs/release_1.5.rst](runs/release_1.5.rst)); a tree whose read
registers aim nearer their SRAMs cut the skew but broke bank 5's lead on the build before the SRAM diodes, and another
was not tried. The clean-clone release run of release 1.5 is not made. The latency
delay buffers that the tree builder puts on the ungated clock of `pkd` and `pkd_eco1` are not resized, as the grade's
are. The registered target bank select that would give the list insertion loop margin by design was not made (a change
after RTL freeze). The unit fences stay a trial behind `UNIT_FENCES=1` ([runs/unit_plan.rst](runs/unit_plan.rst)). The
72 spare flops are not scan tested, since they hold no logic; one that an ECO uses stays off the chains unless the ECO
stitches it in. The specification's limits for the test top give no `cells` (sign-off's size check takes the 64,000 of
two copies from `signoff/pkd_pair.toml`) and name only the clock `clk`. Earlier releases: 1.4
([runs/release_1.4.rst](runs/release_1.4.rst)), 1.3 ([runs/release_1.3.rst](runs/release_1.3.rst)), 1.2
([runs/release_1.2.rst](runs/release_1.2.rst)), 1.1 ([runs/release_1.1.rst](runs/release_1.1.rst)) and 1.0
([runs/release_1.0.rst](runs/release_1.0.rst)).

Known weaknesses: two mutants of sign-off's draw survive the twelve runs of `pkd` and `pkd_eco1`. One changes a
divider quotient of 128 into 127, which both round to an offset of 64, so no input can show it. The other inverts
`eof_pending[1]`, which only a warm reset with an end of frame in flight shows; the warm-reset cases catch it, but
they are not among sign-off's twelve runs. At the test top three mutants on `scan_in` survive, because the RTL
ties `scan_out` to 0; the scan chains are tested on the netlist by `make scan_shift`. The benches assert reset four
edges after power-up, because a two-state simulator does not apply an asynchronous reset that is low from time zero
(see [runs/signoff_pair.rst](runs/signoff_pair.rst)); a power-up with reset already low is therefore not simulated.
The `map_ready` check of the bench leaves open the edges whose value depends on when the gather issues an end-of-frame
word, which the ports do not show. The unit table gives logic between two units to the unit that takes most of its
loads, so its areas and crossings depend on that rule.

The warm reset's weak points: the cold and the warm reset differ only in length, so a reset of one copy that the
integrator holds for eight edges or more clears the lock record and brings the old fault back, and an asynchronous
`rst_n` needs the margins that the integration notes give. The locked bench's map port model clears its record at
every reset, so the warm-reset cases run on a patched copy (`tests/reset_locks/map_port.patch`), which the locked
bench has not taken. Its twelve runs pass at every level on release 1.5, and the grade's `f140_stages` was changed to
send the end of frame of the frame that its reset cut. Warm resets of one to three edges are not
simulated. Shift and capture leave scan data in the record, so the interface asks for a cold reset after test.
A frame whose end of frame never comes keeps its buffer locked until a cold reset.

The SRAM diodes' weak points: nothing in the flow makes the router join a diode to its SRAM pin on Metal2; the
check of the GDS shows that it did, build by build, and it runs outside CI (10 to 14 minutes a level). Sign-off's
`antenna` check and the flow's `check_antennas` still see only the SRAM's abstract. The check names the SRAM and the
place of an offending gate inside it, not the pin. The grade of fa593aa and `pkd` of fa593aa were not built again to
show their faults with the check; `pkd_eco1` of fa593aa was.

The grade's weak points: its sign-off bench lists the case `f140_stages` in place of `table_limits` among its
twelve runs (`designs/pkd_f140.json`; sign-off takes at most twelve, and `f140_stages` opens with `table_limits`'s
sequence); sign-off's three surviving mutants on it (16, `u_chain_in.up_frame[0]` in its hold mux, and 28, no reset on
`u_interp.entry_data`, argued equivalent from the RTL, not proven; and 23, `eof_pending[1]` inverted, which the
warm-reset cases catch, `make reset_lock_mutants`), its routed skew and its test top's insertion, over by 44 and 48 ps,
and its second ECO round sizes buffers on nearly failing paths but runs no other setup repair. The grade's ECO stage keys hash
`f140/flow/eco.tcl` but not `flow/eco.tcl`, which it sources.

## Tools

The project needs the machine's installed tools and the IHP SG13G2 kit in `$PDK_ROOT` (the Makefile gives a default):
`signoff` (the project's sign-off command; only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make and Python 3. `.ci/run` checks that they are there
and installs the few Debian packages it needs.

## Use

The test command is `make ci`. It runs the model's tests, the strict antenna deck on its three small layouts
(`make check_antenna_gds_fault`), checks that the committed cases are what the generator writes, lints the RTL of every level, runs the unit benches, runs sign-off's `lock`, `design`, `bench`, `coverage`
and `mutants` checks on release 1.5 and `lock`, `design` and `bench` on `pkd_eco1` (whose patch must apply to the
frozen RTL), runs the warm-reset cases at every level with their fault check and fixed mutants, runs the mutants of
the notch logic, runs the flow through detailed placement with the floorplan and
scan check and the port-reset check (each also seen to fail on a spoiled copy), and runs sign-off's early checks on
the placed `pkd` and the synthesized `pkd_pair`, with the grade's function, mutants, abstract comparison and flow through global placement. It takes about 20 minutes on 15 cores. `make signoff` rebuilds
every level to GDS: the grade with its test top as one chain, `pkd` to its views beside it, and then release 1.5
with its test top and `pkd_eco1` with its own side by side (`scripts/signoff_all.sh`), each signed off with the project's own checks, the antenna check of the GDS among them. `RECORD=1` writes
`runs/signoff.csv`, `RELEASE=1` ends each chain with sign-off's release runs, and it ends with `make checksums` and
`make host_record`. In the release 1.4 run it took 120 minutes from an empty `build/`. `make signoff_pkd`
runs the whole sign-off of `pkd` on the routed database, and `mk/pair.mk` holds the test top's stages.

| command | result |
|---|---|
| `make bench` | the twelve bench runs in Verilator |
| `make reset_locks`, `make reset_lock_mutants` | the three warm-reset cases at every level on the bench copy that follows the lock record (`tests/reset_locks/`), and thirteen fixed mutants of the record and the cold-reset count |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make place` | synthesis to detailed placement in `build/pkd/` |
| `make timing` | worst paths by group after placement |
| `make image` | `runs/pkd_placed.png` |
| `make views` | the hand-off views in `build/pkd/views/`, and `make views_commit` copies the committed ones to `views/` |
| `make check_lef_antenna` | fails when a signal pin of the abstract has no antenna figure |
| `make check_antenna_gds`, `make pair_antenna_gds` | the kit's antenna deck on the level's or the test top's final GDS, a diode counted only from the metal that joins it, with each net over a limit listed (`build/LEVEL/antenna_gds.rpt`; 10 to 14 minutes) |
| `make check_antenna_gds_fault` | the same deck on an SRAM with a 300 um wire on an address pin: must fail without a diode and with one that only Metal3 joins, and pass with one joined on Metal2 |
| `make integration_figures` | `runs/integration_figures.rst` from the last whole run |
| `make views_record` | sizes and checksums of the netlist, SPEF and GDS for the release record |
| `make checksums` | `runs/checksums.txt`, the size and SHA-256 of every stage file and view of both levels in flow order (GDS with their dates zeroed), and `scripts/checksums.py --compare OTHER` names the first stage that differs from another list |
| `make power_breakdown` | `runs/power_breakdown.rst`, the clock and register power of the last sign-off run by part, unit and clock gate, with the free-running registers by unit (`SIGNOFF_DIR` and `POWER_OUT` point it at another run) |
| `make eco1_rtl`, `make eco1_final` | the revision's RTL (the frozen RTL with `eco/notch.patch`) and its routed database in `build/pkd_eco1/`, built by release 1.5's flow |
| `make REVISION=eco1 TARGET` | a target of `pkd` (views, `signoff_pkd`, `scan_shift`, `pair_signoff`, ...) on the revision, in its own folders |
| `make host_record` | `runs/host.txt`, the machine's CPU, cores, memory and OS, the tool versions and the flow's thread counts |
| `make REVISION=f140 TARGET` | a target of `pkd` (`final`, `views`, `signoff_pkd`, `check_clock_tree_final`, `pair_signoff`, `image_units`, ...) on the grade, in `build/pkd_f140/` and `build/pkd_pair_f140/` |
| `make f140_trial`, `make f140_function`, `make f140_mutants` | the placed trial of the starting RTL at 140 MHz, the grade's bench by sign-off, and the mutants of its changed logic |
| `make f140_energy`, `make f140_groups`, `make f140_abstract` | the grade's energy per cycle against release 1.5's both ways, the slack tables by group against release 1.5, and its abstract against release 1.5's |

`build/` holds every built file and is not committed. A stage reruns when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | the testbench, the generated cases and the unit benches |
| `model/` | the reference model and the case generator |
| `constraints/` | SDC for `func` and `shift` |
| `flow/`, `scripts/` | the Yosys and OpenROAD stages and the project's own checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, floorplan, integration notes and review |
| `views/`, `views_eco1/`, `views_f140/` | the committed hand-off views of release 1.5, `pkd_eco1` and `pkd_f140`: abstract, Liberty by corner and SDC by mode (generated) |
| `f140/` | the grade `pkd_f140`: its RTL patches and the flow scripts where it differs from release 1.5's |
| `eco/` | the revision `pkd_eco1`: its RTL patch, and the scripts of the metal ECO that made it from release 1.3's routed database, which run at commit 94227af and are not part of the build |
| `runs/` | the run table and a record of each run that decided something |
