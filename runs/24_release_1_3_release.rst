=======================
Run 24: Release 1.3 Run
=======================

The release commit of release 1.3 is 840f6a6. Two clean clones of it,
each with an empty build folder and an empty home folder, ran ``make
change-gds``, which builds release 1.2 from its synthesis on and makes
the change on its final database (10 minutes each, side by side). Both
gave the same final DEFs, and release 1.2's is the one that run 20 signed
off:

.. code-block:: text

   first clean build
   fc780dec100687ff3c46b0e6635f90f4dd475c63d14d73b6cde33d5f82ba7648  build/imd/final/imd_final.def
   7c8230eb497f82f0e47e2ab3efc04eb1d522c5151f28297a6e00d85cd6ad45ff  build/imd_r13/final/imd_final.def
   second clean build
   fc780dec100687ff3c46b0e6635f90f4dd475c63d14d73b6cde33d5f82ba7648  build/imd/final/imd_final.def
   7c8230eb497f82f0e47e2ab3efc04eb1d522c5151f28297a6e00d85cd6ad45ff  build/imd_r13/final/imd_final.def

In the first clone ``make gds`` and ``make change-layout`` then brought
both layouts and the change's reports up to date (6 minutes), and ``make
signoff SIGNOFF_FLAGS=--release`` ran both configurations whole with the
release bars, each followed by its own checks (2 hours 24 minutes), with
``make handoff`` beside it. ``make worst-paths`` on both layouts, ``make
power-units`` on both power checks and the picture of the change ran
after it, and ``make check`` last, in the same clone.

Sign-off
========

Release 1.2's configuration (``signoff/imd.toml``) on release 1.2's
database, 72 minutes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 1952 s
   PASS  drc          3 of 3 items passed, 2909 s
   PASS  mutants      2 of 2 items passed, 3016 s
   PASS  faults       13 of 13 items passed, 1193 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS imd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 1.3's configuration (``signoff/imd_r13.toml``) on the change's
database, 50 minutes:

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 597 s
   PASS  lvs          7 of 7 items passed, 873 s
   PASS  equiv        6 of 6 items passed, 932 s
   PASS  drc          3 of 3 items passed, 2764 s
   PASS  mutants      2 of 2 items passed, 2891 s
   PASS  faults       6 of 6 items passed, 149 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS imd-r13: 31 passed; not applicable: antenna, rebuilt, levels

The figures of both, from the runs' reports:

=================================  ==============  ==============
Figure                             Release 1.2     Release 1.3
=================================  ==============  ==============
setup at SS with the grade         +32.4 ps        +32.4 ps
hold at FF, both modes             +10.9 ps        +10.9 ps
power on the workload at TT        98.15 mW        98.15 mW
logic power (target 44 mW)         43.37 mW        43.37 mW
IR drop                            0.90 %          0.90 %
DRC violations, stock markers      0, 50,028       0, 50,026
router violations                  0               0
LVS, nets traced                   clean, 115,189  clean, 115,212
placed cells                       110,961         110,961
mutants killed                     29 of 30        29 of 30
coverage, lines and branches       100 %, 99.78 %  100 %, 99.78 %
=================================  ==============  ==============

The frozen figures of release 1.3 against release 1.2's final DEF are 0
cells added, 0 removed, 0 resized and 0 moved, and 53 nets rerouted,
with the ports, the clock tree, the base layers, the pins, their order,
the outline and each layer from V5 to Pad unchanged (16 of 16 items).

Own checks
==========

Release 1.2's own checks passed 10 of 10 and release 1.3's 13 of 13
(``check-own: failed: none``, ``check-own-r13: failed: none``). Those of
the change:

