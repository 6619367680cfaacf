Release 1.5: the warm reset keeps the buffer locks
=================================================

Release 1.5 is release 1.3 with one change in the map writer and the reset synchronizer. A reset of the block alone
used to clear the map writer's buffer locks, so frames written before it could be overwritten before they were read.
Every level takes the change: ``pkd`` from its RTL, ``pkd_eco1`` from the same RTL with ``eco/notch.patch``, and
``pkd_f140`` with its patches, each built again from synthesis and signed off with its test top. The RTL is that of
commit 4dd43bb.

The fault
---------

The map writer cleared its lock record (``first_word``, ``last_buffer``, ``in_use``) on ``rst_n``. Two sequences
show the damage, both on a chain-head copy with frames 0 and 1 written and frame 2's first word waiting for buffer 0,
and a reset of four edges two cycles after 200 of frame 0's cells:

* ``reset_locks``: the integrator writes a word every two cycles, and the CFAR sends frames 1 to 5 at 1,500 cells
  each with five idle cycles between them. The reset clears the lock of buffer 1, so frame 3's first word goes into
  buffer 1 while frame 1 is read, and frame 1's end of frame, arriving later, clears the lock that frame 3 set, and so
  on for every frame of buffer 1.
* ``reset_locks_fast``: the integrator writes a word a cycle, and frame 1's cells come with 0 to 3 idle cycles between
  them.

On the RTL before the change (commit be7a831), run on the locked bench:

.. code-block:: text

   test=reset_locks            905 ms  BENCH FAIL: reset_locks: edge 17454: list of frame 1 word 0 is 5680e23208b0, expected 5327c2f208bb
   BENCH FAIL: reset_locks: edge 35446: list of frame 3 word 1 is 53c7303e08aa, expected 56c12e3c08b8
   BENCH FAIL: reset_locks: edge 53438: list of frame 5 word 7 is 556ad5d708a5, expected 5825cb2f08a6
   test=reset_locks_fast       214 ms  BENCH FAIL: reset_locks_fast: edge 10106: list of frame 1 word 1 is 9a3122c208f5, expected 93b3dac808d8

Lists 1, 3 and 5 differ from their tiles in 21, 23 and 17 of 24 words, and in the fast sequence list 1 in 23.

The mend
--------

With ``rst_n`` as the only reset, a power-up and a reset of the block alone look the same when they begin, so the
reset's length tells them apart. Eight flops in ``pkd_reset_sync`` shift in ones while the reset is on and clear
outside it. When all eight are set, the reset is a cold reset, and it clears the lock record. A shorter, warm reset
keeps the record, so a frame written before it keeps its lock until its own end of frame passes after it. An end of
frame that the reset loses must not leave its buffer locked for good, so a two-bit record ``eof_pending`` follows each
end-of-frame word from the coordinate port to the gather's issue register, and the warm reset ends the lock of a
buffer whose end of frame was pending. The warm branch runs on ``port_clear``, one edge ahead of the core's reset,
and also counts an end of frame taken at that edge (review W2). ``first_word`` was redundant with a clear record and
is gone. The record has no asynchronous reset and is known after a cold reset from any start: the four-state check
holds its power-up reset for ten edges and passes, and with seven it leaves ``map_ready`` unknown, as the rule says.

The interface states the rule (Ports, Reset, Buffer locking, Map ready), and the integration notes the reset lengths:
at least nine clock periods at power-up and at most six for a reset of one copy, so that an asynchronous ``rst_n``
cannot be counted across eight. The reference model's ``MapPort`` keeps the record through a warm reset, with three
new tests. A fourth reading of the change found the test-mode hang of its first form (W2), scan data left in the
record (W3) and the asynchronous margin (W4); ``doc/design_review.rst`` keeps them.

Tests
-----

The locked bench models the old rule, clearing its map port record at every reset, so the new cases run on a copy of
it with ``tests/reset_locks/map_port.patch``, which keeps the record through a reset shorter than eight edges and frees
the buffer of an end of frame that may not have issued. ``make reset_locks`` runs the three cases at every level.
The third, ``reset_locks_lost``, gives a warm reset of seven edges that loses frame 4's end of frame held at the port
behind a full result queue, one that loses frame 8's end of frame taken at edge *a* + 2, one with ``test_mode`` high
that loses frame 11's end of frame taken at edge *a*, and a cold reset of eight edges with frames 12 and 13 unread,
after which frames go into both buffers without waiting.

.. list-table::
   :header-rows: 1

   * - run
     - RTL of be7a831, locked bench
     - release 1.5, locked bench
     - release 1.5, bench with the patch
   * - ``reset_locks``
     - lists 1, 3, 5 wrong
     - ``map_ready`` 0 where the old rule says 1 (edge 8419)
     - pass at ``pkd``, ``pkd_eco1`` and ``pkd_f140``
   * - ``reset_locks_fast``
     - list 1 wrong
     - ``map_ready`` 0 where the old rule says 1 (edge 4323)
     - pass at the three levels
   * - ``reset_locks_lost``
     - not run
     - not run
     - pass at the three levels
   * - the twelve locked runs of each level, and the test top's five
     - pass
     - pass
     - not run

