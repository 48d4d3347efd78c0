====================================================
Run 32: Release 1.5 Change and Its Checks
====================================================

A lane disabled at a frame start in cycle t kept one output when the next
frame start, in t+4, enabled it again. Release 1.4 clears the detector's
pending flag in every cycle in which the lane's next enable is low, and
nothing ahead of the flag looks at the enable. The next enable is low
from t+3, when the lanes sample ``LANE_EN`` = 0, until the frame start in
t+4 samples the bit as 1 in t+7. An output that passed the lane's mask in
t+3 went through the input, rounding, scaling and power registers and
reached the flag in t+7, when the enable was high again, so its update
started in t+8, in the frame that t+4 began. ``ENTRY_HI`` of that frame
read 0x0040_0000 (count 1) in every lane.

Release 1.5's bench patch adds the case to the ``lane_enable`` run: the
last sample of band b timed so that its update is due in t+4 to t+12,
frame starts in t and t+4, and the enabling write placed by the register
file's answer window in each of t+3 to t+6, 24 trials over every lane,
judged by the entry of bin 0 in the frames from t and from t+4. On
release 1.4's RTL the new case failed 12 times, each lane at the update
due in t+8 for each write cycle, and every other position read zero:

.. code-block:: text

   CHECK FAIL: lanes off then on, write in t+3, update due in t+8: lane 0 band 0 frame from t+4
     reads count 1 [count 1 log 0 i 0 q 0], expected 0

Change
======

Release 1.5 clears the four valids ahead of the flag in every cycle in
which the lane's next enable is low, and ``REVISION`` reads 3 (datasheet
section 15). Both are RTL patches in ``eco/r15/`` applied after release
1.4's. The reference synthesis of the patched RTL has 75,494 cells and
16,073 flops, the flops of release 1.4's. The change was mapped by hand onto spares and made on release
1.4's final DEF, which make rebuilt with its recorded SHA-256, by release
1.3's change stage with release 1.5's list.

The first list moved the reset pins of the valids' next-state gates onto
the new terms. The guard stopped on it, because the reset nets of lanes 0
and 1 run on M6:

.. code-block:: text

   change guard: FAIL, net net23559 (loses pins) has wires on M6 M7 V5 V6, which the change must not touch

The second list left those nets alone: a spare NOR2 of the previous
valid's output and the lane's dropped enable takes each released NOR2's
load, and the released NOR2 is left open; lane 2's reset complement runs
on M1 to M5 only, so its four pins moved. Sign-off's electrical check
then failed on the lane's next enable, which ran 102 um from lane 1's
``lane_on`` register to its valids and release 1.4's pending-flag NAND2:

.. code-block:: text

   fail slew/func/SS: 11 pins over; worst spare_r4_c04_nand2_2/B 0.1231 ns (at most 0.09),
     spare_r3_c08_inv_0/A 0.1219 ns (at most 0.09)

A spare buffer beside the valids of lanes 1 and 2 now repeats the enable
there and takes that NAND2, and lane 1's input valid has an inverter of
its own. The final list uses 16 spares and moves 62 pins:

.. code-block:: text

   change guard: build/imd_r14/final/imd_final.def has release 1.4's SHA-256 d124efe2...90b1
   change guard: 62 pins moved, 41 nets to route again (4 gains and loses pins, 8 gains pins, 13 loses pins, 16 new)
   change guard: 1 nets of an earlier change gain pins: eco_revision_answer_n
   change splice: 41 nets spliced ..., every other net as in the base; longest _053541_ at 76.2 um
   supply compare: PASS, 2 nets (VDD VSS), 3478282 shapes on 17 layers ... equal ...

Checks on the working build
===========================

Sign-off of ``signoff/imd_r15.toml`` without the bench-based checks and
DRC, on the final layout:

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 398 s
   PASS  electrical   13 of 13 items passed, 452 s
   PASS  slack        45 of 45 items passed, 462 s
   PASS  equiv        6 of 6 items passed, 544 s
   PASS  lvs          7 of 7 items passed, 552 s
   PASS  routing      6 of 6 items passed, 921 s
   PASS  rtl          7 of 7 items passed, 964 s
   PASS  power        5 of 5 items passed, 1342 s
   PASS  ir           2 of 2 items passed, 1572 s
   figures: ... power_mw=98.156 ... setup_slack_ns=0.03238 hold_slack_ns=0.010855 ...
   SIGNOFF PARTIAL imd-r15 (not signed off): 23 passed; not run: bench, coverage, mutants, ...

The block's worst setup and hold are release 1.4's. A run of the layout
and bench figures with ``--record`` wrote release 1.5's rows of
``runs/signoff.csv``. Bench, mutants and coverage on release 1.5's copies
passed (``make check-bench-r15``): 29 of 30 and 19 of 20 mutants caught,
the two survivors of run 11, 100 % of lines and 99.8 % of branches. The
spare check passed with 51 spares listed over the three changes, and the
patch's 16 endpoints time at +90.4 ps of setup at SS and +21.3 ps of hold
at FF by the flow's timer (datasheet section 15.3).

DRC draws
=========

Sign-off's DRC checks 79 of the die's 392 windows, drawn by the run's
seed. The change's nets cross 38 windows, and the whole run's draw holds
4 of them. The clipped windows of 28 seed draws were read (each run
stopped after clipping), and seeds 10, 15, 19, 21, 23 and 28 together
with the whole run's draw hold all 38. Sign-off's DRC passed on each of
those six draws of the working build's GDS, 3 of 3 items each, in 940 to
1,374 s.

The four-lane derivative takes release 1.5's lane and detector. Its
comparison with release 1.5 passed 12 of 12 runs, and ``make
check-bench-imd4`` passed: 12 of 12 runs at four lanes, 100 % of lines,
mutants 26 of 30 (the bar) and 19 of 20, with the same survivors as
without release 1.5's bench patch. Its lane and top were not laid out
again.

Not run here: the whole sign-off, gate-level simulation and the planted
faults, which the release run covers (run 33), and the hand-off views.
