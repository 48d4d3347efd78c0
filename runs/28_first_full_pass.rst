===================================================
Run 28: First Full Pass of the Four-Lane Derivative
===================================================

Both levels were taken from the RTL to GDS and run whole through the
sign-off command, the lane block first and the top on its views, each
with ``--record`` and under ``/usr/bin/time -v`` for its peak memory. The
lane is the layout of run 26 (final DEF fdd6360a...dd1b38), and the top
is the fifth pass of the flow of run 27, at commit 9a1f069, with a core
reset synchronizer of its own below each lane. The configurations are
those of commit d1e4403.

Sign-off
========

=================  ===================  ==========  ============  =========
Level              Verdict              Passed      Peak memory   Wall time
=================  ===================  ==========  ============  =========
``imd4_lane``      SIGNOFF PASS         27          4.42 GB       43 min
``imd4``           SIGNOFF FAIL         18          6.53 GB       36 min
=================  ===================  ==========  ============  =========

Both runs fit the build machines' memory with room to spare, as the
partition was made for. The top's failing items, each listed in
``signoff/pending`` with its figure, are these.

.. code-block:: text

   imd4:routing     35,268 router violations (shorts, spacing, cut rules)
   imd4:drc         4,124 rule markers, V5.S.1-2-3 2,571 and M5.S.2 500 the most
   imd4:lvs         95 shorts in the trace, VDD to VSS among them
   imd4:electrical  260 pins over 90 ps at SS, 261 ps at u_bus.stage2_data[232]/D
   imd4:equiv       8 lane scan_in pins differ, 5 spare flops undecided
   imd4:rtl         the same 8 pins and 5 flops against the RTL
   imd4:slack       hold in shift -24.9 ps at SS (47 endpoints), removal -12.7 ps
   imd4:power       stopped: fakeram_256x64 is no macro of the top's layout
   imd4:ir          stopped on the same entry
   imd4:goals       logic_power_mw has no power figure
   imd4:levels      the lane's PASS predates a change of rtl/imd4_top.sv

The router left 35,268 violations in the top, most in the bus band over
the lanes, where the lane leaves 212 straight M6 tracks for the 257 bus
wires and the bus clock trunk, in the south channel and in the east band.
The opens and detours that they leave account for the bus nets'
transition (up to 261 ps at SS), the spacing rules of the routing check
and the shorts of the LVS trace. The lanes' scan inputs differ from the
RTL because the stitch drives them from the last flop of the top's part
of each chain through a lockup latch, while the RTL ties them low, and
the five spare flops that feed those latches are then undecided. A chain
that runs from its scan port into the lane first and through the top's
flops after it would give the lanes' scan inputs the same driver in both.

Own checks
==========

The project's own checks ran on both final layouts (``make
check-own-imd4-lane`` and ``make check-own-imd4``).

======================================  ===============================================  ======
Check                                   Figure                                           Result
======================================  ===============================================  ======
utilization, whole block                49.15 % (within 1 point of 50 %)                 pass
utilization, lane                       59.36 % against 58 %                             fail
Vt mix, whole block                     SLVT 2.42 % of 141,183 instances                 pass
clock wire by layer, lane               103 trunk nets on M6 and M7                      pass
clock wire by layer, top                337 trunk nets, 4 feeds into the lanes' pins     pass
clock transition, lane                  every pin at or under 50 ps                      pass
clock transition, top                   6 pins over at SS, 78.7 ps at the bus clock's    fail
                                        east tap
skew and insertion delay                3 clocks at 3 corners, both levels               pass
scan shift, eight chains                8 of 8 through the lanes                         pass
reset check, four states                control outputs known after minimum resets       pass
gate duty                               45 gates within bounds                           pass
spares, lane / top                      reach 23.0 / 22.4 um                             pass
flat timing, both levels                setup -15.0 ps at SS, hold +5.2 ps at FF,        fail
                                        shift hold -0.2 ps
IR sum                                  not measured, the top's IR check stopped         fail
======================================  ===============================================  ======

Flat timing reads both levels' netlists with each lane's parasitics at
its instance. Its worst functional setup, -15.0 ps at SS, runs from
``core_rst_n`` through lane 3's reset synchronizer's scan bypass into the
lane's registers, under the reset ports' one-period bound, which the top
timed only to the lane's pin (+69.6 ps at the top, +37.8 ps inside the
lanes). Its worst shift hold, -0.2 ps, runs from ``scan_in[5]`` into the
broadcast's first stage. Inside the lanes the flat slack equals the lane
alone.

Power and drop
==============

The lane's copy that the bench names (lane 0) drew 29.52 mW at TT on the
workload, 18.25 mW of it in its three SRAMs, so 11.27 mW of logic, and
its worst drop was 0.76 % on VDD and 0.43 % on VSS. At the top the power
and drop checks stopped: the top's locked limits give the SRAM a power of
3 mW as a macro of the layout, and the top's layout holds no SRAM, since
all twelve stand inside the lanes. The limit names a macro that this
level does not have, so the top's drop, the IR sum and the whole block's
logic power against 58.6 mW are not measured. Four lanes at lane 0's
figure would draw 45.1 mW of logic before the top's own, which is an
estimate only, since the lanes' activity differs by their tones.

The top's functional timing at sign-off is +73.8 ps of setup at SS and
+4.3 ps of hold at FF (+16.5 ps at SS), and its worst setup in any mode
and corner +51.5 ps.

Not run: the release bars (``--release``) and the planted faults of the
derivative, and a second clean build of the derivative's DEFs.
