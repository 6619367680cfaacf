Scan chain tails and the test top's output budget
=================================================

The closure's sign-off run (``runs/closure.rst``) signed ``pkd`` off, but the test top gave ``SIGNOFF OPEN``: ``u_upper``'s
``scan_out[1]`` missed the test top's ``func`` output budget at slow by 0.233 ns, and ``u_lower``'s (the test top's
``scan_out[9]``) by 0.232 ns. This record gives the cause, the fix in the scan stitching (review R24) and the run of
both levels that followed it.

Cause
-----

Scan chains are stitched after global placement (``flow/scan.tcl``), and ``scan_out[i]`` is taken by a
``sg13g2_buf_2`` from the Q net of the chain's last flop. Once the SRAM read registers were fixed under their pins
(R18), chains 0, 1 and 2 ended on map port registers: ``u_map_writer.port_data[30]``, ``[15]`` and ``[0]``. The Q of
a port register is the map data broadcast to the eight banks, so the ``scan_out`` buffer is one load of a long,
heavily loaded net, and repair_design put it behind two ``sg13g2_buf_1`` of that net's buffer tree at 1.2 to 1.4 ns
of slew. In the closure's views, clock to ``scan_out[1]`` was 5.42 ns at slow. ``pkd``'s own run meets its 50% budget
on the port by 0.25 ns, but the test top counts its test outputs from a register clock 0.34 ns earlier than ``pkd``'s
reference register, and the port then misses.

Fix
---

Commit fe2b50c: the stitch ends no chain on a flop whose Q drives more than four loads, counted through buffers
before the chain joins the ``SCD`` pins (``scan_tail_fanout`` in ``flow/settings.tcl``). The last flop of the chain's
order that drives four loads or fewer, and is not a reset synchronizer flop (R10), moves to the chain's end. The
stitch report of the run below:

.. code-block:: text

   scan chain 0: 877 flops, u_bank0.read_data\[0\]$_DFF_P_ ... u_map_writer.gen_bank\[0\].u_write_buffer.gen_entry\[3\].data\[5\]$_DFF_P_ (1 loads besides scan_out)
   scan chain 1: 878 flops, u_map_writer.port_data\[25\]$_DFFE_PP_ ... u_coord_ingress.gen_point\[8\].range_point\[5\]$_DFF_PN1_ (1 loads besides scan_out)
   scan chain 2: 878 flops, u_map_writer.port_data\[12\]$_DFFE_PP_ ... u_coord_ingress.gen_point\[8\].doppler_point\[2\]$_DFF_PN0_ (1 loads besides scan_out)
   scan chain 3: 878 flops, u_coord_ingress.gen_point\[2\].doppler_point\[1\]$_DFF_PN0_ ... u_coord_ingress.skid_data\[3\]$_DFFE_PP_ (2 loads besides scan_out)
   scan chain 4: 877 flops, u_coord_ingress.skid_data\[9\]$_DFFE_PP_ ... u_list.g_bank\[0\].u_bank.g_entry\[16\].value\[22\]$_DFF_PN0_ (1 loads besides scan_out)
   scan chain 5: 878 flops, u_reset_sync.stage1$_DFF_P_ ... u_list.g_bank\[1\].u_bank.g_entry\[11\].value\[17\]$_DFF_PN0_ (1 loads besides scan_out)
   scan chain 6: 878 flops, u_list.g_bank\[1\].u_bank.g_entry\[9\].value\[22\]$_DFF_PN0_ ... u_map_writer.gen_bank\[4\].u_write_buffer.gen_entry\[3\].data\[5\]$_DFF_P_ (1 loads besides scan_out)
   scan chain 7: 878 flops, u_map_writer.gen_bank\[4\].u_write_buffer.gen_entry\[3\].data\[0\]$_DFF_P_ ... u_bank4.read_data\[0\]$_DFF_P_ (2 loads besides scan_out)

Chains 3 to 7 end where they ended before. After global placement the tails of chains 1 and 2 lie 44 and 38 um from
the west edge, at y = 800 and 712 um, 398 and 324 um above their ``scan_out`` pins, and the ``scan_out`` buffer at
each tail drives only the wire to its pin.
``make scan_shift`` shifts every chain of the new placement (``SCAN PASS 8 chains, 1820 cycles``), and
``make check_floorplan`` reports each chain's tail and that it reaches its ``scan_out``.

Run
---

``make final`` on commit fe2b50c from an empty ``build/`` at eight threads, then ``make views_commit`` (commit b3a6905),
then ``make signoff RECORD=1`` on b3a6905, which rebuilt none of the flow's stages. In that run the test top failed
one item: ``slack`` reported ``nothing fails under the pending row pkd_pair:slack:output_setup/func/slow_1p08V_125C:
remove the row``. The row was removed (commit a29fede) and ``make pair_signoff RECORD=1`` ran again on the same
build. The rest of ``make signoff`` passed in that run: ``check_floorplan``, ``check_clock_tree``,
``check_port_resets``, ``scan_shift``, ``four_state``, ``views``, ``check_lef_antenna``, ``pair_flat`` and
``pair_models``.

.. list-table:: the flow's own figures, slow corner, ``func``
   :header-rows: 1

   * - stage
     - closure run (flow 59cebdc)
     - this run (flow fe2b50c)
   * - global route, after its repair
     - -0.015 ns
     - -0.084 ns
   * - routed, before the ECO rounds
     - -0.180 ns (list insertion loop)
     - -0.188 ns (``u_interp.doppler_position_11[4]`` to ``u_interp.entry_data[23]``); list insertion loop -0.15 ns
       (``u_list.g_bank[1].u_bank.g_entry[12].u_gate.u_icg/GATE``)
   * - after the first ECO round
     - +0.131 ns
     - +0.008 ns
   * - after the second ECO round
     - +0.167 ns
     - +0.146 ns

