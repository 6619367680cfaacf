Floorplan and clocking of pkd
=============================

``pkd`` is a rectangle with two rows of four SRAMs, one along the north core edge and one along the south core edge,
and a band of standard cells between them. Every SRAM faces its pins to the band, so the eight read buses, the SRAM
clock pins and the crossbar that merges them all lie in the band. The map write, coordinate, clock, reset and test
ports enter on the west edge, and the chain enters at the north edge and leaves at the south edge, over a gap in the
middle of each SRAM row. The flow places all of this by script (``flow/floorplan.tcl`` and ``flow/pdn.tcl``), finding
the SRAMs by their master name, so the numbers below are what the scripts compute from the netlist of the day.
The figures in this document come from the RTL at ``LIST_DEPTH`` = 24.

Outline
-------

The outline rule is: core area = SRAMs with their halos + cell area at the start of placement / 0.52, at a width to
height ratio of 1.6. The cell area is taken after the synthesis buffers are removed and every flip-flop is swapped
for its scan twin, and it includes the tie cells that the floorplan splits per load. Every flip-flop of the kit has a
reset pin, so each register without a reset gets its own tie cell, and these add about 29,000 um2. The halo on the
core-edge side of an SRAM lies outside the core and is not counted.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - cells after synthesis
     - 41,239
   * - cells without the synthesis buffers
     - 33,428
   * - scan flip-flops
     - 7,022
   * - tie cells after splitting
     - 3,962
   * - cell area at the start of placement
     - 704,617 um2
   * - SRAM keep-out, 8 x (416.64 + 2 x 10) x (191.34 + 20)
     - 738,236 um2
   * - core area by the rule
     - 738,236 + 704,617 / 0.52 = 2,093,268 um2
   * - core, rounded up to sites (0.48 um) and rows (3.78 um)
     - 1,830.24 x 1,145.34 um, 1.598 : 1
   * - die, with 7.68 um and 7.56 um margins for the pins
     - 1,845.60 x 1,160.46 um
   * - starting utilization of the area left by SRAMs and halos
     - 51.9%

A row of four SRAMs with its halos and the 60 um chain gap needs 4 x 436.64 + 60 = 1,806.56 um, so it fits the
1,830.24 um core with 11.8 um to spare at each end. The floorplan script checks this on every run. If a larger design
ever made the row too wide, the script closes the gap, moves the chain pins onto TopMetal1 over the middle of the
rows, and keeps the power straps out of that column, because TopMetal1 is the only free upright layer over an SRAM. If
even the closed row (1,746.56 um) were too wide, the core is widened to the row at the same area and the aspect ratio
rises. The floorplan report says which case applied.

SRAM rows
---------

The SRAM's LEF has every signal pin on its bottom edge (Metal2, at y = 0) and its supply pins as upright Metal4
stripes across its full height. Banks 0 to 3 are therefore placed in R0 flush with the north core edge, pins facing
down, and banks 4 to 7 in MX flush with the south core edge, pins facing up. The rows are centred on the core and the
chain gap lies between the second and third SRAM of each row.

.. list-table::
   :header-rows: 1

   * - banks
     - x of the lower-left corner (um)
     - y (um)
     - orientation
   * - 0 and 4
     - 29.76
     - 961.56 and 7.56
     - R0 and MX
   * - 1 and 5
     - 466.40
     - 961.56 and 7.56
     - R0 and MX
   * - 2 and 6
     - 963.04
     - 961.56 and 7.56
     - R0 and MX
   * - 3 and 7
     - 1,399.68
     - 961.56 and 7.56
     - R0 and MX

Each SRAM has a halo of 20 um on its pin side and 10 um on the other sides. The standard-cell rows are cut to these
halos, so no cell sits within them. The 20 um on the pin side leaves room for the pin escapes of the 188 signal pins
and for the read registers, which must sit right at ``A_DOUT``. The gap between the halos of banks 1 and 2 is 60 um
(from x = 893.04 to 953.04 um) and holds rows, so the chain's port buffers can sit in it.

Band
----

The band runs from y = 218.90 um to 941.56 um, between the two rows' halos, across the whole core width. The placer
is free inside it, around the spare cells. Its target density is 0.60, a little above the starting 52%, so the list and the crossbar can
pull together while the resizer still finds room for its buffers. Placement is timing-driven and routability-driven.
After repair and legalization the placed cell area is 874,446 um2 (52,317 cells, 43,193 without buffers).

