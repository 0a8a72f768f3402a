ECO stage on the first routed layout
====================================

The ECO stage (``flow/eco.tcl``) was tried on the routed database of run flow_n14 (RTL b2ee3cf, the layout of the first sign-off run), before it was put into the flow. The stage extracts the routed layout with the platform's rules, as the final stage does, repairs what misses and routes again.

Extraction and repair
---------------------

The stage's own figures on that layout equal those of the first sign-off run:

::

    [INFO FLW-0070] routed and extracted: setup -44.1 ps, hold -4.9 ps, 7 slew and 0 load violations

Repair with the extracted parasitics took them to:

.. list-table::
   :header-rows: 1

   * - step
     - change
     - figure after it (in the session)
   * - ``repair_design``, 10% margins
     - 19 buffers on 14 nets, 1 resize
     - 15 slew violations found and repaired
   * - ``repair_timing -setup``, 5 ps margin
     - 7 resizes (3 larger, 4 to a faster Vt)
     - setup +8.3 ps
   * - ``repair_timing -hold`` at FF, 3 ps margin, ``scan_en`` free
     - 70 hold buffers (scan inputs and SRAM write data)
     - hold +3.1 ps

The new buffers have no extracted parasitics in the session, so their nets are estimated (``EST-0027``), and the figures after repair are estimates until the layout is extracted again.

Routing only the touched nets
-----------------------------

The first version removed the wires of the 201 nets on the 96 new, resized or moved cells, routed them globally with ``global_route -end_incremental`` and ran ``detailed_route``. The detailed router took every net's global route as its guide and routed every net again over the wires that were still in the database:

::

    Completing 80% with 2863979 violations.
    Completing 90% with 2863979 violations.

A full detailed route of this layout starts at 24,533 violations at that point. The run was stopped.

Routing every net again
-----------------------

The stage now removes every signal wire after the incremental global route and routes the whole layout again. In the trial the first pass ended at 35,825 violations, against 35,146 in the layout's own detailed route, and the second pass started normally. The trial was then stopped, because its 36 GB left no room for the detailed route of the ``make signoff`` run, so the timing of a layout routed again after the repair was not measured here. The cost is one more detailed route (about 50 minutes on 8 threads) whenever the stage finds something to repair.
