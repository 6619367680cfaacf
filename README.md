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
one build that started from an empty `build/` with `make final` on commit fe2b50c (the flow; RTL of 7579c5f), whose
views are committed as b3a6905. `make signoff RECORD=1` on b3a6905 signed `pkd` off; the test top signed off in
`make pair_signoff RECORD=1` on commit a29fede, once its stale pending row was removed
([runs/scan_tail.rst](runs/scan_tail.rst)). Sign-off's figures are in `runs/signoff.csv`. Timing is at the slow corner
(1.08 V, 125 C) in `func` unless the row says otherwise, with scan flops, clock gates, 5% derates and 0.25 ns setup
uncertainty in.

| target | specification | measured | run |
|---|---|---|---|
| idle throughput | at least 1.0 cell a cycle | 1.000 | bench `workload` |
| loaded throughput | at least 0.5 cell a cycle | 0.939 | bench `workload` |
| latency | at most 18 cycles | 14 | bench `workload` |
| size | about 32,000 cells, K from 24 to 40 | 33,426 logic cells at K = 24 | [runs/sizing.rst](runs/sizing.rst) |
| setup after placement | at least -0.42 ns | -0.019 ns | [runs/placement_k24.rst](runs/placement_k24.rst) |
| starting utilization | 52% of the area left by SRAMs and halos | 51.9% | `make floorplan` |
| outline | at most 2,141,745 um2 of die (goal), about 1.6 : 1 | 2,141,745 um2 (1,845.60 x 1,160.46 um), core 1.598 : 1 | whole sign-off run |
| setup, routed, after the ECO rounds | at least 0 in every mode and corner | +0.146 ns (slow, `func`), and +0.074 ns in the rebuild of 0b795b8; before the ECO rounds the interpolator's `entry_data[23]` is at -0.188 ns and the list insertion loop at -0.15 ns | whole sign-off run |
| hold, routed | at least 0 | +0.026 ns (fast) | whole sign-off run |
| clock tree | at most 2.7 ns insertion, 0.6 ns skew | 1.664 ns mean insertion, 0.262 ns skew (sign-off); 1.715 ns and 0.472 ns after the tree (`make check_clock_tree`) | whole sign-off run |
| slew, capacitance, fanout | Liberty's and the SDC's | no miss | whole sign-off run |
| static IR drop at the chip's 114 VDD and 94 VSS feed points | at most 2% per rail | VDD 1.12 mV (0.093%), VSS 0.707 mV (0.059%) | whole sign-off run |
| power on the workload | | 14.8 mW at typical, 7.4 mW of it in the clock | whole sign-off run |
| DRC, LVS, antennas, router | no marker | 0, clean, 0, 0 | whole sign-off run |
| equivalence, RTL against netlist, crossings, gate-level bench | pass | pass | whole sign-off run |
| RTL line and branch coverage | at least 90% | 100% and 99.5% | whole sign-off run |
| mutants caught | 26 of 30, and 14 of 20 in control | 29 of 30, and 20 of 20 | whole sign-off run |
| scan shift through eight chains | every chain shifts its pattern | pass, 877 to 878 flops a chain | `make scan_shift` |
| four-state reset | no control output unknown after reset | pass | `make four_state` |
| antenna figures in the abstract | every signal pin | 194 of 194 (129 inputs, each with a diode) | `make check_lef_antenna` |
| Liberty views against flat timing | within 3% on every chain hop, without derates | pass at slow, typical and fast; worst +0.95% (`hop_data[47]` hold, slow) | `make pair_models` |
| test top `pkd_pair`, every check in both modes | SIGNOFF PASS | SIGNOFF PASS, 29 checks; setup +0.384 ns (slow), hold +0.087 ns (fast), `scan_out[1]` +2.744 ns; static drop VDD 0.628 mV, VSS 0.707 mV; 27 of 30 mutants | `make pair_signoff` |

## Status

