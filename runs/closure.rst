Closure at the fixed outline
============================

The first passing sign-off of ``pkd`` (commit ea0f354, flow 899b512) closed setup by 11 ps, and its ECO round made
that possible with two kinds of hand mend: buffers on eight SRAM outputs and on five clock-gate enables. Its model
check passed with 2.68% against 3%. This record traces each mend to its cause, fixes the cause in the stage that made
it, and signs both levels off again from an empty ``build/`` with the outline fixed at RTL freeze as a goal
(``die_area_um2`` at most 2,141,745 um2; the die is 1,845.60 x 1,160.46 um).

The trials ran in build folders of their own at eight threads, from the same synthesis and floorplan. The flow that
came out of them is commit 8a52436, and ``make signoff RECORD=1`` started on commit 1434281 (that flow and its
committed views) from an empty ``build/``. That run repeated trial 2 exactly up to the repair after the tree (the
same cells at the same places), but its global route stage did not: from the same database its repair inserted 47
buffers and resized 191 cells, where trial 2's inserted 50 and resized 171, and its worst setup there was -0.015 ns
against -0.020 ns. Its first ECO round then reached +0.158 ns in its own view and came out at -0.021 ns once rerouted,
and its second round at -0.064 ns, both on ``u_interp.entry_data[23]``. The first round had swapped 11 pins. On a
routed database the timer keeps each pin's extracted wire, so it judges a swapped pin on its twin's parasitics. The
run was stopped before sign-off, the ECO rounds now repair without pin swaps (commit 59cebdc), and the two rounds
were rerun on the same routed database, which is the only stage that the change touches. The figures of each run
below name the run.

.. list-table:: trials of the flow, slow corner, ``func``, extracted parasitics
   :header-rows: 1

   * - run
     - change
     - global route WNS (ns)
     - routed WNS before the ECO (ns)
     - list loop before the ECO (ns)
     - after the ECO (ns)
   * - 899b512 (the passing flow)
     - none
     - -0.174
     - -0.174
     - -0.174
     - +0.011
   * - trial 1
     - read registers at the SRAM pins, chain port cells, input diodes, enable drivers beside their gates
     - -0.119
     - -0.306
     - -0.235
     - -0.106
   * - trial 2
     - trial 1, with 0.15 ns of setup margin at global route and an ECO enable mend only for long wires
     - -0.020
     - -0.173
     - -0.173
     - -0.030, then -0.009 with 0.15 ns of ECO margin
   * - trial 2 with a second ECO round (the flow of 8a52436)
     - the second round repairs on the first round's extraction
     - -0.020
     - -0.173
     - -0.173
     - +0.006
   * - run from an empty build, commit 1434281
     - the flow of 8a52436
     - -0.015
     - -0.180
     - -0.180
     - -0.021, then -0.064 after the second round
   * - the same routed database, commit 59cebdc
     - ECO rounds without pin swaps
     - -0.015
     - -0.180
     - -0.180
     - +0.131, then +0.167 after the second round
   * - trial 3, at four threads
     - trial 2, with data nets held to 0.75 ns of transition
     - -0.051
     - -0.157
     - -0.157
     - not finished

SRAM read registers (review R18)
--------------------------------

In the passing flow each bank's read register drifted toward the crossbar. The placer saw a two-pin net from the
SRAM pin and pulled the register toward its fanout, so ``A_DOUT`` wires ran up to 277 um and eight reached 85% of the
kit's 64 fF limit at the slow corner. Global placement now starts with each register fixed in the first two rows
beyond the 20 um halo, centred under its pin, even bits in the first row and odd bits in the second (the pins stand
11.24 um apart and a scan flop is 16.8 um wide). The register is found by query: the one sequential load on each
``A_DOUT`` net. After global placement it is released, so legalization may still move it.

``scripts/sram_outputs.tcl`` on the routed stage with its slow extraction, before (flow 899b512) and after (trial 2,
the same placement as the final run up to global route):

.. list-table::
   :header-rows: 1

   * - bank
     - wire to the register, mean / max (um), before
     - load, mean / max (fF), before
     - after, wire
     - after, load
   * - 0
     - 132 / 262
     - 25.3 / 57.2
     - 30 / 32
     - 7.1 / 9.4
   * - 1
     - 169 / 277
     - 30.5 / 55.1
     - 30 / 32
     - 7.0 / 11.0
   * - 2
     - 154 / 252
     - 24.7 / 44.1
     - 31 / 36
     - 7.2 / 9.7
   * - 3
     - 143 / 251
     - 27.8 / 49.7
     - 30 / 32
     - 7.3 / 9.5
   * - 4
     - 107 / 195
     - 22.0 / 40.4
     - 30 / 33
     - 7.0 / 9.0
   * - 5
     - 125 / 257
     - 23.6 / 63.9
     - 31 / 37
     - 7.4 / 10.0
   * - 6
     - 139 / 273
     - 23.7 / 63.5
     - 30 / 33
     - 7.4 / 10.1
   * - 7
     - 178 / 276
     - 35.7 / 64.6
     - 30 / 33
     - 7.2 / 8.7

