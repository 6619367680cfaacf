Bharani-PKD integration notes
=============================

``pkd`` is a hard macro of 1,845.60 x 1,160.46 um in IHP SG13G2. The chip places four copies in a column, one per
range slice, and joins them by the chain: each copy's ``chain_out_*`` pins on its south edge feed the next copy's
``chain_in_*`` pins on its north edge. Inside the macro we route on Metal1 to Metal5 and bring the supplies out as
TopMetal1 straps. The abstract obstructs Metal1 to TopMetal1 over the whole macro outside the pins, so the chip
crosses ``pkd`` on TopMetal2 only, which also carries its power straps.

This note gives what the chip has to provide around each copy. The design is the RTL at ``LIST_DEPTH`` = 24. Unless
a table says otherwise, its figures come from the release 1.3 run, ``make signoff RECORD=1`` in a clone of commit
ba968a3, and from the routed databases that it signed off. Its build started from an empty ``build/`` on the flow of
commit 067c8fc, which ties the spare flops off and sizes the clock tree's leaves (``runs/release_1.3.rst``). Release
1.5 is release 1.3 with the buffer lock record kept through a warm reset (*Reset* below), built again with the same
flow, so its placement, tree, scan chains and figures are its own. ``make integration_figures`` gathers the figures
from the last whole run into ``runs/integration_figures.rst``, and where that file names a later run than this note,
its figures hold.

Two revisions of ``pkd`` can be placed: release 1.5 and ``pkd_eco1``, which adds the static-target notch
(*Bharani-PKD interface*, Revisions). ``pkd_eco1`` is built from release 1.5's RTL with ``eco/notch.patch`` through
the same flow, so the two share the outline, the pins, the power grid and the floorplan, and each has its own
placement, tree, scan chains and views (``views/`` and ``views_eco1/``). Everything in this note holds for both
unless it names one. The chip picks one revision for all four copies.

Placement and the chain
-----------------------

Every copy is placed in R0, never mirrored or rotated, and all four share the same x origin. The chain pins of the
north and south edges have the same order, layer, width and x positions, so a copy's ``chain_out_data[5]`` lies
exactly under the next copy's ``chain_in_data[5]``. Each hop is then a straight north-south wire of the length of
the gap between the copies, with no via and no jog.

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

Every signal pin switches through a cell of the macro's own placed at the pin. The chain pins all get the same cell
at the same offset from the pin, fixed in four rows along each edge, so every hop sees the same load and drive:
an ``sg13g2_buf_4`` drives each chain output, and each chain input is taken by an ``sg13g2_buf_2`` with an
``sg13g2_antennanp`` beside it. Every other input pin also has an antenna diode beside its first gate, because the
chip's antenna check cannot see the gate area inside the macro.

Inside the macro, every SRAM input, every gate that an SRAM output drives and each SRAM clock pin within the fanout
limit has its own diode next to it, and ``make check_antenna_gds`` judges the macro's GDS with the metal and gates
inside the SRAMs, counting a diode only from the metal that joins it to the gate (*Floorplan and clocking of pkd*,
Checks).

Every signal pin of the abstract carries its antenna figures: the gate area behind an input, the diffusion area of
an output's driver or of the diode on an input's net, and the metal area inside the macro by layer. The chip's
antenna check can therefore judge each net across the macro boundary. The cell figures are these:

.. list-table::
   :header-rows: 1

   * - pins
     - cell at the pin
     - gate area (um2)
     - diffusion area (um2)
   * - ``chain_in_valid``, ``_last``, ``_frame``, ``_data`` and ``chain_out_ready``
     - ``sg13g2_buf_2`` and diode
     - 0.2132
     - 2.0154
   * - ``chain_out_valid``, ``_last``, ``_frame``, ``_data`` and ``chain_in_ready``
     - ``sg13g2_buf_4``
     - 0
     - 1.4136
   * - ``clk``
     - ``sg13g2_buf_16`` and diode
     - 1.4508
     - 2.0154
   * - ``map_*`` and ``coord_*`` inputs, ``rst_n``, ``scan_en``, ``test_mode``
     - ``sg13g2_buf_1`` and diode
     - 0.1807
     - 2.0154
   * - ``scan_in[0]`` to ``[7]``
     - ``sg13g2_buf_2`` and diode (``scan_in[3]`` and ``[6]``: ``sg13g2_dlygate4sd3_1`` and diode)
     - 0.2132 (0.1092)
     - 2.0154
   * - ``map_ready``, ``coord_ready``
     - ``sg13g2_buf_1``
     - 0
     - 0.7086
   * - ``scan_out[0]`` to ``[7]``
     - ``sg13g2_buf_2``
     - 0
     - 0.7068

