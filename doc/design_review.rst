Bharani-PKD design review
=========================

The plan was read against the requirements from three sides: ordinary operation, limits and mode changes, and the
budgets. Each fault below was shown with a concrete case. The table keeps the failing
case, its severity, the fix that the specification now carries, and the test or run that covers it. R15 to R17 come from
a second reading of the plan, which changed the chain's frame field, the reset of the handshake outputs and the tie rule
at the Doppler wrap. R18 to R23 come from reading the first passing sign-off runs of both levels, where a figure passed
only because the ECO round patched it or because the interface left a cycle open. R24 comes from the test top's
first run on the views of that closure. E1 to E6 come from the review of the plan of the metal revision ``pkd_eco1``
(the static-target notch), and E7 to E10 from a second reading, by a reviewer with no part in the change, of the RTL
patch ``eco/notch.patch``, the ECO plan and the first ECO script on the routed database. G1 to G3 come from the
review of the plan of the 140 MHz grade ``pkd_f140``, and F1 and F2 from a reading of the grade's RTL patches
``f140/rtl.patch`` and ``f140/interp.patch`` by a reviewer with no part in them, who compared the grade's ports edge
by edge with ``pkd_eco1`` under reset in mid-traffic, long back-pressure on the chain, frame switches and stress cases
of its own. The chain-out slice's change and the compare per bank came after that reading, and F3 to F5 come from a
second reviewer's reading of those two changes, with an unbounded proof of the chain-out slice against release 1.3's,
a bounded check of the list at four entries and 224 simulations compared port by port (scratch work, not kept here).
W1 is a fault of release 1.3 found with two warm-reset sequences on every level, and W2 to W4 come from a reading of
its mend (the cold and warm reset, release 1.5) by a reviewer with no part in it, who ran directed simulations of
reset lengths 1 to 9 with ends of frame around edge *a* in both modes (scratch work, not kept here). A1 is a fault of
release 1.5's layout, found on the GDS of ``pkd_eco1`` and ``pkd_f140`` with a stricter form of the kit's antenna
deck.

