===============================================
Run 08: Whole Sign-Off of the Mended Layout
===============================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
e992ae4 with an empty build folder and an empty home folder: synthesis,
every layout stage to GDS, the whole sign-off run in both modes at the
slow, typical and fast corners, and the project's own checks. The layout
is that of run 06 (the flow was unchanged from c86eb4b), now with the
locked limits that hold the frozen die area as a goal. Synthesis and
layout took about 6 minutes and the sign-off run 60 minutes on eight
cores beside other work.

The verdict was SIGNOFF FAIL with 27 checks passed and one failed. The
one failure was the record row itself, because nothing failed under it
any more:

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row imd:record: remove the row
   SIGNOFF FAIL imd (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Lock was not applicable because the clone stood outside the project's
usual folder, so the locked limits were not compared there (the working
copy's lock check passes). No ``[[fault]]`` was listed yet. The own
checks gave 6 passed, 0 failed.

The table compares the run with run 05, the last whole run.

==========================  =================  =================
Figure                      Run 05 (66b6ae2)   Run 08 (e992ae4)
==========================  =================  =================
Checks failed               3 and record       record only
Setup slack, func SS        +30.3 ps           +27.5 ps
Worst hold slack            -183 ps (shift)    +9.5 ps (func FF)
Hold slack, shift SS        -183 ps            +24.5 ps
Cell area (um2)             14,410             14,879
Wire length (um)            538,355            551,169
Router and DRC violations   0                  0
Power (mW, TT workload)     109.1              110.8
IR drop (TT workload)       1.02 %             1.06 %
Own checks                  5 of 6             6 of 6
==========================  =================  =================

Run 08 placed 107,238 cells with taps, and its clock slew at register
pins was 18.0 ps at the typical corner.

Every check that the run judged passed: crossings, electrical and
shift-mode slack, which failed in run 05, and DRC, LVS, grid, power, IR
drop, gate simulation, equivalence and the RTL match on the mended
layout. The record file beside this one was written by this run.

The run was not the closing one. The SRAM's corner factors were derived
from the kit's libraries after it, which changed the grade and so every
layout stage, and the flow gained an ECO stage. Run 09 is the whole run
on that layout.
