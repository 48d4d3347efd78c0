=================================================================
Fellhorn-IMD Intermodulation Detector Bank: Integration Notes
=================================================================

1 Block
=======

Fellhorn-IMD is delivered as one hardened block, the sign-off level
``imd`` with top module ``imd_top``, implemented flat on ASAP7 for 1.1 GHz
at the slow corner under the long-life grade. It holds three order lanes
with nine ``fakeram_256x64`` SRAMs, the feed-through of the 256-bit
transmit bus and 71 clusters of spare cells for metal-only changes. The
netlist of release 1.2 has 75,190 synthesized cells, the same as that of
release 1.1. The routed block has 110,970 placed cells without fill and taps,
the nine SRAMs and 1,491 spare cells among them (run 20, section 14),
where release 1.1 had 108,888 (run 13). The SoC carries one such bank,
and it serves all four receive bands.

The outline is a 2:1 rectangle with the long side east-west, sized at the
first synthesis for 50 % starting utilization and fixed at RTL freeze.
The die is 276.48 x 138.24 um around a core of 271.08 x 135.54 um, so the
rows stand 2.70 um inside the west and east edges and 1.35 um inside the
north and south edges. The ports, registers and the rules that the
neighbouring blocks must keep are specified in Fellhorn-IMD
Intermodulation Detector Bank: Interface, and the function in Fellhorn-IMD
Intermodulation Detector Bank: Datasheet.

The figures in these notes are those of release 1.2, which adds the spare
cells of section 15 to release 1.1 and keeps its RTL, outline, pins and
power grid. They come from the layout of its release commit be3c35e,
whose whole release run (run 20) ended in SIGNOFF PASS, unless a section
names another run. Figures of the earlier candidate b850af4 (runs 17 and
18), whose layout differs only in the scan control trees, are named as
such. Figures of release 1.1
stand beside them for comparison, named as such, from its release runs:
run 12 at commit b1e535f and run 13 at commit dafbdbd, which built the
same final layout, and whose whole sign-off run (run 13) ended in SIGNOFF
PASS. Figures of release 1.0 (runs 09 and 10, commits e9c0a60 and
b2b4736) stand only beside those of later releases, named as such.

2 Edges and Pins
================

Each interface has its own edge, and pins alternate between the edge's
two layers. The table gives the pins of the LEF view by edge, with their
span along the edge, counted from the south end of the west and east
edges and from the west end of the north and south edges.

=====  ======================================  =====  ======  ===============
Edge   Pins                                    Count  Layers  Span (um)
=====  ======================================  =====  ======  ===============
west   ``txb_in_data``, ``txb_in_valid``       257    M4, M6  2.36 to 55.36
west   ``bus_clk``                             1      M6      55.57
west   ``core_clk``                            1      M4      67.79
west   ``core_rst_n``                          1      M6      71.82
west   ``rx_valid``, ``rx_i``, ``rx_q``        116    M4, M6  77.24 to 132.50
west   ``frm_bin``, ``frm_strobe``             7      M4, M6  133.02 to 135.90
east   ``txb_out_data``, ``txb_out_valid``     257    M4, M6  2.36 to 55.36
north  ``ring_clk``, ``ring_rst_n``            2      M5, M7  93.56 to 94.03
north  ``ring_psel`` to ``ring_pwdata``        51     M5, M7  94.48 to 117.47
north  ``ring_prdata``, ``ring_pready``,       34     M5, M7  117.90 to 133.07
       ``ring_pslverr``
south  ``scan_in``                             8      M5      17.24 to 258.20
south  ``scan_out``                            8      M7      18.26 to 259.22
south  ``scan_en``, ``scan_mode``              2      M5, M7  132.06 to 133.07
=====  ======================================  =====  ======  ===============

Each bus exit pin lies at the height of its entry pin, so the bus runs
straight across. Chain k has its ``scan_in`` and ``scan_out`` pins
together, about 1 um apart, near the middle of its eighth of the width.
The LEF view gives every pin's shape. The clock pins carry ``USE CLOCK``,
and the supply pins ``USE POWER`` and ``USE GROUND``.

3 Clocks
========

The block has three clocks, which are asynchronous to one another. No
phase relation between them is assumed, and the only crossings are the
ring node's request and acknowledge and its core-in-reset flag, each
through a two-flop synchronizer. The table gives each clock's source.

==============  =======================  =========================================  ======
Clock           Frequency                Source                                     Pin
==============  =======================  =========================================  ======
``core_clk``    1.1 GHz (909 ps)         the core clock of the RX front end and     west
                                         the frame timer, which are synchronous
                                         to it
``bus_clk``     983.04 MHz (1017.25 ps)  the clock of the transmit bus between      west
                                         the TX block and the JESD transmitter
``ring_clk``    100 MHz (10 ns)          the clock of the register ring             north
==============  =======================  =========================================  ======

The port budgets count from the mean clock arrival at the block's
registers, so the chip's tree is balanced to that arrival at each clock
pin. The insertion delay at the register clock pins is given below for
each corner, as the project's own skew and insertion delay check measured
it on release 1.2's release layout (run 20), with a
``BUFx2_ASAP7_75t_L`` driving each clock pin. Clock gates and SRAM clock
pins are left out of the register figures, and so are the clock pins of
the 142 spare flops, whose gates are closed in functional mode. The last column is the mean
arrival with the pin driven by an ideal source, as the timing views and
the integrator's constraints count it, from the view session of each
corner. Spread is the largest arrival less the smallest, and skew is the
timer's setup skew, which adds the clock uncertainty. Times are in ps.

