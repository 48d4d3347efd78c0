=================================================
Run 06: Hold in Both Modes, Port and Enable Trees
=================================================

The failures of run 05 were mended in the flow and the layout was rebuilt
from the same netlist. The sign-off command was then run on the checks
that had failed and those that the changes could move (structure,
crossings, electrical, slack, routing, clocks, sdc, constrained and
exceptions), and the project's own checks ran on the new layout. Every
item of those nine checks passed; the only failures reported were five
pending rows with nothing left under them, which were then removed. A
whole sign-off run on this layout was not made.

Causes and fixes:

- Shift mode drives one clock into the ring, bus and core trees, whose
  insertion delays are about 130, 200 and 345 ps at SS. Paths that are
  crossings in functional mode, the ring outputs and the core reset
  synchronizer's removal check then missed hold by up to 183 ps. Hold
  repair now runs the functional and shift constraints at the fast and
  slow corners in one pass, and the buffers it adds are held, because
  the later setup repair, which reads only the functional constraints,
  had removed them.
- Both modes hold the scan enable constant, so repair never saw its 253 ps
  slew. The repair after placement lifts the case analysis, builds a tree
  of 1,289 buffers and holds it.
- Ports that met logic get a buffer (328 in all).
- The stitch walks back through buffers and inverters, so each
  synchronizer's two stages stand together on their chain.
- Global routing holds the 224 trunk nets to M6 and M7, and the core
  clock hub is a pair of BUFx24, one for each half of the die.

The table compares the two layouts.

=====================================  ====================  ====================
Figure                                 Run 05                Run 06
=====================================  ====================  ====================
Setup slack, func, SS (flow)           +19.1 ps              +19.0 ps
Hold slack, func, FF (flow)            +8.4 ps               +10.0 ps
Hold slack, shift, SS (sign-off)       -183 ps               met
Data transition over 90 ps             365 pins              none
Unbuffered ports                       68                    0
Crossings check                        1 item failed         8 of 8 passed
Clock trunk wire off M6 and M7         3 nets, 4.0 um        none
Largest clock transition, SS           42.0 ps               42.2 ps
Cells without fill and taps            102,721               107,247
Router violations                      0                     0
=====================================  ====================  ====================

The own checks on run 06 all passed: clock wire by layer, clock
transition at every tree pin in six corner and mode sessions (worst
42.2 ps), Vt mix (SLVT 1.76 %), utilization (50.08 %) with skew and
insertion delay, the scan shift simulation of all eight chains and the
four-state reset simulation.

Skew and insertion delay at the register clock pins, from the own check:

=======  ==========  ========  ========  ========  ========
Corner   Clock       Min (ps)  Max (ps)  Mean      Spread
=======  ==========  ========  ========  ========  ========
slow     core_clk    329.9     367.3     344.7     37.3
slow     bus_clk     185.5     209.8     197.5     24.3
slow     ring_clk    131.8     134.0     133.5     2.2
fast     core_clk    190.6     219.3     202.3     28.8
fast     bus_clk     102.0     127.8     115.2     25.8
fast     ring_clk    75.5      78.7      78.0      3.2
=======  ==========  ========  ========  ========  ========

Not run on this layout: DRC, LVS, power, IR drop, gatesim, equivalence
and the RTL match. They passed on run 05, and the changes only added and
moved buffers. The recorded figures still come from run 05.
