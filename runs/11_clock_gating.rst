=========================================
Run 11: Clock Gating Steps of Release 1.1
=========================================

The gating plan of the datasheet (section 8) was built in six steps, each
taken through the whole flow to the routed, ECO-repaired layout and read
after the clock tree with propagated clocks. The layout stages take about
seven minutes, so every step was judged on a routed build rather than at
placement. Power comes from the sign-off power check (TT, workload
activity) on the routed build, split by ``make power-units``. The flow's
own figures are at SS with the grade for setup and at FF for hold, after
the ECO stage, and the clock transition is the flow's report at SS.

Step 1: gates on the stations
=============================

The 47 new gates were hung on the existing stations beside the lane gate,
each on the station nearest the mean x position of its registers. The
placement does not keep the units inside their lane columns, so the west
station took 8 gates, lane 0's 10, lane 1's 19 and lane 2's 13.

The sign-off power check on this build gave 96.90 mW, of which the
macros take 54.78 mW, so the logic power fell from 55.67 to 42.12 mW
(target 44 mW). By group, against release 1.0 (run 10):

=================  ===============  ===============
Group              Release 1.0      Step 1
=================  ===============  ===============
Sequential         25.44 mW         15.72 mW
Clock tree         12.39 mW         8.09 mW
Combinational      17.84 mW         18.30 mW
Logic, total       55.67 mW         42.12 mW
=================  ===============  ===============

By unit, three lanes together, without the macros:

=================  ===============  ===============
Unit               Release 1.0      Step 1
=================  ===============  ===============
CIC                7.98 mW          4.48 mW
MAC engine         11.97 mW         7.87 mW
Detector           8.35 mW          4.95 mW
NCO                8.34 mW          7.90 mW
Sequencer          3.18 mW          1.69 mW
Register file      1.21 mW          0.20 mW
=================  ===============  ===============

The MAC engine and detector rows leave out the macros. The saving, 13.6
mW, is below the plan's 15.3 mW. The combinational power rose by 0.5 mW
with the hold cells, and the flops of a gated group still draw some
internal power from their data pins.

The station's buffer now drove up to 19 gate clock pins and two taps,
and its transition reached 60.3 ps at the gates' clock pins at SS
against the 50 ps limit. Setup was +24.0 ps at SS and hold +10.0 ps at
FF in the flow.

Step 2: a gate station beside each station
==========================================

Each station became a pair of buffers on the same arm: the station for
the taps and a gate station for the gates, so gated and free registers
keep the same depth below the arm. The worst clock transition fell to
48.1 ps. Setup, however, ended at +4.1 ps, on a multiplier path of lane
2's MAC engine. Hold cells had taken the worst slack from +21 ps after
the tree to +11 ps, and global routing repaired setup only below zero.

Step 3: setup margin at global routing
======================================

Setup repair at global routing now starts below 15 ps and repairs to that
margin. Setup ended at +26.6 ps and hold at +6.5 ps (functional) and
+4.0 ps (shift) at FF, with the worst clock transition still 48.1 ps.

Step 4: gate stations of the hub's cell
=======================================

The gate station serving 19 gates was the cell of the trunk buffers. With
the hub's stronger cell the worst clock transition fell to 44.9 ps in the
flow and to 39.7 ps in the project's own check with extracted wires at
every corner and mode. Setup ended at +30.9 ps at SS, hold at +7.4 ps
(functional) and +5.6 ps (shift) at FF, with no slew or capacitance
miss, and 106,602 cells placed. Its power check gave 96.45 mW, a logic
power of 41.67 mW.

A sign-off run of this layout then failed the electrical check on one
net: the scan mode tree, which both modes hold constant, so that the
flow's timer gave it no slew. An INVx1 that global placement had put on
it drove 150 um of wire, with 220 ps of transition at SS in sign-off.
The detailed placement stage now lifts the case analysis of the scan
mode as well as the scan enable for its electrical repair and holds both
trees as built. Sign-off then passed slack, electrical, parasitics and
corners, with setup +32.0 ps at SS and hold +7.0 ps at FF.

Step 5: one gate for the bands' phases and integrators
======================================================

The first whole sign-off run with the record stopped on an error of the
RTL match: sign-off's RTL reader kept the NCO phases and the CIC
integrators, whose four bands were written on four gated clocks, as 24
memories that it could not map (``$mem_v2``). The phases and the
integrators of the four bands now share one gate each, open in 44.7 % of
cycles, which gives up about 1.05 mW of the plan's saving and restores
the shared tree of paths from one band's state to another's. Each lane
has eight new gates, 29 in all with the five outside the lanes, and the
tree needs 99 pad cells where it needed 169.

