Release 1.0 of pkd
==================

Release 1.0 is ``pkd`` at the RTL of commit 7579c5f and the flow of commit 59cebdc, with the hand-off views committed
in ``views/``. It was judged by ``signoff run signoff/pkd.toml --release`` in a clean clone of commit 1f0345b. The
clone's ``build/`` was the build of the closure's sign-off run (``runs/closure.rst``), which started from an empty
``build/`` on commit 1434281; the stages whose inputs commit 59cebdc changed, the two ECO rounds, were rebuilt in it
before that run, and nothing was rebuilt for the release. The release run repeats every check of the whole run, holds
the release bars and plants the project's eight faults in copies of the project and its build.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  slack        42 of 42 items passed, 68 s
   PASS  drc          3 of 3 items passed, 364 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 176 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... die_area_um2=2.1417e+06 ... power_mw=14.834 period_ns=8.333 setup_slack_ns=0.16686 hold_slack_ns=0.025147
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
``views/``, each with a first line that names its generator and the commit of the database's sources (59cebdc). Sign-off's
``rebuilt`` check compared each with the file that ``make views`` had just built. The netlist, the parasitics and the
GDS stay out of the repository. ``make views_record`` gives them as built:

.. code-block:: text

   hand-off views of commit 59cebdc
   file                    bytes  sha256
   pkd.v                 6991336  b987ea19c11a1ed066bf6b72fb843d06c4f07bcc1d93a6fdf8d11abade101e0b
   pkd.gds              53488248  fc8ebfcb2d4962f10fed82cae119db34f280ffc1a4c0d224d2a65f13bc56e934
   pkd_slow.spef        48327104  f1341b597694598378335af3ff92d43a2e685b8a679aad09f0eda1525277fda5
   pkd_typ.spef         48327103  3a6ab0183eae6bfac47f8f78cced3d802a686cdd56919ab940a6f68afb6945e8
   pkd_fast.spef        48327104  10a17c91503bde13d758e6f0c16d97e8383775cafc2297815447497377f01772

The test top ``pkd_pair`` is not part of the release. Its whole run gives ``SIGNOFF OPEN`` with one slack item listed
(``runs/closure.rst``), and the integration notes (``doc/integration.rst``) say what the chip must do about it.
