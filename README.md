# Gormanite-GAE

Gormanite-GAE is a generalized-ICP correspondence engine for lidar odometry, built as one flat ASAP7 hard macro (`gae`) at 1.125 GHz. For each pair of a scan point and a map point, each with a 3x3 covariance, it transforms the scan point by the frame's pose, inverts the summed covariance, and returns the Mahalanobis distance on a residual stream at a fixed latency. It also sums the pair's share of the 6x6 normal equations and gradient over frames of up to 65,536 pairs, in 28 64-bit sums that are read over APB. A map store of 1,024 records in eight SRAM macros is split in halves, so one half loads while a frame reads the other. The 125 products of a pair run on a pool of 14 shared 18x18 multipliers under a static schedule, one pair every 9 cycles (125 M pairs/s), with a latency of 83 cycles.

![Layout overview](runs/overview_13.png)

The picture shows the final layout of run `signoff_rc8`, release 1.3: the eight SRAMs in a row along the north side, the standard-cell density around them, the M8 and M9 supply straps, the signal pins by interface on the west, north and south edges, and the 49 spare-cell islands as blue squares (`scripts/overview_picture.py`). The final layout of release 1.2 is in `runs/overview_eco.png`.

## Status

**Release 1.3 is signed off.** Run `signoff_rc8` was `make signoff FLOW_THREADS=8` from a clean clone of commit dc74833 (`runs/signoff_rc8.rst`). It ended in `SIGNOFF PASS gae: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, our own checks passed (clock tree, SLVT share, fanout, floorplan with the spare rules, scan shift through all nine chains, four-state), the read-back of the views ended with no error, and `make signoff-release` on its build ended in `SIGNOFF PASS gae: 29 passed` with the record compared. The figures in this README come from that run, at dc74833, unless a line names another run. Release 1.3 is a new layout of the 1.2 function (the APB slave's error responses, ID revision 0x02) on the frozen outline. It adds 49 islands of spare cells, placed and fixed at the floorplan so that a later fix can be made in metal alone (specification, Spare cells), and a timing ECO stage that repairs the routed layout in place and routes only the nets that it touched (`runs/eco_stage.rst`).

The targets of release 1.3 against 1.2:

| figure | 1.2 (`eco_rc2`, 1.1 rows from `signoff_rc3`) | target | 1.3 (`signoff_rc8`) |
|---|---|---|---|
| setup at SS, hold at FF, both modes | +31.6 ps, +9.0 ps (func) | at least 0 | +28.3 ps, +11.9 ps (func; shift has the same hold path and +4.6 ns of setup), met |
| clock skew at SS, own check | 63.5 ps | at most 70 ps | 66.5 ps (sign-off's own figure 61.2 ps), met |
| port skew at SS, sign-off | 32.6 ps | at most 35 ps | 26.4 ps, met |
| hold buffers in the final layout | 3,516 | at most 3,700 | 3,550, of which 582 on the SRAMs' inputs, met |
| placed cells, spares and their ties aside | 83,030 | at most 84,000 | 83,391 (85,155 less 1,764), met |
| spare cells | none | about 1 to 2% of the standard-cell area, reach of each kind at most 30 um | 1,519 spares and 245 ties in 49 islands, 182.2 um², spares 1.39% and ties 0.09% of the standard-cell area; reach 23.6 to 25.0 um, no cell beyond 30 um, met |
| timing ECO stage when it repairs, 8 threads | full reroute, about 1 h (`signoff_rc1`) | touched nets only, under 30 minutes | 11 hold buffers, 22 nets rerouted in place in one round, 17 min 9 s, met. A trial with raised margins on the layout of `signoff_rc7` rerouted 122 nets in place in two rounds and passed sign-off's routing, DRC, LVS and timing, but took 40 min 46 s on a loaded machine, missed. A trial with a 50 ps setup margin on the release layout stopped in its setup repair (RSZ-0074, below) |
| flow to the final database, 8 threads | 1 h 49 min (`signoff_rc6`) | no longer than 2 h | 3 h 13 min on this machine, missed; the same flow took 1 h 56 min in `signoff_rc7` on an earlier machine (below) |
| power at TT on the workload | 75.4 mW | at most 2% above 1.2's | 75.1 mW, met |
| every limit of the locked file, every own check | pass | pass | every limit passed (SIGNOFF PASS), every own check passed, met |

Open and known weaknesses:

- the flow took 3 h 13 min to the final database in `signoff_rc8`, over the 2-hour target. Placement, the clock tree and global and detailed routing took 1.6 to 2.2 times as long as in `signoff_rc7`, which reached the final database in 1 h 56 min on an earlier machine of the same kind; detailed routing did about the same work as there (37,878 violations after its first iteration, 0 after its eighth) and took 1 h 43 min, with twice the processor time of the routing recorded in `runs/routing.rst`. We did not measure the two machines' speed, so the cause is not established. CI ran beside the run's first 36 minutes.
- a larger timing ECO (122 nets, with moved flops and their clock nets) took 40 minutes in the trial, over the 30-minute target: a routing round spent all 64 iterations on violations against its own obstructions. A round's iteration limit and the obstructions' size are the places to look.
- the ECO stage's setup repair stops on the release layout. Run again on the routed database of `signoff_rc8` with a 50 ps setup margin, as a trial, the repair stopped with RSZ-0074: the global route of net `_001459_` reached 2 of its 4 pins. Neither a repair without an incremental global route (it crashed in the router's callback) nor a fresh global route of every net (the same error) mended it (`runs/eco_stage.rst`). The release run repaired hold only and was not affected, and the trial was not timed on an idle machine.
- the floorplan check carries its own copy of the island mix, so a change of the mix must be made in `flow/spares.tcl` and in `scripts/check_floorplan.tcl`. Once an ECO takes a spare into use, the check's tie-off and mix rules will fail on that layout until it is told which spares are used.
- an ECO that resizes or moves a flop touches its clock net, and the stage routes that net again after the clock tree was built, so the tree's skew is checked only by sign-off and our own check on the result.
- the router does not check corner spacing against the wires that the ECO stage holds, so the stage checks the layout around the change after each round and repairs what it finds there. Only sign-off's check of the whole layout covers the rest.
- a second mutant draw (`--seed 2`), run as a probe on the 1.2 RTL, leaves two mutants of 1.1 logic alive. One is the Sn01 copies' clock gate held open again, which `make formal-sn01` proves harmless for the copies that the schedule reads (the read slots themselves taken from the schedule tables by hand). The other, the bit 19 term of the sticky bit of alignment lane 1 stuck at 1, is argued unobservable from a bound on the determinant, not proved (testbench note, Mutants).
- the SRAMs' inputs keep 582 hold buffers, because their 50 ps hold time exceeds what a clock one tree level early can take off within the skew budget.
- the latest clock pins are map-store registers in the gap between the SRAM stacks at the north-middle of the die, which both trees feed from buffers 40 to 50 um away.
- the GDS fault that `flow/stream_def.py` removes was seen on a layout without patches. On the release layouts the copy drops nothing.
- the SRAMs have typical-only timing models and empty layouts, so their paths are estimates and the SoC stream-out must supply their cells, and the macro was checked in R0 only.
- CI is over its 20-minute aim on this machine: alone on it, in a clean clone of 5ce4dbc with an empty HOME, it passed in 31 min 6 s. It took 36 min 10 s in a clean clone of dc74833 with an empty HOME, at nice 10 beside the placement and clock tree of `signoff_rc8`, and 30 min 24 s in a clean clone of 4513c16, at nice 10 with two ECO trial sessions on 8 threads beside it for 13 of those minutes. It was last timed on an idle machine at 799fcde, at about 16 minutes on an earlier machine, before the spare-fault copy was added.

The first build of 1.3, run `signoff_rc7` at 6377a55 (`runs/signoff_rc7.rst`), ended in `SIGNOFF FAIL gae: 27 passed; failed: goals` on the die area alone, 37,138 um² against the specification's 36,900 to 36,902 um², because the floorplan stage then derived the core from the netlist's area and the 1.2 netlist is 0.5% larger than the frozen 1.1 one. Commit 0a838d7 sets the frozen core of 213.408 x 164.160 um directly, and `signoff_rc8` was built on it. The release 1.2 layout's cell without a load (`_131643_`) is not in 1.3, which was placed anew.

Release 1.2 is the layout of `signoff_rc6` (`make signoff FLOW_THREADS=8` from a clean clone of commit 3a46358), signed off again by `signoff_rc6b` with the testbench of 23013a6 (`SIGNOFF PASS gae_eco: 29 passed`, `--release` 30 passed). Release 1.1 is the layout of `signoff_rc4` (commit 383d717) and release 1.0 that of `signoff_rc1` and `signoff_rc2` (commit ac65452). `doc/release.rst` gives the commit and command that rebuild each release, its figures and what stays open with it.

## Releases

| release | layout | rebuilt by | verdict |
|---|---|---|---|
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

It runs two sides side by side, each one job at a time. The layout side runs the flow from synthesis through global placement with its checks, the floorplan check (with the spare-cell rules) on the placed database and on a copy of it with four spare faults put in, where the check must fail and name each fault, then `signoff run --early` on the placed database. The function side runs the model's unit tests, `signoff run signoff/gae.toml --only lock,design,bench,coverage,mutants`, the two proofs in `formal/` (`make formal-sn01` and `make request-proof`) and the latency check at 12 and 22 multipliers. Each side's log is printed when it ends. In a clean clone of 5ce4dbc with an empty HOME, alone on the machine, CI passed in 31 min 6 s. In a clean clone of 4513c16 it passed in 30 min 24 s at nice 10, with ECO trial sessions beside it for 13 minutes. In a clean clone of dc74833 it passed in 36 min 10 s at nice 10 while the flow of `signoff_rc8` placed the layout and built its clock tree on 8 threads beside it; at 43a81fc it had passed in 24 min 17 s on an earlier machine beside a sign-off run and a flow through global routing, and at 799fcde in about 16 minutes on an idle machine, before the spare-fault copy was added. CI at 6377a55 had failed on the flow check, which then took the spare flops' tied clocks for unclocked registers, and commit b678cf8 allows exactly those pins.

The sign-off of a layout is

    make signoff
    make signoff-release

`make signoff` empties the build and views folders and builds the layout to its GDS. It then runs `signoff run signoff/gae.toml --record` on the build folder, with its log in `build/gae/logs/signoff.log`, followed by our own checks (`make own-checks`), the read-back of the views (`make views-readback`) and the reach of the spare cells (`make spare-reach`). Every step after the GDS runs even when one before it failed, and the target fails if any of them did. The sign-off command records the run's main figures in `runs/signoff.csv`. `make signoff-release` runs the same configuration with `--release` on the build folder of a finished `make signoff`, into `build/signoff/release/`.

Other targets: `make bench` (our own Verilator runs of the testbench), `make cases` (regenerates the test cases), `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` (each restarts from the database of the stage before, and reruns when its inputs' content changes; the routing stages count the thread count `FLOW_THREADS` among their inputs, so later targets must be given the build's count, 8 by default), `make views` (GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in `build/views/`), `make views-readback` (reads each view back with the tool that consumes it), `make run-record` (the per-stage table, the layout and IR-drop pictures and the hold-buffer classes of a finished run, into `build/record/`), `make own-checks` (our own checks on the final layout), `make spare-reach` (the reach of each spare kind on the final layout), `make check-floorplan-fault` (the floorplan check on a copy of the placed database with spare faults put in) and the two proofs, `make formal-sn01` and `make request-proof` (work folders in `build/formal/`).

Detailed routing peaks at about 32 GB. In run `signoff_rc8`, the build of release 1.3, the flow reached the final database in 3 hours 13 minutes on 8 threads, of which detailed routing took 1 hour 43 minutes and the ECO stage 17 minutes to repair and reroute in place, and the sign-off command took 24 minutes. The same flow took 1 hour 56 minutes in `signoff_rc7` on an earlier machine. In run `signoff_rc1` the ECO stage took an hour, because it then routed the whole layout again whenever it repaired anything.
