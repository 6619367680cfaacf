SRAM access energy
==================

Sign-off puts the eight SRAMs of ``pkd`` (``RM_IHPSG13_1P_512x32_c2_bm_bist``, instances ``u_bankN.u_sram.u_macro``)
at 0.365 mW on the workload at typical, 45.1 to 46.0 uW each. The workload writes each bank 1,024 times and reads it
342 to 362 times in 16,800 cycles, and at the typical Liberty's 42.3 pJ a write and 36.0 pJ a read that alone is
3.20 mW. Sign-off's figure leaves out about nine tenths of the SRAMs' access energy, because it evaluates the
Liberty's access conditions from each enable's own probability (review G2). We counted the accesses by kind on a
simulation of each routed netlist and give the power figures of release 1.3 and ``pkd_eco1`` both ways below. Counted
in, release 1.3 takes 15.61 mW and misses its goal of 14.5 mW.

Where the energy is lost
------------------------

The kit's typical Liberty gives the access energy as internal power of ``A_CLK`` under conditions on the three
enables, one rising-edge energy for each of their eight states. Every ``fall_power`` of ``A_CLK`` is zero.

.. list-table::
   :header-rows: 1

   * - ``A_MEN A_WEN A_REN``
     - kind
     - energy per rising edge (pJ)
   * - 1 1 0
     - write
     - 42.3165
   * - 1 0 1
     - read
     - 36.0099
   * - 1 1 1
     - write and read
     - 47.6101
   * - 0 1 0, 0 0 1, 0 1 1
     - enables without ``A_MEN``
     - 0.5389, 0.3230, 1.2182
   * - 1 0 0, 0 0 0
     - enabled only, idle
     - 0

Sign-off's activity annotation (``activity/activity.tcl`` of its run) carries a transition density and the
probability of being high for each pin, and nothing joint. For bank 0 of release 1.3:

.. code-block:: text

   set "::so::activity(u_bank0.u_sram.u_macro.A_CLK)" {2.39981e+08 0.499985}
   set "::so::activity(u_bank0.u_sram.u_macro.A_MEN)" {1.51421e+07 0.0822048}
   set "::so::activity(u_bank0.u_sram.u_macro.A_REN)" {1.35707e+06 0.0212506}
   set "::so::activity(u_bank0.u_sram.u_macro.A_WEN)" {1.4585e+07 0.0609542}

OpenSTA takes the probability of a ``when`` condition from the pins' probabilities as if they were independent. The
write condition then holds in 0.0822 x 0.0610 x (1 - 0.0213) = 0.0049 of the clock edges, while it really holds in
1,024 of 16,800 (0.0610), since every write asserts ``A_MEN`` and ``A_WEN`` together. The read condition gets 0.0016
against 0.0213, and ``!A_MEN & A_WEN & !A_REN``, which never occurs, gets 0.055. To confirm this we loaded bank 0's
annotation onto a single SRAM instance in the installed OpenSTA (3.1.0) with ``sta::set_debug power 2``. Its lines for
``A_CLK`` (density in transitions per ns, duty, energy averaged over rise and fall, power in W) are:

.. code-block:: text

   power:  A_CLK (!A_MEN*A_WEN)*!A_REN  0.24  0.05  2.69e-13  3.54e-06 no pg_pin
   power:  A_CLK (A_MEN*A_WEN)*!A_REN  0.24  0.00  2.12e-11  2.49e-05 no pg_pin
   power:  A_CLK (A_MEN*A_WEN)*A_REN  0.24  0.00  2.38e-11  6.08e-07 no pg_pin
   power:  A_CLK (A_MEN*!A_WEN)*A_REN  0.24  0.00  1.80e-11  7.09e-06 no pg_pin
   power:  A_CLK (!A_MEN*!A_WEN)*A_REN  0.24  0.02  1.62e-13  7.10e-07 no pg_pin
   power:  A_CLK (!A_MEN*A_WEN)*A_REN  0.24  0.00  6.09e-13  1.74e-07 no pg_pin

The ``A_CLK`` terms add up to 37.02 uW and the other pins to 8.51 uW, so the instance's internal power is 45.536 uW
against the 45.531 uW of sign-off's ``power/instances.tsv`` for bank 0. The write term is 24.9 uW, where the writes
alone are 310 uW. The loss is in how the command evaluates the condition. The project writes no annotation, and the
annotation's format cannot carry a joint probability, so nothing in our files can correct it. We count the energy
beside sign-off's figure instead.

