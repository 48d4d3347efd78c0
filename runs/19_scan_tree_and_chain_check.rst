==========================================
Run 19: Scan Control Trees and Chain Check
==========================================

The release run of b850af4 (run 18) failed sign-off's electrical check
on five scan enable pins of lane 1's CIC, at 137 ps against the 90 ps
limit at SS (96 ps at TT). The placement stage repairs the scan control
trees with the case analysis of ``scan_en`` lifted, on the placement's
wire estimate, and then holds them. Every later stage times the scan
controls as constant, so no stage saw their slew once routing had
lengthened the wires. The spare gates' enables had added 71 pins to the
tree. Commit 855eec8 takes each of the 1,208 held tree cells two sizes up
as it is held, which costs no power on the workload, because the trees
do not switch there. Sign-off's checks run alone on the rebuilt layout:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 620 s
   PASS  parasitics   3 of 3 items passed, 628 s
   PASS  slack        45 of 45 items passed, 630 s
   figures: period_ns=0.909 setup_slack_ns=0.03238 hold_slack_ns=0.010855

The setup slack at SS (+32.4 ps) lies within the record's 2 % band of
run 17's +41.8 ps. The CI script then failed on a clean clone of
855eec8, in the floorplan check: it asked for a lockup latch at every
clock change along a chain, which the spare pairs no longer have behind
them (50 places), and it took a scan flop that the electrical repair had
sized up after the stitch for a flop missing from the design. Commit
f32ddab lets the check accept both, with the reasons in the datasheet's
section 7 and 9.3, and on the rebuilt layout it passes:

.. code-block:: text

   chains [2026, 2026, 2026, 2026, 2026, 2026, 2026, 2026], 75 lockup latches
   101067 passed, 0 failed

Run 18's faults check also found the planted fault ``clock_net_heavy`` no
catch: three times the parasitics of lane 2's south tap net no longer
took a clock pin over 50 ps. With six times, on the layout of 855eec8,
the clock transition check fails (``clock slew: FAIL, 6 faults:
func/slow: 2 pins over 50 ps ...``), and commit 579eb20 plants that.

Not done in this run: a whole release run of the mended commit, the
second clean build to compare its final DEF, the hand-off views of its
layout and the record's comparison with its figures. Run 18's other
results stand for the layout of b850af4 only.
