Bharani-PKD speed grade pkd_f140
================================

``pkd_f140`` is ``pkd`` with the function of ``pkd_eco1``, closed at 140 MHz (7.142 ns). It keeps the ports, pin
positions, outline and TopMetal1 supply pins of release 1.5, so a chip can place it in the same slot and configure it
the same way. Its RTL differs from that of ``pkd_eco1`` in the list, the two chain slices and the interpolator, each
change made for timing at 140 MHz.

RTL of the grade
----------------

The grade's RTL is built, not kept. ``make f140_rtl`` copies the frozen RTL of release 1.5 into
``build/pkd_f140/rtl/``, applies ``eco/notch.patch`` as for ``pkd_eco1``, and then applies the grade's own two
patches (see ``mk/f140.mk``): ``f140/rtl.patch`` for the list and the chain slices, and ``f140/interp.patch`` for the
interpolator. We chose patches on a copy, as for the revision, for three reasons. The frozen RTL stays as it is, so
release 1.5 and ``pkd_eco1`` still rebuild equal to their stage checksums. The patches are the whole difference between
``pkd_eco1`` and the grade, about 250 added and 110 removed lines in six files, so a reviewer reads the change itself
with its context instead of comparing two trees of twenty files. And a patch applies only where its context still
matches, so a change underneath it stops the build instead of leaving the grade on stale code.

.. list-table::
   :header-rows: 1
   :widths: 18 42 28 12

   * - file
     - change
     - reason
     - cycles
   * - ``pkd_list.sv``
     - The next insertion, its bank and its entry are picked and registered one cycle before the key compare, and
       each bank compares the candidate with its own entries.
     - list insertion loop
     - 1
   * - ``pkd_chain_in.sv``
     - The 48-bit data of both slice entries loads in every cycle that its entry is free.
     - ``chain_in_valid`` fanned out to 96 data enables
     - 0
   * - ``pkd_chain_out.sv``
     - The 48-bit data of the spare entry loads in every cycle that the entry is empty.
     - ``chain_out_ready`` fanned out to 48 data enables
     - 0
   * - ``pkd_interp.sv``, ``pkd_divider.sv``, ``pkd_table.sv``
     - One more stage, the divider's two steps side by side, the table split over two cycles (*Interpolator stage*).
     - interpolator and divider depth
     - 1

Insertion register
~~~~~~~~~~~~~~~~~~

In release 1.3 the list decides in the insertion cycle itself whether the head token of the result queue or the
upstream word goes in. The target bank (``local_insert ? head_bank : up_frame[0]``) then selects which bank's 24 keys
reach the comparators, so the select sits in front of the 32-bit compare, the shift enables of 24 entries and their
48-bit muxes. This loop is the longest register-to-register path of the block, and at 140 MHz it has 6.89 ns.

In ``pkd_f140`` the same rules pick the insertion one cycle earlier and load ``insert_valid``, ``insert_bank`` and
``insert_data``. In the next cycle the compare and the shift run from these flops while the next pick is made beside
them, so the list still takes one insertion a cycle. The queue pop, ``up_ready`` and the bank states are decided in the
pick cycle exactly as before, so no handshake moves.

Order is kept as follows.

* Equal keys. Insertions pass the single register in the order they are picked, and a held key equal to the
  candidate still stays ahead, so the entry picked first keeps its place.
* Both banks. The register carries its own bank bit. An insertion can land in one bank in the cycle in which the next
  one is picked for the other, and only one bank takes an insertion in a cycle, as before.
* Frame switch. The end-of-frame token closes its bank in the pick cycle. Every entry of the frame was picked at least
  one cycle earlier and has landed by the end of that cycle, so the bank closes complete, and the next frame's entries
  are picked for the other bank.
