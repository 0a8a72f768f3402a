Run signoff_rc12: the ECO stage with driver sizing and a full-route fallback
===========================================================================

The build folder started empty under ``/var/cache`` on a new machine, and ``make route FLOW_THREADS=8`` built the 1.4 RTL to the routed database from the files of 177a6d7. No file that the flow reads before the ECO stage changed between 177a6d7 and f42702a, so this is the routed database that ``make signoff`` builds at f42702a. The ECO stage then ran at e901077 and at f42702a with ``make gds FLOW_THREADS=8``. Sign-off was not reached in this session, and the run has no verdict.

Flow to the routed database
---------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - note
   * - synthesis to clock tree
     - 14:52:29
     - +20.92 ps setup and +4.61 ps hold after the tree, as in ``signoff_rc11``
   * - global route
     - 15:43:57
     - +6.60 ps, +14.45 ps, no overflow, as in ``signoff_rc11``
   * - detailed route
     - 17:56:03
     - 38,091 violations after the first iteration, as in ``signoff_rc11``, then 0; 2 h 1 min 54 s, 15 h 5 min of processor time, 32,918 MB peak

The detailed router took twice as long as in ``signoff_rc11`` (1 h 10 min, 7 h 45 min of processor time) for the same work, so this machine is about half as fast per core. ``make signoff-bench`` ran beside global routing at nice 10 for about ten minutes.

The ECO stage
-------------

The routed and extracted layout read +20.6 ps setup, +8.4 ps hold and 11 slew misses (FLW-0070), the figures of ``signoff_rc11``.

At e901077 the new sizing step cleared all 11 misses by resizing two drivers, but it kept its miss count in the variable that held each cell's master and place before the repair. Every cell then looked changed, none was locked for legalization, and the M2 clearance search ran over all of them. The session was stopped by hand after 40 minutes, and a probe copy of the session, which printed each changed cell, showed the cause. Commit f42702a gives the count a name of its own. It also runs ``repair_design`` only when a miss remains after sizing, because at e901077 it then added three buffers for the 10% margin alone, on nets that were under their limit on the extracted layout.

At f42702a:

::

    [INFO FLW-0133] u_datapath.g_operand[21].u_chain.q[12]$_DFF_P_: SDFHx1_ASAP7_75t_L to SDFHx2_ASAP7_75t_L for the slew on _007072_
    [INFO FLW-0133] place8011: BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L for the slew on net8010
    [INFO FLW-0134] 2 drivers resized for slew, 0 slew violations left
    [INFO FLW-0097] 2 of 2 changed cells moved clear of M2 wires
    [INFO FLW-0127] 0 cells added, 2 resized, 2 moved, 0 removed; 7 nets touched

.. list-table::
   :header-rows: 1

   * - session
     - time
     - result
   * - repair and change list
     - 5 min 33 s
     - two drivers resized, no buffer, against five buffers in ``signoff_rc11``
   * - changes and pin access
     - 11 min 28 s
     - 7 nets touched
   * - round 1
     - 7 min 23 s, check 5 min 14 s
     - router 0 violations; 7 of 435 faults in 6 boxes name a touched net, all corner spacing on M2 and M3
   * - round 2, under 7 obstructions
     - stopped by hand in its 33rd iteration
     - 4 violations after 30 iterations: an M3 short between ``_007072_`` and the held ``net7767`` at x = 46.7 um, y = 64.7 um, and three against obstructions

Sizing removed the buffers, but the resized flop's output ``_007072_`` is the enable net of the gate copies, and its sinks near x = 46.5 um are the crowded place where ``signoff_rc11`` failed. Because the resized flop was moved clear of M2 wires, that whole net was routed again among the held wires and met the same short. The round was stopped once the short stood, since the check would have sent it to the full route, and the full route (``flow/eco_reroute.tcl``, then ``flow/eco_check.tcl`` with ``ECO_ROUND=full``, as ``flow/flow.mk`` runs them) was started by hand on the same build at 19:34.

Not run and open
----------------

- The full route had not ended when this record was written. Its global route had no overflow, and its detailed route read 37,208 violations after the first iteration 7,410 after the second and 6,152 after the third, against 38,091, 7,504 and 5,784 in the layout's own detailed route, which then read 310, 15, 1, 1 and 0. It was still in its fourth iteration at 21:52, so whether it converges is not known. It ended with the session, unfinished. Run ``signoff_rc13`` took the same routed database through the ECO stage of 77f6431 instead. On this machine a detailed route of the whole layout takes about two hours, so the ECO stage took longer than its 30-minute aim whenever it falls back to the full route.
- No final database, GDS, sign-off run, own check, view or release run was made on this build.
- CI at f42702a passed in a clean clone with an empty HOME in 2,400 s at nice 10, beside the ECO stage.
