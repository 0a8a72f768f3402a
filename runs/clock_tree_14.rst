The latest clock branch of the 1.4 layout
=========================================

Our own clock-tree check read 70.4 ps of clock skew at SS on the final layout of ``signoff_rc9``, over the 70 ps that release 1.3 aimed at. This record traces the latest branch and gives the trial of one change against it. Every figure below comes from ``scripts/clock_late_branches.tcl``, which reports the late rising clock arrivals of the registers of ``clk`` at SS with the SDC's derates. It counts registers only, 12,787 pins; the own check also counts the eight SRAMs' clock pins, 12,795 in all.

The final layout of ``signoff_rc9``
-----------------------------------

Read from ``6_final.odb`` and ``6_final.spef``: earliest 220.9 ps, median 255.0 ps, 99th percentile 278.2 ps, 99.9th 281.1 ps, latest 291.3 ps. The nine latest pins, 290.8 to 291.3 ps, are the registers of ``u_datapath.g_b[5].u_br``, behind one clock gate. The next latest pin comes at 281.3 ps. Their clock path, from the port down:

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - place (um)
     - fanout
     - arrival at its output (ps)
   * - ``clkbuf_0_clk``
     - BUFx12
     - 110.5, 82.6
     - 2
     - 61.6
   * - ``clkbuf_1_0_0_clk``
     - BUFx12
     - 79.3, 75.9
     - 2
     - 94.0
   * - ``clkbuf_2_1_0_clk``
     - BUFx12
     - 60.9, 89.4
     - 2
     - 126.2
   * - ``clkbuf_3_2_0_clk``
     - BUFx12
     - 38.3, 95.8
     - 4
     - 158.9
   * - ``clkbuf_5_10_0_clk``
     - BUFx12
     - 18.7, 118.0
     - 27
     - 206.3
   * - ``clkbuf_leaf_47_clk``
     - BUFx8
     - 9.6, 101.0
     - 1
     - 263.8 (227.3 at its input)
   * - ``u_datapath.g_b[5].u_br.g_registers.u_gate.u_icg``
     - ICGx4
     - 21.9, 99.1
     - 9
     - 290.4

The tree builder took the clock gate as one sink and gave it a leaf buffer of its own, 17 um south of its driver and 12 um west of the gate. That buffer, with 21 ps of wire ahead of it, puts a whole stage in front of the gate's own 27 ps, which the gate copies that hang directly on a level-5 net do not have. Without these nine registers the skew would have been about 60 ps. The earliest pin, ``u_datapath.g_multiplier[10].u_multiplier.partial_sum[1]``, hangs directly on the level-5 buffer ``clkbuf_5_30_0_clk_regs`` (219.0 ps at its output), with no leaf buffer.

Three leaf buffers in the tree drive a single clock gate. The other two, ahead of ``u_map_loader.g_beat_gate[2]``'s third copy and ``u_datapath.g_rotated[2]``'s second, end at 259.0 and 272.4 ps, within the spread of the rest.

``signoff_rc11`` built the same tree: its ``4_1_tree.odb`` is byte for byte that of ``signoff_rc9``. At that stage's estimate (``LATE_SPEF=placement`` on ``4_cts.odb`` of ``signoff_rc11``) the branch came at 305.6 ps against a median of 268.6 ps and a 99.9th percentile of 293.9 ps.

Trial: the gate onto the net above
----------------------------------

A trial added a step to the clock-tree stage, after the port-register moves: where a leaf buffer drives a single clock gate whose latest register comes more than 20 ps after the median, the gate moves onto the buffer's input net and the buffer is removed. It ran ``make cts`` and ``make global-route`` with ``FLOW_THREADS=4`` from a copy of the ``3_place.odb`` of ``signoff_rc11``, in a scratch clone of 607492b with the step added, beside ``signoff_rc11``. The step caught the one branch above (307.5 ps against a median of 269.3 ps at that point).

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_rc11`` (8 threads)
     - trial (4 threads)
   * - latest register at the clock-tree stage's estimate
     - 305.6 ps (``g_b[5]``, the gate above)
     - 296.8 ps (``g_b[5]``, its third gate copy)
   * - median, latest, spread at the global route's estimate
     - 278.3, 318.5, 73.8 ps
     - 278.3, 317.5, 73.4 ps
   * - latest group at global route
     - the gate above, 318.5 ps; then the leaf buffers of the pair-input registers, 307 to 308 ps
     - the copies of the pair-input clock gate ``u_pair_input.u_pair_gate``, 313 to 317.5 ps; they read 301 to 306 ps in ``signoff_rc11``
   * - hold buffers added at global route
     - 1,912 (1,745 and 167)
     - 2,114 (1,614 and 500)
   * - slack after global route, setup at SS and hold at FF
     - +6.60 ps, +14.45 ps
     - +6.81 ps, +14.93 ps

The step removed the outlier, but at global route the pair-input gate copies at the west edge came 7 to 11 ps later than before and set a spread within 0.4 ps of the old one, and its second repair round added 500 hold buffers against 167. The cause of the later gate copies was not traced, and the trial ran at another thread count than the flow. The step was judged no gain at global route and is not in the flow.
