# Gormanite-GAE

Gormanite-GAE is a generalized-ICP correspondence engine for lidar odometry, built as one flat ASAP7 hard macro (`gae`) at 1.125 GHz. For each pair of a scan point and a map point, each with a 3x3 covariance, it transforms the scan point by the frame's pose, inverts the summed covariance, and returns the Mahalanobis distance on a residual stream at a fixed latency. It also sums the pair's share of the 6x6 normal equations and gradient over frames of up to 65,536 pairs, in 28 64-bit sums that are read over APB. A map store of 1,024 records in eight SRAM macros is split in halves, so one half loads while a frame reads the other. The 125 products of a pair run on a pool of 14 shared 18x18 multipliers under a static schedule, one pair every 9 cycles (125 M pairs/s), with a latency of 83 cycles.

![Layout overview](runs/overview_eco.png)

The picture shows the final layout of release 1.2 (run `eco_rc2`, whose DEF `signoff_rc6` rebuilt byte for byte): the eight SRAMs in a row along the north side, the standard-cell density around them, the M8 and M9 supply straps, the signal pins by interface on the west, north and south edges, and the 19 cells that the ECO of 1.2 added, ringed, beside the APB pins (`scripts/overview_picture.py`). The routed wiring of the 1.1 layout is in `runs/routed.png`.

## Status

**Release 1.2 signed off as an ECO of release 1.1.** Release 1.2 refuses an unmapped APB access, and a write to a read-only register, with PSLVERR, and reads revision 0x02 in ID (`doc/interface.rst`). It is a functional ECO on the final database of release 1.1: 19 cells added, no cell of 1.1 moved or removed, 39 nets routed (`runs/eco_12.rst`). Run `signoff_rc6` was `make signoff FLOW_THREADS=8` from a clean clone of commit 3a46358 (`runs/signoff_rc6.rst`). It rebuilt 1.1 with the final DEF and netlist of `signoff_rc4` byte for byte, ended in `SIGNOFF PASS gae: 28 passed`, ran the ECO to the layout of `eco_rc2` (again byte for byte in DEF and netlist), and ended in `SIGNOFF PASS gae_eco: 29 passed`, with our own checks passing and the read-back of the views ending with no error. Both sign-off runs wrote figures equal to those already in `runs/signoff.csv`. `make signoff-release` on its build ended in `SIGNOFF PASS gae_eco: 30 passed` with the record compared.

The 1.2 testbench then gained a check of every change of `apb_prdata` and writes cut by an APB reset, to catch a mutant that a second mutant draw had left alive (commits 7b5c37b and 23013a6). Run `signoff_rc6b` signed the ECO layout of `signoff_rc6` off again with that testbench at 23013a6: `SIGNOFF PASS gae_eco: 29 passed`, and `--release` ended in `SIGNOFF PASS gae_eco: 30 passed` with the record compared (`runs/release.rst`). No file that builds either database changed between 3a46358 and 23013a6, and our own checks, which do not read the testbench, were not run again.

Release 1.1 stays signed off as before: `make signoff FLOW_THREADS=8` from a clean clone of commit 383d717 (run `signoff_rc4`) ended in `SIGNOFF PASS gae: 28 passed`, and `--release` in `SIGNOFF PASS gae: 29 passed`. Release 1.0 is the layout of `signoff_rc1` and `signoff_rc2` (commit ac65452). `doc/release.rst` says how each release is rebuilt.

The RTL of 1.1 is frozen at commit b2ee3cf, and the RTL of 1.2 is that RTL with `eco/rtl.patch`. The frozen outline is a die of 219.024 x 168.480 um (36,901 um²), with a core of 213.408 x 164.160 um from 53.1% utilization at 1.300:1, and the specification's limits hold the die area.

