==========================
Run 02: First Placement
==========================

The 73,501-cell netlist was placed in a 270.54 x 135.27 um core (2:1,
49.93 % starting utilization after the scan swap), with the nine SRAMs at
the east end of the lane columns, pins by interface, taps, the M9 grid,
eight scan chains stitched by location, and timing repair at placement.

============================  ===========
Figure                        Value
============================  ===========
Setup WNS at SS, functional   -22.1 ps
Setup TNS at SS               -163.9 ps
Failing endpoints             8
Placed cell area              20,091 um2 (55 % of the core)
Congestion estimate           13.4 % of tracks, no overflow
============================  ===========

All eight failing endpoints lie in one detector square
(``g_lane[0].u_lane.u_det.u_square_q``, second stage), 37 cells deep
through a ripple chain of 16 full adders. Of the path's delay 690 ps is
logic and 44 ps wire, so placement could not mend it. Synthesis had
built the adder small because its estimate met the period with 2 ps to
spare.

The fix was to synthesize for 94 % of the period, which leaves the
estimate 58 ps of margin for 0.7 % more area (74,495 cells, 17,100 um2).
The miss of 22 ps was already within the 45 ps allowed at placement.

Two shift-mode paths failed by about 127 ps, from lockup latches into the
bus stages' scan-data pins, and the functional SDC showed the same paths
as unbounded crossings. The functional SDC now bounds them like the other
crossings, and the stitch was reworked in the next run.
