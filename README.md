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
detailed placement, an ideal clock and placement parasitics. The routed figures come from the whole sign-off run that
passes, `make signoff_pkd RECORD=1` on the flow of commit 899b512 and the RTL of 7579c5f
([runs/signoff_pkd_pass.rst](runs/signoff_pkd_pass.rst)); its figures are in `runs/signoff.csv`. The model check
figures come from `make pair_flat pair_models` on the views of that commit. Timing is at the slow corner (1.08 V,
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

## Status

`pkd` is signed off: its whole sign-off run gives SIGNOFF PASS on the GDS (commit 899b512), with DRC, LVS, setup, hold,
electrical, IR drop at the chip's feed points, equivalence and the gate-level bench among its checks. RTL freeze is
declared at the RTL of commit 7579c5f, which no run since has called to change; from now on an RTL change needs a
reason from a report, a review row or a failing test. The outline is fixed at 1,845.60 x 1,160.46 um (`doc/spec.rst`).

The hand-off views are written with `test_mode` at 0 and the hop's rise and fall edges at each corner, and pass the
model check at all three corners. The test top `pkd_pair` is rebuilt to GDS on them. Its whole sign-off run on these
views was started and had not finished when this commit was made, so the test top's items from its first run stay
open in `signoff/pending`, each saying what has changed since.

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`), the
floorplan and integration notes, the reference model, the RTL of every unit at full size, the testbenches of both
levels, the constraints of both modes, the flow from synthesis to GDS with its ECO stage and views, the project's own
checks (floorplan and scan, port resets, clock tree, scan shift, four-state reset, flat timing and model check), the
sign-off of `pkd` with its record, and RTL freeze.

Open: the test top's whole sign-off run on the current views and its record in `runs/signoff.csv`, and the items in
`signoff/pending` (among them a `tool:` row for DRC markers on the kit SRAM's own pins inside `pkd`'s GDS). The model
check passes with a thin margin (2.68%): one rise and one fall transition a corner stand for hops whose edges spread
from 0.45 to 0.82 ns (rise, slow), and a per-pin table or a uniform chain output driver would tighten it.

Known weaknesses: two mutants of `pkd` survive the bench. One inverts a bank-full term of the map port's ready, which
only costs a cycle of `map_ready` because the interface does not bound how soon the port is ready again. The other
changes a divider quotient of 128 into 127, which both round to an offset of 64, so no input can show it.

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
It takes about ten minutes on 15 cores. `make signoff_pkd` runs the whole sign-off of `pkd` on the routed database,
and `mk/pair.mk` holds the test top's stages.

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
