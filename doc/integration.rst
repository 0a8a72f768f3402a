Integration notes
=================

The SoC places two ``gae`` macros, one per sensor head. The ports and registers are given in the interface note.

Outline and placement
---------------------

The macro is 219.024 x 168.480 um (class BLOCK), with the core inset by 2.808 um on the west and east sides and 2.160 um on the south and north sides. The SoC must keep a halo of 5 um of standard-cell blockage round it, so that its own cells leave the pin tracks on M4 and M5 free and do not abut the macro's edge cells. SoC signals may run over the halo on M1 to M7, but not over the macro below M8.

The macro was laid out and checked in R0 only. Its pins lie on the platform's tracks when its origin lies on the SoC's track grid. Mirrored (MX or MY) or rotated copies put the M4 pins or the M5 pins half a pitch (24 nm) off those tracks, so a second instance in a mirrored orientation must be shifted by 24 nm in the mirrored axis, as ``place_macro`` does when it snaps to the tracks. No mirrored copy has been through our own checks.

Pins
----

Signal pins are 0.336 um apart on their edge. Bus bits run in increasing order from south to north on the west edge and from west to east on the north and south edges.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - layer
     - pins
     - span (um from the south-west corner)
   * - residual stream (``res_tdata``, ``res_tvalid``)
     - west
     - M4
     - 65
     - y = 23.916 to 45.420
   * - pair stream (``pair_tdata``, ``pair_tlast``, ``pair_tready``, ``pair_tvalid``)
     - west
     - M4
     - 195
     - y = 98.172 to 163.356
   * - map stream (``map_tdata``, ``map_tlast``, ``map_tready``, ``map_tvalid``)
     - north
     - M5
     - 67
     - x = 94.812 to 116.988
   * - scan (``scan_en``, ``scan_in``, ``scan_mode``, ``scan_out``)
     - south
     - M5
     - 20
     - x = 85.068 to 91.452
   * - ``clk``, ``rst_n``
     - south
     - M5
     - 2
     - x = 106.572 and 109.596
   * - APB (``apb_*``)
     - south
     - M5
     - 83
     - x = 127.068 to 154.620

Power
-----

The grid has M1 and M2 rails, straps on M5 to M9, and a macro grid on M5 over the SRAMs. ``VDD`` and ``VSS`` each have ten vertical M9 straps (1.6 um wide, 21.6 um pitch) and eight horizontal M8 straps, all of which are pins in the abstract. The SoC grid connects to them from M9 and above. The block's own static IR drop, with ideal supplies on its M9 straps and the workload's activity at TT, is 0.69% on VDD and 0.65% on VSS (run ``signoff_rc3``). That share is inside the block's budget of 2% per rail, and the SoC's own grid and bumps come on top.

The power at TT on the workload test (14 multipliers, 0.889 ns) is 75.4 mW in run ``signoff_rc3``, of which 30.5 mW is in the SRAMs and 11.5 mW in the clock network.

Views
-----

``make views`` writes the hand-off views of the final layout into ``build/views/``, and ``make views-readback`` reads each one back with the tool that consumes it.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - layout
     - ``gae.gds``
     - the SRAM cells are empty, because the platform has no layout for them, and the SoC stream-out must supply it
   * - abstract
     - ``gae.lef``
     - signal pins, ``VDD`` and ``VSS`` on M8 and M9, obstructions over the whole outline on M1 to M7
   * - timing at SS and FF
     - ``gae_ss.lib``, ``gae_ff.lib``
     - written in a session per corner from the ``func`` SDC without ``set_driving_cell``, with the SDC's derates built into the arcs and ``VDD`` and ``VSS`` as pg_pins
   * - netlist
     - ``gae.v``
     - without fill, decap and tap cells
   * - parasitics
     - ``gae_ss.spef``, ``gae_ff.spef``
     - one extraction, since the platform has one set of rules
   * - constraints
     - ``gae_func.sdc``, ``gae_shift.sdc``
     - written by the tool with the tree built, standing alone

The read-back of the views of run ``eco_rc2`` loaded the technology LEF, ``gae.lef`` and both Liberty files into OpenROAD and linked a one-instance top, with every LEF pin matched by a Liberty port. It then read each SDC with the netlist and SPEF into OpenSTA at SS and FF. It found 432 signal pins (260 west on M4, 105 south and 67 north on M5), ``VDD`` and ``VSS`` on M8 and M9, obstructions over the whole outline on M1 to M7, and 434 ports in each Liberty file. Flat timing from the views gave +31.6 ps setup at SS and +9.0 ps hold at FF in ``func``, as sign-off did, and +4.60 ns and +6.1 ps in ``shift``, with no unconstrained endpoint. The ``shift`` view leaves ``scan_en`` free, so its hold figure (on a scan input) covers paths that sign-off's ``shift`` mode does not time. The GDS has one top cell with the macro's outline, and its SRAM cells are empty.