=======  ============  ========  ========  ========  ========  ========  ============
Corner   Clock         Min       Max       Mean      Spread    Skew      Mean, views
=======  ============  ========  ========  ========  ========  ========  ============
slow     ``core_clk``  313.9     353.6     334.1     39.7      249.4     332.5
slow     ``bus_clk``   215.0     218.1     216.5     3.1       64.5      207.4
slow     ``ring_clk``  144.5     147.3     145.3     2.8       321.7     137.9
typical  ``core_clk``  228.0     260.7     244.3     32.7      181.7     247.5
typical  ``bus_clk``   152.2     162.4     157.3     10.3      40.9      154.3
typical  ``ring_clk``  104.8     107.2     105.3     2.4       312.1     101.7
fast     ``core_clk``  184.3     212.8     198.4     28.5      151.4     204.2
fast     ``bus_clk``   119.2     133.8     126.5     14.5      37.8      127.1
fast     ``ring_clk``  84.3      86.3      84.7      2.0       309.6     83.1
=======  ============  ========  ========  ========  ========  ========  ============

A gated register takes its clock through a gate station and a clock gate
where a free one takes a station and a tap buffer, and the taps and
gated nets are evened out with pad cells, so the spread of the core clock
(39.7 ps at SS in release 1.2) stays near that of release 1.1 (34.1 ps,
run 12) and release 1.0 (35.0 ps). In release 1.1 the slow corner gave
316.4 to 350.5 ps at the core clock's registers and a mean of 333.9 ps in
the views.
Release 1.0's release layout gave 315.9 to 350.9 ps at SS and 186.1 to
209.3 ps at FF, and its typical corner was not measured.

In scan shift mode the tester drives all three clock ports at 100 MHz from
one source, timed as one clock ``scan_clk`` whose mean arrival over every
register, with an ideal source, is 327.6, 243.9 and 201.2 ps at the slow,
typical and fast corners (view sessions of release 1.2, run 20), against
328.7, 244.9 and 202.1 ps in release 1.1 (run 12).

The clock trunks of all three clocks are routed on M6 and M7 only. The
core clock enters on the west edge and runs as a horizontal M6 trunk along
the middle of the block, through a hub, to an arm in each lane column.
Each arm drives a station, whose vertical M7 branch feeds a north and a
south tap, and beside it a gate station, which drives the clock gates of
the registers nearest it. Each lane's NCO, mixer, CIC and MAC engine run
behind the lane's clock gate, and 29 more gates clock the NCO phases, the
CIC integrators and combs, the CIC output queue, the MAC sequencer's
context, the detectors' valid bits and update operands, the sequencer's
FIFOs and the register file's configuration at the rate at which they
load (Fellhorn-IMD Intermodulation Detector Bank: Datasheet, section 8).
Every register is the same number of cells below its arm, gated or not,
and the taps and gated nets are evened out with pad cells. The gates'
enables are functions of the block's own state, so the chip's tree needs
no knowledge of them, and in scan shift mode ``scan_en`` opens every gate.
The 71 spare clock gates of section 15 hang on spare taps beside the
register taps, at the registers' depth below their station. Their enable
and test enable are both on ``scan_en``, which is low in functional mode,
so they pass no clock edge there.

4 Resets
========

The block has two resets, ``core_rst_n`` and ``ring_rst_n``, both active
low. Each is asserted asynchronously and released through a two-stage
synchronizer in its own domain, and every other register of the domain is
cleared synchronously. The clock of a domain must therefore run while its
reset is asserted. The table gives each reset's minimum length and what it
does when it is asserted alone.

==============  =======================  ==========================================  ==========================================
Reset           Minimum length           Clears                                      Effect when asserted alone
==============  =======================  ==========================================  ==========================================
``core_rst_n``  16 ``core_clk`` cycles   sequencer, lanes, detectors, register       The ring keeps working. Every access ends
                                         file, configuration, valid bits, frame      with ``ring_pslverr`` from the third
                                         counter and sticky flags                    ``ring_clk`` edge after the fall until the
                                                                                     fourth edge after the rise, and the
                                                                                     configuration must be written again.
``ring_rst_n``  4 ``ring_clk`` cycles    ring node only                              The core keeps its state and
                                                                                     configuration. An access in flight is
                                                                                     abandoned, and one that the core has
                                                                                     taken completes there unanswered.
==============  =======================  ==========================================  ==========================================

The resets may be asserted in any order and at any time, alone or
together. While the synchronized core reset is asserted every lane clock
gate is held open, so a disabled lane is cleared too. The transmit bus has
no reset and carries whatever the TX block drives, so the TX block's own
reset reaches ``txb_out_*`` after two ``bus_clk`` cycles. In
``scan_mode`` both synchronizers are bypassed by their reset ports.

A start-up that keeps these rules runs as follows:

1. Assert both resets with the clocks running, for at least the minimum
   lengths.
2. Release them in any order.
3. From the fifth ``ring_clk`` edge after ``core_rst_n`` rises the ring is
   served. Read ``ID`` to confirm it.
4. Write ``FREQ`` and ``SHIFT`` of each lane and then ``LANE_EN`` before
   the first frame start. Before that frame start an enable takes effect at
   once, so the filters settle before the first frame.
5. Start the frame timer. The first strobe with ``frm_bin`` = 0 starts the
   first frame, and its results are readable after the second frame start.

5 Transmit Bus Feed-Through
===========================

The 256-bit transmit bus from the TX block to the JESD transmitter crosses
the whole block from west to east. ``txb_in_data`` and ``txb_in_valid``
pass through exactly two ``bus_clk`` register stages, flop to flop with no
logic between, so a value leaves on ``txb_out_*`` two bus cycles after it
entered. Neither stage has a reset. The stages are placed as the table
shows, which gives the cell origins in the final layout of run 20. The
wire of about 260 um between them runs with repeaters on a band of M6
tracks along the south side, clear of the core clock trunk.

=======  =====  ===================  ===================
Stage    Flops  x (um)               y (um)
=======  =====  ===================  ===================
first    257    2.81 to 6.75         1.89 to 55.35
second   257    268.38 to 272.27     1.35 to 55.89
=======  =====  ===================  ===================

