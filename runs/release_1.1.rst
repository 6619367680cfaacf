Release 1.1 of pkd
==================

Release 1.1 is ``pkd`` at the RTL of commit 7579c5f and the flow of commit fe2b50c, whose scan chains end on flops of
four loads or fewer (review R24, ``runs/scan_tail.rst``), with the hand-off views committed in ``views/`` (commit
b3a6905). It replaces release 1.0, whose ``scan_out[1]`` missed the test top's ``func`` budget. It was judged by
``signoff run signoff/pkd.toml --release --out`` a folder of its own, in a clean clone of commit 639ce53. The clone's
``build/`` was the build of the scan tail run, which started from an empty ``build/`` on commit fe2b50c; nothing of
the flow was rebuilt for the release. ``4_global_place`` and ``5_place`` of that build were rebuilt twice around
it: at four threads by a ``make image THREADS=4`` before the run, and at eight threads again by ``make views_record``
during its first checks (04:42 to 04:45 UTC), which brought their stage keys back to those of the flow's run and
``runs/pkd_placed.png`` to the same bytes. The later stages and ``final.odb`` were not touched, and the release's
fault stage, the only part whose commands read ``5_place.odb``, began at 04:47 UTC.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  slack        42 of 42 items passed, 77 s
   PASS  drc          3 of 3 items passed, 388 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 182 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... die_area_um2=2.1417e+06 ... cell_area_um2=8.6521e+05 ... power_mw=14.836 period_ns=8.333 setup_slack_ns=0.14594 hold_slack_ns=0.02622
   SIGNOFF PASS pkd: 32 passed; not applicable: frozen, levels

Each fault was planted in a copy and its own check failed on it, as it must:

.. list-table::
   :header-rows: 1

   * - fault
     - check
     - what the check printed
   * - ``models_wrong_corner``, the fast view in place of the slow one
     - ``make pair_models``
     - ``FAIL  models slow``
   * - ``clock_tree_delay``, delay cells ahead of one register's clock pin
     - ``make check_clock_tree``
     - ``FAIL  insertion``
   * - ``floorplan_sram_mirrored``
     - ``make check_floorplan``
     - ``FAIL  macros/bank0``
   * - ``floorplan_scan_cut``
     - ``make check_floorplan``
     - ``FAIL  scan/all``
   * - ``port_reset_on_tree``, a handshake output on the reset tree
     - ``make check_port_resets``
     - ``FAIL  chain_in_ready``
   * - ``scan_chain_cut``
     - ``make scan_shift``
     - ``FAIL  chain 2 is cut``
   * - ``four_state_reset``, the reset of ``chain_out_last`` taken out
     - ``make four_state``
     - ``FOUR_STATE FAIL``
   * - ``lef_antenna_stripped``, the figures of ``chain_in_valid`` removed
     - ``make check_lef_antenna``
     - ``FAIL  chain_in_valid``

Views
-----

The abstract LEF, the Liberty views at slow, typical and fast, and the SDC of ``func`` and ``shift`` are in
``views/``, each with a first line that names its generator and the commit of the database's sources (fe2b50c).
Sign-off's ``rebuilt`` check compared each with the file that ``make views`` had built. The netlist, the parasitics
and the GDS stay out of the repository. ``make views_record`` gives them as built:

.. code-block:: text

   hand-off views of commit fe2b50c
   file                    bytes  sha256
   pkd.v                 6993174  8c5ac76de0bb67fc0a3d37de36131fb630624a1b2d4adb937196d3ac6757686a
   pkd.gds              53507418  8c0fc83a2b229d46f3dc00118084a4bb0daa42054def700b2e6f9c14e1c6af3c
   pkd_slow.spef        48300677  d92ab74d26418218d4e2d5afdffbf053a127a4af600422f921df8f9b5ee15012
   pkd_typ.spef         48300676  ff5f7875e798a72755b9f23949b1cbfc151902074b4075615e0e5c60672a7e1a
   pkd_fast.spef        48300677  2642bd26c2d4cf863d1da96b8258808eebbddfa121c693dab84130c4e910c4cd

The test top ``pkd_pair`` is not part of the release. On these views its whole run gives ``SIGNOFF PASS`` with 29
checks (``runs/scan_tail.rst``).