``make reset_locks_fault`` runs the cases on a copy whose warm reset clears the record, and both of the first two
fail. ``make reset_lock_mutants`` plants thirteen fixed mutants of the record and the count, among them the register
bit that sign-off's draw of 30 left as survivor 23 on ``pkd``'s twelve runs (``eof_pending[1]`` inverted), and the
cases catch all thirteen. The same check with a mutant that changes nothing (the cold reset leaving ``last_buffer``,
which no port can show while both locks are clear) reports it as a survivor and fails (``make
reset_lock_mutants_fault``).

``f140_stages`` never sent frame 8's end of frame after its block reset. Under the new rule that leaves buffer 0 locked
for ever, so the case now sends it after the new header, and the map words after the reset wait for it, since the
locked bench's model would otherwise expect a buffer that the design still holds to be free.

Layout runs
-----------

Every level was built again from synthesis in the working checkout, at the Makefile's eight threads, with the RTL of
4dd43bb. Four faults of the flow showed on the way, each mended before the run that is signed off.

* The outline. ``flow/floorplan.tcl`` sized the core from the cells at 52% utilization, and release 1.5's ten more
  flip-flops asked for two more sites of width: a die of 2,142,859 um2, which sign-off's ``goals`` failed against the
  limit of 2,141,745 um2 (``fail die_area_um2: 2.1429e+06 (at most 2.1417e+06)``), although setup (+0.177 ns) and hold
  (+0.046 ns) met. The core is now held at the outline of RTL freeze, 1,830.24 x 1,145.34 um, as the grade's is, and
  the rule's size is only reported (commit 36763ae). The starting utilization is 52.03%.
* The ECO's fanout buffers. The global route's antenna diodes put a few nets at 9 loads against the fanout limit of
  8, and the ECO round's ``repair_design`` split them with ``sg13g2_buf_1`` and ``sg13g2_buf_2``, chosen without the
  wire that the timer cannot see on a routed database. Once rerouted, the grade's list loop missed by 1.053 ns at
  slow (TNS -247.9 ns, +0.085 ns before the round), through two such buffers in series on ``insert_data[34]``'s
  broadcast, and ``pkd_eco1``'s ``map_ready`` path by 0.467 ns through an ``sg13g2_buf_2`` driving 0.331 pF:

  .. code-block:: text

        8    0.184    1.160    0.957    4.435 ^ fanout24370/X (sg13g2_buf_1)
        8    0.092    0.588    0.561    5.530 ^ fanout24369/X (sg13g2_buf_1)
                                           -1.053   slack (VIOLATED)

  A trial of the grade's second round with setup repair resized those buffers and ended at +0.068 ns. Both rounds
  now make the round's own fanout and wire buffers ``sg13g2_buf_4`` at least (commits ad89290 and 599e4b8).
* The second round's setup repair. On ``pkd`` the resizer stopped with signal 11 in
  ``estimateSlewsAfterBufferRemoval`` (an ``UnbufferMove``) in the second round, after the first had left +0.141 ns
  and +0.049 ns. The second round now leaves out buffer removal (commit 7bf6110). The grade's second round, as
  before, repairs no setup.
* ``pkd_eco1``'s metal ECO. ``eco/notch.tcl`` finds the gates that the change needs by their structure in release
  1.3's netlist. On release 1.5's it found no inverter on the header apply, which synthesis now makes as a NAND of its
  terms, then no ``nand3b`` bin-0 test (now a ``nor3``, high for bin 0) and a peak pass where it expected a fail; with
  those recognised, ``eco/route.py`` found no Metal2 or Metal3 segment for a branch on the bin-0 net, which runs
  374 um on Metal5 (``FAIL  _28838_: no Metal2 to Metal4 segment has room for a branch``). Since release 1.5 changes
  every mask, the revision is now built from its patched RTL through the same flow (commit 4a3ab68), and the ECO
  scripts stay in ``eco/``, outside the build, as they ran at commit 94227af.

.. list-table::
   :header-rows: 1

   * - level and flow
     - routed, before the ECO rounds, setup / hold (ns)
     - after the first round
     - after the second round
   * - ``pkd``, 36763ae
     - +0.019 / +0.010
     - +0.141 / +0.049
     - stopped (signal 11)
   * - ``pkd``, 599e4b8
     - +0.019 / +0.010
     - +0.141 / +0.049
     - +0.150 / +0.055
   * - ``pkd_eco1``, 36763ae
     - -0.363 / +0.009
     - -0.467 / +0.033
     - not run
   * - ``pkd_eco1``, 599e4b8
     - -0.363 / +0.009
     - +0.028 / +0.033
     - +0.145 / +0.033
   * - ``pkd_f140``, 4dd43bb
     - +0.085 / -0.018
     - -1.053 / +0.049
     - -1.053 / +0.051
   * - ``pkd_f140``, ad89290
     - +0.085 / -0.018
     - +0.032 / +0.049
     - +0.032 / +0.051

