Repeat of a build from an empty build folder
============================================

A ``make signoff`` in a clean clone of commit 0b795b8, from an empty ``build/``, gave SIGNOFF FAIL for ``pkd`` on
``rebuilt`` alone. All six committed views differed from the ones it built, and its setup before the ECO rounds was
-0.169 ns where the build behind release 1.1 had -0.188 ns. The logs of that run are not in this repository, so the
stage where it first left the release build cannot be read from them. The figure before the ECO rounds says only that
it had differed by detailed routing.

We repeated the build on this machine to find the stage that does not repeat.

Runs
----

- Release build: ``build/pkd`` of the scan tail run (``make final`` on commit fe2b50c from an empty ``build/``,
  eight threads), whose views are committed in 0b795b8.
- Repeat: a clean clone of commit 0b795b8 (the flow of fe2b50c and its views) in another folder, with
  its own empty ``build/``, ``make final`` and then ``make views``, at the Makefile's eight threads.
- Global route alone: ``flow/global_route.tcl`` run twice from the release build's ``8_repair.odb``, each in a
  folder of its own, with a DEF or route guides written after every step (global route, each repair, incremental
  route, antennas).
- Global placement alone, at two threads, with and without ``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-AVX,-FMA4``,
  which keeps the C library's maths off its AVX and FMA paths, to see whether those paths change the result.

Each stage database was compared byte for byte with ``cmp``, and the GDS with KLayout's ``strmcmp``.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - repeat against the release build
   * - ``synth.v``, ``2_floorplan`` to ``9_groute``
     - equal, byte for byte
   * - ``10_route`` (database and DEF)
     - equal; setup -0.188 ns at slow in both
   * - ``11_eco``, ``12_eco`` and ``final.odb`` (database and DEF)
     - equal; setup +0.008 ns and +0.146 ns in both
   * - ``12_eco.gds``
     - equal in ``strmcmp``; 1,284 bytes of the structures' time stamps differ
   * - the six committed views (LEF, Liberty at three corners, SDC of both modes)
     - equal to ``views/`` byte for byte

The two global route runs gave equal guides and DEFs after every step and an equal ``9_groute.odb``, which also
equals the release build's. The two global placements with and without the tunable were equal as well.

With the repeat's views in place, sign-off's own check agrees::

    $ signoff run signoff/pkd.toml --only rebuilt --out ...
    PASS  rebuilt      6 of 6 items passed, 0 s

So on this machine the flow repeats exactly from an empty ``build/`` at its eight threads, and the earlier note that
global route does not repeat at eight threads (*Closure at the fixed outline*, in the run records) does not hold:
that comparison was made between builds whose inputs differed. What made the failed rebuild differ is not known. Its
thread count, machine and tool versions are not recorded with its figures, and any of them can change a placement.
Every stage key holds the thread count, so a rerun at another count rebuilds from global placement on, and a
release run must use the Makefile's count.

The flow with spare cells (commit a71057f) was built the same way twice, from empty build folders in the working
checkout and in a clean clone of commit 5f4ca72 (the same flow), both at eight threads and at the same time.
``10_route.def``, ``12_eco.def`` and ``final.odb`` are equal between them, and equal to a trial build of the same
flow made earlier. The views of the first build are committed in be27e70, and the release run of 1.2 builds its own
and compares them with ``rebuilt`` (*Release 1.2* in the run records).

Not done: the failed rebuild cannot be rerun here as it was, so its first differing stage is not named. A release run
from a clean clone on an empty ``build/`` is the test that the next release must pass, with ``rebuilt`` among its
checks.
