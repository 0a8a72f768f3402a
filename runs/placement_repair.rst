Setup repair in placement
=========================

The first run of the committed RTL with the control fix (commit b2ee3cf, ``MULTIPLIERS`` = 14) was taken through placement with setup repair at SS added after ``repair_design``. The sizing decision and the judgement of the RTL both rest on placed timing, so we wanted the figure after repair rather than the raw one.

The placement stage now legalizes after ``repair_design``, records the timing, runs ``repair_timing -setup`` with a 15 ps margin and legalizes again before the final improvement passes. The control paths behind ``pair_tvalid`` no longer appear. The worst placed paths before repair were multiplier final adds and the 64-bit sums, as in the first trial.

::

    tns max -11062.90
    wns max -103.46
    [INFO RSZ-0051] Resized 365 instances: 89 up, 0 up match, 0 down, 276 VT
    tns max -220.14
    wns max -20.20

Repair took about one minute and swapped 276 cells to SLVT. Legalization took back 20 ps of the 15 ps margin. The worst remaining path runs from a map record register under the macro row to an operand chain of the transform group on the west side (−20 ps), which the repair after the clock tree closed.

.. list-table::
   :header-rows: 1

   * - placed, at SS
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - cells
     - SLVT share
   * - before repair
     - −103.5
     - −11,063
     -
     - 77,384
     -
   * - after repair and legalization
     - −20.2
     - −220
     - 19.9
     - 77,384
     - 4.8%

Hold was not repaired here, and the FF corner was not loaded. The count excludes 5,258 taps. Utilization after placement is 53.8%.

We first tried the repair on the placed database of the 16-multiplier trial, with the old control paths excluded by a false path in a scratch script. There it took 76 s and left −12 ps after legalization with no margin, which set the 15 ps margin used here.
