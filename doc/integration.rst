=================================================================
Fellhorn-IMD Intermodulation Detector Bank: Integration Notes
=================================================================

1 Block
=======

Fellhorn-IMD is delivered as one hardened block, the sign-off level
``imd`` with top module ``imd_top``, implemented flat on ASAP7 for 1.1 GHz
at the slow corner under the long-life grade. It holds three order lanes
with nine ``fakeram_256x64`` SRAMs, about 53,000 cells, and the
feed-through of the 256-bit transmit bus. The SoC carries one such bank,
and it serves all four receive bands.

The outline is a 2:1 rectangle with the long side east-west, sized at the
first synthesis for 50 % starting utilization and fixed at RTL freeze:
the die is 276.48 x 138.24 um around a core of 271.08 x 135.54 um. The
LEF view gives every pin position. The ports, registers and
the rules that the neighbouring blocks must keep are specified in
Fellhorn-IMD Intermodulation Detector Bank: Interface, and the function in
Fellhorn-IMD Intermodulation Detector Bank: Datasheet.

2 Clocks
========

The block has three clocks, which are asynchronous to one another. No
phase relation between them is assumed, and the only crossings are the
ring node's request and acknowledge and its core-in-reset flag, each
through a two-flop synchronizer. The table gives each clock's source.

==============  =======================  =========================================  ======  ================================
Clock           Frequency                Source                                     Pin     Registers
==============  =======================  =========================================  ======  ================================
``core_clk``    1.1 GHz (909 ps)         the core clock of the RX front end and     west    sequencer, lanes, detectors,
                                         the frame timer, which are synchronous              register file
                                         to it
``bus_clk``     983.04 MHz (1017.25 ps)  the clock of the transmit bus between      west    the two bus stages
                                         the TX block and the JESD transmitter
``ring_clk``    100 MHz (10 ns)          the clock of the register ring             north   ring node
==============  =======================  =========================================  ======  ================================

In scan shift mode the tester drives all three clock ports at 100 MHz from
one source. The port budgets count from the mean clock arrival at the
block's registers, so the chip's clock tree is balanced to the insertion
delay of each clock pin, which the Liberty views give.

The clock trunks of all three clocks, from the root to the last buffer
level above the leaves, are routed on M6 and M7 only. The core clock enters
on the west edge and runs as a horizontal M6 trunk along the middle of the
block with vertical M7 branches into each lane. Each lane's NCO, mixer, CIC
and MAC engine run behind a clock gate of their own. The detectors and the
register file run on the ungated core clock. The layout run reports the
clock wire by layer for every trunk net.

3 Reset Sequencing
==================

The block has two resets, ``core_rst_n`` and ``ring_rst_n``, both active
low. Each is asserted asynchronously and released through a two-stage
synchronizer in its own domain, and every other register of the domain is
cleared synchronously. The clock of a domain must therefore run while its
reset is asserted. The minimum lengths are given below.

==============  =========================  ==============================================
Reset           Minimum asserted length    Clears
==============  =========================  ==============================================
``core_rst_n``  16 ``core_clk`` cycles     sequencer, lanes, detectors, register file,
                                           configuration, frame counter and flags
``ring_rst_n``  4 ``ring_clk`` cycles      ring node only
==============  =========================  ==============================================

The resets may be asserted in any order and at any time, alone or
together. A reset of one domain leaves the other domain working. While the
core is in reset the ring node answers every access with ``ring_pslverr``.
The transmit bus has no reset and carries whatever the TX block drives, so
the TX block's own reset reaches ``txb_out_*`` after two ``bus_clk``
cycles. In ``scan_mode`` both synchronizers are bypassed by their reset
ports.

A start-up that meets these rules runs as follows:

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

A core reset alone clears the configuration, so software writes it again
afterwards and repeats every write that ended with ``ring_pslverr``. A
ring reset alone keeps the core's state and configuration, and an access
that was in flight is lost.

4 Edges and Pins
================

Each interface has its own edge, and each edge uses two pin layers, as
the table shows.

=========  ===============================================================  ==========
Edge       Interfaces                                                       Pin layers
=========  ===============================================================  ==========
west       RX samples, frame timer, bus entry with ``bus_clk``,             M4, M6
           ``core_clk`` and ``core_rst_n``