Setup is at slow and hold at fast, in ``func``, on each stage's own extraction.

The grade's routed tree misses its skew limit by 12 ps: 0.612 ns from bank 7's SRAM clock (1.497 ns) to bank 5's read
registers (2.109 ns), which the tree clocks late for the SRAM read, against 0.536 ns after the tree. The latest
register then puts the test top's insertion at 2.710 ns against 2.7 ns. A trial that aimed the read registers 0.04 ns
nearer their SRAMs cut the tree's skew to 0.504 ns, but bank 5's lead fell to 0.225 ns against 0.3 ns, so it was
stopped at the tree check and not routed. Both misses stand in ``signoff/pending``.

Sign-off
--------

Each level was signed off in the working checkout on the views committed from its build, with ``make signoff_pkd
RECORD=1`` and ``make pair_signoff RECORD=1`` (``REVISION=eco1`` and ``REVISION=f140`` for the others), and the
project's checks ran one by one beside them. ``make signoff`` as a whole, the clean clone and sign-off's release runs
were not run on release 1.5.

.. code-block:: text

   SIGNOFF PASS pkd: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS pkd_pair: 29 passed; not applicable: frozen, rebuilt, goals, faults, record
   SIGNOFF PASS pkd_eco1: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS pkd_pair_eco1: 29 passed; not applicable: frozen, rebuilt, goals, faults, record
   SIGNOFF PASS pkd_f140: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS pkd_pair_f140: 29 passed; not applicable: frozen, rebuilt, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (release 1.4 run)
     - release 1.5
     - ``pkd_eco1``
     - ``pkd_f140``
   * - setup at slow / hold at fast (ns)
     - +0.181 / +0.048
     - +0.150 / +0.051
     - +0.146 / +0.033
     - +0.032 / +0.051
   * - insertion / skew over registers and SRAMs, routed (ns)
     - 1.950 / 0.529
     - 1.967 / 0.482
     - 1.935 / 0.552
     - 2.109 / 0.612
   * - power by sign-off / counted, clock (mW)
     - 12.71 / 15.61, 5.28
     - 13.05 / 15.96, 5.63
     - 13.10 / 16.01, 5.64
     - 15.73 / 19.13, 6.43
   * - static drop VDD / VSS (mV)
     - 0.812 / 0.566
     - 0.782 / 0.630
     - 1.05 / 0.638
     - 0.828 / 1.15
   * - mutants of sign-off's draw, all / control
     - 29 / 20
     - 28 / 20
     - 28 / 20
     - 27 / 20
   * - scan chains (flops)
     - 877 to 878
     - 878 to 879
     - 879
     - 903 to 904
   * - test top: setup / hold (ns), tree insertion (ns)
     - +0.261 / +0.101, not kept
     - +0.257 / +0.114, 2.569
     - +0.332 / +0.098, 2.539
     - +0.207 / +0.135, 2.710
   * - models against flat timing, worst of three corners
     - +0.88%
     - +0.88%
     - +0.95%
     - +0.94%

The grade's energy per cycle is 1.034 times release 1.5's by sign-off (112.4 against 108.7 pJ) and 1.027 counted
(136.6 against 133.0 pJ), against at most 1.10 (``make f140_energy``). Its list loop meets by 0.032 ns at slow, and
release 1.5's by 0.150 ns (``make f140_groups``). The mutant that sign-off's draw leaves as survivor 23 at every level,
``eof_pending[1]`` inverted, shows only at a warm reset with an end of frame in flight, which none of the twelve runs
has; ``make reset_lock_mutants`` catches it. The stage files and views of the six levels are listed in
``runs/checksums.txt`` from this build.

What failed or was left
-----------------------

* The grade's routed tree check fails on skew (0.612 ns) and its test top's on insertion (2.710 ns). Both are in
  ``signoff/pending``; the test top's stages after the tree were run past its check.
* The power goals of ``pkd`` and ``pkd_eco1`` (14.5 mW) are met by sign-off and missed counted; they stay as the
  ``tool:`` rows of ``signoff/pending``.
* Not run on release 1.5: ``make signoff`` whole, a clean clone from an empty ``build/``, sign-off's ``--release``
  runs with their planted faults, ``make power_breakdown`` and ``make integration_figures``. The grade's ECO stage
  keys do not hash ``flow/eco.tcl``, which its round sources; its build ran its first round before that script gained
  the buffer sizing, which the grade's own script already did.
* The warm-reset cases were not run at the test tops, whose bench has no map port model; the test tops' five locked
  runs pass.
