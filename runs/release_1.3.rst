Release 1.3 of pkd
==================

Release 1.3 is ``pkd`` at the RTL of commit 7579c5f (RTL freeze, unchanged) and the flow of commit 067c8fc. It
recovers the clock power that the spare cells of release 1.2 cost and more: the spare flops are tied off and leave
the clock tree and the scan chains, and the tree's leaf buffers are sized to their load (*Clock power*). Its
hand-off views are committed in fea4856, and the release commit is ba968a3, which adds the checks' handling of the
tied-off spares. It replaces release 1.2 (commit 186a7da), which stays buildable from its own commit.

How it was run
--------------

The host and tools are in ``runs/host.txt``: an AMD EPYC virtual machine (family 25 model 1) with 15 cores and
47.2 GiB, Debian 13, Yosys 0.69, OpenROAD 26Q2, KLayout 0.30.8 and signoff 1.6d. Every run used the Makefile's
threads, eight for ``pkd`` and four for the test top.

1. A build of flow 067c8fc from an empty ``build/`` in the working checkout gave the views committed in fea4856.
2. A clean clone of the release commit ba968a3, whose ``build/`` started empty, ran ``make signoff RECORD=1``
   from 18:26 to 20:06 UTC (100 minutes; the first 30 of them beside a second build, below). That built both levels to GDS and the views, signed both off, ran the project's checks, and wrote
   ``runs/signoff.csv``, ``runs/checksums.txt`` and ``runs/host.txt``, which are committed from it.
3. In the same clone, ``signoff run signoff/pkd.toml --release`` and ``signoff run signoff/pkd_pair.toml --release``,
   each with an ``--out`` of its own.

The clone stayed at ba968a3 throughout. The commits after it change only records and documents. Every stage
database, DEF, SPEF, netlist and view of ``pkd`` in the clone is equal to the working checkout's build, whose views are
committed: ``scripts/checksums.py --compare`` finds no difference in the 39 files of ``pkd``, and the test top was
built only in the clone. The SPEF files differ only in their ``*DATE`` line, which the first list of the run still
counted, so ``scripts/checksums.py`` was taught to leave that line out, like the dates of a GDS, and
``runs/checksums.txt`` was written again from the clone's build with it. ``runs/integration_figures.rst`` was
written in the clone after the release runs, with the generator's fix for the tied spare clocks of commit 68afe42,
and says so in its first line.

A first clean clone, of fea4856, was built at the same time from an empty ``build/``, before the scan check learned
to leave out the tied-off spares. Its routed database equals the other two and its sign-off gave the same figures,
but its ``scan_shift`` failed with ``FAIL  72 scan flops lie on no chain``, which is why the release commit is
ba968a3 and not fea4856.

``make signoff RECORD=1``
-------------------------

.. code-block:: text

   PASS  insertion          1.808 ns at u_list.u_queue.g_slot[10].token[18]$_DFF_P_/CLK (limit 2.70 ns)
   PASS  skew               0.497 ns, from u_bank3.u_sram.u_macro/A_CLK at 1.311 ns (limit 0.60 ns)
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  slack        42 of 42 items passed, 75 s
   PASS  power        3 of 3 items passed, 198 s
   PASS  drc          3 of 3 items passed, 1683 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... cell_area_um2=8.7291e+05 wire_length_um=2.5478e+06 power_mw=12.705 period_ns=8.333 setup_slack_ns=0.18113 hold_slack_ns=0.048226
   SIGNOFF PASS pkd: 30 passed; not applicable: frozen, levels, faults, record
   floorplan check: all passed
   scan_shift: PASS in 43 s
   four_state: PASS in 0 s
   SIGNOFF PASS pkd_pair: 29 passed; not applicable: frozen, rebuilt, goals, faults, record
   PASS  models slow: 110 hop paths, worst difference +0.88% (hop_data[47] hold), 0 beyond 3%
   PASS  models typ: 110 hop paths, worst difference -0.71% (hop_data[20] hold), 0 beyond 3%
   PASS  models fast: 110 hop paths, worst difference +0.86% (hop_data[47] hold), 0 beyond 3%

Every target of ``make signoff`` passed (exit 0): ``check_floorplan`` with the ``spares/clock`` item,
``check_clock_tree`` with ``sinks/spares``, ``check_port_resets``, ``scan_shift`` (eight chains of 877 or 878 flops,
the 72 spare flops tied off), ``four_state``, ``views``, ``check_lef_antenna``, ``pair_signoff``, ``pair_flat``,
``pair_models``, ``checksums`` and ``host_record``. The goals are the three of the workload, the outline, and the two
of power, ``power_mw`` at 12.71 mW against 14.5 and ``clock_power_mw`` at 5.28 mW against 7.0.

Release runs
------------

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  drc          3 of 3 items passed, 463 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       8 of 8 items passed, 204 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pkd: 32 passed; not applicable: frozen, levels

.. code-block:: text

   SIGNOFF PASS pkd_pair: 30 passed; not applicable: frozen, rebuilt, goals, faults

Both ran on the clone's ``runs/signoff.csv`` as its ``make signoff RECORD=1`` had just written it, the file that is
committed from it. Each of the eight planted faults failed its own check. The test top lists no faults and no goals.

Before and after
----------------

