Second run with the first sign-off run's fixes
==============================================

This run took the flow of commit b9276cc, which carries a fix for each failure of the first sign-off run, from synthesis towards GDS in a build folder of its own. It was stopped at global route, after the repair and after the database was written, because its global-route script was edited while OpenROAD was still reading it (``invalid command name "rt_design_area"``). Detailed routing, extraction and the sign-off run were not reached in this run.

.. list-table::
   :header-rows: 1

   * - stage
     - first run WNS / hold (ps)
     - second run WNS / hold (ps)
   * - placement, after repair
     - −20.2 / +19.9
     - −4.5 / +19.7
   * - clock tree, after repair
     - +11.4 / +8.3
     - +16.0 / +5.9
   * - global route, after repair
     - −3.0 / −5.2
     - +26.1 / +7.1
   * - after routing and extraction
     - −44.1 / −4.9
     - not reached

The first run lost 41 ps of setup between global route and extraction. The second run enters detailed routing with 26 ps of setup slack, so it may still miss by about 15 ps if it loses as much, and the 45 ps margin was not fully reached. Global routing had no overflow. Whether the other fixes (the gap between the 256x34 macros, the M5 strap pitch for the VSS drop, the scan_in port net and the slew margins) work is not known until the run is repeated to the end.
