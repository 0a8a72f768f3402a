Global-route estimate against extraction
========================================

We measured how far the global-route estimate and the extracted layout differ, endpoint by endpoint, on the layout
of run ``signoff_clean`` (commit 3e734c3) and its ECO stage (run ``signoff_clean_eco``). Each figure is a slack in
ps from ``scripts/rc_correlation.tcl``, which loads one corner per session (setup at SS, hold at FF) in the func
mode, and ``scripts/rc_correlation.py``, which joins two such tables by endpoint. The layout has 27,908 endpoints.

Tables compared
---------------

* ``grt``: ``5_1_grt.odb`` with ``estimate_parasitics -global_routing`` on its stored global route, as the global
  route stage reads it after its repair.
* ``route``: ``5_route.odb`` (the same cells, detailed routed) with the flow's extraction of it
  (``5_3_eco_before.spef``).
* ``route, via R``: the same database extracted again after setting the platform's cut resistances in the
  technology, which has none of its own.
* ``final`` and ``sign-off``: ``6_final.odb`` after the ECO stage with the flow's SPEF, and the sign-off command's
  layout with its own SPEF.

Results
-------

.. list-table::
   :header-rows: 1

   * - comparison
     - endpoints
     - worst before, after
     - mean
     - median
     - 10th percentile
     - least
   * - setup, grt to route, worst 100 by route
     - 100
     - 26.2, -0.5
     - -6.8
     - -3.5
     - -23.9
     - -50.1
   * - setup, grt to route, worst 100 by grt
     - 100
     - 26.2, 24.7
     - +18.6
     - +21.5
     - +4.9
     - -2.3
   * - setup, grt to route, worst 1000 by route
     - 1000
     - 26.2, -0.5
     - +7.9
     - +8.0
     - -4.5
     - -57.6
   * - hold at FF, grt to route, worst 100 by route
     - 100
     - 4.1, -4.2
     - -1.3
     - -1.4
     - -3.9
     - -11.8
   * - hold at FF, grt to route, worst 1000 by route
     - 1000
     - 4.1, -4.2
     - -1.0
     - -1.0
     - -3.4
     - -11.8
   * - setup, route to route with via R
     - 100
     - -0.5, -0.5
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - setup and hold, final to sign-off SPEF
     - 100
     - 5.0, 5.0 and -4.4, -4.4
     - 0.0
     - 0.0
     - 0.0
     - 0.0

The difference is a spread, not an offset. Over the worst thousand endpoints the extraction is 8 ps better than the
estimate on the mean, yet a tenth of the worst hundred lose 24 ps or more and one loses 50 ps. A scale factor on the
estimate's wire RC would move the mean and leave this tail, so we kept the platform's RC values. Setting the cut
resistances changed no slack, and the sign-off command's SPEF equals the flow's, so the flow's extraction stands in
for sign-off's.

What the margins did not cover was the repair round itself. The global route stage repaired to +45.1 ps setup and
+15.0 ps hold on its own estimate, and after legalization and the incremental route the estimate read +26.2 ps and
+4.4 ps. The 2,555 hold buffers of that round, at 57% utilization, were moved by legalization, and so were the cells
that setup repair resized. The margins (45 ps setup, 15 ps hold) cover the tenth percentile of the setup spread and
the largest hold loss, so they stay. The stage now reads its figures again after each round and runs a second
round on what legalization and routing took.

Hold at the ports
-----------------

The sign-off command read +1.1 ps at FF on the worst hold path (``scan_in[7]`` to the scan input of
``u_datapath.g_sum[10].value[26]``), the flow's two-corner session +3.6 ps and a one-corner session at FF -4.4 ps,
on the same layout and SPEF. The port's input delay counts from the clock pin nearest the mean arrival, and each
session picked another pin (``u_regs.results[1288]`` at 144.9 ps in sign-off, ``u_datapath.g_rotated[4].u_cp.q[10]``
at 139.4 ps in the one-corner session). The ECO stage therefore repairs hold to 8 ps, up from 3 ps.

After the change
----------------

The same measurement on the layout of run ``signoff_rc1`` (commit 9002c19), whose global route ran the two rounds:

.. list-table::
   :header-rows: 1

   * - comparison
     - endpoints
     - worst before, after
     - mean
     - median
     - 10th percentile
     - least
   * - setup, grt to route, worst 100 by route
     - 100
     - 44.9, 39.8
     - -9.0
     - -8.4
     - -28.5
     - -38.9
   * - setup, grt to route, worst 1000 by route
     - 1000
     - 44.9, 39.8
     - +6.9
     - +6.5
     - -6.0
     - -47.6
   * - hold at FF, grt to route, worst 100 by route
     - 100
     - 11.9, 3.5
     - -5.2
     - -5.1
     - -8.0
     - -10.2
   * - hold at FF, grt to route, worst 1000 by route
     - 1000
     - 11.9, 3.5
     - -1.8
     - -1.2
     - -4.4
     - -10.4

The spread is the same as on the first layout, and the largest hold loss (10.2 ps) again lies inside the 15 ps margin. The rounds read +16.1 ps setup and -21.6 ps hold after the first round's legalization and routing, and +44.9 ps and +12.8 ps after the second. The routed layout then read +39.8 ps setup and +4.7 ps hold in the ECO stage, against -0.5 ps and +3.7 ps on the first layout, so the ECO stage had no setup to repair. It added 12 hold buffers for the 13 endpoints under its 8 ps margin, and 4 buffers and one larger cell for 5 slew pins.
