# Bharani-PKD

Bharani-PKD is the sparse detection peak unit of a 60 GHz radar SoC. One macro, `pkd`, takes the coordinates of the
cells that a CFAR engine flagged in one range slice of the range-Doppler power map, tests each for a local peak in its
3x3 neighbourhood, interpolates its position and power to a fraction of a bin, and keeps the K strongest detections of
the frame in a sorted list. Four copies stand in a column and merge their lists down the chain. The macro is built in
IHP SG13G2 at 120 MHz around eight 512x32 single-port SRAMs that hold two frames of the map.

![routed pkd, units in colour](runs/pkd_units.png)

The routed `pkd` of release 1.2 at `LIST_DEPTH` = 24 (flow of commit a71057f), drawn by `make image_units` with each
unit in its own colour and the 72 clusters of spare cells in black.
The SRAM rows along the north and south edges face their pins to the logic band, the map, coordinate, clock, reset and
scan pins are on the west edge, and the chain enters at the north edge and leaves at the south edge over the gap in
each SRAM row. The list covers half of the band, and its entries stretch across it.

## Targets and results

The placed figures come from a clean clone of commit 8fef36b (RTL of e8a9ea3) run by `.ci/run`, with timing after
detailed placement, an ideal clock and placement parasitics. The routed, sign-off and model check figures come from
the release 1.2 run ([runs/release_1.2.rst](runs/release_1.2.rst)): `make signoff RECORD=1` on commit be27e70 in a
clone whose `build/` started empty, with the flow of commit a71057f and the RTL of 7579c5f. Sign-off's figures are in
`runs/signoff.csv` (commit 9f3b97d). Timing is at the slow corner (1.08 V, 125 C) in `func` unless the row says
otherwise, with scan flops, clock gates, 5% derates and 0.25 ns setup uncertainty in. Cell counts and areas from
synthesis leave out the 792 spare cells, which the flow adds at placement; the routed cell area includes them.

| target | specification | measured | run |
|---|---|---|---|
| idle throughput | at least 1.0 cell a cycle | 1.000 | bench `workload` |
| loaded throughput | at least 0.5 cell a cycle | 0.939 | bench `workload` |
| latency | at most 18 cycles | 14 | bench `workload` |
| size | about 32,000 cells, K from 24 to 40 | 33,426 logic cells at K = 24, spares left out | [runs/sizing.rst](runs/sizing.rst) |
| setup after placement | at least -0.42 ns | -0.019 ns | [runs/placement_k24.rst](runs/placement_k24.rst) |
| starting utilization | 52% of the area left by SRAMs and halos | 51.9% | `make floorplan` |
| outline | at most 2,141,745 um2 of die (goal), about 1.6 : 1 | 2,141,745 um2 (1,845.60 x 1,160.46 um), core 1.598 : 1 | release 1.2 |
| spare cells | every register near spares | 792 in 72 clusters, 12,410 um2; every register within 140 um of a cluster | `make check_floorplan` |
| setup, routed, after the ECO rounds | at least 0 in every mode and corner | +0.158 ns (slow, `func`); before the ECO rounds -0.085 ns at the list entries' clock gates | release 1.2 |
| hold, routed | at least 0 | +0.045 ns (fast) | release 1.2 |
| clock tree | at most 2.7 ns insertion, 0.6 ns skew | 1.816 ns mean at the registers, 0.524 ns skew with the SRAMs and 0.367 ns without (sign-off); 1.849 ns and 0.508 ns after the tree (`make check_clock_tree`) | release 1.2 |
| slew, capacitance, fanout | Liberty's and the SDC's | no miss | release 1.2 |
| static IR drop at the chip's 114 VDD and 94 VSS feed points | at most 2% per rail | VDD 0.979 mV (0.082%), VSS 0.744 mV (0.062%) | release 1.2 |
| power on the workload | | 16.8 mW at typical, 9.0 mW of it in the clock | release 1.2 |
| DRC, LVS, antennas, router | no marker | 0, clean, 0, 0 | release 1.2 |
| equivalence, RTL against netlist, crossings, gate-level bench | pass | pass | release 1.2 |
| RTL line and branch coverage | at least 90% | 100% and 99.5% | release 1.2 |
| mutants caught | 26 of 30, and 14 of 20 in control | 29 of 30, and 20 of 20 | release 1.2 |
| committed views equal to a rebuild | `rebuilt` | 6 of 6, the rebuild from an empty `build/` in another clone | release 1.2 |
| scan shift through eight chains | every chain shifts its pattern | pass, 886 to 887 flops a chain, the 72 spare flops among them | `make scan_shift` |
| four-state reset | no control output unknown after reset | pass | `make four_state` |
| antenna figures in the abstract | every signal pin | 194 of 194 (129 inputs, each with a diode) | `make check_lef_antenna` |
| Liberty views against flat timing | within 3% on every chain hop, without derates | pass at slow, typical and fast; worst +0.97% (`hop_data[47]` hold, slow) | `make pair_models` |
| test top `pkd_pair`, every check in both modes | SIGNOFF PASS | SIGNOFF PASS, 29 checks (30 with `--release`); setup +0.433 ns (slow), hold +0.113 ns; static drop VDD 0.711 mV, VSS 0.716 mV; 27 of 30 mutants | `make pair_signoff` |

## Status

