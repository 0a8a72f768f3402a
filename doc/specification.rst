Gormanite-GAE specification
===========================

Gormanite-GAE is a generalized-ICP correspondence engine, built as one flat ASAP7 hard macro with the top module and sign-off level ``gae``. It runs at 1.125 GHz (889 ps) at the slow corner (SS, 0.63 V, 100 C). A lidar odometry SoC carries two of them, one per sensor head.

For each pair of a scan point and a map point, each with a symmetric 3x3 covariance, the engine forms the Mahalanobis distance of the pair and the pair's share of the 6x6 normal equations and gradient, and sums those over a frame of up to 65,536 pairs. The ports, words and registers are given in the interface note. The arithmetic is given exactly below, under Arithmetic, and a bit-exact reference model implements it.

Data flow
---------

A pair arrives on the 192-bit pair stream and is accepted in the issue cycle, which comes once every II cycles. Its record index addresses the map store, and the record is registered two cycles after acceptance. The pair then passes through four units, all of whose products run on one common pool of multipliers:

- the transform unit rotates and translates the scan point (q = R p + t) and rotates its covariance (C' = R Cs Rᵀ) by the frame's pose;
- the inverse unit adds the map covariance (S = C' + Cm), normalizes S, forms its cofactors and determinant, tests that S is positive definite, and inverts it with a seed-table reciprocal and one Newton step, giving the inverse M as six 18-bit mantissas with one exponent;
- the normal-equation unit forms r = pm − q, u = M r, the distance d² = rᵀ u, and the terms of H = Jᵀ M J and g = Jᵀ M r, with J = [[q]×, −I];
- the accumulator unit aligns the pair's 28 terms (21 of H, 6 of g and d²) to fixed binary points, using the pair's exponents, and adds them into 64-bit sums.

The distance leaves on the residual stream with the pair's tag, exactly L cycles after the pair was accepted. The search block that feeds the engine matches residuals to tags by this fixed latency, so L is a property of the interface and must not change with the implementation. L is at most 128 at every size.

.. include:: arithmetic.rst

Multipliers and the issue slot
------------------------------

Every product uses one multiplier type, 18x18 signed, pipelined over three cycles (operand registers, partial-product reduction, final adder), with an accumulate register so that a dot product of two or three terms runs on one multiplier over consecutive slots. The pool has N multipliers, set by the top parameter ``MULTIPLIERS`` (12 to 22). The pool is scheduled as one, so any product may run on any multiplier, and the interval is II = ceil(125 / N). The multipliers are still placed in three groups near the units that they mostly serve, and the schedule keeps a product on its own unit's group where a slot is free.

The schedule is static. Each product has a multiplier, a slot and a fixed delay from acceptance, so the latency from acceptance to the residual is the same for every pair. A value that must live longer than one round of II cycles is copied forward once a round. The schedule is computed for every N by a generator and held in the RTL as a package of constant tables.

Throughput is in proportion to N only where N x II is at most 128, which holds at N = 14, 16, 18 and 21. N is chosen among these.

Each multiplier keeps three copies of the slot position, as one-hot rings that are reset together: one for each operand select and one for its accumulate and rounding controls. A slot register then drives about 18 sinks, and no register-driven net has more than 24. The active pose is copied once for each multiplier group on the same rule. Synthesis keeps these copies, and the final run lists every cloned register.

Wide data registers that load in one slot of the round are clock-gated by that slot. Valid bits, tags, flags and every other register that must reset stay on ungated clocks, and every clock gate's enable also takes the reset, so a synchronous reset always reaches the flip-flops behind it.

Schedule
~~~~~~~~

.. include:: schedule_table.rst

Frame overhead
~~~~~~~~~~~~~~

Within a frame the pair interval is exactly II. Between frames the pipeline drains, because the active pose and the sums belong to one frame. A frame of P pairs therefore takes P x II cycles plus the drain of about L cycles and a few cycles k for the end and the next start. Back-to-back frames run at a share P x II / (P x II + L + k) of the in-frame rate.

- At N = 14 (II = 9, L = 83) the in-frame rate is 125.0 M pairs/s, and back-to-back frames stay within 1% of it for P >= 990 pairs.
- At N = 16 (II = 8, L = 77) the in-frame rate is 140.6 M pairs/s, and back-to-back frames hold 140 M pairs/s for P >= 2,240 pairs.

k depends on N (7 at N = 14, 3 at N = 16), because the slot ring runs freely and the next frame's first pair waits for an issue slot. The frames run measures L + k as FIGURE frame_overhead_cycles, built at the default N = 14 and, for the second figure, at N = 16.

For the largest frame of 65,536 pairs the overhead is under 0.02%.

Map store
---------

The store holds 1,024 records of 162 bits, which are the map point pm and six terms of Cm. Bits [127:0] of a record are kept in a fakeram_256x128 and bits [161:128] in a fakeram7_256x34, so a bank is one macro of each. Banks 0 and 1 form half 0 and banks 2 and 3 form half 1. A record address is 10 bits, {half, bank, word[7:0]}. Each macro sits behind a wrapper.

A frame reads only its own half, and the third beat of a map record addressed to that half is held until the frame's reads are done. A bank therefore never sees a read and a write in one cycle, and every pair of a frame reads the record as it stood when the frame started. Records for the other half load at full rate while the frame runs, so software can load the next frame's map while the current frame runs.

The SRAM read and its bank select must fit one cycle wherever the macros land. With 218 ps of clock-to-output at SS, plus the 10% derate for a typical-only view, about 640 ps remain for the select, the wires and the setup of the read register.

Registers, frames and resets
----------------------------

All registers live in the core domain, and the APB side holds only the slave and its half of a four-phase handshake. The register map, the frame rules, the drain and the outcomes of colliding requests are given in the interface note.

Each reset is synchronized into its own domain, and flip-flops behind it are reset synchronously, because no ASAP7 scan flip-flop has an asynchronous reset. The minimum reset length is 4 ``apb_pclk`` periods and 8 ``clk`` periods, whichever is longer, for either reset. It is set by the slowest thing that a reset must clear: the synchronizer of the reset itself (2 cycles, and 3 for the core reset, whose third stage resets the logic one edge after the stream ready outputs), the pipeline, which is cleared in one cycle of synchronous reset because every valid bit is on an ungated clock, and, for the core reset, the core's reset state crossing to the APB side (two ``apb_pclk`` edges plus one cycle of margin for the phase), which is needed so that an access in flight is ended with PSLVERR rather than waiting for an acknowledge that will not come.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - source
   * - ``clk``
     - 889 ps
     - 10 ns
     - port, at the middle of the south edge
   * - ``apb_pclk``
     - 10 ns
     - 10 ns
     - port, south edge

The two clocks are asynchronous. Every signal that crosses goes through a two-flop synchronizer behind a wrapper: the APB request level, the acknowledge level, the core's reset state and the two resets. The address, write data, direction and read data are held stable behind the request and acknowledge levels and are qualified by them. The constraints bound each crossing with a maximum delay of one period of the receiving clock, without clock latency, and exclude it from hold.

Modes and test
--------------

There are two modes. In ``func`` both clocks run at their functional periods and ``scan_en`` and ``scan_mode`` are low. In ``shift`` both clocks run at 100 MHz and ``scan_en`` and ``scan_mode`` are high. Scan is full. Chains stay within one clock domain, eight in the core and one in the APB domain, so they need no lockup latches. The flow swaps flip-flops for scan flip-flops by its own script after the floorplan, stitches the chains by placement after global placement, and stitches them again by clock-tree leaf once the tree is built, so that few hops cross between leaves. Clock gates are the kit's ICG cells behind a wrapper, with ``scan_en`` on their test enable.

Floorplan
---------

The outline is a rectangle 1.3 times as wide as high, at 53% utilization, which counts the standard cells of the synthesized scan netlist plus the macros over the core area. It is fixed at RTL freeze. The macro area is 4 x 16.72 x 84.0 + 4 x 8.93 x 42.0 = 7,118 um². With about 9,000 um² of standard cells the core is (9,000 + 7,118) / 0.53 = 30,400 um², or about 199 x 153 um.

The RTL was frozen at commit b2ee3cf, and every layout of 1.0 and 1.1 was built from it. Release 1.3 is built from the 1.2 RTL, which adds the APB slave's error responses. Later RTL changes need a reason from a report, a review or a failing test. The outline that the frozen RTL gives, and that is held from now on, is:

.. list-table::
   :header-rows: 1

   * - 
     - width (um)
     - height (um)
     - area (um²)
   * - die
     - 219.024
     - 168.480
     - 36,901
   * - core
     - 213.408
     - 164.160
     - 35,033

The core comes from the synthesized scan netlist's 11,488 um² of standard cells and the 7,118 um² of macros at 53.1% utilization (floorplan log of run flow_n14_r2), with an aspect of 1.300. This is larger than the estimate above because the design came out at 14 multipliers and about 80,000 placed cells (see Size). The floorplan stage sets this core directly. The 1.2 RTL synthesizes to 11,549 um² of scan-netlist cells, which the frozen core holds at 53.3%.

The eight macros stand in a row along the north edge, because the map stream enters there and every macro takes the same write data. They are oriented so that their clock, address and control pins face the logic. Each pair of 256x34 macros stacks two high, the height of one 256x128, beside the 256x128 macros of its banks. The map loader sits under the map pins in the middle of the row, and the read select and its register sit under the row. The pair input register and the transform group of multipliers take the west side, beside the pair pins. The inverse and normal-equation groups follow eastward along the south half, and the accumulators and register file sit in the south-east near the APB pins. The residual register sits at the west edge, with the residual pins.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``pair_*``, ``res_*``
   * - north
     - ``map_*``
   * - south
     - ``apb_*``, ``clk``, ``rst_n``, ``scan_*``

Signals use M1 to M7. M8 and M9 carry power only. The grid has rails on M1 and M2 and straps up to M9, a macro grid on M5 over the SRAMs' M4 pins, and its block pins on M9. Macros get halos, and the channels between them get soft blockages, because the placer otherwise packs their mouths.

Spare cells
-----------

The layout carries islands of spare cells, so that a later fix can be made in metal alone. The islands are placed by the floorplan stage, fixed before global placement, and stand in the cell rows. None lies in the macros' halos, in the side pin channels or in the pin mouths of the loader gap, which are kept for the macros' pin wires. The middle of the loader gap holds the map loader's logic, so it gets islands like any other cell area.

The rule is that every placed standard cell has a spare of each kind within 30 um, centre to centre. The islands follow a staggered lattice with columns 28 um apart and rows 24 um apart, every other row shifted by 14 um, which leaves no point farther than about 17 um from a lattice point. A lattice point inside a macro or its halo is dropped, and any other moves to the nearest place where a whole island fits. Where that leaves a point of the core farther than 24 um from every island, which happens beside the macro row and in the pin channels, the point gets an island of its own at the nearest place. The 6 um between 24 and 30 um cover the distance from an island's middle to its cells, which is at most 2 um. On the 1.3 floorplan this gives 49 islands, 37 from the lattice.

An island holds the cells that small fixes take, at the drive that the design uses most and at LVT. The functional ECO of release 1.2 is one sample: its 19 cells were AND2, AND3, OR3, OR5, AO21, OA21, OA211, OA22, NAND2, XNOR2 and inverters, and the wider gates among them are built from the two-input spares and the AO21 and OA21.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per island
     - area per island (um²)
   * - inverter
     - INVx1_ASAP7_75t_L
     - 4
     - 0.175
   * - buffer
     - BUFx2_ASAP7_75t_L
     - 4
     - 0.292
   * - NAND2
     - NAND2x1_ASAP7_75t_L
     - 4
     - 0.350
   * - NOR2
     - NOR2x1_ASAP7_75t_L
     - 4
     - 0.350
   * - AND2
     - AND2x2_ASAP7_75t_L
     - 2
     - 0.175
   * - OR2
     - OR2x2_ASAP7_75t_L
     - 2
     - 0.175
   * - AND-OR
     - AO21x1_ASAP7_75t_L
     - 3
     - 0.262
   * - OR-AND
     - OA21x2_ASAP7_75t_L
     - 3
     - 0.306
   * - XOR
     - XOR2x2_ASAP7_75t_L
     - 2
     - 0.321
   * - scan flip-flop
     - SDFHx1_ASAP7_75t_L
     - 3
     - 1.094
   * - tie low
     - TIELOx1_ASAP7_75t_L
     - 5
     - 0.219

An island thus has 31 spares and 5 tie cells in four rows, 3.72 um² in all. The 49 islands hold 1,519 spares and 245 tie cells, 182.2 um², which is about 1.5% of the standard-cell area.

Every input of a spare is tied low through a tie cell of its own island, with at most 16 loads on a tie cell, and every output is left open. Spares and their ties are named ``spare_<island>_<kind>_<index>`` and ``spare_<island>_tie_<index>``, are placed FIRM and carry dont_touch, as do the tie nets, so that resizing, buffering, timing repair and legalization leave them alone. The counts of cloned registers and of hold buffers find cells by other names, and the placed-cell figures count the spares apart.

A spare flip-flop has its clock, data, scan input and scan enable tied low. It is in no chain and on no clock tree until an ECO brings it into use. Full scan covers every flip-flop with a function, and a spare has none. On the tree the 147 spare flops would be 147 more sinks for the skew budget and the 350 ps insertion cap, and each would toggle its clock pin every cycle, while tied off they cost leakage alone. An ECO that uses a spare flop connects its clock to the nearest leaf net of its own clock (a clock-gate copy or leaf buffer of ``clk``, or the ``apb_pclk`` tree) and its scan enable to the nearest branch of the scan-enable tree, and splices it into the nearest chain of the same clock between two neighbours, moving the chain's entry in the chain report. The clock-tree and scan-shift checks then cover it like any other flop.

Clock tree
----------

``clk`` enters at the middle of the south edge. Insertion delay must stay at or below 350 ps, and skew at or below 80 ps, at every flip-flop and SRAM clock pin, across clock gates. The cap exists because other blocks of the SoC share the clock root with unretimed ports. The SRAM clock pins hang on the register tree, because a separate macro tree clocks them far apart from the flip-flops. The SRAMs' 50 ps of hold at every corner is met by delay cells at their inputs and by clocking them early within the skew budget, which also helps the read path.

The clock gates that the RTL places are logical gates, one for each enable. Their registers can be spread over 100 um or more (the frame results gate alone has 1,809 registers), and a tree below each gate would be as deep as the tree above it. The flow therefore splits each gate into copies on the same enable and test enable, each driving a group of at most 16 registers within 16 um directly, and the tree is built to the copies (970 of them at N = 14) and the ungated registers together. The tree uses SLVT buffers, and each SRAM clock pin gets a buffer of its own, fed from the net above the nearest leaf.

Power
-----

The static IR drop must stay at or below 2% of the supply on each rail. The macros are taken at 0.9 mW for each 256x128 and 0.4 mW for each 256x34, 5.2 mW together. The grid is fed at its M9 block pins.

Timing budget
-------------

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - every register path in ``func``
     - 889 ps less 27 ps of setup uncertainty, with 5% OCV on cells and nets, at SS
   * - hold
     - 8 ps of uncertainty, at SS and FF
   * - SRAM read and bank select
     - one cycle, with 218 ps clock-to-output and a 10% derate on the typical-only view
   * - pair inputs and ``pair_tready``
     - 445 ps outside the macro, from the mean clock arrival
   * - map inputs and ``map_tready``
     - 355 ps outside
   * - residual outputs
     - 445 ps outside
   * - APB inputs and outputs
     - 4.5 ns outside
   * - every port in ``shift``
     - 4.5 ns outside, at 100 MHz

Every port is driven by a BUFx4 and loaded with 10 fF. SLVT cells are used only on critical paths, at most 28% of the cells, and LVT elsewhere.

Size
----

The original target was 50,000 placed cells at N = 16, repair buffers included, with N to be chosen from the cell counts of the first synthesis and a trial placement with repair, among the proportional sizes 14, 16, 18 and 21. The first synthesis at N = 16 gave 84,260 cells, and its placement 83,620 cells plus taps. The main differences from the original estimate are the multipliers (about 1,800 cells each, with their Booth rows, operand selects and accumulate, against 1,000), the values held across rounds (about 3,300 flip-flops) and the nine group normalizations.

At N = 14 the count comes nearest 50,000, but it stays far above it, so we set ``MULTIPLIERS`` to 14 and correct the planned size to the measured one. At N = 14 the interval is 9 cycles and the rate 125 M pairs/s, in proportion to N (14 x 9 = 126 slots). The planned size is therefore about 80,000 placed cells, and the sign-off ceiling of 100,000 cells still holds. The measured counts are given in the README with the run that made them.
