Whole sign-off of pkd that passes
=================================

``make signoff_pkd RECORD=1`` on the routed database of the flow in this commit (ECO round with SRAM output buffers,
``flow/eco.tcl``), RTL unchanged since the previous runs. The figures went to ``runs/signoff.csv``.

The ECO round found five clock-gate enables that missed setup and eight SRAM outputs at 85% or more of their 0.064 pF
limit on the slow corner's extraction, buffered them, and routed 152 nets again. The previous run had failed on one
SRAM output (``u_bank7.u_sram.u_macro/A_DOUT[10]``, 64.74 fF against 64): ``report_check_types -violators`` leaves out
a miss under 1 fF, and the resizer passes over a macro's driver, so the round now judges SRAM outputs itself.

The tool's own lines:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 82 s
   PASS  slack        42 of 42 items passed, 86 s
   PASS  ir           2 of 2 items passed, 309 s
           note: static, with ideal supplies: VSS at the 94 points of power.sources; VDD at the 114 points of power.sources
   PASS  lvs          10 of 10 items passed, 388 s
   figures: ... power_mw=15.075 period_ns=8.333 setup_slack_ns=0.010696 hold_slack_ns=0.035349 timed_endpoints=36864
   SIGNOFF PASS pkd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst paths in ``func`` (``build/signoff/pkd/timing/func/*/setup.rpt`` and ``hold.rpt``):

- setup, slow, group ``clk``: +0.011 ns, ``u_list.local_insert`` to the clock-gate enable of list entry 8 of bank 1,
  the one-cycle insertion loop against the gate's early clock.
- recovery, slow: +3.410 ns, ``u_reset_sync.stage3`` to ``u_interp.u_range_divider.quotient[5]``.
- hold: +1.401 ns at slow, +0.443 ns at fast (list entry value registers); the run's hold figure, +0.035 ns, is the
  worst over every mode and corner.

Layout: ``runs/pkd_routed.png``.

Rebuilt from an empty ``build/``
--------------------------------

``make final views`` rebuilt ``pkd`` from synthesis with the same flow, and the routed database came out as before
(after the ECO round: setup +0.010 ns and hold +0.096 ns at slow, hold +0.035 ns at fast, cell area 864,781 um2). The
whole run then passed again with the same 29 checks. Both benches now assert reset four edges after power-up
(:doc:`signoff_pair`), and ``make signoff RECORD=1`` on commit ea0f354, which wrote ``runs/signoff.csv``, gives:

.. code-block:: text

   figures: bench_cycles=16800 ... power_mw=15.076 period_ns=8.333 setup_slack_ns=0.010696 hold_slack_ns=0.035349
   SIGNOFF PASS pkd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

What to try next: the insertion loop has 11 ps to spare at slow. A register stage on the insert flag ahead of the
entry gates, or entry gates placed beside their banks' insert logic, would give margin before the next RTL change.