* Upstream words. A word is picked and taken at the same edge as in release 1.3. When a non-zero word with ``last``
  set completes its bank, the bank is in its drain state while the word is still in the register. The list then holds
  ``dn_valid`` low for one cycle, and the word lands first. A bank completed by a zero last word, by the first word of
  the next list, by its local end of frame on the chain head or by the chain-head flag has nothing in flight and drains
  at the same edge as before.
* Drain. A draining bank is never picked, because local entries go only to a filling bank and upstream words only to
  a waiting one. So the first drain cycle above is the only overlap, and the other bank goes on taking insertions
  during a drain.

The stage costs one cycle in two places. A local entry lands in its bank one cycle later (at cycle 15 with this
change alone). A list completed by a non-zero last upstream word starts to drain one cycle later, so a full column
passes its list down one cycle later for each copy below the head.

Compare per bank
~~~~~~~~~~~~~~~~

With the insertion registered, ``insert_bank`` still selected which bank's 24 keys reached the shared comparators,
768 select inputs in front of the compare. The grade's first placement with the list in its block spent 11 buffers
and 3.4 ns of the cycle on that broadcast. So each bank now has its own 24 comparators against the candidate, and the
bank select reaches only the two insert flags, behind the compare. A bank uses its compare only in a cycle in which
it takes the insertion, so the lists are the same. The 24 more 32-bit compares cost no cells in the end, since the
768 selects go: the grade's floorplan counts 33,324 cells without buffers, against 34,180 with the shared compare.

Chain-in data registers
~~~~~~~~~~~~~~~~~~~~~~~

The chain-in slice has two entries, the head that the list reads and a spare behind it. In release 1.3 their data
loaded only on a transfer, so ``chain_in_valid`` fanned out to the enables of all 96 data flops. At 140 MHz the chain
port gives 2.25 ns from the pin to the register (7.142 − 4.643 − 0.25 ns), which is little for that fan-out after the
210 um through the gap. In ``pkd_f140`` the data loads in every cycle that its entry is free, whether a word is
offered or not. The head entry is free when it is empty or the list takes its word, and the spare when it is empty.
Valid, last and frame keep their handshake, and the list reads data only behind a high valid, so the ports behave as
before and no cycle is added.

Chain-out spare data
~~~~~~~~~~~~~~~~~~~~

The chain-out slice has the port register and a spare entry behind it. In release 1.3 the spare's data loaded only
when a word arrived while the port was held, so ``chain_out_ready`` reached the enables of its 48 data flops, and the
placed trial missed that input path by 0.116 ns after the tree (``runs/f140_trial.rst``). In ``pkd_f140`` the spare's
data loads in every cycle that the spare is empty. Valid, last and frame keep their handshake, the port takes the
spare's data only behind a high ``spare_valid``, and no cycle is added. The port register itself still loads on
``chain_out_ready``, as a held output must.

Latency
~~~~~~~

The figures come from the bench's ``FIGURE latency_cycles`` line of the workload run, in ``make function`` (release
1.3), ``make eco1_function`` and ``make f140_function``. All three runs also gave 1.000 idle and 0.939 loaded cells per
cycle.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - level
     - run
     - ``latency_cycles``
     - cycles to the entry in its bank
   * - release 1.3
     - ``make function``
     - 14
     - 14
   * - ``pkd_eco1``
     - ``make eco1_function``
     - 14
     - 14
   * - ``pkd_f140``
     - ``make f140_function``
     - 15
     - 16

The bench reads the latency at ``chain_out_valid`` and takes off two cycles, one for the end-of-frame word that closes
the bank and one for the chain-out slice (*Bharani-PKD interface*, Measured figures). In ``pkd_f140`` that close runs in
the cycle in which the entry lands, so the figure counts the interpolator's added stage but not the insertion
register. The last column counts the stages of the RTL. Against the 18-cycle limit the grade has 16, which leaves two
cycles.

Interpolator stage
------------------