The TX block must deliver the bus within its input budget of 509 ps and
the JESD transmitter must take it within the output budget of 509 ps, both
counted from the mean arrival of ``bus_clk`` at the stages. The table
gives what the routed block of release 1.2 leaves to each neighbour at the
slow corner for setup and at the fast corner for hold, as ``make
bus-budgets`` measured it on release 1.2's final layout (run 21), from
flat timing with the parasitics that the project's own checks extract.
Each figure is the worst of the 257 pins on each side, counted from the
mean arrival of ``bus_clk`` at the 514 stage flops and two lockup latches
(198.5 ps at SS and 117.9 ps at FF), with T the period of 1017.25 ps.

================================  ========  =====================================================
Side and check                    Budget    Left to the neighbour
================================  ========  =====================================================
west, setup (slow)                509 ps    821.6 ps: the entry pins must be reached by 1020.1 ps
                                            after the clock edge at ``bus_clk``
west, hold (fast)                 0 ps      26.2 ps: the entry pins may change from 91.7 ps after
                                            that edge
east, setup (slow)                509 ps    620.9 ps: the exit pins settle 564.4 ps after that
                                            edge and the JESD flops capture one period later
east, hold (fast)                 0 ps      117.0 ps: the exit pins hold their value until
                                            242.9 ps after that edge
================================  ========  =====================================================

The figures follow from these formulas. West setup is the latest arrival
at the entry pins that still meets the first stage, the arrival plus its
setup slack, less the mean arrival. West hold is the mean arrival less the
earliest arrival that still meets hold. East setup is T less the 30.5 ps
of setup uncertainty less the time from the mean arrival to the settled
exit pins. East hold is the time from the mean arrival to the first
change at the exit pins, less the 8 ps of hold uncertainty.

Release 1.1's table (run 13) gave 806.1, 30.0, 611.2 and 128.5 ps. Its
east hold figure did not take off the hold uncertainty, and its east
setup figure came from the slow timing view. The views' own extraction
gives the bus clock about 9 ps more insertion at SS and the exit paths
about 20 ps more than the checks' extraction, so by release 1.1's method
release 1.2 leaves 813.7, 31.5, 606.0 and 123.2 ps (131.2 ps with the hold
uncertainty left in). Every figure meets its budget by either extraction,
and the chip should take the smaller of the two. Release 1.3 changes no
wire of the bus (section 16).

6 Scan
======

The block has full scan with eight chains, stitched by location, one
vertical strip of the block to a chain. Chain k runs from ``scan_in[k]``
to ``scan_out[k]``. A lockup latch (``DLLx1_ASAP7_75t_L``) stands wherever
a chain passes from one clock tree to another, and the bus registers come
last among the registers of their chains. Every flop is on a chain except
the flops of the reset synchronizers and of the core-in-reset flag, and no
chain ends on a synchronizer's first stage. The chains of the release
layout (run 20) are listed below, as the project's scan shift simulation
counted them on the scan chain report of its layout run. The scan flop
of ASAP7 has only an inverted output, so each flop inverts the value that
it passes on, and the last column tells whether a value leaves the chain
inverted.

=====  =====  ========  ========
Chain  Flops  Lockups   Inverted
=====  =====  ========  ========
0      2026   12        no
1      2026   8         no
2      2026   7         no
3      2026   12        no
4      2026   12        no
5      2026   8         no
6      2026   9         no
7      2026   7         no
=====  =====  ========  ========

The 142 spare flops of section 15 end the chains. Each chain ends with the
spare pairs of its strip, behind one lockup latch, and no latch follows
them. A spare flop takes its clock from its cluster's spare clock gate,
whose enable and test enable are both on ``scan_en``. The gate is
closed while ``scan_en`` is low, so the spare flops hold their value in
capture cycles. Test patterns must model them as scan flops with
constant-0 data whose clock stays off in capture.

The two modes set the scan controls as follows.

=========  =============  ===========  ====================================================
Mode       ``scan_mode``  ``scan_en``  Effect
=========  =============  ===========  ====================================================
``func``   0              0            chains idle, every ``scan_out`` held low
``shift``  1              1            every chain shifts, the reset ports drive the
                                       domains directly, every lane clock gate is open
=========  =============  ===========  ====================================================

Shift runs at 100 MHz with the three clock ports driven from one source.
Every input and output has a budget of 4.0 ns in ``shift``. The scan
chain report of the layout run lists each chain's flops in order with
their clocks, and the test patterns are built from it.

7 Supply and Static IR Drop
===========================

The block has one supply pair, ``VDD`` and ``VSS``, whose pins are its M9
straps. Each net has 50 vertical straps, 1.6 um wide at a pitch of
5.4 um, and the two nets alternate every 2.7 um. The first ``VSS`` strap
starts at x = 3.25 um and the first ``VDD`` strap at x = 5.95 um, and the
straps run from about y = 1.3 um to 136.9 um. Below them, horizontal M8 straps
of 0.32 um lie over the standard-cell rails of their net, joined to the M9
straps at every crossing, and via stacks reach the rails and the SRAMs'
M4 supply pins. The M8 straps are not pins.

The chip's grid lands on the M9 straps from above. Its own M9 straps lie
on the block's, with the same positions, width and nets, and may continue
them across the north and south edges, or its pad-layer straps drop V9
cuts onto them. No chip M8 wire enters the outline.

The block draws the power below on the workload at the typical corner
(sign-off power check, release 1.1 in run 12 and release 1.2 in run 20),
by group. The SRAMs'
figure rests on the abstract view, which charges every clock edge, with
3 mW added for each SRAM as the specification counts it, so it is an
estimate. The spares of release 1.2 add about 1.7 uW of leakage at TT and
the clock pins of their 71 gates (Fellhorn-IMD Intermodulation Detector
Bank: Datasheet, section 9.4).

=================  ===============  ===============  ===============
Group              Release 1.0      Release 1.1      Release 1.2
=================  ===============  ===============  ===============
Sequential         25.44 mW         16.28 mW         16.34 mW
Clock tree         12.39 mW         8.44 mW          9.05 mW
Combinational      17.84 mW         17.86 mW         17.98 mW
SRAMs (estimate)   54.78 mW         54.79 mW         54.78 mW
Total              110.45 mW        97.37 mW         98.15 mW
=================  ===============  ===============  ===============