Units in the band
-----------------

The table gives where each unit's cells lie in the routed database of release 1.1 (the scan tail build of commit
fe2b50c), from ``make image_units``. A register, clock gate or named cell belongs to the unit in its instance path.
Synthesis names the logic between registers ``_N_``, so such a cell, and every repair buffer, is counted with the unit
that takes most of its output's loads. Logic that feeds both list banks, the key compare among it, counts as list
control. Areas are standard-cell areas, so the SRAMs are not in the bank row, and x and y give the 10% and 90% points
of the cells' centres.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - cell area (um2)
     - x (um)
     - y (um)
   * - map writer
     - 280
     - 50
     - 5,414
     - 17 to 350
     - 607 to 868
   * - write buffers
     - 3,466
     - 1,408
     - 103,871
     - 216 to 1,569
     - 251 to 909
   * - coordinate ingress
     - 1,352
     - 645
     - 44,420
     - 61 to 357
     - 622 to 815
   * - gather
     - 2,488
     - 427
     - 44,839
     - 242 to 1,568
     - 236 to 924
   * - SRAM capture logic (``u_bank0`` to ``u_bank7``)
     - 1,836
     - 272
     - 31,535
     - 191 to 1,651
     - 221 to 939
   * - crossbar
     - 2,041
     - 202
     - 28,719
     - 994 to 1,187
     - 607 to 747
   * - peak test
     - 1,220
     - 102
     - 16,350
     - 1,200 to 1,373
     - 626 to 743
   * - dividers and tables
     - 2,849
     - 246
     - 38,061
     - 1,458 to 1,788
     - 633 to 784
   * - interpolator
     - 3,824
     - 397
     - 57,509
     - 179 to 1,597
     - 667 to 856
   * - result queue
     - 3,515
     - 877
     - 77,212
     - 527 to 1,021
     - 690 to 856
   * - list bank 0
     - 8,300
     - 1,176
     - 131,300
     - 276 to 1,607
     - 346 to 561
   * - list bank 1
     - 7,182
     - 1,176
     - 121,174
     - 250 to 1,596
     - 342 to 569
   * - list control and key compare
     - 5,692
     - 23
     - 51,109
     - 561 to 1,575
     - 316 to 592
   * - chain in
     - 660
     - 109
     - 12,084
     - 858 to 942
     - 747 to 1068
   * - chain out
     - 683
     - 108
     - 12,554
     - 761 to 953
     - 59 to 350
   * - clock tree
     - 2,246
     - 0
     - 87,450
     - 253 to 1,494
     - 263 to 902

The list is half of the logic. Its two banks lie in a flat layer across the south half of the band and a second,
thinner one in the north, so each entry's 48 registers spread from x = 250 to 1,600 um. The interpolator is pulled
between the coordinate ingress on the west edge and its dividers at the east end.

The bits passing between units are counted as the signal nets whose driver lies in one unit and a load in the other.
Scan links, ``scan_en`` and the core reset are left out.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - nets
   * - write buffers
     - gather
     - 1,413
   * - list control
     - list bank 0
     - 1,067
   * - list control
     - list bank 1
     - 1,007
   * - list bank 0
     - list control
     - 754
   * - list bank 1
     - list control
     - 696
   * - coordinate ingress
     - interpolator
     - 535
   * - gather
     - banks
     - 364
   * - banks
     - crossbar
     - 256
   * - crossbar
     - peak test
     - 167
   * - peak test
     - interpolator
     - 73
   * - peak test
     - divider and tables
     - 64
   * - interpolator
     - result queue
     - 66
   * - result queue
     - list bank 0
     - 2
   * - chain in
     - list bank 1
     - 6
   * - chain in
     - list bank 0
     - 6
   * - list bank 1
     - chain out
     - 78
   * - list bank 0
     - chain out
     - 50

Each list entry's registers span 1,036 to 1,716 um in x, 1,510 um on average. ``stays_ahead[i]`` reaches entry
``i`` of both banks, so its wire is at least the half perimeter of their box, which is 1,268 to 1,765 um (1,625 um
on average). One insertion cycle carries the target bank select across the compare and then ``stays_ahead`` across
the entries, and these two broadcasts are why the insertion loop misses setup before the ECO rounds.

