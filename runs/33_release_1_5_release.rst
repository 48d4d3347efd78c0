====================================================
Run 33: Release 1.5 Run
====================================================

The release commit of release 1.5 is cf4b02d, and release 1.5 is signed
off at aa8afdf, which adds two of its figures to the run record and
changes no other file (section Release run). Two clean clones of cf4b02d,
with empty build and home folders, ran ``make change-r15-layout`` and
``make change-r15-gds`` side by side. Both built release 1.2 and the
changes of releases 1.3, 1.4 and 1.5, and gave the same final DEFs,
equal to the working build's of run 32:

.. code-block:: text

   fc780dec100687ff...  build/imd/final/imd_final.def      (release 1.2)
   7c8230eb497f82f0...  build/imd_r13/final/imd_final.def  (release 1.3)
   d124efe261b030f7...  build/imd_r14/final/imd_final.def  (release 1.4)
   1542bfe3495886458829f8ec3320c0955b6438f24b882eccc346e44dbcf1994b  build/imd_r15/final/imd_final.def

The GDS files differ byte for byte between builds, but a flat comparison
of the first clone's release 1.5 GDS with the working build's, on which
run 32's DRC seed draws ran, found no layer changed:

.. code-block:: text

   mask changes: PASS, 0 of 35 layers changed, all within M1,M2,M3,M4,M5,V1,V2,V3,V4

In the second clone ``make handoff-r15`` wrote release 1.5's views and
mask change list:

.. code-block:: text

   handoff readback: PASS, 4332 figures at 3 corners within 5.0 ps, largest difference 3.8 ps
   mask changes: PASS, 8 of 35 layers changed (M2 M3 M4 M5 V1 V2 V3 V4), all within M1,...,V4

The run in the first clone of ``make signoff-r15
SIGNOFF_FLAGS=--release`` did not end and gave no verdict.

First release run
=================

A third clean clone of cf4b02d ran ``make signoff-r15
SIGNOFF_FLAGS=--release`` whole. It rebuilt the same four final DEFs,
passed 29 checks and its own checks (13 of 13), and failed the record:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail listed: 2 figures are not in runs/signoff.csv (--record writes them): timed_endpoints, wire_length_um
   SIGNOFF FAIL imd-r15 (not signed off): 29 passed; failed: record; not applicable: lock, antenna, rebuilt, levels

Release 1.5's rows of ``runs/signoff.csv`` came from run 32's run with
``--record``, which left out the routing and constraint checks that
report these two figures. In the same clone, ``signoff run
signoff/imd_r15.toml --only routing,constrained --record`` (both passed,
6 of 6 and 19 of 19 items) wrote them, and commit aa8afdf adds the two
rows, with no other file changed:

.. code-block:: text

   figures: wire_length_um=5.6903e+05 timed_endpoints=66353

Release run
===========

A clean clone of aa8afdf, with empty build and home folders, ran ``make
signoff-r15 SIGNOFF_FLAGS=--release``. It rebuilt release 1.5's final
DEF with the checksum above, ran ``signoff/imd_r15.toml`` whole with the
release bars (40 minutes), then release 1.5's own checks:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 214 s
   PASS  frozen       16 of 16 items passed, 345 s
   PASS  coverage     6 of 6 items passed, 345 s
   PASS  lvs          7 of 7 items passed, 490 s
   PASS  electrical   13 of 13 items passed, 506 s
   PASS  slack        45 of 45 items passed, 512 s
   PASS  equiv        6 of 6 items passed, 967 s
   PASS  rtl          7 of 7 items passed, 1133 s
   PASS  routing      6 of 6 items passed, 1523 s
   PASS  power        5 of 5 items passed, 1564 s
   PASS  ir           2 of 2 items passed, 1884 s
   PASS  drc          3 of 3 items passed, 2104 s
   PASS  mutants      2 of 2 items passed, 2188 s
   PASS  gatesim      24 of 24 items passed, 2372 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 27 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS imd-r15: 30 passed; not applicable: lock, antenna, rebuilt, levels

The list shows 17 of the 30 passed checks; size, structure, design,
placement, grid, macros, crossings, parasitics, corners, exceptions,
clocks, constrained and sdc passed too. The lock check has nothing to
compare in a clone that has no locked copies beside it; in the working
checkout ``signoff run signoff/imd_r15.toml --only lock`` passed 2 of 2
items. The figures of the release run against release 1.4's (run 31):

