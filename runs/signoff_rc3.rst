Release 1.1 candidate: scan by tree leaf, a tighter tree and derated views
=========================================================================

Run ``signoff_rc3`` was ``make signoff FLOW_THREADS=8`` in a clean clone of commit bb4973f (RTL b2ee3cf), with an empty build folder. Against release 1.0 it stitches the scan chains again by clock-tree leaf after the tree is built, clusters the gate copies within 20 um, moves the register tree's inner buffers towards their loads, clocks the SRAMs and the input-port capture registers one tree level earlier, and builds the SDC's derates into the Liberty models. ``runs/clock_tree_11.rst`` gives the tree-stage trials behind these changes. The flow took 1 hour 38 minutes to the final database, because the ECO stage found nothing to repair and routed nothing again.

Two faults of our own flow showed in its sign-off, and both were fixed on the same build folder:

::

    FAIL  lvs          6 of 7 items passed, 264 s
            fail gds/wires: 6 wires, vias or pins of the database are missing from the GDS: on M2 at 152.754 15.237 um, ...
    FAIL  drc          2 of 9 items passed, 761 s
            fail rule/V1.M2.EN.2: 21111 of 'enclosure of V1 by M2 on one side : 5nm' ...
    FAIL  routing      5 of 21 items passed, 1001 s
            fail rules/Min_Area/M2: 21704 in .../routing/violations.txt ...
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    SIGNOFF FAIL gae (not signed off): 25 passed; failed: routing, drc, lvs

- The ECO stage extracts the routed layout to judge it, and with nothing to repair it wrote its own database, from which extraction had dropped every patch of the detailed router. Release 1.0 had taken the repair path, which routes again after extraction. From commit 383d717 the stage copies the routed database as a file. The final DEF then holds 152,422 patches.
- Six wire ends on M2 were drawn 6 units short in the GDS. The router had ended each with a point 3 units past the one before and no extension (``( 152760 * ) ( 152757 * 0 ) ;`` on net ``_011296_``), which OpenROAD draws segment by segment and KLayout as one path with the last extension. From commit f9676f2 the DEF is streamed through a copy without such points (``flow/stream_def.py``). ``signoff run --only lvs`` passed on the GDS streamed that way. On the patched layout the DEF holds no such point, and the copy drops none.

At commit 383d717 ``make views`` ran the ECO stage again (``nothing to repair: the routed database is copied unchanged``), the final stage, the GDS and the views on the build folder of the run, and then ``signoff run signoff/gae.toml --record`` and our own checks:

::

    PASS  lvs          7 of 7 items passed, 282 s
    PASS  drc          3 of 3 items passed, 793 s
    PASS  routing      6 of 6 items passed, 824 s
    PASS  ir           2 of 2 items passed, 888 s
    PASS  gatesim      24 of 24 items passed, 954 s
    SIGNOFF PASS gae: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote ``runs/signoff.csv``. Our own checks then passed: clock insertion and skew in both modes at SS and FF, the SLVT share (8.87%), fanout, the floorplan, the scan shift through all nine chains and the four-state simulation. The timing of the final database is the same as before the fix (setup +31.66 ps at SS, hold +9.04 ps at FF, from the final stage's log), since extraction does not see the patches.

Stages
------

The table is generated from the run's logs by ``scripts/stage_table.py`` (``runs/signoff_rc3_stages.rst``). Its footnote on the ECO stage speaks of a reroute, which this run did not do.

.. include:: signoff_rc3_stages.rst

Before and after
----------------

The 1.0 column is run ``signoff_rc2``, whose figures equal those of ``signoff_rc1``.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (``signoff_rc2``)
     - 1.1 candidate (``signoff_rc3``)
     - target
   * - hold buffers in the final layout
     - 10,423
     - 3,516
     - at most 5,500
   * - on scan QN to SI hops
     - 6,762
     - 1,027
     - at most 1,700
   * - on SRAM write data and address
     - 1,204
     - 694
     -
   * - on input ports
     - 1,153
     - 958
     -
   * - other
     - 1,304
     - 837
     -
   * - clock skew at SS and FF (own check, every flop and SRAM clock pin, both modes)
     - 79.5 and 65.4 ps
     - 63.5 and 44.3 ps
     - at most 70 ps at SS
   * - clock arrival at SS
     - 225.9 to 305.5 ps
     - 220.0 to 283.5 ps
     -
   * - clock arrival at FF
     - 149.3 to 214.6 ps
     - 143.2 to 187.6 ps
     -
   * - port skew at SS (sign-off)
     - 41.4 ps
     - 32.6 ps
     - at most 35 ps
   * - placed cells
     - 89,919
     - 83,011
     - fewer
   * - power on the workload at TT
     - 75.6 mW
     - 75.4 mW
     - lower
   * - setup at SS, hold at FF (func)
     - +37.9 ps, +9.9 ps
     - +31.7 ps, +9.0 ps
     - at least 0
   * - wire length
     - 670,377 um
     - 658,960 um
     -

Hold buffers
------------

``scripts/hold_buffers.tcl`` on the final layout, at FF with the final SPEF:

.. list-table::
   :header-rows: 1

   * - class
     - buffers
     - chains
     - endpoints
     - added delay, median and 90th percentile (ps)
     - present hold slack, median (ps)
   * - scan QN to SI
     - 1,027
     - 837
     - 837
     - 12.8, 23.3
     - 24.1
   * - SRAM write data and address
     - 694
     - 356
     - 696
     - 27.9, 41.8
     - 33.6
   * - ports
     - 958
     - 526
     - 412
     - 20.1, 38.0
     - 25.0
   * - other
     - 837
     - 748
     - 881
     - 12.9, 21.7
     - 22.4

1,969 of them came in the tree stage and 1,383 and 164 in the two repair rounds at global route. Of the 12,846 scan hops, 1,377 now cross between leaves (9,579 in 1.0), and 657 of those carry buffers, against 283 of the 11,469 hops within one leaf. On the 283 buffered hops within one leaf the clock penalty is 0.2 ps, so their buffers come from the repair margins (10 ps at the tree stage, 15 ps at global route) on short hops. The median skew of the SRAM write pairs at FF is now -11.2 ps, the SRAM clock coming first, against +9.3 ps on the 1.0 tree at global route, and the SRAMs' 50 ps hold still needs a median of 27.9 ps of buffers. OpenSTA gave no pin arrival on 26 buffers of one ``pair_tdata`` port path, and the script timed those by their cell arcs.

Clock tree
----------

::

    clk 12792 220.0 283.5 63.5 u_pair_input.pair_record[73]$_DFF_P_/CLK u_map_store.map_record[31]$_DFF_P_/CLK
    clock tree check (func, ss): insertion and skew within 350.0 and 80.0 ps
    clk 12792 143.2 187.6 44.3 u_pair_input.pair_record[73]$_DFF_P_/CLK u_map_store.map_record[31]$_DFF_P_/CLK
    clock tree check (func, ff): insertion and skew within 350.0 and 80.0 ps

The tree stage gave 234.1 to 296.2 ps before the trim (median 267.7 ps), against 229.7 to 310.9 ps in 1.0. The earliest pin is now a pair capture register moved one level up, and the latest a map-store register in the gap between the SRAM stacks at x = 115 um, y = 156 um, which both trees serve from 40 to 50 um away (``runs/clock_tree_11.rst``). The sign-off command's own clock skew figure is 58.3 ps.

What failed or went unchecked
-----------------------------

- The run's own sign-off at bb4973f failed on routing, drc and lvs, as above. The first passing verdict on this layout came from the run at 383d717 on the same build folder, with the ECO and final stages run again, and ``signoff_rc4`` then repeated the whole run from a clean clone of 383d717.
- The read-back of the views (``scripts/views_readback.sh``) ended with one error: the clock-to-output arc of ``pair_tready`` in ``gae_ss.lib`` is 2.0 ps short of flat timing on the rising edge, against the read-back's limit of 2 ps. Every other compared arc is within 1 ps for clock-to-output and 0.1 ps for checks (integration notes, Views). The models were not changed.
- Our change 93987b8 gives the ECO stage's copied database the present time, because its date came out older than the stage's input list. In ``signoff_rc4`` the own-checks step did not run the ECO stage again despite those dates, so the case that the change guards did not show.

Run signoff_rc4
---------------

Run ``signoff_rc4`` was ``make signoff FLOW_THREADS=8`` from a clean clone of commit 383d717, so that one commit carries the whole run and its verdict. It took 2 hours 37 minutes, sharing the machine with ``signoff_rc3``'s sign-off for its first hour. The ECO stage found nothing to repair and copied the routed database, and the run ended in ``SIGNOFF PASS gae: 28 passed``. Its final DEF and netlist are byte for byte those of ``signoff_rc3``'s build folder at 383d717. Every figure of its report equals that of ``signoff_rc3`` except the RTL simulation time, and it wrote the same ``runs/signoff.csv``. Our own checks gave the same clock figures (220.0 to 283.5 ps at SS, 63.5 ps of skew), and all passed but the scan shift simulation, which timed out while the release run below shared the machine:

::

    scan shift: FAIL, the simulation timed out, see build/dft/scan_shift/shift.log
    own checks failed: scan_shift
    make: *** [Makefile:37: signoff] Error 1

Run again alone with ``make scan-shift`` on the same netlist, it passed in 5 minutes 11 seconds:

::

    chain 8: pass, length 71, inversion 1, 256 pattern bits
    scan shift: pass, 9 chains of /work/clean5/build/gae/6_final.v match /work/clean5/build/gae/reports/scan_chains.txt

``signoff run signoff/gae.toml --release`` on the run's build ended in ``SIGNOFF PASS gae: 29 passed`` (``runs/release.rst``).
- Power fell by 0.2 mW only. Most of the removed buffers sat on scan hops, which do not toggle in the workload, so little more was expected. The power of the clock tree itself was not compared.
