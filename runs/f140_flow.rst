Flow of the 140 MHz grade
=========================

This record follows ``pkd_f140`` from its first placement with the grade's RTL to the routed database. The starting
point is the trial in ``runs/f140_trial.rst``: at 140 MHz on release 1.3's floorplan the list loop, the dividers,
the chain ports and the SRAM read missed. The RTL changes of ``doc/f140.rst`` (registered insertion, compare per
bank, chain slice data enables, one more interpolator stage) and the flow changes below are the fixes. Every
``make`` figure here comes from ``build/pkd_f140`` at eight threads with the scripts of commit 31f4ba5, unless a row
says otherwise.

Placement of the list
---------------------

The list must be one compact block between the chain gaps, so that no entry spans the band. It is an exclusive fence
of the list's cells (``f140/flow/list_plan.tcl``), and four things about it were tried before the one that stayed.
The trials ran on scratch copies of the scripts in ``/tmp``, from the grade's own ``3_pdn.odb``, at three to five
threads. Slack is the placed worst at the slow corner with an ideal clock (``scripts/slack_groups.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - trial
     - list loop (ns)
     - gather (ns)
     - dividers (ns)
     - result
   * - fence centred on the chain column, fill 0.58, the placer's buffers dropped, shared compare
     - -1.000
     - -1.435
     - -1.127
     - the fence splits the west units from banks 2, 3, 6 and 7; 28 ``rebuffer`` cells of ``sg13g2_buf_1`` in a row
       on the gather's path
   * - fence east of the column with the chain slices in it, fill 0.58, buffers kept
     - (no placement)
     - 
     - 
     - the detailed placer could not legalize the fence (DPL-0017), twice
   * - fence east of the column, slices outside, fill 0.58, buffers kept
     - (no placement)
     - 
     - 
     - global placement diverged (GPL-0307, HPWL past 2.9e7 after 5,000 iterations)
   * - as above, buffers dropped (eight threads)
     - -1.578
     - -1.820
     - -3.486
     - repair after placement leaves long strings of ``sg13g2_buf_1``
   * - buffers kept, fill 0.50, shared compare (five threads)
     - -9.237
     - -0.010
     - +0.593
     - ``insert_bank``'s 768 selects buffered as a string of nine ``sg13g2_buf_1`` (6.1 ns)
   * - buffers kept, fill 0.50, compare per bank
     - +0.543
     - +0.160
     - +0.489
     - kept: ``make REVISION=f140 place``

The compare per bank came from the last failing trial: with the insertion registered, ``insert_bank`` still fanned
out to the 768 select inputs of the shared compare, and the resizer buffered that net as a string. With a compare for
each bank the bank select reaches only the two insert flags, and the strings went away. The same trial at eight
threads placed identically to three threads.

The kept placement has 44,940 cells (38,252 without buffers, 7,291 flops, 201 clock gates) and 789,304 um2 of cells.
Every group meets but the SRAM read, which waits for the tree:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - group
     - trial, release 1.3's flow (ns)
     - ``pkd_f140`` placed (ns)
     - failing endpoints
   * - SRAM read
     - -0.166
     - -0.172
     - 256 (ideal clock)
   * - SRAM address and control
     - +5.494
     - +4.953
     - 0
   * - chain in
     - -0.067
     - +0.173
     - 0
   * - chain out
     - +0.055
     - +0.017
     - 0
   * - map write in and ``map_ready`` (own paths)
     - +1.367
     - +0.489
     - 0
   * - coordinate in and ``coord_ready`` (own paths)
     - +1.436
     - +1.664
     - 0
   * - list insertion loop
     - -0.401
     - +0.543
     - 0
   * - gather and arbitration
     - -0.063
     - +0.160
     - 0
   * - crossbar and peak test
     - +0.830
     - +0.400
     - 0
   * - dividers and tables
     - -0.388
     - +0.489
     - 0
   * - everything else
     - +0.560
     - +0.931
     - 0

The placed worst slack is -0.172 ns, within the 5% of the period (-0.357 ns) that placement may leave, and the list
loop meets by 0.543 ns before any tree or ECO round. ``make REVISION=f140 check_floorplan`` passes, with every fenced
cell inside the fence and the widest entry's registers within 442 um (limit 700 um). The placed picture of the units
is below, and ``doc/f140.rst`` (Floorplan) gives the list's extent against release 1.3's.

.. image:: f140_placed.png

``make REVISION=f140 image_units_placed`` draws this picture from ``build/pkd_f140/5_place.odb``.

Legalization around the fence
-----------------------------

The first whole run from an empty ``build/`` (a clean clone of commit 4ae1223, ``make signoff RECORD=1 RELEASE=1``,
started at 06:18 UTC on 24 December) built the grade to its clock tree and repair with the same figures as the
working build before it: 1.991 ns of insertion, 0.589 ns of skew and +0.075 ns of setup after repair. Its global
route then stopped in the detailed placer with DPL-0017 on the list flop ``u_list.g_bank[1].u_bank.g_entry[12].value[15]``,
twice in a row, and again on a copy at four threads. The flop was not the cause. ``check_placement`` on the database
that the repair left named one region failure: ``_34294_``, a NOR gate of the list that the tree's legalization had
put against the fence's west edge, flipped (R180). The repair sized it up from ``sg13g2_nor2_1`` to ``sg13g2_nor2_2``,
and a flipped cell grows from its east edge, so its origin moved one site west, out of the fence. The detailed placer
could not bring it back: it fell back to placing the whole fence from its edges, and failed there. An earlier build
of the same scripts, whose repair had the same figures, had passed this stage. Why its global route left the gate
inside was not traced.

With members brought back inside the fence before each legalization, that build routed and its ECO rounds closed
setup (+0.150 ns) and hold (+0.050 ns at fast). The tree check on its routed database, extracted, then failed on
skew, and the test top failed its own tree check:

.. code-block:: text

   register           7219 pins, 1.599 to 2.342 ns, mean 2.003 ns
   FAIL  skew               0.742 ns, from u_list.insert_valid$_DFF_PN0_/CLK at 1.599 ns (limit 0.60 ns)
   slow  insertion to pkd's latest register: 2.830 ns (at most 2.700)

After the tree the mean register arrival had been 1.744 ns. Tracing the latest register's clock path on both
databases put 0.19 ns of the difference at the root: the net from the ``clk`` pin to the port buffer. The port
buffer ``clk_port_buffer23756`` stood at x = 7.7 um after the tree and at x = 862.6 um, the fence's west edge, after
repair. ``join_groups`` gives a cell to a fence when all of its loads are members, and the tree's root qualified from
the fence inwards: ``clkbuf_regs_0_clk`` and ``clkbuf_0_clk`` stand inside the fence, so the six latency buffers that
the tree builder had spread from the pin towards them (``delaybuf_101_clk`` to ``delaybuf_106_clk``, about 130 um
apart) joined, and then the port buffer. The detailed placer piled all seven at the fence's edge, which left an
unbuffered wire of 855 um from the pin. Release 1.3 has no fence, so it never met this.

The grade's repair, global route and ECO stages (``f140/flow/repair.tcl``, ``global_route.tcl`` and ``eco.tcl``) are
release 1.3's with two steps ahead of each legalization (``f140/flow/legalize.tcl``). A member that drives a clock
net and stands outside its fence leaves the group and stays where the tree builder put it, and every other member
that reaches out of its fence is moved back in by its overhang. At repair the first step took out the seven root
cells and the second moved nothing. The clock tree's own legalization is left as it was, since no tree cell outside
the fence joins it there.
