=========================
Run 16: Spare Cell Layout
=========================

Release 1.2 adds spare cell clusters to release 1.1's design without
changing its RTL (datasheet section 9). The steps below were judged at
global routing, with the tree built and the clocks propagated, and then
on the routed layout with sign-off's checks run alone (``--only``) in
build folders of their own. The layout stages take about 9 minutes from
the netlist.

Steps
=====

The first insertion placed 65 clusters on a grid and moved each spare
gate, once the leaf trees stood, onto the leaf net whose buffer stood
nearest. Global routing met setup at SS with +24.7 ps, but a spare gate's
clock pin saw 76 ps of transition where its leaf net ran far, and a
spare clock net 131 ps, because the lockup latch that the stitch put on
it stood beside the next flop of the chain, far away.

Hanging the spare gates on their station's tap before the trees, as
registers, left the leaf trees to take them: they stretched the south
trees, which clock few free registers, to 87 ps at a tree pin. Moving
each gate after the trees to a free register's leaf net, or to a leaf
buffer of its own fed from the level above, left up to 80 ps at the new
buffers' inputs. The design review of the datasheet section found the
first of these and the planner's sampling fault (findings R1 and R2):
the planner sampled every fourth row statement, which never reaches two
of the row pieces between the SRAMs, so the placed design reached 28.9 um
from the south-east corner.

The layout now kept has 71 clusters from a planner that samples every
row piece and keeps 3 um for a cluster's spread, and a spare tap beside
each register tap whose leaf trees take the spare gates only. On it,
global routing met setup with +38.4 ps and 39 edges over the derated
capacity, all with free tracks, and the routed flow gave +44.8 ps at SS
with no transition repair left. Sign-off's checks run alone then gave:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 62 s
   ERROR equiv        5 of 6 items passed, 300 s
           error registers: 74 of 16321 registers' next states are undecided:
           spare_r0_c00_sdf_1, spare_r0_c01_sdf_1, ... and 69 more
   PASS  rtl          7 of 7 items passed, 1136 s
   PASS  gatesim      22 of 22 items passed, 1714 s
   FAIL  slack        43 of 45 items passed, 722 s
           fail hold/shift/FF: -0.001591 ns (at least 0), scan_in[0] to
           u_seq.port_i[11]$_DFF_P_/SI; 2 of 32792 endpoints miss
   FAIL  constrained  74 endpoints are unconstrained in shift mode, the
           scan inputs behind a lockup latch on a spare clock
   PASS  power, ir, placement, grid, macros, routing, electrical, sdc

The structure check lists nothing for the spares: it finds no constant
output among them, since their outputs drive no port, so the
configuration holds no entry for them. The other three findings had
these causes and fixes.

- The stitch ordered each spare pair with the free registers near it and
  put a lockup latch on each side. A spare flop then fed a register's scan
  input, and the equivalence check, holding ``scan_en`` at 0, could not
  decide a register that has no counterpart and takes no functional edge.
  The latch behind a pair, clocked by the spare clock, left the next scan
  input unconstrained in shift mode. The spare pairs now end each chain,
  behind one lockup latch, and no latch follows them.
- Sign-off read the hold of two chain heads from ``scan_in`` 8 ps below
  the flow's figure, which the ECO floor of 5 ps did not cover, and on
  the next layout 15 ps below it (-3.1 ps at SS). Sign-off counts the
  input budget from another register's clock near the mean arrival. The
  hold repair and the ECO now hold the paths from the scan inputs to a
  margin of 25 ps more.

With the spare pairs at the chain ends, the equivalence check passed (6
of 6 items), but the constrained check then found the eight scan outputs
unconstrained in shift mode. The sign-off timer takes a clock gate whose
enable is tied low for a closed gate, whatever its test enable, so the
spare flops had no shift clock there, where the flow's timer gave them
one. A probe on the routed database with each spare gate's enable moved
to ``scan_en`` gave the scan output paths their clock (5.48 ns of setup
slack). Each spare gate's enable is now ``scan_en``, which keeps the gate
closed in functional mode. The project's layout figures check stopped on
the spare flops' missing arrival in functional mode, where their gate is
held closed; it now counts them apart (142 pins at each corner) and lists
them.

The other checks run alone on the layout before the enable change passed:
rtl (1,205 of 49,577 points on random cycles), gatesim, crossings,
electrical, LVS, DRC, placement, grid, macros, routing, power and IR
drop. The power check gave 98.46 mW, with logic power 43.68 mW against
the 44 mW target and 42.59 mW in release 1.1: the clock tree takes
9.2 mW against 8.44 mW, for the spare taps, their leaf trees and the 71
gates' clock pins.

.. code-block:: text

   spare check: PASS, 71 clusters, 1491 spares as planned, reach at most
   23.5 um (buf), detector and ring area at 1.00 of the uniform density