Power is sign-off's on the workload at typical, and its parts come from ``make power_breakdown`` on each release's
sign-off run (``runs/power_breakdown_1.1.rst``, ``runs/power_breakdown_1.2.rst`` and ``runs/power_breakdown.rst``).
Clock figures are sign-off's at slow in ``func``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (0b795b8)
     - release 1.2 (186a7da)
     - release 1.3
   * - power (sign-off)
     - 14.84 mW
     - 16.80 mW
     - 12.71 mW
   * - clock network
     - 7.43 mW
     - 8.99 mW
     - 5.28 mW
   * - registers (sequential)
     - 5.59 mW
     - 5.96 mW
     - 5.56 mW
   * - combinational logic and SRAMs
     - 1.45 and 0.37 mW
     - 1.49 and 0.37 mW
     - 1.50 and 0.37 mW
   * - tree buffers: CTS, delay, dummy loads
     - 3.91, 0.98, 0.71 mW
     - 4.54, 1.55, 0.64 mW
     - 1.90, 1.16, 0.40 mW
   * - clock gates, clock wire
     - 0.55, 0.97 mW
     - 0.55, 1.19 mW
     - 0.55, 0.96 mW
   * - register clock pins, register rest
     - 2.83, 3.04 mW
     - 2.83, 3.03 mW
     - 2.81, 3.03 mW
   * - spares' cost (flops and the tree cells that serve only them)
     - no spares
     - 0.59 mW, and about 1.05 mW more in the tree that reached them (t0 in *Clock power*)
     - 0
   * - clock tree cells and sinks
     - 2,247 cells and 199 gates; 7,022 registers and 8 SRAMs
     - 2,342 cells and 199 gates; 7,094 registers (72 spares) and 8 SRAMs
     - 2,276 cells and 199 gates; 7,022 registers and 8 SRAMs
   * - mean insertion at the registers (slow)
     - 1.664 ns
     - 1.816 ns
     - 1.818 ns
   * - skew with the SRAMs, registers alone (slow)
     - not recorded, 0.262 ns
     - 0.524 ns, 0.367 ns
     - 0.528 ns, 0.371 ns
   * - setup before the ECO rounds (slow, flow's extraction)
     - -0.188 ns
     - -0.085 ns
     - +0.053 ns
   * - setup after the ECO rounds (sign-off, slow)
     - +0.146 ns
     - +0.158 ns
     - +0.181 ns
   * - hold (sign-off, fast)
     - +0.026 ns
     - +0.045 ns
     - +0.048 ns
   * - cell area, cells
     - 865,206 um2, 47,888
     - 879,505 um2, 48,518
     - 872,910 um2, 48,825
   * - test top setup and hold
     - +0.384 ns, +0.087 ns
     - +0.433 ns, +0.113 ns
     - +0.261 ns, +0.101 ns

.. admonition:: Correction: SRAM access energy

   The power figures of this record, and the ``goals`` check that passed ``power_mw`` at 12.71 mW, are sign-off's.
   Sign-off puts the eight SRAMs at 0.37 mW because it evaluates their ``A_CLK`` access conditions from each enable's
   own probability. Counted from the workload on the release 1.4 build of release 1.3, whose database and netlist
   equal this run's (``make sram_energy LEVEL=pkd`` at commit 94227af, *SRAM access energy*), the SRAMs take 3.27 mW
   and release 1.3 takes 15.61 mW. That misses the goal of 14.5 mW by 1.1 mW. The clock network (5.28 mW), the registers and the
   combinational logic are the same either way. Releases 1.1 and 1.2 were not counted.

The tree's sinks, its mean insertion and the register skew no longer depend on the spares, since no spare flop is a
sink. The mean insertion is 0.15 ns above release 1.1's because the leaves are ``sg13g2_buf_4``, and the registers'
skew is 0.11 ns above it, both within the limits of 2.7 ns and 0.6 ns. The registers behind the ports now lie within
0.240 ns of the mean at slow, against 0.091 ns in release 1.2; sign-off's ``clocks`` check passes it.

ECO rounds
----------

The first round found the routed database 0.053 ns inside setup at slow and 0.007 ns short of hold at fast, at
``u_bank1.u_sram.u_macro/A_ADDR[3]``. It put 16 buffers on 19 nets over their slew, fanout or capacitance limit, sized
up 5 cells on the 16 paths within the repair margin (the worst at the list entry register
``u_list.g_bank[1].u_bank.g_entry[8].value[7]``), added 8 hold buffers, and 2 more buffers for capacitance, and
routed 56 nets again. The second round put 4 buffers on 9 nets for slew, fanout and capacitance, sized up 2 cells on
5 paths (the worst at ``u_chain_in.up_data[39]``) and added 2 hold buffers on scan paths of the list, and routed 16
nets again.

The list insertion loop, which missed by 0.085 ns at the entries' clock gates before the rounds in release 1.2, now
meets setup before them, with the worst endpoint at a list entry's value register (+0.053 ns). The placement and the
tree both changed between the two builds, and we did not trace which of them gave the loop its margin, so a later
change of either may take it away again.

Open
----

- The 57 delay buffers of the ungated tree take 1.16 mW. Resizing them after the tree broke the skew limit on the
  tree database (*Clock power*), so a balancing step of our own would be needed.
- The list insertion loop meets setup before the ECO rounds in this build, but its margin was not traced to a cause,
  and the registered target bank select was not made.
- The spare flops are not scan tested, and one that an ECO uses stays off the chains unless the ECO stitches it.
- The test top's limits give no ``cells`` and name only ``clk``, as before.
