Gormanite-GAE interface
=======================

``gae`` takes pairs and map records on two input streams, returns one residual for each pair on an output stream, and is controlled through registers over APB3. This note is the reference at these ports and registers for the testbench and for integration. The arithmetic that turns a pair into a residual and into the frame sums is given in the specification, under Arithmetic, and the reference model implements it bit for bit.

Clocks and resets
-----------------

The core runs on ``clk`` (1.125 GHz, 889 ps). The APB slave runs on ``apb_pclk`` (100 MHz), which is asynchronous to ``clk``. Each reset is active low, asserted and released at any time, and is sampled by a two-flop synchronizer in its own domain. The core's reset has a third stage, so that its logic takes the reset one edge after the stream outputs. Every flip-flop that has a reset is reset synchronously, so the clock of a domain must run while its reset is asserted. Data registers that are always loaded before they are used (the pair word, the map record, the APB request and read data, the frame results) have no reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
   * - ``rst_n``
     - 4 ``apb_pclk`` periods and 8 ``clk`` periods, whichever is longer (40 ns in the ``func`` mode)
     - the whole core: the pipeline, the frame control, the pose and control registers, the accumulators and frame results, the map loader and the sticky errors. The map store keeps its contents.
   * - ``apb_presetn``
     - 4 ``apb_pclk`` periods and 8 ``clk`` periods, whichever is longer
     - the APB slave and its side of the handshake only. The core keeps running.

The minimum lengths cover the synchronizer in the reset's own domain and the core's reset state reaching the APB side through a second synchronizer, which it must do so that an APB access in flight is ended (see APB and the core reset). Outside a reset either clock may stop between APB accesses, and the streams wait while ``clk`` is stopped.

The table counts the rising edges of ``clk`` after ``rst_n`` falls. The flops that drive ``pair_tready``, ``map_tready`` and ``res_tvalid`` take the reset at edge 3, so a transfer is still accepted there and the outputs are sampled low from edge 4. The rest of the core takes the reset at edge 4, where neither stream can accept. A record whose beat 2 is accepted at edge 1, 2 or 3 is therefore written. A record that has not reached its beat 2 by edge 3 keeps the rest of its beats at the source, and after the release the loader drops them with ERR_MAP, as stated under Map stream, unless the source was reset with the core.

.. list-table::
   :header-rows: 1

   * - edge after ``rst_n`` falls
     - pair or map beat
     - record whose beat 2 is accepted at this edge
     - ``res_tvalid``
   * - 1 to 3
     - accepted as before the reset
     - written at the next edge
     - as before the reset
   * - 4 and later, until the release
     - not accepted, ``pair_tready`` and ``map_tready`` are low
     -
     - low

A pair accepted at edges 1 to 3 belongs to the frame that the reset clears, so it returns no residual and adds to no frame. The first map beat can be accepted at the fourth rising edge of ``clk`` after ``rst_n`` rises, and the first pair once a frame or drain has started after it. The first APB access after ``apb_presetn`` rises can start in the next ``apb_pclk`` cycle.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - description
   * - ``clk``
     - 1
     - in
     -
     - core clock
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``pair_tvalid``
     - 1
     - in
     - ``clk``
     - pair stream valid
   * - ``pair_tready``
     - 1
     - out
     - ``clk``
     - high only in an issue cycle of a running frame or drain
   * - ``pair_tdata``
     - 192
     - in
     - ``clk``
     - pair word
   * - ``pair_tlast``
     - 1
     - in
     - ``clk``
     - last pair of the frame
   * - ``res_tvalid``
     - 1
     - out
     - ``clk``
     - residual valid, exactly L cycles after its pair was accepted
   * - ``res_tdata``
     - 64
     - out
     - ``clk``
     - residual word, zero while ``res_tvalid`` is low
   * - ``map_tvalid``
     - 1
     - in
     - ``clk``
     - map stream valid
   * - ``map_tready``
     - 1
     - out
     - ``clk``
     - map stream ready
   * - ``map_tdata``
     - 64
     - in
     - ``clk``
     - map beat
   * - ``map_tlast``
     - 1
     - in
     - ``clk``
     - last beat of a record
   * - ``apb_pclk``
     - 1
     - in
     -
     - APB clock
   * - ``apb_presetn``
     - 1
     - in
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1
     - in
     - ``apb_pclk``
     - APB3 controls
   * - ``apb_paddr``
     - 12
     - in
     - ``apb_pclk``
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - 32
     - in
     - ``apb_pclk``
     - write data
   * - ``apb_prdata``
     - 32
     - out
     - ``apb_pclk``
     - read data, valid in the cycle that ``apb_pready`` is high
   * - ``apb_pready``
     - 1
     - out
     - ``apb_pclk``
     - access complete
   * - ``apb_pslverr``
     - 1
     - out
     - ``apb_pclk``
     - access ended with an error and had no effect
   * - ``scan_en``
     - 1
     - in
     - both
     - scan shift enable, 0 in the ``func`` mode
   * - ``scan_mode``
     - 1
     - in
     - both
     - scan test mode, 0 in the ``func`` mode
   * - ``scan_in``
     - 9
     - in
     - both
     - chain inputs, chains 0 to 7 on ``clk`` and chain 8 on ``apb_pclk``
   * - ``scan_out``
     - 9
     - out
     - both
     - chain outputs, tied low in the RTL and driven by the chains after stitching

