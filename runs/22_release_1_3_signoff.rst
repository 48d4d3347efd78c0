===================================================
Run 22: Whole Sign-Off of the Release 1.3 Candidate
===================================================

Release 1.3's own sign-off configuration ran whole on the change's layout
in the working tree of b856c5f, with the record written (``signoff run
signoff/imd_r13.toml -j 8 --record``, 64 minutes), and then its own
checks. The final DEF of the change has SHA-256
7c8230eb497f82f0e47e2ab3efc04eb1d522c5151f28297a6e00d85cd6ad45ff.

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 733 s
   PASS  equiv        6 of 6 items passed, 1336 s
   PASS  rtl          7 of 7 items passed, 2763 s
   PASS  drc          3 of 3 items passed, 3600 s
   PASS  mutants      2 of 2 items passed, 3698 s
   PASS  faults       2 of 2 items passed, 150 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS imd-r13: 30 passed; not applicable: antenna, rebuilt, levels, record

The figures equal release 1.2's of run 20 within their last digit, as a
change of 27 spares in the register file should leave them.

==================================  ====================  ====================
Figure                              Release 1.2 (run 20)  Release 1.3 (run 22)
==================================  ====================  ====================
setup at SS, hold at FF             +32.4 ps, +10.9 ps    +32.4 ps, +10.9 ps
power on the workload at TT         98.15 mW              98.15 mW
logic power (target 44 mW)          43.37 mW              43.37 mW
IR drop at TT                       0.90 %                0.90 %
DRC violations, stock markers       0, 50,028             0, 50,026
LVS                                 clean, 115,189 nets   clean, 115,212 nets
synthesized cells (sign-off count)  75,190                75,334
mutants caught                      29 of 30, 19 of 20    29 of 30, 19 of 20
RTL match on random cycles          1,132 of 49,213       1,133 of 49,216
==================================  ====================  ====================

The frozen check's figures are 0 cells added, removed, resized and moved
and 53 nets rerouted, with the ports, the clock tree, the base layers,
the pins, their order, the outline and the layers V5 to Pad unchanged.
The mutant survivors are 21 and 100, those of release 1.0, and no drawn
mutant falls in the new code. The bench's 12 runs passed, the new
``access_error`` among them, and coverage reached 100 % of lines and
99.78 % of branches. The faults check planted the two RTL faults of the
comparisons; the four faults of the change's layout checks are planted
only at a release and were seen failing by hand (run 21).

Power by group, in mW, from ``make power-units`` on the run's power
check, is that of release 1.2 to within 0.03 mW per group:

==============  ==========  ==========
Group           Run 20      Run 22
==============  ==========  ==========
sequential      16.34       16.34
clock           9.05        9.08
combinational   17.98       17.95
SRAMs           54.78       54.78
total           98.15       98.15
==============  ==========  ==========

The own checks of the change passed 13 of 13 on the second pass. On the
first pass the layout checks' sub-make was handed a quoted file list
that the loop split, so those seven checks did not run although the loop
counted them passed; commit 4bfbd8f mended it. The second pass then
started a layout flow of the patched netlist in the change's folder,
because a make below the check lost its old-file options; it was stopped
at the routed-design ECO, before any final file was written, its files
were removed, and commit a9f32f2 takes the change's final files as they
are in every sub-make. The passing pass:

.. code-block:: text

   supply compare: PASS, 2 nets (VDD VSS), 3478282 shapes on 17 layers ... equal
   clock layers: PASS, every trunk net of 3 clocks on M6 and M7 apart from pin access
   clock slew: PASS, every clock tree pin at or under 50 ps in 6 corner and mode sessions
   vt mix: PASS, SLVT 1.36% of 110961 instances (limit 25%)
   layout figures: PASS, utilization 50.09%, skew and insertion delay of 3 clocks at 3 corners
   scan shift: PASS, 8 of 8 chains shift 32 or more known bits, 8 of 8 outputs held low by scan_mode
   lockstep-r13: PASS, 15 runs in 17 s, ... 11171783 clock edges compared
   formal-compare-r13: EQUIVALENT, 16809 compare points proved, ... 1 added as listed
   spare check: PASS, 71 clusters, 27 spares used as listed (75 pins), 1464 free as planned
   mask changes: PASS, 8 of 35 layers changed (M2 M3 M4 M5 V1 V2 V3 V4), all within M1,...,V4
   check-own-r13: 13 passed, 0 failed

The worst clock transition is 39.9 ps at SS, and 140 register clock pins
of the core clock stand behind spare gates held closed, two fewer than
in release 1.2, because the flag's gate opens.

Mask change list (``make mask-changes``), the layers that differ between
the GDS of release 1.2 and of release 1.3; every other of the 35 layers
is unchanged, M1 included:

=====  ============  ========
Layer  XOR (um2)     Polygons
=====  ============  ========
M2     1.376         213
V1     0.052         161
V2     0.099         306
M3     2.578         234
V3     0.092         212
M4     8.754         162
V4     0.076         132
M5     4.807         64
=====  ============  ========

The run's DRC drew 79 of the 392 windows, and 4 of the 15 windows that
hold wires of the change were among them. Seeds 11 to 27 were drawn
without running the deck, to read their windows, and the draws of seeds
24, 14, 26 and 22 then ran whole (``--only drc --seed N``), each in 34 to
44 minutes with 0 violations (50,997, 51,438, 51,802 and 51,226 stock
markers). ``make drc-windows`` shows that every window is covered:

.. code-block:: text

   c09_r10      88.87-  98.74    98.74- 108.62     5  seed26
   c11_r10     108.62- 118.49    98.74- 108.62     1  seed22
   c11_r12     108.62- 118.49   118.49- 128.37    25  run22
   c13_r12     128.37- 138.24   118.49- 128.37     1  seed24
   drc windows: PASS, each of the 15 windows with wires of the change was in a draw

Before the last two draws the same script failed, with 4 of 15 windows in
no draw.

The worst paths of the change's layout, by unit, are those of release
1.2: the ten worst setup paths at SS run inside the lanes' MAC engines
and NCOs from +34.0 to +40.9 ps, and the five worst hold paths at FF are
bus entry ports at +8.7 to +9.1 ps in the flow's timer. The patch's own
paths are those of run 21, from +86.0 ps of setup at SS and +25.2 ps of
hold at FF, and the worst hold into a clock gate's enable, +68.9 ps, is
that of the flag's gate. The hand-off views of the change's layout read
back within 3.8 ps:

.. code-block:: text

   handoff readback: PASS, 4332 figures at 3 corners within 5.0 ps, largest difference 3.8 ps

Not done in this run: the release run (``--release``, with both
configurations whole, from a clean clone at one commit), release 1.2's
configuration on its database at the same commit, and the second clean
build of the change's final DEF.
