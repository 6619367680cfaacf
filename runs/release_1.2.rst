Release 1.2 of pkd
==================

Release 1.2 is ``pkd`` at the RTL of commit 7579c5f (RTL freeze, unchanged) and the flow of commit a71057f, which
adds 792 spare cells to the band (*Spare cells* in the floorplan notes). Its hand-off views are committed in
be27e70 and its sign-off figures in 9f3b97d. It replaces release 1.1 (commit 0b795b8, views of flow fe2b50c), which
stays buildable from its own commit for anyone who needs the earlier layout.

How it was run
--------------

Two builds of the flow were made from empty build folders at the Makefile's eight threads, at the same time: one in
the working checkout, whose views were committed, and one in a clean clone of commit 5f4ca72 (the same flow). The two
came out equal (``10_route.def``, ``12_eco.def``, ``final.odb``; *Repeat of a build from an empty build folder*).
The clone was then brought to be27e70, which changes only ``views/``, the unit picture, ``scripts/unit_table.py``'s
labelling of the picture and the README, so no stage key changed and nothing was rebuilt. In it:

1. ``make final`` on 5f4ca72, 10:15 to 11:35 UTC beside the other build, then ``make signoff RECORD=1`` on be27e70,
   11:53 to 12:29 UTC, which built the views and rebuilt no stage. Its figures were committed as 9f3b97d.
2. ``signoff run signoff/pkd.toml --release`` and ``signoff run signoff/pkd_pair.toml --release`` on 9f3b97d, each
   with an ``--out`` of its own.

So the release run built its own layout and views from an empty ``build/``, but its clone was made at 5f4ca72 and
moved to the release commits afterwards, which is not the same as cloning the release commit.

``make signoff RECORD=1``
-------------------------

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  slack        42 of 42 items passed, 64 s
   PASS  drc          3 of 3 items passed, 1306 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... cell_area_um2=8.795e+05 wire_length_um=2.567e+06 power_mw=16.802 period_ns=8.333 setup_slack_ns=0.1582 hold_slack_ns=0.045201
   SIGNOFF PASS pkd: 30 passed; not applicable: frozen, levels, faults, record
   scan_shift: PASS in 30 s
   four_state: PASS in 0 s
   SIGNOFF PASS pkd_pair: 29 passed; not applicable: frozen, rebuilt, goals, faults, record
   PASS  models slow: 110 hop paths, worst difference +0.97% (hop_data[47] hold), 0 beyond 3%
   PASS  models typ: 110 hop paths, worst difference +0.64% (hop_data[47] hold), 0 beyond 3%
   PASS  models fast: 110 hop paths, worst difference +0.95% (hop_data[47] hold), 0 beyond 3%
   floorplan check: all passed

Every target of ``make signoff`` passed: ``check_floorplan`` (the spare items among them), ``check_clock_tree``,
``check_port_resets``, ``scan_shift`` (eight chains of 886 or 887 flops, the 72 spare flops among them),
``four_state``, ``views``, ``check_lef_antenna``, ``pair_signoff``, ``pair_flat`` and ``pair_models``.

Release runs
------------

.. code-block:: text

   SIGNOFF PASS pkd_pair: 30 passed; not applicable: frozen, rebuilt, goals, faults

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  drc          3 of 3 items passed, 356 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 167 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pkd: 32 passed; not applicable: frozen, levels

Each of the eight planted faults failed its own check, with the lines of release 1.1: ``FAIL  models slow``,
``FAIL  insertion``, ``FAIL  macros/bank0``, ``FAIL  scan/all``, ``FAIL  chain_in_ready``, ``FAIL  chain 2 is cut``,
``FOUR_STATE FAIL`` and ``FAIL  chain_in_valid``. The test top's configuration lists no faults and no goals, so its
release run judges those as not applicable, and it has no committed views for ``rebuilt``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup, after the ECO rounds (slow, ``func``)
     - +0.146 ns
     - +0.158 ns
   * - setup, routed before the ECO rounds (flow's extraction)
     - -0.188 ns
     - -0.085 ns, at the list entries' clock gates
   * - hold (fast)
     - +0.026 ns
     - +0.045 ns
   * - cell area (sign-off)
     - 865,206 um2
     - 879,505 um2, 12,410 um2 of it spares
   * - cells after the ECO rounds
     - 47,888
     - 48,518, 792 of them spares
   * - power on the workload (typical)
     - 14.84 mW, 7.43 mW of it clock
     - 16.80 mW, 8.99 mW of it clock
   * - clock, mean at the registers and skew (slow, sign-off's parasitics)
     - 1.664 ns, 0.262 ns
     - 1.816 ns, 0.524 ns (0.367 ns without the SRAMs)
   * - static drop, VDD and VSS
     - 1.12 mV and 0.707 mV
     - 0.979 mV and 0.744 mV
   * - mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - test top setup and hold
     - +0.384 ns, +0.087 ns
     - +0.433 ns, +0.113 ns

The spares cost 1.97 mW on the workload, 1.56 mW of it in the clock. Each spare flop is a lone leaf of the ungated
clock, far from other registers, so the tree reaches 72 more points across the band and toggles them every cycle. The
tree's mean arrival rose by 0.15 ns as well.

Open
----

- The list insertion loop still misses setup before the ECO rounds, now by 0.085 ns at the entries' clock gates, and
  the rounds close it. The unit fences did not help (*Unit fences and spare cells*).
- The spare flops' clock costs 1.56 mW. A spare flop behind a clock gate whose enable is tied off would be timed and
  cost almost nothing, and was not tried.
- The release clone was moved from 5f4ca72 to the release commits, as said above.
