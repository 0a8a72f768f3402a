# Gormanite-GAE

Gormanite-GAE is a generalized-ICP correspondence engine for lidar odometry, built as one flat ASAP7 hard macro (`gae`) at 1.125 GHz. For each pair of a scan point and a map point, each with a 3x3 covariance, it transforms the scan point by the frame's pose, inverts the summed covariance, and returns the Mahalanobis distance on a residual stream at a fixed latency. It also sums the pair's share of the 6x6 normal equations and gradient over frames of up to 65,536 pairs, in 28 64-bit sums that are read over APB. A map store of 1,024 records in eight SRAM macros is split in halves, so one half loads while a frame reads the other. The 125 products of a pair run on a pool of 14 shared 18x18 multipliers under a static schedule, one pair every 9 cycles (125 M pairs/s), with a latency of 83 cycles.

![Layout overview](runs/overview.png)

The picture shows the final layout of run `signoff_rc3`: the eight SRAMs in a row along the north side, the standard-cell density around them, the M8 and M9 supply straps, and the signal pins by interface on the west, north and south edges (`scripts/overview_picture.py`). The routed wiring is in `runs/routed.png`.

## Status

**Release 1.1 signed off.** `make signoff FLOW_THREADS=8` from a clean clone of commit 383d717 (run `signoff_rc4`, RTL b2ee3cf) ended in `SIGNOFF PASS gae: 28 passed`. Of our own checks, the scan shift simulation timed out at its 540 s limit while the release run below loaded the machine, so the `make signoff` target ended in an error. Run again alone on the same netlist, it passed in 5 minutes 11 seconds, and every other own check passed in the run. `signoff run signoff/gae.toml --release` on its build ended in `SIGNOFF PASS gae: 29 passed` with the record compared (`runs/release.rst`). Every figure of its report equals that of run `signoff_rc3` (the same layout, `runs/signoff_rc3.rst`) except the RTL simulation time, and it wrote the same `runs/signoff.csv`. The figures below come from `signoff_rc3`.

Run `signoff_rc3` was `make signoff` from a clean clone of commit bb4973f. Its own sign-off failed on routing, drc and lvs, because of two faults in our flow: the ECO stage, which had nothing to repair, wrote a database from which extraction had dropped the router's patches, and six wire ends were streamed 6 units short. Commits f9676f2 and 383d717 fix both. At 383d717 the ECO and final stages, the GDS and the views were made again on the run's build folder, and sign-off and our own checks passed there before `signoff_rc4` repeated the whole run on that one commit.

Release 1.0 is the layout of `signoff_rc1` and `signoff_rc2` (commit ac65452), which `make signoff` rebuilds from that commit (`doc/release.rst`).

The RTL is frozen at commit b2ee3cf. The frozen outline is a die of 219.024 x 168.480 um (36,901 um²), with a core of 213.408 x 164.160 um from 53.1% utilization at 1.300:1, and the specification's limits hold the die area.

Closed on the layout of `signoff_rc3`: setup and hold in both modes at SS, TT and FF, slew and load, clocks and port skew, the function checks (bench 16 of 16 items, coverage 100% of lines and 97.6% of branches, mutants 30 of 30, and 18 of 20 in control logic with two survivors that no input sequence can tell apart (testbench note), gate-level simulation of the synthesized and the final netlist), equivalence and the RTL check, structure, crossings, constraints and exceptions, placement, macros, the grid, routing, the static IR drop on both rails, power, DRC and LVS, the size, outline and throughput goals. The run wrote `runs/signoff.csv`. Antenna rules do not exist in the kit, so that check is not applicable. Our own checks passed: clock insertion and skew at every flop and SRAM clock pin in both modes at SS and FF, the SLVT share, fanout with the list of cloned registers, the floorplan on the final layout, the scan shift through all nine chains and the four-state simulation. The pending list is empty.

Open and known weaknesses:

- the SRAMs' inputs keep 694 hold buffers, because their 50 ps hold time exceeds what a clock one tree level early can take off within the skew budget.
- the latest clock pins (283.5 ps at SS) are map-store registers in the gap between the SRAM stacks at the north-middle of the die (`u_map_store.map_record[31]` at x = 115 um, y = 156 um), which both trees feed from buffers 40 to 50 um away. Moving leaf drivers to nearer feed nets did not pull them in (`runs/clock_tree_11.rst`).
- the pair capture registers moved one tree level up come 32.6 ps before the mean arrival at SS, 2.4 ps inside the 35 ps target for port skew.
- power fell by 0.2 mW only, to 75.4 mW, because most of the removed hold buffers sat on scan hops, which do not toggle in the workload.
- the ECO stage routes the whole layout again whenever it repairs anything (53 minutes in 1.0), because the detailed router does not reuse the wires of a database that it reads. In `signoff_rc3` it had nothing to repair.
- the Liberty models now carry the derates (integration notes, Views), but their clock-to-output arcs read up to 2 ps short of flat timing, and in `gae_ff.lib` they follow the shortest path, which suits hold and would be optimistic for setup. The read-back of the views of `signoff_rc3` ends with one error for that reason: `pair_tready` at SS is 2.0 ps short, against the read-back's 2 ps limit.
- the scan shift simulation takes about 5 minutes alone, and its 540 s time-out was exceeded when it shared the machine with a sign-off run, as in `signoff_rc4`.
- the GDS fault that `flow/stream_def.py` removes was seen on the layout without patches. On the patched layout the copy drops nothing, so the release layout does not exercise it.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, setup | 889 ps, slack >= 0 | +31.7 ps (func), +4.63 ns (shift) | signoff_rc3 |
| hold | slack >= 0 | +9.0 ps at FF, +20.7 ps at TT, +33.1 ps at SS | signoff_rc3 |
| APB clock | 10 ns, asynchronous | met, setup and hold | signoff_rc3 |
| uncertainty | 27 ps setup, 8 ps hold | in both SDC files, held by sign-off's sdc check | signoff_rc3 |
| insertion delay | at most 350 ps | 220.0 to 283.5 ps at SS, 143.2 to 187.6 ps at FF | signoff_rc3 |
| clock skew | at most 80 ps | 63.5 ps at SS, 44.3 ps at FF, at every flop and SRAM clock pin | signoff_rc3 |
| port budgets | 445, 355, 445 ps, APB 4.5 ns, from the mean arrival | in the SDC; port skew 32.6 ps at SS (sign-off's limit 44.45 ps) | signoff_rc3 |
| modes | func and shift, full scan, clock gating | 12,855 scan flip-flops in 9 chains, both modes timed | signoff_rc3 |
| outline | 1.3:1, 53% at the start | die 219.024 x 168.480 um, core 213.408 x 164.160 um (1.300), 53.1%; frozen | signoff_rc3 |
| pin edges | pairs and residuals west, map north, APB, clock, reset south | held by the floorplan check | signoff_rc3 |
| layers | signals on M1 to M7 | M2 to M7 used, none on M8 or M9 | signoff_rc3 |
| static IR drop | at most 2% per rail | VSS 0.65% (4.6 mV), VDD 0.69% (4.8 mV) | signoff_rc3 |
| slew | Liberty's 320 ps | none over; worst 297 ps | signoff_rc3 |
| SLVT share | at most 28% | 8.87% of cells after routing | signoff_rc3 |
| fanout | no register-driven net over 24 sinks after routing | none over 24; 1,234 cloned registers, listed with their source and sinks in `runs/cloned_registers.txt` | signoff_rc3 |
| residual latency | fixed, at most 128 cycles | 83 cycles at N = 14 on the RTL and the final netlist; 75 to 94 over N = 12 to 22 on the RTL | signoff_rc3 (bench and gate-level runs), latency check |
| throughput | N x II at most 128 | 14 x 9 = 126, 125.0 M pairs/s | signoff_rc3 |
| size | 50,000 placed cells planned | 83,011 placed cells, 3,516 of them hold buffers; the specification's planned size was corrected | signoff_rc3 |
| power | | 75.4 mW on the workload at TT | signoff_rc3 |

The targets of release 1.1, against release 1.0 (`runs/signoff_rc3.rst` has the full comparison):

| figure | 1.0 (`signoff_rc2`) | target | 1.1 (`signoff_rc3`, repeated by `signoff_rc4`) |
|---|---|---|---|
| hold buffers in the final layout | 10,423 | at most 5,500 | 3,516, met |
| of them on scan QN to SI hops | 6,762 | at most 1,700 | 1,027, met |
| clock skew at SS, own check | 79.5 ps | at most 70 ps | 63.5 ps, met |
| port skew at SS, sign-off | 41.4 ps | at most 35 ps | 32.6 ps, met |
| placed cells | 89,919 | fewer | 83,011, met |
| power at TT on the workload | 75.6 mW | lower | 75.4 mW, met |
| setup at SS, hold at FF | +37.9 ps, +9.9 ps | at least 0 | +31.7 ps, +9.0 ps, met |

## Release 1.1

Release 1.1 is the layout of run `signoff_rc4` (`make signoff` from a clean clone of commit 383d717, RTL b2ee3cf). Its final DEF and netlist are byte for byte those of `signoff_rc3`'s build folder at 383d717. It keeps the RTL, constraints, outline and limits of 1.0 and changes the clock tree, the scan order and the timing models, which now carry the SDC's derates. `make views` builds the hand-off views from it, and their read-back ends with the one error listed above (`pair_tready` at SS, 2.0 ps). Commits after 383d717 give the ECO stage's copied database the present time and change the documents, and change no layout. The release note in `doc/` lists what stays open.

## Release 1.0

Release 1.0 is the layout of run `signoff_rc1` (`make signoff` from a clean clone of commit 9002c19, RTL b2ee3cf), signed off at commit ac65452, where `make signoff` from a clean clone (run `signoff_rc2`) built the same layout figures and ended in SIGNOFF PASS. `signoff run signoff/gae.toml --release` on that build ended in SIGNOFF PASS with 29 checks passed (`runs/release.rst`). `make views` builds the hand-off views from it (GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC for `func` and `shift`), and their read-back found no error. The release note in `doc/` lists what stays open with it: 10,423 hold buffers, 79.5 ps of clock skew at SS, timing models without the derates, the SRAMs' typical-only models and empty layouts, and placement checked in R0 only.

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

Other targets: `make bench` (our own Verilator runs of the testbench), `make cases` (regenerates the test cases), `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` (each restarts from the database of the stage before, and reruns when its inputs' content changes; the routing stages count the thread count `FLOW_THREADS` among their inputs, so later targets must be given the build's count, 8 by default), `make views` (GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in `build/views/`), `make views-readback` (reads each view back with the tool that consumes it), `make run-record` (the per-stage table, the layout and IR-drop pictures and the hold-buffer classes of a finished run, into `build/record/`), `make own-checks` (our own checks on the final layout) and `make signoff` (everything from a clean build folder, then the sign-off command and our own checks). `make signoff` took 3 hours 20 minutes on 8 threads in run `signoff_rc1`, of which the ECO stage took an hour, because it routes the whole layout again whenever it repairs anything. In run `signoff_rc3` the ECO stage had nothing to repair, and the flow reached the final database in 1 hour 38 minutes, with the views, the sign-off command and our own checks adding about 40 minutes. Detailed routing peaks at about 34 GB. `make signoff` records the run's main figures in `runs/signoff.csv`.