east       bus exit                                                         M4, M6
north      register ring with ``ring_clk`` and ``ring_rst_n``               M5, M7
south      scan                                                             M5, M7
=========  ===============================================================  ==========

Along the west edge the bus entry takes the southern part, the core clock
and reset sit near the middle, and the RX samples and frame timer fill the
northern part, band by band. Each bus exit pin on the east edge lies at
the height of its entry pin, so the bus runs straight across. The ring pins
sit in the middle lane's column, between the detector SRAMs, where the
ring node and register file stand. The scan pins are spread along the
south edge, with each chain's input and output together near its eighth
of the width and ``scan_en`` and ``scan_mode`` in the middle. Pins
alternate between the edge's two layers.

Signals use M1 to M7 inside the outline, so no chip-level signal crosses
the block.

5 Transmit Bus Feed-Through
===========================

The 256-bit transmit bus from the TX block to the JESD transmitter crosses
the whole block from west to east. ``txb_in_data`` and ``txb_in_valid``
pass through exactly two ``bus_clk`` register stages, flop to flop with no
logic between, so a value leaves on ``txb_out_*`` two bus cycles after it
entered. The first stage stands at the west edge and the second at the
east edge, so the full-length wire of about 230 um lies in the path
between them, which has one bus period less 30.5 ps of uncertainty. It
runs with repeaters in reserved slots on a band of M6 tracks along the
south side, clear of the core clock trunk. Neither stage has a reset.

The TX block must deliver the bus to the west pins within its input budget
of 509 ps, and the JESD transmitter must take it from the east pins within
the output budget of 509 ps. Both budgets count from the mean arrival of
``bus_clk`` at the stages.

6 Scan
======

The block has full scan with eight chains of equal length within one
register. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The chains
are stitched by location, one vertical strip of the block to a chain, and
a lockup latch stands wherever a chain passes from one clock tree to
another. The bus registers come last in their chains. Every flop is on a
chain except the flops of the reset synchronizers and of the core-in-reset
flag, and no chain ends on a synchronizer's first stage.

The two modes set the scan controls as follows.

=========  =============  ===========  ====================================================
Mode       ``scan_mode``  ``scan_en``  Effect
=========  =============  ===========  ====================================================
``func``   0              0            chains idle, every ``scan_out`` held low
``shift``  1              1            every chain shifts at 100 MHz, the reset ports drive
                                       the domains directly, every lane clock gate is open
=========  =============  ===========  ====================================================

The scan flop of ASAP7 has only an inverted output, so each flop of a
chain inverts the value that it passes on, and a value leaves a chain of n
flops inverted n times. The scan chain report of the layout run lists each
chain's flops in order with their clocks, and the test patterns are built
from it. In ``shift`` every input and output has a budget of 4.0 ns.

7 Supply
========

The block has one supply pair, ``VDD`` and ``VSS``. Power uses M8 and M9
only, and no signal runs there. The block's supply pins are its M9 straps,
and via stacks take them down to the standard-cell rails and to the SRAMs'
M4 supply pins. The LEF view gives the strap positions.

The static IR drop limit is 2 % per rail, with each SRAM counted at 3 mW.
The block is signed off against that limit from its own M9 pins. The drops
of the levels in the hierarchy add, so the limit is divided between the
block and the levels above it, and the chip's grid and package must fit
their own share on top of the block's.

8 Neighbouring Blocks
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

9 Hand-off Views
================

The block is handed to chip integration as the views below, taken from the
routed database. They are built by ``make handoff``.

===========  ====================================================================
View         Contents
===========  ====================================================================
GDS          the routed layout, merged with the layouts of the cells and SRAMs
LEF          the abstract: outline, pins, supply straps and obstructions
Liberty      one timing model per corner, slow (SS, 0.63 V, 100 C) and fast
             (FF, 0.77 V, 0 C)
netlist      the final Verilog netlist, with scan chains and clock trees
SPEF         the extracted parasitics, one file per corner
SDC          the constraints by mode, ``func`` and ``shift``
===========  ====================================================================