The Liberty models hold setup, hold and clock-to-output arcs for every connected port except ``scan_en`` and ``scan_mode``, which the ``func`` mode holds low. The sixteen unconnected inputs (``apb_paddr[1:0]``, ``apb_pwdata[31:18]``) have no arc. No boundary arc passes through an SRAM, so none rests on the SRAMs' typical-only model. Inside the macro, the SRAM paths are timed with that model and a 10% derate, and their figures are estimates.

The arcs carry the derates of the ``func`` SDC (5% on cells and wires, 10% on the SRAMs), so the SoC reads the macro at its flat figures and must exempt the instance from its own cell derates. ``write_timing_model`` sets the SDC's derates aside while it times the block, so ``flow/views.tcl`` times every arc flat once more in the same session, with the derates and without them, and builds the difference into the written arc:

- a setup or hold arc is moved by the difference, which holds the late data and early capture clock of setup, or the reverse for hold;
- a clock-to-output table is replaced by flat timing with the derates at each of its loads and at the SDC's 10 fF, which becomes an index point of its own, with the late paths in ``gae_ss.lib`` and the early ones in ``gae_ff.lib``, because one table serves both path delays and the SoC times setup at SS and hold at FF. Its transition table holds the port's flat slew;
- a clock tree path arc is scaled by the ratio of the tree's early or late latency.

The tool's own clock-to-output tables lump the load at the output driver, ahead of the port wire, and were 0.5 to 6.5 ps short of flat timing at 10 fF on the 1.1 layout before any derate (6.5 ps on ``map_tready``). Scaling them by the derate ratio, as the views of 1.1 did, kept that shortfall, so those models are up to 6.8 ps optimistic at SS and 7.4 ps at FF on some outputs. The read-back of 1.1 compared six ports and saw only ``pair_tready``, 2.0 ps short. The load index of the new tables is the external load plus the port capacitance of the model, which is what a reader adds up.

The view's log gives the range of the moves, and how far the tool's tables and checks stood from flat timing. The read-back compares the arcs of ``gae_ss.lib`` with flat timing at SS on max paths and those of ``gae_ff.lib`` with flat timing at FF on min paths, both with derates, for every port that a model times against a clock, and fails when an arc is more than 2 ps away. On the ECO layout of run ``eco_rc2`` it compared 412 ports, 824 arcs in each model, and every arc was within 0.05 ps of flat timing. The read-back of 1.1, which compared six ports, ended with one error (``pair_tready`` 2.0 ps short at SS).

Port arcs of ``gae_ss.lib`` against flat timing at SS on max paths (input slew 0, 10 fF on outputs, run ``eco_rc2``):

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - edge
     - model (ps)
     - flat (ps)
     - model less flat (ps)
     - flat without derates (ps)
   * - ``pair_tdata[0]`` setup
     - ``clk``
     - rise
     - -84.1
     - -84.1
     - 0.0
     - -96.5
   * - ``map_tdata[0]`` setup
     - ``clk``
     - rise
     - -55.9
     - -55.9
     - 0.0
     - -71.4
   * - ``res_tdata[0]`` clock to output
     - ``clk``
     - rise
     - 394.4
     - 394.4
     - 0.0
     - 375.6
   * - ``pair_tready`` clock to output
     - ``clk``
     - rise
     - 566.0
     - 566.0
     - 0.0
     - 539.0
   * - ``map_tready`` clock to output
     - ``clk``
     - rise
     - 440.5
     - 440.5
     - 0.0
     - 419.5
   * - ``apb_pwdata[0]`` setup
     - ``apb_pclk``
     - rise
     - 43.6
     - 43.6
     - 0.0
     - 38.3
   * - ``apb_prdata[0]`` clock to output
     - ``apb_pclk``
     - rise
     - 184.6
     - 184.6
     - 0.0
     - 175.8

Port arcs of ``gae_ff.lib`` against flat timing at FF on min paths (input slew 0, 10 fF on outputs, run ``eco_rc2``):

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - edge
     - model (ps)
     - flat (ps)
     - model less flat (ps)
     - flat without derates (ps)
   * - ``pair_tdata[0]`` hold
     - ``clk``
     - rise
     - 98.8
     - 98.8
     - 0.0
     - 90.4
   * - ``map_tdata[0]`` hold
     - ``clk``
     - rise
     - 102.0
     - 102.0
     - 0.0
     - 91.7
   * - ``res_tdata[0]`` clock to output
     - ``clk``
     - rise
     - 212.2
     - 212.2
     - 0.0
     - 223.3
   * - ``pair_tready`` clock to output
     - ``clk``
     - rise
     - 311.4
     - 311.4
     - 0.0
     - 327.8
   * - ``map_tready`` clock to output
     - ``clk``
     - rise
     - 238.2
     - 238.2
     - 0.0
     - 250.7
   * - ``apb_pwdata[0]`` hold
     - ``apb_pclk``
     - rise
     - -2.4
     - -2.4
     - 0.0
     - -5.6
   * - ``apb_prdata[0]`` clock to output
     - ``apb_pclk``
     - rise
     - 89.6
     - 89.6
     - 0.0
     - 94.3

