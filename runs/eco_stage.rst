Timing ECO stage in place
=========================

Up to release 1.2 the ECO stage of the base flow repaired the extracted routed layout and then removed every signal wire and routed the whole layout again, because a fresh detailed router took every net's global route as its guide and ignored the wires in the database. That took about an hour in ``signoff_rc1``. From release 1.3 the stage reuses the incremental method of the 1.2 functional ECO and works in five kinds of session:

- ``flow/eco.tcl`` extracts the routed layout and repairs slew, load, setup at SS and hold at FF to its margins (5 and 8 ps). Extraction drops the router's patches from the wires, so this session never writes its database. It legalizes the new and resized cells around the locked others, moves each new cell clear of the M2 wires of untouched nets, and writes the repair as a change list. With nothing to repair it copies the routed database, as before.
- ``flow/eco_apply.tcl`` makes the changes on the routed database as the router left it, removes the wires of the touched nets only, reroutes them globally, drops every other guide and finds the access points.
- Each round of ``flow/eco_route.tcl`` holds every untouched net as special wires and routes the touched nets around them. ``flow/eco_check.tcl`` then runs the router's own check over a box around each touched net and writes the stage's database when no fault names a touched net. A fault starts another round with an obstruction over it, four rounds at most.

Trial on the 1.1 layout
-----------------------

We tried the stage on the routed database of ``signoff_rc6`` (release 1.1), which meets both margins, with the margins raised to 35 ps for setup and 12 ps for hold so that it had something to repair, on 6 threads while a placement ran beside it. Three faults of the first version showed up, and each was fixed before the next attempt.

.. list-table::
   :header-rows: 1

   * - attempt
     - what happened
     - fix
   * - 1
     - 11 hold buffers added and one flop swapped to SLVT, 27 nets touched. The router ended with a short on M2 between a new buffer's net (``net15013``) and the held wire of ``_011166_`` after 64 iterations (FLW-0089)
     - new cells move clear of untouched M2 wires, as in the 1.2 ECO
   * - 2
     - the move took the resized flop off its row (DPL-0004, placed-in-rows check)
     - candidate places must lie inside a row segment, and a resized cell with no M2 wire over it stays where legalization put it
   * - 3
     - round 1 routed with 0 violations, and the check found 4 corner-spacing faults on touched nets among 1,350 in one box around the whole change. Round 2 routed under 4 obstructions with 0 violations. Its check was killed by the kernel at 42.7 GB
     - each touched net's pins with a 3 um margin make a box, overlapping boxes merge, and each box is checked on its own
   * - 3, check again
     - round 2's check over 5 boxes: 0 of 119 faults name a touched net, 7.1 GB peak, 3 min 4 s
     -

After the stage the layout read +36.5 ps setup and +12.0 ps hold in func mode, with no slew or load violation (FLW-0086), against +31.7 ps and +9.0 ps before. The sessions of the third attempt took 3 min 35 s (repair and change list), 5 min 37 s (changes and pin access, of which 4 min 32 s was pin access), 2 min 37 s and 2 min 29 s (the two routing rounds) and 4 min 44 s and 3 min 4 s (the checks, the first with one box), about 22 minutes in all on 6 threads. Sign-off was not run on this trial layout, which was a development copy of 1.1. The trial on the 1.3 layout below carries sign-off's verdict.

In the first 1.3 build
----------------------

The stage had work in run ``signoff_rc7`` itself (``runs/signoff_rc7.rst``). The routed layout read +44.1 ps setup, +3.7 ps hold and 4 slew violations. The stage added 4 buffers for the slew and one hold buffer, resized and moved nothing, and touched 9 nets. One round routed them around 84,102 held nets with 0 violations, and the check over 3 boxes found no fault on a touched net. The stage took 13 min 35 s on 8 threads and ended at +44.2 ps setup and +8.6 ps hold. Sign-off passed routing, DRC, LVS and timing in both modes at every corner on the result. The run failed on the die area alone, which the ECO stage does not touch.

In the release build
--------------------

In run ``signoff_rc8`` (``runs/signoff_rc8.rst``), the build of release 1.3 on the frozen outline, the routed layout read +28.3 ps setup and +5.4 ps hold with no slew or load violation. The stage found 13 hold endpoints under its 8 ps margin, added 11 hold buffers, resized nothing, moved 10 of the new cells clear of M2 wires of untouched nets, and touched 22 nets. One round routed them around 84,224 held nets with 0 violations (peak 4.9 GB), and the check over 2 boxes found 50 faults, none naming a touched net. The stage ended at +28.3 ps setup and +8.3 ps hold and took 17 min 9 s on 8 threads: 4 min 47 s for extraction, repair and change list, 7 min 2 s for the changes and pin access, 1 min 35 s for routing and 3 min 45 s for the check, database and timing. Sign-off passed every check on the result (``SIGNOFF PASS gae: 28 passed``).

Trial on the 1.3 layout with raised margins
-------------------------------------------

To see the stage on a larger repair, we ran it again on the routed database of ``signoff_rc7`` in a folder of its own, with the margins raised to 50 ps for setup and 12 ps for hold, on 8 threads while the views and own checks of ``signoff_rc7`` ran beside it. The repair added 27 cells, resized 20 and moved 17 of them clear of M2 wires, and touched 122 nets, among them the clock nets of the moved flops. Round 1 routed them with 0 violations.

