Testbench
=========

The testbench ``gae_tb`` (``tb/gae_tb.sv``) stands ``gae`` once, as ``dut``, and checks it only at its ports. It was written from the interface note and the Arithmetic section of the specification, and every expected value comes from the reference model through the case files in ``tests/cases``. It sets no parameter of the design and reads nothing inside it. The sign-off command builds it with Verilator and runs it once for each run below, with ``+period_ns`` of ``clk`` added.

This note describes the bench of revision 0x03, which checks the frame and drain rules and the reset edges of the interface note. The bench of releases 1.2 and 1.3, which reads revision 0x02, is ``tb/gae_tb.sv`` at commit dc74833. Release 1.2 applied it as a patch (``eco/bench.patch``) to a copy of the 1.1 bench, which reads revision 0x01 and expects an unmapped access to complete OKAY with zero data.

A ``+test`` plusarg may name several runs, separated by commas, which run in order after one reset. The sign-off command accepts at most twelve entries, so the newer runs share entries with older ones, and each can still be run alone.

Structure
---------

``clk`` runs at ``+period_ns`` and ``apb_pclk`` at 10 ns, each from a random phase, so the two clocks drift against each other through a run. Everything on the ``clk`` side happens at the falling edge of ``clk``. There the outputs are read as the next rising edge samples them, and the inputs for that edge are set. The parts are:

- a pair source, which presents the pairs of each frame in order with random idle cycles where the run allows them and never withdraws a pair that it has presented;
- a map source, which sends records as three beats, with random bits in the ignored part of beat 2, and can send malformed records;
- a model of the map loader's beat sequence, which predicts ERR_MAP and knows when a held beat is allowed;
- a monitor, which checks every residual, the issue grid, the ready outputs and the outputs during and after each reset;
- an APB3 master in one process, which the test sequence hands one access at a time, and which reports OKAY, PSLVERR, an access ended by an APB reset, or a hang. It keeps the data of the last OKAY read, which ``apb_prdata`` must show whenever an access ends with PSLVERR;
- a test sequence for each run, which acts as the software.