The interpolator of release 1.3 takes cycles 7 to 12. Two dividers give eight quotient bits per axis, two bits a cycle
in cycles 7 to 10. Cycle 11 rounds each quotient to the offset magnitude, finds the table positions and forms the
power term, which is both axes' product of difference and offset added up. Cycle 12 reads the two tables, adds the
power term and registers the entry. ``f140/interp.patch`` adds one cycle to this pipeline and shortens the divider
steps without adding any. It is applied after ``f140/rtl.patch`` and changes ``pkd_interp.sv``, ``pkd_divider.sv``
and ``pkd_table.sv``.

The placed trial of the grade's starting RTL at 140 MHz (``runs/f140_trial.rst``) missed in the interpolator by 0.388
ns. The worst path ran from ``u_interp.u_range_divider.zero_divisor`` through the rounding masks, both multipliers and
the final adder to ``u_interp.term_11[13]``, 35 gates and two buffers with 6.89 ns of arrival against 6.51 ns
required. The group had 37 failing endpoints and a TNS of −3.63 ns. Only four of them were in cycle 11, as the
endpoint list of the same placed database shows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - endpoints in the trial
     - failing
     - worst (ns)
     - TNS (ns)
   * - cycle 11, power term (``term_11``)
     - 4
     - −0.388
     - −1.233
   * - cycle 12, table offsets (``entry_data``)
     - 5
     - −0.294
     - −0.860
   * - cycles 7 to 9, divider remainders
     - 28
     - −0.117
     - −1.542

All three are paths of deep logic, and the patch shortens each of them.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - cycle
     - release 1.3 and ``pkd_eco1``
     - ``pkd_f140``
   * - 7 to 10
     - two quotient bits, one restoring step after the other
     - two quotient bits, both steps side by side
   * - 11
     - rounding, table positions, power term
     - rounding, table positions, each axis's product in two parts
   * - 12
     - table point select and weighting, power sum, entry
     - power term from the four parts, table point select
   * - 13
     -
     - table weighting, power sum, entry

Power term. The product of one axis is ``|a - c| * q[6:1]``, plus ``|a - c|`` when ``q[0]`` is set, which is the
rounding. We register it as ``|a - c| * (q[3:1] + q[0])`` and ``|a - c| * q[6:4]``, the second with a weight of 8, and
the new cycle 12 adds the four parts of both axes and 256 and keeps the bits above bit 9. A quotient of 1 or more
(bit 7 set) saturates the offset to 64 bins through the high part, and a zero curvature clears both parts. The split
is exact, so the power term is the same number as before for every quotient and difference.

Tables. Each table selects its two points and registers them with the fraction in cycle 12, and weights them in cycle
13. The points are read in cycle 12 as before, so a table load meets the tokens exactly as it did. The tile ID is now
read a cycle later, at entry assembly, which changes nothing because a header is applied only while no token is
between the coordinate port and entry assembly.

Divider. A cycle of the divider used to run two restoring steps in a row, each a 19-bit subtraction followed by a
17-bit select. Now the second step's difference is formed for both outcomes of the first, beside the first
subtraction, and the first step's result picks one of them. After a first step that fits, the second difference is
2r − 3d for remainder r and divisor d, which is exact because the first difference is then below 2^17. The quotient
bits and remainders are the same as before for every input, and the last cycle, whose second step is only a
comparison, is unchanged. This costs no cycle and adds a 21-bit three-input subtraction to each of cycles 7 to 9 of
both dividers.

A synthesis of ``pkd_interp`` alone at the slow corner with the grade's ABC script and a 5% derate, without placement,
gives these estimates of the worst arrival.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - path
     - release 1.3 RTL (ns)
     - ``pkd_f140`` RTL (ns)
   * - power term
     - 5.47
     - 4.03 (parts), 3.78 (sum)
   * - table offsets
     - 5.42
     - 2.79 (select), 3.95 (entry)
   * - divider remainders
     - 5.44
     - 4.31
   * - ``pkd_interp`` cells (um²)
     - 86,041
     - 99,884

