Clock tree of the 140 MHz grade, second version
==============================================

The first routed grade (flow e2f357f, ``runs/f140_signoff.rst``) missed the project's skew limit at 0.758 ns and
sign-off's power goals at 16.51 mW and 7.33 mW in the clock. This record follows the tree of commit b6f57ad, which
meets them, from the cause of each miss through the trials to the kept tree. The trials ran at eight threads from the
grade's own ``5_place.odb`` in scratch checkouts of the scripts, with figures from ``scripts/check_clock_tree.tcl``
(placement estimate after the tree, extraction at slow on a routed database) and from the tree dumps of
``f140/flow/cts.tcl``'s own log.

Causes
------

The baseline tree (flow e2f357f) was rebuilt first and routed, and one read register of bank 1 was followed up the
tree after the tree and after routing:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - cell on bank 1's read branch
     - after the tree (ns)
     - routed (ns)
     - growth (ns)
   * - ``clkbuf_3_3__f_clk``, the tree above the bank
     - 0.809
     - 0.849
     - +0.040
   * - ``clkbuf_leaf_21_clk``, an ``sg13g2_buf_4`` 239 um from the capture gate
     - 1.034
     - 1.135
     - +0.101
   * - the capture gate
     - 1.283
     - 1.420
     - +0.137
   * - three ``sg13g2_buf_1`` delay cells, the last one driving an ``sg13g2_buf_16``
     - 1.782
     - 1.997
     - +0.215
   * - read registers, latest
     - 1.991
     - 2.221
     - +0.230

The registers' mean grew 0.10 ns and the SRAM clock pins 0.04 to 0.15 ns, so the read branch gained about 0.13 ns
over the rest: 0.06 ns on the small leaf buffer that drives the capture gate over 239 um, and the rest in the
``sg13g2_buf_1`` cells, which the later legalization had moved up to 46 um apart and whose last one drives a
17 fF input. The insertion register ``u_list.insert_valid`` had been moved 0.2 ns up the tree to 1.402 ns, below
the SRAMs' floor of 1.410 ns, so the two ends of the skew were both set by the tree's own steps.

The power: the builder's 79 latency buffers that remain after the tree are all ``sg13g2_buf_16`` (0.08 pJ of
internal energy a transition), while all but a few drive a single clock gate, SRAM pin or buffer.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - tree
     - insertion, skew after the tree (ns)
     - least SRAM lead (ns)
     - result
   * - baseline (flow e2f357f)
     - 1.991, 0.589
     - 0.311
     - routed 2.218 and 0.758 ns (``runs/f140_signoff.rst``)
   * - latency buffers resized to the smallest size within 12 ps of the builder's arrival at their loads; the
       insertion register no earlier than the SRAMs' floor
     - 1.979, 0.535
     - 0.277
     - 62 buffers to ``sg13g2_buf_8``, 19 to ``sg13g2_buf_2``, 1 to ``sg13g2_buf_4``; bank 6 misses its lead
   * - and ``sg13g2_buf_2`` delay cells beside the cell they drive, an ``sg13g2_buf_8`` at each capture gate, read
       registers within 0.07 ns of the latest, reserve 0.15 ns
     - 1.843, 0.449
     - 0.240
     - four banks miss their lead: the SRAM pins stop 0.08 ns later than the step judged, since it took the upper
       buffer's input for the pin and left out the pin's new wire
   * - SRAM pins first, each move judged at the pin; read registers delayed to 0.40 ns after their own SRAM, up to
       the skew limit less 0.12 ns after the earliest pin
     - 1.918, 0.549
     - 0.285
     - bank 6 misses: delay cells on one leaf's siblings lighten the net above it, which then comes earlier
   * - the same, routed through the first ECO round past the tree check (``make -o``)
     - routed 2.039, 0.603
     - 0.295
     - the read branch grew 0.09 to 0.12 ns and the SRAM pins 0.06 to 0.11 ns; one leaf of bank 1 had overshot the
       ceiling by 0.08 ns with a step longer than judged. Sign-off's power (``--only power`` on that database):
       15.78 mW, 6.60 mW in the clock. The second ECO round stopped in the resizer (RSZ-0074)
   * - kept: two passes over each bank's leaves, and a step that takes a leaf past the ceiling is undone
     - 1.911, 0.541
     - 0.337
     - every check passes after the tree and on the routed database

