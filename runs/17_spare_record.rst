=============================================
Run 17: Record of Figures on the Spare Layout
=============================================

The spare cells move the figures that sign-off compares with its record
(cell area, wire length, power, slack), so the record was renewed on the
layout of commit 2037f3c before the release run, with the sign-off
checks that give the recorded figures and the equivalence and structure
checks run together with ``--record`` (build folder
``build/so_record2``). Sign-off cannot record and judge a release in one
run, so the release commit holds this record and its own whole run
compares against it (run 18).

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions, constrained, clocks, sdc, goals
   N/A   record       18 figures were written to runs/signoff.csv, not compared

The renewed figures against those of release 1.1 (run 11's record):

========================  ===============  ===============
Figure                    Release 1.1      Spare layout
========================  ===============  ===============
Setup slack, SS           +39.7 ps         +41.8 ps
Hold slack                +4.8 ps          +10.3 ps
Power, TT workload        97.08 mW         98.43 mW
Logic power               42.30 mW         43.65 mW
Cell area                 14,942.1 um2     15,237 um2
Wire length               555,666 um       567,484 um
Timed endpoints           66,195           66,347
========================  ===============  ===============

The power check splits the 98.43 mW into 16.39 mW in sequential cells,
9.03 mW in the clock tree, 18.23 mW in combinational cells and 54.78 mW
in the SRAMs. The static drop is 0.90 % (6.3 mV) on the workload.
