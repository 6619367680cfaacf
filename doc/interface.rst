Bharani-PKD interface
=====================

This document gives what can be seen at the ports of ``pkd``: the ports, the handshake, the word formats, the
configuration registers, and the outcome wherever two requests can meet on one address or resource. The function
behind the ports (peak test, interpolation, sort order) is in the specification, *Bharani-PKD specification*.

Revisions
---------

The document covers release 1.5 of ``pkd`` and its revision ``pkd_eco1``. They differ in one bit of the
configuration header.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - revision
     - header bit 5
   * - release 1.5
     - reserved, and ignored
   * - ``pkd_eco1``
     - the static-target notch, which drops the cells of Doppler bin 0 while it is set

Senders keep reserved bits zero, so software written for release 1.5 sees no change on ``pkd_eco1``. In ``func`` with
the notch clear, ``pkd_eco1`` behaves exactly as release 1.5 at every port and edge. Its latency, throughput and chain
are those of release 1.5.

Ports
-----

Every input is sampled on the rising edge of ``clk``. Every output comes from a register, and no input reaches an
output without passing a register.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - the clock, 120 MHz in ``func``, 50 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronized inside (bypassed when ``test_mode`` is high); low across eight edges or more
       it is a cold reset, otherwise a warm reset (see Reset)
   * - ``map_valid``
     - in
     - 1
     - a map word is offered
   * - ``map_ready``
     - out
     - 1
     - the map word is taken at this edge if ``map_valid`` is high
   * - ``map_addr``
     - in
     - 12
     - {buffer, range[5:0], pair[4:0]}
   * - ``map_data``
     - in
     - 32
     - Doppler bin 2·pair in bits 15:0, bin 2·pair+1 in bits 31:16, unsigned Q8.8
   * - ``coord_valid``
     - in
     - 1
     - a coordinate word is offered
   * - ``coord_ready``
     - out
     - 1
     - the coordinate word is taken at this edge if ``coord_valid`` is high
   * - ``coord_data``
     - in
     - 16
     - a cell, an end of frame or a configuration word (below)
   * - ``chain_in_valid``
     - in
     - 1
     - an upstream list word is offered
   * - ``chain_in_ready``
     - out
     - 1
     - the upstream word is taken at this edge if ``chain_in_valid`` is high
   * - ``chain_in_last``
     - in
     - 1
     - the K-th word of the upstream list
   * - ``chain_in_frame``
     - in
     - 4
     - the upstream list's frame number
   * - ``chain_in_data``
     - in
     - 48
     - a detection entry, or zero for an empty slot
   * - ``chain_out_valid``
     - out
     - 1
     - a list word is offered downstream
   * - ``chain_out_ready``
     - in
     - 1
     - the downstream copy takes the word at this edge
   * - ``chain_out_last``
     - out
     - 1
     - the K-th word of the list
   * - ``chain_out_frame``
     - out
     - 4
     - the list's frame number
   * - ``chain_out_data``
     - out
     - 48
     - a detection entry, or zero for an empty slot
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, which also opens every clock gate; low in ``func``
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizer, so that ``rst_n`` acts directly; low in ``func``
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs; low in the RTL, driven by the chains after stitching

The chain-in pins on the north edge and the chain-out pins on the south edge have the same order, offsets, layer and
width, so that a copy's ``chain_out_*`` pins meet the ``chain_in_*`` pins of the copy below it.

Handshake
---------

All four streams use the same valid/ready rule. A word is transferred at a rising edge where both valid and ready are
high. A sender that raises valid keeps it high, with the word unchanged, until the word is transferred. A receiver may
hold ready low in any cycle, and its ready does not depend on the valid of the same cycle. ``pkd`` follows both rules on
its own outputs: ``chain_out_valid`` is withdrawn only by a reset of the block.

The block never loses a transferred word except through its own reset.

Reset
-----

``pkd`` has one clock domain, and ``rst_n`` resets all of it. In ``func`` the reset passes a two-stage synchronizer, so
the block enters and leaves reset on clock edges. Number the rising edges at which ``rst_n`` is first sampled low as
*a* and first sampled high again as *r*.

* After edge *a* + 2 the handshake outputs ``map_ready``, ``coord_ready``, ``chain_in_ready`` and ``chain_out_valid``
  are low, and the rest of the block is in reset. These four outputs are cleared through their data inputs from the
  synchronized reset, and the asynchronous reset of the rest of the block follows one stage later, so a port never
  changes between clock edges because of a reset.
