Run signoff_rc9: release 1.4
============================

``make signoff FLOW_THREADS=8`` ran in a clean clone of commit 7df8553, with its build folder under ``/var/cache``. It built the RTL of revision 0x03 (the frame and drain rules and the core reset edge of release 1.4) on the frozen outline of 1.3 with its spare-cell islands. The flow stopped in the ECO stage with DPL-0033. Commit 4a8d423 mends the stage, and the same build folder was then taken on from the routed database at 4a8d423 with ``make gds FLOW_THREADS=8`` and ``make --keep-going signoff-steps FLOW_THREADS=8``, the two steps of ``make signoff`` after it empties the build. Between the two commits only the ECO stage, the testbench, ``design.json``'s bench runs and documents changed, and the stamps started again from the ECO stage. The sign-off run read the testbench of 4a8d423.

It ended in ``SIGNOFF PASS gae: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``. Our own checks passed, the read-back of the views ended with no error, and ``make signoff-release`` on the same build ended in ``SIGNOFF PASS gae: 29 passed`` after 18 min 3 s, with the record compared. Because the run was taken on after a stop, it is not one uninterrupted ``make signoff``. Run ``signoff_rc10`` rebuilds it from a clean clone of 4a8d423.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - time
     - note
   * - synthesis
     - 16:05:00
     - 2 min 26 s
     - 77,841 cells
   * - floorplan
     - 16:05:17
     - 17 s
     - frozen core, 49 islands, 1,519 spares and 245 tie cells, 182.2 um²
   * - placement
     - 16:13:53
     - 8 min 36 s
     - -0.1 ps setup at SS after repair
   * - clock tree
     - 16:18:05
     - 4 min 12 s
     - +20.9 ps setup, +6.7 ps hold
   * - global route
     - 16:40:36
     - 22 min 31 s
     - +6.7 ps, +15.0 ps, no overflow, after two repair rounds
   * - detailed route
     - 17:35:24
     - 54 min 48 s
     - 0 violations after 8 iterations (26,286 after the first), 32,453 MB peak, 6 h 7 min of processor time
   * - ECO, first attempt at 7df8553
     - 17:38:07
     - 2 min 43 s
     - stopped with DPL-0033
   * - ECO at 4a8d423
     - 18:01:27
     - 16 min 4 s
     - one buffer added and one flop resized for 5 slew misses, 7 nets rerouted in place in two rounds
   * - final
     - 18:01:39
     - to the database; the GDS at 18:03:23
     - +21.7 ps, +7.3 ps in the flow's extraction

Counting the stages that built the final database, and leaving out the stopped attempt and the 7 minutes before the stage was started again, the flow took 1 h 49 min 6 s, within the 2-hour target. CI ran at nice 10 beside 20 minutes of detailed routing. On the machine of ``signoff_rc8`` the same stages took 1.6 to 2.2 times as long, and detailed routing there did more work (37,878 violations after the first iteration). We did not measure the machines' speed.

The ECO stage
-------------

