# Bharani-PKD

Bharani-PKD is the sparse detection peak unit of a 60 GHz radar SoC. One macro, `pkd`, takes the coordinates of the
cells that a CFAR engine flagged in one range slice of the range-Doppler power map, tests each for a local peak in its
3x3 neighbourhood, interpolates its position and power to a fraction of a bin, and keeps the K strongest detections of
the frame in a sorted list. Four copies stand in a column and merge their lists down the chain. The macro is built in
IHP SG13G2 at 120 MHz around eight 512x32 single-port SRAMs that hold two frames of the map.

![routed pkd, units in colour](runs/pkd_units.png)

The routed `pkd` of release 1.3 at `LIST_DEPTH` = 24 (flow of commit 067c8fc), drawn by `make image_units` with each
unit in its own colour and the 72 clusters of spare cells in black.
The SRAM rows along the north and south edges face their pins to the logic band, the map, coordinate, clock, reset and
scan pins are on the west edge, and the chain enters at the north edge and leaves at the south edge over the gap in
each SRAM row. The list covers half of the band, and its entries stretch across it.

## Targets and results

There are three levels of the macro. Release 1.3 is the design of RTL freeze, and `pkd_eco1` is release 1.3 changed
in metal alone to add the static-target notch on configuration header bit 5 (*Bharani-PKD interface*, Revisions).
`pkd_f140` is a speed grade with the function of `pkd_eco1` at 140 MHz in release 1.3's slot, built from its own RTL
patches and flow steps (`doc/f140.rst`); its figures are in the second table. The
placed figures come from a clean clone of commit 8fef36b (RTL of e8a9ea3) run by `.ci/run`, with timing after
detailed placement, an ideal clock and placement parasitics. The routed, sign-off and model check figures of both
revisions come from the release 1.4 run ([runs/release_1.4.rst](runs/release_1.4.rst)): `make signoff RECORD=1
RELEASE=1` in a clean clone of the release commit 94227af whose `build/` started empty, which built release 1.3
with the flow of commit 067c8fc and the RTL of 7579c5f, its database equal file for file to the release 1.3 run's, and
`pkd_eco1` on it with the ECO of commit a982603. Sign-off's figures are in `runs/signoff.csv`, committed from that run.
Timing is at the slow corner (1.08 V, 125 C) in `func` unless the row says otherwise, with scan flops, clock gates, 5%
derates and 0.25 ns setup uncertainty in. Cell counts and areas from synthesis leave out the 864 spare cells, which the
flow adds at placement; the routed cell area includes them. A row names `pkd_eco1` where its figure differs.

