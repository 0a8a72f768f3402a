Clock tree and scan order for release 1.1
=========================================

Release 1.0 left 10,423 hold buffers in the final layout, 6,762 of them on scan hops between different leaves of the clock tree, and a clock skew of 79.5 ps at SS against the specification's 80 ps. We judged each change on the tree stage of one placement, the placed database of the 1.0 flow rebuilt on this machine (its placement gives the 1.0 figures, -9.54 ps setup and +19.73 ps hold after repair). The trials ran in development folders with four threads. The arrivals are the late rising arrival at SS at the 12,792 ``clk`` pins of flops and SRAMs, with placement parasitics and the M5 wire setting for clocks, before the skew trim. Hold buffers were counted by ``scripts/hold_buffers.tcl`` on the database after the tree stage's repair, with placement parasitics.

Causes
------

- Scan. The placement stitch orders each chain by location, so 9,579 of the 12,846 hops joined flops on different leaves, and the 5% derates on the unshared part of the two clock paths cost about 10 ps of hold at FF on each.
- Gate copies. The builder clusters the 985 gate copies as macro sinks, and its default cluster diameter is the die height:

  ::

      [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 168.0 um.

  One leaf buffer at x = 118 um fed a copy at x = 180 um (``u_map_store.record_clk_split_16``, 302.6 ps, 64 ps input slew).
- Register tree. Some feed buffers stood far from their leaves. The buffer at x = 37 um fed leaves at x = 105 um through 109 ps of slew, and these were the latest pins (``clknet_leaf_134`` to ``137``, 309.5 to 310.9 ps against a median of 268.0 ps). The step that moves inner buffers towards their loads covered only the gate-copy tree.
- SRAMs. Each SRAM clock buffer hung on the feed net of the nearest leaf, so the SRAMs came 10 to 27 ps after the median (``sram_clock_3`` at 295.3 ps), and the 50 ps hold of their inputs came on top.
- Input ports. Their minimum delay counts from the mean arrival, and most pair and map capture registers sit behind gate copies at the west and north edges, 5 to 30 ps after the median.

Trials
------

Each trial adds its change to the one before, except where noted.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - arrival before the trim (ps)
     - hold buffers at the tree stage: scan, SRAM, ports, other, total
   * - base
     - 1.0 tree, chains stitched again by leaf (1,377 of 12,846 hops cross leaves)
     - 229.7 to 310.9, median 268.0
     - 443, 834, 1,039, 222, 2,538
   * - 1
     - register tree's inner buffers moved towards their loads
     - 229.0 to 302.6, median 264.8
     - 406, 787, 1,035, 224, 2,452
   * - 2
     - SRAM buffers fed one level above the nearest leaf's feed net
     - 207.1 to 302.6, one SRAM two levels up at 207.1
     - 2,108 in all; the class count stopped on a buffer without pin arrivals
   * - 3
     - gate copies clustered within 20 um, SRAMs taken from ``clkbuf_leaf`` leaves only
     - 235.6 to 292.4, median 269.3
     - 392, 610, 993, 198, 2,193
   * - 4
     - SRAM buffer on the nearest net one level above the feed nets, one SRAM each; input-port leaf drivers one level up
     - 234.1 to 292.4; the last SRAM hung 156 um away at 292.4
     - 390, 739, 808, 219, 2,156
   * - 5 (kept)
     - two SRAMs at most on each of those eight nets
     - 234.1 to 296.2, median 267.7; SRAMs 234.1 to 249.2
     - 383, 560, 802, 224, 1,969
   * - 6 (dropped)
     - a leaf driver more than 35 um from its feed buffer moved to a feed net within 20 um (19 moved)
     - 229.2 to 295.3
     - not counted

The base tree at global route, with the repair there, carried 4,245 hold buffers (1,074 scan, 1,142 SRAM, 1,117 ports, 912 other), against 10,423 in the final layout of 1.0. Trial 5 went into the flow at commit bb4973f. After its repair at the tree stage the setup slack was +15.6 ps on one endpoint (``g_multiplier[0].u_multiplier.product[36]``) and +30.2 ps on the next, and the hold slack +5.5 ps. Global routing repairs both to its margins.

Trial 6 moved the four leaves at x = 105 um to a feed buffer of the gate-copy tree at (116, 160) um, which itself comes late, so they stayed at 292 to 295 ps. The gap between the SRAM stacks at the north-middle of the die (x = 105 to 118 um, y = 130 to 162 um) is served late by both trees, because the buffers that feed it stand 40 to 50 um south or west of it. It was not kept.

An earlier trial on the base tree moved each leaf driver more than 12 ps after the median to the feed net that promised the earliest arrival, one move at a time with a timing update after each (37 moves tried in 9.5 minutes). The latest pin went from 310.9 to 301.6 ps, but leaves already on the receiving nets became later (``clknet_leaf_85`` from 277.6 to 295.4 ps), so it was not taken into the flow.

What stays open
---------------

- The north-middle region above sets the latest pins (292 to 296 ps at the tree stage). A feed buffer placed inside that region, or the region's registers taken into the tree's balancing by the builder, would be the next step. Neither was tried.
- The SRAMs' inputs keep about 560 hold buffers at the tree stage, because the SRAMs' 50 ps hold exceeds what a clock about 25 ps early can take off within the skew budget.