The static IR drop limit is 2 % per rail, with each SRAM counted at 3 mW,
and it is shared between the block and the levels above it, because their
drops add. Fed over the whole length of every M9 strap, the block's own
worst drop is 0.90 % on ``VDD`` (6.3 mV of 0.7 V at the typical corner
with 98.2 mW of workload power, release 1.2, run 20),
so it takes 45 % of the chip's drop budget. The chip's grid and package
must therefore hold the drop at every point of the block's M9 straps to
1.10 % (7.7 mV) at the typical corner. Release 1.1 dropped 0.98 %.

The sign-off judges the limit at the typical corner. At the slow corner
the same workload on release 1.2's layout draws 91.5 mW and drops 0.91 %
on ``VDD`` (5.7 mV of 0.63 V), from the sign-off command's power and drop
checks alone with the power corner set to SS (``make ir-slow``, whose
configuration is committed, run on the clean clone of run 20). The
candidate layout of b850af4 drew 91.7 mW there and dropped 0.91 %. Release 1.1's layout drew 90.9 mW and
dropped 0.99 % there. For
release 1.0 the slow corner dropped 1.08 % (6.8 mV) with 101.5 mW, on an
earlier layout with the same grid.

8 Keep-Outs and Layers
======================

The block uses M1 to M7 for signals and clock trunks and M8 and M9 for
supply. The LEF view closes every one of these layers over the whole
outline, except for a clearance of 0.064 um round each signal pin and the
M9 strap columns, so the chip routes into a pin from outside the edge and
never across the block on M1 to M8. On M9 the chip may only lay supply
straps on the block's straps of the same net. The pad layer above M9 is
free. The block's rows stand inside the die by the margins of section 1,
and the views set no placement halo. Chip cells placed against the outline
have not been checked by DRC.

9 Neighbouring Blocks
=====================

The RX front end delivers the four bands on ``core_clk``, each band a
stream of complex 14-bit samples at 122.88 MS/s with a valid bit. It keeps
the burst contract of at most 8 samples of one band in any 64 consecutive
core cycles, under which no band FIFO overflows. A sample that breaks the
contract may be dropped, and ``STATUS`` then flags its band.

The frame timer drives ``frm_strobe`` high for one core cycle at the start
of each bin, with ``frm_bin`` giving the new bin in that cycle, and marks a
frame start with bin 0. It keeps the strobe spacing, bin length and frame
length of Fellhorn-IMD Intermodulation Detector Bank: Interface, section
7. A frame must last long enough for the register ring to read the
readable bank before the next swap.

The register ring master holds its inputs steady until ``ring_pready``,
repeats a write that ended with ``ring_pslverr`` and checks each bank
readout with the frame counter.

10 Hand-Off Views
=================

The block is handed to chip integration as the files below, built by
``make handoff`` from the final routed database. Each timing view and its
parasitics are written in a session with that corner alone, and ``make
handoff_readback`` reads the LEF and each Liberty view back as an instance
in a one-instance top and compares the figures at its ports with flat
timing of the routed block, within 5.0 ps. The views of release 1.1,
built in its release run (run 12), matched all 4,332 figures at the three
corners within 3.6 ps, with 30 figures under bounds that a view cannot
hold listed apart (section 11.2). The views of release 1.2's layout of
b850af4 (run 18) matched all 4,332 within 3.7 ps, and those of release
1.2 (run 20) within 3.8 ps, each with the same 30 listed apart. Release 1.0's views matched
4,326 of 4,332 and failed on six, which section 12 lists, and views
rebuilt from its layout with each gate input timed alone (commit 071f0c6)
matched all 4,332 within 3.7 ps (run 10).

======================================  ====================================================
File                                    Contents
======================================  ====================================================
``imd_top.gds``                         the routed layout merged with the kit's cell and
                                        SRAM layouts, as DRC and LVS read it
``imd_top.lef``                         abstract: outline, pins with their layers, supply
                                        straps and the obstructions of section 8
``imd_top_slow.lib``                    timing view at SS, 0.63 V, 100 C, with the grade
``imd_top_typical.lib``                 timing view at TT, 0.70 V, 25 C, with the grade of
                                        that role
``imd_top_fast.lib``                    timing view at FF, 0.77 V, 0 C, with the grade of
                                        that role
``imd_top.v``                           netlist without fill and taps, for timing and
                                        simulation
``imd_top_pg.v``                        netlist with every cell and the supply connections,
                                        for LVS
``imd_top_slow.spef`` and the others    extracted parasitics, one file per corner
``imd_func_CORNER.sdc``                 functional constraints at each corner
``imd_shift_CORNER.sdc``                scan shift constraints at each corner
``grade.tcl``                           the long-life grade script
``imd_top_clock_wire.txt``              clock wire by layer of the final layout
======================================  ====================================================

The constraints name ports and clocks only and need no helper script.
The block's own constraints count each port budget from the mean clock
arrival at its registers. In the integrator's files that arrival is set at
the head of each clock's interface for the corner, added to every input
delay and taken from every output delay, so that each delay counts from
the clock edge at the block's pin. No driving cell stands on the clock
ports, which the chip's tree drives. Each file sources ``grade.tcl`` from
its own folder.

11 Timing at the Chip
=====================

11.1 Grade
----------

The chip applies the grade script on top of the installed libraries in
each corner's session, after its own constraints, with the role of that
corner set in the environment variable ``SIGNOFF_ROLE`` or
``IMD_CORNER_ROLE`` (``slow``, ``typical`` or ``fast``). Without either
the slow role is assumed at every corner. The script needs the Liberty
view of ``fakeram_256x64`` loaded and stops without it. It only adds
derates and tightens limits, so the kit's Liberty views and its DRC and
LVS decks apply unchanged. The table lists what it adds.

