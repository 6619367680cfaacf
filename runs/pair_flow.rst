The test top to GDS
===================

``pkd_pair`` was built from synthesis to GDS on ``pkd``'s hand-off views of ``LIST_DEPTH`` = 24, after its ECO round
(``make pair_gds``, the views in ``build/pkd/views``). Every stage of the test top takes a second or two, routing
about ten.

.. image:: pair_routed.png
   :width: 300

Floorplan
---------

Both copies are R0 at the same x, 60 um in from the west edge, so every chain out pin of ``u_upper`` stands straight
above the chain in pin that it drives. The upper copy sits on the next Metal3 track above 1.2 mm, which keeps both
copies' west pins on the tracks, so the gap is 1,200.36 um. A hard placement blockage covers the gap across the
copies' width, and the rows beside it stop at the west strip, so no fill lands among the line buffers.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - ``pkd``
     - 1,845.60 x 1,160.46 um
   * - die
     - 1,913.28 x 3,596.88 um
   * - ``u_lower``, ``u_upper``
     - (60.00, 37.80) and (60.00, 2,398.62) um, R0
   * - ports
     - 166 west, level with the copies' own pins; 55 north over ``u_upper``; 55 south under ``u_lower``
   * - ``clk``
     - west edge, y = 1,798.86 um, midway between the copies' clock pins
   * - port buffers
     - 276 ``sg13g2_buf_4``, one a port, clk excepted

Power
-----

TopMetal2 straps, 10 um wide, run east-west every 200 um for each net, with VDD 80 um above ``u_lower``'s south edge
and VSS 100 um above it, which is where ``pkd``'s own IR analysis puts the chip's straps. Over ``u_upper`` the same
straps fall 119.2 um above its south edge, since the copies lie 2,360.82 um apart. A macro grid joins them to the
copies' TopMetal1 straps through TopVia2. In the west strip one pair of 3 um TopMetal1 straps joins the strip's
Metal1 rails to them. ``check_power_grid`` finds every shape of VDD and VSS connected. Sign-off feeds the grid at both ends of every TopMetal2 strap
(``flow/pair_power_sources.tcl``, 36 points on VDD and 34 on VSS), as if the chip's supply came in beyond the west
and east edges. ``pkd``'s view carries no power, so we gave each copy the 150 mW that *Floorplan and clocking of
pkd* (Power grid) takes as an estimate on the high side (``power.macro_mw``, in a trial configuration). The static drop at this level is then 6.4 mV,
0.53% of the supply, in the middle of ``u_lower``, against the 1% that the test top may use. This is an estimate
until ``pkd``'s own sign-off gives its power.

Clock
-----

The tree is built by hand: one ``sg13g2_buf_16`` beside ``clk`` and a chain of two ``sg13g2_buf_8`` 590 um apart
towards each copy, the last one level with the copy's clock pin. The two chains are mirror images. The check adds
the latest register latency that ``pkd``'s view gives (``max_clock_tree_path``) to the tree's arrival and holds the
sum to the 2.7 ns insertion limit.

.. list-table::
   :header-rows: 1

   * - corner
     - arrival at the clk pins (ns)
     - skew between the copies (ps)
     - insertion to the latest register (ns)
   * - slow
     - 0.658
     - 0.5
     - 2.385
   * - typical
     - 0.475
     - 0.4
     - 1.606
   * - fast
     - 0.366
     - 0.3
     - 1.193

On views made from ``pkd``'s global-routed database, repeaters every 300 um gave 0.85 ns at slow, and every 600 um
0.72 ns with 75 ps of clock slew at the copies' pins at the typical corner.

Routing
-------

Detailed routing ends with no violation. The hop nets carry a do-not-touch mark from the placement stage, so no
repair buffers or resizes them. In every run the router took two hops onto the free Metal4 track beside their pins
for most of the gap, with a jog at each end. The routing stage redraws such a hop as one straight wire down its own
track and then checks that all 55 hops are one Metal4 wire each, without a via, and join the two copies' pins
alone. Blocking the free tracks with obstructions made things worse: 22 hops then went partly onto Metal2, Metal3 and
Metal5.

Ports
-----