How it is counted
-----------------

``make sram_energy LEVEL=pkd`` (or ``pkd_eco1``) builds the locked testbench with the level's routed netlist
(``build/LEVEL/views/pkd.v``, read as it stands) and the kit's cell and SRAM models in Verilator at four jobs, and
runs ``+test=workload`` at the design file's period. ``tests/sram_energy/sram_energy_probe.sv`` is bound into the
kit's SRAM model and writes ``A_MEN``, ``A_WEN`` and ``A_REN`` at every edge of each bank's ``A_CLK``. Verilator
drives the delayed nets of ``$setuphold`` but not those of ``$recrem``, so with the kit's cell models as they are
every reset flop stays in reset and the bench fails at its first edge after reset. The build therefore uses a copy
of the cell models in which each ``$recrem`` is a ``$setuphold`` with the same nets.

``scripts/sram_energy.py`` reads the ``A_CLK`` conditions and their energies from the kit Liberty, counts the rising
and falling edges of each bank in each state, and prices them. Power is the energy over 16,800 cycles at 8.333 ns.
The script also reproduces sign-off's ``A_CLK`` term from the annotation with separate probabilities (37.02 uW for
bank 0, as OpenSTA gives it above). It then replaces that term by the counted one in each bank's sign-off power and
forms the totals. The script fails on a missing activity file, a line it cannot read, a bank without accesses, a
state of the enables without a Liberty condition, a clock that is off the given period by more than 1%, and a run
log without ``BENCH PASS``. ``make sram_energy_fault`` shows four of these:

.. code-block:: text

   FAIL  build/sram_energy/fault/never_asserted.txt: u_bank0.u_sram.u_macro makes no access in 16800 clock edges (asserted: none of A_MEN, A_WEN, A_REN)
   sram_energy fails on enables never asserted, as it should
   FAIL  activity file build/sram_energy/fault/missing.txt is missing
   sram_energy fails on a missing activity file, as it should
   FAIL  build/sram_energy/fault/cut_line.txt:1000: unparsed line '1000.000 r'
   sram_energy fails on an unparsed line, as it should
   FAIL  build/sram_energy/fault/no_write.lib: no A_CLK condition covers A_MEN=1, A_WEN=1, A_REN=0
   sram_energy fails on a missing Liberty condition, as it should

The netlists are those of the release 1.4 builds (release commit 94227af), sha256 7212d49aa79b for ``pkd`` and
5b1a84252fbe for ``pkd_eco1``. Both simulations gave ``BENCH PASS`` with 16,800 cycles, a loaded throughput of 0.939
cells per cycle and a latency of 14 cycles, as sign-off's own runs do. Each took about 200 s to build and 12 s to
run. Their edge files are identical, since the notch is clear in the workload.

Counts by bank
--------------

The counts are the same for ``pkd`` and ``pkd_eco1`` (``build/sram_energy/LEVEL/sram_energy.txt`` of the runs
above). No bank saw a write and a read in one edge, ``A_MEN`` alone, or an enable without ``A_MEN``. The probabilities
that sign-off annotated agree with the counts in every bank (bank 0: 0.0609542 x 16,800 = 1,024 writes, 0.0212506 x
16,800 = 357 reads).

.. list-table::
   :header-rows: 1

   * - bank
     - writes
     - reads
     - idle edges
     - access energy (nJ)
     - counted ``A_CLK`` (uW)
     - sign-off ``A_CLK`` (uW)
     - sign-off SRAM (uW)
     - counted SRAM (uW)
   * - 0
     - 1,024
     - 357
     - 15,419
     - 56.19
     - 401.4
     - 37.0
     - 45.9
     - 410.3
   * - 1
     - 1,024
     - 357
     - 15,419
     - 56.19
     - 401.4
     - 37.0
     - 45.9
     - 410.2
   * - 2
     - 1,024
     - 352
     - 15,424
     - 56.01
     - 400.1
     - 36.8
     - 45.6
     - 408.9
   * - 3
     - 1,024
     - 352
     - 15,424
     - 56.01
     - 400.1
     - 36.8
     - 45.7
     - 409.0
   * - 4
     - 1,024
     - 362
     - 15,414
     - 56.37
     - 402.6
     - 37.3
     - 46.0
     - 411.4
   * - 5
     - 1,024
     - 362
     - 15,414
     - 56.37
     - 402.6
     - 37.3
     - 46.0
     - 411.4
   * - 6
     - 1,024
     - 342
     - 15,434
     - 55.65
     - 397.5
     - 36.3
     - 45.2
     - 406.4
   * - 7
     - 1,024
     - 342
     - 15,434
     - 55.65
     - 397.5
     - 36.3
     - 45.1
     - 406.2
   * - all
     - 8,192
     - 2,826
     - 123,382
     - 448.42
     - 3,203.1
     - 294.8
     - 365.3
     - 3,273.6

