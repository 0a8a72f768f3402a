Releases
========

Release 1.4
-----------

Release 1.4 mends the frame control and the core reset, and ID reads revision 0x03. A frame that closes before its ``pair_tlast`` now holds back a pending START until a drain has taken its remaining pairs, and a drain takes pairs only while the source may still hold pairs of an earlier frame. The stream outputs take the core reset one ``clk`` edge before the logic behind them, so no pair or map beat is accepted at the edge at which that logic is reset (interface note, Clocks and resets, Frames and Drain). The outline, pins, macro places, constraints, limits and spare-cell islands are those of 1.3.

The change touches the frame controller, the map loader, the residual output register and the core's reset synchronizer, and it adds flops. It was brought in by a new run of the whole flow rather than by a metal change on the spare cells, because the routed database of 1.3 was not kept on the machine that built 1.4, and rebuilding it would have taken as long as the new run. No ECO script or patch was written for the change.

Release 1.4 is the layout of run ``signoff_rc9`` (``runs/signoff_rc9.rst``). ``make signoff FLOW_THREADS=8`` in a clean clone of commit 7df8553 stopped in the ECO stage, whose search for a place clear of M2 wires collected the cells over less than its reach and moved a resized flop onto two cells. Commit 4a8d423 mends it, and the build was taken on from its routed database at 4a8d423 with the steps of ``make signoff`` after it empties the build. Between the two commits no file that the flow reads before the ECO stage changed.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
   * - ``signoff_rc9``, at 7df8553
     - ``make signoff FLOW_THREADS=8`` from a clean clone
     - stopped in the ECO stage with DPL-0033, after the routed database
   * - ``signoff_rc9``, at 4a8d423
     - ``make gds FLOW_THREADS=8`` and ``make --keep-going signoff-steps FLOW_THREADS=8`` on the same build
     - SIGNOFF PASS, 28 checks passed; our own checks passed and the read-back of the views ended with no error
   * - ``signoff_rc9``
     - ``make signoff-release``
     - SIGNOFF PASS, 29 checks passed with the record compared
   * - ``signoff_rc10``, at 4a8d423
     - ``make signoff FLOW_THREADS=8`` from a clean clone
     - stopped out of memory in detailed routing, when an ECO trial routed beside it (``runs/signoff_rc10.rst``)
   * - ``signoff_rc11``, the 1.4 RTL with the flow of 607492b
     - ``make signoff FLOW_THREADS=8`` from a clean clone
     - stopped in the ECO stage with FLW-0089, a short that the router left in the first round
   * - ``signoff_rc11``, at 0ffa3e6
     - ``make gds FLOW_THREADS=8`` on the same build
     - stopped in the ECO stage with FLW-0089 after four rounds; no sign-off run (``runs/signoff_rc11.rst``)
   * - ``signoff_rc12``, the 1.4 RTL with the flow of f42702a
     - ``make route FLOW_THREADS=8`` from an empty build folder, then ``make gds FLOW_THREADS=8``
     - the ECO stage sized two drivers, its second round met the short of ``signoff_rc11`` again, and its full route had not ended; no sign-off run (``runs/signoff_rc12.rst``)
   * - ``signoff_rc13``, the routed database of ``signoff_rc12`` with the flow of 77f6431
     - ``make eco``, ``make gds`` and ``make --keep-going signoff-steps``, each with ``FLOW_THREADS=8``, on the same build
     - the incremental ECO route ended with 0 violations; SIGNOFF PASS, 28 checks passed; our own checks passed and the read-back of the views ended with no error (``runs/signoff_rc13.rst``)

