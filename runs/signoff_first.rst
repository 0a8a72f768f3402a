First sign-off run
==================

The first layout of the 14-multiplier design (commit b2ee3cf, flow as in the clock tree and routing records) went through the whole ``signoff run signoff/gae.toml`` and our own checks. It is not signed off. The decks ran in a second pass, because the first GDS was written under a name without its extension and KLayout refused it.

::

    SIGNOFF FAIL gae (not signed off): 21 passed; failed: structure, routing, ir, drc, lvs, slack, electrical, record

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, crossings, placement, macros, grid, parasitics, corners, clocks, sdc, constrained, exceptions, power, goals, and drc and lvs in the second pass. The antenna check is not applicable, since the kit has no antenna rules. The DRC deck ran on 75 of the die's 374 windows, and 49,163 markers in the 15 rules that stock blocks also break were not judged. LVS traced the GDS's metal to the cells' pins, with the SRAMs as black boxes.

.. list-table::
   :header-rows: 1

   * - failed item
     - figure
     - cause
     - fix for the next run
   * - slack, setup/func/SS
     - −44.1 ps, 18 endpoints
     - extracted loads 15 to 30% above the global-route estimate
     - setup margin of 45 ps at global route and 30 ps after the tree
   * - slack, hold/func and hold/shift at FF
     - −4.9 ps, 29 endpoints (scan paths)
     - the same, on short paths after the incremental route
     - hold margin of 15 ps at global route
   * - electrical, slew at SS
     - 7 pins up to 326.9 ps (limit 320)
     - 10% slew margin not enough for the extracted loads
     - 25% slew and 20% load margin
   * - routing, Metal_Spacing/M4
     - 2 markers
     - the 256x34 stacks abutted, with ``rd_out[0]`` 48 nm from the common edge
     - 1.08 um between the macros of a stack
   * - structure, undriven and drivers
     - 9 hold buffers with an undriven input, 9 ``scan_in`` nets with two drivers
     - the scan stitching moved each ``scan_in`` port to a new net and left its old net, named like the port, inside, and the written netlist then joined the two
     - the port keeps its net, and its loads move to a new one
   * - structure, unread_input
     - 16 inputs
     - ``apb_paddr[1:0]`` and ``apb_pwdata[31:18]`` are unused by design
     - listed under ``[[allow]]`` with the interface note's reason
   * - ir, drop/VSS
     - 3.66% (25.6 mV, limit 2%)
     - three top-level clock buffers side by side on one rail segment at (74, 80) um, fed over 18 nm M1 and M2 rails between M5 straps 5.4 um apart
     - M5 straps every 2.7 um
   * - record
     - no row in ``runs/signoff.csv``
     - the first run
     - run with ``--record`` on the first layout that passes

VDD dropped 1.3%. Power was 75 mW on the workload.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock tree, func and shift at SS
     - fail: insertion 220.3 to 308.1 ps, skew 87.8 ps
   * - clock tree, func and shift at FF
     - pass: insertion 146.0 to 218.3 ps, skew 72.3 ps
   * - SLVT share
     - pass: 5,956 of 85,800 cells (6.9%)
   * - register-driven fanout
     - pass: at most 24 sinks, 1,234 cloned registers listed
   * - floorplan on the final layout
     - pass, no signal wire above M7

The earliest register at SS, ``g_multiplier[3].u_multiplier.operand_a[15]``, hangs on a net above the leaves of the tree. The clock tree stage now moves registers that arrive more than 30 ps early, on a net that reaches one more than 50 ps early, behind a buffer of their own. On the same database this took the placement estimate from 237.6 to 308.0 ps down to 258.1 to 303.5 ps.

Each own check was also run once on a bad input and failed as it should: the clock tree check on the stock tree of the 16-multiplier trial (insertion 396.5 ps, skew 94.2 ps) and without its SPEF, the Vt check on a copy with a third of the LVT cells swapped to SLVT (37.9%), the fanout check on a copy with 30 extra scan inputs on one register's net (37 sinks), and the floorplan check on an unrouted final database (no routed signal wire).