| target | specification | measured | run |
|---|---|---|---|
| idle throughput | at least 1.0 cell a cycle | 1.000 | bench `workload` |
| loaded throughput | at least 0.5 cell a cycle | 0.939 | bench `workload` |
| latency | at most 18 cycles | 14 | bench `workload` |
| size | about 32,000 cells, K from 24 to 40 | 33,426 logic cells at K = 24, spares left out | [runs/sizing.rst](runs/sizing.rst) |
| setup after placement | at least -0.42 ns | -0.019 ns | [runs/placement_k24.rst](runs/placement_k24.rst) |
| starting utilization | 52% of the area left by SRAMs and halos | 51.9% | `make floorplan` |
| outline | at most 2,141,745 um2 of die (goal), about 1.6 : 1 | 2,141,745 um2 (1,845.60 x 1,160.46 um), core 1.598 : 1 | release 1.4 run |
| spare cells | every register near spares | 864 in 72 clusters, 12,933 um2; every register within 140 um of a cluster; the spare flops tied off | `make check_floorplan` |
| setup, routed, after the ECO rounds | at least 0 in every mode and corner | +0.181 ns (slow, `func`); +0.053 ns before the ECO rounds | release 1.4 run |
| hold, routed | at least 0 | +0.048 ns (fast); -0.007 ns before the ECO rounds | release 1.4 run |
| clock tree | at most 2.7 ns insertion, 0.6 ns skew | 1.818 ns mean at the registers, 0.528 ns skew with the SRAMs and 0.371 ns without (sign-off); 1.808 ns and 0.497 ns after the tree (`make check_clock_tree`) | release 1.4 run |
| slew, capacitance, fanout | Liberty's and the SDC's | no miss | release 1.4 run |
| static IR drop at the chip's 114 VDD and 94 VSS feed points | at most 2% per rail | VDD 0.812 mV (0.068%), VSS 0.566 mV (0.047%) | release 1.4 run |
| power on the workload at typical (goal) | at most 14.5 mW | 12.71 mW by sign-off, 15.61 mW with the SRAMs' access energy counted, a miss of 1.1 mW (see Status); by sign-off 14.84 mW in release 1.1 (0b795b8) and 16.80 mW in release 1.2 (186a7da) | release 1.4 run; counted by `make sram_energy` on its netlist ([runs/sram_energy.rst](runs/sram_energy.rst)) |
| clock power on the workload at typical (goal) | at most 7.0 mW | 5.28 mW, by sign-off and counted alike; 7.43 mW in release 1.1 and 8.99 mW in release 1.2 | release 1.4 run, [runs/sram_energy.rst](runs/sram_energy.rst) |
| spares' power | at most 0.2 mW | 0 (the spare flops and any tree cells that serve only them) | `make power_breakdown` |
| DRC, LVS, antennas, router | no marker | 0, clean, 0, 0 | release 1.4 run |
| equivalence, RTL against netlist, crossings, gate-level bench | pass | pass | release 1.4 run |
| RTL line and branch coverage | at least 90% | 100% and 99.5% | release 1.4 run |
| mutants caught | 26 of 30, and 14 of 20 in control | 29 of 30, and 20 of 20 | release 1.4 run |
| committed views equal to a rebuild | `rebuilt` | 6 of 6, the rebuild from an empty `build/` in a clone of the release commit | release 1.4 run |
| scan shift through eight chains | every chain shifts its pattern | pass, 877 to 878 flops a chain; the 72 spare flops are tied off and off the chains; `pkd_eco1`: pass, chain 2 at 879 flops with the notch register | `make scan_shift`, `make REVISION=eco1 scan_shift` |
| four-state reset | no control output unknown after reset | pass | `make four_state` |
| antenna figures in the abstract | every signal pin | 194 of 194 (129 inputs, each with a diode) | `make check_lef_antenna` |
| Liberty views against flat timing | within 3% on every chain hop, without derates | pass at slow, typical and fast; worst +0.88% (`hop_data[47]` hold, slow) | `make pair_models` |
| test top `pkd_pair`, every check in both modes | SIGNOFF PASS | SIGNOFF PASS, 29 checks (30 with `--release`); setup +0.261 ns (slow), hold +0.101 ns; static drop VDD 0.538 mV, VSS 0.707 mV; 27 of 30 mutants | `make pair_signoff` |
| revision `pkd_eco1`, every check in both modes | SIGNOFF PASS | SIGNOFF PASS, 31 checks (33 with `--release`, five faults caught, `frozen` and ten goals among them) | `make REVISION=eco1 signoff_pkd` |
| `pkd_eco1`: a metal-only change (goals and `frozen`) | no cell added, removed, moved or resized; Via4 and above unchanged | 0, 0, 0, 0; 22 nets routed again, 2,346 um of wire added on Metal1 to Metal4; `frozen` passes with Via4, Metal5, TopVia1 and TopMetal1 kept | release 1.4 run |
| `pkd_eco1`: setup and hold, power, static drop | at least 0; the power goals of `pkd`; 2% | +0.181 ns (slow), +0.048 ns (fast), as release 1.3; 12.72 mW by sign-off and 15.62 mW with the SRAMs' access energy counted (a miss of 1.1 mW), 5.28 mW in the clock either way; VDD 0.809 mV, VSS 0.566 mV | release 1.4 run; counted by `make sram_energy` ([runs/sram_energy.rst](runs/sram_energy.rst)) |
| `pkd_eco1`: list loop, ports and chain ports | within 20 ps of release 1.3 | within 1 ps in both modes at both corners | `make eco1_slack` |
| `pkd_eco1`: function | twelve bench runs, coverage at least release 1.3's, every mutant of the new logic caught | 12 runs in 0.57 s with `notch` in place of `doppler_wrap`; 100% of lines and 99.5% of branches, as release 1.3; 14 of 14 (`make eco1_mutants`), and sign-off's 29 of 30 | `make eco1_function` |
| test top on the revision, `pkd_pair_eco1` | SIGNOFF PASS | SIGNOFF PASS, 29 checks (30 with `--release`); setup +0.261 ns, hold +0.101 ns, as `pkd_pair`; model check within 0.88% | `make REVISION=eco1 pair_signoff` |


