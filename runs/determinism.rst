Repeatability of the clock-tree stage
=====================================

Runs ``signoff_rc9`` and ``signoff_rc10`` (both ``make signoff FLOW_THREADS=8`` at the 1.4 RTL) differed from the clock tree on. A third start of the same inputs, ``make signoff FLOW_THREADS=8`` from a clean clone of 39f1e58 (a change to the documents alone), was stopped in its global route once the cause below was found; it was not restarted, because the flow was then changed.

Where the runs part
-------------------

- The netlist and the databases of synthesis, floorplan, global placement, scan stitching, placement and the built tree (``1_synth.v``, ``1_synth.odb``, ``2_floorplan.odb``, ``3_1_global_place.odb``, ``3_2_scan.odb``, ``3_place.odb``, ``4_1_tree.odb``) of the third start were byte for byte those of ``signoff_rc9``.
- Its clock-tree log matched ``signoff_rc9``'s line for line, with the thread count line and run times aside, up to the mirroring at the end of the stage: ``HPWL after 559115.0 u`` against ``559114.1 u``. ``4_cts.odb`` differed, and so did every stage after it.

What the mirroring does
-----------------------

Probes on the databases of ``signoff_rc9``, each in a new OpenROAD session:

.. list-table::
   :header-rows: 1

   * - session, run twice or three times
     - result
   * - ``read_db 4_1_tree.odb``, ``optimize_mirroring``, ``write_db``; 1 thread, three times
     - 23,305 cells mirrored each time, the three databases identical
   * - ``read_db 4_cts.odb``, ``repair_timing -hold -hold_margin 14`` (1,160 buffers), ``detailed_placement``, ``optimize_mirroring``, ``write_db``; 4 threads, twice side by side
     - 25,238 against 25,236 cells mirrored, HPWL 560,250.5 against 560,250.4 um; the databases differed
   * - the same session without ``optimize_mirroring``, then a new session with ``read_db``, ``optimize_mirroring``, ``write_db``; 4 threads, twice side by side
     - the databases before the mirroring identical; 25,238 cells mirrored each time, HPWL 560,250.7 um, the mirrored databases identical

So the mirroring repeats on a database read in a new session, but not in the session where the multithreaded repair ran before it. The placement stage ends the same way (repair, ``detailed_placement``, ``improve_placement``, ``optimize_mirroring``), and its database was the same in all three starts; it was not changed.

The change
----------

The clock-tree stage now writes ``4_2_repaired.odb`` after the repair and legalization, and ``flow/cts_mirror.tcl`` mirrors it in a session of its own, writes ``4_cts.odb`` and reports the timing after repair. Both sessions log to ``logs/4_cts.log``.

``make cts FLOW_THREADS=8`` on a copy of ``signoff_rc9``'s ``3_place.odb``, run twice one after the other in two build folders, 4 min 12 s and 4 min 15 s:

- ``4_1_tree.odb``, ``4_2_repaired.odb`` and ``4_cts.odb`` of the two runs were identical (24,588 cells mirrored, HPWL 559,114.1 um).
- The timing after repair read +20.92 ps setup and +4.61 ps hold, against +20.92 and +6.66 ps in ``signoff_rc9``. The session of ``signoff_rc9`` had read the SDC, whose port budgets count from the clock arrivals, before the skew trim and the port-register moves; the new session reads it after them, as the global-route stage does. The 2 ps of hold were not traced further.

Run ``signoff_rc11``, ``make signoff FLOW_THREADS=8`` from a clean clone of 607492b, then built ``4_1_tree.odb``, ``4_2_repaired.odb`` and ``4_cts.odb`` byte for byte as these two runs did, so three builds of the stage from the same placed database agree.

The stages after the clock tree were not run twice with this flow: ``signoff_rc11`` stopped in its ECO stage (``runs/signoff_rc11.rst``), and no other build of this flow went past the clock tree. Whether they repeat is not known.