Clocks and port timing
----------------------

``clk`` is the core clock at 1.125 GHz (889 ps) and ``apb_pclk`` the APB clock at 100 MHz, asynchronous to it. Every crossing is synchronized inside the macro. Both trees are built inside the macro from its clock pins.

.. list-table::
   :header-rows: 1

   * - figure (run ``signoff_rc3``)
     - SS
     - TT
     - FF
   * - ``clk`` insertion delay, least to most, at every flip-flop and SRAM clock pin
     - 220.0 to 283.5 ps
     - not measured
     - 143.2 to 187.6 ps
   * - ``clk`` mean arrival at the port registers
     - 238 ps
     - 184 ps
     - 155 ps
   * - ``clk`` skew
     - 63.5 ps
     -
     - 44.3 ps

The port budgets count from the mean arrival at the macro's port registers, so the SoC must balance its own registers on these streams against that arrival. The SDC views give the budgets with the reference pins that the tree gives.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - outside the macro, max
     - outside the macro, min
   * - pair stream, residual stream, ``rst_n``, core scan ports
     - ``clk``
     - 445 ps
     - 0
   * - map stream
     - ``clk``
     - 355 ps
     - 0
   * - APB, APB scan ports
     - ``apb_pclk``
     - 4.5 ns
     - 0

Resets
------

Both resets are active low and may be asserted and released asynchronously, in either order. Each is held low for at least 4 ``apb_pclk`` periods and 8 ``clk`` periods, whichever is longer, with both clocks running, because every flip-flop behind it is reset synchronously. The interface note gives what each reset clears and when the streams are ready again.

Scan
----

In the ``shift`` mode both clocks run at 100 MHz with ``scan_en`` and ``scan_mode`` high. Scan is full, with nine chains that stay within one clock domain and need no lockup latches. Each flip-flop's QN drives the next one's SI, as the kit's scan flip-flop has no Q output.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
     - input
     - output
   * - 0 to 7
     - ``clk``
     - 1,598 each
     - ``scan_in[0]`` to ``scan_in[7]``
     - ``scan_out[0]`` to ``scan_out[7]``
   * - 8
     - ``apb_pclk``
     - 71
     - ``scan_in[8]``
     - ``scan_out[8]``

Registers
---------

The APB register map, with every field and its reset value, is given in the interface note under Registers.

Software sequence
-----------------

A frame is run as follows:

1. Load the map records for the half that the frame will read, over the map stream. Records for the other half may be loaded at any time.
2. Write the pose (R00 to R22, TX to TZ) and CTRL.HALF.
3. Write CTRL.START. The frame starts as soon as the engine is idle.
4. Send the frame's pairs, with ``pair_tlast`` on the last one.
5. Poll STATUS until DONE is set, read SUM0 to SUM27 and PAIRS, and clear DONE.

The pose for the next frame can be written, and START written again, while a frame runs, because the engine copies the pose only at the start. Results are never overwritten before DONE has been cleared.

A frame cut short leaves the rest of its pairs at the source:

- After CTRL.END, write CTRL.DRAIN, or write END and DRAIN in one write. The drain takes the frame's remaining pairs up to ``pair_tlast`` if the frame closed before its ``pair_tlast``, and takes none if the last pair had already closed it, so software need not know which. A START written after the DRAIN waits until the drain has ended, and one written before it waits only if the frame closed before its ``pair_tlast``. If END may find no pair accepted while a START is pending and the source holds the frame's pairs, write END and DRAIN in one write, because that START does not wait for a later DRAIN: the next frame may start before the DRAIN is carried out, and it would then take the old frame's pairs.
- After the length limit (STATUS.ERR_LENGTH), write CTRL.DRAIN. The next frame does not start before the drain has taken the rest of the old frame, even if its START was already pending.
- After a core reset the engine holds nothing of the old frame. Write CTRL.DRAIN only when the source is known to still hold pairs of the old frame, or reset the source with the core, because a drain then takes the pairs up to the next ``pair_tlast``, whichever frame they belong to. The same holds after a frame that END closed before its first pair. In both cases a pending START does not wait for a drain.

While a frame runs, the map source must send only records for the other half. A record for the frame's half is held at its last beat, and it holds every record behind it, until the frame's reads are done (STATUS.MAP_HELD).

The residual stream has no ready. Each residual comes exactly L cycles after its pair was accepted, and L is read from the ID register, so the search block can match residuals to tags without a queue.