Unit fences
-----------

``flow/unit_plan.tcl`` holds a plan that places the list as one block on the chain column, between the chain pins,
the interpolator with its dividers, tables and result queue between it and the west edge, and the map writer and
coordinate ingress at the west pins. Each unit gets an exclusive fence across the band, between strips of eight rows
along the SRAM halos that stay free for the cells at the SRAM pins, sized from its cells' area at a fill of 0.58
(0.70 for the ingress, which is mostly registers). Named cells are found by instance path, and an unnamed cell joins
a fence when all its loads lie in it. The plan is a trial and is off unless ``UNIT_FENCES=1``.

.. list-table::
   :header-rows: 1

   * - fence
     - cells
     - cell area (um2)
     - x (um)
     - y (um)
   * - ``list_fence``
     - 16,499
     - 262,179
     - 581.5 to 1,264.1
     - 249.1 to 911.3
   * - ``interp_fence``
     - 9,062
     - 163,799
     - 135.0 to 561.5
     - 249.1 to 911.3
   * - ``ingress_fence``
     - 1,240
     - 46,819
     - 7.7 to 108.7
     - 249.1 to 911.3

In the trial (*Unit fences and spare cells* in the run records, with its picture) the fence halved each list entry's
span to 648 um and each ``stays_ahead`` broadcast to 756 um, and the interpolator met setup by 0.349 ns before the
ECO rounds. The insertion loop missed by 0.347 ns, against 0.155 ns without fences, because its delay lies in the
buffer trees that the fanout limit of 8 imposes and in the key compare, not in the wires. The map writer's
``map_ready`` and the chain-in slice, which reach across the block, missed as well. So the release flow places the
band without fences.

Spare cells
-----------

The band carries 864 spare cells, so that a late fix can be made in metal only. They stand in 72 clusters, and each
cluster holds one cell of every kind below and the four tie cells that hold their inputs. ``flow/spares.tcl``
places them before global placement, fixed on row sites, so the placer works around them. Kinds, pitch and reach are
set under ``# spares`` in ``flow/settings.tcl``.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - area (um2)
   * - ``inv``
     - ``sg13g2_inv_2``
     - 7.26
   * - ``nand2``
     - ``sg13g2_nand2_2``
     - 10.89
   * - ``nor2``
     - ``sg13g2_nor2_2``
     - 10.89
   * - ``aoi21``
     - ``sg13g2_a21oi_2``
     - 14.52
   * - ``oai21``
     - ``sg13g2_o21ai_1``
     - 9.07
   * - ``mux2``
     - ``sg13g2_mux2_2``
     - 19.96
   * - ``buf``
     - ``sg13g2_buf_4``
     - 14.52
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 63.50
   * - ``tielow0`` to ``tielow2``, ``tiehigh0``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4 x 7.26

A cluster is 12 cells and 179.63 um2 in two rows about 25 um wide. The grid pitch is at most 150 um, so the band,
1,830.24 um wide and 722.66 um tall, takes 14 columns of 130.73 um and 5 rows of 144.53 um, with a cluster at the
centre of each grid cell. The column count is rounded up to an even number, so no column falls on the middle of the
core, where the chain nets cross the band. The chain registers also fill the two gaps between the SRAMs beyond the
band, so each gap gets one more cluster, halfway between the band and the chain port cells. That makes 72 clusters,
864 cells and 12,933 um2, 1.7% of the cell area at the start of placement. The spares are added after the outline is
sized and are left out of the cell counts, so the outline does not change with them.

Every point of the band lies within 137.6 um (Manhattan, to a cluster centre) of a cluster, and the floorplan check
holds every register to 140 um. No cluster touches a halo, the read register rows along the band's edges or the
chain port rows.

A spare is named ``spare_<column>_<row>_<kind>``, with column 0 at the west edge and row 0 at the south edge of the
band (``spare_3_2_nand2``, for example), and the gap clusters are ``spare_gap_north_<kind>`` and
``spare_gap_south_<kind>``. A query for ``spare_*`` at the start of the name finds every spare and nothing else, since
the chain slices' own registers (``u_chain_in.spare_data``) carry the hierarchy in front.