``coord_data[13]`` is a reserved bit that reaches no gate, so its pin carries only the diode.

Clock
-----

``clk`` enters through a ``sg13g2_buf_16`` at the pin and a tree of about 1,830 buffers and 199 clock gates. The
table gives the arrival of the rising edge at the 7,022 registers and the 8 SRAM clock pins, measured from the
``clk`` pin on the extracted layout, midway between the early and late derated arrivals.

.. list-table::
   :header-rows: 1

   * - corner
     - mean at the registers (ns)
     - earliest sink (ns)
     - latest sink (ns)
     - skew, SRAMs included (ns)
   * - slow, 1.08 V, 125 C
     - 1.818
     - 1.421
     - 1.950
     - 0.528
   * - typical, 1.20 V, 25 C
     - 1.169
     - 0.912
     - 1.250
     - 0.338
   * - fast, 1.32 V, -40 C
     - 0.803
     - 0.631
     - 0.854
     - 0.222

The earliest sinks are SRAM clock pins (1.421 to 1.550 ns at slow), which the tree clocks ahead of their read
registers on purpose. Without the SRAMs the registers span 1.578 to 1.950 ns at slow, and sign-off gives their skew as
0.371 ns. The 72 spare flops are not sinks, since their clock pins are tied low (*Spare cells* below). The leaves of
the tree are ``sg13g2_buf_4``, which put the mean 0.15 ns later than release 1.1's tree of ``sg13g2_buf_16``. In the
closure run of commit 0a235a2 ``u_list.local_insert``, which the tree also clocks early, lay among the earliest
registers at 0.145 ns ahead of the mean; that figure was not measured again. The limits are 2.7 ns of insertion
delay and 0.6 ns of skew. The early SRAM clock is not seen at the ports, and the 309 registers behind the ports lie
within 0.240 ns of the mean at slow (0.160 ns at typical, 0.098 ns at fast).

The chip must balance two things against these arrivals:

* The registers that talk to ``pkd`` (the CFAR engine's coordinate output, the integrator's map writer) are balanced
  against the mean arrival at ``pkd``'s registers, not against the ``clk`` pin. The port budgets of the constraints
  count from that mean arrival.
* Every copy has the same tree, so the four ``clk`` pins must be reached within the hop's hold margin of each other
  (0.415 ns at fast in flat timing of the extracted copies, 0.462 ns with the Liberty views, below in *Chain hops*),
  less the chip's own margin.

