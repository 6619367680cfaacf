Sign-off of the 140 MHz grade
=============================

``pkd_f140`` was routed, given its views and signed off with its test top ``pkd_pair_f140`` in the working build of
24 December, from the flow of commit e2f357f and the grade's RTL of commit b53751d. The grade fails sign-off on
two goals only: power (16.51 mW by sign-off's figure against 16.3 mW) and clock power (7.33 mW against 6.7 mW). Every
timing, layout, deck and function check passes. The project's own tree check misses the 0.6 ns skew limit on the
routed database (0.758 ns), and the test top's tree check misses its 2.7 ns insertion limit (2.819 ns). Release 1.5 is
therefore not made, and this is the record of the grade's first routed sign-off, not of a release.

How it was run
--------------

A clean clone of commit 4ae1223 with an empty ``build/`` ran ``make signoff RECORD=1 RELEASE=1`` from 06:18 UTC, on
the host of ``runs/host.txt`` (15 cores, signoff 1.6d) at the Makefile's eight threads for the macros and four for
the test tops. Its release 1.3 and ``pkd_eco1`` chains passed: ``pkd`` 30 checks (32 with ``--release``),
``pkd_pair`` 29 (30), ``pkd_eco1`` 31 (33), ``pkd_pair_eco1`` 29 (30). Every stage file and view of those four levels
equals ``runs/checksums.txt``. Its grade chain stopped at global route (DPL-0017) and was stopped there.

The grade was then built in the working checkout. The two legalization faults behind that stop are in
``runs/f140_flow.rst`` (*Legalization around the fence*). The build of commit e1f3b62 routed and closed timing but
carried the clock root into the list fence, and its sign-off run was stopped. The build of e2f357f from repair on
(``make REVISION=f140 final``, 51 minutes) is the one recorded here. Its views were committed in ``views_f140/`` (commit
d7b1bfa). Then ``make REVISION=f140 RECORD=1 signoff_pkd``, the test top's ``pair_signoff``, ``pair_flat`` and
``pair_models`` side by side, ``make f140_energy``, ``make f140_groups`` and the grade's own checks were run in the
same build, which now also holds the clone's release 1.3 and ``pkd_eco1`` builds. The test top's stages after its
tree were run past its failing tree check with ``make -o build/pkd_pair_f140/4_cts.rpt``.

Trial and fixes
---------------

The trial of the starting RTL at 140 MHz (``runs/f140_trial.rst``) and what was done for each group:

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 12 40

   * - group
     - trial, placed (ns)
     - trial, on the tree (ns)
     - cause
     - fix
   * - SRAM read
     - -0.166
     - +0.010
     - clock
     - read registers clocked late and each SRAM clock at least 0.3 ns ahead with derates (grade's tree)
   * - chain in
     - -0.067
     - -0.252
     - logic depth
     - data registers load on an enable free of ``chain_in_valid`` (RTL)
   * - chain out
     - +0.055
     - -0.116
     - logic depth
     - spare data loads while the entry is empty (RTL)
   * - list insertion loop
     - -0.401
     - -0.307
     - logic depth and wire
     - registered insertion and compare per bank (RTL), list in one fence east of the chain column (floorplan)
   * - gather and arbitration
     - -0.063
     - -0.119
     - wire
     - the list moved east, so the gather, the map writer and the ingress sit together in the west (floorplan)
   * - dividers and tables
     - -0.388
     - -0.207
     - logic depth
     - one more interpolator stage, divider steps side by side, table over two cycles (RTL)
   * - everything else
     - +0.560
     - -0.190
     - clock
     - queue beside the list (floorplan)

The SRAM address and control, the map and coordinate ports and the crossbar and peak test met in the trial.

Before and after
----------------

Release 1.3 is the clone's build (equal to its release record), the grade the build above. Timing is sign-off's, with
extracted parasitics, 5% derates and the SDC's uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3
     - ``pkd_f140``
   * - clock
     - 8.333 ns
     - 7.142 ns
   * - setup, ``func``, slow / typical / fast (ns)
     - +0.181 / +1.161 / +1.702
     - +0.096 / +0.904 / +1.393
   * - hold, ``func``, slow / typical / fast (ns)
     - +0.216 / +0.115 / +0.048
     - +0.130 / +0.090 / +0.050
   * - setup and hold, shift, slow and fast (ns)
     - +4.293, +0.051
     - +4.902, +0.051
   * - latency to the list / to the entry in its bank (cycles)
     - 14 / 14
     - 15 / 16
   * - power on the workload at typical, sign-off / SRAMs counted
     - 12.71 / 15.61 mW
     - 16.51 / 19.91 mW
   * - energy per cycle, sign-off / counted
     - 105.9 / 130.1 pJ
     - 117.9 / 142.2 pJ (ratios 1.114 and 1.093)
   * - clock network power
     - 5.28 mW
     - 7.33 mW
   * - clock insertion, mean / latest register at slow
     - 1.818 / 1.950 ns
     - 1.847 / 2.218 ns
   * - skew over registers and SRAMs (registers alone, sign-off)
     - 0.529 ns (0.371 ns)
     - 0.758 ns (0.758 ns)
   * - SRAM clock lead over its read registers, derates in, banks 0 to 7 (ns)
     - 0.289, 0.290, 0.299, 0.281, 0.288, 0.183, 0.287, 0.281
     - 0.421, 0.377, 0.317, 0.418, 0.448, 0.409, 0.367, 0.326
   * - port registers from the mean arrival at slow (sign-off, limit 0.5 ns)
     - 0.240 ns
     - 0.267 ns
   * - synthesized cells / flops / clock gates
     - 41,239 / 7,022 / 199
     - 42,023 / 7,219 / 201
   * - cell area, routed
     - 872,910 um2
     - 881,200 um2
   * - wire length, routed
     - 2,547,791 um
     - 2,596,721 um
   * - static drop, VDD / VSS (sign-off)
     - 0.812 / 0.566 mV
     - 1.23 / 0.896 mV
   * - mutants, all / control
     - 29 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - line and branch coverage
     - 100% / 99.53%
     - 100% / 99.59%

The tree figures are ``make check_clock_tree_final`` for the grade and the same script on release 1.3's routed
database. Release 1.3's SRAM leads were never a limit, and its SRAM reads meet with 1.2 ns to spare at 8.333 ns.

Worst setup slack by group in ``func`` (``make f140_groups``, from sign-off's parasitics; each endpoint in the group
of its own worst path):

.. list-table::
   :header-rows: 1

   * - group
     - release 1.3, slow
     - ``pkd_f140``, slow
     - release 1.3, fast
     - ``pkd_f140``, fast
   * - SRAM read
     - 1.203
     - 0.148
     - 5.557
     - 4.423
   * - SRAM control
     - 5.828
     - 4.257
     - 7.147
     - 5.872
   * - chain in
     - 0.181
     - 0.117
     - 1.702
     - 1.422
   * - chain out
     - 0.351
     - 0.096
     - 1.743
     - 1.393
   * - map
     - 1.573
     - 0.965
     - 3.254
     - 2.527
   * - coordinate
     - 1.636
     - 1.340
     - 3.017
     - 2.543
   * - list loop
     - 0.202
     - 0.198
     - 3.364
     - 4.370
   * - gather
     - 0.702
     - 0.699
     - 3.248
     - 2.612
   * - crossbar and peak test
     - 1.092
     - 0.367
     - 5.379
     - 4.598
   * - dividers and tables
     - 0.196
     - 0.420
     - 4.980
     - 2.761
   * - everything else
     - 1.035
     - 0.312
     - 3.274
     - 2.705

Worst hold slack by group in ``func``:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.3, slow
     - ``pkd_f140``, slow
     - release 1.3, fast
     - ``pkd_f140``, fast
   * - SRAM read
     - 5.776
     - 5.506
     - 2.078
     - 1.988
   * - SRAM control
     - 0.216
     - 0.130
     - 0.048
     - 0.053
   * - chain in
     - 0.643
     - 0.677
     - 0.219
     - 0.227
   * - chain out
     - 0.616
     - 0.573
     - 0.232
     - 0.210
   * - map
     - 0.307
     - 0.324
     - 0.087
     - 0.091
   * - coordinate
     - 0.409
     - 0.368
     - 0.121
     - 0.111
   * - list loop
     - 0.240
     - 0.250
     - 0.051
     - 0.063
   * - gather
     - 0.241
     - 0.162
     - 0.053
     - 0.050
   * - crossbar and peak test
     - 0.256
     - 0.242
     - 0.080
     - 0.055
   * - dividers and tables
     - 0.322
     - 0.238
     - 0.082
     - 0.051
   * - everything else
     - 0.220
     - 0.229
     - 0.052
     - 0.053

The list loop meets at 140 MHz with the same margin that release 1.3 had at 120 MHz, and it met before the ECO rounds
too: the routed database before them had +0.148 ns of setup over the whole block in the flow's own extraction. ``make f140_groups`` writes the shift
tables as well. They are not copied here, since every shift path has over 4.2 ns of setup, and their hold is that of
``func``.

Sign-off and the project's checks
---------------------------------

.. code-block:: text

   FAIL  goals        4 of 6 items passed, 0 s
           fail clock_power_mw: 7.3257 (at most 6.7)
           fail power_mw: 16.513 (at most 16.3)
   SIGNOFF FAIL pkd_f140 (not signed off): 29 passed; failed: goals; not applicable: frozen, levels, faults, record

Sign-off's two surviving mutants of the grade are number 16, which inverts ``u_chain_in.up_frame[0]`` in the mux that
holds it, and 27, which takes the reset off ``u_interp.entry_data``. Both change a register only while its valid is
low, and the list and the interpolator read neither behind a low valid. That is an argument from the RTL, not a
proof. The project's checks on the grade: ``check_floorplan``, ``check_port_resets``, ``scan_shift`` (eight chains of
902 and 903 flops), ``four_state``, ``check_clock_tree`` after the tree, ``check_lef_antenna`` (194 of 194 pins),
``f140_mutants`` (191 caught, 46 equivalent), ``f140_abstract`` (size, 196 pins, shapes and supply pins equal to
release 1.3's) and the counted energy ratio pass, and each of their faults is caught. ``check_clock_tree_final``
fails on skew:

.. code-block:: text

         register           7219 pins, 1.459 to 2.218 ns, mean 1.847 ns
         sram                  8 pins, 1.534 to 1.637 ns, mean 1.571 ns
   PASS  insertion          2.218 ns at u_bank1.read_data[8]$_DFF_P_/CLK (limit 2.70 ns)
   FAIL  skew               0.758 ns, from u_list.insert_valid$_DFF_PN0_/CLK at 1.459 ns (limit 0.60 ns)

Both ends of the skew were placed on purpose by the grade's tree. ``u_list.insert_valid`` is clocked 0.39 ns before
the mean for the list loop, and bank 1's read registers 0.37 ns after it for the SRAM read, where its lead of 0.377 ns
has 77 ps more than it needs. After the tree they spanned 0.589 ns, and on the routed wires the read registers' path
(a leaf buffer to the bank's capture gate and the ``sg13g2_buf_1`` delay cells) gained 0.17 ns more than the
registers' tree. The tree builder's estimate of those wires is the cause. The fix is in the grade's tree: a reserve for
it, delay steps finer than one ``sg13g2_buf_1``, and a smaller early offset for the insertion register, whose loop
now has room. Neither was tried.

Power
-----

By sign-off's figure the grade takes 117.9 pJ a cycle against release 1.3's 105.9 pJ, 11.4% more, and its clock
network 52.3 pJ against 44.0 pJ. ``runs/power_breakdown_f140.rst`` splits it: the tree builder's 79 latency delay
buffers take 1.88 mW (57 buffers and 1.16 mW in release 1.3, 1.35 mW scaled to 140 MHz), and the other tree buffers
2.45 mW against 2.22 mW scaled, which includes the 104 delay cells of the read registers. Counted with the SRAMs'
access energy the ratio is 1.093 and meets its goal, since the SRAM energy per cycle is the same at both clocks.
Sign-off still prices the SRAMs at 0.43 mW of their counted 3.82 mW (``runs/sram_energy.rst``), and its 1.6d did the
same on release 1.3 in the clone's run, so the ``tool:`` rows of ``pkd`` and ``pkd_eco1`` stay.

Test top
--------

``pkd_pair_f140`` passes every sign-off check but ``levels``, which fails because ``pkd_f140``'s own last run failed:
setup +0.059 ns and hold +0.148 ns, static drop VDD 0.699 mV and VSS 0.825 mV. Hops in flat timing of both copies'
extracted netlists, with derates:

.. list-table::
   :header-rows: 1

   * - corner
     - worst hop setup, release 1.3 (ns)
     - worst hop setup, ``pkd_f140`` (ns)
     - worst hop hold, release 1.3 (ns)
     - worst hop hold, ``pkd_f140`` (ns)
     - model check, ``pkd_f140``
   * - slow
     - 4.791
     - 4.001 (``hop_data[47]``)
     - 1.134
     - 1.081 (``hop_data[34]``)
     - +0.74% (``hop_data[47]`` hold)
   * - typical
     - 6.114
     - 5.139 (``hop_ready``)
     - 0.675
     - 0.644
     - -0.65% (``hop_data[20]`` hold)
   * - fast
     - 6.803
     - 5.764 (``hop_ready``)
     - 0.415
     - 0.391
     - +0.78% (``hop_data[47]`` hold)

No hop path of the 110 differs from its view by more than 3% at any corner, and the check fails on the fast view put
in the slow one's place. The test top's tree check failed at every build of the grade:

.. code-block:: text

   slow  clk pins: u_upper 0.660 ns, u_lower 0.660 ns
   slow  insertion to pkd's latest register: 2.819 ns (at most 2.700)

The top's tree takes 0.660 ns to the clk pins and the grade's view gives 2.159 ns inside. Sizing the four repeaters
up to ``sg13g2_buf_16`` on a copy gained 3 ps, since their input edges set their delay. This closes with the macro's
own insertion, which the tree fix above shortens.

Pictures
--------

.. image:: f140_units.png
   :alt: routed pkd_f140, units in colour

``make REVISION=f140 image_units`` draws the routed grade with its units in colour. The list fills its fence east of
the chain column, with the result queue to the west of it. Its entries' registers span 224 to 442 um in x (mean
376 um). ``doc/f140.rst`` (*Floorplan*) compares the list's extent with release 1.3's.

What failed or went unchecked
-----------------------------

- ``pkd_f140`` is not signed off: power and clock power goals (``signoff/pending``).
- The grade's routed skew (0.758 ns) and the test top's insertion (2.819 ns) miss their limits.
- The energy ratio on sign-off's figure fails (1.114), on the counted figure it passes (1.093).
- ``signoff run signoff/pkd_f140.toml --release`` on the same build failed on the goals alone (31 passed): all eight
  planted faults were caught and the 18 recorded figures matched ``runs/signoff.csv``. The test top's release run was
  not made, since its ``levels`` check fails while the grade does.
- The six-level ``make signoff`` in one clean clone was not made with the grade passing. The clone run of 4ae1223
  passed the four levels of release 1.4 and stopped on the grade.
- The static drop was not analysed again at the counted current, only scaled.