The grade's figures come from the working build of 25 December on the flow of commit 3a16af8 (the retuned tree of
[runs/f140_tree.rst](runs/f140_tree.rst)), whose views are committed from it (commit 3cc1a49), signed off with
`make REVISION=f140 signoff_pkd RECORD=1` and `make REVISION=f140 pair_signoff RECORD=1`. Release 1.3's figures
beside them come from the clean clone of 4ae1223 that ran `make signoff RECORD=1 RELEASE=1` on 24 December, whose
release 1.3 and `pkd_eco1` builds equal `runs/checksums.txt`. Timing is at slow in `func` with the same margins as
above.

| target | specification | `pkd_f140` | release 1.3 | run |
|---|---|---|---|---|
| clock | 140 MHz | 7.142 ns | 8.333 ns | `signoff/pkd_f140.limits.toml` |
| latency | at most 18 cycles | 15 to the list, 16 to the entry in its bank | 14 | bench `workload` |
| throughput, idle and loaded | at least 1.0 and 0.5 cells a cycle | 1.000 and 0.939 | 1.000 and 0.939 | bench `workload` |
| size | about 32,000 cells | 42,023 synthesized cells, 7,219 flops, 201 clock gates | 41,239, 7,022, 199 | sign-off |
| outline, pins and supply pins | release 1.3's | equal: size, 196 pins, their shapes and the 46 supply shapes | | `make f140_abstract` |
| setup after placement | at least -0.357 ns | -0.172 ns (SRAM read, ideal clock); list loop +0.543 ns | | [runs/f140_flow.rst](runs/f140_flow.rst) |
| sign-off of the grade | SIGNOFF PASS | SIGNOFF PASS, 30 checks, goals among them | SIGNOFF PASS | `make REVISION=f140 signoff_pkd` |
| setup and hold, routed, every mode and corner | at least 0 | +0.112 ns (slow), +0.021 ns (fast); the flow's own extraction +0.019 and +0.021 ns | +0.181 ns, +0.048 ns | sign-off |
| list loop, routed | meets | +0.362 ns after the ECO rounds (the figure before them was not taken on this build) | +0.202 ns | `make f140_groups` |
| SRAM clock lead over the read registers, derates in | at least 0.3 ns, clock edge at most 0.19 ns | 0.347 to 0.386 ns, edge at most 0.059 ns | 0.183 to 0.299 ns | `make REVISION=f140 check_clock_tree_final` |
| clock tree | at most 2.7 ns insertion, 0.6 ns skew | 2.046 ns, 0.587 ns skew over registers and SRAMs (0.542 ns by sign-off) | 1.950 ns, 0.529 ns | `make REVISION=f140 check_clock_tree_final` |
| port registers from the mean arrival | sign-off's 0.5 ns | 0.352 ns | 0.240 ns | sign-off |
| power on the workload at typical (goal) | at most 16.3 mW | 15.77 mW by sign-off; 19.16 mW with the SRAMs counted | 12.71 and 15.61 mW | sign-off, `make f140_energy` |
| clock power (goal) | at most 6.7 mW | 6.59 mW, 1.09 mW of it in the 78 latency buffers (1.88 mW in the first tree) | 5.28 mW | sign-off, [runs/power_breakdown_f140.rst](runs/power_breakdown_f140.rst) |
| energy per cycle against release 1.3 | at most 1.10 both ways | 1.064 by sign-off (112.6 against 105.9 pJ), 1.052 counted | | `make f140_energy` |
| static drop | at most 2% | VDD 1.27 mV (0.106%), VSS 0.899 mV (0.075%); 1.54 and 1.09 mV at the counted current (estimate) | 0.812 and 0.566 mV | sign-off |
| DRC, LVS, antennas, equivalence, crossings, gate-level bench | pass | pass | pass | sign-off |
| coverage, mutants | 90%, 26 of 30 and 14 of 20 | 100% and 99.59%; 28 of 30 and 20 of 20; 191 of the changed logic's 191 (RTL unchanged since b53751d's patches) | 100% and 99.53%; 29 of 30 | sign-off, `make f140_mutants` |
| scan shift, four-state reset, port resets, floorplan | pass | pass, 902 and 903 flops a chain | pass | `make REVISION=f140 ...` |
| committed views equal to the rebuild | `rebuilt` | 6 of 6 | 6 of 6 | sign-off |
| test top `pkd_pair_f140` | SIGNOFF PASS | SIGNOFF PASS, 29 checks; setup +0.169 ns, hold +0.095 ns; its tree check 2.647 ns from `clk` to the latest register | | `make REVISION=f140 pair_signoff` |
| Liberty views against flat timing | within 3% on every hop | +0.84%, -0.68%, +0.88% at slow, typical and fast | +0.88%, -0.71%, +0.86% | `make REVISION=f140 pair_models` |

