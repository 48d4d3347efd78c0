==========================================
Run 03: Clock Trees and the First Route
==========================================

The placed layout of run 02 was taken through the designed clock trees,
timing repair with the constraints read again, global and detailed
routing, fill and the GDS stream. Figures are the flow's own, at the slow
corner with the grade and at the fast corner, on parasitics extracted
from the routed layout.

==================  ======================  ==================  ===============  ===========  ========
Stage               Setup WNS / TNS (ps)    Hold WNS (ps)       Overflow / DRC   Area (um2)   Time
==================  ======================  ==================  ===============  ===========  ========
detailed place      -22.4 / -195 SS         ideal clocks        n/a              20,091       9 s
clock tree          +21.6 / 0 SS            -87.3 SS            n/a              20,340       38 s
hold repair         n/a                     +10.0 FF            n/a              20,777       10 s
global route        +12.2 / 0 SS            +17.9 SS            30 edges         20,777       11 s
detailed route      n/a                     n/a                 0 violations     20,820       26 s
final, extracted    +19.1 / 0 SS            +17.9 SS, +8.4 FF   n/a              20,820       n/a
==================  ======================  ==================  ===============  ===========  ========

The miss at placement closed once the trees gave real clocks and repair
ran with the SDC read again. Hold repair at the fast corner added 5,520
buffers, and 549 more at global route, because the core clock's
insertion delay is 293 to 407 ps and the SRAM pins need hold margin.

The 30 overflowing global-route edges lie on M6 over the MAC SRAMs, where
the transmit bus crosses the SRAMs' power stacks. Each edge is over the
capacity derated by 25 % but still has free tracks, so detailed routing
was started, and it finished without a violation.

Every one of the 215 trunk nets of the three clocks lies on M6 and M7,
vias and pin access aside. The largest clock transition is 42.8 ps at SS
over 18,961 clock pins.

The flow's IR estimate, with default activity at SS (213 mW, each SRAM at
3 mW) and the grid fed along its M9 straps, is 4.1 % on VDD and 4.3 % on
VSS, over the 2 % limit, worst just east of the lane 0 and lane 2 MAC
SRAMs. The grid generator could not place M8 straps over the rails beside
the SRAM channels, so the flow draws them itself. Shift-mode timing was
not run on this layout.