Every output but ``scan_out`` is driven by a flip-flop of its own clock domain.

Pair stream
-----------

A pair is an AXI4-Stream transfer, accepted at the rising edge of ``clk`` where ``pair_tvalid`` and ``pair_tready`` are both high. ``pair_tready`` is high only in the issue cycle of a running frame or drain, which comes once every II cycles, and never depends on ``pair_tvalid``. A pair that is not accepted waits, so the source may hold ``pair_tvalid`` high for as long as it likes.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - [17:0]
     - x
     - signed, 1 mm
   * - [35:18]
     - y
     - signed, 1 mm
   * - [53:36]
     - z
     - signed, 1 mm
   * - [71:54], [89:72], [107:90], [125:108], [143:126], [161:144]
     - cxx, cxy, cxz, cyy, cyz, czz
     - signed, 16 fraction bits
   * - [170:162]
     - record index (bank in bit 8, word in bits 7:0)
     - unsigned
   * - [191:171]
     - tag
     - 21 bits, returned with the residual

The record index selects one of the 512 records of the half that the frame reads.

Residual stream
---------------

Each accepted pair gives exactly one residual, with ``res_tvalid`` high for one cycle. If the pair was accepted at rising edge k, ``res_tvalid`` and ``res_tdata`` are sampled high at edge k + L, where L is given in the ID register and tabulated in the specification under Schedule. The stream has no ready, so the sink must take every residual. ``res_tdata`` is zero in every cycle in which ``res_tvalid`` is low.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [39:0]
     - d², unsigned, 8 fraction bits, saturated at 2^40 − 1
   * - [40]
     - NPD: S was not positive definite, d² is 0 and the pair added nothing
   * - [41]
     - SAT: a value of the pair was saturated
   * - [42]
     - DISCARD: the pair was taken by a drain, d² is 0, NPD and SAT are 0, and it added nothing
   * - [63:43]
     - tag of the pair

Map stream
----------

A map record takes three beats, each accepted at a rising edge of ``clk`` with ``map_tvalid`` and ``map_tready`` high. Its 192 bits carry the record address and the 162-bit record in the same field order as the scan record of a pair word.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - content
   * - 0
     - [9:0]
     - record address {half, bank, word[7:0]}
   * - 0
     - [63:10]
     - record bits [53:0] (x, y, z)
   * - 1
     - [63:0]
     - record bits [117:54]
   * - 2
     - [43:0]
     - record bits [161:118]
   * - 2
     - [63:44]
     - ignored

``map_tlast`` must be high on beat 2 and low on beats 0 and 1. The record is written into its bank when beat 2 is accepted, into both macros of the bank in the same cycle. A record whose ``map_tlast`` comes on beat 0 or beat 1 is dropped, STATUS.ERR_MAP is set, and the next beat is taken as beat 0. A beat 2 without ``map_tlast`` also drops the record and sets ERR_MAP, and the loader then drops every beat up to and including the next one that carries ``map_tlast``. The beat after that is beat 0. Apart from the half lock below, ``map_tready`` is high in every cycle outside reset, so records load at one beat a cycle.

Half lock
~~~~~~~~~

A frame reads only the half that CTRL.HALF selected when it started. From the cycle the frame starts until its last pair has read the map store, beat 2 of a record addressed to that half is not accepted. ``map_tready`` is low in that case, and STATUS.MAP_HELD is high while it is. If END closes the frame in an issue cycle, the hold also covers the next cycle, whether or not a pair was accepted in the issue cycle. A bank therefore never sees a read and a write in one cycle, and every pair of a frame reads the record as it stood when the frame started. Records for the other half load at full rate while the frame runs. The stream is in order, so a held record also holds every record behind it, and the map source must send only the other half's records while a frame runs. A drain reads the half of the frame that it follows, or half 0 if no frame has started since the core reset, and holds it in the same way.

Frames
------

A frame is a run of pairs under one pose. A frame runs from its start until it closes. Software writes the shadow pose and CTRL.HALF, then writes CTRL.START, which sets STATUS.PENDING. The frame starts in the cycle after the first cycle in which PENDING is set and the engine is idle, which means that no frame or drain runs, the pipeline is empty and no frame's sums wait in the accumulators. At the start the engine copies the shadow pose and HALF to the active set, clears the accumulators and the pair count, clears PENDING and sets BUSY. Pairs are then accepted once every II cycles.

