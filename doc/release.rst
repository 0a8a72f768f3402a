Release 1.0
===========

Release 1.0 of ``gae`` is the layout of run ``signoff_rc1``, built by ``make signoff FLOW_THREADS=8`` from a clean clone of commit 9002c19 with the RTL frozen at b2ee3cf, and signed off at commit ac65452. The two commits build the same layout, because ac65452 changes no file that the flow reads before the views.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
   * - ``signoff_rc1``, at 9002c19
     - ``signoff run signoff/gae.toml --record`` within ``make signoff``
     - SIGNOFF FAIL, on the stale pending row for the VSS IR drop alone
   * - ``signoff_rc1``, at ac65452
     - ``signoff run signoff/gae.toml --record``
     - SIGNOFF PASS, 28 checks passed
   * - ``signoff_rc2``, at ac65452
     - ``make signoff`` from a clean clone, with ``signoff run signoff/gae.toml --record``
     - SIGNOFF PASS, 28 checks passed, every figure equal to ``signoff_rc1``'s
   * - ``signoff_rc1``, at ac65452
     - ``signoff run signoff/gae.toml --release``
     - SIGNOFF PASS, 29 checks passed with the record compared (``runs/release.rst``)

Our own checks passed on the same layout: clock insertion and skew at every flip-flop and SRAM clock pin in both modes at SS and FF, the SLVT share, fanout with the cloned-register list, the floorplan, the scan shift through all nine chains and the four-state simulation. The fixed latency of 83 cycles was checked by the testbench on the RTL and on the final netlist, in the sign-off command's bench and gate-level runs of ``signoff_rc1``.

Views
-----

``make views`` builds the hand-off views into ``build/views/`` from the final database: ``gae.gds``, ``gae.lef``, ``gae_ss.lib`` and ``gae_ff.lib``, ``gae.v``, ``gae_ss.spef`` and ``gae_ff.spef``, and ``gae_func.sdc`` and ``gae_shift.sdc``. None of them is committed. The views of the release were written by the view sessions of ac65452 on the build folder of ``signoff_rc1`` and read back by ``make views-readback``'s script with no error. The integration notes give what integration needs from them.

Open
----

Nothing is on the pending list. These weaknesses stay with the release:

- hold buffers are 11.6% of the placed cells, two thirds of them on scan hops between clock-tree leaves;
- clock skew at SS is 79.5 ps against 80 ps, and port skew 41.4 ps against 44.45 ps, because the tree built on this placement has a few late leaves that the skew trim does not pull in;
- the timing models leave out the 5% derates, so their setup arcs are up to 16 ps optimistic against flat timing;
- the SRAMs have typical-only timing models and empty layouts, so their paths are estimates and the SoC stream-out must supply their cells;
- the macro was checked in R0 only.
