Bharani-PKD integration notes
=============================

``pkd`` is a hard macro of 1,845.60 x 1,160.46 um in IHP SG13G2. The chip places four copies in a column, one per
range slice, and joins them by the chain: each copy's ``chain_out_*`` pins on its south edge feed the next copy's
``chain_in_*`` pins on its north edge. Inside the macro we route on Metal1 to Metal5 and bring the supplies out as
TopMetal1 straps. The abstract obstructs Metal1 to TopMetal1 over the whole macro outside the pins, so the chip
crosses ``pkd`` on TopMetal2 only, which also carries its power straps.

This note gives what the chip has to provide around each copy. The figures come from the RTL at ``LIST_DEPTH`` =
24 and the routed database of ``make final``, and the views are rebuilt by ``make views``.

Placement and the chain
-----------------------

Every copy is placed in R0, never mirrored or rotated, and all four share the same x origin. The chain pins of the
north and south edges have the same order, layer, width and x positions, so a copy's ``chain_out_data[5]`` lies
exactly under the next copy's ``chain_in_data[5]``. Each hop is then a straight north-south wire of the length of
the gap between the copies, with no via and no jog. The plan leaves 1.2 mm between copies for the CFAR line
buffers, which makes each hop wire about 200 fF. The chain ports' budgets (5.4 ns of the 8.333 ns period on each
side) and the 200 fF load in the constraints assume that wire unbuffered. A longer gap or a buffer in the hop
needs the budgets checked again.

The head copy takes no upstream list, so its ``chain_in_valid`` is tied low and its ``chain_in_ready`` may stay
open. The last copy's ``chain_out_*`` go to the list's reader, which drives ``chain_out_ready``.

Pins
----

All signal pins are 0.20 x 0.80 um rectangles on the die edge. The abstract LEF is the reference for every pin; the
table gives the layout for planning.

.. list-table::
   :header-rows: 1

   * - pins
     - edge, layer
     - position (um, pin centre)
   * - ``clk``
     - west, Metal3
     - y = 580.44
   * - ``map_valid``, ``map_ready``, ``map_addr[0]`` to ``[11]``, ``map_data[0]`` to ``[31]``
     - west, Metal3
     - y = 587.58 up to 908.88, every 7.14 in that order
   * - ``rst_n``, ``coord_valid``, ``coord_ready``, ``coord_data[0]`` to ``[15]``, ``scan_en``, ``test_mode``,
       then ``scan_in[i]`` and ``scan_out[i]`` for i = 0 to 7
     - west, Metal3
     - y = 573.30 down to 316.26, every 7.14 in that order
   * - ``chain_in_valid``, ``_ready``, ``_last``, ``_frame[0]`` to ``[3]``, ``_data[0]`` to ``[47]``
     - north, Metal4
     - x = 897.12 up to 948.96, every 0.96 in that order
   * - ``chain_out_*``, the same order
     - south, Metal4
     - the same x as the matching ``chain_in_*`` pin
   * - VSS
     - TopMetal1, 3.0 um wide, upright
     - x = 32.88 + 100.8 k for k = 0 to 17, y = 7.34 to 1,153.12
   * - VDD
     - TopMetal1, 3.0 um wide, upright
     - x = 83.28 + 100.8 k for k = 0 to 17, y = 7.34 to 1,153.12

The SRAM grid adds short TopMetal1 pieces of both nets at the outer edges of the SRAM rows (for example VDD at
x = 17.42 and 1,836.86 um). They are part of the pins and can be left alone.

The abstract carries no antenna data for the pins. The chip should put an ``sg13g2_antennanp`` beside each
``pkd`` input on its side of the net, and beside each gate that a ``pkd`` output drives, before global routing,
because its own antenna check cannot see the gate area inside the macro.

Power
-----

``pkd`` has one supply, VDD and VSS. The chip joins the TopMetal1 pins from TopMetal2 straps that it runs east-west
over each copy:

.. list-table::
   :header-rows: 1

   * - TopMetal2 strap
     - width
     - centre, in the copy's own coordinates
   * - VDD
     - 10 um
     - y = 80 + 200 k um, k = 0 to 5
   * - VSS
     - 10 um
     - y = 180 + 200 k um, k = 0 to 4

