Bharani-PKD specification
=========================

Bharani-PKD finds local peaks in one range slice of a radar's range-Doppler power map, refines each peak to a fraction
of a bin in both axes, and keeps the K strongest detections of a frame in a sorted list. Four copies stand in a column.
Each copy merges the list of the copy above it into its own and passes the result down, so the last copy holds the K
strongest peaks of the whole map. The macro ``pkd`` is built in IHP SG13G2 at 120 MHz (8.333 ns) around eight 512x32
single-port SRAMs. The ports, word formats and handshake rules are in *Bharani-PKD interface*. Release 1.5 is frozen,
and revision ``pkd_eco1``, made from its RTL with one patch, adds a static-target notch to the peak test (section
Static-target notch below).

Normal operation
----------------

An integrator writes each frame's 64 x 64 tile of log powers into one of two map buffers: 62 owned range bins, a halo
row on each side, and all 64 Doppler bins. A CFAR engine then sends the coordinates of the flagged cells of that frame,
and an end-of-frame word. For each flagged cell, ``pkd`` reads the 3x3 neighbourhood, decides whether the cell is a
peak, interpolates its position and power, and inserts the detection into the list bank of the frame. While one frame
is processed, the integrator writes the next one into the other buffer.

When the frame's end-of-frame word reaches the list, and the copy above has sent its list of the same frame, the bank
drains K words down the chain and clears. The other bank meanwhile takes the next frame's detections.

Map and memories
----------------

A map word holds two Doppler-adjacent powers, unsigned Q8.8. Eight banks interleave the words by range mod 4 and
Doppler pair mod 2, so the six words that hold any 3x3 neighbourhood lie in six different banks and one cell needs one
read from each of six banks. A bank is one RM_IHPSG13_1P_512x32_c2_bm_bist. Each frame takes 256 of its 512 words:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - words per frame
     - 64 ranges x 32 pairs = 2,048
   * - words per bank and frame
     - 2,048 / 8 = 256
   * - words per bank, both buffers
     - 512
   * - bank of word {range, pair}
     - {range[1:0], pair[0]}
   * - row in the bank
     - {buffer, range[5:2], pair[4:1]}

For a cell at range r and Doppler bin c, the gather reads rows r−1, r and r+1, and the pairs that hold bins c−1, c
and c+1 (modulo 64). These are pair c/2 and pair c/2 − 1 when c is even, and pair c/2 and pair c/2 + 1 when c is odd,
again modulo 32.

The SRAM needs 6.4 to 6.6 ns from clock to data at the slow corner, about 6.9 ns with the 5% derate. So ``A_DOUT``
goes straight into a read register at the macro's pins, with no logic in between. The SRAM's address and control
inputs are registered in the gather.

Peak test
---------

Let b be the cell's power, and name its neighbours by their place in the 3x3 window: the row above (range r−1), the
same row (left neighbour at bin c−1, right neighbour at bin c+1, modulo 64) and the row below (range r+1). A cell is a
peak when it is strictly above every neighbour that comes earlier in the map's raster order and not below any that
comes later. Raster order is range first, then Doppler bin 0 to 63. So

* b is strictly greater than the three powers of the row above,
* b is greater than or equal to the three powers of the row below,
* b is strictly greater than the left neighbour, except at bin 0, whose left neighbour (bin 63) comes later and is
  only required to be no greater than b,
* b is greater than or equal to the right neighbour, except at bin 63, whose right neighbour (bin 0) comes earlier
  and must be strictly smaller than b.

Cells of ranges 0 and 63 are never reported. The rule breaks ties in raster order, so a small plateau gives one peak,
its first cell in raster order. A long or bent plateau can give more than one, since each cell sees only its own
window. A row that holds one value in all 64 bins, above its neighbouring rows, gives one peak, at bin 0.

The test is a grayscale form of the dilation in the thesis on an FPGA morphological image processor (Universidad
Autónoma de Querétaro), section 2.2, which defines dilation and erosion by a structuring element, and section 3.4,
whose processing unit applies them with a 3x3 mask. A cell whose power equals the maximum over its 3x3 window (the
grayscale dilation of the map with a flat 3x3 element) is a local maximum, and the strict and non-strict comparisons
above break the ties of a plateau.

Static-target notch
~~~~~~~~~~~~~~~~~~~

