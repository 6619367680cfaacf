Unit fences and spare cells
===========================

The list insertion loop of release 1.1 misses setup on the routed database before the ECO rounds, and each list
entry's registers spread across the whole band (1,510 um on average, *Units in the band* in the floorplan notes). We
tried to close the loop by placing the list as one block on the chain column, with the interpolator and the ingress
in fences of their own, and added spare cells to the band. The spares stay. The fences did not close the loop, and
they stay in the flow as a trial that ``UNIT_FENCES=1`` switches on.

Fences
------

``flow/unit_plan.tcl`` makes three exclusive fences before global placement. The named cells of each unit are found
by their instance paths. An unnamed cell joins a fence when every load of its output lies in that fence, working back
from the registers, so the key compare and the next-state muxes join the list. Before every legalization
``join_groups`` repeats this for new repair and clock buffers, and a buffer that the resizer left inside a fence
joins it, since legalization would otherwise push it out by up to half the fence's width. Each fence is sized from its
cells' area at a fill of 0.58 (0.70 for the ingress) and runs across the band between two strips of eight rows
along the SRAM halos.

.. list-table::
   :header-rows: 1

   * - fence
     - members
     - cells
     - area (um2)
     - x (um)
   * - ``list_fence``
     - both list banks, list control and key compare
     - 16,499
     - 262,179
     - 581.5 to 1,264.1
   * - ``interp_fence``
     - interpolator, dividers, tables and result queue
     - 9,062
     - 163,799
     - 135.0 to 561.5
   * - ``ingress_fence``
     - map writer (without its write buffers) and coordinate ingress
     - 1,240
     - 46,819
     - 7.7 to 108.7

All three span y = 249.1 to 911.3 um. The trials ran at four threads in a trial build, with the spares in, and were
routed at seven threads.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - 1
     - fences over the whole band height, queue in the list fence
     - global placement diverged (GPL-0305) while the resizer's buffers of global placement were kept; with only
       their net weights kept, detailed placement failed (DPL-0036) on 37 cells at the pins of banks 1 and 5, which
       lay under the list fence
   * - 2
     - strips along the halos, queue free
     - placed, worst setup -0.79 ns (``map_ready``), list -0.51 ns on the drain broadcast, the queue split between the
       west and east ends
   * - 3
     - queue in the interpolator's fence, buffers inside a fence join it
     - placed -0.70 ns, global route -0.251 ns, routed before the ECO rounds -0.347 ns (list)
   * - 4
     - trial 3 with the resizer's buffers of global placement kept
     - global placement diverged (GPL-0307)

With fences, global placement can keep only the resizer's net weights. Its buffers would join no fence, and with
them the placer diverged twice. Without those buffers the buffer trees come from repair after placement, and the
same flow without fences started its setup repair at -7.47 ns and ended placement at -1.08 ns (TNS -1,182 ns),
against -0.754 ns and +0.03 ns with them.

Trial 3 before the ECO rounds, with extracted parasitics at the slow corner, against release 1.1 and the flow with
spares and no fences (eight threads):

.. list-table::
   :header-rows: 1

   * - endpoint group
     - release 1.1
     - spares, no fences
     - fences, trial 3
   * - list entry clock gates (``u_gate.u_icg/GATE``)
     - -0.155 ns
     - -0.085 ns
     - -0.327 ns
   * - list entry registers
     - +0.019 ns
     - +0.026 ns
     - -0.347 ns
   * - ``u_interp.entry_data``
     - -0.188 ns
     - +0.203 ns
     - +0.349 ns
   * - ``u_map_writer.map_ready``
     - -0.008 ns
     - +0.661 ns
     - -0.164 ns
   * - ``u_chain_in``
     - +0.243 ns
     - +0.312 ns
     - -0.257 ns
   * - register span of a list entry, mean
     - 1,510 um
     - 1,534 um
     - 648 um
   * - half perimeter of a ``stays_ahead`` broadcast, mean
     - 1,625 um
     - 1,655 um
     - 756 um

.. image:: unit_plan_trial.png

The fence halved each entry's span and each broadcast, and the loop still got worse. Its worst path in trial 3 runs
from ``u_list.local_insert`` through four fanout buffers to the target bank select, five more buffers and inverters of
that select's broadcast to the held-entry muxes, nine gates of the key compare and four buffers of ``stays_ahead`` to
the entry's clock gate. That is 7.77 ns of data, against a gate clock that arrives 0.44 ns before the launching
register's. The kit's fanout limit of 8 sets the depth of both buffer trees, about 0.3 ns a stage, whatever the wire
length, so the loop is limited by its structure: broadcasts to 768 and about 100 loads and a 32-bit compare in one
cycle, captured at a clock gate. The change that *Closure at the fixed outline* names, a registered target bank select, takes the
first broadcast out of the cycle. It is a change to the microarchitecture after RTL freeze and has not been made.

The interpolator gained from its fence (+0.349 ns against -0.188 ns), but the fences cost ``map_ready`` and the
chain-in slice, which reach across the list's block.

``make check_floorplan`` holds a fenced build to its fences (``units/*``). On trial 3 every fenced cell was inside its
fence and the widest entry spanned 664.3 um against the limit of 700 um. The spoiled copy (one entry register moved
to the west edge) failed both::

    FAIL  units/list_fence       19847 cells, x 581.5 to 1264.1 um, y 249.1 to 911.3 um; 1 outside it, ...
    FAIL  units/entries          48 list entries, widest register span 1210.1 um (bank.entry 0.5), limit 700.0 um

Spare cells
-----------

The spares (*Spare cells* in the floorplan notes) were compared at eight threads in a trial build of this flow
without fences, against the release 1.1 build: after detailed placement +0.03 ns without and -0.03 ns with them, at
global route -0.084 ns and +0.037 ns, and routed before the ECO rounds -0.188 ns and -0.085 ns. An earlier trial
at three threads had given +0.03 ns without and -0.30 ns with spares after detailed placement. One placement differs
from the next by that much, so these figures do not separate an effect of the spares from that noise.

Not done
--------

- No fenced build was routed at the flow's eight threads or taken through the ECO rounds and sign-off.
- The registered bank select was not tried.