The frame closes at the first of these:

- the accepted pair that carries ``pair_tlast``;
- its 65,536th accepted pair, which also sets STATUS.ERR_LENGTH if that pair has no ``pair_tlast``;
- a write of CTRL.END, which closes it after the pairs accepted so far (a pair accepted in the same cycle as the END write is taken as part of the frame).

After the close ``pair_tready`` stays low. When the last pair's terms have been added, 10 cycles after its residual at N = 14, the frame ends. If DONE is clear, the sums and the pair count are copied to the frame results, DONE is set and BUSY is cleared. If DONE is still set, the sums wait in the accumulators with BUSY set. They are copied, and DONE is set again, in the cycle after software clears DONE. A pending START runs only after that, so results are never overwritten before software has read them and cleared DONE.

A frame closed by END with no pair accepted ends at once, with a pair count of 0 and zero sums.

A frame closes before its ``pair_tlast`` when END closes it after an accepted pair without ``pair_tlast``, or when the length limit closes it. The source then still holds the rest of the frame, up to the pair with ``pair_tlast``. The engine records this, and a pending START does not start the next frame until a drain has taken those pairs, so they are never summed into another frame.

Drain
~~~~~

A write of CTRL.DRAIN starts a drain when no frame or drain runs, and also when it comes with END in one write. The drain waits until the last frame's pairs have left the pipeline. It then accepts pairs at the frame rate until it accepts one with ``pair_tlast``, and returns each one's residual at the fixed latency with the DISCARD flag. A drained pair adds nothing and is not counted. A drain is not closed by END or by the length limit, so it runs until ``pair_tlast``. STATUS.DRAINING is high from the DRAIN write until the drain ends. A START written during a drain stays pending until the drain has ended. A DRAIN write while a drain runs, or while a frame runs without END in the same write, has no effect.

A drain takes pairs only when the source may still hold pairs that no frame should take:

- the last frame closed before its ``pair_tlast``;
- the last frame was closed by END before its first pair, so the engine took none of it;
- no frame has taken a pair, and no drain has ended, since the core reset.

Otherwise, for example after a frame that closed on its own ``pair_tlast``, the drain takes no pair. DRAINING then stays low, or, if the last frame's pairs are still in the pipeline, it is set by the write and falls once they have left. After END, software can therefore write DRAIN whether or not the last pair had already closed the frame. In the last two cases the engine cannot tell whether the source holds pairs, and a pending START does not wait for a drain. There software writes DRAIN only when it knows from the source that pairs of the old frame remain, because a drain takes the next frame's pairs if the source holds no others.

Outcomes of colliding requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - START while PENDING is set
     - no further effect, one frame is pending
   * - START while a frame runs, drains or waits for DONE
     - sets PENDING, and the next frame starts as stated above
   * - END while no frame runs
     - no effect, a pending START stays pending
   * - END and START in one write
     - END acts on the running frame, START sets PENDING
   * - END and DRAIN in one write
     - END closes the running frame, and the drain takes its remaining pairs once its pipeline is empty, if it closed before its ``pair_tlast`` or before its first pair. With no frame running the DRAIN acts alone.
   * - START while the last frame's remaining pairs are at the source
     - sets PENDING, and the frame starts only after a drain has taken them
   * - a shadow pose or HALF write while PENDING is set
     - takes effect for the pending frame if it is carried out before the frame starts, else for the frame after it. Software must write the pose before START, or wait for PENDING to clear, to know which.
   * - a shadow pose write while a frame runs
     - changes only the shadow, never the running frame
   * - a frame that ends while DONE is set
     - its sums wait, as stated above
   * - a map record for the half that a frame reads
     - held at its beat 2 until the frame's reads are done
   * - a DONE clear and a frame's end in one cycle
     - the frame's sums are copied and DONE is set in the next cycle
   * - ``map_tlast`` on the wrong beat
     - the record is dropped and ERR_MAP is set, as stated under Map stream
   * - DRAIN while a closed frame's pairs are still in the pipeline
     - DRAINING is set at once, and the drain takes its first pair after the frame has ended, if there are pairs to drain as stated under Drain
   * - DRAIN when no pair of the last frame remains at the source
     - no pair is taken. DRAINING stays low, or is set and falls once the last frame's pairs have left the pipeline. A pending START then runs.
   * - DRAIN in the cycle in which a pending frame would start
     - the frame stays pending. It starts after the drain if the drain takes pairs, and in the next cycle if not.
   * - a write of 1 to ERR_MAP or ERR_LENGTH in the cycle in which the error sets it
     - the bit stays set
   * - an access in the first cycles after both resets rise together
     - it may complete with PSLVERR and no effect, because the APB side still sees the core in reset for 2 to 3 ``apb_pclk`` cycles
   * - an unmapped access, or a write to a read-only register, during a frame
     - refused with PSLVERR as stated under Registers, and the frame runs on