The trial's placed arrival on the power term path was 1.26 times the arrival of this synthesis. At that ratio the
worst path of the new interpolator arrives at about 5.4 ns against 6.5 ns required, which is an estimate until the
grade's own placement is timed. The synthesis counts 146 more flops and one more clock gate, and the new flops are
clocked only when a token enters their stage.

The stage costs one cycle. An entry lands in its list bank at cycle 16 instead of 15, and the bench's
``latency_cycles`` of the workload run is 15. The throughput figures stay at 1.000 idle and 0.939 loaded cells per
cycle.

Floorplan
---------

The grade keeps release 1.3's outline (1,845.60 x 1,160.46 um), its SRAM rows, pins and TopMetal1 supply pins.
``f140/flow/floorplan.tcl`` is release 1.3's floorplan script with the core held at release 1.3's 1,830.24 x 1,145.34
um instead of sized from the cell area. The grade has 2.5% more cell area at the start of placement (722,607 against
704,617 um2), so it starts at 53.1% of the area left by the SRAMs and halos instead of 51.9%.

In release 1.3 the list's entries spread over the whole band, since the placer pulls each entry's registers toward
the pins and units that it talks to. The widest entry's registers spanned 1,803 um and the mean entry 1,599 um, so
each insertion crossed the band twice, once to broadcast the candidate and once for the compare results. In the grade
the list (both banks, the list control and the compare, without the result queue) is one exclusive fence
(``f140/flow/list_plan.tcl``). It runs across the band between the strips along the SRAM halos, which stay free for
the cells that drive the SRAM pins, and its width comes from the list's cell area at a fill of 0.50. Its west edge
stands 60 um west of the chain column, so the block lies between the chain gaps and east of them, and the band west
of it holds the ingress, the crossbar, the peak test, the interpolator and the result queue, which feeds the list
from the west. The chain slices stay outside the fence, in the gaps.

Three things did not work and are kept out of the flow. A fence centred on the chain column split the west units
from the east banks, so the gather's paths to banks 2, 3, 6 and 7 crossed the block. The detailed placer failed to
legalize the fence (DPL-0017) with the chain slices inside it. And at a fill of 0.58, with the placer's
timing-driven buffers kept, global placement diverged (GPL-0307) or left the list's broadcasts as strings of
``sg13g2_buf_1`` that repair did not undo, while without those buffers the repair after placement left the divider
and the gather 0.5 to 3.5 ns short. At a fill of 0.50 with the buffers kept, every group meets after placement but
the SRAM read, which waits for the tree's early SRAM clock (``runs/f140_flow.rst``).

