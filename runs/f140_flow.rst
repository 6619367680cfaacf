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