=========================================  =================  =================  =================
Term                                       slow               typical            fast
=========================================  =================  =================  =================
OCV on cell and net delays                 0.95 / 1.05        0.95 / 1.05        0.95 / 1.05
End of life on late cell delays (data      x 1.06             none               none
and launch clock)
SRAM delay derate, early / late            0.900 / 1.924      0.900 / 1.100      0.576 / 1.100
SRAM setup requirement                     x 1.65             x 1.00             x 1.00
Maximum transition, data / clock           90 / 50 ps         90 / 50 ps         90 / 50 ps
=========================================  =================  =================  =================

Capture clocks keep the early derate of 0.95 without the end-of-life
term. On the SRAM the SRAM rows take the place of the OCV row, with a
derate of 10 % in place of 5 % because the macro's own view is typical
only. Their slow and fast factors are derived from the kit's flops in
Fellhorn-IMD Intermodulation Detector Bank: Datasheet, section 5.1.

The timing views were written with the grade of their role in force. Their
setup and hold arcs already hold it, while their clock-to-output arcs take
the chip's cell derates like any cell. The block's instance is therefore
left under the chip's grade with no derate of its own. At the slow corner
the late derate of 1.113 then falls on the whole clock-to-output arc,
wires included, where the routed block derates its wires by 1.05 only, so
the view's clock to output is up to 3.6 ps later than the flat figure
(release 1.1, run 13), not measured again for release 1.2.

The chip is timed with propagated clocks. With an ideal clock the views
leave out the block's own insertion delay, as a flat block with an ideal
clock would.

11.2 Bounds That the Views Cannot Hold
--------------------------------------

The block's functional constraints bound three groups of inputs with
``set_max_delay 909 -ignore_clock_latency`` and no hold check: the two
reset ports and ``scan_in``. The timing views turn each into a setup arc
against a clock pin, which counts the clock tree inside the block, so the
views allow those inputs to arrive later than the block's constraint by
about one insertion delay. The other exceptions of the functional
constraints lie between the block's own clocks, bind no path that reaches
a port, and were met in the flat sign-off. They need nothing at the chip.

The chip must add its own bound on each of these pins, so that the input
reaches the pin no later than the arrival in the table after the launch,
and drop the hold check on it. The figures are the latest arrival at the
pin that still meets the block's bound, from flat timing of the release
layout in the read-back of release 1.1 (run 13), not measured again for release 1.2, in ps.

=================  ======  ========  ======  ============================
Pin                slow    typical   fast    Bound inside the block
=================  ======  ========  ======  ============================
``core_rst_n``     632.5   727.9     771.5   reset synchronizer and the
                                             ring node's core-in-reset flag
``ring_rst_n``     872.5   885.0     890.8   reset synchronizer
``scan_in[k]``     679.8   755.0     793.4   first flop of chain k, worst
                                             of the eight chains
=================  ======  ========  ======  ============================

At the chip this reads, for the slow corner and an instance ``u_imd``:

::

    set_max_delay 632.5 -ignore_clock_latency -to [get_pins u_imd/core_rst_n]
    set_false_path -hold -to [get_pins u_imd/core_rst_n]

with the start points of the chip's own reset or scan source as ``-from``.

12 Limits of the Views
======================

- The SRAM's Liberty view is typical only, and its slow and fast figures
  come from the grade's corner factors. Every timing figure of the views
  that passes through an SRAM, and so the slow and fast views as a whole,
  are estimates.
- The Liberty views cover the functional mode only. Scan shift is timed
  flat, from ``imd_top.v``, the parasitics and ``imd_shift_CORNER.sdc``,
  and ``scan_out``, ``scan_en`` and ``scan_mode`` have no arc in the
  views.
- The bounds of section 11.2 are not held by the views.
- Where one net reaches two inputs of a cell, the router's timer, which
  writes the views, can time the two as switching together, faster than
  any arc of the cell. The views are written with each input timed alone,
  as the sign-off timer times them. Release 1.0's first views were not,
  and asked ``ring_pwrite`` and ``ring_pwdata[30]``, which each reach an
  AO32x1 on two pins, to hold their value up to 10.0 ps longer than flat
  timing needs (run 09). Neither the sign-off timer nor the views count
  two inputs switching together; at the slow corner the data may then
  reach such flops about 10 ps earlier than timed, against 54 to 59 ps of
  hold slack on those two inputs in release 1.0.
- The kit has one set of extraction rules, so the three parasitics files
  hold the same values.
- DRC, LVS and static IR drop were run on the release layout of
  release 1.2 (run 20), and the hand-off GDS is a copy of the file that
  they read. DRC found no violation in the 79 of the die's 392 windows
  that the sign-off command samples, and it does not judge 50,028 markers
  in 15 rules that stock blocks break too (50,697 in 17 rules in release
  1.1). The kit has no LVS deck, so LVS traced the metal and vias of the
  GDS to the cells' pins, with no short and no open in 115,189 nets, and
  extracted no device (114,341 nets in release 1.1). Both take the SRAM as a black box
  with its LEF pins.
- Static IR drop was judged by sign-off at the typical corner only. The
  slow-corner figure of section 7 comes from the same checks run alone at
  SS on the release layout, outside sign-off.
- No DRC run has placed the block beside chip cells or under chip straps.

13 Clock Wire by Layer Report
=============================

``imd_top_clock_wire.txt`` gives, for every clock net of the routed block,
its wire length on each layer, split into trunk and pin access.

Each clock is traced from its port through buffers, inverters and the
clock pins of clock gates. A trunk net has only buffer or inverter inputs
and clock gate clock pins as loads, so the trunk runs from the clock port
down to the input of the last buffer level above the registers. A clock
gate counts as a buffer of the trunk: the net from a gate station to its
gates is a trunk net, and so is a gate's output net down to the last
buffer level of its own tree. Every
other net of the trace (one that reaches a register, latch or SRAM clock
pin or other logic) is a leaf net, which is measured and listed but not
judged.

