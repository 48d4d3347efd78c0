===================================
Run 27: Four-Lane Top, First Passes
===================================

The top ``imd4`` places the four hardened lanes in a row and holds the
shared logic in the channels and bands around them (datasheet section
12.4). Its stages are in ``flow/imd4`` (``make imd4-gds``), and a pass
from the netlist to GDS takes about 12 minutes on 4 threads. The lanes
are read as the views of the lane of run 26. Four passes were judged,
each from the causes that the one before showed.

Pass 1, first outline
=====================

On the core of 307.80 x 153.90 um the router found no access to the M7
pins of lanes 0, 2 and 3 (DRT-0073 on 405 pins). The lane pitch of 75.60
um is a whole number of sites, M5 tracks and M9 straps, but not of M7
tracks (0.064 um), so the lanes were moved by a few sites onto the M7
tracks and the M9 straps joined in the halo strips. The east band of 2.70
um held one flop of the second bus stage a row, and the west band of 8.10
um was full. The synchronized core reset missed the lanes' 200 ps input
budget by up to 97 ps, and the paths from the lockup latches into the
lanes' scan inputs set the functional worst slack.

Pass 2, wider bands
===================

The core grew to 313.20 x 156.60 um with the lane outline unchanged: a
west band of 10.80 um, an east band of 5.40 um and a north channel of
14.31 um. The clock trunks' non-default rule keeps the default width and
doubles the spacing, because M6 and M7 allow no width between 0.032 and
0.16 um and the router had written the doubled width back as a taper.
The lanes' scan inputs take the scan ports' functional bound, with its
proof (the lane's equivalence check with ``scan_en`` held low, against an
RTL that does not read ``scan_in``). Global routing then split its
overflow as the table shows, by region of the die.

==============================  ========  ========
Overflow, sum over gcells       Pass 1    Pass 2
==============================  ========  ========
bus band over the lanes         3,594     2,726
east band                       3,830     703
north channel                   2,286     609
south channel                   610       725
west band                       962       0
lanes outside the band          735       22
gaps                            0         41
==============================  ========  ========

The bus band keeps its share because the lane leaves only 212 straight
M6 tracks across itself between y 8 and 32 um, where its supply stacks
land on M6, against 257 bus wires and the bus clock trunk. Only the
lane's second outline (run 29) mends it. The reset into lane 3 still
missed by 102 ps with the synchronizer in any one place, since the
sequencer's synchronous reset then lay too far from it.

Pass 3, lane reset stages
=========================

Each lane's reset now passes one register stage below the lane,
asserted asynchronously and released one edge after the rest of the
core (datasheet section 11.2). The bench and the comparison with release
1.3 passed with it (12 of 12 runs each). The paths into the lockup
latches ahead of the lanes take the same bound as the lanes' scan inputs,
on the same proof. Placed setup at SS went from -302 ps to +5.0 ps, and
after the trees it read +48.6 ps. Shift mode then missed hold by 100 ps
from the ring node into the register file, because both share
``scan_clk`` there and the core registers stand about 390 ps late, at
the lanes' insertion delay.

Pass 4, ring tap
================

The ring clock's tap is padded to the core registers' aim (407 ps at
placement), which the ring's 4.0 ns budgets allow and which costs nothing
across the asynchronous crossing in functional mode.

====================================  ==========  ==========  ==========  ==========
Flow's figure                         Pass 1      Pass 2      Pass 3      Pass 4
====================================  ==========  ==========  ==========  ==========
Placed setup at SS                    -209 ps     -302 ps     +5.0 ps     +5.0 ps
Global route overflow (tracks)        13,376      4,485       5,078       5,078
Router violations                     51,583      37,945      35,029      35,553
Setup at SS, func                     -226.7 ps   -154.5 ps   +13.0 ps    +22.9 ps
Hold at SS, func                      -128.0 ps   -65.0 ps    +7.6 ps     +7.1 ps
Hold at FF, func                      -89.6 ps    -44.0 ps    +1.2 ps     +4.5 ps
Hold at SS, shift                     -134 ps     not read    -100.5 ps   +12.6 ps
Hold at FF, shift                     -89.6 ps    not read    -84.9 ps    +4.5 ps
Clock transition at SS, worst         82.1 ps     66.5 ps     69.5 ps     67.2 ps
====================================  ==========  ==========  ==========  ==========

The figures come from the flow's final reports on wires that still hold
the router's violations, so their parasitics are those of a faulty
route. Pass 4 is the top of the first full pass (run 28). Its worst
clock transition is on the bus clock trunk over lane 2, over the 50 ps
limit, and most router violations lie in the bus band, the south
channel and the east band.

Not done: the denser via stacks at the bus repeaters and the sequencer
that the grid plan names, the ECO stage of the top, and a check of the
top at zero router violations.