## Status

The 140 MHz grade `pkd_f140` and its test top `pkd_pair_f140` give SIGNOFF PASS in the working build (flow of
commit 3a16af8, views of 3cc1a49), goals included: 15.77 mW on the workload against 16.3 mW, 6.59 mW in the clock
against 6.7 mW, and 1.064 times release 1.3's energy per cycle by sign-off's figure (1.052 counted). The retuned tree
([runs/f140_tree.rst](runs/f140_tree.rst)) resizes the tree builder's latency buffers, takes the SRAM clock pins up
first and delays each bank's read registers to 0.40 ns after their own SRAM with a reserve for routing, so the routed
tree meets 2.046 ns of insertion and 0.587 ns of skew (13 ps to spare), and the test top 2.647 ns. The grade's second
ECO round leaves out setup repair, since the resizer stopped there with RSZ-0074 in three builds; the first round meets
setup by 0.020 ns on its own extraction. Release 1.5, one clean-clone `make signoff RECORD=1 RELEASE=1` with all six
levels passing and the grade's `--release` runs, is not made; the grade has been built only in the working checkout,
and its figures have not been repeated from an empty `build/`.

Release 1.4 is signed off: release 1.3 and its metal revision `pkd_eco1`, each with its test top, from a clean clone
of the release commit 94227af whose `build/` started empty ([runs/release_1.4.rst](runs/release_1.4.rst)). There
`make signoff RECORD=1 RELEASE=1` gave SIGNOFF PASS for `pkd` (30 checks; 32 with `--release`), `pkd_pair` (29; 30), `pkd_eco1` (31; 33) and `pkd_pair_eco1` (29; 30). Two release runs of the revision failed at first, one on a fault whose build met the spares' dont-touch and the test top's on `levels` because of it, and passed when run again after the fix (commit 94227af); the revision's base check failed once on a SPEF's size (commit 905dadb). The clone was moved from 79c8f2c to the later commits during the run, before the revision's part began, and nothing that release 1.3 builds from changed ([runs/release_1.4.rst](runs/release_1.4.rst), How it was run). Every other target of `make signoff` passed on both revisions,
the scan shift, the four-state reset, the new-logic mutants, the slack table and the model check at all three corners
among them. Every stage file and view of release 1.3's `pkd` in the clone equals that of
the release 1.3 run (`runs/checksums.txt`, checked by `make eco1_base_check` before the ECO; host and tools in
`runs/host.txt`). RTL freeze stands at the RTL of commit 7579c5f: the revision's RTL is `eco/notch.patch` on a copy.
The outline is fixed at 1,845.60 x 1,160.46 um. Releases 1.3 (commit ba968a3), 1.2 (186a7da) and 1.1 (0b795b8) stay
buildable from their commits. A clean clone of 4ae1223 on 24 December, from an empty `build/`, signed off release 1.3,
`pkd_eco1` and both test tops again, with their release runs, and every one of their stage files equalled
`runs/checksums.txt`.

