===========================
Run 09: Release 1.0 Run
===========================

The release run was made from a fresh clone of commit e9c0a60 in an empty
build folder, with an empty home folder. It ran ``make check``, then
``make signoff SIGNOFF_FLAGS=--release``, which adds the planted faults
that need a layout, and then ``make handoff``. The sign-off command
refuses ``--record`` together with ``--release``, so the run compared its
figures with the record of run 08. ``make check`` took 14 minutes, and
synthesis, layout, the sign-off run and the own checks 86 minutes on
eight cores.

Against run 08 the run had the SRAM corner factors in the grade, the ECO
stage, the frozen outline in the floorplan settings, the new bench run
(``overload``) and the planted faults. The grade reaches synthesis too, so
the netlist came out at 74,312 cells against 74,486.

Verdict
=======

The verdict was SIGNOFF FAIL. Every check that judges the design passed,
among them the nine planted faults, and the one failure was the record of
figures:

.. code-block:: text

   PASS  faults       9 of 9 items passed, 721 s
   FAIL  record       18 of 19 items passed, 0 s
           fail excepted_endpoints: 212, recorded as 214 (within 0.02)
   SIGNOFF FAIL imd (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

The record held run 08's figures, from the earlier netlist and layout, and
the count of endpoints under exceptions moved from 214 to 212 with the new
netlist. The record was then renewed on the release layout itself, in the
release build, with ``signoff run signoff/imd.toml --only
exceptions,constrained --record``, which passed both checks and wrote the
four figures of those checks (212 excepted and 66,035 timed endpoints;
commit b2b4736). The other figures of the record lay within its tolerance
in the release run and were kept.

The project's own checks gave 6 passed, 0 failed:

======================  ==========================================================================
Check                   Verdict line
======================  ==========================================================================
Clock wire by layer     clock layers: PASS, every trunk net of 3 clocks on M6 and M7 apart from
                        pin access (237 trunk nets)
Clock transition        clock slew: PASS, every clock tree pin at or under 50 ps in 6 corner and
                        mode sessions (worst 39.8 ps at SS)
Vt mix                  vt mix: PASS, SLVT 3.07% of 105925 instances (limit 25%)
Layout figures          layout figures: PASS, utilization 50.05%, skew and insertion delay of 3
                        clocks at 2 corners
Scan shift              scan shift: PASS, 8 of 8 chains shift 32 or more known bits, 8 of 8
                        outputs held low by scan_mode
Four-state reset        reset xcheck: PASS
======================  ==========================================================================

Figures against run 05
======================

Run 05 was the last whole run before the closure work. The table gives its
figures against this run's.

==============================  ==================  ==================
Figure                          Run 05 (66b6ae2)    Run 09 (e9c0a60)
==============================  ==================  ==================
Checks failed                   3 and record        record only
Synthesized cells               74,486              74,312
Placed cells                    not recorded        105,925
Setup slack, func SS            +30.3 ps            +21.6 ps
Hold slack, func FF             not recorded        +8.6 ps
Hold slack, shift               -183 ps (SS)        +8.6 ps (FF)
Clock slew at registers, TT     not recorded        18.0 ps
Cell area (um2)                 14,410              14,716
Wire length (um)                538,355             544,557
Router and DRC violations       0                   0
Power, TT workload              109.1 mW            110.5 mW
IR drop, TT workload            1.02 %              0.95 %
Mutants killed                  26 of 30            29 of 30
Own checks                      5 of 6              6 of 6
Planted faults                  none                9 of 9 caught
==============================  ==================  ==================

The SRAM paths now carry 419 ps of clock to read data at the slow corner
(1.65 x 1.10 x 1.06 on the typical 218 ps) and kept their slack above
300 ps, so the worst paths are unchanged in kind. The ECO stage found no
miss on this layout and changed nothing. On the earlier build of the same
flow, from the previous netlist, it had repaired a shift-mode hold miss of
4.3 ps at the fast corner with 1,852 cells and 3,707 rerouted nets, with
no router violation.

Worst paths
===========

The ten worst setup paths at the slow corner and the five worst hold paths
at the fast corner, from ``make worst-paths`` on this layout, are listed by
the unit that launches and the unit that captures. Logic counts every cell
arc from the launching clock pin, and the clock column is the capture
clock's arrival less the launch clock's, after the period, which holds the
skew and the derates on the unshared clock path.

=====  ==========  ============  ============  ======  ======  =====================================
Kind   Slack (ps)  Start unit    End unit      Logic   Cells   Clock, capture less launch (ps)
=====  ==========  ============  ============  ======  ======  =====================================
setup  +23.8       lane 2 MAC    lane 2 MAC    824     28      -67
setup  +28.9       lane 2 MAC    lane 2 MAC    807     33      -67
setup  +29.9       lane 2 det.   lane 2 det.   814     26      -71
setup  +30.3       lane 2 MAC    lane 2 MAC    812     28      -67
setup  +33.6       lane 2 det.   lane 2 det.   805     29      -71
setup  +35.2       lane 2 MAC    lane 2 MAC    807     27      -67
setup  +36.7       lane 0 det.   lane 0 det.   815     29      -69
setup  +37.0       lane 0 MAC    lane 0 MAC    818     26      -70
setup  +37.4       lane 2 NCO    lane 2 mixer  812     29      -67
setup  +37.4       lane 0 NCO    lane 0 mixer  805     28      -69
hold   +9.5        lane 1 det.   lane 1 det.   31      n/a     +28
hold   +9.6        lane 2 det.   lane 2 det.   30      n/a     +28
hold   +9.6        broadcast     lane 0        31      n/a     +31
hold   +9.7        lane 0 NCO    lane 0 NCO    31      n/a     +30
hold   +9.8        lane 0 NCO    lane 0 NCO    30      n/a     +29
=====  ==========  ============  ============  ======  ======  =====================================

Every setup path is limited by its logic, 26 to 33 cells of about 810 ps
in the MAC engine's multiply-accumulate, the detector's square and log
pipeline and the NCO phase into the mixer, each within one lane. Wire
adds under 2 ps on each, and the clock column is mostly the end-of-life
and OCV derates on the unshared clock path, about 0.16 of it. The hold
paths are flop-to-flop pairs inside a unit whose capture clock arrives
about 30 ps late, held by the hold margin of 10 ps that the flow pads
to. The own session reads the slow corner's worst setup at +23.8 ps
against the sign-off command's +21.6 ps.

IR drop
=======

The limit of 2 % is judged by the sign-off command's drop check at the
typical corner with the workload's activity: 0.95 % (6.6 mV of 0.7 V) in
this run. The same workload at the slow corner gave 101.5 mW and 1.08 %
(6.8 mV of 0.63 V), from the sign-off command's power and drop checks with
the power corner set to SS, on the layout that the flow of commit ab56f26
built from the earlier 74,486-cell netlist, whose grid is the same. The
flow's own estimate after the final stage reads about 3.9 % at the slow
corner, because it takes the timer's default activity: 216 mW in all, 133
mW of it on combinational logic, where the workload gives about 15 mW.
The workload stays under 2 % at the slow corner, so the grid was left as
it is.

Hand-off
========

``make handoff`` then built every view from the final database and read
them back, in 11 minutes. The views and their sizes:

=================================  =========  ==================================================
View                               Size       Contents
=================================  =========  ==================================================
``imd_top.gds``                    148 MB     block merged with the kit's cells, as checked
``imd_top.lef``                    693 kB     abstract with pins, USE CLOCK and closed obstructions
``imd_top_slow.lib``               2.1 MB     timing view, slow corner with the grade
``imd_top_typical.lib``            2.1 MB     timing view, typical corner
``imd_top_fast.lib``               2.0 MB     timing view, fast corner
``imd_top.v``, ``imd_top_pg.v``    13, 44 MB  netlists without and with supply connections
``imd_top_CORNER.spef``            93 MB      parasitics of each of the three corners
``sdc/imd_MODE_CORNER.sdc``        3 to 8 kB  integrator's constraints, ports and clocks only
``sdc/grade.tcl``                  3 kB       the grade script
``imd_top_clock_wire.txt``         249 kB     clock wire by layer, final layout
=================================  =========  ==================================================

The read-back failed:

.. code-block:: text

   handoff readback: FAIL, 6 of 4332 figures beyond 5.0 ps or missing, largest difference 10.0 ps

All six are the hold side of ``ring_pwrite`` and ``ring_pwdata[30]``,
where the views ask the inputs to hold 10.0 ps (slow), 7.2 ps (typical)
and 5.5 ps (fast) longer after the ``ring_clk`` edge than flat timing of
the block needs. The views are pessimistic there and every other figure
agrees within 3.7 ps, but the cause was not found in this run, so the
read-back stays a listed miss.

Not run or not judged
=====================

- The record was not written in this run, because the sign-off command
  refuses it in a release run.
- The DRC deck ran on 79 of the die's 392 windows, as the sign-off command
  samples them.
- Mutant 100 (the reset of one pipeline valid of the MAC data path)
  survives, and mutant 20 (the ``scan_mode`` pin of a scan-out gate) is
  covered only by the own scan shift simulation.
- The RTL match rests on 20,000 random cycles for 1,132 of 49,185 compare
  points (the detector's square partial products).
- The ``layout.png`` picture was drawn from this run's final layout.
