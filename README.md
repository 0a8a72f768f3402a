# Gormanite-GAE

Gormanite-GAE is a generalized-ICP correspondence engine for lidar odometry, built as one flat ASAP7 hard macro (`gae`) at 1.125 GHz. For each pair of a scan point and a map point, each with a 3x3 covariance, it transforms the scan point by the frame's pose, inverts the summed covariance, and returns the Mahalanobis distance on a residual stream at a fixed latency. It also sums the pair's share of the 6x6 normal equations and gradient over frames of up to 65,536 pairs, in 28 64-bit sums that are read over APB. A map store of 1,024 records in eight SRAM macros is split in halves, so one half loads while a frame reads the other. The 125 products of a pair run on a pool of 14 shared 18x18 multipliers under a static schedule, one pair every 9 cycles (125 M pairs/s), with a latency of 83 cycles.

![Placed layout](runs/placed.png)

The picture shows the placement (run place_n14): the eight SRAMs in a row along the north edge with their pin channels, and the standard cells in blue.

## Status

**Not signed off.** The design has been taken from RTL to GDS once, and one whole run of `signoff run signoff/gae.toml` on that layout ended in SIGNOFF FAIL, with 21 checks passed (DRC and LVS passed in a second pass on the GDS) and 8 failed. Every miss is listed in `signoff/pending` with its figure. The figures below come from that run, `flow_n14` (RTL of commit b2ee3cf, flow scripts as recorded in `runs/clock_tree.rst`, `runs/routing.rst` and `runs/signoff_first.rst`). The committed flow carries a fix for each failure. A second run with them (`flow_n14_r2`, `runs/second_run.rst`) reached global route with +26 ps of setup and +7 ps of hold slack and no overflow, and was stopped there, so the fixes are not yet confirmed after routing. The RTL is not frozen yet.

Closed in that run: the function checks (bench 12 of 12 runs, coverage 100% of lines and 97.6% of branches, mutants 30 of 30 and 18 of 20, gate-level simulation of the synthesized and the final netlist), equivalence and the RTL check, crossings, constraints and exceptions in both modes, placement, macros, the grid's connectivity, power, DRC and LVS, the clock figures that sign-off checks, the size and the throughput goals. Antenna rules do not exist in the kit, so that check is not applicable. Our own checks passed for the SLVT share (6.9%), fanout (no register-driven net over 24 sinks, 1,234 cloned registers listed) and the floorplan on the final layout.

Open:

- setup at SS in `func` misses by 44 ps and hold at FF by 5 ps, after routing;
- the static IR drop on VSS is 3.66% against 2%;
- 7 pins are over the 320 ps slew limit;
- the router leaves 2 M4 spacing markers where the 256x34 macros of a stack abut;
- the scan stitching left every `scan_in` port driven by its own port buffer in the written netlist (9 undriven hold-buffer inputs and 9 nets with two drivers);
- clock skew at SS is 87.8 ps against 80 ps (our own check at every flop and SRAM clock pin);
- our own scan shift and four-state simulations fail on that netlist at the same scan_in port fault (on a copy with the nine connections put right, all nine chains shift and no control output is unknown after reset);
- `make signoff` has not yet run from a clean checkout.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, setup | 889 ps, slack >= 0 | −44 ps after routing (−20 ps placed) | flow_n14, place_n14 |
| hold at FF | slack >= 0 | −4.9 ps | flow_n14 |
| APB clock | 10 ns, asynchronous | met, setup and hold | flow_n14 |
| uncertainty | 27 ps setup, 8 ps hold | in both SDC files, held by sign-off's sdc check | flow_n14 |
| insertion delay | at most 350 ps | 220 to 308 ps at SS, 146 to 218 ps at FF | flow_n14 |
| clock skew | at most 80 ps | 87.8 ps at SS, 72.3 ps at FF, at every flop and SRAM clock pin | flow_n14 |
| port budgets | 445, 355, 445 ps, APB 4.5 ns, from the mean arrival | in the SDC; port skew 45 ps | flow_n14 |
| modes | func and shift, full scan, clock gating | 12,855 scan flip-flops in 9 chains, both modes timed | flow_n14 |
| outline | 1.3:1, 53% at the start | 213.408 x 164.160 um core (1.300), 53.1% | flow_n14 |
| pin edges | pairs and residuals west, map north, APB, clock, reset south | held by the floorplan check | flow_n14 |
| layers | signals on M1 to M7 | M2 to M7 used, none on M8 or M9 | flow_n14 |
| static IR drop | at most 2% per rail | 3.66% on VSS (25.6 mV) | flow_n14 |
| SLVT share | at most 28% | 6.9% of cells after routing | flow_n14 |
| fanout | no register-driven net over 24 sinks after routing | none over 24 | flow_n14 |
| residual latency | fixed, at most 128 cycles | 83 cycles at N = 14; 75 to 94 over N = 12 to 22 | bench, latency check |
| throughput | N x II at most 128 | 14 x 9 = 126, 125.0 M pairs/s | bench |
| size | 50,000 placed cells planned | 85,800 placed cells; the specification's planned size was corrected | flow_n14 |
| power | | 75.1 mW on the workload at TT | flow_n14 |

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

It runs the model's unit tests, `signoff run signoff/gae.toml --only lock,design,bench,coverage,mutants`, the latency check at 12 and 22 multipliers, the flow from synthesis through global placement with its checks, and `signoff run --early` on the placed database. It takes about 30 minutes.

Other targets: `make bench` (our own Verilator runs of the testbench), `make cases` (regenerates the test cases), `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` (each restarts from the database of the stage before, and reruns when its inputs' content changes), `make views` (GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in `build/views/`) and `make signoff` (everything from a clean build folder, then the sign-off command and our own checks).