Every trunk wire must lie on M6 or M7. Vias are counted, not measured.
Pin access is a wire segment on another layer whose two ends both lie
within 1.0 um of the bounding box of one and the same pin of the net (a
cell pin or the clock port), and it is listed in its own column. Any
other segment of a trunk net off M6 and M7 fails that net.

The report opens with these rules and a summary table for each clock
(trunk and leaf nets, wire on the trunk layers, pin access, wire outside
them), lists every net with its wire on M1 to M9, and ends with one
verdict line, which must read ``clock layers: PASS``. Every layout run
writes it after the final stage, and the project's own clock-layer check
reads the same report.

14 Cells by Kind
================

The routed block of release 1.2 holds the cells below, sorted by kind
from the final layout, the synthesized netlist and the scan chain report
of run 20. ``make cell-kinds`` writes the table, and it fails on a cell
that it cannot sort or on a total that differs from the layout. Repair
cells are counted by the flow stage that added them.

==============================  =======  ==========  =================================================================================================================
Kind                            Cells    Area (um2)  Detail
==============================  =======  ==========  =================================================================================================================
Synthesized logic               55,595   5,927.66    7,713 resized, 3,489 synthesized cells removed
Scan flops                      16,066   5,905.42    3,206 resized
Flops without scan              6        2.27
Clock gates                     32       8.86
Clock tree buffers              1,768    323.22      1,592 tree, 130 pad, 37 trunk, 9 SRAM
Lockup latches                  75       16.40
Hold cells                      10,067   831.25      7,716 in 4_2_hold, 1,810 in 5_3_eco, 537 in 5_1_groute, 4 in 4_1_cts
Transition and timing buffers   22,712   1,835.83    22,335 rebuffer, 377 load_slew, 17,185 of them inverters
Logic remapped by setup repair  2,701    283.11      2,150 in 4_1_cts, 551 in 5_1_groute
Port buffers                    334      34.09
Ties                            114      4.99        112 added by repair, 2 synthesized
Spares                          1,491    183.23      284 inv, 213 nand2, 213 nor2, 142 buf, 142 sdf, 71 aoi22, 71 icg, 71 oai22, 71 tiehi, 71 tielo, 71 xnor2, 71 xor2
SRAMs                           9        6,320.16    9 fakeram_256x64
Total                           110,970  21,676.50
==============================  =======  ==========  =================================================================================================================

The physical-only cells stand apart, as the next table gives.

========  =======  ==========  ===============================================================================================================
Kind      Cells    Area (um2)  Detail
========  =======  ==========  ===============================================================================================================
Taps      2,402    70.04       2,402 TAPCELL_ASAP7_75t_L
End caps  2,604    75.93       2,604 TAPCELL_ASAP7_75t_L
Fill      427,133  11,959.99   388,923 FILLER_ASAP7_75t_L, 33,526 FILLERxp5_ASAP7_75t_L, 4,245 FILLER_ASAP7_75t_SL, 439 FILLERxp5_ASAP7_75t_SL
Total     432,139  12,105.96
========  =======  ==========  ===============================================================================================================

15 Spare Cells and Metal-Only Changes
=====================================

15.1 Placement and Names
------------------------

Release 1.2 places 71 clusters of spare cells in the base layers, so that
a later change of the logic can be made in the metal layers alone. The
clusters stand on six grid rows over the standard-cell rows, clear of the
SRAM pin channels, the bus repeater bands and the clock stations
(Fellhorn-IMD Intermodulation Detector Bank: Datasheet, section 9.2). The
picture ``doc/layout_spares.png`` draws the routed block with a frame
round each cluster.

A spare is named ``spare_rR_cCC_<function>_<index>``, from its cluster's
grid row R, the cluster's column CC counted from the west, its function
and its index in the cluster (for example ``spare_r2_c07_nand2_1``). The
cluster's tie-low net is ``spare_rR_cCC_low`` and its gated clock
``spare_rR_cCC_clock``. Every logic input of a spare is tied to the
tie-low net, and every logic output is open. The cluster's clock gate
takes the core clock from a spare tap, with its enable and its test
enable on ``scan_en``, and clocks the cluster's two flops, which end
the scan chains (section 6).

Each cluster holds the cells below, all in LVT. The reach of a function
is the largest Manhattan distance from the centre of a placed standard
cell to the centre of the nearest spare of that function. The spare check
(``make check-spares``) measured it on the final layout of run 20 from
each of the 109,470 placed standard cells other than fill, taps and
spares, against a limit of 25 um.

=========  =======================  ===========  =====  ==========
Function   Cell                     Per cluster  Block  Reach (um)
=========  =======================  ===========  =====  ==========
inv        INVx1_ASAP7_75t_L        4            284    22.6
buf        BUFx2_ASAP7_75t_L        2            142    23.5
nand2      NAND2x1_ASAP7_75t_L      3            213    22.4
nor2       NOR2x1_ASAP7_75t_L       3            213    22.4
aoi22      AOI22x1_ASAP7_75t_L      1            71     22.8
oai22      OAI22x1_ASAP7_75t_L      1            71     22.8
xor2       XOR2x1_ASAP7_75t_L       1            71     22.7
xnor2      XNOR2x1_ASAP7_75t_L      1            71     22.7
sdf        SDFHx1_ASAP7_75t_L       2            142    22.4
icg        ICGx2_ASAP7_75t_L        1            71     22.7
tielo      TIELOx1_ASAP7_75t_L      1            71     22.7
tiehi      TIEHIx1_ASAP7_75t_L      1            71     22.8
Total                               21           1,491
=========  =======================  ===========  =====  ==========

15.2 Checks at the Chip
-----------------------

A check at the chip level must expect the spares. The netlist
``imd_top.v`` holds 1,491 spare cells, of which 1,207 (the logic spares
and the tie-high cells) have open outputs, and the 142 spare flops are
registers with no counterpart in the RTL. An equivalence check in
functional mode, with ``scan_en`` held low, finds every spare outside the
compared cones, because a logic spare drives nothing and a spare flop
feeds only other spare flops and a ``scan_out`` gate that ``scan_mode``
holds low. Each tie-low net drives the 32 inputs of its cluster, which a
fanout check at the chip may also list.