Closed on the layout of `signoff_rc6`, with the function checks of `signoff_rc6b`: setup and hold in both modes at SS, TT and FF, slew and load, clocks and port skew, the function checks on the patched sources (bench 16 of 16 items, coverage 100% of lines and 97.3% of branches, mutants 30 of 30, and 18 of 20 in control logic with the same two survivors as in 1.1, gate-level simulation of the synthesized patched RTL and of the ECO netlist), equivalence of the ECO netlist with the synthesized patched RTL, the RTL check, structure, crossings, constraints and exceptions, the frozen check against the 1.1 final database (ports, pins, pin order, outline, placement and clock tree unchanged), placement, macros, the grid, routing, the static IR drop, power, DRC and LVS, and the goals of the ECO (19 cells added, 0 moved, 39 nets rerouted) and of the specification. The run wrote the records of both configurations into `runs/signoff.csv`. Antenna rules do not exist in the kit, so that check is not applicable. Our own checks passed on the ECO layout: clock insertion and skew at every flop and SRAM clock pin in both modes at SS and FF, the SLVT share, fanout with the list of cloned registers, the floorplan, the scan shift through all nine chains and the four-state simulation. The pending list is empty.

Open and known weaknesses:

- the ECO left one cell without a load: `_131643_`, the AND3 that drove the D input of `u_apb.error_wait` in 1.1, because the frozen placement keeps every cell of 1.1.
- the router does not check corner spacing against the wires that the ECO holds, so the ECO checks the layout around the change after each routing round and repairs what it finds there (two rounds in `eco_rc2`). Only sign-off's check of the whole layout covers the rest.
- CI takes about 16 minutes on an idle machine and about 23 when a sign-off run shares it, because the layout side (the flow through global placement) sets the time and slows under load.
- the base flow's own ECO stage, which repairs timing, still routes the whole layout again whenever it repairs anything, and the 1.1 layout has no spare cells, so no change to it can be made in metal alone. Both stay open in 1.2.
- the Liberty models of 1.1 were up to 6.8 ps optimistic at SS and 7.4 ps at FF on some clock-to-output arcs (`map_tready` the worst), which the read-back of 1.1, sampling six ports, did not show. The views of 1.2 are timed flat at each load, and the read-back now compares every port (integration notes, Views).
- a second mutant draw on the patched sources (`--seed 2`), run as a probe, leaves two mutants of 1.1 logic alive. One is the Sn01 copies' clock gate held open again, which `make formal-sn01` proves harmless for the copies that the schedule reads (the read slots themselves taken from the schedule tables by hand). The other, the bit 19 term of the sticky bit of alignment lane 1 stuck at 1, is argued unobservable from a bound on the determinant, not proved. Its APB mutant, the load enable of the request data stuck at 1, which the first bench of 1.2 left alive, is now caught by the `reset_apb` run: the bench checks every change of `apb_prdata` and cuts writes after an APB reset has cleared it, the one case in which `formal/request_hold.sh` finds the mutant's outputs to differ (testbench note, Mutants).
- the SRAMs' inputs keep 694 hold buffers, because their 50 ps hold time exceeds what a clock one tree level early can take off within the skew budget.
- the latest clock pins (283.5 ps at SS) are map-store registers in the gap between the SRAM stacks at the north-middle of the die (`u_map_store.map_record[31]` at x = 115 um, y = 156 um), which both trees feed from buffers 40 to 50 um away.
- the pair capture registers come 32.6 ps before the mean arrival at SS, 2.4 ps inside the 35 ps target for port skew.
- the GDS fault that `flow/stream_def.py` removes was seen on a layout without patches. On the release layouts the copy drops nothing.
- the SRAMs have typical-only timing models and empty layouts, so their paths are estimates and the SoC stream-out must supply their cells, and the macro was checked in R0 only.