A run reads L, II and N from the ID register after the first reset. A case set is read with ``$readmemh`` after its line counts have been checked against its count file, so that a missing or short file fails the run.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - run
     - what it checks
     - ``clk`` cycles
   * - ``test=workload``
     - One frame of 2,048 pairs presented back to back, while the other half of the map is loaded again. Measures the pair interval, compares II and L with the specification's schedule table and gives the activity for power.
     - 27,800
   * - ``test=frames``
     - Six back-to-back frames on alternating halves. The next pose and START are written while a frame runs, and the results of the frame before are read while the next one runs. Measures the overhead between frames. DRAIN is written as soon as the last frame closes on ``pair_tlast``, while its pairs are still in the pipeline, with the first frame's pairs presented again. The drain must end without taking a pair, and those pairs then run as a checked frame.
     - 44,700
   * - ``test=map``
     - ``map_tlast`` on beat 0, on beat 1 and missing on beat 2, each aimed at a record that a frame reads later, then realignment and ERR_MAP with its clear. A frame then checks the store content. Records for the other half load at full rate during a frame, and a record for the frame's own half is held (MAP_HELD) until the frame's reads are done. While it is held, refused accesses go in and every mapped register is read back.
     - 21,300
   * - ``test=corner``
     - The saturation and non-positive-definite cases, the rounding ties of un and the terms that clip alone.
     - 17,700
   * - ``test=short,end_pending,end_after_tlast``
     - ``short``: frames closed by END after their last pair, each followed by a drain of the lines that the source still holds. DRAIN during a frame, and START, END and DRAIN during a drain. ``end_pending``: a frame of 400 pairs, sent back to back, is closed by END while the next frame's START is pending, once with DRAIN written after a STATUS read and once with END and DRAIN in one write. The next frame must not start before the DRAIN, the first frame's results cover exactly its accepted pairs, the drain takes exactly its rest, and the next frame sums only its own pairs. The first frame repeats the NPD lines of a corner frame after its own pairs, so its sums are known wherever END lands. ``end_after_tlast``: END and then DRAIN after a frame that closed on its own ``pair_tlast`` while its pairs are still in the pipeline. The drain takes no pair, no START is left pending, and the next frame sums its own pairs. Then a frame closed by END before its first pair, whose whole frame a drain must take.
     - 62,300
   * - ``test=readout``
     - A frame closed by END with no pair, END and START in one write, then one-pair frames that end while DONE is set. The sums wait, a pending START does not run, every result word is read twice during the wait, and a START written twice runs one frame.
     - 56,500
   * - ``test=long``
     - Two frames of 65,536 pairs, the first with ``pair_tlast`` on its last pair, the second without, which closes on its length and sets ERR_LENGTH. The source holds 30 more pairs of the second frame up to ``pair_tlast``, and a START is pending behind it. The next frame must not start before the DRAIN, the drain takes exactly the 30 pairs, and the next frame then sums its own pairs.
     - 1,192,700
   * - ``test=registers``
     - Reset values, read and write of every register, sign extension of the pose, address bits [1:0], W1C of DONE and ERR_MAP. Writes to ID, to every SUM word and to PAIRS are refused. The addresses that alias a register if an address bit were ignored are read and written, then every unmapped word of the window is read or written, alternately from word to word, and each of these accesses is refused. Every mapped register is read back after the refused writes and after the unmapped accesses.
     - 95,400
   * - ``test=reset_core,reset_edge``
     - ``reset_core``: a core reset in a frame with map and register traffic, then a drain of the frame's remaining pairs and a frame that checks the engine. Accesses during a long core reset, unmapped and read-only ones among them. A core reset asserted at every ``clk`` cycle of a read and of a write. A refused access in the first cycle after a core reset. ``reset_edge``: twelve core resets, each placed so that beat 2 of a record is accepted at edge 1, 2 or 3 after ``rst_n`` falls and a running frame's issue cycle falls on edge 1, 2, 3 or 4. The records of a later frame are first written with wrong data and then sent again around the reset. No pair or beat may be accepted at edges 4 to 8, and the later frame must read every record whose beat 2 was accepted. A drain after the reset is held open at the source while a START is written, and STATUS must read PENDING and DRAINING.
     - 287,200
   * - ``test=reset_apb``
     - APB resets during a frame, which must run on to its checked sums. Writes cut by an APB reset at every ``clk`` cycle from their setup to the end of their access, after an APB reset has cleared ``apb_prdata`` and with no read between them. An APB reset asserted at every ``clk`` cycle of a read and of a write, with map traffic running in the core. A refused access in the first cycle after an APB reset.
     - 117,800
   * - ``test=reset_both``
     - Both resets together in a frame, and both asserted at every ``clk`` cycle of a read and of a write. A refused access in the first cycle after both resets.
     - 169,300
   * - ``test=reset_random +seed=1 +verilator+rand+reset+2 +verilator+seed+1``
     - Six rounds from a random state: a random frame with random gaps, map traffic and register traffic, cut at a random time by a core, APB or combined reset of the minimum length or up to 300 ns longer. A final frame checks the engine. Every variable of the RTL and bench starts from a random value, which is how Verilator stands in for an unknown, so no result may depend on a register before its reset or first load, nor on a signal that nothing drives.
     - 29,900

The register traffic that a reset may cut, in the reset runs, sends every fourth access to an unmapped word, starting with the first. The cycle counts are those of ``make bench`` on the RTL and bench of commit ca46f6f. The sign-off command timed the twelve entries on that RTL at 23.8 s (``rtl_simulation_s``, with ``--only lock,design,bench,coverage,mutants``).

Checks
------

On the ``clk`` side, in every cycle after the first reset:

- Each residual word equals the case file's word for its pair, bit for bit, and comes exactly L cycles after the pair was accepted. A drained pair gives its tag, DISCARD and zero.
- ``res_tdata`` is zero whenever ``res_tvalid`` is low.
- ``pair_tready`` is high only on one grid of II cycles, in every issue cycle of an open frame or drain, and never when no frame or drain can run, including while a frame's sums wait for DONE.
- A frame or drain takes its first pair only after the last residual of the frame before has come out.
- ``map_tready`` is low only during a reset or while beat 2 of a record for a half that a frame or drain may read is next. No record is written into the half that an open frame reads.
- In the workload frame every pair interval is exactly II.

Over APB:

- Every access takes at least 4 cycles of ``apb_pclk`` and has a completion, unless an APB reset ends it.
- An access that must be refused completes with PSLVERR in exactly 4 cycles, or 5 if its setup cycle is the first after ``apb_presetn`` rises.
- Whenever an access completes with PSLVERR, ``apb_prdata`` holds the data of the last OKAY read, or 0 after an APB reset.
- ``apb_prdata``, sampled in the middle of every ``apb_pclk`` cycle, changes only in a cycle where ``apb_pready`` is high and ``apb_pslverr`` low while the last access that the master began was a read (which an APB reset may have cut), or to 0 within four cycles of ``apb_presetn`` low. An APB reset clears ``apb_prdata`` but not the core's read data, so the cut writes of the ``reset_apb`` run fail a slave that completes a cut write as a read.
- ID reads revision 0x03 in every run.
- STATUS is read at points where its value is known and compared as a whole word.
- After each frame, all 28 sums and PAIRS equal the case file.

Resets
------

The bench counts the rising edges of ``clk`` after ``rst_n`` changes, following the interface note's table of reset edges:

- From the fourth edge after ``rst_n`` falls until it rises, ``pair_tready``, ``map_tready`` and ``res_tvalid`` are low. A residual that is due at the first to third edge must still come out and be correct. After the reset no residual comes out until a new pair has been accepted.
- At the first and second edges after ``rst_n`` rises the ready outputs are low, and at the fourth ``map_tready`` is high, so the first map beat is taken at the third or fourth edge.

Every reset is held for its minimum length (40 ns), except where a run names a longer one, and moves only at least 30 ps away from a rising edge of either clock. After each reset the next access starts in the first ``apb_pclk`` cycle. After an APB reset alone it must complete OKAY with the right data. After a core reset it may end with PSLVERR only if it started within 40 ns of ``rst_n`` rising, and it is repeated until it completes OKAY.

In the sweeps the reset is asserted at each ``clk`` cycle from 12 cycles before the setup phase of an access to one ``apb_pclk`` cycle after its usual completion. The outcomes that we accept are these:

- core reset: a read completes OKAY with the data from before the reset, or with PSLVERR. A write completes OKAY or with PSLVERR, and the register reads 0 after the reset and again 200 ns later, so a write carried out after the reset, or twice, is caught.
- APB reset: the access completes OKAY with the right data before the reset takes hold, or is ended. A written register then holds the old or the new value, and the first read after the reset returns another register's value, not stale read data.
- both resets: as for the core reset, and the access may also be ended.

After its sweep, each of the three runs makes an unmapped read and, after a second reset, an unmapped write in the first cycle after its kind of reset, and both must be refused. ID is read just before each reset, so that an APB reset must show as ``apb_prdata`` cleared. More refused accesses follow once the core runs, and then every mapped register is read back, against the reset values or, after an APB reset alone, the values written before it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - value at N = 14 (sign-off bench run on commit 8b8d807)
   * - ``pair_interval_cycles``
     - workload, from the first and last acceptance of the frame
     - 9
   * - ``multipliers``
     - workload, from ID
     - 14
   * - ``latency_cycles``
     - workload, from ID
     - 83
   * - ``frame_overhead_cycles``
     - frames, from the last acceptance of a frame to the first of the next, less II
     - 90
   * - ``cycles``
     - every run
     - as in the table of runs

The frame overhead is L plus the end-to-start overhead k of the specification's Frame overhead section, so k = 7 cycles at N = 14. The run fails if a frame starts before the last residual of the frame before.

