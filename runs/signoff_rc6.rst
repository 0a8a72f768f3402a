Release 1.2 from a clean clone
==============================

Run ``signoff_rc6`` was ``make signoff FLOW_THREADS=8`` in a clean clone of commit 3a46358, with an empty build folder under ``/var/cache``. It rebuilt release 1.1 from the RTL, signed it off, ran the ECO of release 1.2 on that database, signed the ECO layout off and ran our own checks and the read-back of its views. The target ended with exit 0 after 3 h 23 min. ``make signoff-release`` followed on the same build.

The 1.2 testbench then changed, at commits 7b5c37b and 23013a6, so that it catches a mutant that an extra mutant draw had left alive (testbench note, Mutants). The layout does not depend on the testbench, so the sign-off of ``gae_eco`` was run again at 23013a6 on the build of ``signoff_rc6``. That run is ``signoff_rc6b`` below.

Release 1.1 half
----------------

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - took
   * - synthesis
     - 16:20:42
     - 2 min 50 s
   * - floorplan, grid, scan flops
     - 16:20:50
     - 8 s
   * - placement, scan chains, repair
     - 16:32:09
     - 11 min 19 s
   * - clock tree and repair
     - 16:37:01
     - 4 min 52 s
   * - global route and repair
     - 17:02:23
     - 25 min 22 s
   * - detailed route
     - 18:03:15
     - 60 min 52 s
   * - timing ECO (nothing to repair)
     - 18:05:09
     - 1 min 54 s
   * - final database, extraction and report
     - 18:07:04
     - 1 min 55 s
   * - GDS
     - 18:07:17
     - 13 s
   * - ``signoff run signoff/gae.toml --record``
     - 18:29:23
     - 22 min 6 s

The final database came 1 h 49 min after the start, against 1 h 38 min in ``signoff_rc3``. A CI run in a clean clone, testbench simulations and formal runs shared the machine during the first half, and a second CI run shared it with the sign-off run. Memory in use was about 30 GB at the samples taken during detailed routing.

The sign-off run ended in ``SIGNOFF PASS gae: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``. It wrote its 20 figures into ``runs/signoff.csv``, and the file did not change, so every recorded figure equals that of ``signoff_rc4``. The final DEF and netlist are byte for byte those of ``signoff_rc4``. The SPEF differs only in its date line, and the GDS only in its time stamps.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 174 s
   PASS  clocks       16 of 16 items passed, 683 s
   PASS  routing      6 of 6 items passed, 984 s
   PASS  drc          3 of 3 items passed, 1012 s
   PASS  gatesim      24 of 24 items passed, 1323 s
   figures: ... setup_slack_ns=0.031659 hold_slack_ns=0.009038 power_mw=75.359 ...

Release 1.2 half
----------------

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - took
   * - synthesis of the patched RTL
     - 18:32:18
     - 2 min 55 s
   * - logic difference and proofs
     - 18:33:14
     - 56 s
   * - ECO placement session
     - 18:37:39
     - 4 min 25 s
   * - ECO routing, two rounds, fill, extraction and timing
     - 18:43:50
     - 6 min 11 s
   * - GDS and timing of both layouts in both modes at SS, TT and FF
     - 18:45:54
     - 2 min 4 s
   * - views
     - 19:00:25
     - 14 min 31 s
   * - ``signoff run signoff/gae_eco.toml --record``
     - 19:24:55
     - 24 min 30 s
   * - our own checks and the read-back of the views
     - 19:40:40
     - 15 min 45 s

The ECO stage, from placement to the final database, took 10 min 36 s. As in ``eco_rc2``, the first routing round left faults around the change that named a touched net (``round 1: 8 of 101 faults around the change name a touched net``), and the second, under obstructions over them, left none. The logic difference, the patch and the ECO's final DEF and netlist are byte for byte those of ``eco_rc2``, apart from the build paths in the file headers.

The sign-off run ended in ``SIGNOFF PASS gae_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``, and its figures in ``runs/signoff.csv`` did not change from ``eco_rc2``'s.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 383 s
   PASS  routing      6 of 6 items passed, 1322 s
   PASS  mutants      2 of 2 items passed, 1433 s
   PASS  gatesim      24 of 24 items passed, 1476 s
   PASS  goals        8 of 8 items passed, 0 s

Our own checks ended in ``own checks passed: clock_tree vt_share fanout floorplan scan_shift four_state``. The scan shift simulation took 163 s against its limit of 540 s. The read-back of the views ended in ``readback: errors 0, findings 1``, the finding being the empty SRAM cells of the GDS.

Release run
-----------

``make signoff-release`` on the same build at 3a46358 ended in ``SIGNOFF PASS gae_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults`` after 33 minutes, with the record compared, while the release run of ``signoff_rc6b`` shared the machine (``runs/release.rst``).

The testbench of 23013a6
------------------------

Run ``signoff_rc6b`` was ``signoff run signoff/gae_eco.toml --record`` in a clone at 23013a6 with no local change, with its patched sources from ``make eco-sources`` and every other file of the ECO build folder taken from ``signoff_rc6`` (``-D build`` and ``-D eco`` as ``make signoff-eco`` passes them). It ended in ``SIGNOFF PASS gae_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`` after 20 minutes, with the figures in ``runs/signoff.csv`` unchanged. The bench passed all 12 runs, the mutant check gave 30 of 30 over all modules and 18 of 20 in control logic as before, and the gate-level simulations passed on both netlists. ``signoff run ... --release`` on the same folders ended in ``SIGNOFF PASS gae_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults`` after 30 minutes, with the record compared, while the release run of ``signoff_rc6`` shared the machine.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 136 s
   PASS  mutants      2 of 2 items passed, 880 s
   PASS  gatesim      24 of 24 items passed, 1185 s

Its first attempt, at f19738c, ended in ``SIGNOFF FAIL gae_eco (not signed off): 28 passed; failed: gatesim``. Every gate-level run failed at 10.9 ns, before the first APB reset had taken hold, with ``apb_prdata changed from b8071c60 to bbeadabf outside the completion of a read``. A netlist run starts its flops at random values, so the slave's outputs move before the synchronized reset reaches it, while an RTL run starts them unknown and the watch skipped them. Commit 23013a6 starts the watch when the first APB reset ends. The mutant that the watch was written for is still caught there by the ``reset_apb`` run (``--seed 2``, 29 of 30 and 19 of 20 caught, the same two survivors as with the first version of the watch).

What was not run
----------------

- The 1.1 half was not repeated at 23013a6. Between 3a46358 and 23013a6 no file that builds the 1.1 or the ECO database changed: the commits touch the 1.2 testbench patch, the formal proofs, the CI targets, the output folder of ``make signoff-early`` and the documents.
- Our own checks and the views were not run again at 23013a6, because they do not read the testbench.
- A CI run in a clean clone at f19738c shared the machine with this run's sign-off and took 23 min 4 s. On the idle machine afterwards, at 799fcde, it took 16 min 27 s.