* While the block is in reset, every ready and ``chain_out_valid`` stay low, so no port takes or offers a word.
* After edge *r* + 2 the block leaves reset. The ready outputs are high from then on unless the block is full, so the
  first transfer on an input port can happen at edge *r* + 3.

With ``test_mode`` high, as in ``shift``, ``rst_n`` acts on every register directly. The handshake outputs are then
low after edge *a* and through edge *r*, and the ready outputs are high after edge *r*.

A reset with ``rst_n`` sampled low at eight or more edges (*r* − *a* ≥ 8) is a *cold reset*, and a shorter one a
*warm reset*. The two differ only in the buffer lock record (see Buffer locking), which a cold reset clears and a warm
reset keeps. Power-up needs a cold reset, with ``clk`` running, and so does the end of scan test, which leaves scan
data in the record. A reset of the block alone, while its neighbours keep running, must be a warm reset, because the
buffers can hold frames still to be read. A warm reset of the block alone has this outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - state
     - after the reset
   * - map memory
     - keeps its contents; map words in the port register and the write buffers are lost
   * - buffer locks
     - kept, except the lock of a buffer whose end-of-frame word is lost (see Buffer locking)
   * - cells and end-of-frame words in flight
     - lost
   * - configuration
     - tile ID 0, chain head set, identity tables and (in ``pkd_eco1``) the notch clear: the block must be configured
       again, and until then it discards upstream words as a chain head does
   * - list banks
     - empty, and no frame is waiting for upstream words
   * - a drain in progress
     - stops without its ``last`` word; the copy below closes that list when it sees the next frame's words
   * - words in the chain-in port's register slice
     - lost
   * - a word offered on ``chain_in``
     - waits, and is judged by the upstream rules after the reset

So a warm reset loses the frames whose words were in flight, and the copies above and below lose at most one list
each. A frame written whole before the reset and not yet read keeps its buffer locked, and its list is made from its
own tile.

Map write
---------

``map_addr`` is {buffer, range[5:0], pair[4:0]}. Ranges 0 and 63 are the halo rows, which a tile shares with its
neighbours. The word goes to bank {range[1:0], pair[0]}, row {buffer, range[5:2], pair[4:1]} of that bank.

Each bank has a write buffer of four words. A map word is taken into a port register and moves into its bank's write
buffer. The buffer's oldest word is written to the SRAM in every cycle in which the bank has no read, also while a
cell waits for another of its banks.

Buffer locking
~~~~~~~~~~~~~~

Frames alternate between buffers 0 and 1. A buffer is *in use* from the first write into it until its end-of-frame word
has passed the gather, that is, until the last read of that frame has been issued. The writer *switches* to buffer B
when a map word for B follows one for the other buffer. A map word that switches to a buffer still in use waits in the
port register until the end-of-frame word of that buffer has passed, and ``map_ready`` is low while it waits.

The block keeps which buffer is in use and which buffer the last word went to. A cold reset clears this record, so the
first map word after it never waits. A warm reset keeps it, so a frame written before the reset holds its lock until
its own end-of-frame word passes after the reset, and a word that switches to its buffer waits as before. The one
exception is an end-of-frame word taken at the coordinate port by edge *a* + 2 (*a* with ``test_mode`` high) whose
buffer's lock had not ended by then. The reset loses that word, so it ends the lock.

After a warm reset the CFAR therefore goes on as if there had been none, and follows the cells of each frame with its
end-of-frame word as always. A frame whose end-of-frame word never comes keeps its buffer locked, and the
integrator's next frame for that buffer waits for ever. To abandon the frames in the buffers, the block needs a cold
reset, after which the integrator starts again as at power-up.

The integrator must finish writing a frame before the frame's first coordinate word arrives. The block cannot check
this.

Map ready
~~~~~~~~~

``map_ready`` comes from a register, so its value in a cycle follows from the state at the start of that cycle. Below,
the value *at edge n* is the one that edge n samples, and it depends on the state just after edge n − 1. Outside reset
the word in the port register sets it.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - port register at the start of the cycle
     - ``map_ready``
     - the word in the port register
   * - empty
     - high
     - none
   * - a word whose buffer is locked
     - low
     - stays
   * - a word whose buffer is not locked, for a bank whose write buffer holds four words
     - low
     - moves into the write buffer
   * - a word whose buffer is not locked, for a bank whose write buffer holds fewer than four words
     - high
     - moves into the write buffer

