===================================================
Run 25: First Synthesis of the Four-Lane Derivative
===================================================

The four-lane derivative is built as two levels (datasheet section 11).
Each was synthesized at the slow corner with the LVT and SLVT libraries:
the lane block ``imd4_lane`` by the released synthesis script with its own
constraints and port budgets (``make imd4-lane-synth``), and the top
``imd4_top`` by the derivative's script, which keeps the four lanes as
black-box instances timed on the lane's slow view and keeps the sixteen
revision cells (``make imd4-synth``). The cell counts stand against the
planned sizes and the cell settings of the locked limits, which are twice
the planned sizes.

=================  ========  ============  ======  ========  ==========  ============
Level              Cells     Area (um2)    Flops   SLVT      Planned     Setting
=================  ========  ============  ======  ========  ==========  ============
``imd4_lane``      22,266    5,285.5       4,541   11.3 %    22,500      45,000
``imd4`` (top)     7,680     1,269.7       2,648   2.5 %     8,300       16,600
whole block        96,744                  20,812            98,300
=================  ========  ============  ======  ========  ==========  ============

The lane's area holds its three SRAMs (3 x 702.24 um2), and the top's
holds none. The whole block counts four lanes and the top, against 98,151
cells of the flat four-lane netlist of run 01. The top's estimate was
+8.3 ps at first and +31.9 ps after the lane reset stages of run 27, and
the lane's +11.0 ps. The top keeps all 16 revision cells (the target fails
unless it does, seen failing with 17 expected), and a copy of its netlist
with one revision bit's net moved from its tie-low to its tie-high cell
read ``REVISION`` = 0x08 in the simulator, the only difference.

Outline
=======

The first outline was derived from a probe synthesis of the lane with 300
ps on every port, which gave 20,827 cells and 5,162.4 um2. Its scan
netlist (4,541 flops at 0.0729 um2 more each as scan flops) and its SRAMs
gave 5,493 um2, and the lane outline of 70.20 x 135.81 um that the
channels left was to start at 57.6 %. The lane synthesized with its
derived port budgets is larger, and its floorplan started at 59.36 %,
over the ceiling of about 58 %. A trial with the probe's budgets gave
22,729 cells at the same area, so the budgets are not the cause. The
whole block started at 50.88 % on the first outline (own check
``check-own-imd4``). The second outline of run 29 gives the lane 2.70 um
more height.

Not run here: equivalence of either synthesized netlist (CI proves the
placed lane's, and the sign-off runs of run 28 prove both levels').
