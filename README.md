# Gormanite-GAE

Gormanite-GAE is a generalized-ICP correspondence engine for lidar odometry, built as one flat ASAP7 hard macro (`gae`) at 1.125 GHz. For each pair of a scan point and a map point, each with a 3x3 covariance, it transforms the scan point by the frame's pose, inverts the summed covariance, and returns the Mahalanobis distance on a residual stream at a fixed latency. It also sums the pair's share of the 6x6 normal equations and gradient over frames of up to 65,536 pairs, in 28 64-bit sums that are read over APB. A map store of 1,024 records in eight SRAM macros is split in halves, so one half loads while a frame reads the other. The 125 products of a pair run on a pool of 14 shared 18x18 multipliers under a static schedule, one pair every 9 cycles (125 M pairs/s), with a latency of 83 cycles.

![Layout overview](runs/overview.png)

The picture shows the final layout of run `signoff_rc1`: the eight SRAMs in a row along the north side, the standard-cell density around them, the M8 and M9 supply straps, and the signal pins by interface on the west, north and south edges (`scripts/overview_picture.py`). The routed wiring is in `runs/routed.png`.

## Status

**Signed off.** `signoff run signoff/gae.toml --record` ended in SIGNOFF PASS (28 checks passed, the rest not applicable) on the layout of run `signoff_rc1`, which is `make signoff FLOW_THREADS=8` from a clean clone of commit 9002c19 (3 hours 20 minutes, `runs/signoff_rc1.rst`). The sign-off ran at commit ac65452, which differs from 9002c19 in the emptied pending list, the hand-off view scripts and our own scripts, and in no file that the flow reads before the views. The run's own sign-off at 9002c19 ended in SIGNOFF FAIL with every check passing except one bookkeeping item: its pending row for the VSS IR drop no longer matched a failure, because the drop had fallen from 2.30% to 0.74%. Our own checks passed in the run, and the fanout check, the only one whose script changed at ac65452, passed again there. A second `make signoff` from a clean clone of ac65452 (run `signoff_rc2`, 3 hours 38 minutes) repeated the whole run on that one commit and ended in `SIGNOFF PASS gae: 28 passed`, and its own checks passed. Every figure of its report equals that of signoff_rc1 except the RTL simulation time, and it wrote the same runs/signoff.csv. The figures below come from `signoff_rc1`, with the sign-off at ac65452.

Release 1.1 is in progress on main. From commit bb4973f the flow stitches the scan chains again by clock-tree leaf after the tree is built, clusters the gate copies tighter, moves the register tree's inner buffers towards their loads, clocks the SRAMs and the input-port capture registers one tree level earlier, and builds the SDC's derates into the Liberty models. Every figure of this page still comes from release 1.0 (`signoff_rc1` and `signoff_rc2`, commit ac65452), which `make signoff` rebuilds from that commit. The 1.1 run from a clean clone of bb4973f is recorded in `runs/` when it ends.

The RTL is frozen at commit b2ee3cf. The frozen outline is a die of 219.024 x 168.480 um (36,901 um²), with a core of 213.408 x 164.160 um from 53.1% utilization at 1.300:1, and the specification's limits hold the die area.

Closed: setup and hold in both modes at SS, TT and FF, slew and load, clocks and port skew, the function checks (bench 16 of 16 items, coverage 100% of lines and 97.6% of branches, mutants 30 of 30, and 18 of 20 in control logic with two survivors that no input sequence can tell apart (testbench note), gate-level simulation of the synthesized and the final netlist), equivalence and the RTL check, structure, crossings, constraints and exceptions, placement, macros, the grid, routing, the static IR drop on both rails, power, DRC and LVS, the size, outline and throughput goals, and the record of the main figures (`runs/signoff.csv`). Antenna rules do not exist in the kit, so that check is not applicable. Our own checks passed: clock insertion and skew at every flop and SRAM clock pin in both modes at SS and FF, the SLVT share, fanout with the list of cloned registers, the floorplan on the final layout, the scan shift through all nine chains and the four-state simulation. The pending list is empty.

Open and known weaknesses:

- hold repair leaves 10,423 buffers, 11.6% of the placed cells. Two thirds of them sit on scan hops between different clock-tree leaves, where the 5% derates on the unshared clock path cost about 10 ps. Ordering each chain by tree leaf after the tree is built would remove about three quarters of those, by an estimate from this layout that was not run (`runs/signoff_rc1.rst`).
- clock skew at SS is 79.5 ps against 80 ps in our own check, and port skew at SS 41.4 ps against sign-off's 44.45 ps, up from 50.6 and 24.8 ps on the layout before. The tree built on this placement has a few late leaves (arrival up to 310.9 ps before the trim, against 295.0 ps before), and the trim delays early groups only. No fix was tried.
- the ECO stage routes the whole layout again whenever it repairs anything (53 minutes here), because the detailed router does not reuse the wires of a database that it reads.
- the Liberty models leave out the SDC's 5% derates, so their setup arcs read up to 16 ps optimistic against flat timing (integration notes, Views).

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, setup | 889 ps, slack >= 0 | +37.9 ps (func), +4.59 ns (shift) | signoff_rc1 |
| hold | slack >= 0 | +9.9 ps at FF, +15.2 ps at TT, +27.9 ps at SS | signoff_rc1 |
| APB clock | 10 ns, asynchronous | met, setup and hold | signoff_rc1 |
| uncertainty | 27 ps setup, 8 ps hold | in both SDC files, held by sign-off's sdc check | signoff_rc1 |
| insertion delay | at most 350 ps | 225.9 to 305.5 ps at SS, 149.3 to 214.6 ps at FF | signoff_rc1 |
| clock skew | at most 80 ps | 79.5 ps at SS, 65.4 ps at FF, at every flop and SRAM clock pin | signoff_rc1 |
| port budgets | 445, 355, 445 ps, APB 4.5 ns, from the mean arrival | in the SDC; port skew 41.4 ps at SS (sign-off's limit 44.45 ps) | signoff_rc1 |
| modes | func and shift, full scan, clock gating | 12,855 scan flip-flops in 9 chains, both modes timed | signoff_rc1 |
| outline | 1.3:1, 53% at the start | die 219.024 x 168.480 um, core 213.408 x 164.160 um (1.300), 53.1%; frozen | signoff_rc1 |
| pin edges | pairs and residuals west, map north, APB, clock, reset south | held by the floorplan check | signoff_rc1 |
| layers | signals on M1 to M7 | M2 to M7 used, none on M8 or M9 | signoff_rc1 |
| static IR drop | at most 2% per rail | VSS 0.74% (5.2 mV), VDD 0.71% (5.0 mV) | signoff_rc1 |
| slew | Liberty's 320 ps | none over; worst 287.1 ps | signoff_rc1 |
| SLVT share | at most 28% | 8.45% of cells after routing | signoff_rc1 |
| fanout | no register-driven net over 24 sinks after routing | none over 24; 1,234 cloned registers, listed with their source and sinks in `runs/cloned_registers.txt` | signoff_rc1 |
| residual latency | fixed, at most 128 cycles | 83 cycles at N = 14 on the RTL and the final netlist; 75 to 94 over N = 12 to 22 on the RTL | signoff_rc1 (bench and gate-level runs), latency check |
| throughput | N x II at most 128 | 14 x 9 = 126, 125.0 M pairs/s | signoff_rc1 |
| size | 50,000 placed cells planned | 89,919 placed cells, 10,423 of them hold buffers; the specification's planned size was corrected | signoff_rc1 |
| power | | 75.6 mW on the workload at TT | signoff_rc1 |

## Release 1.0

Release 1.0 is the layout of run `signoff_rc1` (`make signoff` from a clean clone of commit 9002c19, RTL b2ee3cf), signed off at commit ac65452, where `make signoff` from a clean clone (run `signoff_rc2`) built the same layout figures and ended in SIGNOFF PASS. `signoff run signoff/gae.toml --release` on that build ended in SIGNOFF PASS with 29 checks passed (`runs/release.rst`). `make views` builds the hand-off views from it (GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC for `func` and `shift`), and their read-back found no error. The release note in `doc/` lists what stays open, which is the weaknesses above, the SRAMs' typical-only models and empty layouts, and placement checked in R0 only.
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
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `scripts/` | our own checks that the sign-off command does not make, the view read-back, and the generators of the run tables and pictures |
| `runs/` | the run table, run records and layout pictures |

## Tools

The project needs the tools of this machine's image: Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`) with the ASAP7 platform, KLayout, Verilator 5, Icarus Verilog, Python 3.11 (the standard library, and matplotlib for the pictures of `scripts/overview_picture.py` and `scripts/ir_map.py`) and the `signoff` command, which is the project's sign-off. Only a run of `signoff` that ends in SIGNOFF PASS is signed off.

## Commands

The test command, which CI runs, is

    make ci

It runs the model's unit tests, `signoff run signoff/gae.toml --only lock,design,bench,coverage,mutants`, the latency check at 12 and 22 multipliers, the flow from synthesis through global placement with its checks, and `signoff run --early` on the placed database. It takes about 21 minutes.

Other targets: `make bench` (our own Verilator runs of the testbench), `make cases` (regenerates the test cases), `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` (each restarts from the database of the stage before, and reruns when its inputs' content changes; the routing stages count the thread count `FLOW_THREADS` among their inputs, so later targets must be given the build's count, 8 by default), `make views` (GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in `build/views/`), `make views-readback` (reads each view back with the tool that consumes it), `make run-record` (the per-stage table, the layout and IR-drop pictures and the hold-buffer classes of a finished run, into `build/record/`), `make own-checks` (our own checks on the final layout) and `make signoff` (everything from a clean build folder, then the sign-off command and our own checks). `make signoff` took 3 hours 20 minutes on 8 threads in run `signoff_rc1`, of which the ECO stage took an hour, because it routes the whole layout again whenever it repairs anything. Detailed routing peaks at about 34 GB. `make signoff` records the run's main figures in `runs/signoff.csv`.
