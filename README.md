# Gormanite-GAE

Gormanite-GAE is a generalized-ICP correspondence engine for lidar odometry, built as one flat ASAP7 hard macro (`gae`) at 1.125 GHz. For each pair of a scan point and a map point, each with a 3x3 covariance, it transforms the scan point by the frame's pose, inverts the summed covariance, and returns the Mahalanobis distance on a residual stream at a fixed latency. It also sums the pair's share of the 6x6 normal equations and gradient over frames of up to 65,536 pairs, in 28 64-bit sums that are read over APB. A map store of 1,024 records in eight SRAM macros is split in halves, so one half loads while a frame reads the other. The 125 products of a pair run on a pool of 14 shared 18x18 multipliers under a static schedule, one pair every 9 cycles (125 M pairs/s), with a latency of 83 cycles.

![Layout overview](runs/overview_14.png)

The picture shows the final layout of run `signoff_rc9`, release 1.4: the eight SRAMs in a row along the north side, the standard-cell density around them, the M8 and M9 supply straps, the signal pins by interface on the west, north and south edges, and the 49 spare-cell islands as blue squares (`scripts/overview_picture.py`). The final layouts of releases 1.3 and 1.2 are in `runs/overview_13.png` and `runs/overview_eco.png`.

## Status

**Release 1.4 passed sign-off on a build that was taken on after a stop. No uninterrupted `make signoff` of its commit has ended yet.** Run `signoff_rc9` was `make signoff FLOW_THREADS=8` from a clean clone of commit 7df8553. It stopped in the ECO stage (DPL-0033), and after the fix of commit 4a8d423 the same build folder was taken on from its routed database with `make gds FLOW_THREADS=8` and `make --keep-going signoff-steps FLOW_THREADS=8` at 4a8d423 (`runs/signoff_rc9.rst`). It ended in `SIGNOFF PASS gae: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, our own checks passed (clock tree, SLVT share, fanout, floorplan with the spare rules, scan shift through all nine chains, four-state), the read-back of the views ended with no error, and `make signoff-release` on its build ended in `SIGNOFF PASS gae: 29 passed` with the record compared. The figures in this README come from that run, at 4a8d423, unless a line names another run. Because `signoff_rc9` was taken on after a stop, it is not one uninterrupted `make signoff`, and the one-pass rebuilds `signoff_rc10` and `signoff_rc11` did not end (below).

**The flow of 77f6431 passed sign-off on the routed layout of `signoff_rc12`, but no uninterrupted `make signoff` of it has ended.** Runs `signoff_rc11` and `signoff_rc12` stopped in the ECO stage: it held every untouched wire as a special wire while it routed the touched nets, the router does not check corner spacing or end-of-line keep-out against special wires, and each routing round ended with new faults of those kinds next to the crowded sinks of the resized flop's output net (`runs/signoff_rc11.rst`, `runs/signoff_rc12.rst`). From 77f6431 the stage keeps every untouched wire as ordinary routing and runs one incremental detailed route of the touched nets among them; the router's later iterations may route any net again that a violation names, so it checks every rule between new and old wires. A resized cell stays where legalization put it, and the nets whose M2 wires cross it are routed again with it. Run `signoff_rc13` took the build folder of `signoff_rc12`, whose stamps match 77f6431 up to the routed database, through the steps of `make signoff` after it: the ECO stage ended with 0 violations and +20.4 ps setup, +8.3 ps hold and no slew miss in 72 minutes, over its 30-minute aim, and the sign-off command ended in `SIGNOFF PASS gae: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, with our own checks passed (`runs/signoff_rc13.rst`). A `make signoff` in a clean clone was started and stopped in its global route, to leave memory for the ECO trials, so that a whole `make signoff` completes from a clean checkout has not been shown. Release 1.4 stays the layout of `signoff_rc9`.

Release 1.4 mends the frame control and the core reset, and ID reads revision 0x03 (interface note, Clocks and resets, Frames and Drain). A frame that closes before its `pair_tlast`, by END or by the length limit, holds back a pending START until a drain has taken its remaining pairs, and a drain takes pairs only while the source may still hold pairs of an earlier frame. The stream outputs take the core reset one `clk` edge before the logic behind them, so no pair or map beat is accepted at the edge at which that logic is reset. The layout was built anew on the frozen outline with the spare-cell islands of 1.3.

