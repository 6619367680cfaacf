Runs of pkd
===========

Each row is one run of the flow, at ``LIST_DEPTH`` = 32 up to commit eab871e and 24 after it. WNS and TNS are setup
at the slow corner in ``func`` at the last stage reached: with an ideal clock and placement parasitics after
placement, with the propagated clock after the tree, and with extracted parasitics once routed. Hold is the worst
of the slow and the fast corner, before any hold repair up to placement. Overflow is that of global routing and
DRC the detailed router's markers.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - first placement of the RTL, no setup repair (:doc:`placement_repair`)
     - a75bdfb
     - detailed placement
     - -2.585
     - -758.14
     - -0.535
     - not run
     - not run
     - 878,745
   * - setup repair before legalization
     - a75bdfb
     - detailed placement
     - -0.143
     - -1.85
     - -0.529
     - not run
     - not run
     - 884,994
   * - outline with the tie cells counted (:doc:`outline_ties`)
     - eab871e
     - detailed placement
     - -0.046
     - -0.22
     - -0.540
     - not run
     - not run
     - 874,446
   * - list depth 24 (:doc:`placement_k24`)
     - e8a9ea3
     - detailed placement
     - -0.019
     - -0.02
     - -0.533
     - not run
     - not run
     - 770,465
   * - tree and repair at list depth 32, trial build (:doc:`clock_tree`)
     - eab871e
     - repair after the tree
     - -1.074
     - -141.17
     - 0.040
     - not run
     - not run
     - 977,528
   * - routing with a flat layer adjustment of 0.3, trial build (:doc:`routing`)
     - eab871e, K = 24
     - detailed routing, stopped
     - -0.089 (global route)
     - -0.83
     - 0.040
     - 0
     - 6,458 in pass 3
     - 863,448
   * - first routed run, sign-off (:doc:`signoff_first`)
     - fa4d995
     - ECO round, sign-off
     - -0.107
     - -0.80
     - 0.050
     - 0
     - 0
     - 863,241
   * - second routed run, sign-off (:doc:`signoff_eco`)
     - cc73232
     - ECO round, sign-off
     - -0.064
     - -0.06
     - 0.033
     - 0
     - 0
     - 864,543
   * - third routed run, sign-off passes (:doc:`signoff_pkd_pass`)
     - 899b512 (flow), 7579c5f (RTL)
     - ECO round with SRAM output buffers, sign-off
     - +0.011
     - 0
     - 0.035
     - 0
     - 0
     - 864,781
   * - closure trial 1, enable drivers beside their gates (:doc:`closure`)
     - 2f6f53c (flow, in part)
     - ECO round
     - -0.106
     - -0.32
     - 0.053
     - 0
     - 0
     - 864,578
   * - closure trial 2, margin at global route (:doc:`closure`)
     - 2f6f53c (flow)
     - second ECO round
     - +0.006
     - 0
     - 0.050
     - 0
     - 0
     - 864,915
   * - closure trial 3, data transition held to 0.75 ns, four threads (:doc:`closure`)
     - trial 2 and one setting
     - detailed routing
     - -0.157
     - -0.81
     - 0.018
     - 0
     - not run
     - 866,871
   * - closure, from an empty build, ECO rounds without pin swaps (:doc:`closure`)
     - 0a235a2 (flow 59cebdc), 7579c5f (RTL)
     - second ECO round, sign-off
     - +0.167
     - 0
     - 0.025
     - 0
     - 0
     - 865,148
   * - chains end on flops of four loads or fewer, from an empty build (:doc:`scan_tail`)
     - b3a6905 (flow fe2b50c), 7579c5f (RTL)
     - second ECO round, sign-off
     - +0.146
     - 0
     - 0.026
     - 0
     - 0
     - 865,206
   * - unit fences, trial 3, four threads (:doc:`unit_plan`)
     - a71057f with ``UNIT_FENCES=1``, 7579c5f (RTL)
     - detailed routing, before the ECO rounds
     - -0.347
     - -33.12
     - 0.001
     - 0
     - 0
     - 867,563
   * - spare cells, release 1.2, from an empty build (:doc:`release_1.2`)
     - be27e70 (flow a71057f), 7579c5f (RTL)
     - second ECO round, sign-off
     - +0.158
     - 0
     - 0.045
     - 0
     - 0
     - 879,505
   * - spare flops tied off, leaves of ``sg13g2_buf_4``, release 1.3, from an empty build (:doc:`release_1.3`,
       :doc:`clock_power`)
     - ba968a3 (flow 067c8fc), 7579c5f (RTL)
     - second ECO round, sign-off
     - +0.181
     - 0
     - 0.048
     - 0
     - 0
     - 872,910
   * - release 1.4, from an empty build (:doc:`release_1.4`): release 1.3's database again
     - 94227af (flow 067c8fc), 7579c5f (RTL)
     - second ECO round, sign-off
     - +0.181
     - 0
     - 0.048
     - 0
     - 0
     - 872,910
   * - revision ``pkd_eco1``: the notch ECO on release 1.3's routed database (:doc:`release_1.4`)
     - 94227af (ECO a982603), 7579c5f with ``eco/notch.patch`` (RTL)
     - metal ECO, sign-off
     - +0.181
     - 0
     - 0.048
     - 0
     - 0
     - 872,910
   * - grade ``pkd_f140``, trial of the starting RTL at 140 MHz on release 1.3's flow (:doc:`f140_trial`)
     - bfb56e0 with ``eco/notch.patch``
     - repair after the tree
     - -0.307 (list loop)
     - -88.96 (sum of the groups)
     - not timed
     - not run
     - not run
     - 795,845 (placed)
   * - grade ``pkd_f140``, clean clone of 4ae1223 (:doc:`f140_flow`)
     - b53751d, the grade's patches
     - global route, stopped by DPL-0017
     - -0.286 (before repair)
     - -5.12
     - -0.089
     - not reached
     - not reached
     - 877,188
   * - grade ``pkd_f140``, flow e1f3b62, clock root in the fence (:doc:`f140_flow`)
     - b53751d
     - ECO rounds; tree skew 0.742 ns
     - +0.150
     - 0
     - 0.050
     - 0
     - 0
     - 880,784
   * - grade ``pkd_f140``, flow e2f357f (:doc:`f140_signoff`)
     - b53751d
     - sign-off, ``SIGNOFF FAIL`` on its power goals; tree skew 0.758 ns
     - +0.096
     - 0
     - 0.050
     - 0
     - 0
     - 881,200
   * - grade ``pkd_f140``, trial trees through the first ECO round (:doc:`f140_tree`)
     - b53751d
     - first ECO round, past the tree check; tree skew 0.603 ns
     - +0.047
     - 0
     - 0.026
     - 0
     - 0
     - 879,806
   * - grade ``pkd_f140``, retuned tree, flow 3a16af8 (:doc:`f140_tree`)
     - b53751d
     - sign-off, ``SIGNOFF PASS``; tree skew 0.587 ns
     - +0.112
     - 0
     - 0.021
     - 0
     - 0
     - 879,931
   * - release 1.5 ``pkd``, flow 36763ae (:doc:`release_1.5`)
     - 4dd43bb
     - second ECO round, stopped by the resizer (signal 11); the first round +0.141 / +0.049
     - +0.141
     - 0
     - 0.049
     - 0
     - 0
     - not taken
   * - release 1.5 ``pkd``, flow 599e4b8 (:doc:`release_1.5`)
     - 4dd43bb
     - sign-off, ``SIGNOFF PASS``, 30 checks; an earlier build whose outline followed the utilization rule failed
       ``goals`` on a die of 2,142,859 um2
     - +0.150
     - 0
     - 0.051
     - 0
     - 0
     - 874,586
   * - ``pkd_eco1`` from its RTL, flow 36763ae (:doc:`release_1.5`)
     - 4dd43bb
     - first ECO round, -0.467 ns through a fanout buffer of the round
     - -0.467
     - -0.47
     - 0.033
     - 0
     - 0
     - not taken
   * - ``pkd_eco1`` from its RTL, flow 599e4b8 (:doc:`release_1.5`)
     - 4dd43bb
     - sign-off, ``SIGNOFF PASS``, 30 checks
     - +0.146
     - 0
     - 0.033
     - 0
     - 0
     - 873,565
   * - grade ``pkd_f140`` on release 1.5, flow 4dd43bb (:doc:`release_1.5`)
     - 4dd43bb
     - second ECO round; the first round took the list loop to -1.053 ns
     - -1.053
     - -248.11
     - 0.051
     - 0
     - 0
     - not taken
   * - grade ``pkd_f140`` on release 1.5, flow ad89290 (:doc:`release_1.5`)
     - 4dd43bb
     - sign-off, ``SIGNOFF PASS``, 30 checks; the project's tree check misses skew (0.612 ns)
     - +0.032
     - 0
     - 0.051
     - 0
     - 0
     - 882,016
   * - release 1.5 ``pkd`` with the SRAM diodes, flow 8c12f61 (:doc:`sram_antenna`)
     - 4dd43bb
     - sign-off, ``SIGNOFF PASS``, 30 checks; no net over a limit in the strict antenna deck
     - +0.151
     - 0
     - 0.050
     - 0
     - 0
     - 883,326
   * - ``pkd_eco1`` with the SRAM diodes, flow 8c12f61 (:doc:`sram_antenna`)
     - 4dd43bb
     - sign-off, ``SIGNOFF PASS``, 30 checks; no net over a limit in the strict antenna deck
     - +0.165
     - 0
     - 0.050
     - 0
     - 0
     - 882,060
   * - grade ``pkd_f140`` with the SRAM diodes, flow 8c12f61 (:doc:`sram_antenna`)
     - 4dd43bb
     - second ECO round of ad89290; the first round left the list loop at -0.027 ns
     - -0.024
     - -0.02
     - 0.050
     - 0
     - 0
     - not taken
   * - grade ``pkd_f140`` with the SRAM diodes, flow 8c12f61 and ECO 1d75bf1 (:doc:`sram_antenna`)
     - 4dd43bb
     - sign-off, ``SIGNOFF PASS``, 30 checks; the project's tree check misses skew (0.644 ns); no net over a limit in
       the strict antenna deck
     - +0.140
     - 0
     - 0.050
     - 0
     - 0
     - 890,139

