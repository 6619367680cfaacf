Model check of pkd's views on the test top
==========================================

The hand-off check times the 55 chain hops of ``pkd_pair`` twice at each corner: flat, with both copies' netlists and
extracted parasitics (``scripts/flat_timing.tcl``), and with ``pkd``'s Liberty views in their place
(``scripts/check_models.tcl``). Both read ``constraints/pkd_pair.sdc`` in ``func`` with the top's routed netlist and
parasitics. For each hop we take the worst setup and the worst hold path through the receiving copy's pin, 110 paths
a corner, and compare their length from launch to capture, as the specification defines it (Hand-off views). The
comparison is made without derates on either side, and a path whose length on the views differs from the flat one
by more than 3% fails the check. The flat timing also writes the hops with the SDC's derates, for their slack.

The first run uses ``pkd``'s hand-off views of ``LIST_DEPTH`` = 24, written after its ECO round. The second uses
views written from ``pkd``'s routed database before that round (``build/pkd_pair/rehearsal``), once as the hand-off
flow wrote them and once with the changes that the specification now asks for. The third is the hand-off flow with
those changes (``flow/views.tcl``), on the database that passes ``pkd``'s sign-off, and it passes.

Hand-off views
--------------

The check fails at every corner:

.. code-block:: text

   FAIL  models slow: 110 hop paths, worst difference -10.80% (hop_frame[3] hold), 110 beyond 3%
   FAIL  models typ: 110 hop paths, worst difference -9.71% (hop_frame[3] hold), 110 beyond 3%
   FAIL  models fast: 110 hop paths, worst difference -8.93% (hop_frame[3] hold), 110 beyond 3%

.. list-table::
   :header-rows: 1

   * - corner
     - setup, views against flat
     - hold, views against flat
     - paths beyond 3%
   * - slow
     - -8.4% to -5.0%, mean -7.1%
     - -10.8% to -6.6%, mean -9.0%
     - 110 of 110
   * - typical
     - -7.6% to -4.5%, mean -6.4%
     - -9.7% to -5.7%, mean -8.1%
     - 110 of 110
   * - fast
     - -7.0% to -3.8%, mean -5.6%
     - -8.9% to -4.9%, mean -7.1%
     - 110 of 110

Four of the hops at slow, as path lengths in ns:

.. list-table::
   :header-rows: 1

   * - hop
     - setup, flat
     - setup, views
     - hold, flat
     - hold, views
   * - ``hop_valid``
     - 3.123
     - 2.967
     - 2.073
     - 1.937
   * - ``hop_ready``
     - 3.326
     - 3.155
     - 2.191
     - 1.989
   * - ``hop_data[0]``
     - 2.740
     - 2.557
     - 1.781
     - 1.624
   * - ``hop_data[47]``
     - 2.449
     - 2.284
     - 1.693
     - 1.550

