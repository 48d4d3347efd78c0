=======================================================
Run 23: Release Sign-Off of Release 1.3's Configuration
=======================================================

Two clean clones of 4ce0a52, each with an empty build folder and an
empty home folder, ran ``make change-gds``, which rebuilt release 1.2 from
its synthesis on and made the change on it. Both gave the same final
DEFs, and release 1.2's is the one that run 20 signed off:

.. code-block:: text

   fc780dec100687ff3c46b0e6635f90f4dd475c63d14d73b6cde33d5f82ba7648  build/imd/final/imd_final.def
   7c8230eb497f82f0e47e2ab3efc04eb1d522c5151f28297a6e00d85cd6ad45ff  build/imd_r13/final/imd_final.def

The change's DEF is also that of the working tree of runs 21 and 22. In
the first clone ``make signoff-r13 SIGNOFF_FLAGS=--release`` then ran
release 1.3's configuration whole with the release bars (68 minutes),
and ``make handoff-r13`` beside it:

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 665 s
   PASS  equiv        6 of 6 items passed, 1484 s
   PASS  drc          3 of 3 items passed, 3632 s
   PASS  faults       6 of 6 items passed, 152 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS imd-r13: 31 passed; not applicable: antenna, rebuilt, levels

The figures are those of run 22, whose record the run held them to:
setup +32.4 ps at SS with the grade, hold +10.9 ps at FF, power 98.15 mW
and logic power 43.37 mW on the workload at TT, IR drop 0.90 %, DRC 0
with 50,026 stock markers in the run's draw, and LVS clean over 115,212
nets. The frozen figures are 0 cells added, removed, resized and moved
and 53 nets rerouted. The six planted faults of the change's own checks
each failed their check:

.. code-block:: text

   change_base_changed          printed "not release 1.2's"
   supply_via_moved             printed 'supply compare: FAIL'
   register_compare_freq_bit24  printed 'NOT PROVED'
   lockstep_flag_bit23          printed 'LOCKSTEP MISMATCH'
   spare_used_rewired           printed 'is on spare_r5_c04_low'
   spare_listed_open            printed 'is on no net'

The hand-off views of the change read back within 3.8 ps (4,332
figures). Two make faults showed in this clone and were mended after the
run's commit. ``make handoff-r13`` failed first, because its copy of the
patched sources was written while the sign-off target wrote the same
folder (commit 93e228b gives each call a folder of its own), and it ran
again with the sign-off under way. Its mask change list then failed on
release 1.2's GDS, which ``make change-gds`` does not build; ``make gds``
built it in the clone, and the list passed with the changes of run 22
(commit 81f3e2b has both targets build it).

.. code-block:: text

   handoff readback: PASS, 4332 figures at 3 corners within 5.0 ps, largest difference 3.8 ps
   mask changes: PASS, 8 of 35 layers changed (M2 M3 M4 M5 V1 V2 V3 V4), all within M1,...,V4

The own checks of the change then passed 13 of 13 in the same clone, in
21 minutes:

.. code-block:: text

   clock slew: PASS, every clock tree pin at or under 50 ps in 6 corner and mode sessions
   scan shift: PASS, 8 of 8 chains shift 32 or more known bits, 8 of 8 outputs held low by scan_mode
   lockstep-r13: PASS, 15 runs in 16 s, ... 1815 lane toggles ...
   formal-compare-r13: EQUIVALENT, 16809 compare points proved, ... 1 added as listed
   spare check: PASS, 71 clusters, 27 spares used as listed (75 pins), 1464 free as planned
   check-own-r13: 13 passed, 0 failed

``make check`` ran last in the same clone and passed (``check: 11
passed, 0 failed``), the patched bench with its mutants and coverage
among its steps. The sign-off DRC of the windows that the change crosses
is that of run 22, whose four seed draws ran on the same final DEF.

Not done in this run: release 1.2's configuration was not run whole at
this commit, so the release run that the change asks for, with both
configurations, is not complete. Its database is byte for byte the one of
run 20.
