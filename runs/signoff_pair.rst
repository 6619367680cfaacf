Whole sign-off of the test top that passes
==========================================

``pkd`` and ``pkd_pair`` were rebuilt from an empty ``build/`` (``make final views pair_gds``), ``pkd`` passed its own
whole run (:doc:`signoff_pkd_pass`), and ``make pair_signoff RECORD=1`` then ran every check of the test top on its
GDS in both modes. It passes with 29 checks, in about four minutes on eight cores. The figures are in
``runs/signoff.csv``.

``make signoff RECORD=1`` on commit ea0f354 then ran both levels' whole runs and the project's own checks in 38
minutes, on the databases already built. Both levels give SIGNOFF PASS with the same figures, and the scan shift,
four-state, port-reset, floorplan and model checks pass. That run wrote ``runs/signoff.csv``.

The tool's own lines, from the first of these runs:

.. code-block:: text

   PASS  gatesim      10 of 10 items passed, 57 s
   PASS  power        3 of 3 items passed, 58 s
           note: each pkd counts with the 15.08 mW of its own run
   PASS  ir           2 of 2 items passed, 61 s
           note: static, with ideal supplies: VDD at the 36 points of power.sources; VSS at the 34 points of power.sources
   PASS  mutants      2 of 2 items passed, 147 s
           note: no mutant inside pkd: pkd is a hardened block whose mutants are drawn and caught at its own level
   PASS  lvs          10 of 10 items passed, 166 s
           note: black boxes, not checked inside: pkd (passed in .../signoff/pkd/report.json)
   PASS  drc          3 of 3 items passed, 193 s
           note: black boxes, not checked inside: pkd (passed in .../signoff/pkd/report.json)
   PASS  levels       1 of 1 items passed, 0 s
   figures: bench_cycles=25020 ... power_mw=30.434 period_ns=8.333 setup_slack_ns=0.27448 hold_slack_ns=0.10514
   SIGNOFF PASS pkd_pair: 29 passed; not applicable: frozen, rebuilt, goals, faults, record

In the ``lvs`` and ``drc`` notes the tool named ``pkd``'s report by its absolute path, in a cache folder outside the
checkout. That folder is shown as ``...`` above.

.. image:: pair_routed.png
   :width: 300

What changed since the first run
--------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - first run (:doc:`pair_flow`)
     - this run
     - what changed
   * - ``slack``
     - -0.966 ns, ``rst_n[1]`` to ``u_lower/rst_n``
     - +0.274 ns setup, +0.105 ns hold
     - views written with ``test_mode`` at 0 (:doc:`pair_model_check`)
   * - ``sdc``
     - ``clk_registers`` had no clock entry
     - pass
     - the modes set ``PAIR_CLOCK_AT_REGISTERS`` and the configuration gives the virtual clock its period
   * - ``mutants``
     - 22 of 30
     - 27 of 30
     - ``pkd``'s mutants kept out by its module name, and a fifth bench run that drives the top's chain input
   * - ``gatesim``
     - assertion in ``pkd_list.sv`` fired
     - 10 of 10
     - both benches assert reset after power-up (below)
   * - ``drc``
     - 8,192 ``metal1_pin_Offgrid`` markers inside the kit SRAMs
     - pass
     - ``pkd`` passed first, so sign-off takes its GDS as a checked black box
   * - ``lvs``, ``levels``
     - no passing run of ``pkd``
     - pass
     - ``pkd``'s run passed on the same GDS

Mutants
-------

The configuration kept ``pkd``'s mutants out with the pattern ``pkd*``, which the check takes as a module name, so it
found no such module and drew mutants inside both copies. Kept out by the name ``pkd``, only the top's own wiring is
mutated. 25 of 30 were then caught. The survivors were three ``scan_in`` bits and two of ``u_upper``'s chain inputs,
because the bench held the top's chain input at 0 and configured ``u_upper`` as the head of the column. The new run
``pair_upstream`` configures ``u_upper`` below a third copy and feeds the top's chain input with ten lists, 240
words in all, with idle gaps and every data bit at both values among the words that reach the output. With it, 27 of
30 are caught. The three ``scan_in`` survivors cannot be caught in RTL, whose ``scan_out`` is tied to 0. The scan
chains are tested on the netlist by ``make scan_shift``.

Gate-level runs from a random start
-----------------------------------

Before the bench change, every pair run failed from the third random start, on the synthesized and the final
netlist alike, with lists of unknown words:

.. code-block:: text

   BENCH FAIL: pair_upstream: edge 417: list of frame 0 differs from the model
     word  0: b2ae468ff9e9  expected a790ddcfe9b0  <<

A probe of that simulation showed ``u_upper``'s reset synchronizer powering up with its last stage at 0, and most of
the list entries of ``u_upper`` still holding power-up values 200 ns later. The entries have an asynchronous reset
and a gated clock. With ``rst_n_core`` at 0 from the start, a two-state simulator sees no falling edge on the reset,
and an entry whose gate stays closed sees no clock edge either, so the reset is never applied. In silicon the
reset acts on its level and clears them. Both benches now hold ``rst_n`` high for four edges after power-up and then
assert it, so every copy's synchronizer gives its flops a falling edge. With that change the five pair runs pass
from each of the three random starts on the synthesized netlist (a build of sign-off's own simulation, outside
sign-off), and sign-off's gate-level check passes at both levels.

Worst paths
-----------

``build/signoff/pkd_pair/timing/*/*/setup.rpt`` and ``hold.rpt``. The copies are timed by their Liberty views, so
these are port paths into the views.

- setup, ``func``, slow: +0.274 ns, ``chain_in_valid`` to ``u_upper``, 5.4 ns of port budget plus the view's setup
  arc of 0.386 ns. ``chain_out_ready`` into ``u_lower`` follows.
- hold, ``func`` and ``shift``, fast: +0.105 ns, ``scan_in[8]`` to ``u_lower``, against the view's hold arc of 0.585 ns.
- the chain hops between the copies have at least 4.5 ns of setup slack at slow in the flat timing of this layout.

What to try next
----------------

The model check passes with 0.3% to spare at slow (:doc:`pair_model_check`), so a per-pin transition in the views'
SDC would be the first change. The scan inputs' hold margin rests on the view's hold arc, which a faster scan input
buffer in ``pkd`` would widen.