The ECO rounds' SRAM output, enable and buffer-upsizing mends found nothing in either round (``ECO: 0 SRAM outputs
buffered``, ``ECO: 0 clock-gate enables buffered``). Their timing repair made 53 changes between the routed database
and the second round's (``scripts/eco_changes.py``): 13 ``sg13g2_buf_1``, one ``sg13g2_buf_8`` and nine
``sg13g2_dlygate4sd3_1`` added, three ``sg13g2_antennanp`` added by the antenna repair, and 27 cells resized up, two
of them flops (``sg13g2_sdfrbpq_1`` to ``_2``).

Sign-off, ``pkd``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 75 s
   PASS  ir           2 of 2 items passed, 310 s
   PASS  lvs          10 of 10 items passed, 377 s
   PASS  drc          3 of 3 items passed, 1506 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... die_area_um2=2.1417e+06 ... cell_area_um2=8.6521e+05 ... power_mw=14.836 period_ns=8.333 setup_slack_ns=0.14594 hold_slack_ns=0.02622
   SIGNOFF PASS pkd: 30 passed; not applicable: frozen, levels, faults, record

Sign-off, ``pkd_pair``, second run:

.. code-block:: text

   PASS  slack        24 of 24 items passed, 105 s
   PASS  ir           2 of 2 items passed, 160 s
   PASS  drc          3 of 3 items passed, 228 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=29.967 period_ns=8.333 setup_slack_ns=0.3836 hold_slack_ns=0.087068 timed_endpoints=650
   SIGNOFF PASS pkd_pair: 29 passed; not applicable: frozen, rebuilt, goals, faults, record

.. list-table:: worst paths of ``pkd`` by mode and corner (sign-off's reports)
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - setup path
     - hold (ns)
     - hold path
   * - ``func``
     - slow
     - +0.146
     - ``u_interp.doppler_position_11[3]`` to ``u_interp.entry_data[23]``
     - +0.137
     - ``u_gather.gen_bank[4].data[4]`` to ``u_bank4.u_sram.u_macro``
   * - ``func``
     - typical
     - +1.212
     - ``chain_in_valid`` to ``u_chain_in.spare_data[41]``
     - +0.088
     - ``scan_in[5]`` to ``u_reset_sync.stage1``
   * - ``func``
     - fast
     - +1.728
     - ``chain_in_valid`` to ``u_chain_in.spare_data[33]``
     - +0.026
     - ``scan_in[5]`` to ``u_reset_sync.stage1``
   * - ``shift``
     - slow
     - +4.252
     - ``rst_n`` to ``u_coord_ingress.gen_point[31].u_doppler_gate.u_icg``
     - +0.156
     - ``scan_in[5]`` to ``u_reset_sync.stage1``
   * - ``shift``
     - typical
     - +6.433
     - as at slow
     - +0.088
     - as at slow
   * - ``shift``
     - fast
     - +7.691
     - as at slow
     - +0.026
     - as at slow

.. list-table:: the test top, before and after
   :header-rows: 1

   * - figure
     - closure run
     - this run
   * - ``u_upper``'s ``scan_out[1]``, ``func`` output setup at slow
     - -0.233 ns
     - +2.744 ns
   * - ``u_lower``'s ``scan_out[1]`` (the test top's ``scan_out[9]``)
     - -0.232 ns
     - +2.745 ns
   * - clock to ``scan_out[1]`` in ``pkd_slow.lib``
     - 5.42 ns
     - 2.09 to 3.41 ns over the table's load and slew
   * - worst output setup, ``func``, slow
     - -0.233 ns (``scan_out[1]``)
     - +1.194 ns (``u_lower``'s ``chain_out_valid``)
   * - worst setup and hold of the test top
     - -0.233 ns, +0.084 ns
     - +0.384 ns (``chain_in_data[35]`` into ``u_upper``, slow), +0.087 ns (``scan_in[13]`` into ``u_lower``, fast)
   * - static drop at the test top's feed points
     - VDD 0.628 mV, VSS 0.707 mV
     - VDD 0.628 mV (0.052%), VSS 0.707 mV (0.059%)
   * - model check, worst difference at slow, typical, fast
     - +0.91%, -0.71%, +0.89%
     - +0.95%, -0.71%, +0.93%
   * - hop edges at slow, rise
     - 0.247 to 0.311 ns
     - 0.246 to 0.311 ns

``pkd``'s static drop is VDD 1.12 mV (0.093%) and VSS 0.707 mV (0.059%) at the chip's 114 VDD and 94 VSS feed
points, and its power on the workload 14.84 mW at typical, 7.43 mW of it in the clock.

.. image:: pkd_routed.png

What next
---------

- The list insertion loop still misses setup before the ECO rounds, now by 0.15 ns, and the interpolator's
  ``entry_data[23]`` path by 0.188 ns; the rounds' timing repair closes both. The next well-founded change for the
  loop is a registered bank select in the list (an RTL change, which needs this report as its reason).
- Global route came out 69 ps worse than in the closure run. The stitch moved two flops to chain ends, and global
  route and its repair do not repeat exactly at eight threads, so the share of each in that difference is not known.
