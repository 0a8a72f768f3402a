Run signoff_rc7: first build of release 1.3
===========================================

``make signoff FLOW_THREADS=8`` ran in a clean clone of commit 6377a55, with its build folder under ``/var/cache``. It built the 1.2 RTL with spare-cell islands and the in-place timing ECO stage, and it ended in ``SIGNOFF FAIL gae: 27 passed; failed: goals``. The one failed item was the die area: 37,138 um² against the specification's 36,900 to 36,902 um².

Cause and fix
-------------

Up to 1.2 the floorplan stage derived the core from the scan netlist's cell area at 53% utilization and 1.3:1. Every layout of 1.0 and 1.1 came from the frozen RTL, so the derived core was always the frozen one. The 1.2 RTL synthesizes to 11,549 um² of scan-netlist cells instead of 11,488 um², and the stage derived a core of 214.110 x 164.700 um in a die of 219.726 x 169.020 um. The macro row, the pins and the island lattice moved with it. Commit 0a838d7 sets the frozen core of 213.408 x 164.160 um directly, which holds the 1.2 netlist at 53.3% starting utilization. That commit's floorplan gives 49 islands (37 on the lattice, 12 added at the edges) with 1,519 spares and 245 tie cells, 182.2 um².

We checked the fix through global routing in a clean clone of 0a838d7 (run ``outline_check``, 8 threads, beside the trial below). The floorplan check passed on the placed database with a die of 219.024 x 168.480 um, 53.28% starting utilization, 49 islands and a reach of 23.6 to 24.8 um, and ``signoff run --early`` passed lock, placement, constrained, exceptions and sdc. Timing after the clock tree's repair was +30.5 ps setup and +8.0 ps hold, and after global routing's two rounds +42.7 ps setup and +14.8 ps hold with no overflow. Detailed routing and sign-off were not run on it.

A clean-clone ``make signoff`` at 0a838d7 or later has not been run yet. Until it passes, release 1.3 is not signed off.

Flow
----

The flow reached the final database in 1 h 56 min 5 s on 8 threads (start 22:33:17). CI ran at nice 10 beside the first 15 minutes. A first start of the same run at 22:01 was stopped during global routing, when its make process was killed by mistake together with a development flow, and the run was started again from an empty build folder.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - time
     - note
   * - synthesis
     - 22:36:20
     - 3 min 3 s
     - 78,046 cells
   * - floorplan
     - 22:36:37
     - 17 s
     - 51 islands on the derived outline, 1,581 spares and 255 tie cells, 189.6 um²
   * - placement
     - 22:45:42
     - 9 min 5 s
     - +13.7 ps setup at SS after repair
   * - clock tree
     - 22:49:40
     - 3 min 58 s
     - +29.8 ps setup, +8.7 ps hold
   * - global route
     - 23:11:43
     - 22 min 3 s
     - +25.7 ps, +14.9 ps, no overflow
   * - detailed route
     - 00:15:34
     - 63 min 51 s
     - 0 violations, 32.0 GB peak
   * - ECO
     - 00:29:09
     - 13 min 35 s
     - 5 cells added, 9 nets rerouted in place, one round
   * - final
     - 00:29:22
     - about 1 min to the database
     - +44.2 ps, +8.6 ps in the flow's extraction

The ECO stage found +44.1 ps setup, +3.7 ps hold and 4 slew violations on the routed layout (FLW-0070). It added 4 buffers for the slew (``wire14222`` to ``wire14225``) and one hold buffer on ``scan_in[7]`` (``hold14226``), resized and moved nothing, and touched 9 nets. The router routed them around 84,102 held nets and ended with 0 violations (peak 6.6 GB), and the check over 3 boxes found 75 faults, none naming a touched net. The stage then read +44.2 ps setup and +8.6 ps hold with no slew or load violation. Its sessions took 3 min 45 s (extraction, repair and change list), 5 min 3 s (changes and pin access), 2 min 3 s (routing) and 2 min 44 s (check, database and timing).

Sign-off
--------

Every check but goals passed on this layout: lock, design, bench (16 of 16), coverage (100% of lines, 97.3% of branches), mutants (100% overall, 90% in control logic), gatesim (24 of 24), size, equiv, rtl, structure, crossings, placement, macros, grid, routing (0 router violations), power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained and exceptions. No check faulted a spare cell. Antenna, frozen, rebuilt, levels, faults and record were not applicable.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (``eco_rc2``)
     - ``signoff_rc7``
   * - setup at SS, func
     - +31.6 ps
     - +44.2 ps
   * - hold at FF, func
     - +9.0 ps
     - +10.0 ps
   * - port skew at SS
     - 32.6 ps
     - 30.2 ps
   * - clock skew at SS, sign-off
     - 63.5 ps
     - 63.7 ps
   * - placed cells
     - 83,030
     - 85,069, of which 1,836 spares and ties
   * - power at TT on the workload
     - 75.4 mW
     - 75.0 mW
   * - static IR drop, worst rail
     - 0.69%
     - 0.69%
   * - die area
     - 36,901 um²
     - 37,138 um², over the limit

Own checks, views and spares
----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock tree, both modes at SS and FF
     - passed; ``clk`` 219.3 to 288.2 ps at SS, skew 69.0 ps; ``apb_pclk`` skew 4.2 ps
   * - SLVT share
     - passed, 8.43% of 83,233 cells, spares and ties aside
   * - fanout
     - FAILED: no source register found for ``u_datapath.g_pose[0].pose_clone[177]`` within the search depth, because three hold buffers (``hold11163``, ``hold11914``, ``hold14157``) stood between it and ``u_regs.pose[9][15]``. Every register-driven net had at most 24 sinks. Commit 320a98a passes buffers through, and the check then passes on this layout
   * - floorplan, with the spare rules
     - passed on the final layout; 51 islands, 1,836 cells with their ties
   * - scan shift through all nine chains
     - passed, 156 s
   * - four-state simulation
     - passed
   * - read-back of the views
     - 0 errors, one finding (the SRAMs have no layout in the GDS)
   * - spare reach (``make spare-reach``)
     - 24.0 um (nor2) to 25.3 um (sdff), none beyond 30 um; spares 1.448% and ties 0.091% of 12,322 um² of standard cells

The hold buffers of the final layout, counted by ``scripts/hold_buffers.tcl``: 3,490 in all, 1,069 on scan hops, 632 on the SRAMs' write data and address, 1,040 at the ports and 749 others. ``runs/signoff_rc7_stages.rst`` is the per-stage slack table of the run. ``make signoff-release`` was stopped as it started, because the run had already failed.

``--record`` wrote this run's figures into the clone's ``runs/signoff.csv``. They are not committed, because the run failed.
