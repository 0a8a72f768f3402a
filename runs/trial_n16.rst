First trial at 16 multipliers
=============================

The first synthesis of the full RTL (commit 3624429, ``MULTIPLIERS`` = 16) was taken through our floorplan and placement at SS, with scan flip-flops, clock gates, 5% OCV and 27 ps of uncertainty, but without timing repair. It decided two things: the multiplier count, and the first RTL fixes for timing.

Size
----

Synthesis gave 84,260 cells (18,283 um² with the macros), and placement 83,620 cells plus 5,342 taps, of which 13,098 are scan flip-flops and 6,068 buffers. The target was 50,000 placed cells at N = 16. The datapath is the larger part (about 59,000 cells in a separate mapping of it alone), with about 1,800 cells in each multiplier against the 1,000 of the original estimate, 3,300 flip-flops of values held across rounds, and nine group normalizations.

Among the sizes whose throughput is in proportion (14, 16, 18 and 21), 14 comes nearest 50,000 cells, at about 79,000. The count is still far off at the end of the range, so we set ``MULTIPLIERS`` to 14 (II = 9, L = 83, 125 M pairs/s) and corrected the planned size in the specification. No function was cut.

Timing
------

WNS was −422 ps and TNS −6.4 ns. Every one of the worst paths starts at ``pair_tvalid``, which has 445 ps outside the macro, and runs through the frame controller and the half lock:

::

    Startpoint: pair_tvalid (input port clocked by clk)
    Endpoint: u_map_loader.map_held$_SDFF_PP0_
                            445.00  445.00 ^ input external delay
         2    4.70   52.51  110.21  705.41 v _118189_/Y (OR3x1_ASAP7_75t_L)
                                   1260.96   data arrival time
                                   -422.14   slack (VIOLATED)

The chain of OR3 gates is the 65,536-pair limit compared against a count that the same acceptance increments. The loader sits under the north edge, far from the west pins. The fix is in the RTL. The acceptance is registered by the west pins, and the frame state, the count, the length limit and the half lock follow from it a cycle later.

Inside the datapath the worst endpoints were a multiplier's final add and accumulate (−84 ps), operand selects (−50 ps) and the 64-bit sums (−10 ps), all before gate sizing.

.. list-table::
   :header-rows: 1

   * - endpoint group
     - worst slack (ps)
   * - half lock and ``map_tready``
     - −422
   * - frame pair count
     - −226
   * - multiplier final add
     - −84
   * - operand select
     - −50
   * - register read select
     - −15
   * - 64-bit sums
     - −10

Not checked in this run: the clock tree, routing, the FF corner and the ``shift`` mode, which was judged only by the early sign-off run's constraint checks.