.. code-block:: text

   change guard: build/imd/final/imd_final.def has release 1.2's SHA-256 fc780dec...7ba648
   change guard: 80 pins moved, 53 nets to route again (20 gains pins, 8 loses pins, 25 new)
   supply compare: PASS, 2 nets (VDD VSS), 3478282 shapes on 17 layers ... equal ...
   clock slew: PASS, every clock tree pin at or under 50 ps in 6 corner and mode sessions
   vt mix: PASS, SLVT 1.36% of 110961 instances (limit 25%)
   layout figures: PASS, utilization 50.09%, skew and insertion delay of 3 clocks at 3 corners
   scan shift: PASS, 8 of 8 chains shift 32 or more known bits, 8 of 8 outputs held low by scan_mode, 2 s
   reset xcheck: PASS, control outputs known after minimum resets, empty bins read as zero (0 s)
   gate duty: PASS, 32 gates within their bounds over 191575 core cycles of +test=workload, 2 s
   lockstep-r13: PASS, 15 runs in 16 s, ... 1815 lane toggles ... 11171783 clock edges compared
   formal-compare-r13: EQUIVALENT, 16809 compare points proved, 16342 register bits paired by name,
     1 without a partner (1 added as listed), in 6 s
   spare check: PASS, 71 clusters, 27 spares used as listed (75 pins), 1464 free as planned,
     5 other pins as listed, free reach at most 44.6 um (nand2), detector and ring area at 1.00 of the uniform density
   mask changes: PASS, 8 of 35 layers changed (M2 M3 M4 M5 V1 V2 V3 V4), all within M1,M2,M3,M4,M5,V1,V2,V3,V4

Release 1.2's own checks gave the figures of run 20, among them the
spare check (71 clusters, 1,491 spares as planned, reach at most 23.5
um), the lockstep and formal comparisons with release 1.0 (15 of 15
runs, 16,809 points) and the gate duty of 32 gates.

Hand-off
========

``make handoff`` wrote release 1.2's views and then release 1.3's, and
both read back within 3.8 ps of flat timing:

.. code-block:: text

   handoff readback: PASS, 4332 figures at 3 corners within 5.0 ps, largest difference 3.8 ps,
     30 under bounds that the view cannot hold listed apart                      (release 1.2)
   handoff readback: PASS, 4332 figures at 3 corners within 5.0 ps, largest difference 3.8 ps,
     30 under bounds that the view cannot hold listed apart                      (release 1.3)
   mask changes: PASS, 8 of 35 layers changed (M2 M3 M4 M5 V1 V2 V3 V4), all within M1,M2,M3,M4,M5,V1,V2,V3,V4

The mask change list's areas and polygon counts are those of run 22
(integration notes, section 16.4). The two GDS files' own checksums
differ from run 22's, since each GDS holds its date; their layers do not.

Spares used
===========

The change uses 27 spares in four clusters next to the register file, as
``eco/spare_connections.txt`` lists them: cluster r5_c04 12, r5_c05 5,
r5_c03 8 and r4_c02 2 (the flag register ``spare_r4_c02_sdf_1`` and its
clock gate ``spare_r4_c02_icg_0``). By function they are 7 NAND2, 6 NOR2,
2 AOI22, 3 OAI22, 1 XNOR2, 4 inverters, 2 buffers, 1 scan flop and 1 clock
gate. The longest new net, ``eco_error_enable``, runs 30.6 um from a NAND2
to the flag's clock gate; of the released nets that gained a branch the
longest is 54.6 um with its own driver (``change splice: ... longest
net23498 at 54.6 um``).

Worst paths
===========

The ten worst setup paths at SS and the five worst hold paths at FF of
the change's layout, by unit, from ``make worst-paths`` in the change's
level folder (the flow's timer with its own extraction). They are release
1.2's, path for path, in the same run:

.. code-block:: text

   Setup at SS, ten worst endpoints
     slack  group      start unit          end unit            limited by
      34.0  core_clk   lane 0 mac          lane 0 mac          logic (798 ps in 28 cells, wire 0 ps), clock -73 ps (skew and derate)
      35.5  core_clk   lane 0 mac          lane 0 mac          logic (796 ps in 28 cells, wire 0 ps), clock -73 ps (skew and derate)
      36.2  core_clk   lane 1 mac          lane 1 mac          logic (815 ps in 26 cells, wire 0 ps), clock -67 ps (skew and derate)
      37.7  core_clk   lane 1 mac          lane 1 mac          logic (807 ps in 26 cells, wire 0 ps), clock -67 ps (skew and derate)
      37.9  core_clk   lane 0 mac          lane 0 mac          logic (794 ps in 28 cells, wire 0 ps), clock -73 ps (skew and derate)
      38.9  core_clk   lane 1 nco          lane 1 nco          logic (807 ps in 29 cells, wire 2 ps), clock -68 ps (skew and derate)
      39.2  core_clk   lane 0 mac          lane 0 mac          logic (793 ps in 29 cells, wire 0 ps), clock -73 ps (skew and derate)
      40.2  core_clk   lane 2 nco          lane 2 nco          logic (796 ps in 25 cells, wire 2 ps), clock -69 ps (skew and derate)
      40.8  core_clk   lane 2 mac          lane 2 mac          logic (808 ps in 25 cells, wire 2 ps), clock -68 ps (skew and derate)
      40.9  core_clk   lane 2 mac          lane 2 mac          logic (808 ps in 25 cells, wire 2 ps), clock -68 ps (skew and derate)

   Hold at FF, five worst endpoints
     slack  group      start unit          end unit            limited by
       8.7  bus_clk    port                bus                 data 38 ps against clock +16 ps (skew and derate)
       8.8  bus_clk    port                bus                 data 38 ps against clock +16 ps (skew and derate)
       8.8  bus_clk    port                bus                 data 38 ps against clock +16 ps (skew and derate)
       9.0  bus_clk    port                bus                 data 38 ps against clock +16 ps (skew and derate)
       9.1  bus_clk    port                bus                 data 38 ps against clock +16 ps (skew and derate)

The clock gate enables differ in two places. The worst gate enable setup
path, a core reset term into the register file's gate, has +95.0 ps on
the change's layout against +102.5 ps on release 1.2's, and the flag's
gate is the worst gate enable at hold with +68.9 ps (release 1.2's worst
is +142.6 ps).

The patch's own paths, from ``make change-paths`` (commit c75fac0, run
in the same clone after the run, on the same final DEFs), with the same
pins on release 1.2's layout:

.. code-block:: text

   change paths: PASS, 6 of 6 pins timed with positive setup slack at slow, worst 86.0 ps
   change paths: PASS, 6 of 6 pins timed with positive hold slack at fast, worst 25.2 ps

=====================================  =========  ===========  =========  ===========
Endpoint                               Setup, SS  Release 1.2  Hold, FF   Release 1.2
=====================================  =========  ===========  =========  ===========
``rdata_hold[0]``                      +90.4      +148.3       +50.0      +34.9
``rdata_hold[24]``                     +86.0      +172.3       +37.0      +38.2
``err_hold``                           +287.7     +315.1       +34.3      +34.4
flag register, data input              +225.9     untimed      +46.1      untimed
flag register, from its output         +560.6     untimed      +25.2      untimed
flag gate enable                       +254.5     untimed      +72.4      untimed
=====================================  =========  ===========  =========  ===========

The patch's worst setup, +86.0 ps at ``rdata_hold[24]``, lies 52 ps
above the block's worst at SS, and its worst hold, +25.2 ps from the flag
register into the next flop of its chain, 14 ps above the block's worst
at FF. On release 1.2's layout the spare flop and gate are unused and
untimed.

Power by group
==============

Power by group, in mW, from ``make power-units`` on each configuration's
power check on the workload at TT (clock cells counted as clock):

==============  ===========  ===========
Group           Release 1.2  Release 1.3
==============  ===========  ===========
sequential      16.343       16.343
clock           9.079        9.080
combinational   17.949       17.949
SRAMs           54.783       54.783
total           98.154       98.155
logic           43.372       43.372
==============  ===========  ===========

Both matched 543,109 instances of the layout. The register file's unit
draws 0.211 mW in both.

Picture
=======

``make layout_change_picture`` in the clone drew the changed nets over
the block, whole and around the register file. Both pictures are byte
for byte ``doc/layout_change.png`` and ``doc/layout_change_detail.png``
(564 x 418 pixels for the detail, 766 wire segments of the change and 27
used spares drawn).

DRC windows
===========

``make drc-windows`` in the clone, with the release run's DRC draw and
the four seed draws of run 22 (``make drc-seeds``, on the same final DEF
in the working build), found every window of the change in a draw. The
release draw held the same four windows as run 22's, c11_r12, c12_r11,
c11_r13 and c12_r13:

.. code-block:: text

   drc windows: PASS, each of the 15 windows with wires of the change was in a draw

The seed draws were not run again in the clone.

Test command
============

``make check`` ran last in the first clone and passed in 22 minutes,
the patched bench with its mutants and coverage among its steps:

.. code-block:: text

   check: 11 passed, 0 failed

Not done in this run
====================

- The seed draws of the DRC windows were not run again at the release
  commit; the coverage of the windows rests on run 22's seed draws of the
  same final DEF.
- ``make change-paths`` is not part of the release commit; it came one
  commit later and ran on the clone's final databases after the run.
- The items left open by runs 21 to 23 stand, as the README lists them.
