Control logic
=============

The control logic surrounds the datapath. It takes the APB accesses across into the core, holds the registers and the frame results, runs frames and drains, loads the map store and reads it for each accepted pair. Every module but the APB slave and its reset synchronizer runs on ``clk``.

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - contents
   * - ``gae_reset_sync``
     - each
     - reset synchronizer with its scan bypass, one per domain, with a third stage in the core
   * - ``gae_apb``
     - ``apb_pclk``
     - APB3 slave and the request side of the handshake
   * - ``gae_regs``
     - ``clk``
     - acknowledge side of the handshake, register file, frame results and read select
   * - ``gae_frame``
     - ``clk``
     - frame and drain state, ``pair_tready``, pair count and the half lock
   * - ``gae_pair_input``
     - ``clk``
     - acceptance, pair input register, ``pair_valid``, ``pair_discard`` and ``pair_last``
   * - ``gae_map_loader``
     - ``clk``
     - beat sequence, ``map_tready``, ``MAP_HELD`` and the record register
   * - ``gae_map_store``
     - ``clk``
     - four banks, the bank select and ``map_record``

SRAMs, clock gates and synchronizers sit behind ``gae_sram_256x128``, ``gae_sram_256x34``, ``gae_clock_gate`` and ``gae_sync``. Wide registers that load on one event are clock-gated: the pair word at acceptance, ``map_record`` after a read, each of the three beat registers of the loader, and the frame results at the copy.

APB handshake
-------------

The two sides exchange a four-phase handshake on two levels, ``request`` and ``ack``, each crossing on its own two-flop synchronizer.

#. The slave samples an access phase with ``apb_psel`` and ``apb_penable`` high. If it sees the core running and its synchronized ``ack`` is low, it loads the word address, the write data and the direction into its request register and raises ``request``.
#. The core sees ``request`` two or three ``clk`` edges later. In the next cycle it copies the request register into its own access register, and in the cycle after that it carries out the access. It also registers a one-hot select of the result word in that cycle. In the following cycle the core loads the read data on a read and raises ``ack``.
#. The slave sees ``ack``, loads ``apb_prdata`` from the core's read data on a read, raises ``apb_pready`` for one cycle and drops ``request``.
#. The core drops ``ack`` once it sees ``request`` low, and the slave takes no new request until its synchronized ``ack`` is low again.

At 1.125 GHz an access takes 6 ``apb_pclk`` cycles from the setup phase to the completion. Only bits [17:0] of the write data cross, since no register keeps more.

.. list-table::
   :header-rows: 1

   * - crossing
     - from
     - synchronizer
     - data qualified by it
   * - ``rst_n``
     - port
     - ``u_core_reset.u_sync``
     -
   * - ``apb_presetn``
     - port
     - ``u_apb_reset.u_sync``
     -
   * - request
     - ``u_apb.request``
     - ``u_regs.u_request_sync``
     - ``u_apb.request_address``, ``request_wdata``, ``request_write``, copied when the core takes the request
   * - acknowledge
     - ``u_regs.ack``
     - ``u_apb.u_ack_sync``
     - ``u_regs.rdata``, copied into ``apb_prdata`` at completion
   * - core reset state
     - ``u_core_reset.synced_n``
     - ``u_apb.u_running_sync``
     -

Each side changes its held data only while the other side cannot use it, and the constraints bound each crossing path to one ``clk`` period, so the data has settled before the synchronized level is used.

Resets
------

Each reset port is sampled by ``gae_sync`` in its own domain, and the second stage gives an active-high synchronous reset. The APB side takes its reset from there. In the core, the second stage resets only the flops that drive ``pair_tready``, ``map_tready``, ``res_tvalid`` and ``res_tdata`` (``port_reset``), and a third stage (``synced_n``) resets the rest one edge later, so that both ready outputs are already low at the edge at which the logic behind them is reset. The third stage is also the reset state that the APB side sees. With ``scan_mode`` high a multiplexer replaces each reset by the inverted port. No flip-flop has an asynchronous reset.

Registers that load only under a qualifier that is itself reset carry no reset:

.. list-table::
   :header-rows: 1

   * - register
     - reason
   * - APB request register
     - a reset of the APB side alone must not change the data under a request that the core may still take
   * - core access register and read data
     - the read data must survive a core reset that follows the access
   * - result word select
     - loaded in every access cycle and used only in the cycle after it
   * - pair word, ``map_record``, loader beat registers
     - data behind ``pair_valid``, the bank select and the beat sequence
   * - frame results
     - they read as 0 until the first copy after a reset, through a reset flag, which saves a gate per bit

After a core reset the core takes a request only once it has seen ``request`` low. The outcomes at the APB side are then these:

- The slave sees the core in reset at the access phase. It refuses the access without raising ``request`` and completes it with PSLVERR one cycle later than it could, so that every access takes at least 4 cycles.
- ``request`` is high and the slave sees ``ack`` first. The access was carried out and completes OKAY. A read returns data from before the reset, because the read data register has no reset.
- ``request`` is high and the slave sees the core in reset first. The core did not carry it out, or carried it out just before the reset, which then cleared its effect. The access completes with PSLVERR.
- A reset of the APB side alone clears ``request``, ``apb_pready`` and ``apb_pslverr``. The core drops ``ack`` when it sees ``request`` low, and the slave waits for that before its next request.

Note that after both resets rise together the slave can still see the core in reset for two or three ``apb_pclk`` cycles, so the first access may complete with PSLVERR.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The core reset state must reach the APB side, or a request that the core never carried out would wait for ``ack`` for ever while the core waits for ``request`` low. The synchronized ``rst_n`` is low for the low time of ``rst_n`` less at most one ``clk`` period, and the APB synchronizer catches a level only if it is low across a full ``apb_pclk`` period. The APB reset only needs one ``apb_pclk`` edge in its synchronizer.

.. list-table::
   :header-rows: 1

   * - reset
     - needed by the control logic
     - ``func``
     - ``shift``
   * - ``rst_n``
     - 1 ``apb_pclk`` + 1 ``clk`` period
     - 10.9 ns
     - 20 ns
   * - ``apb_presetn``
     - 1 ``apb_pclk`` period
     - 10 ns
     - 10 ns

The specification asks for 4 ``apb_pclk`` periods and 8 ``clk`` periods, whichever is longer (40 ns in ``func``, 80 ns in ``shift``), which covers both with margin.

The stream outputs follow the second stage by one flop and the rest of the core follows the third, counted in rising edges of ``clk``:

.. list-table::
   :header-rows: 1

   * - edge after ``rst_n`` falls or rises
     - falling
     - rising
   * - 1
     - first stage low
     - first stage high
   * - 2
     - second stage low, ``port_reset`` asserted
     - second stage high, ``port_reset`` released
   * - 3
     - ``pair_tready``, ``map_tready`` and ``res_tvalid`` reset, a transfer still accepted, third stage low and core reset asserted
     - ``map_tready`` high, third stage high and core reset released
   * - 4
     - every other core flop reset, no transfer accepted
     - first map beat can be accepted

A pair accepted at edges 1 to 3 after ``rst_n`` falls is lost with the rest of the traffic in flight. A record whose beat 2 is accepted there sets ``write_enable``, which is reset only at edge 4, so the record is written into its bank at the next edge, by edge 4 at the latest. The macros have no reset. After ``apb_presetn`` rises the slave is out of reset at the second ``apb_pclk`` edge, so an access whose setup phase comes in the next cycle is sampled normally at the third.

Frames
------

The frame state is held in one-hot flops, and the drain in a flop of its own. ``BUSY`` is the OR of open, closed and waiting.

.. list-table::
   :header-rows: 1

   * - state
     - flop
     - ``pair_tready``
     - next
   * - idle
     -
     - low
     - start, one cycle after a cycle with ``PENDING`` set, the engine idle, no DRAIN write and ``tail`` low
   * - start
     - ``frame_start``
     - low
     - open, or closed if END is written in this cycle
   * - open
     - ``frame_open``
     - issue cycles
     - closed, in the cycle after the pair with ``pair_tlast`` or the 65,536th pair is accepted, or on an END write
   * - closed
     - ``frame_closed``
     - low
     - idle with the copy if ``DONE`` is clear once the pipeline is empty, else waiting
   * - waiting
     - ``sums_waiting``
     - low
     - idle with the copy in the cycle after ``DONE`` is cleared
   * - drain
     - ``draining``
     - issue cycles, once no frame is closed, if ``tail`` or ``unknown`` is set
     - ends in the cycle after the pair with ``pair_tlast`` is accepted, or once no frame is closed if neither is set

The engine is idle when no frame is in any state but idle, no drain runs, and neither ``pair_valid`` nor the datapath's ``inflight`` is high. The start cycle drives ``pose_load`` and ``sums_clear``, clears ``PENDING`` and the pair count, and copies ``HALF`` to the active half at its end. A START write while ``PENDING`` is set, including in the start cycle, has no further effect. The copy loads the sums and the pair count into the frame results and sets ``DONE`` at the same edge.

Two flops record what the source may still hold. Each counted pair sets ``tail`` if it has no ``pair_last`` and clears it if it has, so ``tail`` is set after a frame closed by END after a pair or by the length limit. ``unknown`` is set by the core reset and by each frame start, and cleared by the first counted pair. A frame start clears ``tail``, and a drain ending clears both. Both are final once ``frame_closed`` has fallen, because every pair of the frame has then been seen. A pending frame does not start while ``tail`` is set.