15.3 Metal-Only Changes
-----------------------

A metal-only change uses the spares as Fellhorn-IMD Intermodulation
Detector Bank: Datasheet, section 9.6 (Using a Spare) describes. It
disconnects a spare's inputs from the tie-low net, connects the spare to
its own nets and routes them in the metal layers. No cell is inserted,
resized or moved, so the LEF view, the pins and the base layers stay
those of release 1.2. The change delivers a new netlist, new parasitics,
new timing views and a new GDS, which the chip takes together. A spare
flop that a change uses keeps its chain position, and its cluster's gate
then opens in functional mode, so the test patterns must follow the
change.

16 Release 1.3 Metal-Only Change
================================

16.1 What Software Sees
-----------------------

Release 1.3 changes the register file in the metal layers alone. It adds
the access error flag ``STATUS[24]`` and the read-only ``REVISION``
register at 0x0020, as Fellhorn-IMD Intermodulation Detector Bank:
Interface, sections 4.1 to 4.4 specify. Every other register, port and
timing is that of release 1.2. A driver tells the releases apart as the
table shows.

===================================  ==================================  ==================================
Access                               Release 1.2                         Release 1.3
===================================  ==================================  ==================================
read of 0x0020                       ``ring_pslverr``, taken as          0x0000_0001, no error
                                     revision 0
write of 0x0020                      ``ring_pslverr``                    ``ring_pslverr``, sets
                                                                         ``STATUS[24]``
``STATUS[24]``                       reads 0, ignores writes             set by an access that errors,
                                                                         cleared by a write of 1 or a
                                                                         core reset
read of 0x001C                       ``ring_pslverr``                    ``ring_pslverr``
===================================  ==================================  ==================================

16.2 How Release 1.3 Is Made
----------------------------

Release 1.3 is built on release 1.2's final database, which make rebuilds
from the release commit. The change stage (``make change``) checks the
SHA-256 of that database's DEF against release 1.2's recorded one and
stops on any difference. It then moves the pins that
``eco/spare_connections.txt`` lists onto their new nets, routes every net
that gained or lost a pin again on M2 to M5 with pin access on M1, while
every other net keeps its wires, and splices those nets into the released
DEF. The supply nets of the start and the final DEF are then compared
shape by shape. The change routes 51 nets again and removes two that lost
every pin. No cell is added, removed, moved or resized, fill included, and
the ports, the clock tree, the pins, their order and the outline stay as
released, which sign-off's frozen check holds together with the layers
V5 to Pad.

The change delivers a new netlist, new parasitics, new timing views and a
new GDS, which the chip takes together (section 10). The LEF view holds
the same pins, shapes and obstructions as release 1.2's and lists the
supply pins first. The netlist holds one more functional register, the spare flop
``spare_r4_c02_sdf_1``, which stores ``STATUS[24]``. An equivalence check
at the chip pairs it with the RTL's ``u_regfile.status_error`` by
function.

16.3 Used Spares
----------------

The change uses 27 spares of four clusters next to the register file,
listed with their connections in ``eco/spare_connections.txt``
(Fellhorn-IMD Intermodulation Detector Bank: Datasheet, section 10.4).
The spares that stay free are those of the table, and their reach is
measured as in section 15.1 from every placed standard cell, the used
spares among them, on the final layout of the change. The 25 um limit
holds for release 1.2's layout only. Near the register file the free
NAND2, AOI22 and OAI22 now lie up to 44.6 um away, so a later change there
needs more wire or other functions.

=========  =====  ====  ==========
Function   Free   Used  Reach (um)
=========  =====  ====  ==========
inv        280    4     22.6
buf        140    2     26.6
nand2      206    7     44.6
nor2       207    6     26.8
aoi22      69     2     40.7
oai22      68     3     43.5
xor2       71     0     22.7
xnor2      70     1     26.7
sdf        141    1     22.4
icg        70     1     28.0
tielo      71     0     22.7
tiehi      71     0     22.8
Total      1,464  27
=========  =====  ====  ==========

The flag register keeps its place in chain 2, ahead of its cluster's
other flop, so the eight chains keep 2,026 flops each. Its clock gate
opens in functional mode on the register file's access cycles and during
a core reset, so the other flop of that cluster takes those edges too,
with its data input tied low. Test patterns of release 1.2 must be
generated again for release 1.3, because the flag register now captures
a function of the register file in the capture cycle.

16.4 Mask Change List
---------------------

The layers that differ between the GDS of release 1.2 and that of
release 1.3 come from a flat comparison of every layer and datatype of
the two files (``make mask-changes``, run 22, and the same in the
release run, run 24). Only the layers below
changed, so a respin of release 1.2's base takes new masks for them
alone. M1 and every layer from V5 up are unchanged.

=====  ===================  ========
Layer  Changed area (um2)   Polygons
=====  ===================  ========
V1     0.052                161
M2     1.376                213
V2     0.099                306
M3     2.578                234
V3     0.092                212
M4     8.754                162
V4     0.076                132
M5     4.807                64
=====  ===================  ========

The figures of sections 3 to 14 hold for release 1.3 as well. Its
release run (run 24, commit 840f6a6) signed off both configurations with
``--release``: release 1.3's on the change's database and release 1.2's
on its own, at the same commit. The two gave the same setup and hold
slack, power, IR drop, clock transition and scan chains, and the hand-off
views of both read back within 3.8 ps of flat timing.

17 Release 1.4 Metal-Only Change
================================

17.1 What Software Sees
-----------------------

Release 1.4 changes release 1.3's lanes and register file in the metal
layers alone. A lane that is disabled at a frame start drops the output
still inside its detector, so its first disabled frame reads zero, and
before the first frame start a disabling write leaves such an output out
of ``DISCARD_COUNT``. ``REVISION`` reads 0x0000_0002. Every other
register, port and timing is that of release 1.3 (Fellhorn-IMD
Intermodulation Detector Bank: Interface, sections 4.4 and 6). A driver
that must serve release 1.2 or 1.3 too ignores the first frame of a lane
after the frame start that disables it.