The NOR2's inputs are tied high and every other input low, so the series transistors of each gate are off. Each tie
cell drives at most 8 inputs, the kit's fanout limit, and its net is named after its cluster (``spare_3_2_low0``).
Gate outputs are left open. Every spare is do-not-touch once its supplies are connected, because the resizer would
otherwise remove a cell without loads.

The spare flip-flop is tied like a gate. Its ``CLK``, ``D``, ``SCD`` and ``SCE`` are tied low and its ``RESET_B``
high, so it is neither a sink of the clock tree nor on a scan chain. The chains then hold the 7,022 scan flops of the
logic, 877 or 878 a chain. Release 1.2 clocked each spare flop from the tree and stitched it into a chain, which made
72 lone leaves of the ungated clock spread over the band and cost about 1.5 mW on the workload, for cells that do
nothing until an ECO (*Clock power* in the run records). The integration notes give the metal-only steps that
clock and use one.

Spares and timing were compared at eight threads, in a trial build of this flow against the release 1.1 build,
which has none. The difference is within what one placement differs from the next.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, no spares
     - with spares
   * - cells after detailed placement (without buffers)
     - 45,018 (37,516)
     - 45,577 (38,236), 792 of them spares
   * - worst setup after detailed placement
     - +0.03 ns
     - -0.03 ns
   * - worst setup at global route, slow
     - -0.084 ns
     - +0.037 ns

Pins
----

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - layer
     - placement
   * - ``map_*``
     - west
     - Metal3
     - above ``clk``, every 7.14 um
   * - ``clk``
     - west
     - Metal3
     - middle of the band, y = 580.44 um
   * - ``rst_n``, ``coord_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west
     - Metal3
     - below ``clk``, every 7.14 um; each ``scan_in[i]`` beside its ``scan_out[i]``
   * - ``chain_in_*``
     - north
     - Metal4
     - over the chain gap, x = 897.12 to 948.96 um, every 0.96 um
   * - ``chain_out_*``
     - south
     - Metal4
     - the same x as the matching ``chain_in_*`` pin

The chain pins are 0.20 um wide and 0.80 um long, and both edges use the order ``valid``, ``ready``, ``last``,
``frame[0]`` to ``frame[3]``, ``data[0]`` to ``data[47]``. For example ``chain_in_data[5]`` and ``chain_out_data[5]``
both sit at x = 908.64 um, so a copy's ``chain_out_data[5]`` lines up under the next copy's ``chain_in_data[5]``. The
pitch of 0.96 um is two Metal4 tracks, which leaves a free track between neighbouring pins for their vias and keeps
all 55 pins inside the 60 um gap. The west pins sit on the 0.42 um Metal3 track grid. Every port but ``clk`` gets a
buffer of the macro's own at its pin.

Power grid
----------

The macro has one supply, VDD and VSS. The grid is built in three layers:

* Metal1 rails, 0.44 um wide, along the cell rows.
* TopMetal1 straps, 3.0 um wide, upright, every 100.8 um for each net, with VSS 50.4 um from VDD. They run over the
  whole core, SRAM rows included, and reach the Metal1 rails through via stacks. These straps are the macro's supply
  pins, which the chip joins from its TopMetal2.
* Over each SRAM, flat Metal5 straps, 2.0 um wide and 40 um apart for each net, cross the SRAM's Metal4 supply pins
  (``VDD!`` and ``VDDARRAY!`` on VDD, ``VSS!`` on VSS) and join the TopMetal1 straps above them.

Metal5 is not used in the band, because straps there would run along the Metal1 rails and meet only those under them.
Nothing is drawn on TopMetal2, which belongs to the chip.

The drop is small at this pitch, so the pitch is set by routing instead. As an estimate we take 150 mW (the placed
design at the slow corner with 10% input activity and no clock gating, which overstates it) spread over the band,
about 0.1 uA per um2. A rail then carries 0.36 uA per um, and between straps 100.8 um apart it drops
0.36 uA/um x 0.307 ohm/um x 100.8^2 / 8 = 0.14 mV. Each via stack (four levels of seven 20 ohm cuts and the TopVia1)
carries about 36 uA and drops about 0.5 mV. That is under 0.1% of the supply, against the 2% share of the macro. The
straps cost about 6% of the upright Metal2 and Metal4 tracks where their via stacks land, and every SRAM still gets
at least four straps of each net.