Targets that stand still, such as walls and machines, return at Doppler bin 0 (zero velocity). Revision ``pkd_eco1``
lets the CFAR engine keep them out of the list with a notch on that bin. Bit 5 of the configuration header sets or
clears the notch register, which sits beside the tile ID in ``pkd_coord_ingress`` and resets to 0. Release 1.5 ignores
the bit.

While the notch is set, a cell of Doppler bin 0 is dropped at the peak test as a halo-row cell is. Its window is still
read, and its power still serves as a neighbour of bins 63 and 1, whose tests do not change. So a plateau over bins 63,
0 and 1 gives its one peak at bin 0 with the notch clear and none with it set, and a cell at bin 1 beside a higher
bin 0 is no peak in either case. The notch touches nothing else. End-of-frame words pass as before, frame 0
included, whose word also has bits 5:0 clear. Entries of an upstream list pass unchanged at any Doppler bin.

A header that changes the notch waits, like any header, until the cells before it have passed entry assembly, so the
new value applies to the cells after it. The notch adds one term to the peak decision and no pipeline stage, so the
cycle counts below hold for both revisions.

Interpolation
-------------

Each axis uses three powers through the cell: a (earlier), b (the cell) and c (later). For the range axis these are
the powers above, at and below the cell. For the Doppler axis they are the left neighbour, the cell and the right
neighbour. With D = a − 2b + c, the offset of the parabola's vertex is (a − c) / (2D) bins. It is held in signed Q1.7
(1/128 bin) as

* d = 0 when D = 0,
* otherwise d = s · round(64 · \|a − c\| / \|D\|), where s is the sign of c − a and the division rounds to the
  nearest integer with ties away from zero,
* and d is saturated to −64 to +64.

At a peak D < 0 and \|a − c\| ≤ \|D\|, so the quotient lies in 0 to 64 and the saturation never acts. D = 0 happens
only for the Doppler axis at bin 0, where a = b = c. A worked case: a = 100, b = 200, c = 150 gives D = −150,
64 · 50 / 150 = 21.33, so d = +21.

Table correction
~~~~~~~~~~~~~~~~

Each axis has a 33-point table t[0..32] of signed Q1.7 values, which corrects the offset for the window that shaped
the map. With segment s = (d + 64) >> 2 and fraction f = (d + 64) & 3, the corrected offset is

* t[32] when s = 32 (d = +64, so f = 0 and no 34th point is read),
* t[s] + floor(((t[s+1] − t[s]) · f + 2) / 4) otherwise.

The result lies between two points, so it fits in eight bits. The identity table t[i] = 4i − 64 returns d.

Power
~~~~~

The peak power is b less the vertex correction of both axes, using the uncorrected offsets. In Q8.8 units the term of
one axis is (a − c) · d / 512. Because d has the sign of c − a, each term is zero or negative, and

  power = b + floor((\|a_r − c_r\| · \|d_r\| + \|a_d − c_d\| · \|d_d\| + 256) / 512),

saturated at 0xFFFF, where the subscripts name the range and Doppler axes. The worked case above, on one axis, gives
50 · 21 = 1,050 and power = 200 + floor(1,306 / 512) = 202. Since b is above the row above, b ≥ 1, so an entry is never
zero.

Sort order
----------

Entries are sorted by a 32-bit key, highest first:

  key = {power[15:0], 15 − tile, 63 − range, 63 − Doppler}

so equal powers are ordered by lower tile ID, then lower range, then lower Doppler bin, and the final list does not
depend on arrival order. A new entry goes behind every held entry with a key greater than or equal to its own, the
entries behind it move down one place, and the K-th entry falls out. An entry whose key is below all K held entries of
a full bank is dropped. An empty slot has power 0, so every real entry sorts ahead of it.

Pipeline
--------

With the writer idle, a cell takes these cycles from the coordinate port register (cycle 0).

.. list-table::
   :header-rows: 1

   * - cycle
     - unit
     - work
   * - 0
     - ``pkd_coord_ingress``
     - port register
   * - 1
     - ``pkd_coord_ingress``
     - decode, six bank addresses
   * - 2
     - ``pkd_gather``
     - arbitration against the write buffers, SRAM address register
   * - 3
     - ``pkd_bank``
     - SRAM read
   * - 4
     - ``pkd_bank``
     - read register at ``A_DOUT``
   * - 5
     - ``pkd_xbar``
     - word select, nine powers
   * - 6
     - ``pkd_peak``
     - peak test; a − c and a − 2b + c of both axes
   * - 7 to 10
     - ``pkd_interp``
     - two dividers, two quotient bits a stage
   * - 11
     - ``pkd_interp``
     - rounding, products for the power term
   * - 12
     - ``pkd_interp``
     - table correction, power, entry assembly
   * - 13
     - ``pkd_list``
     - result queue
   * - 14
     - ``pkd_list``
     - insertion