The kept tree was then built once more in the working checkout from the committed scripts (commit b6f57ad), from
the floorplan on, and gave the same figures after the tree.

Routing and the ECO rounds
--------------------------

The second ECO round stopped in the resizer in the trial and twice on the kept tree, each time with RSZ-0074
("Failed to build tree from global routes ... found route to 1 pins, expected 4") at grid (925200, 104400) on a
buffer that the first round had added near the chain-out pins, once also with the buffering move left out. The first
round already meets setup on its own extraction, so the grade's second round leaves setup repair out and repairs
only electrical misses and hold (``f140/flow/eco.tcl``, commit 3a16af8). Release 1.3's rounds are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage (flow 3a16af8, extracted)
     - setup at slow (ns)
     - hold at fast (ns)
     - hold at slow (ns)
   * - first ECO round
     - +0.020
     - +0.011
     - +0.117
   * - second ECO round, final
     - +0.019
     - +0.021
     - +0.157

On the final database (``make REVISION=f140 check_clock_tree_final``, extracted at slow):

.. code-block:: text

         register           7219 pins, 1.503 to 2.046 ns, mean 1.856 ns
         sram                  8 pins, 1.459 to 1.535 ns, mean 1.495 ns
   PASS  insertion          2.046 ns at u_bank7.read_data[30]$_DFF_P_/CLK (limit 2.70 ns)
   PASS  skew               0.587 ns, from u_bank6.u_sram.u_macro/A_CLK at 1.459 ns (limit 0.60 ns)
   PASS  sram/bank0..7      leads 0.383, 0.347, 0.372, 0.369, 0.371, 0.385, 0.386, 0.355 ns (limit 0.3 ns)
         ports              217 chain slice registers, 1.786 to 1.895 ns, spread 0.109 ns

The skew passes by 13 ps. From the tree to the routed database the latest register gained 0.135 ns, and the
earliest and latest SRAM clock pins 0.089 and 0.118 ns, so the skew grew from 0.541 to 0.587 ns and used 0.046 ns of
the 0.12 ns reserve (the first tree's skew grew by 0.169 ns). The test top's tree check
(``build/pkd_pair_f140/4_cts.rpt``) gives 2.647 ns from ``clk`` to the latest register at slow, 0.660 ns in the
top's tree, against the 2.7 ns limit.

Sign-off
--------

On that database (commit 3cc1a49 for the views) ``make REVISION=f140 signoff_pkd RECORD=1`` gave SIGNOFF PASS with
30 checks, the goals among them, once the pending rows of the two power goals had been dropped (the first run failed
``goals`` on those rows alone, since nothing failed under them):

.. code-block:: text

   power_mw=15.767 clock_power_mw=6.590 setup_slack_ns=0.112 (slow) hold_slack_ns=0.021 (fast)
   clock_skew_ns=0.542 port_skew_ns=0.352 ir_drop VDD 1.27 mV (0.106%), VSS 0.899 mV (0.075%)
   SIGNOFF PASS pkd_f140: 30 passed; not applicable: frozen, levels, faults, record

``make f140_energy`` gives 112.6 pJ a cycle against release 1.3's 105.9 pJ by sign-off's figure (1.064) and 136.8
against 130.1 pJ counted (1.052). ``runs/power_breakdown_f140.rst`` puts 1.09 mW in the 78 latency buffers, against
1.88 mW in the first tree. The test top, ``make REVISION=f140 pair_signoff RECORD=1``, gave SIGNOFF PASS with 29
checks (setup +0.169 ns, hold +0.095 ns), and ``make REVISION=f140 pair_models`` agrees with flat timing within
+0.84%, -0.68% and +0.88% at slow, typical and fast. ``check_floorplan``, ``check_port_resets``, ``scan_shift``,
``four_state`` and ``check_lef_antenna`` pass on the grade.

Not done: the grade has not been built from an empty ``build/`` in a clean clone with this tree, and its
``--release`` runs were not made.