Every register of the test top sits inside a copy, and with the copies as Liberty views the timer finds none. Taken
from the edge at ``clk`` as ``at_mean_arrival`` gives them, the port budgets fail by 0.80 ns on the chain outputs and
by 1.58 ns on hold at the scan inputs, because ``pkd`` was closed against its registers about 1.9 ns later.
``constraints/pkd_pair.sdc`` therefore times the ports against a virtual clock, ``clk_registers``, whose latency is the
tree's arrival at the copies' clk pins plus the middle of the view's latency range. At slow with extracted wires:

.. list-table::
   :header-rows: 1

   * - port reference
     - setup WNS (ns)
     - hold WNS (ns)
     - worst path
   * - the edge at ``clk``
     - -0.801
     - -1.578
     - ``u_upper`` to ``chain_in_ready``
   * - ``clk_registers``, 1.919 ns
     - -0.966
     - +0.341
     - ``rst_n[1]`` to ``u_lower/rst_n``

The virtual clock needs a ``[[timing.clock]]`` entry of its own in sign-off's configuration, so the SDC uses it only
where ``PAIR_CLOCK_AT_REGISTERS`` is 1. The make targets of the test top set it. Until sign-off's modes set it too,
with that entry, sign-off and the early run in CI time the ports from the edge.

The remaining miss is the view's: it is written with ``test_mode`` free, so ``rst_n`` carries the bypass to every
reset pin, a setup arc of 3.25 ns (see :doc:`pair_model_check`). The flow's own mode gives ``rst_n`` an input delay
of 0 and ends at +0.403 ns.

Flat timing
-----------

``make pair_flat`` times the hops on both copies' netlists and extracted parasitics, 30 s a corner. Every hop meets
timing: the worst setup slack is 4.42 ns at slow (``hop_ready``), and the worst hold slack 1.34, 0.77 and 0.46 ns at
slow, typical and fast (``hop_data[38]``). The script stops when a driver with loads has no parasitics. On the
provisional views from the placed ``pkd``, whose clock nets had no estimate, it stopped as it should:

.. code-block:: text

   Error: flat_timing.tcl, 48 1748 drivers without parasitics or only partly annotated

Sign-off
--------

``make pair_signoff`` ran the committed configuration on this layout in 92 minutes on four cores, most of it in the
DRC decks and the gate-level and mutant runs of the bench. It ends ``SIGNOFF FAIL`` with 21 checks passed. The
layout checks all pass: placement, routing, grid, antenna, macros, electrical, clocks, parasitics, and the static
drop, which with the copies' power unknown only covers the top's own 0.28 mW. The misses:

.. list-table::
   :header-rows: 1

   * - check
     - what failed
     - cause
   * - ``slack``
     - -0.966 ns, ``rst_n[1]`` to ``u_lower/rst_n``, ``func`` at slow
     - ``pkd``'s view is written with ``test_mode`` free (:doc:`pair_model_check`)
   * - ``sdc``
     - ``clk_registers`` has no ``[[timing.clock]]`` entry
     - the configuration lacks the entry and the mode variable
   * - ``drc``
     - 8,192 markers (the deck's cap) of ``metal1_pin_Offgrid``, all inside the SRAMs of both copies
     - the kit's SRAM layout has 513 Metal1 pin shapes off the 5 nm grid; sign-off treats a kit macro as a black box
       only where the top places it, not inside ``pkd``, whose own run finds no marker
   * - ``lvs``, ``levels``
     - no run of ``pkd`` of its own has judged this GDS
     - ``pkd``'s sign-off had not finished
   * - ``gatesim``
     - the assertion ``insert_flag_matches_head`` in ``pkd_list.sv`` fails in ``u_upper`` on every run, on the
       synthesized netlist as well as the final one
     - RTL or bench; the test top's own cells are not involved
   * - ``mutants``
     - 22 of 30 caught, 73% against 85%
     - bench
   * - ``size``, ``record``
     - no planned cell count; no row in ``runs/signoff.csv``
     - configuration and record

No other marker of any DRC rule, extra rules included, was found at this level. LVS of the test top did not run
past the missing evidence for ``pkd``.

Each of these misses was later mended, and the test top's whole run on the rebuilt views passes
(:doc:`signoff_pair`).