`pkd_eco1` uses four spare cells of three clusters (a flop and three muxes) and changes wires on Metal1 to Metal4 only,
so only those seven masks change. Its notch register sits on scan chain 2, which grows to 879 flops, so it needs test
patterns of its own. Its abstract equals release 1.3's, and its timing models differ by 8.3 ps at most.

Release 1.3 takes 12.71 mW on the workload at typical by sign-off, 5.28 mW of it in the clock, against 16.80 and
8.99 mW in release 1.2 and 14.84 and 7.43 mW in release 1.1. Sign-off prices the eight SRAMs at 0.37 mW, because it
evaluates the access conditions of their `A_CLK` power from each enable's own probability. Counted from the workload
they take 3.27 mW ([runs/sram_energy.rst](runs/sram_energy.rst), `make sram_energy` on the release 1.4 netlists of
94227af). With that count, release 1.3 takes 15.61 mW and `pkd_eco1` 15.62 mW, and both miss the goal of 14.5 mW by
about 1.1 mW because of the 2.91 mW of SRAM access energy that sign-off leaves out. The clock's 5.28 mW is the same
either way. The goal stands, and the power goals of `pkd` and `pkd_eco1` are `tool:` rows in `signoff/pending`,
with the project's count standing in for the SRAM share. The clean-clone run of 4ae1223 on 24 December tried them
again: signoff 1.6d still gives the SRAMs 0.365 mW, so the rows stay. The spare flops are tied off and leave
the clock tree and the scan chains, so they cost nothing until an ECO clocks one (the steps are in the integration
notes, *ECOs*), and the tree's leaf buffers are `sg13g2_buf_4` where they were `sg13g2_buf_16`
([runs/clock_power.rst](runs/clock_power.rst)).
`make power_breakdown` splits the clock and register power by part, unit and clock gate for each release, and
sets the SRAMs' counted power beside sign-off's.

