make signoff from a clean checkout
==================================

Run ``signoff_clean`` was ``make signoff FLOW_THREADS=8`` in a fresh clone of commit 3e734c3 (RTL b2ee3cf), with an empty build folder. It ran from synthesis to GDS and the views, then ``signoff run signoff/gae.toml`` (both modes, SS, TT and FF, every check) and our own checks, in 2 hours 50 minutes. The flow of that commit has no ECO stage yet.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - placement, after repair at SS
     - −4.5
     - +19.7
     - 77,296 cells before taps
   * - clock tree, before repair
     - −155.1
     - −62.6
     - insertion 229.4 to 295.0 ps before the trim, one group trimmed
   * - clock tree, after repair
     - +28.7
     - +4.4
     - 5,817 hold buffers
   * - global route, before repair
     - −4.2
     - −4.1
     - 0 overflow
   * - global route, after repair
     - +26.2
     - +4.4
     - 2,555 hold buffers, 67 buffers for slew, 57% utilization
   * - detailed route
     - 
     - 
     - 0 violations after the fourth pass
   * - final, extracted
     - −0.5
     - +3.8
     - 5 slew pins over 320 ps at SS

The tree now meets its limits with room. Our own clock check on the routed, extracted layout:

::

    clk 12792 231.5 282.3 50.8 u_datapath.u_s.q[62]$_DFF_P_/CLK u_datapath.g_multiplier[3].u_multiplier.product[12]$_DFF_P_/CLK
    clock tree check (func, ss): insertion and skew within 350.0 and 80.0 ps
    clk 12792 148.3 190.1 41.8 u_datapath.u_s.q[62]$_DFF_P_/CLK u_datapath.g_multiplier[3].u_multiplier.product[12]$_DFF_P_/CLK
    clock tree check (func, ff): insertion and skew within 350.0 and 80.0 ps

Sign-off
--------

The run ended in SIGNOFF FAIL with 23 checks passed, among them bench, coverage, mutants, gatesim on both netlists, equivalence, crossings, clocks, DRC and LVS. The failures:

::

    FAIL  slack        35 of 38 items passed, 226 s
            fail setup/func/SS: -0.000536 ns (at least 0), u_datapath.g_operand[37].u_chain.q[2]$_DFF_P_/QN to u_datapath.g_lane[2].u_lane.mantissa[17]$_DFF_P_/D; 1 of 27435 endpoints miss
    OPEN  electrical   11 of 13 items passed, 216 s
            fail slew/func/SS: 5 pins over; worst u_datapath.g_operand[17].u_chain.g_registers.u_gate.u_icg/ENA 0.3285 ns (at most 0.32)
    OPEN  ir           1 of 2 items passed, 912 s
            fail drop/VSS: 2.3016 % (at most 2), 16.1 mV at place9878 (79.461, 79.92)
    OPEN  record       0 of 1 items passed, 0 s

The other failing items were pending rows that no longer fail (hold at FF, the structure faults of the scan_in ports, the M4 spacing markers), so the first sign-off run's fixes for them hold. Hold at FF passed with +1.5 ps, VDD dropped by 0.75%, and power on the workload at TT was 75.6 mW.

The own checks all passed: clock tree in both modes at SS and FF, SLVT share 7.86% of 89,183 cells, no register-driven net over 24 sinks (1,234 cloned registers listed), the floorplan on the final layout, the scan shift through all nine chains, and the four-state simulation.

Causes and fixes
----------------

- Setup: one path missed by 0.5 ps after extraction. The ECO stage (``flow/eco.tcl``) repairs it on the routed layout.
- Slew: the five pins are the enable inputs of clock-gate copies of three value chains. The copies share their gate's enable net, which the router made longer than the global-route estimate. The ECO stage repairs slew with a 10% margin on the extracted layout.
- IR drop: the worst 71 points lie on one VSS rail, at y = 79.92 um, between x = 56 and 100 um and between 120 and 156 um, with the drop rising smoothly to the middle of each span, which is the shape of a rail fed only at its ends. That rail is the top of the last row under the macro row. The core's M5 straps stopped at the SRAM grid's 2.16 um halo, which is also where the rows stop, one VSS rail short, so that rail had no M2-M5 via stack across the two 256x128 macro pairs (41 via stacks on it against 69 on the rails below). The SRAM grid halo is now 1.62 um above and below, and the floorplan then has 69 via stacks on that rail. This needs a new run from the floorplan, which was not made here.
- Record: no ``runs/signoff.csv`` existed. It is written with ``--record`` on the layout that the ECO stage gives.