Clocking and constraints
------------------------

The clock enters at the middle of the band's west edge, so the tree can run along the band to the registers and to
the SRAM clock pins, which all face the band. Until the tree is built the clock is ideal.

``constraints/pkd.sdc`` serves sign-off, which sets ``SIGNOFF_MODE`` to ``func`` or ``shift``, and the flow, which
leaves it unset. In the flow's own mode the clock and budgets are those of ``func``, but ``scan_en`` and
``test_mode`` are left free, so the shift paths are timed and later repaired for hold too. In that mode ``rst_n``,
``scan_en`` and ``test_mode`` reach every register and clock gate directly, which happens only while shifting at
20 ns, so they get an input delay of 0. Their 8.33 ns budget against the functional clock is still tighter than
the 10 ns of the shift mode. The hand-off timing views are written with ``::pkd_views`` set, which leaves out the
driving cells.

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - ``scan_en``, ``test_mode``
     - port budgets
   * - ``func``
     - 8.333 ns
     - 0, 0
     - as below
   * - ``shift``
     - 20 ns
     - 1, 1
     - 10 ns on every port
   * - flow
     - 8.333 ns
     - free, 0 ns input delay
     - as below, ``rst_n`` 0 ns

.. list-table::
   :header-rows: 1

   * - ports in ``func``
     - input delay (max)
     - output delay (max)
     - load
   * - ``chain_in_*``, ``chain_out_*``
     - 5.4 ns
     - 5.4 ns
     - 200 fF
   * - ``map_*``
     - 3.75 ns
     - 3.75 ns
     - 10 fF
   * - ``coord_*``
     - 4.2 ns
     - 4.2 ns
     - 10 fF
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - 4.17 ns
     - 4.17 ns
     - 10 fF

Every minimum delay is 0. Inputs are driven by ``sg13g2_buf_4``, the clock included. The delays count from the mean
clock arrival at the registers (``at_mean_arrival``), which is the clock itself before the tree and a chosen
register's clock pin once ``::clock_tree_built`` is 1. The uncertainty is 0.25 ns for setup and 0.05 ns for hold,
and cells and nets are derated by 5% early and late. The only exceptions are the case analysis of the two test
controls; there is no false or multicycle path. A pattern that matches no port stops the SDC with an error.

Clock tree
----------

``flow/cts.tcl`` builds the tree from the ``clk`` pin with OpenROAD's tree builder. The kit's cells are
characterized for a fanout of at most 8, clock nets included, so leaf clusters hold at most 8 sinks. The trunk gets
a repeater (``sg13g2_buf_8`` or ``sg13g2_buf_16``) every 300 um. Each repeater costs about 0.1 ns while the wire
between them costs almost nothing, so the insertion delay follows the number of repeaters: at 100 um it was
2.5 ns. Clock nets are routed on Metal3 to Metal5 and estimated as Metal4 and Metal5 wire until they are routed.
Each of the 199 clock gates drives a small tree of its own, and the builder balances the gated registers against
the free ones with delay buffers. Behind a gate with many sinks the builder can leave the branch points of its
H-tree unbuffered where they lie closer than the repeater distance, so the script splits any tree net over a
fanout of 8 into groups of 8 behind buffers of their own. After the tree, a ``sg13g2_buf_16`` is put at the
``clk`` pin, so the chip drives one cell's input rather than about 120 fF of wire to the tree's roots.

The SRAMs are clocked early on purpose. The builder first balances them with the registers, and the script then
moves each SRAM clock pin up its own branch of the tree, a buffer at a time, until it arrives about 0.3 ns before
the mean of its bank's read registers. No SRAM goes earlier than 0.45 ns before the latest register, which keeps
0.15 ns of the 0.6 ns skew limit for routing. The early clock pays part of the SRAM's input hold at the slow corner
(0.85 to 0.91 ns) and gives the read path, which has about 1 ns to spare, the same amount of setup.

One register is clocked early for timing. ``u_list.local_insert`` launches the list insertion into the enables of
every entry's clock gate, and a gate's clock pin arrives about 0.6 ns before the registers, because the gate
drives a tree of its own below it. ``local_insert`` has over 2 ns of setup slack at its own input, so its clock
pin is moved one buffer up the tree, which makes it about 0.2 ns early.