Latency at both ends of the sizing
----------------------------------

``scripts/latency_check.sh`` builds the RTL at 12 and at 22 multipliers, from a copy of ``rtl/gae.sv`` under ``build/latency/`` with another default, and runs the workload there. The run fails unless every residual comes exactly L cycles after its pair, L is at most 128, and II and L equal the schedule table at that size. Run once on a bad input, a copy of ``gae_regs.sv`` whose ID register reports L + 1 (named in another design description through ``BENCH_DESIGN``), it failed at both sizes with ``L in the ID register against the schedule table: expected 0000000000000055, seen 0000000000000054`` at N = 12 and the same at N = 22.

Pass rule
---------

A run passes when its last line is ``BENCH PASS``, which it prints only if it made at least one check and found no error. Otherwise it prints ``BENCH FAIL`` with the error count, after the first 40 errors, each with its time and the expected and seen values. Each run has a watchdog that fails it if it has no verdict in its time (500 us of simulated time, 2 ms for the reset sweeps and the long run), and every wait inside a run has a time-out of its own. ``make bench`` builds the bench under ``build/bench/`` and runs every run named in ``design.json``.

Not checked
-----------

- Scan. ``scan_en``, ``scan_mode`` and ``scan_in`` are held low, and ``scan_out`` is not read. The chains are checked separately by the scan shift simulation.
- The exact cycle at which a frame starts and ends, and the release of the half lock to the cycle. The bench allows up to L cycles after the last pair for the release, and reads DONE and BUSY by polling.
- STATUS in the cycles where it changes, since an APB read samples it at an unknown ``clk`` cycle.
- The half lock from the START write to the frame's start, and the half of a drain that follows a core reset, where the bench allows either half to be held.
- ``apb_pready`` outside a transfer.
- Timing. The bench runs without delays, so it says nothing about the port budgets.

Mutants
-------

The sign-off mutant check draws its mutants from the RTL and counts those that some run catches. Three survivors of an earlier draw are now caught:

- the SAT flag of one alignment lane's 48-bit clip, by the ``corner`` pairs whose only saturation is a single term (H02, H33, H44 or H55);
- a sticky bit of the u normalization that takes in too many bits, by the ``corner`` pairs whose u_raw_i ties between two mantissas;
- ``pair_tready`` rising for a drain while a closed frame's pairs are still in the pipeline, by the drain written at once after the last frame of the ``frames`` run.

On the RTL of revision 0x03 the draw took ``draining`` out of the idle condition of ``gae_frame``. The mutant lived because a pending START is held back by the frame's rest at the source in every other run. The ``reset_edge`` run now holds a drain after the reset open and writes a START during it, and catches it.

With these the draw gives 30 of 30 caught over all modules and 18 of 20 in control logic. We know of two survivors that no test can catch, because no input sequence makes an output differ:

- The clock-gate enable of the Sn01 operand copies stuck at 1, so the copies load in every cycle. Their source is the S normalization register, which loads only in the cycle before the copies' own load edge and then holds. The first copy therefore loads the same value in every cycle, and the schedule reads the second copy only in the first cycle after its load edge, when it still holds the same value. During a reset the gate is open in both cases. ``formal/sn01_copies.sh`` (``make formal-sn01``) proves this with SymbiYosys for the chain as built beside the mutant chain, behind the S normalization and the slot ring: copy 0 is equal from 9 cycles after a reset and copy 1 in every slot 7 from 18 cycles, before any pair can read them. The read slots (copy 0 in slots 7 and 8, copy 1 in slot 7 only) were taken by hand from the schedule tables, and that nothing else reads the copies is argued, not proved. Two control runs, which judge copy 0 right after a reset and copy 1 in slot 8, must fail, and a cover run must reach copy 1 differing outside its read slot.
- The reset term of the clock gate of the c22 sign register stuck at 0, so the register is not loaded during a reset. The register has no reset and only carries the sign of each pair's own cofactor, which is loaded in every round before the pair reads it. The value that it holds after a reset reaches only the status of slots with no accepted pair, and neither the residual stream (``res_tdata`` is zero while ``res_tvalid`` is low) nor the sums (loaded only for an accepted pair) use that status. The first pair after a core reset can be accepted only after an APB write, many rounds after the register has been loaded again.