Against 1.3 (``signoff_rc8``), the layout has +21.7 ps of setup at SS instead of +28.3 ps and +10.1 ps of hold at FF instead of +11.9 ps, 31.3 ps of port skew at SS instead of 26.4 ps, 70.4 ps of clock skew at SS in our own check instead of 66.5 ps, 3,904 hold buffers instead of 3,550 (468 on the SRAMs' inputs instead of 582), 83,859 placed cells with the spares and their ties aside instead of 83,391, and 75.6 mW at TT on the workload instead of 75.1 mW. The ECO stage added one buffer and resized one flop for five slew misses, and routed the 7 touched nets in place in two rounds, in 16 min 4 s. The stages that built the final database took 1 h 49 min on 8 threads.

These weaknesses stay with 1.4, besides those of 1.3 below that still apply:

- the build was taken on after the ECO stage stopped, so ``signoff_rc9`` is not one uninterrupted ``make signoff``, and its flow time adds up its stages. The one-pass rebuild ``signoff_rc10`` was stopped out of memory, and ``signoff_rc11``, which used a later flow, stopped in the ECO stage. A third start of the same inputs matched ``signoff_rc9`` up to the mirroring at the end of the clock-tree stage, which the flow of 607492b runs in a session of its own, and that stage now repeats (``runs/determinism.rst``); whether the later stages repeat is not known;
- 3,904 hold buffers, over the 3,700 that 1.3 aimed at. Half of them go in at global route, where their count moved by about 200 between builds from the same clock tree; what made it higher than in 1.3 is not traced;
- 70.4 ps of clock skew in our own check, over 1.3's 70 ps. The nine latest pins sit behind a clock gate that the tree builder gave a leaf buffer of its own (``runs/clock_tree_14.rst``); a trial against it gained nothing at global route;
- on the layouts of ``signoff_rc11`` and ``signoff_rc12`` the ECO stage's rounds in place did not converge, because the router does not check corner spacing or end-of-line keep-out against the wires that they held as special wires. From 77f6431 the stage routes the touched nets incrementally among the kept wires; on the routed layout of ``signoff_rc12`` that ended with 0 violations and passed sign-off (``signoff_rc13``), but it took 72 minutes, over the 30-minute aim, it routed 19 untouched nets again, the roots of both clock trees among them, and no uninterrupted ``make signoff`` of that flow has ended;
- the flop that the ECO stage resized stands under M2 wires of untouched nets, where the stage found no clear place.

Release 1.3
-----------

Release 1.3 is a new layout of the 1.2 function. The RTL and testbench are those of 1.2, now in ``rtl/`` and ``tb/``, and ID keeps revision 0x02. The outline, pins, macro places, constraints and limits stay as they are. The layout adds islands of spare cells, placed and fixed at the floorplan (specification, Spare cells), and the base flow's timing ECO stage now repairs the routed layout in place and routes only the touched nets (``runs/eco_stage.rst``).

Release 1.3 is the layout of run ``signoff_rc8``, built by ``make signoff FLOW_THREADS=8`` from a clean clone of commit dc74833 (``runs/signoff_rc8.rst``).

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
   * - ``signoff_rc7``, at 6377a55
     - ``make signoff FLOW_THREADS=8`` from a clean clone
     - SIGNOFF FAIL on goals alone, the die area of 37,138 um² over the specification's 36,902 um², because the floorplan stage derived the core from the larger 1.2 netlist. Every other check passed (``runs/signoff_rc7.rst``). Commit 0a838d7 sets the frozen core directly
   * - ``signoff_rc8``, at dc74833
     - ``make signoff FLOW_THREADS=8`` from a clean clone
     - SIGNOFF PASS, 28 checks passed; our own checks passed and the read-back of the views ended with no error
   * - ``signoff_rc8``
     - ``make signoff-release``
     - SIGNOFF PASS, 29 checks passed with the record compared

Against 1.2 (``eco_rc2``), the layout has +28.3 ps of setup at SS instead of +31.6 ps and +11.9 ps of hold at FF instead of +9.0 ps, 26.4 ps of port skew at SS instead of 32.6 ps, 66.5 ps of clock skew at SS in our own check instead of 63.5 ps, 3,550 hold buffers instead of 3,516 (582 on the SRAMs' inputs instead of 694), 83,391 placed cells with the spares and their ties aside instead of 83,030, and 75.1 mW at TT on the workload instead of 75.4 mW. The die, core, pins and macro places are those of 1.2. The 49 islands hold 1,519 spare cells and 245 tie cells, 182.2 um², and every placed cell has a spare of each kind within 25.0 um. The ECO stage of the run added 11 hold buffers and routed only the 22 nets that they touched, in 17 min 9 s.

These weaknesses stay with 1.3, besides the SRAMs' models, the R0-only check and the late clock pins of 1.1 below:

- the flow took 3 h 13 min to the final database in ``signoff_rc8``, over the 2-hour target, and 1 h 56 min in ``signoff_rc7`` on an earlier machine. Placement, the clock tree and global and detailed routing took 1.6 to 2.2 times as long in ``signoff_rc8``, with about the same work in detailed routing; the machines' speed was not measured;
- a timing ECO of 122 nets with moved flops took 40 min 46 s in a trial on a loaded machine, over the 30-minute target, because a second routing round spent its 64 iterations on violations against its own obstructions;
- a setup repair in the ECO stage stops on this layout with RSZ-0074 (net ``_001459_``, whose global route reaches 2 of its 4 pins), seen in a trial with a 50 ps setup margin. The release run repaired hold only;
- an ECO that resizes or moves a flop routes its clock net again after the tree was built, and the router does not check corner spacing against held wires. The stage checks the layout around the change, and sign-off checks the whole layout;
- the floorplan check carries its own copy of the island mix, and its tie-off and mix rules will fail on a layout whose ECO uses spares until it is told which ones are used;
- the SRAMs' inputs keep 582 hold buffers for their 50 ps hold.

Rebuilding a release
--------------------

Every release is rebuilt from a clean clone of its commit with the tools of the machine image. The rebuild must end in the verdicts of the run that it repeats.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - command
     - run that it repeats
   * - 1.0
     - ac65452
     - ``make signoff``
     - ``signoff_rc2``, which rebuilt the layout of ``signoff_rc1``
   * - 1.1
     - 383d717
     - ``make signoff FLOW_THREADS=8``, then ``signoff run signoff/gae.toml --release``
     - ``signoff_rc4``
   * - 1.2
     - 2fe9273
     - ``make signoff FLOW_THREADS=8``, then ``make signoff-release``
     - ``signoff_rc6``, with the testbench of ``signoff_rc6b``
   * - 1.3
     - dc74833
     - ``make signoff FLOW_THREADS=8``, then ``make signoff-release``
     - ``signoff_rc8``
   * - 1.4
     - 4a8d423
     - ``make signoff FLOW_THREADS=8``, then ``make signoff-release``
     - ``signoff_rc9``. The rebuild in one pass, ``signoff_rc10``, did not end

Release 1.2 is rebuilt at its last commit, 2fe9273, and not at 3a46358, where ``signoff_rc6`` ran, because 2fe9273 holds the testbench of 23013a6 that ``signoff_rc6b`` signed off. No file that builds either database differs between the two commits. At 2fe9273, ``make signoff`` rebuilds 1.1 first and then runs the ECO of 1.2, because the 1.2 RTL and testbench are patches in ``eco/`` at that commit.

Release 1.2
-----------

Release 1.2 is a functional ECO of the 1.1 layout. The APB slave refuses an unmapped word, and a write to ID, SUM0 to SUM27 or PAIRS, with PSLVERR after the four cycles of a refusal, and ID reads revision 0x02 (interface note, Registers). The 1.1 RTL, constraints and flow stayed as they were through the release. The change was a patch of the RTL and testbench in ``eco/``, which ``make eco-sources`` applied to a copy in the build folder, and the ECO stage (``eco/eco_place.tcl``, ``eco/eco_route.tcl``, ``eco/eco_final.tcl``) edited a copy of the 1.1 final database. It added 19 cells, moved none of the start cells and routed only the 39 touched nets. ``signoff/gae_eco.toml`` included the same locked limits, held the ports, pins, pin order, outline, placement and clock tree of 1.1 by its ``[frozen]`` table, and bounded the cells added and moved and the nets rerouted.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
   * - ``eco_rc1``, at 74dc51a
     - ``make signoff-eco`` on the build folder of ``signoff_rc4``, with ``signoff run signoff/gae_eco.toml --record``
     - SIGNOFF FAIL on routing alone, four M3 corner-spacing faults between new and held wires; the floorplan own check could not read the 1.1 floorplan database
   * - ``eco_rc2``, at d345a34
     - the same, with routing in rounds and a repair round
     - SIGNOFF PASS, 29 checks passed; our own checks passed; the read-back of the views ended with no error over all 412 ports
   * - ``eco_rc2``
     - ``signoff run signoff/gae_eco.toml --release``
     - SIGNOFF PASS, 30 checks passed with the record compared (``runs/release.rst``)
   * - ``signoff_rc6``, at 3a46358
     - ``make signoff`` from a clean clone: 1.1 rebuilt and signed off, then the ECO, its sign-off and our own checks
     - SIGNOFF PASS for ``gae`` (28 checks) and ``gae_eco`` (29 checks); our own checks passed; the read-back ended with no error; the final DEF and netlist of both layouts byte for byte those of ``signoff_rc4`` and ``eco_rc2``
   * - ``signoff_rc6``
     - ``make signoff-release``
     - SIGNOFF PASS, 30 checks passed with the record compared
   * - ``signoff_rc6b``, at f19738c
     - ``signoff run signoff/gae_eco.toml --record`` with the new 1.2 testbench, on the build of ``signoff_rc6``
     - SIGNOFF FAIL on gatesim alone, the new PRDATA watch tripping on the random start values of a netlist run
   * - ``signoff_rc6b``, at 23013a6
     - the same, with the watch starting after the first APB reset, then ``--release``
     - SIGNOFF PASS, 29 checks passed, and ``--release`` SIGNOFF PASS, 30 checks passed with the record compared

The ECO added 19 cells and routed 39 nets, as the logic difference gave. No cell of 1.1 moved, and the ports, pins, pin order, outline and clock tree are those of 1.1. Setup at SS is +31.6 ps against +31.7 ps in 1.1, hold at FF +9.0 ps as before, with the same worst paths in both modes, and power is 75.4 mW as before. ``runs/eco_12.rst`` is the record.

Release 1.2 is the layout of ``signoff_rc6``, built by one ``make signoff`` from a clean clone of 3a46358 (``runs/signoff_rc6.rst``), with the testbench of 23013a6. The testbench changed after that run, to catch a mutant of the APB slave that a second mutant draw had left alive, and ``signoff_rc6b`` signed the same layout off with it. No file that builds either database changed between the two commits.

Up to 2fe9273 the 1.2 RTL was ``rtl/`` with ``eco/rtl.patch``, and ``make`` built the final database of 1.1, because ``rtl/``, ``constraints/`` and the flow scripts that build it stayed as they were. After 2fe9273, ``rtl/`` and ``tb/`` hold the 1.2 RTL and testbench. The patches no longer apply to them, so ``eco/`` and ``signoff/gae_eco.toml`` were removed, and the ECO of 1.2 can only be rebuilt at 2fe9273 (see Rebuilding a release above).

These weaknesses stay with 1.2, besides those of 1.1 below:

- the cell that drove the D input of ``u_apb.error_wait`` in 1.1 (``_131643_``) has no load now, because the frozen placement keeps it;
- the router does not check corner spacing against held wires, and the ECO's own check covers only the change and a 3 um margin around it. Sign-off checks the whole layout;
- the base flow's timing ECO stage still routed the whole layout again whenever it repaired anything, and the layout has no spare cells, so no later change to it can be made in metal alone. Release 1.3 addresses both.

Release 1.1
-----------

Release 1.1 keeps the RTL (b2ee3cf), the constraints, the outline and the limits of 1.0, and changes the clock tree, the scan order and the timing models. It is the layout of run ``signoff_rc4``, built by ``make signoff FLOW_THREADS=8`` from a clean clone of commit 383d717. Run ``signoff_rc3`` had built the same layout from commit bb4973f, and its own sign-off found two faults of the flow that commits f9676f2 and 383d717 fix (``runs/signoff_rc3.rst``).

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
   * - ``signoff_rc3``, at bb4973f
     - ``signoff run signoff/gae.toml --record`` within ``make signoff``
     - SIGNOFF FAIL on routing, drc and lvs, from the lost router patches and six short wire ends
   * - ``signoff_rc3``, at 383d717
     - ``make views``, then ``signoff run signoff/gae.toml --record``
     - SIGNOFF PASS, 28 checks passed
   * - ``signoff_rc3``, at 383d717
     - ``signoff run signoff/gae.toml --release``
     - SIGNOFF PASS, 29 checks passed with the record compared (``runs/release.rst``)
   * - ``signoff_rc4``, at 383d717
     - ``make signoff`` from a clean clone, with ``signoff run signoff/gae.toml --record``
     - SIGNOFF PASS, 28 checks passed, every figure equal to ``signoff_rc3``'s except the RTL simulation time
   * - ``signoff_rc4``, at 383d717
     - ``signoff run signoff/gae.toml --release``
     - SIGNOFF PASS, 29 checks passed with the record compared (``runs/release.rst``)

Our own checks passed in ``signoff_rc3``. In ``signoff_rc4`` the scan shift simulation timed out at its 540 s limit while the release run loaded the machine, which ended the ``make signoff`` target in an error. Run again alone on the same netlist it passed, and every other own check passed in the run. Commits after 383d717 give the ECO stage's copied database the present time and change the documents, and change no layout.

Against 1.0 the layout has 3,516 hold buffers instead of 10,423 (1,027 instead of 6,762 on scan hops), 63.5 ps of clock skew at SS instead of 79.5 ps, 32.6 ps of port skew instead of 41.4 ps, 83,011 placed cells instead of 89,919 and 75.4 mW instead of 75.6 mW, with setup at +31.7 ps and hold at +9.0 ps. The Liberty models carry the SDC's derates, and the SoC must not derate the instance again (integration notes, Views).

These weaknesses stay with 1.1:

- the SRAMs' inputs keep 694 hold buffers for their 50 ps hold;
- the latest clock pins lie in the gap between the SRAM stacks at the north-middle of the die, which both trees feed from 40 to 50 um away;
- the clock-to-output arcs of the models read up to 2 ps short of flat timing on the six ports that the read-back then compared, and those of ``gae_ff.lib`` follow the shortest path. The read-back of the views ends with one error for that reason, ``pair_tready`` at SS being 2.0 ps short against its 2 ps limit. Compared over every port since, the 1.1 models are up to 6.8 ps optimistic at SS and 7.4 ps at FF (``map_tready``). The views of 1.2 fix this;
- the SRAMs have typical-only timing models and empty layouts, so their paths are estimates and the SoC stream-out must supply their cells;
- the macro was checked in R0 only.

Release 1.0
-----------

Release 1.0 of ``gae`` is the layout of run ``signoff_rc1``, built by ``make signoff FLOW_THREADS=8`` from a clean clone of commit 9002c19 with the RTL frozen at b2ee3cf, and signed off at commit ac65452. The two commits build the same layout, because ac65452 changes no file that the flow reads before the views.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
   * - ``signoff_rc1``, at 9002c19
     - ``signoff run signoff/gae.toml --record`` within ``make signoff``
     - SIGNOFF FAIL, on the stale pending row for the VSS IR drop alone
   * - ``signoff_rc1``, at ac65452
     - ``signoff run signoff/gae.toml --record``
     - SIGNOFF PASS, 28 checks passed
   * - ``signoff_rc2``, at ac65452
     - ``make signoff`` from a clean clone, with ``signoff run signoff/gae.toml --record``
     - SIGNOFF PASS, 28 checks passed, every figure equal to ``signoff_rc1``'s
   * - ``signoff_rc1``, at ac65452
     - ``signoff run signoff/gae.toml --release``
     - SIGNOFF PASS, 29 checks passed with the record compared (``runs/release.rst``)

Our own checks passed on the same layout: clock insertion and skew at every flip-flop and SRAM clock pin in both modes at SS and FF, the SLVT share, fanout with the cloned-register list, the floorplan, the scan shift through all nine chains and the four-state simulation. The fixed latency of 83 cycles was checked by the testbench on the RTL and on the final netlist, in the sign-off command's bench and gate-level runs of ``signoff_rc1``.

Views of 1.0
~~~~~~~~~~~~

``make views`` builds the hand-off views into ``build/views/`` from the final database: ``gae.gds``, ``gae.lef``, ``gae_ss.lib`` and ``gae_ff.lib``, ``gae.v``, ``gae_ss.spef`` and ``gae_ff.spef``, and ``gae_func.sdc`` and ``gae_shift.sdc``. None of them is committed. The views of the release were written by the view sessions of ac65452 on the build folder of ``signoff_rc1`` and read back by ``make views-readback``'s script with no error. The integration notes give what integration needs from them.

Open in 1.0
~~~~~~~~~~~

Nothing is on the pending list. These weaknesses stay with release 1.0, and 1.1 addresses the first three:

- hold buffers are 11.6% of the placed cells, two thirds of them on scan hops between clock-tree leaves;
- clock skew at SS is 79.5 ps against 80 ps, and port skew 41.4 ps against 44.45 ps, because the tree built on this placement has a few late leaves that the skew trim does not pull in;
- the timing models leave out the 5% derates, so their setup arcs are up to 16 ps optimistic against flat timing;
- the SRAMs have typical-only timing models and empty layouts, so their paths are estimates and the SoC stream-out must supply their cells;
- the macro was checked in R0 only.
