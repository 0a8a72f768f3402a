Run eco_rc1: the functional ECO of release 1.2
==============================================

Run ``eco_rc1`` was ``make signoff-eco FLOW_THREADS=8`` at commit 74dc51a, on the build folder of ``signoff_rc4``, which holds the final database of release 1.1 (commit 383d717). It is the ECO half of ``make signoff``: the patched copy of the sources, the synthesis of the patched RTL, the logic difference, the ECO stage on the 1.1 final database, GDS and views of the ECO layout, ``signoff run signoff/gae_eco.toml --record`` and our own checks. The 1.1 half of ``make signoff`` (rebuild and ``signoff run signoff/gae.toml``) was not repeated at this commit, so this is not the single clean-clone run that a release asks for. The section at the end says why.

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

``eco/eco_place.tcl`` adds the cells, reconnects the four D pins, and places each new cell at the mean of the cells it connects to. The fill goes out until after routing, every start cell is locked, and the placer legalizes the new cells with four sites of space on each side. Each cell then moves to the nearest place within 20 um that no M2 wire or M2 via of an untouched net crosses (16 of 19 moved). The session ends with the incremental global route and the pin access of the routed layout. ``eco/eco_route.tcl`` holds every untouched net as a special net with its wires as special wires, routes the 39 touched nets, attaches the original wires again and fills the rows.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis of the patched RTL
     - 3 min 3 s
   * - logic difference and proofs
     - 57 s
   * - placement session
     - 5 min 43 s
   * - routing session, with fill, extraction and timing
     - 3 min 38 s
   * - ECO stage in all
     - 13 min 21 s

The machine was shared with a clean-clone build of 1.1, which ran detailed routing on 8 threads at the same time.

Trials
------

The method came from trials on a copy of the same build folder. Each line is one run of the stage:

- With the touched nets' wires removed and only those nets guided, iteration 0 of detailed routing worked over the whole die like a full route (25 GB at a fifth of it), and stopped half way with ``[ERROR DRT-1231] Pin u_datapath.g_sum\[26\].value\[47\]$_DFF_P_/SE does not have access point``, on an untouched scan-enable net 45 um from the nearest new cell, with fill in and with fill out.
- Routing that net again as well, the router finished with 31 shorts and spacing faults against untouched nets, and sign-off's routing check found ``83581 of 83638 signal nets open``: the router had not seen the untouched wires and wrote those nets back without them. Setup and hold of the ``apb_pclk`` tree changed with them.
- With the untouched nets held as special wires, the router kept two end-of-line faults between the adjacent A2 and B pins of two AO21 cells that sat under M2 wires of other nets, over 64 iterations.
- Moving the new cells clear of M2 wires, the router reached 0 violations in its fifth iteration, and then crashed while it wrote the access points of the held nets (``odb::dbITerm::setAccessPoint`` in ``updateDbAccessPoints``).
- With the access points found in the placement session and the router in a session of its own with ``-no_pin_access``, the stage ended clean.

Results
-------

RESULTS_HERE

What was not run
----------------

- The 1.1 half of ``make signoff`` at this commit. A clean clone of 3b5779f (run ``signoff_rc5``), whose files that build the 1.1 database equal those of 74dc51a, rebuilt 1.1 through global routing, and its detailed routing was killed for memory at 80% while this run's view sessions shared the machine. The 1.1 database of this run is that of ``signoff_rc4``, built from a clean clone of 383d717 and signed off there.
- ``logic_diff.py`` pairs the four registers that synthesis left without a name in creation order and does not compare their next-state functions. Sign-off's equivalence check covers them.
