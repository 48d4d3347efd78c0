====================================================
Run 30: Release 1.4 Change and Its Checks
====================================================

A lane that is disabled at a frame start took an update in its first
disabled frame. For a ``frm_strobe`` with ``frm_bin`` = 0 in cycle t the
lanes sample ``LANE_EN`` in t+3, and an update that starts from t+4
belongs to the new frame, in which a disabled lane takes no update
(interface, sections 5 and 6). The lane masks the MAC output at the
detector's input, but the detector carries an accepted output through
its input, rounding, scaling, power and pending registers for about five
cycles, and nothing there reads the lane's enable. An output that passed
the mask in t-1 to t+3 therefore started its update in t+4 to t+8 in the
new bank. Before the first frame start the same output was counted in
``DISCARD_COUNT``. The detector and the lane are shared by releases 1.2
and 1.3 and by the four-lane derivative's lane.

The bench patch of release 1.4 adds the case to the ``lane_enable`` run
(the last sample of band b k cycles ahead of the update's start, k from
-2 to 6, in every lane, judged by the count in ``ENTRY_HI``), makes the
disable sweep of ``close_frames`` fail an output that lands in a disabled
lane's next frame, and races the last sample against a disabling
``LANE_EN`` write before the first frame start. On release 1.3's RTL the
new checks failed 42 times and the other ten runs passed:

.. code-block:: text

   CHECK FAIL 40543.2 ns: lanes off at a frame start, update due 4 cycles after it:
     lane 0 band 2 took it in its first frame off, count 1 [count 1 log 0 i 0 q 0], expected 0
   CHECK FAIL 92573.2 ns: disable sweep trial 13 lane 0, frame start 59 cycles after the last
     sample: the disabled lane took the last output in its next frame, bin 0 [count 1 ...]
   CHECK FAIL 93383.2 ns: discard at lane off: lane 0 update 4.93 ns from the write's request,
     after the lane turned off, DISCARD_COUNT reads 1, expected 0
   disable sweep outcomes, release 1.3: mmmmmmmmmmmmmnnnnnoo   release 1.4: mmmmmmmmmmmmmmmmmmoo

Change
======

Release 1.4 clears each lane's pending flag in every cycle in which the
lane's next enable is low, and ``REVISION`` reads 2 (datasheet section
14). Both are RTL patches in ``eco/r14/`` applied after release 1.3's.
The reference synthesis of the patched RTL has 75,188 cells. The change
was mapped by hand onto eight spares and made on release 1.3's final DEF,
which make rebuilt with its recorded SHA-256, by release 1.3's change
stage with release 1.4's list:

.. code-block:: text

   change guard: build/imd_r13/final/imd_final.def has release 1.3's SHA-256 7c8230eb...45ff
   change guard: 25 pins moved, 21 nets to route again (3 gains and loses pins, 4 gains pins, 6 loses pins, 8 new)
   change guard: 1 nets of an earlier change gain pins: eco_revision_answer_n
   change: net _078285_ has no pin left and is removed
   change: 20 nets to route
   change splice: 21 nets spliced ..., every other net as in the base; longest _053541_ at 85.5 um
   supply compare: PASS, 2 nets (VDD VSS), 3478282 shapes on 17 layers ... equal ...

The router took 10 s and left no violation. Two stage scripts were
adjusted for a change on a changed layout: the guard names the release
of its start layout and lets a net of release 1.3's change gain pins, and
the router starts from release 1.2's global route guides less the two
nets that release 1.3 removed (``flow/guides_keep.py``), since it stopped
on the first of them (``GRT-0234``, ``_076386_``).

The first mapping took ``REVISION`` bit 1 through the free NAND2 nearest
the read data register, 28 um from the NAND2 that drives release 1.3's
read term. Sign-off's electrical check failed on that net:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst spare_r5_c03_nand2_1/B 0.1035 ns (at most 0.09),
     spare_r5_c05_nand2_1/Y 0.1029 ns (at most 0.09)

The AOI22 of the driver's own cluster, with its B pins on the tie-low
net, now serves as that NAND2, and the check passed 13 of 13 items.

Checks on the working build
===========================

