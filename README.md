# Bharani-PKD

Bharani-PKD is the sparse detection peak unit of a 60 GHz radar SoC. One macro, `pkd`, takes the coordinates of the
cells that a CFAR engine flagged in one range slice of the range-Doppler power map, tests each for a local peak in its
3x3 neighbourhood, interpolates its position and power to a fraction of a bin, and keeps the K strongest detections of
the frame in a sorted list. Four copies stand in a column and merge their lists down the chain. The macro is built in
IHP SG13G2 at 120 MHz around eight 512x32 single-port SRAMs that hold two frames of the map.

![placed pkd](runs/pkd_placed.png)

The placed `pkd` at `LIST_DEPTH` = 24: the SRAM rows along the north and south edges face their pins to the logic band,
the map, coordinate, clock, reset and scan pins are on the west edge, and the chain enters at the north edge and leaves
at the south edge over the gap in each SRAM row.

## Targets and results

The placed figures come from a clean clone of commit 8fef36b (RTL of e8a9ea3) run by `.ci/run`, with timing after
detailed placement, an ideal clock and placement parasitics. The routed, sign-off and model check figures come from
`make signoff RECORD=1` on commit ea0f354 (flow of 899b512, RTL of 7579c5f), after `pkd` and `pkd_pair` were rebuilt
from an empty `build/` ([runs/signoff_pkd_pass.rst](runs/signoff_pkd_pass.rst),
[runs/signoff_pair.rst](runs/signoff_pair.rst)). Sign-off's figures are in `runs/signoff.csv`. Timing is at the slow corner (1.08 V,
125 C) in `func` unless the row says otherwise, with scan flops, clock gates, 5% derates and 0.25 ns setup uncertainty
in.

| target | specification | measured | run |
|---|---|---|---|
| idle throughput | at least 1.0 cell a cycle | 1.000 | bench `workload` |
| loaded throughput | at least 0.5 cell a cycle | 0.939 | bench `workload` |
| latency | at most 18 cycles | 14 | bench `workload` |
| size | about 32,000 cells, K from 24 to 40 | 33,426 logic cells at K = 24 | [runs/sizing.rst](runs/sizing.rst) |
| setup after placement | at least -0.42 ns | -0.019 ns | [runs/placement_k24.rst](runs/placement_k24.rst) |
| starting utilization | 52% of the area left by SRAMs and halos | 51.9% | `make floorplan` |
| outline | about 1.6 : 1 | die 1,845.60 x 1,160.46 um, core 1.598 : 1 | `make floorplan` |
| setup, routed, after the ECO round | at least 0 in every mode and corner | +0.011 ns (slow, `func`) | whole sign-off run |
| hold, routed | at least 0 | +0.035 ns | whole sign-off run |
| clock tree | at most 2.7 ns insertion, 0.6 ns skew | 1.66 ns, 0.44 ns | whole sign-off run |
| slew, capacitance, fanout | Liberty's and the SDC's | no miss | whole sign-off run |
| static IR drop | at most 2% per rail | pass, fed at the chip's 94 VSS and 114 VDD strap crossings (`signoff/pkd.toml`) | whole sign-off run |
| power on the workload | | 15.1 mW at typical | whole sign-off run |
| DRC, LVS, antennas, router | no marker | 0, clean, 0, 0 | whole sign-off run |
| equivalence, RTL against netlist, crossings, gate-level bench | pass | pass | whole sign-off run |
| RTL line and branch coverage | at least 90% | 100% and 99.5% | `make function` |
| mutants caught | 26 of 30, and 14 of 20 in control | 28 of 30, and 20 of 20 | `make function` |
| scan shift through eight chains | every chain shifts its pattern | pass, 877 to 878 flops a chain | `make scan_shift` |
| four-state reset | no control output unknown after reset | pass | `make four_state` |
| Liberty views against flat timing | within 3% on every chain hop, without derates | pass at slow, typical and fast; worst +2.68% (`hop_data[40]` hold, slow) | `make pair_models` |
| test top `pkd_pair`, every check in both modes | SIGNOFF PASS | pass, 29 checks; setup +0.274 ns, hold +0.105 ns at its ports; 27 of 30 mutants | `make pair_signoff` |

## Status

Both levels are signed off. `make signoff RECORD=1` on commit ea0f354 gives SIGNOFF PASS for `pkd` (29 checks) and for
the test top `pkd_pair` (29 checks), on GDS in both modes, and the project's own checks in that target pass with it.
RTL freeze is declared at the RTL of commit 7579c5f; from then on an RTL change needs a reason from a report, a review
row or a failing test, and none has been made. The outline is fixed at 1,845.60 x 1,160.46 um (`doc/spec.rst`).
`signoff/pending` is empty.

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`), the
floorplan and integration notes, the reference model, the RTL of every unit at full size, the testbenches of both
levels, the constraints of both modes, the flow from synthesis to GDS with its ECO stage, the hand-off views and the
test top, the project's own checks (floorplan and scan, port resets, clock tree, scan shift, four-state reset, flat
timing and model check), the sign-off of both levels with their records, and RTL freeze.

Open: no sign-off item. The model check passes with a thin margin (2.68% against 3%): one rise and one fall
transition a corner stand for hop edges that spread from 0.45 to 0.82 ns (rise, slow), and a per-pin table or a
uniform chain output driver would tighten it. Setup in `pkd` has 11 ps to spare on the list's insertion loop.

Known weaknesses: two mutants of `pkd` survive its bench. One inverts a bank-full term of the map port's ready, which
only costs a cycle of `map_ready` because the interface does not bound how soon the port is ready again. The other
changes a divider quotient of 128 into 127, which both round to an offset of 64, so no input can show it. At the test
top three mutants on `scan_in` survive, because the RTL ties `scan_out` to 0; the scan chains are tested on the
netlist by `make scan_shift`. The benches assert reset four edges after power-up, because a two-state simulator does
not apply an asynchronous reset that is low from time zero (see [runs/signoff_pair.rst](runs/signoff_pair.rst)); a
power-up with reset already low is therefore not simulated.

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
| `doc/` | specification, interface, floorplan and review |
| `runs/` | the run table and a record of each run that decided something |