Registers
---------

All registers live in the core domain and are reached over APB3 through a handshake between the two clocks. The slave decodes a 4 KB window (byte addresses 0x000 to 0xFFC, with ``apb_paddr[1:0]`` ignored), in which the 72 words of the table below are mapped. A mapped access takes at least 4 ``apb_pclk`` cycles and completes OKAY, unless the core reset refuses it (see APB and the core reset).

The APB side refuses a read or a write of an unmapped word and a write to a read-only register (ID, SUM0 to SUM27 and PAIRS). It decides from the address alone, without the core. A refused access completes with PSLVERR high and has no effect. It takes exactly 4 ``apb_pclk`` cycles in the ``func`` mode, the setup cycle and three access cycles with PREADY in the last, as an access refused for the core reset does. A refused access takes 5 cycles when ``apb_presetn`` rises within its setup cycle, because the APB side is still in reset in the first cycle of its access phase. It takes 4 when its setup cycle starts at the first ``apb_pclk`` edge after the rise.

``apb_prdata`` is loaded only when a read completes OKAY. When an access completes with PSLVERR, for any reason, it therefore still holds the data of the last OKAY read, or 0 if there has been none since the APB reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - R
     - constant
     - [7:0] MULTIPLIERS, [15:8] II, [23:16] L, [31:24] revision 0x03 (0x02 in releases 1.2 and 1.3, 0x01 in release 1.1)
   * - 0x004
     - CTRL
     - R/W
     - 0
     - [0] START (write 1, reads 0), [1] END (write 1, reads 0), [2] DRAIN (write 1, reads 0), [8] HALF (read and write)
   * - 0x008
     - STATUS
     - R/W1C
     - 0
     - [0] BUSY, [1] PENDING, [2] DONE (write 1 to clear), [3] MAP_HELD, [4] DRAINING, [8] ERR_MAP (write 1 to clear), [9] ERR_LENGTH (write 1 to clear)
   * - 0x040 to 0x060
     - R00, R01, R02, R10, R11, R12, R20, R21, R22
     - R/W
     - 0
     - [17:0] shadow rotation term, signed with 16 fraction bits, read back sign-extended to 32 bits
   * - 0x064 to 0x06C
     - TX, TY, TZ
     - R/W
     - 0
     - [17:0] shadow translation, signed, 1 mm, read back sign-extended
   * - 0x100 to 0x1D8
     - SUM0 to SUM27, two words each
     - R
     - none
     - frame result k at 0x100 + 8k (bits [31:0]) and 0x104 + 8k (bits [63:32])
   * - 0x1E0
     - PAIRS
     - R
     - none
     - [16:0] pairs accepted in the last frame with copied results

The 28 sums are the 21 terms of H in row order of its upper triangle (H00, H01 to H05, H11 to H15, H22 to H25, H33 to H35, H44, H45, H55), then g0 to g5, then the sum of d². Each is a 64-bit two's complement integer whose scale is given in the specification under Accumulation. A result word reads the frame results, never the accumulators. They read as 0 until the first copy after a core reset.

APB and the core reset
~~~~~~~~~~~~~~~~~~~~~~

An access is carried out in the core in one ``clk`` cycle, after the request has crossed. An access that starts while the APB side sees the core in reset is refused, with PSLVERR and no effect. If the core reset asserts while an access is in flight, the access completes either OKAY, if the core carried it out before the reset, or with PSLVERR, if it did not. In the first case a read returns the data from before the reset and the effect of a write is then cleared by the reset. After its reset the core takes a request only once it has seen the request low, so a request that straddles the reset is never carried out twice. The first access that starts after the APB side sees the core out of reset completes normally.

An unmapped access, or a write to a read-only register, is refused whether the core runs or not. While the APB side sees the core in reset it is refused for the core reset, as any access is, and a core reset that asserts during it does not change its outcome. The completion is the same in every case, and software cannot tell the two reasons apart.

A reset of the APB side alone ends the access in progress, with no completion. Its write may or may not have taken effect, and the core keeps running.

Scan
----

With ``scan_mode`` high the synchronized resets are replaced by their ports, so that a test controls them directly, and with ``scan_en`` high every clock gate is open and the flip-flops shift. In the ``func`` mode both are held low. There are nine chains. Chains 0 to 7 hold the ``clk`` domain and chain 8 the ``apb_pclk`` domain. A scan flip-flop of the kit has an inverting output, so a chain may invert its data.
