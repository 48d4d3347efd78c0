=========================================
Run 21: Release 1.3 Change on Spare Cells
=========================================

Release 1.3 adds the access error flag ``STATUS[24]`` and the
``REVISION`` register at 0x0020 in the metal layers alone, on release
1.2's final database, which make rebuilt with its recorded SHA-256
(fc780dec...7ba648). The patched RTL was synthesized by the released
script as the reference (75,343 cells against release 1.2's 75,199 in the
same summary, and one register more). Release 1.2's
netlist was searched for nets by their function over the access
registers, exhaustively over 18 variables, and the difference was mapped
by hand onto spares of four clusters next to the register file
(datasheet section 10.4). The change stage routed the touched nets on M2
to M5 in 16 s while every other net kept its wires:

.. code-block:: text

   change guard: ... has release 1.2's SHA-256 fc780dec1006...7ba648
   change guard: 80 pins moved, 53 nets to route again (20 gains pins, 8 loses pins, 25 new)
   change: net _076386_ has no pin left and is removed
   change: net _076390_ has no pin left and is removed
   change splice: 53 nets spliced ..., every other net as in the base; longest net23498 at 54.6 um
   supply compare: PASS, 2 nets (VDD VSS), 3478282 shapes on 17 layers ... equal

The router's session left every net outside the change byte for byte as
in the base, and no changed net has a wire above M5. Sign-off's frozen
check passed 16 of 16 items, with 0 cells added, removed, resized or
moved and 50 nets rerouted, the two removed nets among them.

Three versions of the mapping failed before this one, each found by a
check:

============================  ============================================  ============================================
Version                       Finding                                       Fix
============================  ============================================  ============================================
error term at its inverter    setup at SS -24.7 ps into ``rdata_hold[24]``  the error term stays as released, the read
                              through the spare XNOR2 on the released       of 0x0020 is removed at the AND term of
                              error path, and the pending flop's output at  ``err_hold``, read bits 0 and 24 take the
                              132 ps transition                             complements of the released next states, and
                                                                            a spare buffer takes the far pending loads
flag register stores ~flag    equivalence: ``spare_r5_c03_sdf_0`` and       the register stores the flag and each reader
                              ``rdata_hold[24]`` differ                     inverts its QN
flag in ``spare_r5_c03``      equivalence: 1 of 16,105 registers            the flag moves to ``spare_r4_c02_sdf_1``,
                              undecided, ``spare_r4_c02_sdf_0``, the        which follows a lockup latch, and its gate's
                              unclocked spare ahead of the flag in its      enable net has no wire above M5
                              chain
============================  ============================================  ============================================

The configuration gate's enable net and the released error net have wires
on M6 and M7, and the spare gates of clusters ``spare_r5_c04`` and
``spare_r5_c05`` share a scan enable net with wires on M6 and M7. The
change stage stops on a touched net with a wire above M5, so the mapping
takes a copy of the enable's three terms, leaves the error net as it is,
and uses the clock gate of neither of those two clusters. With the last
version the equivalence check passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 174 s

Sign-off's checks ran alone on the change's layout (``--only
structure,crossings,frozen,rtl,timing,layout``), and every check that
finished passed. The run was stopped before routing, power, drop, the
clock, constraint and exception checks and rtl had ended, and the whole
run of record 22 took them over.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 258 s
   PASS  frozen       16 of 16 items passed, 586 s
   PASS  crossings    8 of 8 items passed, 878 s
   PASS  grid         7 of 7 items passed, 884 s
   PASS  placement    4 of 4 items passed, 909 s
   PASS  electrical   13 of 13 items passed, 1231 s
   PASS  slack        45 of 45 items passed, 1253 s

The flow's timer on the change's layout gives the worst setup and hold
of release 1.2 (+28.4 ps at SS and +10.0 ps at FF in the functional
mode), and the patch's own paths below, against the same pins on release
1.2's layout.

=====================================  ============  ============  ===========
Endpoint                               Setup, SS     Release 1.2   Hold, FF
=====================================  ============  ============  ===========
``rdata_hold[0]``                      +90.4         +148.3        +50.0
``rdata_hold[24]``                     +86.0         +172.3        +37.0
``err_hold``                           +287.7        +315.1        +34.3
flag register, data input              +225.9        untimed       +46.1
flag register, from its output         +560.6        untimed       +25.2
flag gate enable                       +254.5        untimed       +72.4
=====================================  ============  ============  ===========

The spare check with the list of used spares passed (27 spares used as
listed, 75 pins, 1,464 free as planned). The free spares' reach grows
near the register file, to 44.6 um for NAND2, 43.5 um for OAI22 and
40.7 um for AOI22. The comparisons with release 1.2 passed (16,809
points proved with the assumption, 15 of 15 lockstep runs), and each own
check of the change failed on its planted fault, by hand and, for the
two comparisons, in sign-off's faults check (2 of 2).

``make bus-budgets`` measured the transmit bus's budgets on release
1.2's final layout for the first time since release 1.1: 821.6, 26.2,
620.9 and 117.0 ps left at the west setup, west hold, east setup and
east hold (integration notes, section 5).

Not done in this run: the whole sign-off of the change (run 22), its
hand-off views and mask change list, the DRC of every window that the
change's nets cross, and a release run.
