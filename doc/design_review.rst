Design review
=============

The plan was reviewed once before design work by reviewers who had no part in it and were given only the requirements and the plan. Each review worked concrete cases through the design and recorded a fault only where a case could show it. Rows 11 to 13 came from a second reading of the plan against the requirements. Each row gives the failing case, the fix that went into the specification and the test or run that checks it. Bench runs are named by their plusargs and are described in the testbench note.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - checked by
   * - 1
     - The transform's 54 products are 18 dot products of three terms. With one accumulate register a multiplier completes at most two of them in a round of 8, so multipliers clustered by unit need 18 multipliers at II = 8.
     - high
     - The pool is scheduled as one, and any product may run on any multiplier. The three groups are kept for placement only. The packing fits at II = ceil(125/N) for every N from 12 to 22.
     - The schedule table in the specification, the latency check at N = 12 and N = 22, and the workload's FIGURE pair_interval_cycles.
   * - 2
     - At N = 18 a cap of ceil(128/N) accepts II = 8, no faster than N = 16.
     - medium
     - Throughput must be exactly in proportion, N x II at most 128, which holds at N = 14, 16, 18 and 21, so N is chosen among them.
     - The sign-off goals on bench_multipliers and bench_pair_interval_cycles.
   * - 3
     - One bit of a one-hot slot ring selects both 18-bit operands, 36 sinks before the controls are counted.
     - low
     - Three rings per multiplier, one for each operand select and one for the controls.
     - The post-route fanout script and the list of cloned registers.
   * - 4
     - A register that loads in one slot holds a pair when the core reset comes. With the slot rings held in reset its gate never opens, and a stale valid bit and tag survive the reset.
     - high
     - Valid bits, tags, flags and control registers run on ungated clocks, and every clock gate's enable also takes the reset.
     - Bench run test=reset_core (no residual after a core reset before a new pair is accepted), gate-level simulation from random starts, and the four-state simulation.
   * - 5
     - The core acknowledges a read and is reset just after. The APB side sees the acknowledge first, while the reset clears the read data, so the read completes OKAY with zero.
     - medium
     - The read data register has no reset and loads only on a read. An access carried out before the reset completes OKAY with its data from before the reset, and a write carried out then is cleared by the reset.
     - Bench run test=reset_core, which asserts the reset in each cycle of a read and of a write.
   * - 6
     - S x 2^15 = [[23885, −3933, −14807], [−3933, 32137, −5922], [−14807, −5922, 11398]] is indefinite, but its determinant formed from rounded cofactors is positive.
     - medium
     - The second leading minor takes its sign from the unrounded product, and the determinant must exceed the bound that the cofactors' rounding can reach.
     - The corner case set (model and bench run test=corner), and the model's unit tests.
   * - 7
     - A record held by the half lock holds the whole map stream, and a frame that receives fewer pairs than a fixed count never ends.
     - medium
     - A frame ends with pair_tlast, with its 65,536th pair or at CTRL.END. STATUS.MAP_HELD shows a held record, and the interface states that the map source sends only the other half's records while a frame runs.
     - Bench runs test=map (held record and its release), test=short (END on a short frame) and test=long (65,536 pairs without pair_tlast).
   * - 8
     - Frames of one pair end every 125 ns while a readout of 57 words takes microseconds, so a 64-bit sum can be read half from one frame and half from the next.
     - low
     - A frame that ends while DONE is set keeps its sums in the accumulators and waits. Results are copied only after software clears DONE.
     - Bench run test=readout.
   * - 9
     - The drain between frames costs about L cycles, so frames of about 1,800 pairs or fewer fall below 140 M pairs/s.
     - medium
     - None in hardware, because overlapping frames would need a second active pose and a second set of accumulators. The specification states the frame overhead and the frame size above which 140 M pairs/s holds.
     - Bench run test=frames, which measures the overhead of back-to-back frames.
   * - 10
     - Aiming synthesis at 50,000 cells picks N = 20 or 21 and gives about 56,000 placed cells, because repair adds buffers.
     - medium
     - The 50,000 are placed cells. N is set from the first synthesis and a trial placement with repair, among the proportional sizes.
     - The cell counts of the first synthesis and placement in the run records, and the placed count in the README.
   * - 11
     - With cofactors in one fixed-point format, S = 196 LSB x I gives cofactors of 0.29 LSB, which round to zero, so a well-conditioned pair is rejected and small covariances lose their precision.
     - high
     - S is normalized by a common leading-bit count before the cofactors, the cofactors are normalized together before the determinant, and both shifts enter the pair's exponent. The determinant's bound is scaled with them.
     - The corner case set, which holds Cs = Cm = 98 LSB x I, and the model's unit tests (M times S near I).
   * - 12
     - After END, a length error or a core reset in mid-frame, the source still holds the old frame's remaining pairs, which the next frame would take as its own.
     - medium
     - CTRL.DRAIN accepts pairs up to pair_tlast, returns them with the DISCARD flag at the fixed latency and adds nothing. A frame that closes before its pair_tlast, by END or by the length limit, holds back a pending START until a drain has taken its rest. A drain takes pairs only while the source may hold pairs of an earlier frame, so a DRAIN after a frame that closed on its own pair_tlast takes none.
     - Bench runs test=short, test=end_pending (END with the next START pending), test=long (the length limit with the next START pending), test=end_after_tlast and test=reset_core.
   * - 13
     - One rule started a frame only with DONE clear, while another let a frame end with DONE set, so a bench written from the second rule hangs on RTL built from the first.
     - medium
     - DONE is not part of the start condition. A frame whose sums wait in the accumulators counts as running until DONE is cleared and the sums are copied.
     - Bench run test=readout.
