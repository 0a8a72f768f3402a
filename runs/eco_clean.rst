ECO stage on the layout of make signoff
=======================================

In run ``signoff_clean_eco`` the build folder of run ``signoff_clean`` was brought to commit bddcb94, which adds the ECO stage between detailed route and final, and ``make views FLOW_THREADS=8`` was run there. The stages up to detailed route did not run again, because their scripts and inputs are the same files (the content stamps matched). The ECO stage, final, GDS and views ran, then ``signoff run signoff/gae.toml --record`` and ``make own-checks``.

What the stage did
------------------

::

    [INFO FLW-0070] routed and extracted: setup -0.5 ps, hold 3.7 ps, 5 slew and 0 load violations
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
    [INFO FLW-0072] 3 cells new, resized or moved

The five slew pins lie on two enable nets of clock-gate copies, which got one buffer each. The one setup endpoint was mended by one larger cell, to +10.6 ps with the old wires. Hold was above the stage's 3 ps margin, so it was left alone. Every signal wire was then removed and the layout routed again on the incremental global route. The router left 38,598 violations after the first pass, 7,749 after the second and none after the last, and took 54 minutes with a peak of 34 GB on 8 threads.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_clean
     - signoff_clean_eco
   * - setup at SS (func)
     - −0.5 ps, 1 endpoint
     - +5.0 ps
   * - hold at FF
     - +1.5 ps
     - +1.1 ps
   * - slew over 320 ps at SS
     - 5 pins, up to 328.5 ps
     - none
   * - VSS IR drop
     - 2.30%
     - 2.30%
   * - clock skew, SS and FF (own check)
     - 50.8 and 41.8 ps
     - 50.6 and 41.8 ps
   * - placed cells
     - 89,183
     - 89,185

The sign-off run ended in SIGNOFF OPEN with 27 checks passed, and the only miss is the VSS IR drop on the pending list. The record check wrote 20 figures to ``runs/signoff.csv``, which later runs are compared with:

::

    OPEN  ir           1 of 2 items passed, 828 s
            fail drop/VSS: 2.3034 % (at most 2), 16.1 mV at place9878 (79.461, 79.92)
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN gae (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks all passed again (``own checks passed: clock_tree vt_share fanout floorplan scan_shift four_state``).

The IR drop is unchanged, as expected, since the grid is that of the floorplan. Its fix (the SRAM grid halo of 1.62 um, ``runs/signoff_clean.rst``) needs a run from the floorplan, which was not made here.
