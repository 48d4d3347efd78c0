=======================
Run 31: Release 1.4 Run
=======================

The release commit of release 1.4 is 9fb6186. Two clean clones of it,
each with an empty build folder and an empty home folder, ran ``make
change-r14-gds`` side by side (567 and 572 s), which builds release 1.2
from its synthesis on, makes release 1.3's change on its final database
and then release 1.4's on release 1.3's. Both gave the same final DEFs,
and release 1.2's and 1.3's are those that runs 20 and 24 signed off:

.. code-block:: text

   first and second clean build
   fc780dec100687ff3c46b0e6635f90f4dd475c63d14d73b6cde33d5f82ba7648  build/imd/final/imd_final.def
   7c8230eb497f82f0e47e2ab3efc04eb1d522c5151f28297a6e00d85cd6ad45ff  build/imd_r13/final/imd_final.def
   d124efe261b030f78aaee9017d95c47a69b20f472b4dfd2259fcff8a864490b1  build/imd_r14/final/imd_final.def

The working build of run 30 gave the same release 1.4 DEF. In the first
clone ``make signoff-r14 SIGNOFF_FLAGS=--release`` brought the change's
reports up to date and ran ``signoff/imd_r14.toml`` whole with the
release bars (44 minutes), then its own checks (15 minutes). In the
second clone ``make handoff-r14`` wrote release 1.4's views and mask
change list (15 minutes).

Sign-off
========

.. code-block:: text

   PASS  bench        17 of 17 items passed, 292 s
   PASS  coverage     6 of 6 items passed, 467 s
   PASS  frozen       16 of 16 items passed, 489 s
   PASS  lvs          7 of 7 items passed, 620 s
   PASS  electrical   13 of 13 items passed, 629 s
   PASS  slack        45 of 45 items passed, 633 s
   PASS  equiv        6 of 6 items passed, 1058 s
   PASS  rtl          7 of 7 items passed, 1312 s
   PASS  routing      6 of 6 items passed, 1558 s
   PASS  power        5 of 5 items passed, 2005 s
   PASS  drc          3 of 3 items passed, 2423 s
   PASS  ir           2 of 2 items passed, 2432 s
   PASS  gatesim      24 of 24 items passed, 2610 s
   PASS  mutants      2 of 2 items passed, 2614 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 37 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS imd-r14: 30 passed; not applicable: lock, antenna, rebuilt, levels

The lock check has nothing to compare in a clone that has no locked
copies beside it; in the working checkout it passed 2 of 2 items (run
30). The figures of the release run against release 1.3's (run 24):

=================================  ==============  ==============
Figure                             Release 1.3     Release 1.4
=================================  ==============  ==============
setup at SS with the grade         +32.4 ps        +32.4 ps
hold at FF, both modes             +10.9 ps        +10.9 ps
power on the workload at TT        98.15 mW        98.16 mW
logic power (target 44 mW)         43.37 mW        43.37 mW
IR drop                            0.90 %          0.90 %
DRC violations                     0               0
placed cells                       110,961         110,961
reference netlist cells            75,334          75,188
mutants killed                     29 of 30        29 of 30
coverage, lines                    100 %           100 %
=================================  ==============  ==============

The frozen check against release 1.3's final DEF passed 16 of 16 items,
with 0 cells removed, resized or moved, 21 nets rerouted and one cell
counted as added. The COMPONENTS sections of the two DEFs are byte for
byte equal. The one cell whose connections changed from none to one is
the tie-high ``spare_r5_c05_tiehi_0``, whose output was open in release
1.3 and now drives ``REVISION`` bit 0's gate, so the count is taken to
be that cell; the check's report names no cell.

Sign-off's DRC checks a draw of 79 of the die's 392 windows. The release
draw held 9 of the 29 windows that the change's nets cross (``make
drc-windows-r14``). The draws of 19 more seeds were read from their
clipped windows alone, and five seeds (12, 6, 9, 13 and 101) were chosen
because their windows cover the other 20. Their DRC runs on the release
clone's GDS passed, 3 of 3 items each, and together with the release
draw they hold every window of the change (``make drc-seeds-r14`` and
``make drc-windows-r14``, added after the release commit):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1056 s      (seed 12)
   PASS  drc          3 of 3 items passed, 1024 s      (seed 6)
   PASS  drc          3 of 3 items passed, 2018 s      (seed 9)
   PASS  drc          3 of 3 items passed, 2019 s      (seed 13)
   PASS  drc          3 of 3 items passed, 1948 s      (seed 101)
   drc windows: PASS, each of the 29 windows with wires of the change was in a draw

Own checks
==========

.. code-block:: text

   change guard: build/imd_r13/final/imd_final.def has release 1.3's SHA-256 7c8230eb...45ff
   supply compare: PASS, 2 nets (VDD VSS), 3478282 shapes on 17 layers ... equal ...
   clock layers: PASS, every trunk net of 3 clocks on M6 and M7 apart from pin access
   clock slew: PASS, every clock tree pin at or under 50 ps in 6 corner and mode sessions
   vt mix: PASS, SLVT 1.36% of 110961 instances (limit 25%)
   layout figures: PASS, utilization 50.09%, skew and insertion delay of 3 clocks at 3 corners
   scan shift: PASS, 8 of 8 chains shift 32 or more known bits, 8 of 8 outputs held low by scan_mode
   reset xcheck: PASS, control outputs known after minimum resets, empty bins read as zero
   gate duty: PASS, 32 gates within their bounds over 191575 core cycles of +test=workload
   formal-compare-r14: EQUIVALENT, 16809 compare points proved, 16342 register bits paired by name,
     1 without a partner (1 added as listed)
   spare check: PASS, 71 clusters, 35 spares used as listed (94 pins), 1456 free as planned, ...
   mask changes: PASS, 8 of 35 layers changed (M2 M3 M4 M5 V1 V2 V3 V4), all within M1,...,V4
   change paths: PASS, 8 of 8 pins timed with positive setup slack at slow, worst 74.6 ps
   change paths: PASS, 8 of 8 pins timed with positive hold slack at fast, worst 32.0 ps
   check-own-r14: 13 passed, 0 failed

Hand-off
========

.. code-block:: text

   handoff readback: PASS, 4332 figures at 3 corners within 5.0 ps, largest difference 3.8 ps,
     30 under bounds that the view cannot hold listed apart
   mask changes: PASS, 8 of 35 layers changed (M2 M3 M4 M5 V1 V2 V3 V4), all within M1,...,V4

CI
==

The CI script passed on clean clones of 276e690, whose code is that of
9fb6186, of 28f3ee9, which adds the DRC seed targets, and of 015e452,
which adds the core reset sweep to release 1.4's bench (run 30), with an
empty home folder: ``check: 20 passed, 0 failed`` each (14 minutes 14
seconds for the first).

Not run
=======

Releases 1.2 and 1.3 were not signed off again. Their files are those of
840f6a6 but for release 1.3's change guard, which ``make
check-released-files`` takes at ad4bbed, and both rebuilt to their
checksums. The four-lane derivative's layouts and whole runs were not
run.
