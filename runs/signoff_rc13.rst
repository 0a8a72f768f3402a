Run signoff_rc13: the incremental ECO route, signed off on the routed layout of signoff_rc12
==========================================================================================

The build folder of ``signoff_rc12`` was still on the machine. Its stamps matched the files of 77f6431 for every stage before the ECO stage (the checksums of each stage's inputs were compared with ``sha256sum -c``), so its routed database is the one that ``make signoff`` builds at 77f6431. On it, at 77f6431, ``make eco FLOW_THREADS=8``, ``make gds FLOW_THREADS=8`` and ``make --keep-going signoff-steps FLOW_THREADS=8`` ran one after the other, which are the steps of ``make signoff`` after it empties the build and routes, and then ``make signoff-release``.

The sign-off command ended in ``SIGNOFF PASS gae: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``. Our own checks passed (clock tree, SLVT share, fanout, floorplan, scan shift, four-state). Because the stages up to the routed database were not run again, this is not one uninterrupted ``make signoff``.

A ``make signoff`` in a clean clone was started at 01:59 with the scripts of that time. Its clock-tree database was byte for byte that of ``signoff_rc12``. It was stopped at 03:17 in its global route, because the trials below and its detailed route each need about 31 GB of the machine's 47 GB, and a clean run takes longer than the session had left.

The ECO stage
-------------

The extraction read +20.6 ps setup, +8.4 ps hold and 11 slew misses (FLW-0070), as in ``signoff_rc12``, and the sizing step again resized ``u_datapath.g_operand[21].u_chain.q[12]`` to SDFHx2 and ``place8011`` to BUFx3, which left no slew miss. Both cells now stay where legalization put them (one moved by 0.1 um), and the 8 untouched nets whose M2 wires cross them or lie within four sites of them were released::

    [INFO FLW-0097] 0 of 2 changed cells moved clear of M2 wires, 8 nets released
    [INFO FLW-0127] 0 cells added, 2 resized, 1 moved, 0 removed, 8 nets released; 15 nets touched
    [INFO FLW-0100] 15 touched nets to route among the wires of the others
    [INFO FLW-0086] after the ECO, func mode: setup 20.4 ps, hold 8.3 ps, 0 slew and 0 load violations

.. list-table::
   :header-rows: 1

   * - session
     - time
     - result
   * - repair and change list
     - 4 min 34 s
     - two drivers resized, no buffer
   * - changes and pin access
     - 10 min 49 s
     - 15 nets touched
   * - incremental detailed route
     - 53 min 50 s (the router 52 min 13 s, 6 h 0 min of processor time)
     - 144 violations after the first iteration, then 32, 32, 1, 1 and 0; 31,592 MB peak
   * - antennas, database and timing
     - 3 min 14 s
     - +20.4 ps setup, +8.3 ps hold, no slew or load miss

The stage took 72 min 27 s on 8 threads, over its 30-minute aim. Its first three iterations visit the whole die, about 22 minutes each on this machine.

The router kept the wires of all but 19 untouched nets, which it routed again: 9 signal nets and 10 clock nets, the roots and first levels of both clocks' trees (``clk`` from 158 to 174 um, ``clknet_1_1_0_clk`` from 161 to 137 um, ``clk_regs`` from 69 to 47 um; the other seven within 20 um). This count compares each net's wire length and shape count between ``5_route.odb`` and ``eco/eco_routed.odb`` in a probe session; the script was not kept. After the ECO our own check read 72.6 ps of clock skew at SS against the limit of 80 ps (70.4 ps in ``signoff_rc9``), and sign-off's clock and port skew checks passed.

Trials on the same routed database, before the flow's run
---------------------------------------------------------

- Rounds in place with the untouched wires held as special wires, as in ``signoff_rc12``, but with the cells kept in place and, in each later round, the held nets named beside a touched net in the earlier rounds' faults routed again with it. The checks found 27 faults on touched or released nets after round 1 and 24 after round 2, mostly corner spacing and end-of-line keep-out against other held wires. Round 3 was stopped.
- The incremental route alone, in a probe session on the placed database of that trial. It was stopped near the end of its first iteration (120 violations at 80%, 31 GB) to free the machine for the flow's own run, which repeats the same steps.

Sign-off and the steps after it
-------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - result
   * - final database and GDS
     - 04:31:11
     - +20.36 ps setup, +8.33 ps hold in the flow's extraction
   * - sign-off command
     - 05:05 (2,055 s of checks)
     - SIGNOFF PASS, 28 passed: setup +20.4 ps at SS, hold +10.2 ps at FF, clock skew 64.6 ps, port skew 30.9 ps, 75.63 mW at TT
   * - own checks, views and their read-back, spare reach
     - 05:50:44
     - own checks passed (clock skew 72.6 ps at SS in our check); read-back with 0 errors and the one finding of the empty SRAM cells, flat timing from the views +20.4 ps setup and +10.2 ps hold in func; every spare kind within 23.1 to 24.9 um of all cells, none beyond 30 um

Against ``signoff_rc9`` (release 1.4), sign-off's setup is +20.4 ps instead of +21.7 ps, hold +10.2 ps instead of +10.1 ps, port skew 30.9 ps instead of 31.3 ps, power 75.63 mW as before, and the wire length 658,744 um instead of 658,718 um (``runs/signoff.csv``).
