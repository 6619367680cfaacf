Trial at 140 MHz
================

Before the grade's own changes we placed its starting RTL at 140 MHz on release 1.3's floorplan and flow settings,
to see which paths miss and why. The starting RTL is the frozen RTL with ``eco/notch.patch``. The only differences
from release 1.3's flow are the clock (``constraints/pkd_f140.sdc``, 7.142 ns, each port budget at the same share of
the period as at 120 MHz) and ABC's delay target in synthesis (``f140/flow/synth.tcl``).

``make f140_trial`` builds it in ``build/pkd_f140_trial`` at eight threads, from commit bfb56e0 with the files of
this change. The placed database has 47,141 cells (38,434 without buffers, 7,095 flops, 199 clock gates) and
795,845 um2 of cells. ``scripts/slack_groups.tcl`` times it at the slow corner in ``func``, with the scan flops, the
clock gates, the 5% derates and 0.25 ns of setup uncertainty in. Each endpoint goes to the group of its own worst
path, and the port and SRAM groups also give the worst of all their own paths. We timed the placed database with
ideal clocks, and then the same placement after release 1.3's clock tree and its repair (``make REVISION=f140_trial
repair``, ``8_repair.odb``) with the tree propagated.

Slack by group
--------------

Worst slack and TNS in ns. Failing counts endpoints.

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - placed, worst
     - placed, TNS
     - placed, failing
     - after the tree, worst
     - after the tree, TNS
   * - SRAM read (``A_DOUT`` to the read registers)
     - 256
     - -0.166
     - -42.35
     - 256
     - +0.010
     - 0
   * - SRAM address and control
     - 352
     - +5.494
     - 0
     - 0
     - +4.964
     - 0
   * - chain in (``chain_in_*`` and ``chain_in_ready``)
     - 110
     - -0.067
     - -1.49
     - 54
     - -0.252
     - -10.40
   * - chain out (``chain_out_*`` and ``chain_out_ready``)
     - 162
     - +0.055
     - 0
     - 0
     - -0.116
     - -0.30
   * - map write in and ``map_ready``
     - 46
     - +1.367
     - 0
     - 0
     - +1.275
     - 0
   * - coordinate in and ``coord_ready`` (own paths)
     - 1
     - +1.436
     - 0
     - 0
     - +1.322
     - 0
   * - list insertion loop
     - 7,029
     - -0.401
     - -200.13
     - 1,506
     - -0.307
     - -70.39
   * - gather and arbitration
     - 4,059
     - -0.063
     - -0.06
     - 1
     - -0.119
     - -0.12
   * - crossbar and peak test
     - 707
     - +0.830
     - 0
     - 0
     - +0.766
     - 0
   * - dividers and tables
     - 1,917
     - -0.388
     - -3.63
     - 37
     - -0.207
     - -7.22
   * - everything else
     - 3,972
     - +0.560
     - 0
     - 0
     - -0.190
     - -0.53

Worst paths and their causes
----------------------------

**SRAM read.** ``u_bank5.u_sram.u_macro`` to ``u_bank5.read_data[23]``: the access alone is 6.725 ns with the
derate, at an ideal clock transition and 8 fF on ``A_DOUT``, and the setup of the scan flop is 0.37 ns, so the path
misses by 0.166 ns without early SRAM clock. Release 1.3's tree leads each SRAM clock by about 0.3 ns at the
midpoint, which is 0.18 to 0.29 ns with the derates in, and the read then meets by only 0.010 ns. Cause: clock.
Fix: in the tree, the read registers clocked late and each SRAM clock pin at least 0.3 ns before them with the
derates in, at most 0.19 ns of transition.

**Chain in.** ``chain_in_valid`` to ``u_chain_in.spare_data[46]``: after the port's 4.642 ns, its input buffer
(0.234 ns), six gates (0.726 ns) and four buffers (0.737 ns) of the broadcast to the 48 slot-data enables. On the
tree the registers behind the port capture about 0.15 ns before the reference register's launch, which is the
derates on 1.6 ns of insertion, and the path misses by 0.252 ns. Cause: logic depth, the chain input in the enables.
Fix: in the RTL, the data registers load on an enable that does not depend on a chain input.

**Chain out.** ``chain_out_ready`` to ``u_chain_out.spare_frame[0]`` and, after the tree, ``spare_data[43]``: the
same structure in the chain-out slice, where ``chain_out_ready`` reaches the spare entry's 48 data enables through
six gates and four or five buffers. It meets when placed and misses by 0.116 ns on the tree. Cause: logic depth.
Fix: in the RTL, the spare entry's data registers load while the entry is empty, whatever ``chain_out_ready`` is.

**List insertion loop.** ``u_list.local_insert`` to ``u_list.g_bank[1].u_bank.g_entry[10].value[33]``: the insert
flag (0.431 ns) selects the target bank through three gates and a broadcast of three buffers (0.72 ns), then the
32-bit key compare takes 20 gates (3.6 ns), and the ``stays_ahead`` broadcast three more buffers (0.79 ns) to the
entry's next-state mux. 1,506 endpoints fail. On the tree the worst path ends at an entry's clock gate, whose clock
arrives 0.75 ns before the launching register's, and the loop still misses by 0.307 ns after repair. Cause: logic
depth (the bank select in the same cycle as the compare) and wire (each entry spans the band, so each broadcast
crosses it). Fix: in the RTL, the target bank select registered ahead of the compare, and in the floorplan, the list
as one compact block between the chain gaps.

**Gather and arbitration.** ``u_gather.decoded_row[62]`` to ``u_map_writer.map_ready``: 20 gates (3.47 ns) and
eight buffers (2.67 ns), three of which drive 0.19 to 0.37 pF of wire, since the path crosses the band to the write
buffers of banks 2, 3, 6 and 7 and back. Cause: wire. Fix: in the floorplan, the list moved east of the chain column
so that the gather, the map writer's ready logic and the ingress sit together on the west side.

**Dividers and tables.** ``u_interp.u_range_divider.zero_divisor`` to ``u_interp.term_11[13]``: 36 gates (5.93 ns)
in cycle 11, which rounds the quotients, forms the power correction and finds the table segments. On the tree the
divider's own steps (``divisor_b`` to ``rest_c``, 43 gates, 5.38 ns) and the table offsets of cycle 12 miss too.
Cause: logic depth. Fix: in the RTL, one more interpolator stage and a shorter divider step.

**Everything else.** It meets when placed (+0.560 ns). On the tree ``u_list.state[0]`` to the clock gate of the
result queue's slot 8 misses by 0.190 ns: 17 gates and two buffers against a gate clock that arrives early. Cause:
clock (the gate's early clock). Fix: in the floorplan, the queue beside the list, which shortens the path, and the
gate enables' drivers beside their gates, as in release 1.3's tree.

The SRAM address and control, the map write and coordinate ports and the crossbar and peak test meet at 140 MHz
without change.

What was not done
-----------------

- The trial was not routed. Its tree is release 1.3's, so the figures after the tree show that tree at 140 MHz,
  not the grade's.
- Hold was not timed.
