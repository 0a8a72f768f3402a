Integration notes
=================

These notes are for the SoC team that places two ``gae`` macros, one per sensor head. They cover what the macro needs from its surroundings and how software drives it. The ports and registers themselves are given in the interface note.

Placement and views
-------------------

The macro is a rectangle 1.3 times as wide as high, with the pair and residual pins on the west edge, the map stream on the north edge, and APB, clock, reset and scan pins on the south edge. Signals use M1 to M7. M8 and M9 carry the macro's power grid, and its supply pins (``VDD``, ``VSS``) are on M9, so the SoC grid must connect to them from above and must not route signals over the macro on M8 or M9.

``make views`` writes the hand-off views into ``build/views/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``gae.gds``
   * - abstract
     - ``gae.lef``
   * - timing at SS and FF
     - ``gae_ss.lib``, ``gae_ff.lib``
   * - netlist
     - ``gae.v``
   * - parasitics
     - ``gae.spef``
   * - constraints, one file per mode
     - ``gae_func.sdc``, ``gae_shift.sdc``

The SRAM macros inside have typical-only timing views, so every figure of the SRAM paths is an estimate with a 10% derate.

Clocks and resets
-----------------

``clk`` is the core clock at 1.125 GHz. The insertion delay inside the macro is at most 350 ps at every flip-flop and SRAM clock pin, because the search block and the scan streamer share the clock root with unretimed ports. The port budgets (445 ps outside for the pair and residual streams, 355 ps for the map stream) count from the mean clock arrival at the macro's registers, so the SoC must balance its own registers on these streams against that arrival. In run ``signoff_clean_eco`` that mean arrival is 239 ps at SS, 185 ps at TT and 156 ps at FF, and the timing models in ``build/views/`` are written from that layout.

``apb_pclk`` is asynchronous to ``clk``, and every crossing is synchronized inside the macro. Both resets may be asserted and released asynchronously, and both clocks must run while a reset is low. Each reset must be held low for at least 4 ``apb_pclk`` periods and 8 ``clk`` periods.

Software sequence
-----------------

A frame is run as follows:

1. Load the map records for the half that the frame will read, over the map stream. Records for the other half may be loaded at any time.
2. Write the pose (R00 to R22, TX to TZ) and CTRL.HALF.
3. Write CTRL.START. The frame starts as soon as the engine is idle.
4. Send the frame's pairs, with ``pair_tlast`` on the last one.
5. Poll STATUS until DONE is set, read SUM0 to SUM27 and PAIRS, and clear DONE.

The pose for the next frame can be written, and START written again, while a frame runs, because the engine copies the pose only at the start. Results are never overwritten before DONE has been cleared. If a frame is closed early by CTRL.END, or by the length limit, or if the core is reset in mid-frame, the source may still hold pairs of the old frame. Write CTRL.DRAIN to take them up to ``pair_tlast`` before the next START.

While a frame runs, the map source must send only records for the other half. A record for the frame's half is held at its last beat, and it holds every record behind it, until the frame's reads are done (STATUS.MAP_HELD).

The residual stream has no ready. Each residual comes exactly L cycles after its pair was accepted, and L is read from the ID register, so the search block can match residuals to tags without a queue.
