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

On the 14-multiplier design, after the tree and before timing repair, insertion at SS runs from 237.6 ps (``g_multiplier[3].u_multiplier.operand_a[15]``) to 307.3 ps (``g_multiplier[3].u_multiplier.operand_b[5]``), so the skew is 69.8 ps. These are placement estimates.

Routed and extracted, ``scripts/check_clock_tree.tcl`` gave:

.. list-table::
   :header-rows: 1

   * - corner (func and shift alike)
     - insertion (ps)
     - skew (ps)
   * - SS
     - 220.3 to 308.1
     - 87.8, over the 80 ps limit
   * - FF
     - 146.0 to 218.3
     - 72.3

The earliest register, ``operand_a[15]``, hangs on a net above the leaves, where the builder left it. The stage now trims such cases once after the tree. Where a net reaches a register more than 50 ps before the latest one, its registers that are more than 30 ps early move behind a buffer of their own. On the same placed database this took the estimate to 258.1 to 303.5 ps (45 ps of skew, 12 buffers). On the second layout (stack gap and denser M5 straps) the tree came out at 235.3 to 328.5 ps before the trim. The latest registers were ``u_pair_input`` registers behind copies of the pair gate at the west edge, whose leaf buffer (``clkbuf_leaf_53_clk``) took 78 ps behind a long branch. The trim counts from that one late group, so it delayed 1,146 groups, and the estimate after repair was 251.2 to 330.7 ps, 79.5 ps of skew. The trim must count from a percentile and the late branch must be shortened.

Gate-copy tree geometry and a median trim
-----------------------------------------

On the second layout's tree before the trim (placement estimate, SS, late arrival at each of 12,792 clock pins of ``clk``), the bulk lay between 258.6 ps (1st percentile) and 302.8 ps (99th), median 272.4 ps, with nine registers at 235 ps and about 200 pair-input registers between 300 and 328.5 ps. The late registers sit behind gate copies whose leaf buffers hang on ``clknet_5_10_0_clk`` and ``clknet_5_11_0_clk``. The builder had left the inner buffers of the gate-copy tree in the middle column. ``clkbuf_5_10_0_clk`` stood at x = 99.8 um and drove six leaf buffers at x = 9 to 25 um, whose inputs saw 109 to 129 ps of slew, and the late leaf buffer took 88 ps where its neighbours took about 40.

Trials on that tree, each read with the same estimate:

.. list-table::
   :header-rows: 1

   * - change
     - earliest to latest (ps)
   * - none
     - 235.3 to 328.5
   * - a BUFx12 between the driver and its loads with over 80 ps of input slew, 0.8 of the way to them
     - 235.3 to 325.7
   * - the same at half of the way, for over 80 ps or over 60 ps
     - 235.3 to 336.0
   * - every inner buffer of the gate-copy tree moved, deepest first, to the centre of its loads
     - 242.1 to 325.6
   * - moved 0.7 of the way from its driver to the centre of its loads
     - 229.3 to 294.8
   * - moved half of the way
     - 224.3 to 293.4

The stage now moves the inner buffers 0.7 of the way and then trims against the median arrival instead of the latest one. A net with a register more than 30 ps before the median gets a buffer for its registers that are more than 20 ps early. On the second layout's placed database the full stage gave 229.4 to 295.0 ps before the trim (median 269.6 ps), trimmed one group, and after repair the estimate ran from 240.7 to 294.5 ps, 53.8 ps of skew, against 79.5 ps with the old trim. Setup after repair was +28.7 ps, against +16.0 ps, and hold repair inserted 5,817 buffers. Routed and extracted in run ``signoff_clean`` (``make signoff`` from a clean checkout), ``scripts/check_clock_tree.tcl`` gave:

.. list-table::
   :header-rows: 1

   * - corner (func and shift alike)
     - insertion (ps)
     - skew (ps)
   * - SS
     - 231.5 to 282.3
     - 50.8
   * - FF
     - 148.3 to 190.1
     - 41.8

The routed skew came out 3 ps below the placement estimate after repair (53.8 ps), where on the first layout it came out 18 ps above it.

Side effects
------------

The gate copies load each enable net more, so ``repair_design`` runs again before the tree (131 buffers on 46 nets). The gates now sit at leaf depth, about 80 ps ahead of the registers that drive their enables, and the gating check on the pose gate's enable started at −294 ps. Setup repair after the tree closed it with a few resizes.

Hold repair at FF inserted 5,918 buffers, most of them on scan paths (QN to SI) and on the SRAM write data, whose Liberty asks for 50 ps of hold.
