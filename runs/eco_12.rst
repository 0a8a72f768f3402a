The functional ECO of release 1.2
=================================

Runs ``eco_rc1`` and ``eco_rc2`` were ``make signoff-eco FLOW_THREADS=8`` on the build folder of ``signoff_rc4``, which holds the final database of release 1.1 (commit 383d717): ``eco_rc1`` at commit 74dc51a, ``eco_rc2`` at d345a34. This is the ECO half of ``make signoff``: the patched copy of the sources, the synthesis of the patched RTL, the logic difference, the ECO stage on the 1.1 final database, the ECO layout's timing, GDS and views, ``signoff run signoff/gae_eco.toml --record`` and our own checks. The 1.1 half of ``make signoff`` (rebuild and ``signoff run signoff/gae.toml``) was not repeated at these commits. The single clean-clone run that a release asks for came later, as ``signoff_rc6`` (``runs/signoff_rc6.rst``).

The change
----------

In 1.1 an unmapped read returned 0 with PSLVERR low, and a write to a read-only register was dropped without notice. ``eco/rtl.patch`` decodes the word address on ``apb_paddr`` in the APB slave, in the cycle that loads the request registers, and refuses an unmapped word and a write to ID, SUM0 to SUM27 or PAIRS through the existing ``error_wait`` register, as an access is refused for the core reset. No register is added. The decode reads ``apb_paddr`` rather than ``request_address``, because that register is loaded on the same edge that must already know whether a request goes to the core. ID's revision field reads 0x02.

Logic difference
----------------

``eco/logic_diff.py`` simulated the 1.1 netlist and the synthesized patched netlist over 16,384 random patterns of ports and register outputs and compared every endpoint. Four endpoints changed:

.. list-table::
   :header-rows: 1

   * - endpoint
     - patch
     - cells
   * - ``u_apb.error_wait/D``
     - the patched netlist's cone, reading the 1.1 nets of ``access`` and the resets
     - 14
   * - ``u_apb.request/D``
     - the 1.1 function cleared where the new ``error_wait`` input is high
     - 2
   * - ``u_regs.rdata[24]/D``
     - the 1.1 function cleared by the ID term (``_042489_`` and ``_042982_``)
     - 2
   * - ``u_regs.rdata[25]/D``
     - the 1.1 function set by the same term
     - 1

Each patched endpoint was proved equal to the patched netlist by z3. The first draft of the script copied the patched netlist's cones whole and needed 94 cells, because synthesis had rebuilt the read multiplexer of bits 24 and 25 and none of its inner nets matched. A correction through old nets found the 19-cell patch, and z3 rejected one candidate for ``request`` that the random patterns had passed. The patch reads 19 old nets (11 of them the buffered ``apb_paddr[11:2]`` and ``apb_pwrite``), so 39 nets are touched. The goals in ``signoff/gae_eco.toml`` (19 cells added, 0 moved, 39 nets rerouted) were set from these figures.

The ECO stage
-------------

``eco/eco_place.tcl`` adds the cells, reconnects the four D pins, and places each new cell at the mean of the cells it connects to. The fill goes out until after routing, every start cell is locked, and the placer legalizes the new cells with four sites of space on each side. Each cell then moves to the nearest place within 20 um that no M2 wire or M2 via of an untouched net crosses (16 of 19 moved). The session ends with the incremental global route of the touched nets and the pin access of the layout. ``eco/eco_route.tcl`` holds every untouched net as a special net with its wires as special wires, routes the touched nets, and attaches the original wires again. ``eco/eco_final.tcl`` then runs the router's DRC check over the change with a 3 um margin. A fault that names a touched net sends the stage into another round, which routes every touched net again under an obstruction over each such fault. With no fault, the session fills the rows, writes the final database, DEF and netlist, extracts the layout and times ``func`` at SS and FF.

.. list-table::
   :header-rows: 1

   * - step
     - ``eco_rc1``
     - ``eco_rc2``
   * - synthesis of the patched RTL
     - 3 min 3 s
     - taken from ``eco_rc1``
   * - logic difference and proofs
     - 57 s
     - taken from ``eco_rc1``
   * - placement session
     - 5 min 43 s
     - taken from ``eco_rc1``
   * - routing
     - 3 min 38 s, one round with fill, extraction and timing
     - about 7 min 25 s, two rounds (8 faults that named a touched net after the first, none after the second)
   * - ECO stage in all
     - 13 min 21 s
     - about 17 min with the steps taken from ``eco_rc1``

``eco_rc1`` shared the machine with a clean-clone build of 1.1 that was in detailed routing on 8 threads. The inputs of the first three steps did not change between the two runs, so make kept their results, and ``eco_placed.odb`` of a trial on a copy of the same build folder was byte for byte that of ``eco_rc1``.

Trials
------

The method came from trials on a copy of the same build folder, and from ``eco_rc1``. Each line is one run of the stage:

- With the touched nets' wires removed and only those nets guided, iteration 0 of detailed routing worked over the whole die like a full route (25 GB at a fifth of it), and stopped half way with ``[ERROR DRT-1231] Pin u_datapath.g_sum\[26\].value\[47\]$_DFF_P_/SE does not have access point``, on an untouched scan-enable net 45 um from the nearest new cell, with fill in and with fill out.
- Routing that net again as well, the router finished with 31 shorts and spacing faults against untouched nets, and sign-off's routing check found ``83581 of 83638 signal nets open``: the router had not seen the untouched wires and wrote those nets back without them. Hold at FF read -20.7 ps on an ``apb_pclk`` port path, because the ``apb_pclk`` tree had lost its wires too.
- With the untouched nets held as special wires, the router kept two end-of-line faults between the adjacent A2 and B pins of two AO21 cells that sat under M2 wires of other nets, over 64 iterations.
- Moving the new cells clear of M2 wires, the router reached 0 violations in its fifth iteration, and then crashed while it wrote the access points of the held nets (``odb::dbITerm::setAccessPoint`` in ``updateDbAccessPoints``).
- With the access points found in the placement session and the router in a session of its own with ``-no_pin_access``, the stage ended with no router violation. This was ``eco_rc1``, and its sign-off failed on routing alone, ``fail rules/Corner_Spacing/M3: 4``, between new wires and held ones (``_012891_`` and ``eco_net_18_Y`` at 134.739, 6.378 um and three more). The router does not check corner spacing against special nets.
- A repair round that routed only the five touched nets of those faults, under obstructions, cleared them and made two new corner-spacing faults against touched nets that it held. So a repair round routes every touched net again, which ``eco_rc2`` did.

Results
-------

``eco_rc2`` ended in ``SIGNOFF PASS gae_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``, with these lines among its report's:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        8 of 8 items passed
   cells_added 19 (at most 19), cells_moved 0 (at most 0), nets_rerouted 39 (at most 39)

``eco_rc1`` had ended in ``SIGNOFF FAIL gae_eco (not signed off): 28 passed; failed: routing``, on the four corner-spacing faults above. Its figures were those of ``eco_rc2`` but for the routing of the touched nets.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - 1.1 (``signoff_rc4``)
     - 1.2 (``eco_rc2``)
   * - placed cells
     - 83,011
     - 83,030 (19 added, 0 moved, removed or resized)
   * - setup at SS, ``func`` / ``shift``
     - +31.66 ps / +4.630 ns
     - +31.58 ps / +4.629 ns
   * - hold at FF, ``func``
     - +9.04 ps
     - +9.04 ps
   * - port skew at SS
     - 32.56 ps
     - 32.56 ps
   * - clock insertion at SS, skew
     - 220.0 to 283.5 ps, 63.5 ps
     - 220.0 to 283.5 ps, 63.5 ps
   * - power on the workload at TT
     - 75.359 mW
     - 75.360 mW
   * - wire length, vias
     - 658,955 um, 998,174
     - 659,205 um, 998,574
   * - IR drop, VDD and VSS
     - 0.69%, 0.65%
     - 0.69%, 0.65%
   * - router violations
     - 0
     - 0
   * - cells without a load
     - 392 outputs
     - 393 outputs (``_131643_``, the old driver of ``u_apb.error_wait/D``)

Our timing of both modes at SS, TT and FF (``eco/timing.tcl``, one session each) gave the same worst slack on the 1.1 and the ECO layout to 0.4 ps, and the same start and end points of the five worst paths of each group for setup at SS and hold at FF in both modes:

.. code-block:: text

   start func ss setup 31.7 ps hold 33.1 ps       eco func ss setup 31.6 ps hold 33.1 ps
   start func ff setup 187.8 ps hold 9.0 ps       eco func ff setup 187.8 ps hold 9.0 ps
   start shift ss setup 4642.7 ps hold 33.1 ps    eco shift ss setup 4642.3 ps hold 33.1 ps
   start shift ff setup 4967.1 ps hold 13.1 ps    eco shift ff setup 4967.0 ps hold 13.1 ps

No path missed, so the stage repaired nothing. The new cells sit beside the APB pins on the south edge, the three that correct ``rdata[24]`` and ``rdata[25]`` 10 to 15 um from it (``runs/overview_eco.png``, ``runs/eco_changes.txt``, ``runs/logic_diff.txt``).

Our own checks passed on the ECO layout: clock tree in both modes at SS and FF, SLVT share (8.87%), fanout, floorplan, the scan shift through all nine chains (170 s, with the release run sharing the machine) and the four-state simulation. The read-back of the views compared all 412 ports of each model, 824 arcs at SS and 824 at FF, and ended with ``readback: errors 0, findings 1`` (the known finding that the SRAM cells of the GDS are empty). Every model arc was within 0.05 ps of flat timing with derates, ``pair_tready`` at 566.0 ps at SS where the 1.1 model read 564.0 ps.

What was not run
----------------

- The 1.1 half of ``make signoff`` at these commits. A clean clone of 3b5779f (run ``signoff_rc5``) was killed for lack of memory in detailed routing while the view sessions of ``eco_rc1`` shared the machine. The single clean-clone run was made later, as ``signoff_rc6`` at 3a46358 (``runs/signoff_rc6.rst``), and built the same ECO layout.
- ``eco_rc2`` kept the synthesis, logic difference and placement of ``eco_rc1``, whose inputs had not changed. Its own checks ran the sub-make of 0d80ad6, which copies the 1.1 floorplan database for the floorplan check, because that commit came in while the run was in its view sessions.
- ``logic_diff.py`` pairs the four registers that synthesis left without a name in creation order and does not compare their next-state functions. Sign-off's equivalence check covers them.
- The ECO's own DRC check covers the touched nets and 3 um around them. The rest of the layout is judged by sign-off's routing check alone.
