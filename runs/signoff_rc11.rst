Run signoff_rc11: the 1.4 RTL with the repeatable clock-tree stage
=================================================================

``make signoff FLOW_THREADS=8`` ran in a clean clone of commit 607492b, with its build folder under ``/var/cache``. It built the RTL of release 1.4 (ID revision 0x03) on the frozen outline and islands of 1.3, with the clock-tree stage of 607492b, which mirrors the cells in a session of its own (``runs/determinism.rst``). It was to be the one-pass build that ``signoff_rc9`` and ``signoff_rc10`` did not give.

The run stopped in the ECO stage twice, and it has no sign-off verdict:

- At 607492b the first routing round of the ECO stage ended its 64 iterations on one M3 short between a new net of the repair and a held net, and the stage stopped (FLW-0089).
- Commit 0ffa3e6 sends such a violation to the check of the layout around the change, which asks for another round. The same build folder was taken on at 0ffa3e6 with ``make gds FLOW_THREADS=8``, and the stamps started again from the ECO stage. The stage ran its four rounds, and the router of the last round left a short between a new net and a held one, so the stage stopped again (FLW-0089).

Release 1.4 stays the layout of ``signoff_rc9``.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - time
     - note
   * - synthesis
     - 21:52:23
     - 2 min 30 s
     - netlist byte for byte that of ``signoff_rc9``
   * - floorplan
     - 21:52:40
     - 17 s
     - database byte for byte that of ``signoff_rc9``
   * - placement
     - 22:01:47
     - 9 min 7 s
     - database byte for byte that of ``signoff_rc9``; -0.1 ps setup at SS after repair
   * - clock tree
     - 22:05:41
     - 3 min 54 s
     - ``4_1_tree.odb``, ``4_2_repaired.odb`` and ``4_cts.odb`` byte for byte those of the two stage runs of ``runs/determinism.rst``; +20.9 ps setup, +4.6 ps hold
   * - global route
     - 22:33:01
     - 27 min 20 s
     - +6.6 ps, +14.5 ps, no overflow, after two repair rounds (1,745 and 167 hold buffers)
   * - detailed route
     - 23:42:36
     - 1 h 9 min 35 s
     - 0 violations after 8 iterations (38,091 after the first), 32,321 MB peak, 7 h 45 min of processor time
   * - ECO at 607492b
     - 00:04:10
     - 21 min 34 s
     - stopped with FLW-0089 after its first routing round
   * - ECO at 0ffa3e6
     - 01:40:31
     - 1 h 21 min 21 s
     - stopped with FLW-0089 after its fourth routing round

From the clock tree to the end of detailed routing a trial ran beside the run on 4 threads for 54 minutes (``runs/clock_tree_14.rst``), with short probe sessions, so the global and detailed routes took 27 and 70 minutes against 23 and 55 in ``signoff_rc9``. The flow time of this run is not a measurement of the flow alone.

The ECO stage
-------------

The routed and extracted layout read +20.6 ps setup and +8.4 ps hold, with 11 slew violations and no load violation (FLW-0070). The repair added five buffers on long wires and reconnected 29 pins, which touched 10 nets (``eco/reports/eco_changes.txt``): ``wire14902`` to ``wire14906``, four BUFx2 and one BUFx4f, each moved clear of M2 wires (FLW-0097). Two of the new nets run to crowded sinks: ``net14902`` from ``wire14903`` at x = 37.7 um to ten gate inputs near x = 14 um, and ``net14905`` from ``wire14906`` at x = 90.2 um to two gate inputs near x = 46.5 um.

.. list-table::
   :header-rows: 1

   * - round
     - router (64 iterations each)
     - check around the change
   * - 1, at 607492b
     - 1 short on M3 between ``net14905`` and the held ``net7767``
     - not run: the stage stopped (FLW-0089)
   * - 1, at 0ffa3e6
     - the same short, passed to the check (FLW-0108)
     - 10 of 458 faults in 8 boxes name a touched net, the short and 9 corner-spacing faults
   * - 2, under 10 obstructions
     - 1 violation against an obstruction only (FLW-0107)
     - 3 of 451 faults name a touched net, corner spacing next to ``net14902`` and ``net14905``
   * - 3, under 13 obstructions
     - 1 short on M4 between ``net14905`` and the held ``net7811``, and 2 against obstructions
     - 2 of 450 faults name a touched net
   * - 4, under 15 obstructions
     - 1 short on M3 between ``net14905`` and the held ``_001642_``, and 3 against obstructions
     - not run: the stage stopped (FLW-0089)

Each round routed the touched nets again around 84,691 held nets and left a new fault near the same sinks: the held wires cannot move, and an obstruction over one fault only moves the new wire onto the next tight spot. In ``signoff_rc9`` the same stage added one buffer and resized one flop, and two rounds cleared the 7 touched nets.

Trial: releasing the held nets that a fault names
--------------------------------------------------

A scratch clone of 0ffa3e6 changed the ECO stage so that, from the second round, a held net that a fault of the round before names beside a touched net is released: its wire is removed, its guides are copied from ``5_route.odb``, it is routed with the touched nets, and the check counts it as touched. ``make eco FLOW_THREADS=8`` ran on a copy of this run's ``5_route.odb``, and rounds 2 and 3 were run by hand after a fault in the trial's own name handling stopped its first round 2.

.. list-table::
   :header-rows: 1

   * - round
     - router
     - check around the change
   * - 1
     - the same repair and the same M3 short as above
     - 10 of 458 faults name a touched net
   * - 2, 7 held nets released, 3 obstructions
     - 0 violations after 7 iterations
     - 6 of 560 faults name a touched or released net, all corner spacing against further held neighbours
   * - 3, 12 held nets released, 13 obstructions
     - 2 violations against obstructions only
     - 11 of 575 faults name a touched or released net

Releasing the held nets cleared the shorts that the obstructions could not, but each released net brought neighbours of its own into the corner-spacing check, and in round 3 the obstructions over the faults of round 1, which the trial kept, lay on nets that were now routed again. It did not converge in three rounds and is not in the flow. The trial ran beside CI.

The check's reading of fault reports has a fault of its own: the reports give net names with escaped brackets, which the check and the obstruction step read as Tcl lists, so a name like ``u_datapath.g_multiplier\[3\].u_multiplier.select_b\[14\]`` loses its escapes and no longer matches the touched net's name. A fault that names only such a touched net is therefore not counted, and only sign-off's check of the whole layout would see it. Found while writing the trial, not mended.

Not run and open
----------------

- No sign-off run, own check, view or release run was made on this build, because the stage wrote no final database.
- The stages after the clock tree ran once, so this run does not show whether they repeat.
- Repairing the slew misses by sizing their drivers up rather than by buffers on the long wires was not tried. Releasing the held nets was tried and did not converge (above).