Bench runs are named by their ``+test`` value in ``designs/pkd.json``, or in ``designs/pkd_eco1.json`` and
``designs/pkd_f140.json`` for the revision and the grade.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The last cells of frame N keep banks 6 and 7 busy, so range 63 writes of frame N+1 are still buffered when the
       next frame's first cell reads them and gets old data. A lock that starts at the first cell lets frame N+2
       overwrite a buffer whose first flag comes late.
     - high
     - In each bank a read of buffer B waits while the write buffer holds a write into B. A buffer is in use from its
       first write until its end-of-frame word has passed the gather, and a switch into a buffer in use waits.
     - bench ``frame_switch``
   * - R2
     - Upstream-first insertion holds a local peak behind a 32-word drain, so it is inserted at cycle 46.
     - high
     - Local entries go first, and upstream words wait with ``chain_in_ready`` low.
     - bench ``workload`` (latency), ``upstream`` (drains during a local burst)
   * - R3
     - With one list, frame N+1's peaks wait about 140 cycles for the column's drains, and the coordinate port stalls.
     - high
     - Two K-entry list banks selected by the buffer bit share the single insertion.
     - bench ``upstream`` (lists delayed by three copies' drains)
   * - R4
     - Equal powers kept in arrival order make the last copy's list depend on timing.
     - medium
     - A 32-bit key orders equal powers by tile ID, range and Doppler bin.
     - bench ``equal_keys``, model test
   * - R5
     - A flat triple at bins 63, 0 and 1 gives D = 0 and a division 0/0.
     - medium
     - Superseded by R17: raster order is the map's, and d = 0 when D = 0.
     - bench ``doppler_wrap``, model test
   * - R6
     - At d = +64 the table reads a 34th point, which is unknown in four-state simulation.
     - low
     - At segment 32 the result is point 32.
     - bench ``table_limits``, model test
   * - R7
     - The power term was scaled by 4 instead of 512 for d held in Q1.7.
     - low
     - The specification gives the term and its rounding, with a worked case.
     - model test (a = 100, b = 200, c = 150)
   * - R8
     - A copy reset in mid-drain slips the column by a frame, because the lower copy merges the next list into the old one.
     - high
     - Chain words carry the frame number, and a word of a newer frame closes a waiting bank's upstream part.
     - bench ``chain_cut``
   * - R9
     - A head copy configured as non-head waits forever for upstream words, and the correcting packet waits forever for
       an empty pipeline.
     - medium
     - A packet waits only for the stages up to entry assembly, and the head flag acts at once. The fix holds while
       fewer than 16 results of a third frame are queued; a correction sent later still waits for ever, and the
       interface document states that limit for the CFAR.
     - bench ``config``
   * - R10
     - Scan stitching by location ends a chain on the reset synchronizer, which fails the crossings check.
     - medium
     - No chain ends on a synchronizer register.
     - ``make check_floorplan`` in CI (scan chain ends), crossings check at sign-off (not yet run)
   * - R11
     - An asynchronous reset of one copy drops its ``chain_in_ready`` inside the upper copy's setup window.
     - medium
     - The reset is asserted and released through the synchronizer on clock edges, bypassed in ``test_mode``.
     - bench ``reset`` (ports at each edge of the reset, an access in the first cycle after it)
   * - R12
     - At 52% of the synthesized area the die is narrower than a row of four SRAMs with the gap and halos.
     - high
     - The outline is sized on the area at the start of placement with scan flops and both list banks, and the row is
       checked at the chosen K.
     - ``make check_floorplan`` in CI (utilization, keep-outs, orientation, row width)
   * - R13
     - SRAM input hold binds at the slow corner (0.87 to 0.91 ns), so a path repaired at the fast corner fails at slow.
     - medium
     - SRAM input hold is budgeted at the slow corner, and hold is repaired with both corners loaded.
     - whole sign-off run of the routed ``pkd``: hold +0.093 ns at slow and +0.033 ns at fast in ``func``
   * - R14
     - Horizontal Metal5 straps run parallel to the horizontal Metal1 rails in the band and reach few of them.
     - low
     - TopMetal1 straps join the rails through via stacks in the band. Metal5 is used over the SRAMs.
     - ``check_power_grid`` in the flow's grid and placement stages, ``make check_floorplan``
   * - R15
     - The lower copy is reset after its local end of frame n and 10 of 32 upstream words. The other 22 words fill the
       empty bank 0, the next even frame drains them with its own entries, and every later even frame stays one list
       behind, because a single buffer bit cannot tell frame n from frame n+2.
     - high
     - The end-of-frame word and the chain carry a 4-bit frame number. A bank takes upstream words only for its own
       frame number after its local end of frame, and words of a frame that has drained or was lost are discarded.
     - bench ``reset_lower``, model test
   * - R16
     - The asynchronous clear of the ``chain_in_ready`` register follows the reset tree, so the port can change between
       edges and the copy above sees a split handshake. Static timing does not time the clear-to-output arc.
     - medium
     - The four handshake outputs are cleared through their data inputs from the synchronized reset, without an
       asynchronous reset, and the rest of the block is reset one stage later.
     - bench ``reset`` (ports low from edge a + 2), ``make check_port_resets`` in CI
   * - R17
     - A row that holds 0xFFFF in all 64 Doppler bins gives no peak, because the window's order makes bin 63 earlier than
       bin 0, so every cell has an equal earlier neighbour.
     - medium
     - Raster order is the map's: bin 63 is later than bin 0 in the same row, so bin 0 passes. d = 0 when D = 0.
     - bench ``doppler_wrap``, model test
   * - R18
     - Each bank's read register drifts toward the crossbar, up to 277 um from its SRAM's ``A_DOUT`` pin, so eight
       SRAM outputs reach 85% or more of their 64 fF limit and the read path depends on an ECO buffer.
     - medium
     - Before global placement each read register is fixed in the first two rows beyond the halo, centred under its
       ``A_DOUT`` pin, found by query on the bank's SRAM and the register on each output net.
     - ``runs/closure.rst``, SRAM outputs: 30 um and at most 11 fF a pin, and the ECO round buffers none
   * - R19
     - The list insertion loop closes only by ECO. The tree builder moves each entry's clock gate toward the
       centroid of its 49 registers, which span the die's width, up to 250 um from the ``sg13g2_o21ai_1`` that drives
       its enable.
     - medium
     - The clock tree stage puts every enable driver beside its gate, so the buffers of the insertion broadcast
       take the wire. Global route repairs setup with 0.15 ns of margin for the slow corner's extra capacitance.
     - ``runs/closure.rst``, list insertion loop
   * - R20
     - The hop edge at the receiving copy spreads from 0.45 to 0.82 ns at slow, because the chain output buffers lie
       9 to 294 um from their pins, so one transition a corner in the views cannot fit every hop.
     - medium
     - Every chain output is driven by an ``sg13g2_buf_4`` and every chain input is taken by an ``sg13g2_buf_2`` with
       a diode, fixed in four rows below the pins at one pin pitch apart.
     - ``runs/closure.rst``, chain hops, and ``make pair_models``
   * - R21
     - The abstract carries no antenna figures, and the macro leaves the protection of its inputs to the chip, which
       cannot see the gate area inside.
     - medium
     - Every input pin has an ``sg13g2_antennanp`` beside its first gate, and the abstract gives each signal pin its
       gate, diffusion and metal area.
     - ``make check_lef_antenna`` and its fault, ``runs/closure.rst``
   * - R22
     - The static drop is recorded only as a pass, so the chip cannot budget its own drop at the feed points.
     - low
     - The run record, the README and the integration notes give the worst drop of each rail at the chip's 114 VDD
       and 94 VSS feed points, from sign-off's report.
     - ``runs/closure.rst``, static drop
   * - R23
     - A mutant that inverts a bank-full term of ``map_ready`` survives, because the interface does not say in which
       cycles the port is ready.
     - low
     - The interface gives ``map_ready`` cycle by cycle (Map ready), the model predicts it, and the bench checks it at
       every edge.
     - bench ``frame_switch``, model test, sign-off ``mutants`` (29 of 30)
   * - R24
     - Scan chain 1 ends on ``u_map_writer.port_data[15]``, whose Q is the map data broadcast. Its ``scan_out``
       buffer is one load of that net, so repair_design puts it behind two ``sg13g2_buf_1`` at 1.2 to 1.4 ns of
       slew, and the test top's ``func`` budget on ``u_upper``'s ``scan_out[1]`` is missed by 0.233 ns.
     - medium
     - Stitching ends no chain on a flop whose Q drives more than four loads: the last flop of the chain's order that
       drives four or fewer moves to its end, as a synchronizer flop does under R10.
     - ``runs/scan_tail.rst``, the test top's output budgets
   * - E1
     - A thirteenth bench run for the notch fails sign-off's ``design`` check, which allows twelve, so gatesim,
       coverage and mutants never run on the revision.
     - high
     - The revision keeps twelve runs. The ``notch`` run takes ``doppler_wrap``'s place and opens with that case's
       whole sequence, notch clear, which the model writes and the bench checks as the locked run does.
     - ``design`` and ``bench`` of ``pkd_eco1`` (twelve runs, 0.57 s in all), ``runs/release_1.4.rst``
   * - E2
     - The tree's leaves hold up to eight sinks, and sign-off holds every net, clocks included, to a fanout of 8, so
       a notch register joined to a full leaf, reset, scan enable or header-apply branch fails ``electrical``.
     - high
     - The register joins a free-running leaf with seven sinks or fewer and takes its enable through its cluster's
       mux. ``eco/notch.tcl`` stops on a joined net with more than seven loads.
     - ``electrical`` of ``pkd_eco1``, loads before and after in ``runs/release_1.4.rst``
   * - E3
     - One chain grows by the notch register, so a release 1.3 shift pattern leaves that chain's ``scan_out`` one
       edge late, and "exactly as release 1.3" cannot hold in shift.
     - medium
     - The claim is limited to ``func`` with the notch clear. The integration notes give each revision's chain lengths
       and say that the revision needs its own patterns.
     - ``make REVISION=eco1 scan_shift`` (chain 2 at 879 flops)
   * - E4
     - A case file kept only in a patched copy cannot be opened, because the locked bench opens its case from
       ``tests/cases/`` at the project's root.
     - medium
     - ``notch.case`` is committed in ``tests/cases/``, where release 1.3 never reads it, and only the RTL goes through
       ``eco/``.
     - bench ``notch`` on RTL and gates (``bench`` and ``gatesim`` of ``pkd_eco1``)
   * - E5
     - Widening the frozen layers for a long notch net would relax the revision's target, and Metal3, the only
       horizontal signal layer below Metal5, is about 58% used.
     - medium
     - The drop point and the clusters are chosen from the layout to keep the new nets short, and no net may change on
       Via4 or above. A net that three attempts cannot route there would go to the pending list with the layers kept.
     - ``frozen`` of ``pkd_eco1`` with Via4, Metal5, TopVia1 and TopMetal1 in its layers
   * - E6
     - The test top's builds on the two revisions' views would overwrite each other, since its database paths are
       fixed and its stage keys hash pkd's views.
     - low
     - The test top on the revision is a level of its own, ``pkd_pair_eco1``, built in ``build/pkd_pair_eco1``.
     - both test tops signed off in one ``make signoff``
   * - E7
     - Two nets of the first ECO plan run on Metal5: the bin-0 test's output (about 300 um) and the peak test's fail
       net behind its buffer (about 500 um). Routing them again on Metal1 to Metal4 deletes Via4 and Metal5 shapes.
     - high
     - The drop gate goes in ahead of the fail net's buffer, on the short Metal3 net from the gate that makes the
       fail, so the Metal5 trunk stays. A net that only gains a pin keeps its wires, and one that reaches Metal5 gets a
       branch on Metal2 to Metal4 to its nearest lower segment.
     - ``frozen`` of ``pkd_eco1``, ``build/pkd_eco1/eco_nets.rpt``
   * - E8
     - Every spare cell is dont-touch, so the first ECO script could join none of their pins (ODB-0369).
     - high
     - The change clears dont-touch on the spares that it joins and sets it again afterwards.
     - ``make eco1_final``
   * - E9
     - The first ECO script read wire shapes through a method that this OpenROAD does not offer in Tcl, so every layer
       test of a joined net failed on a routed database.
     - high
     - The wires are read in the Python session of ``eco/route.py`` and ``eco/nets.py``, which walk them by path.
     - ``make eco1_final``
   * - E10
     - The interface named header bit 5 reserved and gave no notch register, so the ``notch`` run had no specification
       to be checked against, and no document gave the revision's chain lengths.
     - medium
     - *Bharani-PKD interface* gives each revision's meaning of bit 5 (Revisions), the notch register and its reset,
       and the integration notes give each revision's chain lengths.
     - bench ``notch``, ``doc/integration.rst`` (ECOs)
   * - G1
     - The grade's plan took release 1.3's function. A chip that sets header bit 5 for the notch and moves to the
       faster grade gets its zero-velocity peaks back, and they push moving targets out of the 24 entries. The names
       table gave K's default of 32 without saying that every release uses 24.
     - high
     - The grade has ``pkd_eco1``'s function: ``eco/notch.patch`` goes on the copy before the grade's own patches, and
       K is 24. The interface gives each level's function by configuration bit and its latency.
     - bench ``notch`` among the twelve runs of ``make f140_function``
   * - G2
     - Sign-off puts the eight SRAMs at 0.365 mW on the workload, while the workload's 8,192 writes and 2,826 reads at
       the typical Liberty's energies come to 3.20 mW. A goal scaled from sign-off's 12.71 mW would be met by a figure
       about 3 mW short, and release 1.3's counted 15.61 mW misses its own goal of 14.5 mW.
     - medium
     - The accesses are counted by kind on a simulation of each routed netlist and priced with the typical Liberty.
       Every power figure of releases 1.3 and 1.4 is given both ways, the power goals stand as ``tool:`` rows in
       ``signoff/pending``, and the grade's goal is its energy per cycle at most 10% above release 1.3's on each
       figure. The static drop is scaled to the counted current.
     - ``make sram_energy``, ``make sram_energy_fault``, ``runs/sram_energy.rst``
   * - G3
     - 7.142 ns less 0.25 ns of uncertainty and 0.31 ns of the scan flop's setup leaves 6.58 ns, and a 6.6 ns access
       with the 5% derate is 6.93 ns, so the plan's stated lead of 0.3 ns on the SRAM clock did not close the read.
       The placed trial missed it by 0.166 ns with an ideal clock.
     - medium
     - The read is budgeted term by term (6.46 ns of access at 0.19 ns of clock transition and 10 fF, 6.78 ns
       derated). ``A_DOUT`` drives one register at the pins, the read registers are clocked late, and each SRAM
       clock pin arrives at least 0.3 ns before its read registers with the derates in, at most 0.19 ns of transition.
     - ``runs/f140_trial.rst``, ``make REVISION=f140 check_clock_tree`` (``sram/bankN``), sign-off's setup at slow
   * - F1
     - The interface gave the grade a ``latency_cycles`` of 14 and one port-level difference from ``pkd_eco1``, the
       drain after a list completed by a non-zero last upstream word. The interpolator's new stage delays every local
       entry by one cycle: in run ``table_limits`` ``coord_ready`` rises at edge 247 on the grade against 246 on
       ``pkd_eco1``, with no upstream traffic at all.
     - medium
     - *Bharani-PKD interface* gives the grade's 15 cycles of ``latency_cycles`` and 16 to the bank, and both
       differences with their effect on ``coord_ready``, ``chain_in_ready`` and the head copy's drain.
     - ``bench_latency_cycles`` of ``make f140_function``, the reviewer's port traces of the twelve runs
   * - F2
     - The grade's notes gave its latency as 14 in one table and 15 further on, and described ``f140/rtl.patch`` as the
       whole difference in two files, while ``f140/interp.patch`` changes three more.
     - low
     - One latency table for the finished grade, and each patch described with the files it changes.
     - ``make f140_function``
   * - F3
     - The chain-out change took ``chain_out_ready`` off the spare entry's 48 data enables, but no timing run of that
       RTL was there to show it, and the trial's named endpoint ``spare_frame[0]`` still loads on ``take`` while the
       port is held. ``chain_out_ready`` still reaches 60 flops, 53 of them the port registers that a held output
       needs.
     - medium
     - The grade's placement and global route time the change: the chain-out group meets by 0.017 ns placed and by
       0.011 ns at global route, its worst path now ending at a port register. Loading ``spare_last`` and
       ``spare_frame`` while the spare is empty too, which the second reviewer proved equal at the ports, is kept in
       reserve.
     - ``runs/f140_flow.rst``, sign-off's setup at slow
   * - F4
     - With ``scan_en`` high in an RTL simulation every entry's gate is open, and the banks now load their own
       compare's result where they loaded the other bank's, so the RTL of the grade and of ``pkd_eco1`` hold different
       values after two such cycles.
     - low
     - None needed: in shift the flops take ``scan_in``, and capture runs with ``scan_en`` low, where both agree. No
       bench of the project drives ``scan_en`` high in RTL.
     - ``make REVISION=f140 scan_shift`` on the netlist
   * - F5
     - The spare entry's data now follows ``dn_data`` in every cycle the spare is empty, which adds data toggles to
       48 flops while a bank drains.
     - low
     - Kept, since ``dn_data`` changes only during a drain and at bank 0's head. Loading on ``take`` alone would give
       the same ports. The grade's sign-off power includes the toggles.
     - ``power`` of ``pkd_f140``
   * - W1
     - A chain-head copy has frame 0 in buffer 0 and frame 1 in buffer 1, frame 2's first word waits for buffer 0, and
       the block alone is reset for four edges after 200 of frame 0's cells. The reset cleared the locks, so frame
       3's first word went into buffer 1 while frame 1 was read, and frame 1's late end of frame then cleared frame
       3's lock. With the CFAR slower than the map writes, lists 1, 3 and 5 differ from their tiles in 21, 23 and 17
       of 24 words.
     - high
     - ``rst_n`` low for eight edges or more is a cold reset, which clears the lock record. A shorter, warm reset keeps
       it and ends only the lock of a buffer whose end-of-frame word it loses. The interface gives the rule (Reset,
       Buffer locking) and the integration notes the reset lengths.
     - ``make reset_locks`` (``reset_locks``, ``reset_locks_fast``, ``reset_locks_lost`` at each level),
       ``make reset_lock_mutants``, model test
   * - W2
     - In the mend's first form the warm reset acted from the core's reset. With ``test_mode`` high an end-of-frame
       word taken at edge *a* is lost, but it never reached the pending record, and buffer 0 stayed locked for good.
     - medium
     - The warm reset acts from ``port_clear``, and it also ends the lock of a word taken at that edge (edge *a* + 2 in
       ``func``, *a* with ``test_mode`` high).
     - ``reset_locks_lost`` (ends of frame taken at *a* + 2 and, in test mode, at *a*), mutant ``last_edge_missed``
   * - W3
     - Shift and capture leave scan data in the lock record, which a warm reset keeps, so the map port can wait for
       ever after test.
     - low
     - The interface and the integration notes ask for a cold reset after scan test.
     - none (a specification rule)
   * - W4
     - An asynchronous ``rst_n`` low across seven clock periods can be sampled low at eight edges and become a cold
       reset, which brings back W1. The integration notes gave the benches' reset lengths as four to six edges,
       while ``reset_locks_lost`` uses seven and eight.
     - low
     - The integration notes ask for at least nine periods at power-up and at most six for a reset of one copy, and
       give the lengths that the benches use.
     - none (a specification rule)
   * - A1
     - On the GDS of release 1.5 (commit fa593aa), nets into SRAM address pins are over the kit's antenna ratio of
       200 once the metal inside the SRAM counts and a diode counts only from the metal that joins it: on
       ``pkd_eco1`` bank 1's ``A_ADDR[6]`` at 249 on Metal3 (247.7 by ``make check_antenna_gds`` on a rebuild of
       fa593aa), on ``pkd_f140`` six address pins of banks 2, 6 and 7 at 223 to 251. ``check_antennas`` and
       sign-off pass them, since the SRAM's abstract gives only part of its own wire, and so does the kit's deck,
       which counts a diode that only a higher metal joins.
     - high
     - A diode at every SRAM input, beside every gate that an SRAM output drives and at each SRAM clock pin, placed
       next to the pin so that the router joins it on Metal2. ``make check_antenna_gds`` runs the kit's deck on each
       level's GDS with a diode counted only from the metal that joins it.
     - ``make check_antenna_gds`` at ``pkd``, ``pkd_eco1`` and ``pkd_f140``, ``make check_antenna_gds_fault``
