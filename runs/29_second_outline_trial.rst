==============================================
Run 29: Second Lane Outline, Judged at Routing
==============================================

The first full pass (run 28) showed three faults of the lane's first
outline that only the lane can mend: its starting utilization of 59.36 %
is over the ceiling of about 58 %, its M7 pins lie on the top's M7 tracks
at one lane only (the lane pitch of 75.60 um is no multiple of 0.064 um),
and its M6 bus band leaves 212 straight tracks across the lane against
the bus's 257 wires and its clock trunk. A trial in a copy of the
checkout, on the netlists of run 28, gave the lane 2.70 um more height
and took the top through global routing on it.

=========================================  ===============  ===============
Lane                                       First outline    Trial
=========================================  ===============  ===============
Outline                                    70.20 x 135.81   70.20 x 138.51
Starting utilization                       59.36 %          58.20 %
Pins                                       M5 and M7        M5 only
Bus band, lane y                           8 to 32 um       8 to 40 um
Straight M6 tracks across the band         212              283
Placed setup at SS                         +43.0 ps         +40.5 ps
Setup at SS, sign-off timing               +34.8 ps         +38.9 ps
Hold at FF, sign-off timing                +6.3 ps          +12.5 ps
IR drop, worst rail                        0.76 %           0.96 %
Spare reach                                23.0 um          22.7 um
=========================================  ===============  ===============

The lane's own checks passed 5 of 5 on the trial, its floorplan check
passed at 58.20 %, and sign-off's timing, electrical and IR checks passed
alone (``--only``). The straight tracks count those that no supply
landing overlaps; with the kit's spacing to the landings far fewer run
straight, and detailed routing of the bus may need to jog there. The IR
drop rose because the taller band pushes 71 clock buffers to its edges,
against 48.

The top then takes the lanes at core y 6.48 to 144.99, which leaves the
north channel the 11.61 um that its wire count at 70 % of the tracks gave
(datasheet section 12.2). With every lane pin on M5 each lane moves by
the same two sites, since the top's M5 tracks start at the die's corner.

=====================================  ===================  ===================
Top                                    Run 27, pass 3       Trial
=====================================  ===================  ===================
North channel                          14.31 um             11.61 um
Placed setup at SS                     +5.0 ps              -341.1 ps
Global route overflow                  5,078 tracks         8,769 tracks
Overflow in the north channel          8                    6,674
Overflow in the bus band               3,192                2,025
=====================================  ===================  ===================

The north channel's overflow lies evenly along it on M2, M4 and M6, so the
channel's wiring along its length is larger than the 288 wires of the
derivation, and 11.61 um cannot carry it. The first pass's 14.31 um
carried it with 8 tracks over. The outline must therefore be derived
again from the measured channel demand before the lane is hardened a
second time, and the RTL freeze waits for it. The trial's layout changes
stayed in the copy and are described here: lane pins on M5, the band at
lane y 8 to 40, the spare rows beside the band at a pitch of 17.55 um
offset by half a pitch, and a check that counts the straight band tracks
in the lane's abstract (212 fails it, 283 passes).

Not done on the trial: a whole sign-off run of the lane, a detailed route
of the top.
