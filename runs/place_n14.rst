Placement at 14 multipliers
===========================

This run took commit b2ee3cf (``MULTIPLIERS`` = 14, the acceptance registered at the west pins) through synthesis, our floorplan and placement with setup repair at SS. It showed that placed setup is within 5% of the period, which was the condition for going on to the clock tree.

Synthesis gave 77,461 cells, and placement 77,384 cells plus 5,258 taps, with 12,855 scan flip-flops and 5,909 buffers. Utilization after placement is 53.8%, and SLVT cells are 4.8% of the cells.

.. list-table::
   :header-rows: 1

   * - figure
     - N = 16, first trial
     - N = 14, before repair
     - N = 14, after repair
   * - WNS (ps)
     - −422
     - −103
     - −20
   * - TNS (ns)
     - −6.4
     - −11.1
     - −0.22
   * - worst hold (ps, ideal clocks)
     - +19
     -
     - +20

The control paths from ``pair_tvalid`` are gone from the worst list. The worst endpoints are now the operand value r, whose 18-bit subtraction and saturation is mapped as a ripple of majority gates, from the map record register under the macro row to the operand register of a multiplier in the west group:

::

    Startpoint: u_map_store.map_record[1]$_DFF_P_
    Endpoint: u_datapath.g_operand[43].u_chain.head[9]$_DFF_P_
         2    2.09   21.58   36.61  282.20 v _079898_/Y (MAJx2_ASAP7_75t_L)
         2    2.21   22.21   38.36  700.42 v _079909_/Y (MAJx2_ASAP7_75t_L)
                                    -20.20   slack (VIOLATED)

This is within the 45 ps that we allowed at placement, and the repair after the clock tree has more freedom, so we left the RTL as it is. If it stays after the tree, the subtraction can take a stage of its own, which costs one cycle of L.

Not checked in this run: the clock tree, routing, the FF corner and the ``shift`` mode.