Figures of the 1.2 layout (`eco_rc2`, which `signoff_rc6` rebuilt with the same sign-off figures); the rows that the ECO cannot change come from the 1.1 layout of `signoff_rc3`, which `signoff_rc4` and `signoff_rc6` repeated.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, setup | 889 ps, slack >= 0 | +31.6 ps (func), +4.63 ns (shift) | eco_rc2 |
| hold | slack >= 0 | +9.0 ps at FF, +20.7 ps at TT, +33.1 ps at SS | eco_rc2 |
| APB clock | 10 ns, asynchronous | met, setup and hold | eco_rc2 |
| uncertainty | 27 ps setup, 8 ps hold | in both SDC files, held by sign-off's sdc check | eco_rc2 |
| insertion delay | at most 350 ps | 220.0 to 283.5 ps at SS, 143.2 to 187.6 ps at FF | eco_rc2 |
| clock skew | at most 80 ps | 63.5 ps at SS, 44.3 ps at FF, at every flop and SRAM clock pin | eco_rc2 |
| port budgets | 445, 355, 445 ps, APB 4.5 ns, from the mean arrival | in the SDC; port skew 32.6 ps at SS (sign-off's limit 44.45 ps) | eco_rc2 |
| modes | func and shift, full scan, clock gating | 12,855 scan flip-flops in 9 chains, both modes timed | eco_rc2 |
| outline | 1.3:1, 53% at the start | die 219.024 x 168.480 um, core 213.408 x 164.160 um (1.300), 53.1%; frozen | eco_rc2 |
| pin edges | pairs and residuals west, map north, APB, clock, reset south | held by the floorplan check and the frozen check | eco_rc2 |
| layers | signals on M1 to M7 | M2 to M7 used, none on M8 or M9 | signoff_rc3 |
| static IR drop | at most 2% per rail | VSS 0.65% (4.6 mV), VDD 0.69% (4.8 mV) | eco_rc2 |
| slew | Liberty's 320 ps | none over; worst 297 ps | eco_rc2 |
| SLVT share | at most 28% | 8.87% of cells after routing | eco_rc2 |
| fanout | no register-driven net over 24 sinks after routing | none over 24; 1,234 cloned registers, listed with their source and sinks in `runs/cloned_registers.txt` | eco_rc2 |
| residual latency | fixed, at most 128 cycles | 83 cycles at N = 14 on the patched RTL and the ECO netlist; 75 to 94 over N = 12 to 22 on the RTL of 1.1 | eco_rc2 (bench and gate-level runs), latency check |
| throughput | N x II at most 128 | 14 x 9 = 126, 125.0 M pairs/s | eco_rc2 |
| size | 50,000 placed cells planned | 83,030 placed cells, 3,516 of them hold buffers; the specification's planned size was corrected | eco_rc2, hold buffers from signoff_rc3 |
| power | | 75.4 mW on the workload at TT | eco_rc2 |

The targets of release 1.2, the ECO, against the 1.1 layout (`runs/eco_12.rst` has the record):

| figure | 1.1 (`signoff_rc4`) | target | 1.2 (`eco_rc2`) |
|---|---|---|---|
| cells of 1.1 moved or removed | | 0 | 0 moved, 0 removed, 0 resized, met |
| ports, pins, pin order, outline, clock tree | | unchanged | unchanged (frozen check), met |
| cells added | | at most 19, from the logic difference | 19, met |
| nets rerouted | | at most 39, from the logic difference | 39, met |
| ECO stage on 8 threads | 1 h 38 min for the base flow to its final database | under 30 minutes | about 17 minutes, met |
| setup at SS, hold at FF, both modes | +31.7 ps, +9.0 ps (func) | at least 0, worst `clk` paths as in 1.1 | +31.6 ps, +9.0 ps (func), the same worst paths, met |
| limits of the locked file | | all hold | SIGNOFF PASS, met |
| read-back of the views | one error over six ports | none | none over all 412 ports at SS and FF, met |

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

## Release 1.2

Release 1.2 is the ECO layout of run `signoff_rc6` (`make signoff` from a clean clone of commit 3a46358), the same layout as that of `eco_rc2`, made from the final database of release 1.1 by the ECO stage (`eco/`) with the patch of the RTL and testbench in `eco/rtl.patch` and `eco/bench.patch`. Its testbench is that of commit 23013a6 (`signoff_rc6b`). `make eco-views` builds its hand-off views into `build/views_eco/`. `signoff/gae_eco.toml` signs it off with the locked limits, the frozen 1.1 layout and the ECO's goals. The release note in `doc/` lists what stays open.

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
| `signoff/` | sign-off configuration (`gae.toml`), its shared part, the specification's limits and the pending list |
| `formal/` | SymbiYosys proofs about two mutants that no test catches, with their control and cover runs |
| `scripts/` | our own checks that the sign-off command does not make, the view read-back, and the generators of the run tables and pictures |
| `runs/` | the run table, run records and layout pictures |

## Tools

The project needs the tools of this machine's image: Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`) with the ASAP7 platform, KLayout, Verilator 5, Icarus Verilog, z3, SymbiYosys with Yices (for the proofs in `formal/`), Python 3.11 (the standard library, NumPy for `eco/logic_diff.py`, and matplotlib for the pictures of `scripts/overview_picture.py` and `scripts/ir_map.py`), `patch`, and the `signoff` command, which is the project's sign-off. Only a run of `signoff` that ends in SIGNOFF PASS is signed off.

## Commands

The test command, which CI runs, is

    make ci

It runs two sides side by side, each one job at a time. The layout side runs the flow from synthesis through global placement with its checks, then `signoff run --early` on the placed database. The function side runs the model's unit tests, `signoff run signoff/gae.toml --only lock,design,bench,coverage,mutants`, the two proofs in `formal/` (`make formal-sn01` and `make request-proof`) and the latency check at 12 and 22 multipliers. Each side's log is printed when it ends. In a clean clone of 799fcde with an empty HOME, on an otherwise idle machine, CI took 16 min 27 s. The function side, which then also checked the patched copy of release 1.2, took 8 min 11 s, and the layout side the whole time. An earlier run at f19738c, while a sign-off run shared the machine, took 23 min 4 s.

The sign-off of a layout is

    make signoff
    make signoff-release

`make signoff` empties the build and views folders and builds the layout to its GDS. It then runs `signoff run signoff/gae.toml --record` on the build folder, with its log in `build/gae/logs/signoff.log`, followed by our own checks (`make own-checks`), the read-back of the views (`make views-readback`) and the reach of the spare cells (`make spare-reach`). Every step after the GDS runs even when one before it failed, and the target fails if any of them did. The sign-off command records the run's main figures in `runs/signoff.csv`. `make signoff-release` runs the same configuration with `--release` on the build folder of a finished `make signoff`, into `build/signoff/release/`.

Other targets: `make bench` (our own Verilator runs of the testbench), `make cases` (regenerates the test cases), `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` (each restarts from the database of the stage before, and reruns when its inputs' content changes; the routing stages count the thread count `FLOW_THREADS` among their inputs, so later targets must be given the build's count, 8 by default), `make views` (GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in `build/views/`), `make views-readback` (reads each view back with the tool that consumes it), `make run-record` (the per-stage table, the layout and IR-drop pictures and the hold-buffer classes of a finished run, into `build/record/`), `make own-checks` (our own checks on the final layout) and the two proofs, `make formal-sn01` and `make request-proof` (work folders in `build/formal/`).

Detailed routing peaks at about 34 GB. In run `signoff_rc6`, which still built release 1.1 and then the ECO of 1.2, `make signoff` took 3 hours 23 minutes on 8 threads, with the 1.1 final database after 1 hour 49 minutes. In run `signoff_rc3` the ECO stage had nothing to repair, and the flow reached the final database in 1 hour 38 minutes, with the views, the sign-off command and our own checks adding about 40 minutes. In run `signoff_rc1` the ECO stage took an hour of the 3 hours 20 minutes, because it then routed the whole layout again whenever it repaired anything.