The routed and extracted layout read +21.7 ps setup and +9.3 ps hold, with 5 slew violations (FLW-0070). The repair resized ``u_datapath.g_operand[21].u_chain.q[2]`` to SDFHx2 and inserted one buffer. The M2 clearance search then moved the flop onto ``_133109_`` and ``u_datapath.u_normalize_s.u_shifted.q[4]``, and ``check_placement`` stopped the stage::

   [WARNING DPL-0005] Overlap check failed (2).
    u_datapath.g_operand\[21\].u_chain.q\[2\]$_DFF_P_ (SDFHx2_ASAP7_75t_L) overlaps _133109_ (OR3x1_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed.

The search reaches 20 um, but it collected cells and M2 wires only 15 um around the changed cells. The flop stood at x = 100.98 um and the two cells at 116.0 and 117.5 um, just outside. Commit 4a8d423 collects them 25 um around. With it the search found no place clear of M2 wires within 20 um and kept the flop where legalization had put it (FLW-0096). The first routing round left 2 faults in 4 boxes around the change that named a touched net, and the second round, with 2 obstructions, left none (FLW-0101). The stage then read +21.7 ps setup and +7.3 ps hold with no slew or load violation (FLW-0086). Its sessions took 16 min 4 s on 8 threads, of which the router's step in the session that makes the changes took 3 min 39 s.

Sign-off
--------

Every check passed: lock, design, bench (16 of 16), coverage (100% of lines, 97.0% of branches), mutants (100% overall, 90% in control logic), gatesim (24 of 24), size, equiv, rtl, structure, crossings, placement, macros, grid, routing (0 violations, 0 shorts, 0 opens), power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions and goals. The crossing entry for the core's reset state matched ``u_core_reset.synced_n``. The sign-off command took 15 min 50 s.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 (``signoff_rc8``)
     - ``signoff_rc9``
   * - setup at SS, func
     - +28.3 ps
     - +21.7 ps
   * - hold at FF, func and shift
     - +11.9 ps
     - +10.1 ps
   * - port skew at SS, ``clk``
     - 26.4 ps
     - 31.3 ps
   * - clock skew at SS, sign-off
     - 61.2 ps
     - 62.5 ps
   * - placed cells
     - 85,155, of which 1,764 spares and ties
     - 85,623, of which 1,764 spares and ties
   * - standard-cell area
     - 12,519 um²
     - 12,584 um²
   * - power at TT on the workload
     - 75.1 mW
     - 75.6 mW
   * - static IR drop, worst rail
     - 0.68% (VSS)
     - 0.69% (VDD)
   * - wire length
     - 661,552 um
     - 658,718 um

The worst setup path at SS runs from ``u_datapath.g_lane[1].u_lane.guard`` to ``u_datapath.g_lane[1].u_lane.aligned[47]``, and the worst hold path at FF from ``u_datapath.g_operand[43].u_chain.q[28]`` to ``q[46]`` of the same chain.

Own checks, views and spares
----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock tree, both modes at SS and FF
     - passed; ``clk`` 220.9 to 291.3 ps at SS, skew 70.4 ps (50.8 ps at FF), within the check's 80 ps; ``apb_pclk`` skew 1.3 ps
   * - SLVT share
     - passed, 8.48% of 83,859 cells, spares and ties aside
   * - fanout
     - passed; every register-driven net has at most 24 sinks; 1,234 cloned registers listed
   * - floorplan, with the spare rules
     - passed on the final layout
   * - scan shift through all nine chains
     - passed, 129 s
   * - four-state simulation
     - passed
   * - read-back of the views
     - 0 errors, one finding (the SRAMs have no layout in the GDS)
   * - spare reach (``make spare-reach``)
     - 23.06 um (ao21) to 24.93 um (sdff), none beyond 30 um; spares 1.383% and ties 0.086% of 12,401 um² of placed standard cells

The hold buffers of the final layout, counted by ``scripts/hold_buffers.tcl`` (``make run-record``): 3,904 in all, 1,073 on scan hops, 468 on the SRAMs' write data and address, 1,300 at the ports and 1,063 others. That is 354 more than in 1.3, over the 3,700 that release 1.3 aimed at, with 146 more at the ports and 290 more among the others. We have not traced the cause.

``runs/signoff_rc9_stages.rst`` is the per-stage slack table of the run and ``runs/overview_14.png`` its layout picture. ``runs/cloned_registers.txt`` is the list that the fanout check wrote on this layout. ``--record`` wrote the run's figures into ``runs/signoff.csv``.

Not checked
-----------

- The run is not one uninterrupted ``make signoff``, and the flow time above adds up the stages that built the database.
- The resized flop of the ECO stage stands under M2 wires of untouched nets, where the stage's search found no clear place. Sign-off's routing, DRC and LVS passed on the result.