=================================  ==============  ==============
Figure                             Release 1.4     Release 1.5
=================================  ==============  ==============
setup at SS with the grade         +32.4 ps        +32.4 ps
hold at FF, both modes             +10.9 ps        +10.9 ps
power on the workload at TT        98.16 mW        98.16 mW
logic power (target 44 mW)         43.37 mW        43.37 mW
IR drop                            0.90 %          0.90 %
DRC violations                     0               0
placed cells                       110,961         110,961
reference netlist cells            75,188          75,485
routed wire length                 568,726 um      569,025 um
mutants killed                     29 of 30        29 of 30
coverage, lines                    100 %           100 %
=================================  ==============  ==============

The frozen check against release 1.4's final DEF passed 16 of 16 items,
with 0 cells added, resized or moved, 41 nets rerouted and one cell
counted as removed. The COMPONENTS sections of the two DEFs are byte for
byte equal. The one cell whose connections changed from one to none is
the tie-high ``spare_r5_c05_tiehi_0``, which drove ``REVISION`` bit 0's
gate in release 1.4 and whose output release 1.5 leaves open, so the
count is taken to be that cell; the check's report names no cell.

The RTL match rests on random cycles for 1,131 of 49,216 compare points
(the detectors' squarers), as in earlier releases; the two surviving
mutants of the run's draw (21, ``scan_mode`` stuck at 0 at a scan-out
gate, and 101, the reset value of ``read_product[1]`` stuck at 0) are
of the two kinds that run 11 lists. Sign-off's DRC ran on the run's draw of
79 of 392 windows; the six seed draws of run 32, on a GDS whose layers
equal this build's, hold every window that the change crosses.

Own checks
==========

.. code-block:: text

   change guard: build/imd_r14/final/imd_final.def has release 1.4's SHA-256 d124efe2...90b1
   supply compare: PASS, 2 nets (VDD VSS), 3478282 shapes on 17 layers ... equal ...
   clock layers: PASS, every trunk net of 3 clocks on M6 and M7 apart from pin access
   clock slew: PASS, every clock tree pin at or under 50 ps in 6 corner and mode sessions
   vt mix: PASS, SLVT 1.36% of 110961 instances (limit 25%)
   layout figures: PASS, utilization 50.09%, skew and insertion delay of 3 clocks at 3 corners
   scan shift: PASS, 8 of 8 chains shift 32 or more known bits, 8 of 8 outputs held low by scan_mode
   reset xcheck: PASS, control outputs known after minimum resets, empty bins read as zero
   gate duty: PASS, 32 gates within their bounds over 191575 core cycles of +test=workload
   formal-compare-r15: EQUIVALENT, 16809 compare points proved, 16342 register bits paired by name,
     1 without a partner (1 added as listed)
   spare check: PASS, 71 clusters, 51 spares used as listed (134 pins), 1440 free as planned, ...
   mask changes: PASS, 8 of 35 layers changed (M2 M3 M4 M5 V1 V2 V3 V4), all within M1,...,V4
   change paths: PASS, 16 of 16 pins timed with positive setup slack at slow, worst 90.4 ps
   change paths: PASS, 16 of 16 pins timed with positive hold slack at fast, worst 21.3 ps
   check-own-r15: 13 passed, 0 failed

The register comparison proves release 1.5's RTL against release 1.2's
with every lane's next enable held high, so it says nothing of the drop
itself. The drop is tested by the bench's case of frame starts in t and
t+4, and sign-off's RTL match compares the layout's netlist with the
patched RTL.

CI
==

The CI script passed on clean clones of cf4b02d and of 1b9cdd7, which
adds this run's figures to the README, with an empty home folder:
``check: 20 passed, 0 failed`` each (737 s for the second).

Not run
=======

Releases 1.2 to 1.4 were not signed off again; they rebuilt to their
checksums. The four-lane derivative's lane and top were not laid out
again with release 1.5's detector, and no whole run of either level ran.

Figures in the README
=====================

Release 1.5's row of the README's release table and its status and
targets come from this release run, at aa8afdf.