That leaves four cycles of the 18-cycle limit for stages that timing closure may ask for. The limit holds across frame
boundaries, because the other list bank is free.

The gather issues all six reads of a cell in one cycle, or none. It issues a cell only while it holds a credit for a
slot of the result queue, which holds 16 words, and a credit returns when the cell is dropped at the peak test or leaves the queue. So the
pipeline from the gather to the queue never stalls, and back-pressure from the list reaches only the gather and the
coordinate port. End-of-frame words take the same path as cells, without reads, and keep their order.

With the writer at one word every two cycles, a read loses to a write only when the bank's write buffer is full or
holds a write into the read's buffer, so a cell loses at most one cycle per write and at least one cell is issued every
two cycles.

The list
--------

A list bank holds K entries in order. In one cycle it compares the new key with all K keys, and every entry then keeps
its value, takes the new entry, or takes its upper neighbour's. Local entries and upstream words share one insertion a
cycle, local entries first. The rules that match upstream lists to local frames by frame number are in the interface
document.

Clocking and reset
------------------

``pkd`` has one clock, ``clk``, rising edge. Clock gates (``sg13g2_slgcp_1`` in ``pkd_clock_gate``) serve groups of list
entries, the write buffers, the configuration tables and valid-qualified pipeline stages. Their test enable is
``scan_en``, so every gate is open while scan shifts.

``rst_n`` passes a two-stage synchronizer, ``pkd_reset_sync``, whose output clears the four handshake outputs through
their data inputs. A third stage drives the asynchronous reset of the other registers one cycle later, so no port
changes between clock edges because of a reset. In ``test_mode`` the synchronizer is bypassed and ``rst_n`` acts on all
registers directly.

A reset that holds ``rst_n`` low for eight edges or more is a cold reset, as at power-up, and a shorter one a warm
reset, as for the block alone. Eight flip-flops in ``pkd_reset_sync`` count the edges. Only the map writer's buffer
lock record tells the two apart: a cold reset clears it, and a warm reset keeps it, since the buffers may hold frames
that are still to be read, and ends only the lock whose end-of-frame word the reset loses.

Scan
----

Full scan uses eight chains, ``scan_in[i]`` to ``scan_out[i]``, stitched after placement by location. No chain ends on a
reset-synchronizer register. The RTL declares the scan ports and ties ``scan_out`` low.

Floorplan
---------

The floorplan, pin plan, power grid and the derivation of the outline are in *Bharani-PKD floorplan*.

The outline is fixed from RTL freeze on: the die of ``pkd`` is 1,845.60 um wide and 1,160.46 um high, the size that
the routed database of the passing sign-off run has (``runs/signoff_pkd_pass.rst``).

Hand-off views
--------------

``make views`` writes the abstract LEF, the netlist, the SDC, the GDS, SPEF at each corner, and Liberty at the slow,
typical and fast corners. Each Liberty view is written in a timing session of its own corner, with ``test_mode`` held
at 0 as in ``func``, from constraints without a driving cell on any input. ``scan_en`` stays free, so that the views keep
the scan arcs for the shift mode; its data paths are those of ``func``. The chain inputs (``chain_in_*`` and
``chain_out_ready``) get the mean rise and fall transition that the 1.2 mm hop gives them at that corner in the test
top's flat timing (0.30 and 0.25 ns at slow, 0.18 and 0.15 ns at typical, 0.12 and 0.11 ns at fast), because a scalar
setup or hold arc cannot follow the input edge.

The views pass when the test top ``pkd_pair``, timed with them, agrees within 3% with flat timing of both copies'
extracted netlists on every chain-hop path, at the slow, typical and fast corners. A path's length is the data
arrival less the capture clock's arrival, plus the setup time (or less the hold time). The comparison is made without
on-chip derates on either side. ``write_timing_model`` leaves the derates out of a view, so a top that derates a
view's arcs still misses the derate of the copy's own input path and clock tree, and a derated comparison would
measure that and not the model. The derates are applied where the chip is signed off.
