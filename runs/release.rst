Release runs
============

Release 1.2
-----------

Release 1.2 is the ECO layout of run ``signoff_rc6``, ``make signoff`` from a clean clone of commit 3a46358, and the same layout as that of ``eco_rc2``. Its testbench is that of commit 23013a6, whose sign-off on the same build is ``signoff_rc6b`` (``runs/signoff_rc6.rst``). The release run there was ``signoff run signoff/gae_eco.toml --release`` after the sign-off run that wrote the ``gae_eco`` rows of ``runs/signoff.csv``. It shared the machine with the release run of ``signoff_rc6`` and took 30 minutes:

::

    PASS  frozen       6 of 6 items passed, 295 s
    PASS  routing      6 of 6 items passed, 1636 s
    PASS  drc          3 of 3 items passed, 1663 s
    PASS  mutants      2 of 2 items passed, 1733 s
    PASS  gatesim      24 of 24 items passed, 1773 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS gae_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release run of ``signoff_rc6`` itself was ``make signoff-release`` (``signoff run signoff/gae_eco.toml --release --out build/signoff/release``) at 3a46358, after its sign-off run. It shared the machine with the release run of ``signoff_rc6b`` and took 33 minutes:

::

    PASS  routing      6 of 6 items passed, 1481 s
    PASS  drc          3 of 3 items passed, 1636 s
    PASS  mutants      2 of 2 items passed, 1710 s
    PASS  gatesim      24 of 24 items passed, 1984 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS gae_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO layout of ``eco_rc2``, ``make signoff-eco`` at commit d345a34 on the build folder of ``signoff_rc4``, had passed its release run before, in 21 minutes:

::

    PASS  frozen       6 of 6 items passed, 339 s
    PASS  routing      6 of 6 items passed, 1046 s
    PASS  drc          3 of 3 items passed, 1053 s
    PASS  mutants      2 of 2 items passed, 1061 s
    PASS  gatesim      24 of 24 items passed, 1240 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS gae_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.1
-----------

Release 1.1 is the build of run ``signoff_rc4``, ``make signoff`` from a clean clone of commit 383d717. Its release run was ``signoff run signoff/gae.toml -D build=build/gae --release --out build/signoff/release`` after the sign-off run that wrote ``runs/signoff.csv``, and it took 20 minutes:

::

    PASS  routing      6 of 6 items passed, 749 s
    PASS  ir           2 of 2 items passed, 750 s
    PASS  drc          3 of 3 items passed, 759 s
    PASS  mutants      2 of 2 items passed, 764 s
    PASS  gatesim      24 of 24 items passed, 1166 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS gae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The same layout, built by run ``signoff_rc3``, had passed its release run before. That run was ``signoff run signoff/gae.toml -D build=build/gae --release --out build/signoff/release`` on the build folder of run ``signoff_rc3`` at commit 383d717, after the sign-off run that wrote ``runs/signoff.csv``. It took 15 minutes.

::

    PASS  drc          3 of 3 items passed, 768 s
    PASS  ir           2 of 2 items passed, 769 s
    PASS  routing      6 of 6 items passed, 783 s
    PASS  mutants      2 of 2 items passed, 808 s
    PASS  gatesim      24 of 24 items passed, 900 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS gae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0
-----------

The release run was ``signoff run signoff/gae.toml -D build=build/gae --release`` on the build folder of run ``signoff_rc1`` at commit ac65452, after the sign-off run that wrote ``runs/signoff.csv``. The release bars allow nothing open, and the record check compares the run's main figures with that file.

::

    PASS  ir           2 of 2 items passed, 884 s
    PASS  slack        36 of 36 items passed, 333 s
    PASS  clocks       16 of 16 items passed, 899 s
    PASS  drc          3 of 3 items passed, 812 s
    PASS  lvs          7 of 7 items passed, 286 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS gae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report marks the run as a release run (``"release": true``) with no check left out. Frozen, rebuilt, levels and faults have nothing to judge in this configuration, and the kit has no antenna rules. The run took 17 minutes.
