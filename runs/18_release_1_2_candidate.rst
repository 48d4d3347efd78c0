=================================
Run 18: Release 1.2 Candidate Run
=================================

The release candidate is commit b850af4, which holds the record of
figures renewed on its layout (run 17). A clean clone of it, with an
empty build folder and an empty home folder, ran ``make gds`` (11
minutes), then ``make signoff SIGNOFF_FLAGS=--release`` and ``make
handoff`` side by side. A second clean clone of the same commit ran
``make gds`` alone. Both final DEFs, and that of the working build on
which run 17 recorded its figures, have the SHA-256 checksum
7bc3dd32bf05d5a5042b90d6c19e8cd0577c70581f87af01e30f464996fa7136, so
the release database is rebuilt exactly from its commit.

Sign-off
========

.. code-block:: text

   PASS  lock, size, design, structure, bench, placement, grid, macros
   PASS  coverage     6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  electrical   9 of 13 items passed, 987 s
           fail slew/func/SS: 5 pins over; worst
           g_lane[1].u_lane.u_cic.u_cg_integrator.u_icg/SE 0.1374 ns (at most 0.09)
   PASS  slack        45 of 45 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
           note: 1134 of 49213 compare points rest on 20000 random cycles
   PASS  routing, exceptions, constrained, clocks, sdc, corners, parasitics
   PASS  gatesim      22 of 22 items passed
   PASS  power        5 of 5 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 79 of the die's 392 windows
           note: 50253 markers lie in 15 rules that stock blocks break too
   PASS  mutants      2 of 2 items passed (survivors 21 and 100)
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   FAIL  faults       11 of 13 items passed, 1699 s
           error mac_ram_turned: the command fails without the fault:
           check-floorplan-built Error 1
           fail clock_net_heavy: the command exited with 0 and did not print
           'pins over 50 ps'
   PASS  record       20 of 20 items passed
   SIGNOFF FAIL imd (not signed off): 28 passed; failed: electrical, faults;
   not applicable: frozen, antenna, rebuilt, levels

The electrical check failed on the scan enable pins of five cells in lane
1's CIC, at 137 ps at SS and 96 ps at TT. The faults check found two
planted faults that were no catch. The floorplan check, which the fault
``mac_ram_turned`` plants into, already failed on the undamaged layout,
because it asked for a lockup latch behind the spare pairs. The fault
``clock_net_heavy`` tripled the parasitics of lane 2's south tap net,
which no longer took a clock pin over 50 ps once the spare gates had
taps of their own. Run 19 gives the causes and the fixes. The run's other figures are those of run 17, on the same final DEF:
setup +41.8 ps at SS, hold +10.3 ps, power 98.43 mW, logic power 43.65
mW, static drop 0.90 % (6.3 mV).

Hand-off views
==============

.. code-block:: text

   handoff readback: PASS, 4332 figures at 3 corners within 5.0 ps, largest
   difference 3.7 ps, 30 under bounds that the view cannot hold listed apart

Own checks
==========

The project's own checks then passed 10 of 10 (``check-own: failed:
none``): clock wire by layer (474 trunk nets, every one on M6 and M7),
clock transition at every tree pin (39.1 ps at SS, the worst at a lane 1
south tree buffer), Vt mix (SLVT 1.34 % of 110,971 instances), layout
figures (starting utilization 50.09 %, 142 spare flop clock pins left out
in functional mode), the scan shift simulation (8 of 8 chains), the
four-state reset simulation, the lockstep comparison with release 1.0
(15 of 15 runs, 11,171,783 clock edges compared), the formal comparison
with release 1.0 (16,809 points proved), the gate duty check (32 of 32
gates) and the spare check.

Power by group
==============

The power check on the workload at TT, against release 1.1 (run 13), in
mW:

===============  ===========  ===========
Group            Release 1.1  Candidate
===============  ===========  ===========
Sequential       16.28        16.39
Clock tree       8.44         9.03
Combinational    17.86        18.23
Logic            42.59        43.65
SRAMs            54.79        54.78
Total            97.37        98.43
===============  ===========  ===========

Spares
======

The spare check on the same final DEF:

.. code-block:: text

   function  spares  worst_um   over
   inv          284     22.60      0
   buf          142     23.54      0
   nand2        213     22.41      0
   nor2         213     22.38      0
   aoi22         71     22.76      0
   oai22         71     22.76      0
   xor2          71     22.73      0
   xnor2         71     22.68      0
   sdf          142     22.41      0
   icg           71     22.71      0
   tielo         71     22.65      0
   tiehi         71     22.76      0
   spare check: PASS, 71 clusters, 1491 spares as planned, reach at most
   23.5 um (buf), detector and ring area at 1.00 of the uniform density

The clock wire report of the final layout:

.. code-block:: text

   clock      trunks leaves  mixed failed   on_trunk     access    outside  leaf_wire
   core_clk      440   1341      0      0   13274.12      86.94       0.00   17239.69
   bus_clk        20     40      0      0     532.03       3.47       0.00     473.05
   ring_clk       14     15      0      0     300.68       1.53       0.00     126.69
   clock layers: PASS, every trunk net of 3 clocks on M6 and M7 apart from pin access

The routed layout is ``doc/layout.png``, and ``doc/layout_spares.png``
frames the spare clusters on it.