Runs of pkd_pair
----------------

The test top is timed by ``pkd``'s views, so its WNS is that of its ports. Hold is the worst over the corners that
the record gives.

.. list-table::
   :header-rows: 1

   * - run
     - views from
     - result
     - WNS (ns)
     - hold WNS (ns)
     - DRC
   * - first whole sign-off run (:doc:`pair_flow`)
     - ``pkd`` after its first ECO round, ``test_mode`` free
     - ``SIGNOFF FAIL``, 21 passed
     - -0.966
     - +0.341 (slow)
     - 8,192 inside the kit SRAMs
   * - whole sign-off run after ``pkd`` passes (:doc:`signoff_pair`)
     - ``pkd`` of flow 899b512, ``test_mode`` at 0, the hop's edges
     - ``SIGNOFF PASS``, 29 passed
     - +0.274
     - +0.105
     - 0
   * - whole sign-off run on the closure's ``pkd`` (:doc:`closure`)
     - ``pkd`` of flow 59cebdc, uniform chain cells
     - ``SIGNOFF OPEN``, 28 passed, ``slack`` open
     - -0.233 (``scan_out[1]``, ``func``)
     - +0.084
     - 0
   * - whole sign-off run with the chains' new tails (:doc:`scan_tail`)
     - ``pkd`` of flow fe2b50c
     - ``SIGNOFF PASS``, 29 passed
     - +0.384
     - +0.087
     - 0
   * - release 1.2 (:doc:`release_1.2`)
     - ``pkd`` of flow a71057f, with spare cells
     - ``SIGNOFF PASS``, 29 passed; 30 with ``--release``
     - +0.433
     - +0.113
     - 0
   * - release 1.3 (:doc:`release_1.3`)
     - ``pkd`` of flow 067c8fc, spare flops tied off
     - ``SIGNOFF PASS``, 29 passed; 30 with ``--release``
     - +0.261
     - +0.101
     - 0
   * - release 1.4, ``pkd_pair`` (:doc:`release_1.4`)
     - ``pkd`` of release 1.3, rebuilt
     - ``SIGNOFF PASS``, 29 passed; 30 with ``--release``
     - +0.261
     - +0.101
     - 0
   * - release 1.4, ``pkd_pair_eco1`` (:doc:`release_1.4`)
     - ``pkd_eco1``
     - ``SIGNOFF PASS``, 29 passed; 30 with ``--release``
     - +0.261
     - +0.101
     - 0
   * - grade's test top ``pkd_pair_f140`` (:doc:`f140_signoff`)
     - ``pkd_f140`` of flow e2f357f
     - ``SIGNOFF FAIL``, 28 passed, ``levels`` failed; its tree check misses insertion (2.819 ns)
     - +0.059
     - +0.148
     - 0
   * - ``pkd_pair`` with the SRAM diodes (:doc:`sram_antenna`)
     - ``pkd`` of flow 8c12f61
     - ``SIGNOFF PASS``, 29 passed; no net over a limit in the strict antenna deck
     - +0.237
     - +0.129
     - 0
   * - ``pkd_pair_eco1`` with the SRAM diodes (:doc:`sram_antenna`)
     - ``pkd_eco1`` of flow 8c12f61
     - ``SIGNOFF PASS``, 29 passed; no net over a limit in the strict antenna deck
     - +0.328
     - +0.117
     - 0
   * - ``pkd_pair_f140`` with the SRAM diodes (:doc:`sram_antenna`)
     - ``pkd_f140`` of flow 8c12f61, ECO 1d75bf1
     - ``SIGNOFF PASS``, 29 passed; its tree check misses insertion (2.748 ns); no net over a limit in the strict
       antenna deck
     - +0.161
     - +0.139
     - 0

RTL freeze was declared at the RTL of commit 7579c5f: the passing sign-off run of ``pkd`` called for no RTL change. From
then on an RTL change needs a reason from a report, a review row or a failing test. Release 1.5 moves it to the RTL of
4dd43bb, for the warm reset's lock record (review W1, :doc:`release_1.5`).

``pkd_placed.png`` is the layout of the last placed run, written by ``make image``; ``pkd_routed.png`` that of the
passing routed run of release 1.1, written by ``make image_routed``. ``pkd_units.png`` is the routed layout of
release 1.5 with the SRAM diodes (flow 8c12f61) with its units in colour, written by ``make image_units``, and ``pkd_eco1_routed.png`` the routed
``pkd_eco1`` of release 1.4 with the ECO's nets and spares marked, written by ``make eco1_image`` at commit 94227af. ``f140_placed.png`` and
``f140_units.png`` are the placed grade of release 1.3 and the routed grade of release 1.5 with the SRAM diodes with its units in colour, written by ``make REVISION=f140
image_units_placed`` and ``image_units``.