``scripts/check_clock_tree.tcl`` measures the tree at the slow corner. It takes the arrival of the rising edge at
every register and SRAM clock pin, midway between the early and the late derated arrival, and fails when the latest
arrival exceeds 2.7 ns or the spread exceeds 0.6 ns. It runs after the tree stage, on placement parasitics, and can
be run on the routed design, which it extracts. ``make check_clock_tree_fault`` holds it to a tree with three delay
cells ahead of one register, on which it must fail.

.. list-table::
   :header-rows: 1

   * - sinks
     - arrival at the slow corner, after the tree, placement parasitics
     - arrival at the slow corner, routed and extracted
   * - 7,022 registers
     - 1.317 to 1.705 ns, mean 1.549 ns
     - 1.349 to 1.784 ns, mean 1.656 ns
   * - 8 SRAM clock pins
     - 1.188 to 1.335 ns, mean 1.247 ns
     - 1.261 to 1.408 ns, mean 1.343 ns
   * - insertion delay, skew
     - 1.705 ns, 0.517 ns
     - 1.784 ns, 0.523 ns

After the tree the SDC is read again with ``::clock_tree_built`` set to 1, so the port delays count from the
propagated clock of the register nearest the mean arrival. ``flow/repair.tcl`` then repairs slew and capacitance,
setup at the slow corner with 0.05 ns of margin, and hold with the slow and the fast corner loaded together, with
0.05 ns of margin. SRAM input hold binds at the slow corner, and a repair with the fast corner alone would leave it
short.

Scan
----

The flip-flops are swapped for their scan twins (``sg13g2_sdfrbpq_1`` for ``sg13g2_dfrbpq_1`` and so on) right after
synthesis, before the power grid. The swap is our own odb script: OpenROAD's ``scan_replace`` has been reported to
crash on this kit once a grid exists, and ``swapMaster`` refuses a master with more pins. The script rebuilds each
flop under its own name with the same connections and ties ``SCE`` to ``scan_en``.

After global placement the 7,022 scan flops are cut into eight horizontal stripes of equal count. Each stripe is one
chain, from ``scan_in[i]`` east along the upper half of the stripe and back west along the lower half to
``scan_out[i]``, so both ends are near the west edge. The chains hold 877 or 878 flops, and a shift at 50 MHz takes
about 17.6 us. No chain ends on a flop of the reset synchronizer, nor on a flop whose output drives more than four
loads (counted through buffers): the last flop of the stripe's order that is neither moves to the chain's end, so
``scan_out[i]`` is taken from a short net of its own and not from behind a broadcast's buffers (review R24). The
flops of the synchronizer are found from the netlist, as those on the ``rst_n`` net and those fed straight from
them. Every scan flop is on the one clock, and the clock gates open while ``scan_en`` is high, so
the chains need no lockup latches.

Routing
-------

Signals are routed on Metal2 to Metal5, and clock nets on Metal3 to Metal5. TopMetal1 carries the supply pins
and takes signals only when the chain gap is closed, and TopMetal2 is left to the chip. Global routing keeps 65% of
Metal2 and 50% of Metal3 back for pin access, and 15% of Metal4 and Metal5. At a flat 0.3 the router left Metal4
and Metal5 nearly empty and could not clear the shorts that piled up on Metal2 (*Global and detailed routing* in
the run records). The stage stops if global routing still overflows after its congestion iterations, and otherwise
repairs setup, hold and slew on the global-route parasitics and puts ``sg13g2_antennanp`` diodes on the nets over
the antenna ratio.

Detailed routing runs until it has no marker left, then checks the antennas on the real wires and, where one
fails, adds diodes and routes again, up to three times. Fill is ``sg13g2_fill_1`` to ``sg13g2_fill_8`` only: the
kit's decap cells break M1.b beside routed wires. The routed stage then extracts the wires with the kit's rules
and times them with 12% more capacitance at the slow corner and 12% less at the fast one, as sign-off does.