Release 1.2 is signed off at both levels from a build that started from an empty `build/`
([runs/release_1.2.rst](runs/release_1.2.rst)). In a clone of the flow of commit a71057f, `make final` built the
layout and `make signoff RECORD=1` on commit be27e70 gave SIGNOFF PASS for `pkd` with 30 checks, `rebuilt` and the
outline goal among them, and for the test top with 29. Every other target of `make signoff` passed, the model check
at all three corners among them. `signoff run --release` then gave SIGNOFF PASS for `pkd` with 32 checks, the eight
planted faults each caught by its check, and for `pkd_pair` with 30. That clone was made at commit 5f4ca72 and brought
to be27e70 and 9f3b97d, which changed only views, records and docs, so no stage was rebuilt. The committed views come
from a second build from an empty `build/`, made at the same time, whose routed database is equal byte for byte.
`signoff/pending` is empty. RTL freeze stands at the RTL of commit 7579c5f, and no RTL change has been made since. The
outline is fixed at 1,845.60 x 1,160.46 um. Release 1.1 (commit 0b795b8) stays buildable from its commit.

Release 1.1 had been signed off on one build, and a later `make signoff` in a clean clone of 0b795b8 from an empty
`build/` failed `rebuilt` at `pkd` (setup +0.074 ns) and `levels` at the test top; its logs are not kept here. A
rebuild of 0b795b8 on this machine at the Makefile's eight threads repeated the release 1.1 build exactly, every stage
database, the DEF and the six views ([runs/repeat.rst](runs/repeat.rst)), so what made that run differ is not known.

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`, with `map_ready` given cycle by cycle), the review
table (`doc/design_review.rst`), the floorplan and integration notes, the reference model, the RTL of every unit at
full size, the testbenches of both levels (locked), the constraints of both modes, the flow from synthesis to GDS with
its two ECO rounds, the spare cells, the hand-off views (committed in `views/`, with antenna figures in the abstract)
and the test top, the project's own checks (floorplan, spares and scan, port resets, clock tree, scan shift,
four-state reset, flat timing, model check and the abstract's antenna figures), the unit table and picture
(`make image_units`), and RTL freeze. The ECO round's SRAM output and enable mends find nothing: the read registers
sit at their SRAM pins and every enable driver beside its gate (review R18 and R19). No scan chain ends on a flop that
drives more than four loads, so every `scan_out` is taken from a short net of its own (R24).

Open: the list insertion loop still misses setup on the routed database before the ECO rounds, by 0.085 ns at the
entries' clock gates in release 1.2, and the rounds' timing repair closes it. Unit fences that place the list as one
block on the chain column halved each entry's span and each broadcast, and the loop still missed by 0.347 ns, since
its delay lies in the buffer trees that the kit's fanout limit of 8 imposes and in the key compare
([runs/unit_plan.rst](runs/unit_plan.rst)). The fences stay a trial behind `UNIT_FENCES=1`. The next change is a
registered target bank select, a change to the microarchitecture after RTL freeze that has not been made. The spare
flops cost 1.56 mW of clock power, as lone leaves of the ungated clock. The specification's limits for the test top
give no `cells` (sign-off's size check takes the 64,000 of two copies from `signoff/pkd_pair.toml`) and name only the
clock `clk`. Earlier releases: 1.1 ([runs/release_1.1.rst](runs/release_1.1.rst)) and 1.0
([runs/release_1.0.rst](runs/release_1.0.rst)).

Known weaknesses: one mutant of `pkd` survives its bench. It changes a divider quotient of 128 into 127, which both
round to an offset of 64, so no input can show it. At the test top three mutants on `scan_in` survive, because the RTL
ties `scan_out` to 0; the scan chains are tested on the netlist by `make scan_shift`. The benches assert reset four
edges after power-up, because a two-state simulator does not apply an asynchronous reset that is low from time zero
(see [runs/signoff_pair.rst](runs/signoff_pair.rst)); a power-up with reset already low is therefore not simulated.
The `map_ready` check of the bench leaves open the edges whose value depends on when the gather issues an end-of-frame
word, which the ports do not show. The unit table gives logic between two units to the unit that takes most of its
loads, so its areas and crossings depend on that rule.

## Tools

The project needs the machine's installed tools and the IHP SG13G2 kit in `$PDK_ROOT` (the Makefile gives a default):
`signoff` (the project's sign-off command; only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make and Python 3. `.ci/run` checks that they are there
and installs the few Debian packages it needs.

## Use

The test command is `make ci`. It runs the model's tests, checks that the committed cases are what the generator
writes, lints the RTL, runs the unit benches, runs sign-off's `lock`, `design`, `bench`, `coverage` and `mutants`
checks, runs the flow through detailed placement with the floorplan and scan check and the port-reset check (each also
seen to fail on a spoiled copy), and runs sign-off's early checks on the placed `pkd` and the synthesized `pkd_pair`.
It takes about ten minutes on 15 cores. `make signoff` rebuilds both levels to GDS, runs sign-off on each and the
project's own checks. In the release 1.2 run, `make final` took 80 minutes from an empty `build/` beside a second
build on the same 15 cores, and the rest of `make signoff` 36 minutes (`RECORD=1` writes `runs/signoff.csv`). `make signoff_pkd` runs the whole sign-off of `pkd` on the routed database, and `mk/pair.mk`
holds the test top's stages.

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
| `make host_record` | `runs/host.txt`, the machine's CPU, cores, memory and OS, the tool versions and the flow's thread counts |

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
| `views/` | the committed hand-off views: abstract, Liberty by corner and SDC by mode (generated) |
| `runs/` | the run table and a record of each run that decided something |