``scripts/list_nets.tcl`` measures the list on a database.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3, routed
     - ``pkd_f140``, placed
   * - bounding box of the list's registers and gates
     - 1,778 x 401 um (x 52.8 to 1,831.2 um)
     - 800 x 662 um (x 862.6 to 1,662.2 um)
   * - widest entry, span of its registers
     - 1,803 um
     - 519 um
   * - mean entry
     - 1,599 um
     - 433 um
   * - longest entry enable (net at a clock gate's ``GATE``)
     - 29.9 um
     - 62.0 um (``pick_valid`` at the insertion register's gate)
   * - longest broadcast from a list register, buffers included
     - 510 um (``local_insert``)
     - 1,084 um (a candidate bit from ``insert_data`` to both banks)

Release 1.3's candidate reached the banks from the result queue's head through a mux, so no list register drives it
and it is not in its row. ``make REVISION=f140 check_floorplan`` holds the fence's cells inside it and each entry's
registers within 700 um.

Clock tree
----------

The grade's tree (``f140/flow/cts.tcl``) is release 1.3's with four steps added after the tree builder, and it is
held to the same 2.7 ns of insertion and 0.6 ns of skew over every register and SRAM. The steps and their trials are
recorded in ``runs/f140_tree.rst``.

Latency buffers. The builder hangs the clock gates on the tree of ``clk`` and the free-running registers on a tree
of their own behind latency buffers, which it adds until the free-running registers arrive with the gated groups,
whose registers sit behind their gate and its own small tree. It puts in 99 of them for release 1.5's grade, all
``sg13g2_buf_16``, although most drive a single clock gate, SRAM pin or buffer. Each takes the smallest of
``sg13g2_buf_2`` and ``sg13g2_buf_8`` that keeps the arrival at every one of its loads within 12 ps of the
builder's, taken from the root down against the builder's arrivals, so the tree keeps its balance: 45 become
``sg13g2_buf_8`` and 12 ``sg13g2_buf_2``.

SRAMs. The read needs each SRAM clock pin at least 0.3 ns ahead of its read registers with the derates in
(*Bharani-PKD architecture*, Speed grade f140). Each SRAM clock pin is first moved up its own branch, a buffer at a
time and each move judged at the pin with its new wire, as near as it comes to 0.12 ns after the skew limit before
the latest register. Then each bank's read registers get ``sg13g2_buf_2`` delay cells, each beside the cell that it
drives, until they arrive 0.40 ns after their own SRAM clock, in two passes, since a delay cell ahead of one leaf
lightens the net above its siblings. No read register may go later than the skew limit less 0.12 ns after the
earliest clock pin, and a cell that takes one past it is removed again. The buffer that drives each bank's capture
gate, whose wire from the tree runs up to 250 um, is at least ``sg13g2_buf_8``. The tree check measures the lead as the
read path's setup check sees it, the read register's early clock plus the common path's credit less the SRAM's late
clock, and holds it to 0.3 ns and the SRAM clock transition to 0.19 ns (``make REVISION=f140 check_clock_tree``,
items ``sram/bankN``). The read registers stay at the ``A_DOUT`` pins, one register on each output, as in release 1.3.

Chain port registers. The chain budgets count from the mean register arrival, so the chain slices' registers should
arrive at it. The builder hangs a few slice registers on branch nets, above the leaves. The grade's tree moves a
slice register found on a branch net to a nearby leaf with room, and puts buffers ahead of a slice leaf that arrives
more than 0.06 ns before the mean.

Early registers. ``u_list.insert_valid`` and ``u_list.insert_bank`` launch into every entry's clock gate, whose
clock pin arrives well before the registers, so each moves up the tree by up to 0.2 ns, but no earlier than the SRAM
clock pins may come.

After the tree (placement parasitics) and on the routed database (extracted at slow), release 1.5's grade on the flow
of commit 8c12f61, with the SRAM diodes, and its ECO round of 1d75bf1:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - after the tree
     - routed
   * - insertion, latest register
     - 1.921 ns
     - 2.147 ns
   * - skew over registers and SRAMs
     - 0.533 ns
     - 0.644 ns, a miss of 44 ps
   * - SRAM clock lead over its read registers, derates in, least of the eight banks
     - 0.316 ns
     - 0.357 ns
   * - chain slice registers, spread
     - 0.094 ns
     - 0.103 ns
   * - clock network power on the workload at typical (sign-off)
     -
     - 6.46 mW

ECO rounds
----------

The grade runs release 1.5's two ECO rounds (``f140/flow/eco.tcl``), with the tree's cells kept out of the list fence.
The resizer's setup repair stops in the second round on a buffer that the first round added (RSZ-0074), so the second
round leaves it out. In its place every ``sg13g2_buf_1`` and ``sg13g2_buf_2`` on a path within the round's setup
margin of 0.15 ns at slow, on the first round's extraction, becomes an ``sg13g2_buf_4``. In the build of 8c12f61 that
was 24 buffers on 36 paths, and it took the list loop from -0.024 ns after the first round to +0.252 ns; the grade's
worst path is then the chain output at +0.140 ns (``runs/sram_antenna.rst``).