Sign-off of ``signoff/imd_r14.toml`` without the bench-based checks and
DRC, on the final layout of commit 9fb6186's sources, with ``--record``:

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 435 s
   PASS  lvs          7 of 7 items passed, 528 s
   PASS  equiv        6 of 6 items passed, 546 s
   PASS  electrical   13 of 13 items passed, 617 s
   PASS  slack        45 of 45 items passed, 621 s
   PASS  routing      6 of 6 items passed, 840 s
   PASS  rtl          7 of 7 items passed, 914 s
   PASS  power        5 of 5 items passed, 1212 s
   PASS  ir           2 of 2 items passed, 1425 s
   figures: ... power_mw=98.155 ... setup_slack_ns=0.03238 hold_slack_ns=0.010855 ... logic_power_mw=43.372
   SIGNOFF FAIL imd-r14 (not signed off): 23 passed; failed: goals; not run: bench, coverage, mutants, ...

The goals failed only for want of the bench's figures, which a bench
run with ``--record`` then wrote (17 of 17 items, ``bench_band_msps``
3.84). Bench, mutants and coverage on release 1.4's copies passed: 29 of
30 and 19 of 20 mutants caught, 100 % of lines and 99.78 % of branches.

The own checks of the change:

.. code-block:: text

   formal-compare-r14: EQUIVALENT, 16809 compare points proved, 16342 register bits paired by name,
     1 without a partner (1 added as listed), in 5 s
   spare check: PASS, 71 clusters, 35 spares used as listed (94 pins), 1456 free as planned,
     10 other pins as listed, free reach at most 44.6 um (nand2), ...
   mask changes: PASS, 8 of 35 layers changed (M2 M3 M4 M5 V1 V2 V3 V4), all within M1,...,V4
   change paths: PASS, 8 of 8 pins timed with positive setup slack at slow, worst 74.6 ps
   change paths: PASS, 8 of 8 pins timed with positive hold slack at fast, worst 32.0 ps

The register comparison with release 1.2 fails as it must without the
assumption that no lane's next enable is low (3 of 16,809 points, the
three pending flags) and with the planted fault that feeds the drop from
the lane's present enable. The patch's paths are in datasheet section
14.3.

Release 1.3's lockstep comparison with release 1.2 was run once on
release 1.4's RTL as a probe. It failed in 3 of its 15 runs on ring read
data: in the ``close_frames`` run an entry that release 1.2 reads as
0x0040_0000 (count 1) reads zero, and two random runs differ at reads
after lanes were disabled. The comparison has no mask for those reads,
so it is not among release 1.4's checks.

The four-lane derivative takes release 1.4's lane and detector. Its
comparison with release 1.4 passed 12 of 12 runs, and its bench 12 of 12
runs at four lanes. Its lane and top were not laid out again, and their
whole runs of record (run 28) predate the change.

Core reset against a ring access
================================

The interface was to say that an access the register file had not taken
before a core reset is never performed after it, and that an access in
the four ring edges after the release never reaches the register file.
The bench's ``access_error`` run then allowed the flag to read set after
a reset in one window, so it was tightened to forbid any effect after the
reset, with a ``SHIFT[0]`` write raced like the error access. It failed
on the RTL at offsets 0 to 4 of the sweep:

.. code-block:: text

   CHECK FAIL 9253.2 ns: core reset sweep, offset 0: STATUS reads 0x01000000 after a reset that
     ended -4.83 ns from the request, expected 0
   CHECK FAIL 9443.2 ns: core reset sweep, offset 0: SHIFT[0] reads 0x0000000a after a write that
     ended with pslverr 1 and a reset that ended -4.85 ns from the request, expected 0

With the minimum reset of 16 core cycles (14.5 ns), shorter than two ring
cycles, the access phase that begins at the second ring edge after the
fall begins after the release. The ring node raises the request there,
because its core-in-reset flag acts only from the third edge, and the
register file, out of reset and having seen the request low, takes the
access and performs it. The node then answers ``ring_pslverr``. The
interface (sections 3.4 and 6) and the datasheet (section 2.1) state that
case, and the sweep now allows an effect after the reset only where the
reset ended before the request rose. It crosses that condition in both
races, and both took effect at offsets 0 to 4 and at no other offset. A
request raised within about one core cycle of the release (offset 5,
0.51 ns) was not taken. All twelve runs of release 1.4's bench and of the
four-lane bench pass with the new sweep, and bench, mutants (29 of 30,
19 of 20) and coverage (100 % of lines) pass on release 1.4's copies.
This bench change came after the release commit, so run 31's whole run
used the sweep before it.

Not run here: DRC, gate-level simulation and the planted faults of
sign-off, which the release run covers (run 31), and the hand-off views
of release 1.4.