The whole sign-off run of this layout with the record (commit 08488be)
passed 28 checks, with setup +39.7 ps at SS, hold +4.8 ps at FF, 97.08 mW
of power and 42.30 mW of logic power. It failed only the exceptions
check: the stitch of the gated design passes no scan chain from the ring
node into the bus stages, so the bound on that crossing matched no path.
The bound was dropped (commit 268564b), which leaves the layout as it
was (equal DEF checksum).

Step 6: hold floor on the routed design
=======================================

In the flow the hold of a scan output (``scan_out[4]``, shift mode) was
+0.9 ps at FF, and sign-off read +4.8 ps for the block. The ECO stage now
repairs hold wherever it is under 5 ps, to the 10 ps margin of the hold
stage, where it repaired only negative hold before. It inserted 1,786
cells and rerouted 3,458 nets with no router violation, and sign-off then
read setup +39.7 ps at SS and hold +11.0 ps at FF. This is the layout of
release 1.1.


The flow's figures of each step are given below, after the ECO stage.

=================================  ========  ========  ========  ========  ========  ========
Figure (flow)                      Step 1    Step 2    Step 3    Step 4    Step 5    Step 6
=================================  ========  ========  ========  ========  ========  ========
Setup at SS (ps)                   +24.0     +4.1      +26.6     +30.9     +33.3     +33.3
Hold at FF, functional (ps)        +10.0     +6.9      +6.5      +7.4      +5.3      +10.1
Hold at FF, shift (ps)             +10.0     +4.4      +4.0      +5.6      +0.9      +11.2
Clock transition at SS (ps)        60.3      48.1      48.1      44.9      42.9      42.9
Pad cells in the tree              169       169       169       169       99        99
Cells placed                       108,411   106,923   106,862   106,602   107,102   108,888
=================================  ========  ========  ========  ========  ========  ========

Mutants on the gating RTL
=========================

The mutant and coverage checks ran on the RTL of step 1 (commit 90275a5)
before any layout work: coverage 100 % of lines and branches, mutants 28
of 30 and 16 of 20 in the control draw, against bars of 26 and 14. The
prover could not take the survivors, because the design held the
memories of step 5's cause. The six survivors and their reasons:

=====  ============================================  ==========================================
No.    Mutant                                        Reason
=====  ============================================  ==========================================
18     test enable of one NCO phase gate stuck at    the bench holds ``scan_en`` low; the
       0                                             scan shift check sees it (planted fault
                                                     ``gate_test_enable_lost``, 6 of 8 chains)
21     ``scan_mode`` at one scan-out gate stuck at   as release 1.0's survivor 20; the scan
       0                                             shift check holds the outputs low
93     reset value of lane 0's first integrators     a constant offset of the first integrator
       stuck at 1                                    leaves a ramp that the two combs remove
                                                     from the third output of a band on; not
                                                     proved why the bench misses the first two
95     reset term of an NCO phase gate's enable      design review G2; the lockstep comparison
       removed                                       fails on it (its planted fault)
103    one band's load condition of the phases       the gate opens only in the cycles of that
       stuck at 1                                    condition or reset, so the mutant is
                                                     equivalent
104    ``read_product[1]`` reset value stuck at 0    as release 1.0's survivor 100
=====  ============================================  ==========================================

Build of a changed RTL
======================

A clone of commit cc120a6, placed with ``make place``, then had
``ID_WORD`` changed in the package and ran ``make gds`` alone. Synthesis
ran again on the changed file, and every stage after it ran because its
input had changed::

   stage synthesis: running (changed: rtl/imd_pkg.sv)
   stage outline: running (changed: build/imd/synth/imd_synth.v)
   stage 2_1_floorplan: running (changed: build/imd/floorplan/outline.tcl build/imd/synth/imd_synth.v)
   ...
   stage 3_2_dplace: running (changed: build/imd/3_1_gplace.odb)

Not run or not judged
=====================

The power check ran on steps 1, 4 and 5 and in the release run. Steps 2
and 3 changed only the top of the tree and a repair margin, and their
power was not measured. At steps 1 to 3 the gate enable paths were seen only as absent
from the flow's lists of worst paths, and they were read in full on
step 4 by ``make worst-paths``.
