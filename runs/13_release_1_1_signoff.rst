=====================================
Run 13: Whole Release 1.1 Sign-Off
=====================================

Run 12 failed sign-off on one planted fault of the own scan shift check,
whose build named a clock gate that the gating work had merged away.
Commit 1345edc named the merged gate, and the sign-off command runs the
planted faults of a release only in a whole run. Run 13 is that whole
run, at commit dafbdbd, which holds 1345edc and the records of run 12.
Its design, constraints and layout scripts are those of b1e535f.

A clean clone of dafbdbd, with an empty build folder and an empty home
folder, ran ``make gds`` (506 s), then ``make signoff
SIGNOFF_FLAGS=--release`` and ``make handoff`` side by side, then ``make
worst-paths`` and ``make power-units``, 85 minutes in all. The final DEF
equals that of run 12 (SHA-256 ce69ca57...), so the layout is the one
that run 12 measured. The CI script (``.ci/run``, which runs ``make
check``) ran afterwards on another clean clone of dafbdbd with an empty
home folder and passed (``check: 8 passed, 0 failed``, 393 s).

Verdict
=======

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        45 of 45 items passed, 999 s
   PASS  corners      11 of 11 items passed, 999 s
   PASS  power        5 of 5 items passed, 2694 s
   PASS  ir           2 of 2 items passed, 3134 s
   PASS  drc          3 of 3 items passed, 3168 s
   PASS  mutants      2 of 2 items passed, 3274 s
           note: survivor 21 (all): rtl/imd_scan_out.sv:10: ... scan_mode stuck at 0 ...
           note: survivor 100 (control): rtl/imd_mac_datapath.sv:74: 'read_product[1] <= 1'b0' ...
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       10 of 10 items passed, 680 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=75190 ... cell_area_um2=14942 wire_length_um=5.5869e+05
            power_mw=97.371 period_ns=0.909 setup_slack_ns=0.039676 hold_slack_ns=0.01099
            timed_endpoints=66195 exceptions=14 excepted_endpoints=216 logic_power_mw=42.586
   SIGNOFF PASS imd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The excerpt keeps ten of the 30 checks. The others passed as well: size,
design, structure, bench, placement, coverage, crossings, grid, macros,
lvs, parasitics, electrical, rtl, equiv, routing, exceptions,
constrained, clocks, sdc and gatesim. The four not applicable are those
of release 1.0: nothing is frozen, the kit has no antenna rules, and no
view is rebuilt or hardened as a level.

Every figure of the record equals run 12's: setup +39.7 ps at SS, hold
+11.0 ps at FF, power 97.37 mW and logic power 42.59 mW. The mutant
check killed 29 of 30 and 19 of 20 with the survivors of release 1.0,
and the DRC deck ran on 79 of the die's 392 windows, as in run 12.
The faults check caught all ten planted faults, the mended
``gate_test_enable_lost`` among them.

The project's own checks then ran on the same layout and gave 8 passed,
0 failed (``check-own: failed: none``), with run 12's figures: 395 trunk
nets, every one on M6 and M7, clock transition at most 50 ps in six
corner and mode sessions, SLVT 2.24 % of 108,879 instances, starting
utilization 50.09 %, 8 of 8 scan chains, the four-state reset, the
lockstep comparison with release 1.0 (15 of 15 runs, 11,171,783 clock
edges compared) and the formal comparison with release 1.0 (16,809
points proved in 12 s). ``make signoff`` exited 0 after 76 minutes.

Hand-off views, worst paths and power
=====================================

``make handoff`` read the views back against flat timing of the routed
block: PASS, 4,332 figures at the three corners within 5.0 ps, the
largest difference 3.6 ps, and 30 figures under bounds that a view cannot
hold listed apart. The outputs of ``make worst-paths`` and ``make
power-units`` equal those of run 12 line for line, so the tables of
worst paths and of power by group and unit in the record of run 12 stand
for this run too.

Slow-corner drop
================

The sign-off command judges IR drop at the typical corner only. After
the release run, its power and drop checks ran alone (``--only
power,ir``, an own output folder) on the same build, from a copy of the
sign-off configuration that sets the power corner to SS, which was not
committed:

.. code-block:: text

   PASS  power        5 of 5 items passed, 1249 s
           total: 90.87 mW on the run test=workload, mode func, corner SS
   PASS  ir           2 of 2 items passed, 1644 s
           drop/VDD: 0.98603 % (at most 2), 6.21 mV at rebuffer24778 (157.653, 1.62)
           drop/VSS: 0.50794 % (at most 2), 3.2 mV at port_buffer27341 (223.587, 1.89)

The SRAMs count 54.79 mW at both corners, and the logic draws 36.1 mW
at SS against 42.6 mW at TT. The worst drop on ``VDD`` lies at the same
cell as at TT, 0.99 % against 0.98 %.

Not run or not judged
=====================

The DRC deck judged a sample of windows, and the mutant check's two
survivors stay as in release 1.0. The slow-corner drop above is not a
sign-off figure.