``flow/eco.tcl`` runs two ECO rounds on the routed database on every build, whether or not anything is left to
repair. Each reads the parasitics of the stage before it, removes the fill, repairs slew, capacitance, setup (with
0.15 ns of margin and no pin swaps, which the timer would judge on the old pin's wire) and hold, places the new and
resized cells while every other cell stays locked, and routes again only the nets whose pins changed or moved. The
second round repairs what rerouting the first round's nets moved. The GDS is streamed from each routed stage's DEF by ``flow/gds.py`` with the kit's layer map,
which puts pin shapes on datatype 2 beside the drawn metal and pin labels on datatype 25. ``build/pkd/final.odb``
and ``final.gds`` are the second ECO round's.

Some cells are placed by the flow rather than by the placer. Before global placement each bank's read register is
fixed in the first two rows beyond the halo, centred under its ``A_DOUT`` pin, and released afterwards. Every chain
output is driven by an ``sg13g2_buf_4`` and every chain input is taken by an ``sg13g2_buf_2`` with an
``sg13g2_antennanp``, fixed in four rows under the pins in the chain gap, so that every hop sees the same edge. Every
other input gets a diode beside its port buffer, and ``clk`` beside its clock port buffer. After the clock tree each
clock gate's enable driver is moved beside the gate, which the tree builder places at its sinks' centroid.

Every SRAM input has an ``sg13g2_antennanp`` of its own (``flow/sram_diodes.tcl``). An SRAM input is one gate of
0.20 um2, so each micrometre of minimum-width wire on its net adds about 1 to the antenna ratio, against the kit's
limit of 200, and the macro's own wire to the gate takes up to 41% of that, which ``check_antennas`` sees only as far
as the SRAM's abstract gives it. A diode counts from the lowest metal that joins it to the gate, so it has to be where
the router joins it on Metal2, next to the pin. After global placement a diode goes on each input's net in the first
row beyond the halo at the pin's x, and one beside each gate that an SRAM output drives; the clock tree stage adds
one at each SRAM clock pin, on its final net, where the net stays within the fanout limit of 8 with it. The
legalizer gives each diode the nearest free site.

Checks
------

Every stage stops on an unconstrained endpoint, a port without a delay, a pattern in the SDC that matches no port, an
SRAM that is unplaced, off the grid, outside the core, overlapping or turned wrong, or a supply pin off VDD and VSS.
``check_power_grid`` runs on both nets after the grid and again after detailed placement. ``make check_floorplan``
holds the placed design and ``flow/settings.tcl`` to the targets above: the settings, the starting utilization within
one point of 52%, the aspect ratio within 0.02 of 1.6, the SRAM orientations and rows, no cell inside a halo, the pin
edges and the chain pin pairs, no shape on TopMetal2, eight chains that together hold every scan flop and end at
their ``scan_out``, and the spares: the clusters and kinds (``spares/count``), every spare fixed on a free row site
(``spares/place``), every input tied within the fanout limit and every gate output open (``spares/ties``), every
register within 140 um of a cluster (``spares/reach``), and every spare flop on a chain (``spares/chains``). In a
build with unit fences it also holds every fenced cell inside its fence and each list entry's registers within
700 um (``units/*``). ``make check_floorplan_fault`` runs the same check on a copy with a mirrored SRAM, a moved chain
pin, a cut scan link, a removed spare cluster and a list register moved to the west edge, and passes only if the
check fails on the SRAM, the chain pin, the chains and the spares. The ``units`` items fail on it too when the build
has fences.

``make check_antenna_gds`` runs the kit's KLayout antenna deck (section 7.1 of the kit's layout rules) on the
level's final GDS, with the metal and gates inside the SRAMs, which ``check_antennas`` and sign-off do not see. It
runs a copy of the deck that ``scripts/antenna_deck.py`` writes into the build folder, in which a diode or a driver's
diffusion protects a gate only on the layers from which the metal joins the two, and every gate is held to the ratio
without a diode: 200 on the metals (Ant.b) and 20 on the vias (Ant.d). The kit's own deck counts a diode that only a
higher metal joins, so it passes nets that fail this way. ``scripts/antenna_report.py`` lists each net over a limit
with its first layer over, its ratio and the SRAM that holds its gate, and fails on a report that lacks a rule of
the section. The deck takes about half an hour or more on one level. ``make check_antenna_gds_fault`` runs it on
three small layouts of one SRAM with a 300 um Metal2 wire on ``A_ADDR[6]`` (``scripts/antenna_fault_gds.py``): with
no diode and with a diode joined only on Metal3 the check must fail on Metal2, and with the diode joined on Metal2 it
must pass.
