Antenna diodes at the SRAMs
===========================

Release 1.5's layouts passed ``check_antennas`` in the flow and sign-off's ``antenna`` check, but nets into SRAM
address pins broke the kit's antenna ratio once the metal and gates inside the SRAMs are counted and a diode counts
only from the metal that joins it to the gate. Every level now puts a diode at each SRAM input and beside each gate
that an SRAM output drives, and ``make check_antenna_gds`` judges each level's GDS that way. The RTL is release 1.5's
(commit 4dd43bb); the flow is that of commit 8c12f61, with the grade's second ECO round of commit 1d75bf1.

The fault
---------

An SRAM input (``RM_IHPSG13_1P_512x32_c2_bm_bist``) is one gate of 0.20 um2 on Metal2 at the SRAM's pin edge, so
each micrometre of 0.2 um wire on its net adds about 1 to the ratio of metal area to gate area, against the limit of
200 (Ant.b). The SRAM's abstract gives ``check_antennas`` the gate area and part of the macro's own wire on Metal2;
the rest of that wire, up to 41% of the limit, it does not see. The kit's KLayout deck sees the whole wire, but it
counts a diode or driver that only a higher metal joins as protecting the gate on every layer.

``make check_antenna_gds`` runs a copy of the kit's deck, written at run time by ``scripts/antenna_deck.py``, in
which a diode counts on a layer only when the metal up to that layer joins it to the gate, and every gate is held to
Ant.b (200) and Ant.d (20 on the vias) (*Floorplan and clocking of pkd*, Checks). On the GDS of ``pkd_eco1`` built
here from commit fa593aa (the flow before the change, at eight threads, in a worktree of its own):

.. code-block:: text

   FAIL  Ant.b_Metal3: ratio 247.7 against 200, 2 gate(s) at (656.87, 1000.73) in u_bank1.u_sram.u_macro; 5 cumulative steps over, up to 247.7
   FAIL  antenna_gds: 31 rule categories read, 1 net(s) or shape(s) over a limit

The check names the SRAM and the place of the gate inside it, not the pin: this is bank 1, on Metal3, where the GDS
of fa593aa from a clean checkout measured 249 on ``A_ADDR[6]`` against 200. The same build of fa593aa put six address pins of ``pkd_f140`` in banks 2, 6 and 7 at 223 to 251 on Metal3
and Metal4; the grade of fa593aa was not built again here. ``pkd`` of fa593aa was not built again either.

The mend
--------

``flow/sram_diodes.tcl``, sourced by the global placement and clock tree stages of every level:

* after global placement, an ``sg13g2_antennanp`` on the net of every SRAM input but the clock, placed in the first
  row beyond the halo at the pin's x, and one beside every gate that an SRAM output drives (the read registers):
  1,240 and 256 at every level;
* in the clock tree stage, once each SRAM clock pin has its final net, a diode at the pin where the net stays within
  the fanout limit of 8 with it: 8 of 8 at every level.

The legalizer then gives each diode the nearest free site. The 1,504 diodes take 8,187 um2 (``pkd``: 883,326 um2 of
cells in all, against 874,586 um2 in release 1.5's build of 25 December). Sign-off counts a diode as capacitance and
not as fanout. The grade's first build with the diodes, before the change to its second ECO round, passed the check
too.

The grade's first ECO round then left the list loop at -0.024 ns at slow (from +0.042 ns routed), through an
``sg13g2_buf_1`` of placement driving eight loads of ``insert_data[34]``'s broadcast, and its second round leaves out
the resizer's setup repair, which stops there with RSZ-0074. In its place the second round now makes every
``sg13g2_buf_1`` and ``sg13g2_buf_2`` on a path within the round's setup margin of 0.15 ns at slow an
``sg13g2_buf_4`` (``f140/flow/eco.tcl``, commit 1d75bf1): 24 buffers on 36 paths, +0.139 ns on the first round's
wires before routing and +0.141 ns once routed and extracted.

Layout runs
-----------

Each level was built again from synthesis in the working checkout at the Makefile's eight threads.

.. list-table::
   :header-rows: 1

   * - level
     - routed, before the ECO rounds, setup / hold (ns)
     - after the first round
     - after the second round
   * - ``pkd``
     - -0.060 / -0.007
     - +0.127 / +0.050
     - +0.151 / +0.050
   * - ``pkd_eco1``
     - -0.307 / +0.014
     - +0.007 / +0.042
     - +0.165 / +0.050
   * - ``pkd_f140``
     - +0.042 / -0.007
     - -0.027 / +0.041
     - +0.141 / +0.050

Setup is at slow and hold at fast, in ``func``, on each stage's own extraction (``build/LEVEL/10_route.rpt``,
``11_eco.rpt`` and ``12_eco.rpt``).

Antenna check of the GDS
------------------------

``make check_antenna_gds`` on the final GDS of each level (``build/LEVEL/antenna_gds.rpt``), and
``make pair_antenna_gds`` on the test tops, whose GDS holds both copies' layout:

.. code-block:: text

   pkd            PASS  antenna_gds: 31 rule categories read, 0 net(s) or shape(s) over a limit
   pkd_eco1       PASS  antenna_gds: 31 rule categories read, 0 net(s) or shape(s) over a limit
   pkd_f140       PASS  antenna_gds: 31 rule categories read, 0 net(s) or shape(s) over a limit
   pkd_pair       PASS  antenna_gds: 31 rule categories read, 0 net(s) or shape(s) over a limit
   pkd_pair_eco1  PASS  antenna_gds: 31 rule categories read, 0 net(s) or shape(s) over a limit
   pkd_pair_f140  PASS  antenna_gds: 31 rule categories read, 0 net(s) or shape(s) over a limit

Each run of the deck took 10 to 14 minutes, a test top's no longer than a level's. ``make check_antenna_gds_fault`` (in CI) runs the same deck
on three layouts of one SRAM with a 300 um Metal2 wire on ``A_ADDR[6]``: without a diode, and with a diode that only
Metal3 joins to the wire, it fails on Metal2 at a ratio of 444.1; with the diode joined on Metal2 it passes. The
kit's own deck passes the second layout.

Sign-off
--------

Each level was signed off in the working checkout on the views committed from its build, with ``make signoff_pkd
RECORD=1`` and ``make pair_signoff RECORD=1`` (``REVISION=eco1`` and ``REVISION=f140`` for the others), and the
project's checks ran one by one beside them: ``check_floorplan``, ``check_clock_tree``, ``check_clock_tree_final``,
``check_port_resets``, ``scan_shift``, ``four_state``, ``check_lef_antenna``, ``eco1_mutants``, ``f140_mutants``,
``pair_flat``, ``pair_models``, ``sram_energy``, ``f140_energy`` and ``f140_groups``.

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
     - release 1.5, 25 December
     - release 1.5 with the diodes
     - ``pkd_eco1``
     - ``pkd_f140``
   * - setup at slow / hold at fast (ns)
     - +0.150 / +0.051
     - +0.151 / +0.050
     - +0.165 / +0.050
     - +0.140 / +0.050
   * - insertion / skew over registers and SRAMs, routed (ns)
     - 1.967 / 0.482
     - 1.977 / 0.474
     - 1.929 / 0.534
     - 2.147 / **0.644**
   * - power by sign-off / counted, clock (mW)
     - 13.05 / 15.96, 5.63
     - 13.16 / 16.07, 5.74
     - 13.11 / 16.02, 5.65
     - 15.78 / 19.18, 6.46
   * - static drop VDD / VSS (mV)
     - 0.782 / 0.630
     - 0.941 / 0.634
     - 1.06 / 0.649
     - 0.826 / 1.15
   * - cells placed, cell area (um2)
     - not kept, 874,586
     - 50,515, 883,326
     - 50,240, 882,060
     - 49,402, 890,139
   * - mutants of sign-off's draw, all / control
     - 28 / 20
     - 28 / 20
     - 28 / 20
     - 27 / 20
   * - test top: setup / hold (ns), tree insertion (ns)
     - +0.257 / +0.114, 2.569
     - +0.237 / +0.129, 2.579
     - +0.328 / +0.117, 2.532
     - +0.161 / +0.139, **2.748**
   * - models against flat timing, worst of three corners
     - +0.88%
     - +0.86%
     - +0.95%
     - +0.92%

The grade's energy per cycle is 1.028 times release 1.5's by sign-off (112.7 against 109.6 pJ) and 1.023 counted
(137.0 against 133.9 pJ), against at most 1.10 (``make f140_energy``). Its list loop meets by 0.252 ns at slow, and
release 1.5's by 0.151 ns (``make f140_groups``); the grade's worst path is now the chain output at +0.140 ns. Scan
shift passes with 878 and 879 flops a chain at ``pkd`` and 903 and 904 at the grade, and the grade's 191 mutants of
its changed logic are all caught.

The grade's routed tree misses its skew limit by more than before: 0.644 ns from bank 7's SRAM clock (1.504 ns) to
bank 5's read registers (2.147 ns), against 0.612 ns in the build of 25 December and 0.533 ns after the tree, and
its test top's insertion is 2.748 ns against 2.710 ns. Both stand in ``signoff/pending`` with these figures; the
test top's stages after its tree check were run past it (``make -o build/pkd_pair_f140/4_cts.rpt``).

What was left
-------------

* The check is the project's own. Sign-off's ``antenna`` check and the flow's ``check_antennas`` still do not see
  the SRAMs' inside.
* The diodes depend on the router joining each one to its pin on Metal2. Nothing in the flow forces that; the check
  of the GDS is what shows it, at every level and every build.
* ``make signoff`` as a whole, a clean clone from an empty ``build/`` and sign-off's ``--release`` runs were not run
  on this build; the targets ran one by one in the working checkout.