The launch side agrees: ``u_upper``'s clock-to-output arc lands within 20 ps of the flat arrival at the hop. The
capture side does not. The hop is 1.2 mm of Metal4 driven by ``pkd``'s ``sg13g2_buf_2`` at the chain out pin, so at the
slow corner the edge reaches ``u_lower`` with a transition of 0.45 to 0.67 ns, and the macro's ``sg13g2_buf_1`` at the
chain in pin then takes 0.46 ns. ``write_timing_model`` measured the setup and hold arcs with an ideal edge at the
port (the views' SDC has no driving cell), and a scalar arc cannot follow the edge. The views are short on both
sides, by about 0.2 ns at slow.

Two more faults of these views showed on the way. A view written with ``test_mode`` free gives ``rst_n`` the bypass to
every register's reset, a setup arc of 3.25 ns, and the test top then misses ``rst_n[1]`` to ``u_lower/rst_n`` by
0.97 ns in ``func``. And with the SDC's 5% derates the check missed by up to 12.5%, because ``write_timing_model``
leaves ``set_timing_derate`` out of a view (views from sessions with and without it are byte for byte the same), so
the top derates ``u_upper``'s arcs but not ``u_lower``'s own input path and clock tree.

Views with the hop's edge
-------------------------

We wrote the views again from the earlier routed database, with the hop-facing inputs (``chain_in_*`` and
``chain_out_ready``) given 0.55, 0.32 and 0.19 ns of transition at slow, typical and fast, and ``test_mode`` held at
0. The check then passes at every corner, and the test top's own timing has no miss in either mode:

.. code-block:: text

   PASS  models slow: 110 hop paths, worst difference +2.13% (hop_data[43] hold), 0 beyond 3%
   PASS  models typ: 110 hop paths, worst difference +2.23% (hop_data[43] hold), 0 beyond 3%
   PASS  models fast: 110 hop paths, worst difference -2.27% (hop_frame[3] hold), 0 beyond 3%

.. list-table::
   :header-rows: 1

   * - views
     - worst difference, slow / typ / fast
     - paths beyond 3%, slow
   * - hand-off views
     - -10.8% / -9.7% / -8.9%
     - 110 of 110
   * - same flow, earlier database
     - -10.9% / -9.8% / -9.1%
     - 110 of 110
   * - earlier database, hop transition set, ``test_mode`` at 0
     - +2.1% / +2.2% / -2.3%
     - 0 of 110

Hand-off views with the hop's edges
-----------------------------------

``flow/views.tcl`` now writes each corner's view in a session of its own with ``test_mode`` at 0 and separate rise and
fall transitions on ``chain_in_*`` and ``chain_out_ready`` (0.62 and 0.51 ns at slow, 0.37 and 0.29 ns at typical, 0.22
and 0.19 ns at fast, the means of the flat hops' edges). ``make pair_flat pair_models`` on these views, with
``pkd`` and the test top rebuilt from an empty ``build/`` in the flow of commit 185b362:

.. code-block:: text

   PASS  models slow: 110 hop paths, worst difference +2.68% (hop_data[40] hold), 0 beyond 3%
   PASS  models typ: 110 hop paths, worst difference +2.55% (hop_data[40] hold), 0 beyond 3%
   PASS  models fast: 110 hop paths, worst difference +2.41% (hop_data[40] hold), 0 beyond 3%

.. list-table::
   :header-rows: 1

   * - corner
     - setup, views against flat
     - hold, views against flat
     - paths beyond 3%
   * - slow
     - -1.2% to +2.2%, mean +0.2%
     - -1.6% to +2.7%, mean +0.2%
     - 0 of 110
   * - typical
     - -1.2% to +2.1%, mean +0.1%
     - -1.5% to +2.6%, mean +0.2%
     - 0 of 110
   * - fast
     - -1.5% to +1.9%, mean +0.1%
     - -1.9% to +2.4%, mean +0.2%
     - 0 of 110

The same four hops at slow, in ns:

.. list-table::
   :header-rows: 1

   * - hop
     - setup, flat
     - setup, views
     - hold, flat
     - hold, views
   * - ``hop_valid``
     - 3.110
     - 3.143
     - 2.062
     - 2.089
   * - ``hop_ready``
     - 3.235
     - 3.229
     - 2.150
     - 2.143
   * - ``hop_data[0]``
     - 2.866
     - 2.874
     - 1.818
     - 1.824
   * - ``hop_data[40]``
     - 2.327
     - 2.379
     - 1.654
     - 1.698

The error is now spread around zero. The view takes one edge for all the receiving pins, the mean of the 55 hops, so
a hop whose own edge differs from that mean is timed a little long or short. At ``hop_data[40]`` the view's hold path
is 44 ps longer than the flat one. The flat timing of the same run has at least 4.515 ns of setup slack and 1.328 ns of
hold slack on every hop at slow (with the SDC's derates), and 0.453 ns of hold at fast.

Bad input
---------

``make pair_models_fault`` reads the fast corner's hand-off view against slow flat timing. The check fails, as it
must:

.. code-block:: text

   VIEW pkd_fast.lib stands in for pkd_slow.lib
   FAIL  models slow: 110 hop paths, worst difference -65.13% (hop_frame[3] setup), 110 beyond 3%

Open
----

The check passes at every corner, but with 0.3% to spare at slow. One rise and one fall transition a corner stand for
hop edges that spread from 0.45 to 0.82 ns (rise, slow). A per-pin transition in the views' SDC, or a chain output
driver sized so that every hop's edge is alike, would widen the margin. Not checked here: the shift mode, and the
views' other pins, which no hop path reaches.
