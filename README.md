# Gormanite-GAE

Gormanite-GAE is a generalized-ICP correspondence engine for lidar odometry, built as one flat ASAP7 hard macro (`gae`) at 1.125 GHz. For each pair of a scan point and a map point, each with a 3x3 covariance, it transforms the scan point by the frame's pose, inverts the summed covariance, and returns the Mahalanobis distance on a residual stream at a fixed latency. It also sums the pair's share of the 6x6 normal equations and gradient over frames of up to 65,536 pairs, in 28 64-bit sums that are read over APB. A map store of 1,024 records in eight SRAM macros is split in halves, so one half loads while a frame reads the other. The 125 products of a pair run on a pool of 14 shared 18x18 multipliers under a static schedule, one pair every 9 cycles (125 M pairs/s), with a latency of 83 cycles.

![Routed layout](runs/routed.png)

The picture shows the routed layout of run `signoff_clean_eco`: the eight SRAMs in a row along the north edge, the standard cells below them, and the signal wiring on M2 to M7.

## Status

**Not signed off.** One whole run of `make signoff` from a clean checkout (run `signoff_clean`, commit 3e734c3, `runs/signoff_clean.rst`) went from synthesis to GDS, the views, the sign-off command and our own checks in 2 hours 50 minutes. It missed setup by 0.5 ps at one endpoint, five slew pins by up to 8.5 ps and the VSS IR drop by 0.3 points, and all our own checks passed. The ECO stage on the routed layout was added after that run and was then run on the same build folder (run `signoff_clean_eco`, commit bddcb94, whose earlier stages are the same files, `runs/eco_clean.rst`). On that layout `signoff run signoff/gae.toml --record` ended in SIGNOFF OPEN, with 27 checks passed and the VSS IR drop open on the pending list, and our own checks passed. The figures below come from that run unless the table says otherwise.

The RTL is frozen at commit b2ee3cf. The frozen outline is a die of 219.024 x 168.480 um (36,901 um²), with a core of 213.408 x 164.160 um from 53.1% utilization at 1.300:1.

Closed: setup and hold in both modes at SS, TT and FF, slew and load, clocks and port skew, the function checks (bench 12 of 12 runs, coverage 100% of lines and 97.6% of branches, mutants 30 of 30 and 18 of 20, gate-level simulation of the synthesized and the final netlist), equivalence and the RTL check, structure, crossings, constraints and exceptions, placement, macros, the grid's connectivity, routing, power, DRC and LVS, the size and the throughput goals, and the record of the main figures (`runs/signoff.csv`, written by `signoff run --record` on that layout). Antenna rules do not exist in the kit, so that check is not applicable. Our own checks passed: clock insertion and skew at every flop and SRAM clock pin in both modes at SS and FF, the SLVT share, fanout with the list of cloned registers, the floorplan on the final layout, the scan shift through all nine chains and the four-state simulation.

Open:

- the static IR drop on VSS is 2.30% against 2%. The last VSS rail under the macro row had no via stack across the 256x128 macros, because the core's M5 straps stopped one rail short of the SRAM grid's halo. The committed flow now uses a grid halo of 1.62 um, which gives that rail its via stacks in the floorplan, but no run has yet taken it to sign-off.
- hold at FF passes by 1.1 ps only, on a path from the `scan_in[7]` port to a scan input, so a layout change can move it either way.
- the ECO stage routes the whole layout again whenever it repairs anything (55 minutes here), because the detailed router does not reuse the wires of a database that it reads.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, setup | 889 ps, slack >= 0 | +5.0 ps after the ECO stage (−0.5 ps before it) | signoff_clean_eco, signoff_clean |
| hold at FF | slack >= 0 | +1.1 ps (+16.6 ps at SS) | signoff_clean_eco |
| APB clock | 10 ns, asynchronous | met, setup and hold | signoff_clean_eco |
| uncertainty | 27 ps setup, 8 ps hold | in both SDC files, held by sign-off's sdc check | signoff_clean_eco |
| insertion delay | at most 350 ps | 231.7 to 282.3 ps at SS, 148.4 to 190.2 ps at FF | signoff_clean_eco |
| clock skew | at most 80 ps | 50.6 ps at SS, 41.8 ps at FF, at every flop and SRAM clock pin | signoff_clean_eco |
| port budgets | 445, 355, 445 ps, APB 4.5 ns, from the mean arrival | in the SDC; port skew 24.8 ps at SS | signoff_clean_eco |
| modes | func and shift, full scan, clock gating | 12,855 scan flip-flops in 9 chains, both modes timed | signoff_clean_eco |
| outline | 1.3:1, 53% at the start | die 219.024 x 168.480 um, core 213.408 x 164.160 um (1.300), 53.1%; frozen | signoff_clean |
| pin edges | pairs and residuals west, map north, APB, clock, reset south | held by the floorplan check | signoff_clean_eco |
| layers | signals on M1 to M7 | M2 to M7 used, none on M8 or M9 | signoff_clean_eco |
| static IR drop | at most 2% per rail | VSS 2.30% (16.1 mV), VDD 0.75% (5.2 mV) | signoff_clean_eco |
| slew | Liberty's 320 ps | none over; worst 288.5 ps (5 pins at up to 328.5 ps before the ECO stage) | signoff_clean_eco, signoff_clean |
| SLVT share | at most 28% | 7.86% of cells after routing | signoff_clean_eco |
| fanout | no register-driven net over 24 sinks after routing | none over 24; 1,234 cloned registers, listed in `runs/cloned_registers.txt` | signoff_clean_eco |
| residual latency | fixed, at most 128 cycles | 83 cycles at N = 14; 75 to 94 over N = 12 to 22 | bench, latency check |
| throughput | N x II at most 128 | 14 x 9 = 126, 125.0 M pairs/s | bench |
| size | 50,000 placed cells planned | 89,185 placed cells; the specification's planned size was corrected | signoff_clean_eco |
| power | | 75.6 mW on the workload at TT | signoff_clean_eco |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (with the arithmetic, schedule, floorplan and clocking), interface, design review, integration notes, and the model, testbench and control notes |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/gae_schedule_pkg.sv` is generated by `tools/gae_schedule.py` |
| `tb/` | self-checking top-level testbench |
| `sim/models/` | behavioural models of the kit's clock gate and SRAMs, for our own simulations only |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and our own Tcl stages from floorplan to GDS |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `scripts/` | our own checks that the sign-off command does not make |
| `runs/` | the run table, run records and layout pictures |

## Tools

The project needs the tools of this machine's image: Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`) with the ASAP7 platform, KLayout, Verilator 5, Icarus Verilog, Python 3.11 (standard library only) and the `signoff` command, which is the project's sign-off. Only a run of `signoff` that ends in SIGNOFF PASS is signed off.

## Commands

The test command, which CI runs, is

    make ci

It runs the model's unit tests, `signoff run signoff/gae.toml --only lock,design,bench,coverage,mutants`, the latency check at 12 and 22 multipliers, the flow from synthesis through global placement with its checks, and `signoff run --early` on the placed database. It takes about 21 minutes.

Other targets: `make bench` (our own Verilator runs of the testbench), `make cases` (regenerates the test cases), `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` (each restarts from the database of the stage before, and reruns when its inputs' content changes; the routing stages count the thread count `FLOW_THREADS` among their inputs, so later targets must be given the build's count, 8 by default), `make views` (GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in `build/views/`), `make own-checks` (our own checks on the final layout) and `make signoff` (everything from a clean build folder, then the sign-off command and our own checks). `make signoff` took 2 hours 50 minutes on 8 threads without the ECO stage, and the ECO stage adds about an hour when it has something to repair. Detailed routing peaks at about 34 GB.