The wire is measured from the pin to the register's input pin, so it includes the 20 um halo. The final database
(after both ECO rounds of the empty-build run) gives the same figures within 1 fF. The ECO round's SRAM output mend
finds nothing to buffer (``ECO: 0 SRAM outputs buffered`` in both rounds of every run since trial 1).

List insertion loop (review R19)
--------------------------------

The loop launches from ``u_list.local_insert``, ``u_list.u_queue.head_frame[0]`` and ``u_chain_in.up_frame[0]``,
which choose the target bank (``target_bank`` in ``rtl/pkd_list.sv``). It then broadcasts into each entry's compare
logic, reduces the comparisons, and broadcasts again into the 48 entry gates' enables. A gate's clock pin arrives
about 0.6 ns before the registers behind it, so the loop has that much less than a register-to-register path.

Why the enable wire was long: each entry's 49 registers lie in a row across the whole width of the band (x from
about 100 to 1,750 um). The tree builder moves each gate to its subtree's root near their centroid (entry 5 of bank
0 went from (832, 438) to (989, 378) um in the tree stage), while the enable logic stays with the list's control near
x = 830 um. The enable is an ``sg13g2_o21ai_1``, which has no larger size, and it drove 50 fF and 0.77 ns of slew into
the gate.

Trial 1 moves every enable driver that feeds only its gate to the gate's side after the tree (129 drivers). The
enable nets became a few microns long, with a slew of about 0.13 ns, but the broadcast ahead of them now reaches
drivers spread over the list, and the loop came out 0.06 ns worse at routing (-0.235 ns, from ``up_frame[0]``). The
ECO round's enable mend, which then buffered every failing gate, buffered ten gates whose drivers stood beside them,
which cannot help. It now acts only on a driver at least 50 um from its gate, and finds nothing.

Trial 2 adds 0.15 ns of setup margin to the repair at global route. The routed slow corner has 12% more capacitance
than the global-route estimate, and trial 1's worst path lost 0.19 ns between the two. The loop came out at -0.173
ns before the ECO. That is no better than the passing flow, but the miss is no longer the enable wire. The worst
path (``local_insert`` to entry 3 of bank 0) goes through two other ``sg13g2_o21ai_1`` in the compare logic that
drive 59 fF and 41 fF across the list (0.85 and 0.66 ns), and through eight buffer stages of the two broadcasts.
Clocking ``head_frame[0]`` and ``up_frame[0]`` early as well, as ``local_insert`` is, was tried in the same run and
moved nothing, because each one's leaf buffer hangs from a parent already at the fanout limit of 8.

The third trial holds every data net to 0.75 ns of transition in the flow, so that the repair buffers such weak
drivers. It ran at four threads beside the final run, so its figures are not those of an eight-thread flow. It buffered 53
nets at placement, and the loop came out at -0.157 ns before the ECO round, 16 ps better than trial 2 and still short,
again from ``local_insert`` to entry 3 of bank 0. It was stopped in its ECO round, and the flow keeps trial 2.

The finding therefore stays open with its best figure: -0.157 ns on the loop before the ECO round (trial 3), and
-0.180 ns in the empty-build run of the flow that was kept (from ``up_frame[0]`` to entry 2 of bank 0), where the ECO
rounds' timing repair closes it without an enable mend. What limits it is the list's shape. Each entry
spans the band, so the loop carries two broadcasts of about 1 mm and a reduction in one cycle. A per-bank copy of
``local_insert`` would halve one broadcast's fanout but not its reach, since both banks' entries interleave in the
same rows. Registering ``target_bank`` ahead of the broadcast is the change that would give the loop a cycle's
margin, and it needs the bench and the model to allow one more cycle of insertion latency.

Chain hops (review R20)
-----------------------