On the 1.2 sources the draw gives the same totals. It takes two mutants from the new address decode of the APB slave (``readable`` stuck at 1 and ``refused`` stuck at 0), and the ``map`` run catches both.

A second draw (``signoff run signoff/gae_eco.toml --only mutants --seed 2``) was run as a probe on the 1.2 sources. It takes four mutants from the APB slave. The first bench of 1.2 caught the three of them that lie in the decode or the access control, and the load enable of the request data stuck at 1 survived. With it the request registers follow ``apb_paddr``, ``apb_pwrite`` and ``apb_pwdata`` in every cycle. ``formal/request_hold.sh`` proves with SymbiYosys that the mutant's outputs equal the slave's under the APB3 protocol, except ``apb_prdata`` after an APB reset that falls while a request is high: the master in reset drops ``apb_pwrite``, and the mutant can then complete a cut write as a read and load ``apb_prdata`` from the core's read data, until the synchronized reset reaches the slave. Its cover run reaches that case, and a control run without the master's hold of address and data fails. The bench now checks every change of ``apb_prdata`` and cuts writes after an APB reset has cleared it, and the ``reset_apb`` run catches the mutant (``apb_prdata changed from 00000000 to 0253090e outside the completion of a read``). The draw then gives 29 of 30 caught over all modules and 19 of 20 in control logic, with two mutants that the command proved equivalent. Its two survivors are in 1.1 logic, and no input sequence that we know of makes an output differ:

- the reset term of the clock gate of operand chain 19 stuck at 1 (``gae_value_chain``, ``enable | rst``). Operand 19 is Sn01, so this is the first survivor of the main draw again, reached through another term, and the proof of ``make formal-sn01`` covers it.
- the bit 19 term of the sticky bit of alignment lane 1 stuck at 1 (``gae_align_lane``, ``sticky_next | mantissa[i]``), so the sticky bit is set whenever that lane shifts right by 21 bits or more. For the narrow terms of lane 1, bit 19 is a sign bit: when it is 0 the guard bit is 0 too and nothing rounds, and when the value is negative the true sticky bit already holds a set bit 18. The wide terms (H11 and g0) shift right by at most 20, because every pair that passes the positive-definite test has a determinant below 2^34 - 2^16, so the exponent of D is at most 17 and E = eS - eD is at least -20. This was argued, with parts of the determinant bound checked by z3 outside the repository, and is not proved.

Removing the assignment of the Mn saturation flags (``mn_saturated`` in ``gae_datapath``) leaves them undriven. The other runs start every variable at 0, so they read the flags as 0, and the mutant passed all of them. The ``reset_random`` run starts every variable from a random value, so the flags start unknown there, and it catches the mutant (``BENCH FAIL 111 errors in 31898 checks``) while it passes on the RTL. Started from random values, the ``corner`` run fails on the mutant too, on its 421 PD pairs that have no other saturation. A netlist cannot show this fault, because synthesis ties undriven nets to 0, and 0 is what the flags give for every pair that reads them:

- The flags reach only the SAT bit of a residual, and only for a pair that is PD and not drained. The sums do not use them.
- A PD pair has det > 0, so dm lies in 2^16 to 2^17 − 1. The reference model's unit tests run every such dm and show that y1 stays below 2^16, which keeps Mn inside its 18-bit range at any Cn, as the Inverse section of the specification states.
- Each rounding also sees the other products of its multiplier and flags some of them, but the status takes a flag only in the slot of its own pair's Mn.

With any one of the six flags stuck at 1 instead, the ``corner`` run fails on the same 421 pairs, so the path from the flags to SAT is covered. The flags and their detectors are redundant in the netlist for the same reason.