The targets of release 1.4 against 1.3:

| figure | 1.3 (`signoff_rc8`) | target | 1.4 (`signoff_rc9`) |
|---|---|---|---|
| frame and drain rules, core reset edge | a pending START took the rest of a frame closed by END or by the length limit, a DRAIN after a frame that closed on its own `pair_tlast` took the next frame, a record whose beat 2 came at the reset edge was lost | as the interface note states, each case a bench run that fails on the 1.3 RTL | the `end_pending`, `long`, `end_after_tlast`, `reset_edge` and `frames` runs fail on the 1.3 RTL and pass, met |
| setup at SS, hold at FF, both modes | +28.3 ps, +11.9 ps (func) | at least 0 | +21.7 ps, +10.1 ps (func; shift has the same hold path and +4.6 ns of setup), met |
| clock skew at SS, own check | 66.5 ps | at most 70 ps, as in 1.3 | 70.4 ps (sign-off's own figure 62.5 ps), missed by 0.4 ps; the check's limit of 80 ps passed |
| port skew at SS, sign-off | 26.4 ps | at most 35 ps | 31.3 ps, met |
| hold buffers in the final layout | 3,550 | at most 3,700, as in 1.3 | 3,904, of which 468 on the SRAMs' inputs, missed |
| placed cells, spares and their ties aside | 83,391 | at most 84,000 | 83,859 (85,623 less 1,764), met |
| spare cells | 1,519 spares and 245 ties in 49 islands, reach 23.6 to 25.0 um | about 1 to 2% of the standard-cell area, reach of each kind at most 30 um | the same islands, spares 1.38% and ties 0.09% of the standard-cell area; reach 23.1 to 24.9 um, no cell beyond 30 um, met |
| timing ECO stage when it repairs, 8 threads | 17 min 9 s | under 30 minutes | 1 buffer and 1 resize for 5 slew misses, 7 nets rerouted in place in two rounds, 16 min 4 s after the fix of 4a8d423, met. The first attempt stopped with DPL-0033 |
| flow to the final database, 8 threads | 3 h 13 min | no longer than 2 h | 1 h 49 min, the sum of the stages that built the final database, met on this machine |
| power at TT on the workload | 75.1 mW | at most 2% above 1.2's 75.4 mW | 75.6 mW, met |
| every limit of the locked file, every own check | pass | pass | every limit passed (SIGNOFF PASS), every own check passed, met |

Open and known weaknesses:

- `signoff_rc9` is not one uninterrupted `make signoff`. The one-pass rebuild of 4a8d423 (`signoff_rc10`) was stopped out of memory in detailed routing, and the build of the later flow (`signoff_rc11`) stopped in the ECO stage. The flow time of `signoff_rc9` adds up the stages that built the final database, and it is the first measurement of the frozen outline on this machine, where it is within the 2-hour target. `signoff_rc8` took 3 h 13 min on an earlier machine, and we did not measure the machines' speed.
- the final layout has 3,904 hold buffers, 354 more than 1.3 and over the 3,700 that 1.3 aimed at (146 more at the ports and 290 more among the other paths, 114 fewer on the SRAMs' inputs). Half of them go in at global route, where the repair brings every hold endpoint up to its 15 ps margin: 1,762 endpoints were under it in `signoff_rc9`, which took 1,949 buffers there. From the same clock tree, `signoff_rc11` took 1,912 there and the trial of `runs/clock_tree_14.rst` 2,114, so the count moves by about 200 with small changes to the layout. The counts of 1.3 at that stage were not kept, so we have not traced what made 1.4's count higher.
- the own check's clock skew at SS is 70.4 ps, over 1.3's target of 70 ps by 0.4 ps and within the check's limit of 80 ps. Sign-off's own figure is 62.5 ps. The nine latest clock pins, 10 ps after any other, are the registers behind the clock gate of `u_datapath.g_b[5].u_br`, to which the tree builder gave a leaf buffer of its own, a whole stage that the other gated branches do not have (`runs/clock_tree_14.rst`, from `scripts/clock_late_branches.tcl`). Without them the skew would have been about 60 ps. A trial that hung such gates on the net above removed them, but at global route the pair-input gate copies came 7 to 11 ps later and the spread stayed within 0.4 ps, so it is not in the flow.
- the ECO stage found no place clear of M2 wires for the flop that it resized, and kept it where legalization had put it (FLW-0096). The touched nets then needed a second routing round. Sign-off's routing, DRC and LVS passed on the result.
- a larger timing ECO (122 nets, with moved flops and their clock nets) took 40 minutes in the trial, over the 30-minute target: a routing round spent all 64 iterations on violations against its own obstructions. A round's iteration limit and the obstructions' size are the places to look.
- the ECO stage's setup repair stopped on the 1.3 layout. Run again on the routed database of `signoff_rc8` with a 50 ps setup margin, as a trial, the repair stopped with RSZ-0074: the global route of net `_001459_` reached 2 of its 4 pins. Neither a repair without an incremental global route (it crashed in the router's callback) nor a fresh global route of every net (the same error) mended it (`runs/eco_stage.rst`). On the routed database of `signoff_rc9` the same trial did not stop: the setup repair resized 8 cells and ended short of its margin. That trial was stopped in its second routing round, so its time and end state were not measured.
- the floorplan check carries its own copy of the island mix, so a change of the mix must be made in `flow/spares.tcl` and in `scripts/check_floorplan.tcl`. Once an ECO takes a spare into use, the check's tie-off and mix rules will fail on that layout until it is told which spares are used.
- an ECO that resizes or moves a flop touches its clock net, and the stage routes that net again after the clock tree was built, so the tree's skew is checked only by sign-off and our own check on the result.
- the ECO stage's incremental route may route untouched nets again, the clock trees' roots among them. In `signoff_rc13` it routed 19 untouched nets again, 10 of them the roots and first levels of both clock trees (`clk` from 158 to 174 um). Our own check then read 72.6 ps of clock skew at SS against its limit of 80 ps (70.4 ps in `signoff_rc9`), and sign-off's clock checks passed, but nothing holds the trunks in place.
- a second mutant draw (`--seed 2`), run as a probe on the 1.2 RTL, leaves two mutants of 1.1 logic alive. One is the Sn01 copies' clock gate held open again, which `make formal-sn01` proves harmless for the copies that the schedule reads (the read slots themselves taken from the schedule tables by hand). The other, the bit 19 term of the sticky bit of alignment lane 1 stuck at 1, is argued unobservable from a bound on the determinant, not proved (testbench note, Mutants).
- the SRAMs' inputs keep 468 hold buffers, because their 50 ps hold time exceeds what a clock one tree level early can take off within the skew budget.
- the ECO stage took 72 minutes in `signoff_rc13` on 8 threads, over the 30-minute aim of a timing ECO, for two resized cells: the incremental route's first three iterations visit the whole die, about 22 minutes each on this machine, with a peak of 31.6 GB, so no other large run fits beside it. The earlier rounds that routed only the touched nets around held wires were faster but did not converge on the layouts of `signoff_rc11` and `signoff_rc12`. A violation that the incremental route leaves still sends the stage to a full route, about two hours here, whose convergence on this layout was not shown.
- the GDS fault that `flow/stream_def.py` removes was seen on a layout without patches. On the release layouts the copy drops nothing.
- the saturation flags of the six Mn roundings and their detectors can never change an output of the netlist, because a pair that reads them cannot saturate Mn (testbench note, Mutants). A mutant on them is caught only as an undriven signal, by the run that starts from random values.
- the SRAMs have typical-only timing models and empty layouts, so their paths are estimates and the SoC stream-out must supply their cells, and the macro was checked in R0 only.

Run `signoff_rc10`, `make signoff FLOW_THREADS=8` from a clean clone of 4a8d423, was to repeat `signoff_rc9` in one pass. The kernel killed its detailed router for memory at 19:34, because an ECO trial on the routed database of `signoff_rc9` routed in a 17 GB session beside it (`runs/signoff_rc10.rst`). It was not started again, so no uninterrupted `make signoff` of 4a8d423 has ended. Its synthesized netlist and its floorplan and placement databases were byte for byte those of `signoff_rc9`, but its global route ended at +7.5 ps of setup against +6.7 ps. A third start of the same inputs, stopped once its cause was found, matched `signoff_rc9` up to the mirroring at the end of the clock-tree stage, which commit 607492b moves into a session of its own (`runs/determinism.rst`). Whether the stages after the clock tree repeat was not shown, because no two builds of the same flow have reached the end of them.

The first build of 1.3, run `signoff_rc7` at 6377a55 (`runs/signoff_rc7.rst`), ended in `SIGNOFF FAIL gae: 27 passed; failed: goals` on the die area alone, 37,138 um² against the specification's 36,900 to 36,902 um², because the floorplan stage then derived the core from the netlist's area and the 1.2 netlist is 0.5% larger than the frozen 1.1 one. Commit 0a838d7 sets the frozen core of 213.408 x 164.160 um directly, and `signoff_rc8` was built on it. The release 1.2 layout's cell without a load (`_131643_`) is not in 1.3, which was placed anew.

Release 1.2 is the layout of `signoff_rc6` (`make signoff FLOW_THREADS=8` from a clean clone of commit 3a46358), signed off again by `signoff_rc6b` with the testbench of 23013a6 (`SIGNOFF PASS gae_eco: 29 passed`, `--release` 30 passed). Release 1.1 is the layout of `signoff_rc4` (commit 383d717) and release 1.0 that of `signoff_rc1` and `signoff_rc2` (commit ac65452). `doc/release.rst` gives the commit and command that rebuild each release, its figures and what stays open with it.

## Releases

| release | layout | rebuilt by | verdict |
|---|---|---|---|
| 1.4 | frame and drain rules and the core reset edge mended, ID revision 0x03, new layout on the 1.3 outline and islands | `make signoff FLOW_THREADS=8`, then `make signoff-release`, at 4a8d423 | SIGNOFF PASS (`signoff_rc9`, taken on from its routed database after the ECO stage's fix); the one-pass rebuild `signoff_rc10` was stopped out of memory, `signoff_rc11`, the same RTL with the flow of 607492b and 0ffa3e6, stopped in the ECO stage, `signoff_rc12` at f42702a had not ended its ECO stage's full route, and `signoff_rc13`, the flow of 77f6431 on the routed layout of `signoff_rc12`, passed sign-off but is not one uninterrupted `make signoff` |
| 1.3 | spare-cell islands and the in-place timing ECO stage, on the 1.2 RTL | `make signoff FLOW_THREADS=8`, then `make signoff-release`, at dc74833 | SIGNOFF PASS (`signoff_rc8`); `signoff_rc7` at 6377a55 had failed on the die area alone |
| 1.2 | functional ECO of 1.1: PSLVERR for unmapped and read-only writes, ID revision 0x02 | `make signoff FLOW_THREADS=8`, then `make signoff-release`, at 2fe9273 | SIGNOFF PASS (`signoff_rc6`, `signoff_rc6b`) |
| 1.1 | the 1.0 RTL with a new clock tree, scan order and timing models | `make signoff FLOW_THREADS=8` at 383d717 | SIGNOFF PASS (`signoff_rc4`) |
| 1.0 | first release | `make signoff` at ac65452 | SIGNOFF PASS (`signoff_rc2`) |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (with the arithmetic, schedule, floorplan and clocking), interface, design review, integration notes, release note, and the model, testbench and control notes |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/gae_schedule_pkg.sv` is generated by `tools/gae_schedule.py` |
| `tb/` | self-checking top-level testbench |
| `sim/models/` | behavioural models of the kit's clock gate and SRAMs, for our own simulations only |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and our own Tcl stages from floorplan to GDS |
| `signoff/` | sign-off configuration (`gae.toml`), its shared part, the specification's limits and the pending list |
| `formal/` | SymbiYosys proofs about two mutants that no test catches, with their control and cover runs |
| `scripts/` | our own checks that the sign-off command does not make, the view read-back, and the generators of the run tables and pictures |
| `runs/` | the run table, run records and layout pictures |

## Tools

The project needs the tools of this machine's image: Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`) with the ASAP7 platform, KLayout, Verilator 5, Icarus Verilog, z3, SymbiYosys with Yices (for the proofs in `formal/`), Python 3.11 (the standard library, and matplotlib for the pictures of `scripts/overview_picture.py` and `scripts/ir_map.py`), and the `signoff` command, which is the project's sign-off. Only a run of `signoff` that ends in SIGNOFF PASS is signed off.

## Commands

The test command, which CI runs, is

    make ci

It runs two sides side by side, each one job at a time. The layout side runs the flow from synthesis through global placement with its checks, the floorplan check (with the spare-cell rules) on the placed database and on a copy of it with four spare faults put in, where the check must fail and name each fault, then `signoff run --early` on the placed database. The function side runs the model's unit tests, the reading of the ECO stage's fault reports (`make eco-faults-test`), `signoff run signoff/gae.toml --only lock,design,bench,coverage,mutants`, the two proofs in `formal/` (`make formal-sn01` and `make request-proof`) and the latency check at 12 and 22 multipliers. Each side's log is printed when it ends. In a clean clone of 77f6431 with an empty HOME it passed in 41 min 29 s at nice 10, beside the final stage and sign-off of `signoff_rc13` on 8 threads. In a clean clone of f42702a with an empty HOME it passed in 40 min 0 s at nice 10, beside the ECO stage of `signoff_rc12` on 8 threads, on a machine about half as fast per core as the earlier one. In a clean clone of 0ffa3e6 with an empty HOME it passed in 25 min 56 s, with an ECO trial on 8 threads beside it for all but its first 3 minutes. In a clean clone of 3fa24c8 with an empty HOME, alone on the machine, CI passed in 17 min 56 s, within its 20-minute aim. In a clean clone of ca46f6f it passed in 20 min 18 s at nice 10, beside the detailed routing of `signoff_rc9`. On the machine of `signoff_rc8`, in a clean clone of 5ce4dbc with an empty HOME and alone on the machine, it passed in 31 min 6 s. In a clean clone of 4513c16 it passed in 30 min 24 s at nice 10, with ECO trial sessions beside it for 13 minutes. In a clean clone of dc74833 it passed in 36 min 10 s at nice 10 while the flow of `signoff_rc8` placed the layout and built its clock tree on 8 threads beside it; at 43a81fc it had passed in 24 min 17 s on an earlier machine beside a sign-off run and a flow through global routing, and at 799fcde in about 16 minutes on an idle machine, before the spare-fault copy was added. CI at 6377a55 had failed on the flow check, which then took the spare flops' tied clocks for unclocked registers, and commit b678cf8 allows exactly those pins.

The sign-off of a layout is

    make signoff
    make signoff-release

`make signoff` empties the build and views folders and builds the layout to its GDS. It then runs `signoff run signoff/gae.toml --record` on the build folder, with its log in `build/gae/logs/signoff.log`, followed by our own checks (`make own-checks`), the read-back of the views (`make views-readback`) and the reach of the spare cells (`make spare-reach`). Every step after the GDS runs even when one before it failed, and the target fails if any of them did. The sign-off command records the run's main figures in `runs/signoff.csv`. `make signoff-release` runs the same configuration with `--release` on the build folder of a finished `make signoff`, into `build/signoff/release/`.

Other targets: `make bench` (our own Verilator runs of the testbench), `make cases` (regenerates the test cases), `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` (each restarts from the database of the stage before, and reruns when its inputs' content changes; the routing stages count the thread count `FLOW_THREADS` among their inputs, so later targets must be given the build's count, 8 by default), `make views` (GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in `build/views/`), `make views-readback` (reads each view back with the tool that consumes it), `make run-record` (the per-stage table, the layout and IR-drop pictures and the hold-buffer classes of a finished run, into `build/record/`), `make own-checks` (our own checks on the final layout), `make spare-reach` (the reach of each spare kind on the final layout), `make check-floorplan-fault` (the floorplan check on a copy of the placed database with spare faults put in) and the two proofs, `make formal-sn01` and `make request-proof` (work folders in `build/formal/`).

Detailed routing peaks at about 32 GB. In run `signoff_rc9`, the build of release 1.4, the stages that built the final database took 1 hour 49 minutes on 8 threads, of which detailed routing took 55 minutes and the ECO stage 16 minutes to repair and reroute in place, and the sign-off command took 16 minutes. In `signoff_rc8`, the build of release 1.3 on an earlier machine, the flow took 3 hours 13 minutes. In run `signoff_rc12` detailed routing took 2 hours 2 minutes on 8 threads with a peak of 32.9 GB, on a machine about half as fast per core. In run `signoff_rc13`, on that machine, the ECO stage took 72 minutes, of which the incremental route took 54, and the sign-off command 34 minutes. In run `signoff_rc1` the ECO stage took an hour, because it then routed the whole layout again whenever it repaired anything; the stage now does so only when its incremental route leaves a violation.