A word's buffer is locked when the word switches to a buffer in use, as described above. A word taken at edge n is in
the port register in the cycle after it, and it moves on in that cycle unless its buffer is locked. A full write
buffer always writes its oldest word in that cycle, because the bank's read then waits (see the meeting points below),
so the word finds room. A full write buffer therefore costs exactly one cycle of ``map_ready`` low, and a word stays in
the port register longer only while its buffer is locked.

A lock ends at the end of the cycle after the one in which the gather issues the buffer's end-of-frame word. An
end-of-frame word taken at the coordinate port at edge e that finds no other cell or end-of-frame word in the block
(every earlier frame's list has started to drain, and no cell has been sent since) is issued in the cycle that ends at
edge e + 2, so the lock ends at edge e + 3. A word waiting for that lock sees ``map_ready`` low through edge e + 3 and
high at edge e + 4, unless its bank's write buffer is full. Cells not yet issued, or a result queue without a free
slot, delay the end of frame and the lock by the same number of cycles.

For example, frame 0 is written into buffer 0 and frame 1 into buffer 1, and frame 2's first word, for buffer 0, is
taken at edge 5. Frame 0's end-of-frame word is taken at edge 7 with the block empty.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - edge
     - ``map_ready``
     - port register
   * - 5
     - high
     - frame 1's last word moves on, and frame 2's first word is taken
   * - 6 to 9
     - low
     - frame 2's first word waits for the lock of buffer 0
   * - 10
     - low
     - the lock of buffer 0 ends at this edge (7 + 3)
   * - 11
     - high
     - frame 2's first word moves on, and its second word is taken

In the same way, when every word goes to one bank and the gather reads that bank in every cycle, the fifth word finds
four words buffered. ``map_ready`` is then low at the next edge, the word moves on while the write buffer writes, and
``map_ready`` is high again at the edge after.

Meeting points
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - a read and a buffered write in one bank
     - The read goes first, unless the bank's write buffer is full or holds a write into the buffer that the read
       targets. Then the oldest write goes first, and the read waits.
   * - a cell of buffer B and a write into B accepted before the cell's coordinate word
     - The read sees the write, unless the write waits for the lock of B. The read then sees the frame in B before
       that write.
   * - two writes to one address
     - The later one wins.
   * - a write into a locked buffer
     - It waits at the port with ``map_ready`` low until the lock clears, and is then written.
   * - writes into one bank
     - They reach the SRAM in the order they were taken.

Coordinate stream
-----------------

Bits 15:14 of ``coord_data`` give the kind of word. Reserved bits are ignored, and senders keep them zero.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - kind
     - bits 15:14
     - fields
   * - cell
     - ``00``
     - bit 12 buffer, bits 11:6 range, bits 5:0 Doppler bin; bit 13 reserved
   * - end of frame
     - ``01``
     - bits 3:0 frame number, whose bit 0 is the frame's buffer; bits 13:4 reserved
   * - configuration header
     - ``10``
     - bit 6 load tables, bit 5 notch (``pkd_eco1``), bit 4 chain head, bits 3:0 tile ID; bits 13:7 reserved, and
       bit 5 in release 1.5
   * - configuration payload
     - ``11``
     - bits 7:0 one table point, signed Q1.7; bits 13:8 reserved

A cell word asks for the peak test of one flagged cell of the map. A cell of range 0 or 63 (a halo row) is taken and
gives no entry. In ``pkd_eco1`` a cell of Doppler bin 0 is taken and gives no entry in the same way while the notch is
set, and its powers still serve in the windows of bins 63 and 1. The cells of a frame come in any order, and each cell
is sent once. The end-of-frame word follows the frame's last cell and carries the frame number, which counts frames
modulo 16. Its bit 0 must equal the buffer of the frame's cells.

Behind a cell that the gather cannot issue, the port takes two more words (its register and a skid entry) and then
holds ``coord_ready`` low. If the gather issues that cell in the cycle that ends at edge *i*, ``coord_ready`` is high
at edge *i* + 1.

Configuration
~~~~~~~~~~~~~

A header sets the tile ID, the chain-head flag and, in ``pkd_eco1``, the notch. With bit 6 set, the next 66 payload
words load the range table's points 0 to 32 and then the Doppler table's points 0 to 32. Payload words that no header
asks for are ignored. A packet that another kind of word cuts short leaves the points already written updated and the
others as they were. One header can set the notch and load the tables.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - register
     - after reset
     - use
   * - tile ID
     - 0
     - bits 47:44 of every entry that this copy makes
   * - chain head
     - 1
     - set on the first copy of the column, which takes no upstream list
   * - range table, points 0 to 32
     - 4·i − 64
     - correction of the range offset (identity after reset)
   * - Doppler table, points 0 to 32
     - 4·i − 64
     - correction of the Doppler offset (identity after reset)
   * - notch (``pkd_eco1``)
     - 0
     - while set, cells of Doppler bin 0 give no entry

A header waits at the coordinate port until no cell or end-of-frame word is left between the port and entry assembly,
so a configuration applies exactly to the cells after it. It does not wait for the result queue or the list. The
header is applied, and ``coord_ready`` is high again, at the latest of these edges over the words ahead of it: *t* + 14
for a word taken at edge *t* that gives an entry or is an end of frame (*t* + 15 on ``pkd_f140``), and *t* + 8 for a
cell that the peak test drops (a cell that is no peak, a halo cell or a notched cell). A new chain-head flag acts on
the list in the cycle after the header is applied.

The result queue holds 16 words, and the gather issues a cell only when a slot is free for it. So a header can still
wait for ever behind cells that the gather cannot issue: a copy wrongly configured as non-head fills both list banks,
then fills the queue with a third frame's results, and a correcting header sent after that frame's cells never applies.
The CFAR must send a correction before the cells of the second frame after the misconfigured one.

Meeting points
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - a configuration header and cells in flight
     - The header waits, with ``coord_ready`` low, until those cells have passed entry assembly. Cells before it use
       the old configuration, cells after it the new one. This holds for the notch too.
   * - the notch set, and an upstream entry of Doppler bin 0 or the end of frame 0
     - The notch drops local cells alone. The upstream entry is merged unchanged, and the end-of-frame word reaches the
       list like any other, although its bits 5:0 are clear.
   * - a chain-head flag set while a bank waits for upstream words
     - The bank drains at once.
   * - a chain-head flag cleared while a bank is complete or drains
     - The bank drains with what it holds.
   * - a chain-head flag cleared while an end-of-frame word is in the result queue
     - The order is free. The frame either drains with its local entries alone or waits for the upstream list,
       depending on whether its end-of-frame word reached the list before the flag changed.

Chain
-----

A chain word is {``data``\[47:0], ``last``, ``frame``\[3:0]}. The data is a detection entry:

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - field
     - bits
     - format
   * - tile ID
     - 47:44
     - the configured tile ID of the copy that found the peak
   * - range
     - 43:38
     - range bin, 1 to 62
   * - Doppler
     - 37:32
     - Doppler bin, 0 to 63
   * - range offset
     - 31:24
     - signed Q1.7 bins, after table correction
   * - Doppler offset
     - 23:16
     - signed Q1.7 bins, after table correction
   * - power
     - 15:0
     - unsigned Q8.8, at least one LSB

An all-zero word marks an empty slot. A drained list is exactly K words (K is the parameter ``LIST_DEPTH``), strongest
first, empty slots last, with ``last`` set on the K-th word. Every word carries the frame number of the list.

List banks
~~~~~~~~~~

There are two list banks, one for each buffer bit. A bank *fills* with the local entries of its buffer's frame. The
frame's end-of-frame word closes the local part and gives the bank its frame number. The bank then *waits* for the
upstream list of the same frame number, unless the copy is the chain head. Once the upstream part is complete, the bank
*drains* its K words downstream, one a cycle while ``chain_out_ready`` is high, and clears. Drains go out one at a time
in the order the banks become complete, and when both become complete in one cycle, the older frame goes first. With
``chain_out_ready`` high, a complete list follows the one before it with no idle cycle. A bank takes the next frame's
entries from the cycle after its K-th word enters the two-word chain-out slice.

A local entry or end-of-frame word for a bank that waits or drains stays in the result queue, and the words behind it
wait too.

Upstream words
~~~~~~~~~~~~~~

The chain head takes every upstream word and discards it. Any other copy judges an upstream word of frame number N as
follows. A frame number M is *older* than N when (N − M) mod 16 is 1 to 7. L is the frame number of the latest local
end-of-frame word that has closed its list bank since reset.

1. Every waiting bank whose frame number is older than N has lost the end of its upstream list. Its upstream part is
   closed, and it drains.
2. If a bank waits for frame N, the word is taken and inserted, unless it is zero. With ``last`` set it completes the
   bank's upstream part.
3. Otherwise, if L exists and N is L or older than L, the word belongs to a frame that has already drained or was lost
   in a reset. It is taken and discarded.
4. Otherwise the word is newer than every local frame, and it waits in the chain-in port's two-word register slice.
   ``chain_in_ready`` is low while two words wait there.

Rule 4 makes a copy wait for its own end of frame before it merges the list from above, and rules 1 and 3 keep the
frames of a column matched after a reset of any copy.

Meeting points
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - a local entry and an upstream word in one cycle
     - One insertion a cycle. The local entry goes first, and the upstream word waits in the chain-in port's two-word
       register slice, with ``chain_in_ready`` low while two words wait there.
   * - two entries with equal power
     - They are ordered by lower tile ID, then lower range, then lower Doppler bin, whatever their arrival order.
   * - two entries with equal keys (a tile ID configured twice)
     - The one inserted first stays ahead.
   * - a drain and the next frame's entries
     - The next frame fills the other bank. Entries of the frame after it wait in the result queue until the drained
       bank has cleared.
   * - an upstream list cut short and the next list
     - The first word of the next list closes the cut list (rule 1), which then drains with what it has.

Measured figures
----------------

The testbench measures three figures on the sustained workload.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - figure
     - bound
     - definition
   * - ``idle_cells_per_cycle``
     - at least 1.0
     - the cells of one frame, sent back to back with the writer idle, divided by the cycles from the edge that takes
       the first to the edge that takes the last, plus one
   * - ``loaded_cells_per_cycle``
     - at least 0.5
     - the same, while the next frame is written at one map word every two cycles
   * - ``latency_cycles``
     - at most 18
     - for a frame of one peak cell followed at once by its end-of-frame word, on a chain-head copy with the writer
       idle and ``chain_out_ready`` high: the edge at which ``chain_out_valid`` first rises, less the edge at which the
       cell word was taken, less 2

The 2 in the last line is fixed by the list: the end-of-frame word reaches the list one cycle behind the cell, and the
first word of the drain is registered in the chain-out slice at the next edge. So ``latency_cycles`` is the number of
cycles from the coordinate port register to the entry held in the list.

Latency and cycle timing by level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 20 25 30

   * - level
     - clock in ``func``
     - ``latency_cycles``
     - cycles to the entry in its list bank
   * - release 1.5
     - 120 MHz
     - 14
     - 14
   * - ``pkd_eco1``
     - 120 MHz
     - 14
     - 14
   * - ``pkd_f140``
     - 140 MHz
     - 15
     - 16

``pkd_f140`` has one more interpolator stage and registers each insertion one cycle before it reaches its list bank.
The end-of-frame word closes the bank in the cycle in which the frame's last entry lands, so ``latency_cycles`` counts
the interpolator's cycle but not the insertion register's. The 18-cycle limit applies to the count to the bank.

With the notch clear, ``pkd_eco1`` has the cycle behaviour of release 1.5 at every port (see Revisions). ``pkd_f140``
gives the same lists as ``pkd_eco1`` and differs from it at two points.

* Every local entry leaves the interpolator one cycle later. A configuration header waits for the entries ahead of it,
  so ``coord_ready`` rises one edge later after a header, and a frame on the chain head starts to drain one edge
  later. Where an upstream word waits behind local entries, ``chain_in_ready`` follows one edge later.
* When a non-zero upstream word with ``last`` set completes a bank's upstream part, ``chain_out_valid`` rises for that
  list one edge later, because the word must land in the bank before the drain starts. A list completed in any other
  way (a zero last word, the first word of the next list, a local end of frame on the chain head, or the chain-head
  flag) is not delayed by this. The delayed bank also clears one cycle later, so a list that waits behind it drains
  one cycle later, and ``coord_ready`` or ``chain_in_ready`` can follow one edge later where they wait on it.

The handshake rules, the upstream rules, the meeting points and the reset timing are the same on all three levels.