Release 1.1 had been signed off on one build, and a later `make signoff` in a clean clone of 0b795b8 from an empty
`build/` failed `rebuilt` at `pkd` (setup +0.074 ns) and `levels` at the test top; its logs are not kept here. A
rebuild of 0b795b8 on this machine at the Makefile's eight threads repeated the release 1.1 build exactly, every stage
database, the DEF and the six views ([runs/repeat.rst](runs/repeat.rst)), so what made that run differ is not known.

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`, with `map_ready` given cycle by cycle), the review
table (`doc/design_review.rst`), the floorplan and integration notes, the reference model, the RTL of every unit at
full size, the testbenches of both levels (locked), the constraints of both modes, the flow from synthesis to GDS with
its two ECO rounds, the spare cells with their flops tied off, the power breakdown and goals, the hand-off views (committed in `views/`, with antenna figures in the abstract)
and the test top, the project's own checks (floorplan, spares and scan, port resets, clock tree, scan shift,
four-state reset, flat timing, model check and the abstract's antenna figures), the unit table and picture
(`make image_units`), RTL freeze, and the metal revision `pkd_eco1` (its RTL patch, model, notch case, review rows E1 to E10, the scripted ECO on release 1.3's routed database, its own sign-off and test top). The ECO round's SRAM output and enable mends find nothing: the read registers
sit at their SRAM pins and every enable driver beside its gate (review R18 and R19). No scan chain ends on a flop that
drives more than four loads, so every `scan_out` is taken from a short net of its own (R24).

Open: the 57 latency delay buffers that the tree builder puts on the ungated clock take 1.16 mW of the 5.28 mW,
next to 1.90 mW in the other tree buffers. Resizing them after the tree saved about 1.1 mW on the tree database but broke the 0.6 ns skew
limit, so it would need a balancing step of its own, which has not been written. The list insertion loop meets setup
before the ECO rounds in this build (+0.053 ns, where release 1.2 missed by 0.085 ns), but why it gained was not
traced, and the registered target bank select that would give it margin by design was not made (a change after RTL
freeze). The unit fences stay a trial behind `UNIT_FENCES=1` ([runs/unit_plan.rst](runs/unit_plan.rst)). The 72
spare flops are not scan tested, since they hold no logic; one that an ECO uses stays off the chains unless the ECO
stitches it in. The registers behind the ports now spread 0.240 ns from the mean arrival at slow (0.091 ns in release
1.2), which sign-off's `clocks` check passes. The specification's limits for the test top give no `cells`
(sign-off's size check takes the 64,000 of two copies from `signoff/pkd_pair.toml`) and name only the clock `clk`.
Earlier releases: 1.2 ([runs/release_1.2.rst](runs/release_1.2.rst)), 1.1
([runs/release_1.1.rst](runs/release_1.1.rst)) and 1.0 ([runs/release_1.0.rst](runs/release_1.0.rst)).

Known weaknesses: one mutant of `pkd` survives its bench. It changes a divider quotient of 128 into 127, which both
round to an offset of 64, so no input can show it. At the test top three mutants on `scan_in` survive, because the RTL
ties `scan_out` to 0; the scan chains are tested on the netlist by `make scan_shift`. The benches assert reset four
edges after power-up, because a two-state simulator does not apply an asynchronous reset that is low from time zero
(see [runs/signoff_pair.rst](runs/signoff_pair.rst)); a power-up with reset already low is therefore not simulated.
The `map_ready` check of the bench leaves open the edges whose value depends on when the gather issues an end-of-frame
word, which the ports do not show. The unit table gives logic between two units to the unit that takes most of its
loads, so its areas and crossings depend on that rule.

The grade's weak points: its sign-off bench lists the case `f140_stages` in place of `table_limits` among its
twelve runs (`designs/pkd_f140.json`; sign-off takes at most twelve, and `f140_stages` opens with `table_limits`'s
sequence); sign-off's two surviving mutants on it (16, `u_chain_in.up_frame[0]` in its hold mux, and 27, no reset on
`u_interp.entry_data`) are argued equivalent from the RTL, not proven; its routed skew meets the limit by 13 ps; and
its second ECO round repairs no setup.

A reset of the block alone can lose a frame that the interface says it keeps. The map writer's buffer locks are
cleared by `rst_n` (*Bharani-PKD interface*, Reset), so when the integrator has written frame F+1 whole into buffer 1
before the reset and the CFAR sends its cells after it, the integrator's next frame for buffer 1 is taken at once and
overwrites F+1 before it is read. The map writer is the same in every level; this follows from its RTL, and the
sequence was not simulated here. It is not mended: the lock record would have to keep
its value through `rst_n` and still be known after power-up, and with `rst_n` the only reset the block cannot tell
the two apart. A mend needs a reset that only power-up drives, or a rule on the reset's length, and either changes
the interface.

## Tools

The project needs the machine's installed tools and the IHP SG13G2 kit in `$PDK_ROOT` (the Makefile gives a default):
`signoff` (the project's sign-off command; only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make and Python 3. `.ci/run` checks that they are there
and installs the few Debian packages it needs.

## Use

The test command is `make ci`. It runs the model's tests, checks that the committed cases are what the generator
writes, lints the RTL of both revisions, runs the unit benches, runs sign-off's `lock`, `design`, `bench`, `coverage`
and `mutants` checks on release 1.3 and `lock`, `design` and `bench` on `pkd_eco1` (whose patch must apply to the
frozen RTL), runs the mutants of the notch logic, runs the flow through detailed placement with the floorplan and
scan check and the port-reset check (each also seen to fail on a spoiled copy), and runs sign-off's early checks on
the placed `pkd` and the synthesized `pkd_pair`, with the grade's function, mutants, abstract comparison and flow through global placement. It takes about 20 minutes on 15 cores. `make signoff` rebuilds
every level to GDS: the grade with its test top as one chain, `pkd` to its views beside it, and then release 1.3
with its test top and `pkd_eco1` with its own side by side (`scripts/signoff_all.sh`), each signed off with the project's own checks. `RECORD=1` writes
`runs/signoff.csv`, `RELEASE=1` ends each chain with sign-off's release runs, and it ends with `make checksums` and
`make host_record`. In the release 1.4 run it took 120 minutes from an empty `build/`. `make signoff_pkd`
runs the whole sign-off of `pkd` on the routed database, and `mk/pair.mk` holds the test top's stages.

| command | result |
|---|---|
| `make bench` | the twelve bench runs in Verilator |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make place` | synthesis to detailed placement in `build/pkd/` |
| `make timing` | worst paths by group after placement |
| `make image` | `runs/pkd_placed.png` |
| `make views` | the hand-off views in `build/pkd/views/`, and `make views_commit` copies the committed ones to `views/` |
| `make check_lef_antenna` | fails when a signal pin of the abstract has no antenna figure |
| `make integration_figures` | `runs/integration_figures.rst` from the last whole run |
| `make views_record` | sizes and checksums of the netlist, SPEF and GDS for the release record |
| `make checksums` | `runs/checksums.txt`, the size and SHA-256 of every stage file and view of both levels in flow order (GDS with their dates zeroed), and `scripts/checksums.py --compare OTHER` names the first stage that differs from another list |
| `make power_breakdown` | `runs/power_breakdown.rst`, the clock and register power of the last sign-off run by part, unit and clock gate, with the free-running registers by unit (`SIGNOFF_DIR` and `POWER_OUT` point it at another run) |
| `make eco1_rtl`, `make eco1_final` | the revision's RTL (the frozen RTL with `eco/notch.patch`) and its routed database in `build/pkd_eco1/` from release 1.3's |
| `make REVISION=eco1 TARGET` | a target of `pkd` (views, `signoff_pkd`, `scan_shift`, `pair_signoff`, ...) on the revision, in its own folders |
| `make eco1_slack`, `make eco1_image` | the before-and-after slack table of the ECO, and `runs/pkd_eco1_routed.png` with its nets and spares |
| `make host_record` | `runs/host.txt`, the machine's CPU, cores, memory and OS, the tool versions and the flow's thread counts |
| `make REVISION=f140 TARGET` | a target of `pkd` (`final`, `views`, `signoff_pkd`, `check_clock_tree_final`, `pair_signoff`, `image_units`, ...) on the grade, in `build/pkd_f140/` and `build/pkd_pair_f140/` |
| `make f140_trial`, `make f140_function`, `make f140_mutants` | the placed trial of the starting RTL at 140 MHz, the grade's bench by sign-off, and the mutants of its changed logic |
| `make f140_energy`, `make f140_groups`, `make f140_abstract` | the grade's energy per cycle against release 1.3's both ways, the slack tables by group against release 1.3, and its abstract against release 1.3's |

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
| `views/`, `views_eco1/`, `views_f140/` | the committed hand-off views of release 1.3, `pkd_eco1` and `pkd_f140`: abstract, Liberty by corner and SDC by mode (generated) |
| `f140/` | the grade `pkd_f140`: its RTL patches and the flow scripts where it differs from release 1.3's |
| `eco/` | the revision `pkd_eco1`: its RTL patch and the scripts of its metal ECO |
| `runs/` | the run table and a record of each run that decided something |
