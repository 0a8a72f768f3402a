Run signoff_rc10: one-pass rebuild of 4a8d423, stopped out of memory
=====================================================================

``make signoff FLOW_THREADS=8`` ran in a clean clone of commit 4a8d423, with its build folder under ``/var/cache``, to rebuild release 1.4 in one pass. Run ``signoff_rc9`` had built the same sources, but was taken on from its routed database after the ECO stage stopped. The run started at 17:45:46 at nice 10 beside the steps that took ``signoff_rc9`` on, and ran at nice 0 from 18:40, during its global route.

The kernel killed its detailed router at 19:34, in the iteration that the router numbers 3rd, with 31,562,376 kB resident, while an ECO trial on the routed database of ``signoff_rc9`` ran a routing session of 17 GB beside it (``runs/eco_stage.rst``)::

   Out of memory: Killed process 6822 (openroad.bin) total-vm:32491120kB, anon-rss:31562376kB
   make[1]: *** [flow/flow.mk:123: /work/rc11/build/gae/5_route.odb] Error 137

The fault was ours: the machine has 47 GB, detailed routing peaks at about 32 GB, and the trial should not have routed beside it. The run was not started again, because a full pass would not have ended within the session.

.. list-table::
   :header-rows: 1

   * - stage
     - ``signoff_rc9``
     - ``signoff_rc10``
   * - synthesis, floorplan, placement
     - 
     - the synthesized netlist and the floorplan and placement databases byte for byte equal to those of ``signoff_rc9``
   * - clock tree
     - +20.9 ps setup, +6.7 ps hold
     - the same slacks, but a database that differs in its bytes
   * - global route, after repair
     - +6.7 ps, +15.0 ps; round 2 began at +7.2 ps, +6.5 ps
     - +7.5 ps, +14.5 ps; round 2 began at +1.7 ps, +10.0 ps
   * - detailed route
     - 26,286, 6,466 and 5,421 violations after the first three iterations
     - 26,198, 6,544 and 5,393, then killed

The flow therefore does not repeat exactly from the clock tree on at a fixed thread count on this machine, although the first three stages did. We did not find which step of the clock-tree stage differs. A one-pass ``make signoff`` of 4a8d423 has not yet ended, so release 1.4 rests on ``signoff_rc9`` alone.
