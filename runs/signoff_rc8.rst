Run signoff_rc8: release 1.3
============================

``make signoff FLOW_THREADS=8`` ran in a clean clone of commit dc74833, with its build folder under ``/var/cache`` and the machine otherwise idle except for CI, which ran at nice 10 beside the first 36 minutes. It built the 1.2 RTL on the frozen outline with the spare-cell islands and the in-place timing ECO stage, and it ended in ``SIGNOFF PASS gae: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``. Our own checks passed, the read-back of the views ended with no error, and ``make signoff`` ended with exit 0 at 06:53:49. ``make signoff-release`` on the same build ended in ``SIGNOFF PASS gae: 29 passed``. Release 1.3 is this layout.

Flow
----

The flow reached the final database in 3 h 12 min 58 s (start 02:24:04, ``6_final.odb`` at 05:37:02), against the 2-hour target and the 1 h 56 min of ``signoff_rc7``.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - time
     - note
   * - synthesis
     - 02:28:08
     - 4 min 4 s
     - 78,046 cells
   * - floorplan
     - 02:28:38
     - 30 s
     - frozen core 213.408 x 164.160 um, die 219.024 x 168.480 um; 49 islands (37 on the lattice, 12 for the edges), 1,519 spares and 245 tie cells, 182.2 um²
   * - placement
     - 02:48:13
     - 19 min 35 s
     - -14.3 ps setup at SS after repair; CI ran beside it
   * - clock tree
     - 02:56:06
     - 7 min 53 s
     - +30.5 ps setup, +8.0 ps hold
   * - global route
     - 03:36:19
     - 40 min 13 s
     - +42.8 ps, +15.0 ps, no overflow, after two repair rounds
   * - detailed route
     - 05:19:34
     - 1 h 43 min 15 s
     - 0 violations after 8 iterations, 31.8 GB peak
   * - ECO
     - 05:36:43
     - 17 min 9 s
     - 11 hold buffers added, 22 nets rerouted in place, one round
   * - final
     - 05:37:02
     - to the database; the final report ended at 05:39:37
     - +28.3 ps, +8.3 ps in the flow's extraction

Placement (with CI beside it), the clock tree and global and detailed routing took 1.6 to 2.2 times as long as in ``signoff_rc7``, which ran on an earlier machine of the same kind. Detailed routing did about the same work, 37,878 violations after the first iteration and 0 after the eighth, but its first two iterations took 27 and 29 minutes and the whole stage used 11 h 7 min of processor time. The detailed routing recorded in ``runs/routing.rst`` used 5 h 51 min of processor time for 35,146 violations after the first iteration. We did not measure the speed of the two machines, so we can only say that the 2-hour target was missed on this machine and met by ``signoff_rc7`` on the earlier one, and that the same flow did about the same work in both runs.

The ECO stage
-------------

The routed and extracted layout read +28.3 ps setup and +5.4 ps hold in func mode, with no slew or load violation (FLW-0070). The stage found 13 hold endpoints under its 8 ps margin, added 11 hold buffers, resized nothing, moved 10 of the 11 new cells clear of the M2 wires of untouched nets, and touched 22 nets. One round routed them around 84,224 held nets with 0 violations (peak 4.9 GB), and the check over 2 boxes around the change found 50 faults, none naming a touched net (FLW-0101). The stage then read +28.3 ps setup and +8.3 ps hold with no slew or load violation (FLW-0086). Its sessions took 4 min 47 s (extraction, repair and change list), 7 min 2 s (changes and pin access, 6 min 7 s of it pin access), 1 min 35 s (routing) and 3 min 45 s (check, database and timing): 17 min 9 s on 8 threads. No other cell moved and no other net was routed again.

Sign-off
--------

Every check passed: lock, design, bench (16 of 16), coverage (100% of lines, 97.3% of branches), mutants (100% overall, 90% in control logic), gatesim (24 of 24), size, equiv, rtl, structure, crossings, placement, macros, grid, routing (0 router violations, 0 shorts, 0 opens), power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions and goals. No check faulted a spare cell. Antenna, frozen, rebuilt, levels, faults and record were not applicable. The sign-off command took 23 min 41 s.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (``eco_rc2``)
     - ``signoff_rc8``
   * - setup at SS, func
     - +31.6 ps
     - +28.3 ps
   * - hold at FF, func and shift
     - +9.0 ps
     - +11.9 ps
   * - port skew at SS, ``clk``
     - 32.6 ps
     - 26.4 ps
   * - clock skew at SS, sign-off
     - 63.5 ps
     - 61.2 ps
   * - placed cells
     - 83,030
     - 85,155, of which 1,764 spares and ties
   * - standard-cell area
     - 12,306 um²
     - 12,519 um², of which 182 um² spares and ties
   * - power at TT on the workload
     - 75.4 mW
     - 75.1 mW
   * - static IR drop, worst rail
     - 0.69%
     - 0.68% (VSS)
   * - die area
     - 36,901 um²
     - 36,901 um²
   * - wire length
     - 659,205 um
     - 661,552 um

The worst setup path at SS runs from ``u_datapath.g_operand[37].u_chain.q[1]`` to ``u_datapath.g_lane[2].u_lane.mantissa[21]``, and the worst hold path at FF from ``map_tdata[58]`` to ``u_map_loader.beat0_bits[48]``.

Own checks, views and spares
----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock tree, both modes at SS and FF
     - passed; ``clk`` 218.8 to 285.4 ps at SS, skew 66.5 ps (48.9 ps at FF); ``apb_pclk`` skew 4.2 ps
   * - SLVT share
     - passed, 8.02% of 83,391 cells, spares and ties aside
   * - fanout
     - passed; every register-driven net has at most 24 sinks; 1,234 cloned registers listed
   * - floorplan, with the spare rules
     - passed on the final layout; 49 islands, 1,764 cells with their ties, 245 tie nets
   * - scan shift through all nine chains
     - passed, 249 s
   * - four-state simulation
     - passed
   * - read-back of the views
     - 0 errors, one finding (the SRAMs have no layout in the GDS)
   * - spare reach (``make spare-reach``)
     - 23.57 um (nand2) to 24.96 um (inv), none beyond 30 um; spares 1.390% and ties 0.087% of 12,337 um² of placed standard cells

The hold buffers of the final layout, counted by ``scripts/hold_buffers.tcl`` (``make run-record``): 3,550 in all, 1,041 on scan hops, 582 on the SRAMs' write data and address, 1,154 at the ports and 773 others.

``runs/signoff_rc8_stages.rst`` is the per-stage slack table of the run and ``runs/overview_13.png`` its layout picture. ``runs/cloned_registers.txt`` is the list of cloned registers that the fanout check wrote on this layout.

Release run
-----------

``make signoff-release`` (``signoff run signoff/gae.toml --release``) ran on the build folder of this run after its sign-off run had written ``runs/signoff.csv``, beside the views and our own checks. It ended in ``SIGNOFF PASS gae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` after 27 min 59 s, with the record compared (22 of 22 items).

``--record`` wrote this run's figures into ``runs/signoff.csv``, which is committed with this record.