The Liberty views carry the tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` of ``clk``, so a top timed with
them sees the same latency. On the bench's sustained workload the clock network takes 42% of the macro's power
(*Power* below).

Reset
-----

``rst_n`` is active low and acts on the whole macro. In ``func`` it passes ``pkd_reset_sync``, three flip-flops on
``clk`` without a reset of their own. The second stage clears the four handshake outputs (``map_ready``,
``coord_ready``, ``chain_in_ready`` and ``chain_out_valid``) through their data inputs, and the third drives the
asynchronous reset of every other register one cycle later. The macro therefore enters and leaves reset on clock
edges, and ``rst_n`` may come from a source that is not synchronous to ``clk``. The outcome of a reset at the ports is
specified in *Bharani-PKD interface*, Reset. With *a* the rising edge at which ``rst_n`` is first sampled low and *r*
the edge at which it is first sampled high again:

.. list-table::
   :header-rows: 1

   * - event
     - ``test_mode`` low (``func``)
     - ``test_mode`` high
   * - handshake outputs low, the rest of the macro in reset
     - after edge *a* + 2
     - after edge *a*
   * - macro out of reset, ready outputs high unless full
     - after edge *r* + 2
     - after edge *r*
   * - first transfer on an input port
     - at edge *r* + 3
     - at edge *r* + 1

One edge with ``rst_n`` sampled low is enough for the synchronizer. An asynchronous ``rst_n`` can change close to an
edge, though, so we ask for it to be low across at least two edges, which gives one clean sample.

The length of the reset matters for one record, the map writer's buffer locks. ``pkd_reset_sync`` counts the edges
with the reset on (its second stage in ``func``, ``rst_n`` itself with ``test_mode`` high) in eight flip-flops that
shift in ones and clear outside reset. When all eight are set, the reset is a cold reset and clears the record.
A shorter, warm reset keeps it, so frames written before the reset stay locked until they have been read
(*Bharani-PKD interface*, Reset and Buffer locking). The chip's power-on reset must hold ``rst_n`` low for at least
eight edges of a running ``clk``, and a reset of one copy while its neighbours run must be shorter than eight edges.
A long reset of one copy alone clears the record, and the integrator's next frame can then overwrite a frame that is
still to be read. An asynchronous ``rst_n`` that falls or rises close to an edge can be sampled low once more or once
less than the clock periods it spans, so we ask for at least nine periods at power-up and at most six for a reset of
one copy. The testbenches hold ``rst_n`` low for eight edges at power-up (ten in the four-state check) and, for a
reset of the block alone, for four to seven edges in ``func`` and four with ``test_mode`` high. The case
``reset_locks_lost`` also gives the block alone a cold reset of eight edges. Warm resets of one to three edges have not been simulated.

The synchronizer's flip-flops power up unknown and are known after three edges with ``rst_n`` low and ``clk``
running. Until edge *a* + 2 of the first reset the handshake outputs are unknown, so the neighbours must not act on
them before. In a two-state simulation of the chip, assert ``rst_n`` a few edges after power-up (our testbenches wait
four). Held low from time zero, a synchronizer that starts at 0 never gives the asynchronous reset an edge, and the
registers behind closed clock gates then keep their start values.

With ``test_mode`` high the synchronizer is bypassed and ``rst_n`` drives every register's reset directly, so the
tester controls it. The registers then enter reset as soon as ``rst_n`` falls, and only the handshake outputs wait
for edge *a*. The release of ``rst_n`` must then meet the registers' recovery time like any other input, within the
test mode's budget (*Test* below).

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
points on VDD and 94 on VSS (``scripts/power_sources.tcl`` prints them for ``signoff/pkd.toml``). The specification
allows 3% of static drop per rail, 2% inside ``pkd`` and 1% in the chip's grid down to these straps.

The sign-off run fed the grid at exactly these points, with ideal supplies, and read this static drop. The last
column scales it to the supply current with the SRAMs' access energy counted (see below), and it is an estimate:

.. list-table::
   :header-rows: 1

   * - rail
     - feed points
     - worst drop (sign-off)
     - at the counted current (estimate)
     - limit inside ``pkd``
     - worst point
   * - VDD
     - 114
     - 0.812 mV, 0.068% of 1.20 V
     - 1.00 mV, 0.083%
     - 2%
     - a buffer at (18.2, 654.1) um, near the west edge
   * - VSS
     - 94
     - 0.566 mV, 0.047%
     - 0.70 mV, 0.058%
     - 2%
     - a buffer at (199.2, 612.1) um

The drop was not analysed again at the counted current. The added current is drawn at the SRAM rows, away from the
worst point, so the drop near the SRAMs can grow by more than the linear estimate. Either way it stays far below 2%.

On the test top, whose TopMetal2 straps are fed only at its west and east edges (36 feed points on VDD, 34 on VSS),
the straps add at most 0.538 mV on VDD and 0.707 mV on VSS (0.045% and 0.059%) against the 1% of the level above.

On the bench's sustained workload at the typical corner (1.20 V, 25 C) and 120 MHz, 140 us or about 16,800 cycles,
sign-off puts ``pkd`` at 12.71 mW. Sign-off evaluates the SRAMs' access energy, which the Liberty gives as ``A_CLK``
power under conditions on the enables, from each enable's own probability, and so it books 0.37 mW of their 3.27 mW.
We count the accesses on a simulation of the routed netlist instead (``make sram_energy`` on the release 1.4
netlists of commit 94227af, ``runs/sram_energy.rst``). Counted in, ``pkd`` takes 15.61 mW, and only the SRAM row
changes:

.. list-table::
   :header-rows: 1

   * - part
     - sign-off (mW)
     - counted (mW)
     - share, counted
   * - clock network
     - 5.28
     - 5.28
     - 33.8%
   * - registers
     - 5.56
     - 5.56
     - 35.6%
   * - combinational logic
     - 1.50
     - 1.50
     - 9.6%
   * - eight SRAMs
     - 0.37
     - 3.27
     - 21.0%
   * - total
     - 12.71
     - 15.61
     - 100%
   * - leakage, within the parts above
     - 0.014
     - 0.014
     - 0.09%
   * - supply current at 1.20 V
     - 10.6 mA
     - 13.0 mA
     -

``pkd_eco1`` takes 12.72 mW by sign-off and 15.62 mW counted, the same 13.0 mA, and its drop at the counted current
is 0.99 mV on VDD and 0.70 mV on VSS (estimate, from sign-off's 0.809 and 0.566 mV).

The chip should budget the counted figure, 15.6 mW and 13.0 mA a copy at typical. Every write and read draws its
access energy from the supply, and sign-off's figure leaves out about nine tenths of it. Both figures rest on the
typical Liberty, and they leave out glitch power, because the workload's activity comes from a simulation without
cell delays.

``make power_breakdown`` splits the clock network and the registers further, from sign-off's power of each instance,
and gives the SRAMs by bank both ways. The table gives the parts for this release and for release 1.2, whose clock
network took 8.99 mW of 16.80 mW by sign-off. The full tables, by unit and by clock gate with each enable's activity,
are in ``runs/power_breakdown.rst`` and ``runs/power_breakdown_1.2.rst``.

.. list-table::
   :header-rows: 1

   * - part (mW)
     - release 1.2
     - release 1.3
   * - CTS tree buffers
     - 4.54
     - 1.90
   * - latency delay buffers
     - 1.55
     - 1.16
   * - dummy loads
     - 0.64
     - 0.40
   * - clock port and split buffers
     - 0.02
     - 0.02
   * - clock gates
     - 0.55
     - 0.55
   * - register clock pins
     - 2.83
     - 2.81
   * - register rest (data, scan, reset, output)
     - 3.03
     - 3.03
   * - SRAM clock pins (their charge only)
     - 0.005
     - 0.005
   * - clock wire
     - 1.19
     - 0.96
   * - spare flops and the tree cells that serve only them
     - 0.59
     - 0
   * - clock network and registers
     - 14.95
     - 10.84

Nearly all of the clock power is in the ungated part of the tree. The clock gates' enables are active in few cycles of
the workload (the list entries' in 0.3%, the SRAM capture gates' in 2%), so the tree behind them costs little. In
release 1.3 the tree's leaf buffers are ``sg13g2_buf_4`` where they were ``sg13g2_buf_16``, and the spare flops
are tied off (*Spare cells* below). The causes and the trials are in the run records (*Clock power*). Of the 539
free-running registers of release 1.2, 353 have an enable of their own, but none shares the enable of an existing
clock gate, so none can move behind one without an RTL change.

Chain hops
----------

The chain ports' budgets and loads assume the hop of the plan: 1.2 mm of unbuffered wire across the CFAR line
buffers. The test top ``pkd_pair`` builds exactly that hop between ``u_upper`` and ``u_lower``. Each per-copy port of
``pkd_pair`` is a two-element vector: element 0 (the low bits) belongs to ``u_upper`` and element 1 to ``u_lower``.
``chain_in_*`` feed ``u_upper``, and ``chain_out_*`` come from ``u_lower``.

.. list-table::
   :header-rows: 1

   * - assumption
     - in the constraints and views
     - on ``pkd_pair``
   * - wire
     - straight north-south, no via, no cell
     - 55 nets, one Metal4 segment each, no via, no cell
   * - length
     - 1.2 mm
     - 1,200.16 um
   * - layer
     - Metal4, the chain pins' layer
     - Metal4
   * - load on each chain port
     - 200 fF
     - set by the routed wire
   * - driver and receiver
     - ``sg13g2_buf_4`` at every chain output, ``sg13g2_buf_2`` at every chain input
     - the same cells
   * - edge at the receiving pin, rise and fall
     - 0.30 and 0.25 ns at slow, 0.18 and 0.15 ns at typical, 0.12 and 0.11 ns at fast, the mean of the 55 hop edges
     - rise 0.246 to 0.311 ns and fall 0.209 to 0.267 ns at slow, 0.153 to 0.196 and 0.129 to 0.166 ns at typical,
       0.100 to 0.131 and 0.090 to 0.120 ns at fast, in flat timing
   * - budgets
     - each copy leaves 5.4 ns of the 8.333 ns period to the outside of its chain ports, in and out
     -

Sign-off of ``pkd_pair`` times the hops with ``pkd``'s Liberty views, in ``func`` with the 5% derates. Flat timing
of both copies' extracted netlists with the same derates finds 0.05 to 0.11 ns less hold slack than the views, so
the chip should budget against the flat figures. The worst setup path is ``chain_out_data[28]`` at slow and
``chain_out_valid`` to ``chain_in_valid`` at typical and fast. The worst hold path is ``chain_out_data[7]`` at slow
and ``chain_out_data[39]`` at typical and fast.

.. list-table::
   :header-rows: 1

   * - corner
     - worst hop setup slack, views (ns)
     - worst hop hold slack, views (ns)
     - worst hop setup slack, flat (ns)
     - worst hop hold slack, flat (ns)
   * - slow
     - 4.959
     - 1.244
     - 4.791
     - 1.134
   * - typical
     - 6.207
     - 0.741
     - 6.114
     - 0.675
   * - fast
     - 6.866
     - 0.462
     - 6.803
     - 0.415

A hop that is longer than 1.2 mm, jogs, changes layer or passes a buffer no longer matches these assumptions, and
the chip must check again:

* the load on ``chain_out_*`` and ``chain_in_ready`` against the 200 fF that ``pkd``'s ``sg13g2_buf_4`` drivers
  were signed off with, and the slew at the receiving pin;
* the hop's setup and hold slack on the chip's own extracted wires, at slow and fast, including the skew between the
  two copies' ``clk`` pins;
* the edge at each receiving ``chain_in_*`` and ``chain_out_ready`` pin against the edges above. The views' setup and
  hold arcs at those pins were measured with these edges, and the model check passes with about 2% to spare at
  every corner (*Hand-off views* below). A slower edge (a longer wire) or a sharper one (a buffer) moves the arcs, so
  such a hop is timed flat on ``pkd.v`` with the copies' SPEF and not with the Liberty views.

Test
----

Full scan uses eight chains from ``scan_in[i]`` to ``scan_out[i]``, stitched after placement by location, and they
hold all 7,022 flip-flops of the logic. The 72 spare flops are tied off and stay off them (*Spare cells* below). There is one clock, so the chains need no
lockup latches.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
   * - ``func``
     - 0
     - 0
     - 120 MHz (8.333 ns)
   * - shift
     - 1
     - 1
     - 50 MHz (20 ns)
   * - capture
     - 0
     - 1
     - 50 MHz (20 ns)

In shift every clock gate is open, because all 199 gates (``sg13g2_slgcp_1``) take their test enable (``SCE``) from
``scan_en``. The SRAMs are held idle while ``scan_en`` is high, so shifting leaves their contents alone. In shift and
capture ``test_mode`` bypasses the reset synchronizer (*Reset* above), and ``rst_n`` should stay high while shifting.
Shift and capture leave scan data in the buffer lock record, which a warm reset keeps, so the block needs a cold reset
after test before it takes frames again.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - first flop, after ``scan_in[i]``
     - last flop, before ``scan_out[i]``
   * - 0
     - 877
     - ``u_bank0.read_data[0]$_DFF_P_``
     - ``u_map_writer.gen_bank[0].u_write_buffer.gen_entry[3].data[8]$_DFF_P_``
   * - 1
     - 878
     - ``u_map_writer.port_data[21]$_DFFE_PP_``
     - ``u_coord_ingress.gen_point[0].range_point[0]$_DFF_PN0_``
   * - 2
     - 878
     - ``u_coord_ingress.gen_point[0].range_point[1]$_DFF_PN0_``
     - ``u_coord_ingress.gen_point[30].range_point[0]$_DFF_PN0_``
   * - 3
     - 878
     - ``u_map_writer.port_data[0]$_DFFE_PP_``
     - ``u_coord_ingress.skid_data[3]$_DFFE_PP_``
   * - 4
     - 877
     - ``u_coord_ingress.skid_data[4]$_DFFE_PP_``
     - ``u_list.g_bank[0].u_bank.g_entry[16].value[19]$_DFF_PN0_``
   * - 5
     - 878
     - ``u_list.g_bank[1].u_bank.g_entry[14].value[19]$_DFF_PN0_``
     - ``u_list.g_bank[1].u_bank.g_entry[12].value[17]$_DFF_PN0_``
   * - 6
     - 878
     - ``u_list.g_bank[1].u_bank.g_entry[8].value[21]$_DFF_PN0_``
     - ``u_map_writer.gen_bank[4].u_write_buffer.gen_entry[3].data[8]$_DFF_P_``
   * - 7
     - 878
     - ``u_map_writer.gen_bank[4].u_write_buffer.gen_entry[2].data[2]$_DFF_P_``
     - ``u_bank4.read_data[0]$_DFF_P_``

Release 1.5 and ``pkd_eco1`` have chains of their own, stitched by the same rule on their own placements, so each
needs test patterns of its own. A full load of the longest chain takes 878 shift cycles in release 1.3, 17.56 us at
50 MHz. The chains were traced in the routed
database from each ``scan_out[i]`` back through the ``SCD`` pins and buffers to ``scan_in[i]``. No chain ends on a
reset synchronizer flop or on a flop whose output drives more than four loads, so each ``scan_out[i]`` is taken
from a short net of its own by one buffer.

The chip's test mode constrains ``pkd`` as ``pkd_shift.sdc`` does: ``clk`` at 20 ns, ``scan_en`` and ``test_mode`` held
at 1, and every input (``rst_n`` and ``scan_in`` among them) and every output given half the period, 10 ns, from the
mean clock arrival. Sign-off of ``pkd`` in that mode leaves 4.290 ns of setup slack at slow and 0.051 ns of hold
slack at fast. Capture is not timed as a mode of its own: its data paths are those of ``func``, at 20 ns instead of
8.333 ns, and its reset paths are those of shift. The Liberty views hold ``test_mode`` at 0, so at the chip they
give the scan arcs (``scan_in``, ``scan_out``, ``scan_en``) but not ``rst_n``'s direct path to every register's
reset. That path is timed inside ``pkd`` by its own shift mode, against ``rst_n`` arriving within the 10 ns.

On the test top every ``scan_out`` meets the test top's ``func`` output budget: ``u_upper``'s ``scan_out[1]``, the
port that missed it by 0.233 ns while chain 1 ended on a map port register behind the map data broadcast's buffers,
has 2.744 ns to spare at slow (``runs/scan_tail.rst``).

Spare cells
-----------

``pkd`` carries 864 spare cells for metal-only fixes, in 72 clusters of 12. Each cluster has one ``sg13g2_inv_2``,
``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_2``, ``sg13g2_buf_4``
and ``sg13g2_sdfrbpq_1``, and three ``sg13g2_tielo`` and one ``sg13g2_tiehi`` that tie their inputs. Seventy clusters
stand on a 14 x 5 grid over the standard-cell band and one in each chain gap, and every register is within 140 um
(Manhattan) of one. They are named ``spare_<column>_<row>_<kind>`` (``spare_gap_north_<kind>`` and
``spare_gap_south_<kind>`` in the gaps), so ``spare_*`` finds them all. The spares are fixed, on the supplies and kept
from the resizer, and every output other than a tie's is open.

Every input of a spare flop is tied as well. ``CLK``, ``D``, ``SCD`` and ``SCE`` sit on the cluster's tie-low cells and
``RESET_B`` on its tie-high cell, so the flop is not a sink of the clock tree, not on a scan chain, and not on the
reset or scan enable nets. It costs no clock power and the tree is built as if it were not there. ``make
check_floorplan`` holds this (items ``spares/ties``, ``spares/clock`` and ``spares/chains``), and ``make
check_clock_tree`` finds every spare clock pin on a tie-low cell.

ECOs
----

A metal-only ECO keeps every cell where it is and changes only the metal and via layers. To use a spare gate, its
inputs are taken off the tie net and joined to the fix's nets, and its output is routed to its load. The spares are
dont-touch, which also stops the database from changing their pins, so the ECO clears the flag on the spares that it
joins and sets it again afterwards. ``pkd_eco1`` was made this way (``runs/release_1.4.rst``), and its scripts in
``eco/`` serve as the pattern for the next change.

A spare flop is brought into use in these steps:

1. Take the flop of the cluster nearest the fix, and cut its ``CLK`` from the tie-low net.
2. Join ``CLK`` to a leaf net of the clock that the fix's other registers use. That is the output net of a leaf
   buffer (``clkbuf_leaf_*``) for a free-running register, or a net below the clock gate of the registers whose enable
   the new flop shares. Sign-off holds every net, clocks included, to a fanout of 8, so every net that the ECO joins,
   the leaf, the reset branch and the scan enable among them, must have seven loads or fewer before the change. The
   flop is then one more sink of that leaf, and the leaf's arrival moves by a few picoseconds (12 ps at slow on
   ``clknet_leaf_7_clk_regs`` in ``pkd_eco1``). The rest of the tree is left alone and nothing is balanced again.
3. Route ``D`` from the fix's logic and ``Q`` to its loads. An enable flop takes its enable through its cluster's
   ``sg13g2_mux2_2``. Where the fix needs the reset, cut ``RESET_B`` from the tie-high net and join it to a reset
   branch with room, that of a register of the same function where it has one.
4. Leave ``SCD`` and ``SCE`` tied low if the flop may stay out of scan. It then works as a plain flop, and the test
   patterns see its output as an uncontrolled value. To put it on a chain, take a flop beside the cluster, move the
   net on its ``SCD`` to the spare's ``SCD``, join that flop's ``SCD`` to the spare's ``Q``, and join ``SCE`` to a scan
   enable branch with room. That chain grows by one flop, so ``make scan_shift`` must run on the new netlist and the
   test patterns must be made again.
5. Time the fix in both modes. A hold miss at the new flop can be mended with the cluster's ``sg13g2_buf_4`` in its
   ``D`` path, still in metal.

The wires need more care than the cells, because the router moves neighbours and clock trunks when it mends a short,
and a signal net of ``pkd`` can run on Metal5 for hundreds of micrometres. ``eco/route.py`` therefore routes only the
changed nets, in a session in which every other net is special and its wires are fixed shapes. A net that loses a pin
is routed again in full, so it must lie on the layers that the ECO may change. A net that only gains a pin keeps its
wires when it reaches higher, and the new pin gets a branch to its nearest Metal2 or Metal3 segment. A neighbour whose
Metal2 wire crosses a joined pin is routed again as well. The router judges spacing to the fixed shapes more loosely
than to routed wires, so the areas round the changed nets are checked afterwards with its checker on the spliced
database, against the same areas of the base, and a neighbour found too close is routed again in a next attempt. Cut a
net ahead of the buffer that drives a long trunk rather than at its far loads, so that the trunk keeps its wires.

The ECO is signed off with a ``[frozen]`` table that keeps ``base_layers``, ``clock_tree`` and the pins, and names in
``layers`` the layers that must not change (for ``pkd_eco1`` Via4, Metal5, TopVia1 and TopMetal1). Its ``except``
names only what a kept item would otherwise report: the flop that joins the tree, as an added sink of
``clock_tree``. A spare whose pins alone change needs no entry, and a name that matches no change fails.

Hand-off views
--------------

``make views`` builds every view below in ``build/pkd/views`` from the routed database. The abstract, the three
timing models and the two constraint files are also committed in ``views/``. Sign-off compares them with each
rebuild, and the release 1.3 run, in a clone of commit ba968a3 with its own build from an empty ``build/``, found
them equal to the views that it built.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - left out
   * - ``pkd.lef``
     - abstract: size, pins with their antenna figures, and obstruction of Metal1 to TopMetal1 outside the pins
     - everything inside the macro
   * - ``pkd.gds``
     - the layout, streamed with the kit's layer map (pins on datatype 2, labels on datatype 25)
     -
   * - ``pkd.v``
     - the routed netlist
     - fill cells
   * - ``pkd_slow.lib``, ``pkd_typ.lib``, ``pkd_fast.lib``
     - timing models at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C (SRAM -55 C), for ``func`` and the scan
       arcs of shift
     - on-chip derates, ``rst_n``'s path in ``test_mode``, and the spread of hop edges (one rise and one fall edge a
       corner)
   * - ``pkd_slow.spef``, ``pkd_typ.spef``, ``pkd_fast.spef``
     - extracted parasitics, with 12% more and 12% less capacitance at the slow and the fast corner
     -
   * - ``pkd_func.sdc``, ``pkd_shift.sdc``
     - the constraints of the routed macro in ``func`` and in shift, with the port delays counted from the clock pin
       of the register nearest the mean arrival
     - a capture mode

``make REVISION=eco1 views`` builds the same views of ``pkd_eco1`` in ``build/pkd_eco1/views``, and the abstract, the
models and the constraints are committed in ``views_eco1/``. Its abstract equals release 1.3's line for line below its
header. Its slow model differs from release 1.3's by 8.3 ps at most, in the setup and hold arcs of ``coord_data[5]``,
whose port register now also drives the notch's enable mux, and by 3.2 ps or less in every other arc.

Each Liberty file is written in an OpenROAD session with only its own corner loaded, because with several corners loaded
every model takes the slow corner's clock-to-output. The constraints are read without their driving cells, which
``write_timing_model`` would count into every arc. The models are written with ``test_mode`` at 0 and ``scan_en`` free,
and the chain inputs and ``chain_out_ready`` carry the hop edges of *Chain hops* above, the mean rise and fall
edge of the 55 hops at each corner in the test top's flat timing. ``write_timing_model`` leaves the derates out of
the models, so the chip applies its own derates to ``pkd``'s arcs. The models include ``pkd``'s clock tree: each arc
counts from the ``clk`` pin.

On the test top the models agree with flat timing of both copies' extracted netlists on all 110 hop paths (the worst
setup and the worst hold path of each of the 55 hops), against the specification's 3%, as ``make pair_models`` found
within the release 1.3 run:

.. list-table::
   :header-rows: 1

   * - corner
     - worst difference, views against flat
     - paths beyond 3%
   * - slow
     - +0.88% (``hop_data[47]``, hold)
     - 0 of 110
   * - typical
     - -0.71% (``hop_data[20]``, hold)
     - 0 of 110
   * - fast
     - +0.86% (``hop_data[47]``, hold)
     - 0 of 110

Speed grade pkd_f140
--------------------

``pkd_f140`` runs at 140 MHz (7.142 ns) with the function of ``pkd_eco1``. Its abstract equals release 1.5's in size,
pins, pin shapes and supply pins (``make f140_abstract``), so it takes the same slot, straps and feed points, and
everything above holds for it except what this section gives. All four copies of a chip must be of one grade. Its
views are in ``views_f140/``. It gives SIGNOFF PASS in the working build of release 1.5 with the SRAM diodes, with
its test top, but its routed tree misses the skew limit by 44 ps and the test top's insertion limit by 48 ps
(``runs/sram_antenna.rst``). The figures below are from that build, on the flow of commit 8c12f61 with the grade's
ECO round of 1d75bf1, and release 1.5's beside them from the same day's build of ``pkd``.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.5
     - ``pkd_f140``
   * - clock in ``func``
     - 120 MHz
     - 140 MHz
   * - ``latency_cycles`` (*Bharani-PKD interface*, Latency and cycle timing by level)
     - 14
     - 15
   * - port budgets to the outside: chain, map, coordinate
     - 5.416, 3.750, 4.167 ns
     - 4.642, 3.214, 3.571 ns
   * - clock arrival at the registers, mean at slow / typical / fast
     - 1.840 / 1.179 / 0.807 ns
     - 1.886 / 1.209 / 0.826 ns
   * - latest register at slow
     - 1.977 ns
     - 2.147 ns
   * - power on the workload at typical, sign-off / SRAMs counted
     - 13.16 / 16.07 mW
     - 15.78 / 19.18 mW
   * - supply current, counted
     - 13.39 mA
     - 15.98 mA
   * - static drop, sign-off / at the counted current (estimate)
     - VDD 0.941 / 1.149 mV, VSS 0.634 / 0.774 mV
     - VDD 0.826 / 1.004 mV, VSS 1.150 / 1.397 mV
   * - worst hop slack in flat timing, setup at slow / hold at fast
     - 4.826 / 0.411 ns
     - 3.914 / 0.386 ns
   * - scan chains
     - 878 and 879 flops, 7,031 flops in all
     - 903 and 904 flops, 7,228 flops in all

The grade clocks the read registers of each bank late and its SRAM clock early, by 0.36 to 0.43 ns with the derates
in, so its latest register lies 0.26 ns after the mean. The chip's own insertion budget must allow for it: on the test
top, whose tree adds 0.66 ns, the latest register is reached after 2.75 ns at slow. The scan chains differ from release
1.5's, so the grade needs test patterns of its own. The models agree with flat timing within 0.92% on every hop at
every corner, as ``make REVISION=f140 pair_models`` found.
