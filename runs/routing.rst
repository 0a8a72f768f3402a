Routing
=======

The 14-multiplier design (commit b2ee3cf) was routed from the database after the clock tree, with signals and clocks on M2 to M7 and the clock starting at M4. M8 and M9 carry only the grid.

Global route
------------

The first global route left overflow after its main passes and cleared it in three extra iterations:

::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 3/50
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              751837        307430           40.89%             0 /  0 /  0
    M3             1029954        337751           32.79%             0 /  0 /  0
    M4              790290        216338           27.37%             0 /  0 /  0
    M5              829338         93005           11.21%             0 /  0 /  0
    M6              600531        150926           25.13%             0 /  0 /  0
    M7              606145          6471            1.07%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 796778 um

Routing took 39 s, and pin access three minutes before it. The upper layers are nearly empty, so congestion is no concern at this utilization (56% after the tree). The 25% adjustment on every layer stays as it is.

That run was stopped before detailed routing. Its report of electrical limits after the incremental repair showed 25 pins over the ICG's 320 ps slew limit, all on the enables and test enables of the clock gate copies:

::

    u_datapath.g_sum[17].u_gate.u_icg_split_12/ENA  320.00  331.94  -11.94 (VIOLATED)
    u_datapath.g_pose[0].u_gate.u_icg_split_25/SE   320.00  324.98   -4.98 (VIOLATED)

``repair_design`` had run there under the functional case analysis, which leaves the scan-enable tree alone, and without margin. The script now frees the scan controls for ``repair_design``, gives it a slew margin and always runs it. With a 10% margin it found 16 slew misses and added 30 buffers on 15 nets, and the report at global route was empty.

.. list-table::
   :header-rows: 1

   * - at global route
     - WNS (ps)
     - TNS (ps)
     - worst hold at FF (ps)
   * - before repair
     - −26.1
     - −1,239
     - −0.8
   * - after repair and incremental route
     - −3.0
     - −8.6
     - −5.2

Detailed route
--------------

Detailed routing of the second global route took 52 minutes on 8 threads, with a peak of 31 GB. Most of the first iteration's markers were end-of-line keep-outs and spacing on M2, and they cleared quickly:

::

    violations by iteration: 35146, 6194, 5101, 210, 6, 2, 2, ... 2
    [INFO DRT-0267] cpu time = 05:51:15, elapsed time = 00:48:22, memory = 28305.49 (MB), peak = 31289.79 (MB)
    Total wire length = 661833 um.
    Total number of vias = 997447.

Two markers stayed to the end, both M4 spacing between the lower SRAM of a 256x34 stack and the upper one:

::

    violation type: Metal Spacing
        srcs: inst:u_map_store.g_bank\[0\].u_high.u_macro net:u_map_store.g_bank\[1\].u_high.rdata\[0\]
        bbox = (52.0480, 124.0560) - (52.0720, 124.1040) on Layer M4

Turned over, the lower macro has ``rd_out[0]`` 48 nm from its top edge, which the floorplan abutted to the upper macro, so no wire can leave that pin clear of the neighbour's metal. This is a floorplan fault, and no number of router iterations mends it. The floorplan now leaves 1.08 um (four rows) between the two macros of each stack, and the floorplan check allows a stack gap of up to eight rows.

Extracted timing
----------------

The final stage extracts the layout with the platform's rules and reads the same SPEF at both corners. Setup was far worse than the global-route estimate and hold about the same, and the sign-off run gave the same figures to the picosecond:

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - extracted
   * - WNS at SS (ps)
     - −3.0
     - −44.1
   * - TNS at SS (ps)
     - −8.6
     - −609
   * - worst hold at FF (ps)
     - −5.2
     - −4.9
   * - pins over the 320 ps slew limit
     - 0
     - 7

On the worst path (an operand register to a lane's mantissa, through a chain of eight AND3 gates) the clock arrived 24 to 29 ps earlier after extraction, and the data took 38 ps longer, because the extracted load of each long net was 15 to 30% above the estimate (the launch register's net 18.9 fF against 21.9 fF). The repair at global route now works to a 45 ps setup margin and a 15 ps hold margin, the repair after the tree to 30 ps, and ``repair_design`` to 25% on slew and 20% on load.

Antennas
--------

The ASAP7 technology LEF has no antenna rules and the platform has no diode cell, so there is nothing to repair. ``check_antennas`` runs after global and detailed routing and reports no net.