Every chain output is now driven by an ``sg13g2_buf_4``, the drive that the constraints assume for the copy above,
and every chain input is taken by an ``sg13g2_buf_2`` with an ``sg13g2_antennanp`` beside it. Each takes 3.84 um,
four pin pitches, so the cells of the 55 pins of an edge fill four rows under the pins in turn, each one 1.44 um to
the left of its pin. They are fixed and kept from the resizer. The pin-to-cell wire is 9 to 21 um.

The hop edge at each receiving pin in the test top's flat timing (``scripts/flat_timing.tcl``, ``flat/edges_*.tsv``),
before (flow 899b512) and after (trial 2's views, whose chain cells and pins the final run places the same way):

.. list-table::
   :header-rows: 1

   * - corner
     - rise, before (ns)
     - fall, before (ns)
     - rise, after (ns)
     - fall, after (ns)
   * - slow
     - 0.452 to 0.815, mean 0.613
     - 0.374 to 0.680, mean 0.508
     - 0.247 to 0.311, mean 0.295
     - 0.210 to 0.267, mean 0.251
   * - typical
     - 0.269 to 0.495, mean 0.366
     - 0.213 to 0.402, mean 0.291
     - 0.153 to 0.196, mean 0.184
     - 0.129 to 0.166, mean 0.154
   * - fast
     - 0.161 to 0.310, mean 0.221
     - 0.137 to 0.273, mean 0.190
     - 0.101 to 0.131, mean 0.120
     - 0.090 to 0.120, mean 0.108

The views' SDC now gives the hop-facing inputs 0.30 and 0.25 ns at slow, 0.18 and 0.15 ns at typical and 0.12 and
0.11 ns at fast. The model check on the views of the final database (``make pair_models`` within ``make signoff``),
where the hop edges came out exactly as in trial 2:

.. list-table::
   :header-rows: 1

   * - corner
     - worst difference, before
     - worst difference, after
   * - slow
     - +2.68% (``hop_data[40]`` hold)
     - +0.91% (``hop_data[47]`` hold)
   * - typical
     - +2.55% (``hop_data[40]`` hold)
     - -0.71% (``hop_data[20]`` hold)
   * - fast
     - +2.41% (``hop_data[40]`` hold)
     - +0.89% (``hop_data[47]`` hold)

The remaining spread comes from the four rows and from small differences in the top's hop wires.

Input protection (review R21)
-----------------------------

Every input pin now has an ``sg13g2_antennanp`` beside its first gate: in the chain rows for the chain inputs, beside
the port buffer for the west-edge inputs, and beside the clock port buffer for ``clk``. The unread ``coord_data[13]``
has one too, so that every input carries the same protection. The abstract gives each signal pin its gate area, its
diffusion area (the driver's for an output, the diode's for an input) and its metal area by layer, and
``make check_lef_antenna`` fails on a pin without them (``check_lef_antenna_fault``). On the final views all 194
signal pins carry their figures, and each of the 129 inputs has at least one diode's 2.02 um2 of diffusion area.
``coord_data[13]`` has no gate area, since nothing inside reads it. Sign-off's ``antenna`` check and the router's
antenna check pass on both levels. The stricter copy of the kit's antenna deck was not run.

Static drop (review R22)
------------------------

Sign-off feeds the grid at the chip's 114 VDD and 94 VSS strap crossings (``[power]`` in ``signoff/pkd.toml``). The
worst static drop on the workload, at typical, from the ``ir`` check of the final run:

.. list-table::
   :header-rows: 1

   * - level
     - VDD, worst drop
     - VSS, worst drop
     - limit
   * - ``pkd``
     - 1.12 mV (0.093%), at ``clk_port_buffer``
     - 0.695 mV (0.058%), at a gather clock buffer
     - 2% a rail
   * - ``pkd_pair`` (the top's own straps, copies as blocks)
     - 0.628 mV (0.052%)
     - 0.707 mV (0.059%)
     - 1% a rail

The passing run of ea0f354 gave 1.50 mV (0.125%) on VDD and 1.09 mV (0.091%) on VSS for ``pkd``. The drop is static,
with ideal supplies at the feed points, at the typical corner on the workload's power.

Sign-off from an empty ``build/``
---------------------------------

``make signoff RECORD=1`` started on commit 1434281 from an empty ``build/``. After the ECO change it was run again
on commit 0a235a2, where every stage up to routing was already built and unchanged and only the two ECO rounds, the
views and the checks ran. ``pkd`` signs off, the test top does not.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  slack        42 of 42 items passed, 85 s
   PASS  ir           2 of 2 items passed, 312 s
   PASS  lvs          10 of 10 items passed, 378 s
   PASS  drc          3 of 3 items passed, 1426 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... die_area_um2=2.1417e+06 ... power_mw=14.834 period_ns=8.333 setup_slack_ns=0.16686 hold_slack_ns=0.025147
   SIGNOFF PASS pkd: 30 passed; not applicable: frozen, levels, faults, record

   FAIL  slack        23 of 24 items passed, 23 s
           fail output_setup/func/slow_1p08V_125C: -0.23286 ns (at least 0), u_upper/scan_out[1] to scan_out[1]
   SIGNOFF FAIL pkd_pair (not signed off): 28 passed; failed: slack

With the item listed in ``signoff/pending`` the test top's run gives ``SIGNOFF OPEN pkd_pair: 28 passed; open: slack``.
The project's own checks in the target pass: floorplan and scan, clock tree (1.716 ns insertion, 0.472 ns skew at
placement), port resets, scan shift through eight chains of 877 and 878 flops, four-state reset, the abstract's
antenna figures, flat timing of the hops and the model check at three corners.

Worst paths by mode and corner (``build/signoff/pkd/timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - setup path
     - hold (ns)
     - hold path
   * - ``func``, slow
     - +0.167
     - ``u_list.local_insert`` to the gate of entry 3, bank 0
     - +0.131
     - ``u_gather.gen_bank[4].data[10]`` to SRAM 4
   * - ``func``, typical
     - +1.211
     - ``chain_in_valid`` to ``u_chain_in.spare_data[33]``
     - +0.085
     - ``scan_in[7]`` to a write buffer entry of bank 4
   * - ``func``, fast
     - +1.727
     - ``chain_in_valid`` to ``u_chain_in.spare_data[33]``
     - +0.025
     - ``scan_in[5]`` to ``u_reset_sync.stage1``
   * - ``shift``, slow
     - +4.194
     - ``rst_n`` to a coordinate clock gate
     - +0.157
     - ``scan_in[5]`` to ``u_reset_sync.stage1``
   * - ``shift``, typical
     - +6.403
     - ``rst_n`` to a coordinate clock gate
     - +0.085
     - ``scan_in[7]`` to a write buffer entry of bank 4
   * - ``shift``, fast
     - +7.676
     - ``rst_n`` to a coordinate clock gate
     - +0.025
     - ``scan_in[5]`` to ``u_reset_sync.stage1``

What the two ECO rounds changed (``scripts/eco_changes.py``, the routed stage against the second round), each kind
with its cause:

.. list-table::
   :header-rows: 1

   * - change
     - count
     - cause
   * - SRAM output buffers, enable buffers
     - 0
     - the causes are fixed in placement (R18, R19)
   * - resized cells (buffers, inverters, NAND and NOR gates, two scan flops)
     - 23
     - setup repair on the extracted slow corner, mostly on ``u_interp.entry_data[23]`` and the list loop, which the
       routed database misses by up to 0.180 ns
   * - ``fanout`` and ``wire`` buffers
     - 17
     - electrical repair with 20% margin on the extracted wires, where a net's load or slew came out above the
       estimate that global route repaired on
   * - hold buffers
     - 2
     - hold at fast on the extracted wires
   * - antenna diodes
     - 8
     - the nets that the rounds routed again broke the antenna rule once more

Layout: ``runs/pkd_routed.png`` (and ``runs/pkd_placed.png`` after placement). The SRAM read registers stand in two
rows along each halo, and the chain cells fill the four rows under the pins in the gap of each SRAM row.

The test top misses its ``func`` budget on ``u_upper``'s ``scan_out[1]`` by 0.233 ns at slow, a regression against the
run of ea0f354. Scan chain 1 is stitched by location, and with the read registers moved it now ends on
``u_map_writer.port_data[15]``, whose output reaches the scan pin behind the map data broadcast: two ``sg13g2_buf_1``
at 1.2 and 1.4 ns of slew, so clock to ``scan_out[1]`` is 5.42 ns at slow. ``pkd``'s own run meets the same 50% budget
by 0.25 ns, and the test top counts its test outputs from a register clock 0.34 ns earlier than ``pkd``'s reference
register. The item is listed in ``signoff/pending``.

What to try next:

- End each scan chain on a flop whose only load is ``scan_out`` (or tap ``scan_out`` from the last flop's own Q), and
  hold data nets to a transition limit, which also buffers the map broadcast. Both need the flow from placement.
- Register ``target_bank`` ahead of the list's broadcast, which gives the insertion loop a cycle, if the bench and
  the model allow one more cycle of insertion latency.
- Find why global route and its repair do not repeat at eight threads.