- The first check, with one box around each touched net, was killed by the kernel at 35.8 GB: the clock nets' boxes merged into one box over most of the die. The check now marks 20 um tiles under each touched net's pins and wire shapes and checks runs of up to three tiles. On the same database it checked 18 boxes in a session of 3 min 50 s and 9.8 GB, and found 21 of 582 faults on touched nets, 17 of them corner spacing on M2 and M3.
- Round 2, under 21 obstructions, ended its 64 iterations with 2 violations, both shorts between a touched net (``_005676_``) and an obstruction over a fault at its pin. Such a violation goes with the obstruction, so the routing session now leaves violations that name only an obstruction to the check and stops on any other.
- Round 2's check found none of 561 faults on a touched net, and the stage ended at +39.0 ps setup and +12.0 ps hold with no slew or load violation. The setup repair had not reached its raised 50 ps margin.

Sign-off on the trial's final layout (``signoff run signoff/gae.toml``, not recorded) ended in ``SIGNOFF FAIL gae: 28 passed; failed: goals``, the die area that the layout inherits from ``signoff_rc7``. Routing (0 router violations), DRC, LVS, equivalence, gate-level simulation and timing in both modes at every corner passed, at +39.0 ps setup and +12.0 ps hold (func), with a clock skew of 63.8 ps against 63.7 ps before the trial's repair.

.. list-table::
   :header-rows: 1

   * - session
     - time
   * - repair and change list
     - 4 min 12 s
   * - changes and pin access
     - 6 min 58 s
   * - routing, round 1
     - 7 min 19 s
   * - check, round 1 (tiles)
     - 3 min 50 s
   * - routing, round 2
     - 12 min 59 s
   * - check, round 2, database and timing
     - 5 min 28 s
   * - in all
     - 40 min 46 s

The stage stayed in place: no cell outside the 47 changed ones moved, and only the 122 touched nets were routed again. It took longer than the 30 minutes that the release asks for. Round 2 spent 64 iterations on the two violations against its own obstructions, and the machine ran the views and own checks of ``signoff_rc7``, a second flow through global routing and CI beside it, at a load of about 14 on 15 cores. The first attempt at round 2 and the killed check are left out of the times above. The repair in ``signoff_rc7`` itself, 9 nets, took 13 min 35 s.

Trial on the release layout: setup repair stops
-----------------------------------------------

After ``signoff_rc8`` we ran the stage again on that run's routed database, in a folder of its own on 8 threads with CI beside it at nice 10, with the margins raised to 50 ps for setup and 12 ps for hold as in the trial above, to time a larger repair on an idle machine. It did not get that far. The routed layout read +28.3 ps setup and +5.4 ps hold, and the setup repair found 36 endpoints under its margin. After at least 19 resizes it stopped with::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_datapath.g_lane\[3\].u_lane.u_slot_clone_low.position\[3\]$_SDFF_PP0_/QN' and net '_001459_' at grid (54435, 56145): found route to 2 pins, expected 4

so no change list was written. Two changes to ``flow/eco.tcl`` were tried on the same database and neither was kept:

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - no incremental global route in the repair session, which never writes its database, so that the repair would estimate the changed nets from their placement
     - the repair crashed (signal 11) in the global router's callback ``grt::GlobalRouter::addDirtyNet`` from ``odb::dbInst::swapMaster`` at its first resize
   * - a full global route of every net (layer adjustment 0.25, as at the global-route stage) ahead of the incremental one, in case the guides that the routed database kept for the net were stale
     - the same RSZ-0074 on the same net at the same grid point, so the guides were not the cause

The net is a scan-hop and data net of five pins: the driver (``QN`` of the slot-position clone), a scan input 11 um away, and three loads (``place9349``, ``_109637_``, ``_109640_``) whose cells lie within 2.1 um of the driver's cell (lower-left corners), around the grid point that the error names; the routed database keeps 16 guides for it. We did not find why the resizer's tree from the global route misses two of the pins. The release run itself repaired hold only and did not meet this. Until the cause is found, a setup repair in the ECO stage can stop on this layout, and the stage's time on a large repair is known only from the trial on the layout of ``signoff_rc7`` above.

In the 1.4 build
----------------

In run ``signoff_rc9`` (``runs/signoff_rc9.rst``) the routed layout read +21.7 ps setup, +9.3 ps hold and 5 slew violations. The stage resized one flop to SDFHx2 and added one buffer. The M2 clearance search then moved the flop onto two cells, and ``check_placement`` stopped the stage with DPL-0033, because the search reaches 20 um but collected cells and M2 wires only 15 um around the changed cells. Commit 4a8d423 collects them 25 um around. The stage then kept the flop where legalization had put it, under M2 wires, since no clear place lay within 20 um (FLW-0096). It touched 7 nets, routed them in two rounds (2 faults on touched nets in 4 boxes after the first), ended at +21.7 ps setup and +7.3 ps hold, and took 16 min 4 s on 8 threads. Sign-off passed every check on the result.

Trial on the 1.4 layout with raised margins
-------------------------------------------

We ran the stage again on the routed database of ``signoff_rc9``, in a folder of its own at nice 10 on 4 threads beside the detailed routing of ``signoff_rc10``, with the margins of 50 ps for setup and 12 ps for hold of the trials above. The setup repair did not stop this time. It found 18 endpoints under its margin, resized 8 cells and ended without reaching the margin (RSZ-0062, +21.7 ps), and the hold repair added 6 buffers. With the slew repair the stage added 7 cells, resized 7 and moved 6, touched 34 nets, and kept the resized flop of the release run under M2 wires again (FLW-0096). The first routing round left 41 faults on touched nets in 15 boxes. We stopped the trial in its second round, about 34 minutes into that round's routing session, which held 17 GB and had pushed ``signoff_rc10`` out of memory. The trial says only that the RSZ-0074 stop of the 1.3 layout did not recur on this one. Its time and its end state were not measured.
