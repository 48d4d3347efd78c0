=================================================
Run 10: Whole Release Sign-Off With the Record
=================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
b2b4736, which holds the record of figures renewed on the release layout,
in an empty build folder with an empty home folder. ``make check`` and
``make handoff`` were not run again: they ran in run 09 at e9c0a60, and
the commits between change only the record and documents. Synthesis gave
the same netlist as run 09 and the layout the same final DEF (equal
SHA-256 checksums), so the views of run 09 belong to this layout too.
Synthesis and layout took 8 minutes and the sign-off run 58 minutes on eight
cores, beside other work.

The verdict:

.. code-block:: text

   PASS  faults       9 of 9 items passed, 654 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS imd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Setup slack at the slow corner was +21.6 ps, hold slack at the fast
corner +8.6 ps, static IR drop 0.95 % at the typical corner with the
workload, and 105,925 cells were placed, as in run 09. Frozen,
antenna, rebuilt and levels had nothing to judge: nothing is frozen, the
kit has no antenna rules, no committed view is compared, and no macro is
a hardened block.

The project's own checks then ran on the same layout and gave 6 passed, 0
failed (``check-own: failed: none``), as in run 09. ``make signoff``
exited 0 after 70 minutes.

Against run 09 the figures are equal, because the layout is the same.

Read-back of the views
======================

The read-back of the release views failed on six hold figures of
``ring_pwrite`` and ``ring_pwdata[30]`` (views tighter than flat timing
by 10.0, 7.2 and 5.5 ps at the slow, typical and fast corners). Both
inputs reach an AO32x1 whose A2 and A3 pins share one net. The router's
timer, which writes the views, timed the two pins as switching together,
and the sign-off timer and the read-back's flat session take each arc
alone. At the slow corner, from the same parasitics:

==========================================  ============  ============
Figure                                      Arc by arc    Together
==========================================  ============  ============
``ring_pwrite`` gate, A2 to Y, falling      25.37 ps      15.54 ps
``ring_pwdata[30]`` gate, A2 to Y, falling  26.53 ps      16.66 ps
``ring_pwdata[29]`` gate (B1 only)          21.05 ps      21.05 ps
==========================================  ============  ============

The fastest A2 to Y arc of AO32x1 at LVT SS is about 26.6 ps at the first
table point, so 15.5 ps lies below every arc of the cell. The views are
now written with each input timed alone (commit 071f0c6). Rebuilt from a
copy of the release layout, they passed the read-back:

.. code-block:: text

   handoff readback: PASS, 4332 figures at 3 corners within 5.0 ps, largest difference 3.7 ps, 30 under bounds that the view cannot hold listed apart

==========================  ============  ============  ============
Hold figure, ``in_min``     Release view  Rebuilt view  Flat timing
==========================  ============  ============  ============
``ring_pwrite``, slow       73.89 ps      63.76 ps      63.85 ps
``ring_pwdata[30]``, slow   78.28 ps      68.11 ps      68.25 ps
``ring_pwrite``, fast       52.50 ps      47.00 ps      47.03 ps
``ring_pwdata[30]``, fast   55.20 ps      49.66 ps      49.70 ps
==========================  ============  ============  ============

Only those two inputs moved among the compared figures. The release
views (e9c0a60) remain the ones without this setting. Two inputs that
switch together are counted neither by the sign-off timer nor by the
views: at the slow corner data may then reach these two flops about
10 ps earlier than timed, against 54 to 59 ps of hold slack.