17.2 How Release 1.4 Is Made
----------------------------

Release 1.4 is built on release 1.3's final database, which make rebuilds
from the release commit with its recorded SHA-256, by release 1.3's
change stage with release 1.4's list ``eco/r14/spare_connections.txt``.
The change moves 25 pins, routes 20 nets again on M2 to M5 with pin
access on M1 and removes one that lost every pin. No cell is added,
removed, moved or resized, and the frozen check holds the ports, the
clock tree, the pins, their order, the outline and the layers V5 to Pad
against release 1.3's final DEF. The netlist has the same registers as
release 1.3's, and the chip takes a new netlist, parasitics, timing views
and GDS together, as for release 1.3 (section 16.2).

17.3 Used Spares
----------------

The change uses eight spares of four clusters: a NAND2 and an inverter
next to each lane's detector, and an AOI22 and a tie-high cell next to
the register file (Fellhorn-IMD Intermodulation Detector Bank: Datasheet,
section 14.2). With release 1.3's 27, 35 spares are used. The free spares
and their reach on release 1.4's final layout are these, measured as in
section 15.1.

=========  =====  ====  ==========
Function   Free   Used  Reach (um)
=========  =====  ====  ==========
inv        277    7     22.6
buf        140    2     26.6
nand2      203    10    44.6
nor2       207    6     26.8
aoi22      68     3     43.0
oai22      68     3     43.5
xor2       71     0     22.7
xnor2      70     1     26.7
sdf        141    1     22.4
icg        70     1     28.0
tielo      71     0     22.7
tiehi      70     1     32.9
Total      1,456  35
=========  =====  ====  ==========

The scan chains are those of release 1.3, and no spare flop is added.
Test patterns must be generated again for release 1.4, because each
lane's pending flag and read data bits 0 and 1 capture new functions.

17.4 Mask Change List
---------------------

The layers that differ between the GDS of release 1.3 and that of
release 1.4 come from a flat comparison of the two files (``make
handoff-r14`` in the release run, run 31). Only these layers changed, and
M1 and every layer from V5 up are as in release 1.3. The hand-off views
of release 1.4 read back within 3.8 ps of flat timing at the three
corners, as release 1.3's did.

=====  ===================  ========
Layer  Changed area (um2)   Polygons
=====  ===================  ========
V1     0.032                99
M2     1.538                66
V2     0.029                91
M3     0.891                64
V3     0.017                40
M4     3.455                44
V4     0.028                48
M5     1.235                24
=====  ===================  ========

18 Release 1.5 Metal-Only Change
================================

18.1 What Software Sees
-----------------------

Release 1.5 changes release 1.4's lanes and register file in the metal
layers alone. A lane that is disabled at a frame start drops every output
still inside its detector whatever a later frame start does, so a frame
start 4 cycles later that enables the lane again starts a frame that holds
only the samples that the lane takes from then on. ``REVISION`` reads
0x0000_0003. Every other register, port and timing is that of release 1.4
(Fellhorn-IMD Intermodulation Detector Bank: Interface, sections 4.4 and
6). A driver that must serve releases 1.2 to 1.4 too ignores the frame of
a lane that a frame start enables 4 cycles after the one that disabled it.

18.2 How Release 1.5 Is Made
----------------------------

Release 1.5 is built on release 1.4's final database, which make rebuilds
from the release commits with their recorded SHA-256, by release 1.3's
change stage with release 1.5's list ``eco/r15/spare_connections.txt``.
The change moves 62 pins, routes 34 nets again on M1 to M5 and removes 7
that lost every pin. No cell is added, removed, moved or resized, and the
frozen check holds the ports, the clock tree, the pins, their order, the
outline and the layers V5 to Pad against release 1.4's final DEF. The
netlist has the same registers as release 1.4's, and the chip takes a new
netlist, parasitics, timing views and GDS together, as for release 1.3
(section 16.2).

18.3 Used Spares
----------------

The change uses 16 spares of five clusters next to the lanes' detectors:
an inverter in each lane, NOR2s and inverters in lanes 0 and 1 and a
buffer in lanes 1 and 2 (Fellhorn-IMD Intermodulation Detector Bank:
Datasheet, section 15.2). It leaves release 1.4's tie-high open again,
and the spare check lists it with the used spares. With the 35 of
releases 1.3 and 1.4, 51 spares are listed. The free spares and their
reach on release 1.5's final layout are these, measured as in section
15.1.

=========  =====  ====  ==========
Function   Free   Used  Reach (um)
=========  =====  ====  ==========
inv        271    13    22.6
buf        138    4     26.6
nand2      203    10    44.6
nor2       199    14    32.3
aoi22      68     3     43.0
oai22      68     3     43.5
xor2       71     0     22.7
xnor2      70     1     26.7
sdf        141    1     22.4
icg        70     1     28.0
tielo      71     0     22.7
tiehi      70     1     32.9
Total      1,440  51
=========  =====  ====  ==========

The scan chains are those of release 1.4, and no spare flop is added.
Test patterns must be generated again for release 1.5, because each
lane's four valids and read data bit 0 capture new functions.

18.4 Mask Change List
---------------------

The layers that differ between the GDS of release 1.4 and that of
release 1.5 come from a flat comparison of the two files (``make
handoff-r15`` in a clean clone of the release commit, run 33). Only these
layers changed, and M1 and every layer from V5 up are as in release 1.4.
The hand-off views of release 1.5 read back within 3.8 ps of flat timing
at the three corners, as release 1.4's did.

=====  ===================  ========
Layer  Changed area (um2)   Polygons
=====  ===================  ========
V1     0.050                153
M2     1.767                118
V2     0.056                174
M3     2.519                122
V3     0.041                95
M4     8.107                105
V4     0.068                118
M5     4.526                59
=====  ===================  ========
