make signoff with the new grid and the two repair rounds
========================================================

Run ``signoff_rc1`` was ``make signoff FLOW_THREADS=8`` in a fresh clone of commit 9002c19 (RTL b2ee3cf), with an empty build folder. It ran from synthesis through the ECO stage to GDS and the views, then ``signoff run signoff/gae.toml --record`` and our own checks, in 3 hours 20 minutes. Against run ``signoff_clean_eco`` it has the SRAM grid halo of 1.62 um, the second repair round at global route and the ECO stage's hold margin of 8 ps.

The sign-off command passed every check but one, and that one failed only on its bookkeeping:

::

    FAIL  ir           2 of 3 items passed, 737 s
            fail pending/drop/VSS: nothing fails under the pending row gae:ir:drop/VSS: remove the row
    SIGNOFF FAIL gae (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both rails were under 2%, so the pending row no longer matched a failure. Commit ac65452 emptied the pending list, and ``signoff run signoff/gae.toml --record`` on the same build folder at that commit ended in SIGNOFF PASS:

::

    PASS  ir           2 of 2 items passed, 852 s
    SIGNOFF PASS gae: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv``. Our own checks passed in the run, and the fanout check, the only one whose script changed at ac65452, passed again there. Run ``signoff_rc2`` repeats ``make signoff`` from a clean clone of ac65452, so that one commit carries the whole run and its verdict (see the end of this record).

Stages
------

The table is generated from the run's logs by ``scripts/stage_table.py`` (``runs/signoff_rc1_stages.rst``).

.. include:: signoff_rc1_stages.rst

The routed layout read +39.8 ps setup and +4.7 ps hold when the ECO stage extracted it, against −0.5 ps and +3.7 ps on the first layout. The ECO stage added 12 hold buffers for the 13 endpoints under its 8 ps margin, and 4 buffers and one larger cell for 5 pins over the slew limit, then routed the whole layout again (0 violations, 53 minutes, peak 33.9 GB). ``runs/rc_correlation.rst`` gives the measured spread between the global-route estimate and extraction that set the margins.

IR drop
-------

The last VSS rail under the macro row now has its via stacks, and the hot row is gone. The worst point of both rails is now the same clock buffer in the dense standard-cell area west of the 256x34 stack, and the two grids read alike.

.. list-table::
   :header-rows: 1

   * - rail
     - signoff_clean_eco
     - signoff_rc1
   * - VSS
     - 2.30%, 16.1 mV at ``place9878`` (79.461, 79.920), the rail under the 256x128 macros
     - 0.74%, 5.2 mV at ``clkbuf_5_14_0_clk_regs`` (40.392, 133.380)
   * - VDD
     - 0.75%, 5.2 mV at ``clkbuf_5_14_0_clk_regs`` (40.392, 133.110)
     - 0.71%, 5.0 mV at ``clkbuf_5_14_0_clk_regs`` (40.392, 133.650)

``ir_vss_before.png`` and ``ir_vss_after.png`` show the VSS drop maps of both runs on one scale (``scripts/ir_map.py``, largest drop in each 5.4 um bin). The drop is the sign-off command's static analysis at TT with the workload's power, with ideal supplies on the ten M9 straps of each rail.

Hold buffers
------------

Hold repair left 10,423 buffers in the final layout (5,834 after the tree, 3,558 and 1,019 in the two rounds at global route, 12 in the ECO stage), 11.6% of the 89,919 placed cells. ``scripts/hold_buffers.tcl`` traces each chain of them at FF and classes it by what it connects:

.. list-table::
   :header-rows: 1

   * - class
     - buffers
     - chains
     - endpoints
     - added delay, median and 90th percentile (ps)
     - present hold slack, median (ps)
   * - scan QN to SI
     - 6,762
     - 5,055
     - 5,055
     - 13.2, 25.7
     - 23.4
   * - SRAM write data and address
     - 1,204
     - 389
     - 772
     - 32.1, 60.5
     - 44.2
   * - ports
     - 1,153
     - 555
     - 412
     - 28.2, 37.9
     - 18.0
   * - other
     - 1,304
     - 952
     - 1,335
     - 12.9, 24.5
     - 22.8

The added delay is what each path would miss at FF without its chain, less the repair margin. The causes:

- Scan hops. The launch and capture clocks of a buffered scan hop differ by under 1 ps at the median, but the 5% derates on the part of the tree that the two flip-flops do not share cost 10.4 ps, and a bare QN to SI hop does not cover that with the 8 ps uncertainty. 5,398 of the 9,579 hops between different tree leaves carry buffers, against 97 of the 3,267 hops within one leaf. The chains are stitched by placement before the tree exists. Ordering each chain by leaf after the tree is built would leave about 1,700 leaf changes instead of 9,579, which by the present rates removes about three quarters of this class. That estimate was not run.
- SRAM inputs. The SRAMs hang on the register tree and their write-data flip-flops mostly sit behind clock-gate copies, so 928 of 975 pairs share only the clock port, at a median penalty of 25.8 ps. The SRAMs' 50 ps hold time needs some delay whatever the tree does.
- Ports. Every chain starts at an input port (``pair_tdata``, ``map_tdata``, APB, ``scan_in`` and the resets), because the minimum input delay is 0 from the mean arrival.
- Other. Flip-flop to flip-flop paths between different leaves, by the same mechanism as the scan hops.

None of these was changed in this run. They stand as a known weakness. About 12% of the placed cells are hold buffers, and the scan reorder is the largest single fix.

Clock tree
----------

Our own clock check passed with less room than on the first layout:

::

    clk 12792 225.9 305.5 79.5 u_datapath.g_lane[1].u_lane.shift[3]$_DFF_P_/CLK u_datapath.g_multiplier[3].u_multiplier.operand_a[12]$_DFF_P_/CLK
    clock tree check (func, ss): insertion and skew within 350.0 and 80.0 ps

Skew at SS rose from 50.6 to 79.5 ps against 80 ps, and the sign-off command's port skew at SS from 24.8 to 41.4 ps against 44.45 ps. The rise was already there when the tree was built. The tree stage's own report gave the arrival before its trim as 229.7 to 310.9 ps on this placement, against 229.4 to 295.0 ps on the first layout, with the latest pins on the registers of multiplier 3:

::

    [INFO FLW-0046] clock arrival at 12792 pins before the trim: 229.7 to 310.9 ps, median 268.0 ps
    [INFO FLW-0043] median clock arrival 268.0 ps, 1 groups of early registers delayed by a buffer

The placement differs from the first layout's because the grid changed, and the tree built on it has a few late leaves (``clkbuf_leaf_138_clk_regs``, 73 ps into 8.6 fF on the early path at SS, wire included). The trim delays early groups only, so it does not pull such leaves in. Only 16 of the 2,064 clock cells moved in the later stages, by 7.3 um in total. A trim that also speeds up late leaves would restore the margin, and it was not tried in this run. The margin of 0.5 ps is a weakness.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_clean_eco
     - signoff_rc1
   * - sign-off verdict
     - OPEN, 27 passed, IR drop pending
     - FAIL on the stale pending row at 9002c19, and PASS, 28 passed, at ac65452 on the same layout
   * - setup at SS (func)
     - +5.0 ps
     - +37.9 ps
   * - hold at FF
     - +1.1 ps
     - +9.9 ps
   * - hold at SS and TT
     - +16.6 and +10.3 ps
     - +27.9 and +15.2 ps
   * - worst slew at SS
     - 288.5 ps
     - 287.1 ps
   * - VSS and VDD IR drop
     - 2.30% and 0.75%
     - 0.74% and 0.71%
   * - clock skew at SS and FF (own check)
     - 50.6 and 41.8 ps
     - 79.5 and 65.4 ps
   * - port skew at SS
     - 24.8 ps
     - 41.4 ps
   * - mean clk arrival at SS, TT, FF
     - 239, 185, 156 ps
     - 239, 184, 155 ps
   * - placed cells, hold buffers
     - 89,185, 9,646
     - 89,919, 10,423
   * - SLVT share
     - 7.86%
     - 8.45%
   * - power on the workload at TT
     - 75.6 mW
     - 75.6 mW
   * - wire length
     - 667,009 um
     - 670,377 um

What failed or went unchecked
-----------------------------

- The run's own sign-off ended in SIGNOFF FAIL on the stale pending row, as above. The verdict that counts here comes from the run at ac65452 on the same build folder, whose layout files are this run's.
- The scan reorder and the SRAM clock placement were estimated from this layout, not run.
- The late clock leaves were found, and no fix for them was tried.
- Run ``signoff_rc2`` (``make signoff`` from a clean clone of ac65452, 3 hours 38 minutes) ended in ``SIGNOFF PASS gae: 28 passed``, and its own checks passed. Every figure of its report equals that of signoff_rc1 except the RTL simulation time, and it wrote the same runs/signoff.csv.