A DRAIN is taken while no frame runs, or with END in the same write. A DRAIN written while a closed frame still has pairs in the pipeline sets ``DRAINING`` at once, but the drain takes its first pair only after that frame's last pair has been added. Otherwise a drained pair would keep ``inflight`` high and hide the end of the frame. If neither ``tail`` nor ``unknown`` is set at that point, ``DRAINING`` falls instead and no pair is taken. A drain may run while a frame's sums wait, because drained pairs add nothing.

``pair_tready`` is a flop loaded from the datapath's ``slot_next`` and the next state above, so it is high only in an issue cycle of an open frame or a drain.

Accepted pairs
~~~~~~~~~~~~~~

The pair ports reach only ``gae_pair_input``, which is placed at the west pins. It forms the acceptance from ``pair_tvalid`` and the ``pair_tready`` flop and registers it as ``pair_valid``, together with ``pair_discard`` and ``pair_last``. The frame controller takes every decision about a pair from these flops, in the cycle after acceptance:

- the close on ``pair_tlast`` or on the 65,536th pair;
- the pair count and ``ERR_LENGTH``;
- the end of a drain.

The next issue cycle comes II cycles after an acceptance, and II is at least 6 at every sizing, so a close seen one cycle late still keeps ``pair_tready`` low after the closing pair. A pair accepted in the cycle of an END write reaches the controller after the frame has closed. It is still counted, because the count follows ``pair_valid`` and ``pair_discard`` rather than the open state.

Map store and half lock
-----------------------

A pair accepted at edge k reads its bank in the cycle after acceptance, with the address from the pair word and the bank from ``{active half, index[8]}``. The macro outputs the record after edge k + 1, and ``map_record`` loads it at edge k + 2 through a one-hot bank select registered at edge k + 1, so only an AND-OR follows the macro outputs. Only the addressed bank is enabled, and only the enabled bank's data passes the select. A record whose beat 2 is accepted at edge j is written to both macros of its bank at edge j + 1, from the loader's beat registers.

A read and a write meet in one bank only if beat 2 and a pair of the same half are accepted at the same edge. The lock prevents this. It runs from the start cycle of a frame, or from a drain, to the read cycle of the last accepted pair, and it holds beat 2 of any record for the locked half, so every pair reads the record as it stood at the start. ``map_tready`` and ``MAP_HELD`` are flops, so the hold is decided one cycle ahead on the next state of the beat sequence, the frame and the drain.

The open state and the drain both last into the cycle after the closing pair is accepted, so they cover its read cycle. The exception is an END write in an issue cycle, which closes the frame before a pair accepted in that cycle is seen. The lock therefore also takes in the cycle after every issue cycle, from the ``pair_tready`` flop, because the pair ports must not reach the loader under the north edge. After an END write in an issue cycle with no pair accepted, beat 2 for the locked half is held one cycle longer than needed.

The loader keeps the beat in three one-hot flops. ``map_tlast`` on beat 0 or 1 drops the record and restarts at beat 0, and a beat 2 without ``map_tlast`` drops the record and every beat up to and including the next ``map_tlast``. Both set ``ERR_MAP``.

Input ports
-----------

Each input port of the core clock reaches a flop or a clock gate through a few gates, with no compare or counter behind it, because the specification places 445 ps of the 889 ps period outside the macro for the pair inputs and 355 ps for the map inputs.

.. list-table::
   :header-rows: 1

   * - ports
     - endpoints
     - logic before the endpoint
   * - ``pair_tdata``
     - pair word
     - none
   * - ``pair_tvalid``, ``pair_tlast``
     - ``pair_valid``, ``pair_discard``, ``pair_last``, pair word clock gate
     - the acceptance AND, and one AND with ``draining`` or ``pair_tlast``
   * - ``map_tdata``
     - beat registers
     - none
   * - ``map_tvalid``, ``map_tlast``
     - beat and drop flops, ``map_tready``, ``MAP_HELD``, ``ERR_MAP``, ``write_enable``, beat clock gates
     - the acceptance AND, the next-beat multiplexer and one AND with the lock

The lock term of the hold is kept as a net of its own, so that synthesis cannot fold the frame logic in behind ``map_tlast``, which arrives late.

Assumptions on the datapath
---------------------------

- Its pipeline is cleared in the first cycle of the core reset.
- ``inflight`` rises at the edge after the cycle in which ``pair_valid`` is high and falls at the edge where the last pair's terms are added, so the sums are final while it is low.
- ``pose_load`` and ``sums_clear`` act at the end of the cycle in which they are high.
- A pair with ``pair_discard`` adds nothing to the sums.
