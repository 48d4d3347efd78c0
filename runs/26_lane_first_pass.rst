===================================
Run 26: Lane Block, First Full Pass
===================================

The lane block ``imd4_lane`` was taken from its netlist of run 25 to GDS
and its hand-off views on the first outline, 70.20 x 135.81 um with the
core on the die (datasheet section 12.3). The detector pair stands at the
north edge and the MAC SRAM at the south edge, all with their pins facing
west, the pins face the top's north and south channels, and M6 is kept
free between lane y 8 and 32 um for the top's transmit bus. The grid has
M8 and M9 straps with via stacks to the rails and SRAM pins, and its M9
straps at 5.40 um are the lane's supply pins. The flow stages are in
``flow/imd4_lane`` (``make imd4-lane-views``), and each takes about a
minute on 8 threads.

Steps
=====

The first whole sign-off run failed design, coverage, ir and record. The
design file lacked its flow and goal keys, and the bench's close_frames
run failed once under coverage and passed in every later run. IR read
7.39 % on VSS at a spare clock gate in the bottom row, because the rails
on the lane's top and bottom edges get no via stack under the edge pins,
so the two edge rows now hold no cell that draws current (0.79 % after).
The second run failed electrical alone, on 20 pins of the ``scan_en``
tree up to 101.3 ps, which the setup repair added at placement had left
behind. The electrical repair now runs again after it. The clock pin was
moved west of the detector pair's pin channel with the root right below
it, which took the root's input slew at SS from 50 ps to under 40 ps, and
tree buffers that the builder put into the bus band are moved to its edge.

========================================  ==========  ==========  ==========
Figure                                    Run 1       Run 2       Run 3
========================================  ==========  ==========  ==========
Setup at SS, sign-off                     not kept    +47.4 ps    +34.8 ps
Hold at FF, sign-off                      not kept    +11.7 ps    +6.3 ps
IR drop, worst rail                       7.39 %      0.79 %      0.76 %
Data transition over 90 ps at SS          not kept    20 pins     0 pins
Failed checks                             4           2           0
Peak memory                               4.43 GB     4.45 GB     4.42 GB
Wall time, -j 8                           52 min      57 min      43 min
========================================  ==========  ==========  ==========

Run 1's report was overwritten by run 2 before its figures were kept. Run 3 is the whole sign-off run of the first full pass (run 28), on the
final DEF with SHA-256 fdd6360a...dd1b38. The flow's own figures on it
are +43 ps of setup at SS after placement, before the tree, and +31.2 ps
of setup at SS and +5.5 ps of hold at FF after routing, with 0 router
violations, clock transition at most 40.3 ps at SS, 113 trunk nets on M6
and M7 only, and 68 % utilization after routing. The floorplan started
at 59.36 %, over the ceiling of about 58 %, which the second outline of
run 29 mends.

Not checked here: the read-back of the views against flat timing of the
lane alone (the top's flat timing of run 28 reads the lanes' netlists and
parasitics).
