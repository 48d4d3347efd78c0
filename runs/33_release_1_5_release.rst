====================================================
Run 33: Release 1.5 Run
====================================================

The release commit of release 1.5 is cf4b02d. Two clean clones of it,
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

In the first clone ``make signoff-r15 SIGNOFF_FLAGS=--release`` had
passed these checks when this record was written, with lock, rebuilt
and antenna not applicable; the rest of the run and the own checks of
release 1.5 had not ended:

.. code-block:: text

   PASS  bench        17 of 17
   PASS  coverage     6 of 6
   PASS  frozen       16 of 16
   PASS  lvs          7 of 7
   PASS  electrical   13 of 13
   PASS  slack        45 of 45
   PASS  equiv        6 of 6

Not judged at the release commit: mutants, gate-level simulation, the
whole run's DRC draw, power, IR drop, the record, the planted faults and
the own checks (register comparison with release 1.2, spare check, mask
list, layout checks). The run's verdict is therefore open, and release
1.5 is not signed off. The CI script passed on a clean clone of cf4b02d
with an empty home folder (make check, 20 of 20 steps).
