Clock tree
==========

The specification allows 350 ps of insertion delay and 80 ps of skew at every flop and SRAM clock pin, across the clock gates. The stock tree missed both by far, and we changed the clock structure in four steps. The trials ran on the placed database of the 16-multiplier trial, with placement parasitics, the M5 wire setting for clocks and the SS libraries. The figures are the late rising arrival at each pin.

Stock tree
----------

``clock_tree_synthesis`` with LVT buffers put the 145 clock gates on a tree of their own (the builder counts them as macro sinks) and built a second tree below each gate:

::

    [INFO CTS-0011]  Clock net "clk" for macros has 145 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 4412 sinks.
    [INFO CTS-0010]  Clock net "u_regs.results_clk" has 1809 sinks.
    [INFO CTS-0036]  inserted 59 delay buffers

A gated register sat behind four levels above its gate and up to four below it, and the builder then delayed the free registers by up to four buffers to match. The gates' registers spread widely (the frame results gate has 1,809 registers over 121 by 41 um, each sum gate 64 registers over 110 um), so the tree below a gate was as deep as the tree above it. Insertion came out between 325 and 443 ps, the latest pin being an SRAM on a leaf 34 um away.

Changes
-------

- Each clock gate is split by recursive bisection into groups of at most 16 registers within 16 um, with a copy of the gate (ICGx4, SLVT) at each group's centre on the same enable and test enable. The copies stand at the leaves of the tree and drive their groups directly, since the builder is given only the port nets (``-clk_nets``). The 145 gates became 970 on the 14-multiplier design.
- The tree uses SLVT buffers, about 40 ps faster than LVT over the whole depth.
- Leaf clusters are held to 12 sinks within 15 um. Larger ones left leaf nets of 30 fF and 60 ps.
- Each SRAM clock pin (25 fF) gets its own BUFx12 beside the pin, fed from the net above the nearest leaf buffer, and no feed net takes two SRAMs. Three SRAMs on one net slowed every leaf below it by 70 ps.

.. list-table::
   :header-rows: 1

   * - trial (N = 16 database)
     - insertion, earliest to latest (ps)
   * - stock tree, LVT
     - 325 to 443
   * - stock tree, SLVT
     - 300 to 396
   * - gates split in groups of 24 with a tree below each copy, SLVT
     - 300 to 393
   * - gate copies driving their groups directly, groups of 24 without a span limit
     - 250 to 367 (127 ps slew on a 47 um group)
   * - groups of 16 within 16 um
     - 225 to 331
   * - leaf clusters of 12, three SRAMs on one feed net
     - 225 to 393
   * - an own buffer for each SRAM, one SRAM for each feed net
     - 240 to 302

On the 14-multiplier design, after the tree and before timing repair, insertion at SS runs from 237.6 ps (``g_multiplier[3].u_multiplier.operand_a[15]``) to 307.3 ps (``g_multiplier[3].u_multiplier.operand_b[5]``), so the skew is 69.8 ps. These are placement estimates. The routed figures at SS and FF in both modes come from ``scripts/check_clock_tree.tcl``.

Side effects
------------

The gate copies load each enable net more, so ``repair_design`` runs again before the tree (131 buffers on 46 nets). The gates now sit at leaf depth, about 80 ps ahead of the registers that drive their enables, and the gating check on the pose gate's enable started at −294 ps. Setup repair after the tree closed it with a few resizes.

Hold repair at FF inserted 5,918 buffers, most of them on scan paths (QN to SI) and on the SRAM write data, whose Liberty asks for 50 ps of hold.