The counted SRAM power is sign-off's for the instance less its ``A_CLK`` term plus the counted one. The rest, about
9 uW a bank, is the other pins' internal power, the outputs' switching and leakage, as sign-off gives them. The reads
come to 2,826, fewer than the plan's estimate of about 3,100.

Power figures both ways
-----------------------

Sign-off's figures are from the release runs ``build/signoff_release_pkd`` and ``build/signoff_release_pkd_eco1_2``
(signoff 1.6d, both PASS). The first release run of ``pkd_eco1``, which failed ``faults``, gives the same power
figures. The counted total is sign-off's total less its SRAM share (0.365 mW, equal to ``macro_power_mw``) plus the
counted SRAM power. The clock figure does not change, as sign-off books the SRAMs to its macro group. The static drop
with the SRAM energy counted is sign-off's drop on each net scaled linearly with the total power, an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pkd`` sign-off
     - ``pkd`` counted
     - ``pkd_eco1`` sign-off
     - ``pkd_eco1`` counted
   * - total power (mW)
     - 12.705
     - 15.614
     - 12.716
     - 15.624
   * - clock power (mW)
     - 5.278
     - 5.278
     - 5.280
     - 5.280
   * - SRAM power (mW)
     - 0.365
     - 3.274
     - 0.365
     - 3.274
   * - energy per cycle (pJ)
     - 105.9
     - 130.1
     - 106.0
     - 130.2
   * - supply current at 1.2 V (mA)
     - 10.59
     - 13.01
     - 10.60
     - 13.02
   * - static drop VDD (mV)
     - 0.812
     - 1.00 (estimate)
     - 0.809
     - 0.99 (estimate)
   * - static drop VSS (mV)
     - 0.566
     - 0.70 (estimate)
     - 0.566
     - 0.70 (estimate)

Both levels hold the goal of at most 14.5 mW (``signoff/pkd.toml``, ``signoff/pkd_eco1.toml``). Sign-off's figures
meet it, and the counted 15.61 mW of release 1.3 and 15.62 mW of ``pkd_eco1`` miss it by about 1.1 mW. The static
drop stays far below its 2% (24 mV) at either figure. For the 140 MHz grade, 10% above release 1.3's energy per cycle
is 116.5 pJ by sign-off's figure (16.3 mW at 7.142 ns) and 143.1 pJ counted (20.0 mW).

What was not checked
--------------------

- The counted energy rests on the typical Liberty of the SRAM, as sign-off's power does, so it is an estimate of the
  silicon. No other corner was counted.
- The simulation has no cell delays, so glitches on the enables are not seen, as in sign-off's own activity run.
- The other SRAM pins' conditions (``A_MEN`` or ``!A_MEN`` on ``A_ADDR``, ``A_DIN``, ``A_BM``, ``A_WEN`` and ``A_REN``)
  are evaluated the same way by sign-off and were left as it gives them. Their two energies differ little, and they
  come to 8.5 uW a bank. The conditions of the standard cells' internal power were not looked at.
- The drop was not analysed again. The SRAM current is drawn at the SRAM rows, while sign-off's worst VDD point
  (``place22865`` at 18.21, 654.107 um) is on the west edge, so the local drop at the SRAMs can grow by more than the
  linear estimate.
- ``pkd_f140`` was not counted, as it has no routed netlist yet. ``make sram_energy LEVEL=pkd_f140`` takes its
  period (7.142 ns) from its design file and its sign-off run from ``build/signoff/pkd_f140``.