Both levels were signed off on one build from an empty `build/`, and that build does not repeat. `make signoff
RECORD=1` on commit b3a6905 gives SIGNOFF PASS for `pkd` with 30 checks, the outline goal among them, on the build
that `make final` made from an empty `build/` on commit fe2b50c, and with the stale pending row removed (commit
a29fede) `make pair_signoff RECORD=1` gives SIGNOFF PASS with 29 checks for the test top. A second `make signoff`, in
a clean clone of commit 0b795b8 from an empty `build/`, gave SIGNOFF FAIL at both levels. `pkd` failed on `rebuilt`
alone, because all six committed views differ from the rebuilt ones (antenna areas in the LEF, 221 to 287 Liberty
entries, and the SDCs' mean-arrival reference register). Its setup was +0.074 ns (-0.169 ns before the ECO rounds,
+0.055 ns after the first), hold +0.027 ns and power 14.83 mW. The test top failed on `levels` alone, since `pkd`
had failed, and its model check passed (+0.96% slow, -0.72% typical, +0.95% fast). The logs of that run are not kept
in this repository. A third build, from an empty `build/` in another clean clone of 0b795b8 on this machine at the
Makefile's eight threads, repeated the release build exactly: every stage database, the DEF and the six views are
equal byte for byte, and `signoff run --only rebuilt` passes on it ([runs/repeat.rst](runs/repeat.rst)). What made the
failed rebuild differ is not known, since its thread count and machine are not recorded. RTL freeze stands at the RTL of commit 7579c5f, and no RTL change has been made since. The outline is fixed at
1,845.60 x 1,160.46 um.

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`, with `map_ready` given cycle by cycle), the review
table (`doc/design_review.rst`), the floorplan and integration notes, the reference model, the RTL of every unit at
full size, the testbenches of both levels, the constraints of both modes, the flow from synthesis to GDS with its two
ECO rounds, the hand-off views (committed in `views/`, with antenna figures in the abstract) and the test top, the
project's own checks (floorplan and scan, port resets, clock tree, scan shift, four-state reset, flat timing, model
check and the abstract's antenna figures), and RTL freeze. The ECO round's SRAM output and enable mends find nothing:
the read registers sit at their SRAM pins and every enable driver beside its gate (review R18 and R19). No scan chain
ends on a flop that drives more than four loads, so every `scan_out` is taken from a short net of its own (R24).

Open: the list insertion loop still misses setup on the routed database before the ECO rounds, by 0.15 ns in the run
above, and the rounds' timing repair closes it. Three placement and repair changes were tried
([runs/closure.rst](runs/closure.rst)); what limits the loop is that each list entry spans the band, so one cycle
carries two broadcasts of about 1 mm. One rebuild of release 1.1 from an empty `build/` failed `rebuilt` for a cause
that is not known; a second one on this machine repeated it exactly. The specification's limits for the test top give no `cells`
(sign-off's size check takes the 64,000 of two copies from `signoff/pkd_pair.toml`) and name only the clock `clk`.
Release 1.1 of `pkd` is recorded in [runs/release_1.1.rst](runs/release_1.1.rst): `signoff run --release` in a clean
clone of commit 639ce53, on the scan tail run's build, gives SIGNOFF PASS with 32 checks, the eight project faults
each caught by its check. It replaces release 1.0 ([runs/release_1.0.rst](runs/release_1.0.rst)), whose views
predate the scan tail change.

Known weaknesses: one mutant of `pkd` survives its bench. It changes a divider quotient of 128 into 127, which both
round to an offset of 64, so no input can show it. At the test top three mutants on `scan_in` survive, because the RTL
ties `scan_out` to 0; the scan chains are tested on the netlist by `make scan_shift`. The benches assert reset four
edges after power-up, because a two-state simulator does not apply an asynchronous reset that is low from time zero
(see [runs/signoff_pair.rst](runs/signoff_pair.rst)); a power-up with reset already low is therefore not simulated.
The `map_ready` check of the bench leaves open the edges whose value depends on when the gather issues an end-of-frame
word, which the ports do not show.

## Tools

The project needs the machine's installed tools and the IHP SG13G2 kit in `$PDK_ROOT` (default `/opt/pdk`):
`signoff` (the project's sign-off command; only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make and Python 3. `.ci/run` checks that they are there
and installs the few Debian packages it needs.

## Use

The test command is `make ci`. It runs the model's tests, checks that the committed cases are what the generator
writes, lints the RTL, runs the unit benches, runs sign-off's `lock`, `design`, `bench`, `coverage` and `mutants`
checks, runs the flow through detailed placement with the floorplan and scan check and the port-reset check (each also
seen to fail on a spoiled copy), and runs sign-off's early checks on the placed `pkd` and the synthesized `pkd_pair`.
It takes about ten minutes on 15 cores. `make signoff` rebuilds both levels to GDS, runs sign-off on each and the
project's own checks, and takes about an hour and a half on 15 cores from an empty `build/` (`RECORD=1` writes
`runs/signoff.csv`). `make signoff_pkd` runs the whole sign-off of `pkd` on the routed database, and `mk/pair.mk`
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
