==================================================
Run 05: Whole Sign-Off From a Clean Checkout
==================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
66b6ae2 with an empty build folder: synthesis, every layout stage to GDS,
the whole sign-off run in both modes at the slow, typical and fast
corners, and then the project's own checks. Synthesis and layout took
about 10 minutes and the sign-off run 59 minutes on four cores beside
other work. The layout and every figure equal those of run 04, so the
flow repeats exactly from committed files.

The verdict was SIGNOFF FAIL with 24 checks passed and three failed. The
configuration's crossing and latch entries, the bench's two new runs and
the coverage exclusions were in, so structure, coverage and gatesim
passed this time (gatesim 20 of 20 runs on both netlists).

=============  ====================================================================
Check          Lines from the report
=============  ====================================================================
crossings      ``synchroniser/core_rst_n``: stage 1 of 2
               (``u_ring.u_core_flag_sync.stage1``) must feed one flip-flop of its
               own clock and nothing else, and feeds ``scan_lockup_0_2``
electrical     ``slew/func/SS``: 365 pins over, worst 0.2528 ns on scan-enable
               pins; ``port_buffers``: 68 ports meet logic with no buffer
slack          ``hold/shift/SS`` -0.183 ns on 58 endpoints;
               ``output_hold/shift/SS`` -0.111 ns on ``ring_prdata``;
               ``removal/shift/SS`` -0.113 ns at ``u_core_rst_sync.stage1``
=============  ====================================================================

The project's own checks then ran: five passed (clock transition, Vt
mix, utilization with skew and insertion delay, scan shift through all
eight chains, four-state reset) and clock wire by layer failed on three
trunk nets with 1.17 to 1.54 um of wire on M3 and M4 between buffer
pins.

The crossing failure came from the stitch: repair buffers and the
inverter after the scan flop's QN hid each synchronizer's pair, so a
chain left a first stage for a lockup latch. The stitch now walks back
through buffers and inverters to the first stage. The other failures
were mended in the flow: hold repair for both modes, port buffers, a
scan-enable tree, and the trunk nets held to M6 and M7 in global
routing (run 06).

The run wrote the main figures to the record of sign-off figures
(``signoff.csv`` beside this file).