Each strap is joined by TopVia2 arrays wherever it crosses a TopMetal1 pin of its own net. That makes 114 feed
points on VDD and 94 on VSS, and sign-off's static IR analysis feeds the macro at exactly these points
(``scripts/power_sources.tcl`` prints them for ``signoff/pkd.toml``). The specification allows 3% of static drop
per rail, 2% inside ``pkd`` and 1% in the chip's grid down to these straps.

On the bench's sustained workload at the typical corner (1.20 V, 25 C) and 120 MHz, sign-off puts ``pkd`` at
15.1 mW, about 12.6 mA from VDD:

.. list-table::
   :header-rows: 1

   * - part
     - power (mW)
   * - clock network
     - 7.68
   * - registers
     - 5.58
   * - combinational logic
     - 1.44
   * - eight SRAMs
     - 0.37
   * - leakage
     - 0.014
   * - total
     - 15.07

The second whole sign-off run fed each net over all its TopMetal1 pins and read a static drop of 1.40 mV (0.12% of
1.20 V) on VDD. ``signoff/pkd.toml`` now names the 114 and 94 feed points above, and no whole run has used them
yet, so the drop at the chip's own feed points is still to be measured. It will read higher than 0.12%. The figures leave out glitch power, because the workload's activity comes from a
simulation without cell delays.

Clock
-----

``clk`` enters through a ``sg13g2_buf_16`` at the pin and a tree of about 1,840 buffers. The chip must balance the
registers that talk to ``pkd`` (the CFAR engine's coordinate output, the integrator's map writer) against the mean
arrival at ``pkd``'s registers. The port budgets of the constraints count from that mean arrival, not from the
``clk`` pin. Every copy has the same tree, so the chain hops close when the ``clk`` pins of the four copies are
reached within the hop's hold margin of each other.

.. list-table::
   :header-rows: 1

   * - corner
     - mean arrival at the registers
     - earliest and latest sink, SRAMs included
   * - slow, 1.08 V, 125 C
     - 1.66 ns
     - 1.26 ns and 1.78 ns
   * - typical, 1.20 V, 25 C
     - 1.07 ns
     - see ``pkd_typ.lib``
   * - fast, 1.32 V, -40 C
     - 0.74 ns
     - see ``pkd_fast.lib``

The mean arrivals are sign-off's, on the extracted layout. The earliest and latest sinks at the slow corner are
those of ``scripts/check_clock_tree.tcl``, which holds the tree to 2.7 ns of insertion delay and 0.6 ns of skew.
The SRAM clock pins are the earliest sinks on purpose, about 0.3 ns ahead of their read registers, and
``u_list.local_insert`` is clocked 0.2 ns early. Neither is seen at the ports, whose registers all hang on the
balanced part of the tree. The Liberty views carry the tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` of ``clk``, so a top timed with them sees the same latency.

Hand-off views
--------------

``make views`` writes them to ``build/pkd/views``:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``pkd.lef``
     - abstract: size, pins, and obstruction of Metal1 to TopMetal1 outside the pins
   * - ``pkd.gds``
     - the layout, streamed with the kit's layer map (pins on datatype 2, labels on datatype 25)
   * - ``pkd.v``
     - the routed netlist, fill cells left out
   * - ``pkd_slow.lib``, ``pkd_typ.lib``, ``pkd_fast.lib``
     - timing models at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C (SRAM -55 C)
   * - ``pkd_slow.spef``, ``pkd_typ.spef``, ``pkd_fast.spef``
     - extracted parasitics, with 12% more and 12% less capacitance at the slow and the fast corner
   * - ``pkd.sdc``
     - the functional constraints of the routed macro, with the port delays counted from a register's clock pin

Each Liberty file is written in an OpenROAD session with only its own corner loaded, because with several corners
loaded every model takes the slow corner's clock-to-output. The constraints are read without their driving
cells, which ``write_timing_model`` would count into every arc. They are written with ``test_mode`` at 0 and
``scan_en`` free, and the chain inputs and ``chain_out_ready`` carry the rise and fall edges of a 1.2 mm hop, as the
specification (Hand-off views) states. On the test top the models agree with flat timing to within 2.68% on every
chain hop at slow, typical and fast (``make pair_models`` within ``make signoff`` on commit ea0f354). The models include ``pkd``'s clock tree: each arc counts from the ``clk`` pin.
