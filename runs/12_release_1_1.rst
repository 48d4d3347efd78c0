========================
Run 12: Release 1.1 Run
========================

Release 1.1 is commit b1e535f, which holds the record of figures renewed
on the gated design (run 11). A clean checkout of it, with an empty build
folder and an empty home folder, ran ``make gds`` (8 minutes),
then ``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff`` side
by side, then ``make worst-paths`` and ``make power-units``. The CI
script (``.ci/run``, which runs ``make check``) ran on another clean
checkout of the same commit. The final DEF equals that of the build on
which the record's placement and exceptions figures were renewed (equal
SHA-256 checksums).

Verdict
=======

.. code-block:: text

   ERROR faults       9 of 10 items passed, 821 s
           error gate_test_enable_lost: the fault's build failed, which is no catch
           (...): damage_def.py: no net with g_lane[1].u_lane.u_nco.g_phase[2].u_cg_phase.u_icg SE
           or with g_lane[1].u_lane.u_nco.g_phase[2].u_cg_phase.u_icg ENA
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=97.371 period_ns=0.909 setup_slack_ns=0.039676 hold_slack_ns=0.01099
            timed_endpoints=66195 exceptions=14 excepted_endpoints=216 logic_power_mw=42.586
   SIGNOFF FAIL imd (not signed off): 29 passed; failed: faults; not applicable: frozen,
   antenna, rebuilt, levels

Every check that judges the design passed: setup +39.7 ps at SS and
hold +11.0 ps at FF (functional and shift), scan shift setup +4.34 ns,
IR drop 0.98 % (6.9 mV) at TT on the workload, no DRC marker outside the
17 rules that stock blocks break (79 of 392 windows), LVS clean, the RTL
match (1,133 of 49,213 points on 20,000 random cycles), equivalence,
gatesim, mutants 29 of 30 and 19 of 20 (survivors 21 and 100, those of
release 1.0), coverage 100 % of lines and 99.8 % of branches, 75,190
synthesized and 108,879 placed cells, the record of figures (20 of 20)
and the four goals, the logic power among them (42.59 mW, at most 44).

The faults check failed on one of its ten planted faults. The fault
``gate_test_enable_lost`` rewires the test enable of lane 1's NCO phase
gate onto its enable, and it still named the gate of band 2, which step
5 of run 11 had merged into one gate for the four bands. Its build found
no such instance, and a build that fails is no catch. Commit 1345edc
names the merged gate. On the release layout the mended fault makes the
scan shift check fail with 6 of 8 chains shifting, as it did on step 4.
The sign-off command refuses ``--only`` in a release run, so the mended
fault has not run inside sign-off, and a whole release run at 1345edc,
whose design and layout are those of b1e535f, is the next work.

The project's own checks then ran on the same layout and gave 8 passed,
0 failed (``check-own: failed: none``): clock wire by layer (395 trunk
nets, every one on M6 and M7), clock transition at every tree pin (39.1
ps at SS, the worst at an SRAM's clock buffer), Vt mix (SLVT 2.24 % of
108,879 instances), layout figures (starting utilization 50.09 %, skew
and insertion delay at three corners), the scan shift simulation (8 of
8 chains), the four-state reset simulation, the lockstep comparison with
release 1.0 (15 of 15 runs, 11,171,783 clock edges compared) and the
formal comparison with release 1.0 (16,809 points proved). ``make
signoff`` exited 2 after 83 minutes, because of the sign-off verdict.

Power
=====

The sign-off power check (TT, workload activity) gives the figures below
against release 1.0 (run 10).

=================  ===============  ===============
Group              Release 1.0      Release 1.1
=================  ===============  ===============
Sequential         25.44 mW         16.28 mW
Clock tree         12.39 mW         8.44 mW
Combinational      17.84 mW         17.86 mW
Logic, total       55.67 mW         42.59 mW
SRAMs (estimate)   54.78 mW         54.79 mW
Total              110.45 mW        97.37 mW
=================  ===============  ===============

By unit, three lanes together, with each unit's flops, logic and clock
tree, the SRAMs apart:

=================  ===============  ===============
Unit               Release 1.0      Release 1.1
=================  ===============  ===============
NCO                8.34 mW          8.10 mW
Mixer              6.86 mW          7.05 mW
CIC                7.98 mW          5.10 mW
MAC engine         11.97 mW         7.77 mW
Detector           8.35 mW          4.95 mW
Lane control       0.30 mW          0.32 mW
Sequencer          3.18 mW          1.68 mW
Broadcast          0.62 mW          0.65 mW
Register file      1.21 mW          0.19 mW
Ring node          0.03 mW          0.03 mW
Transmit bus       4.80 mW          4.77 mW
Other              1.52 mW          1.47 mW
Clock trunk        0.52 mW          0.52 mW
=================  ===============  ===============

"Other" holds the reset synchronizers, the frame timer registers, the
scan lockup latches and the cells without hierarchy, such as repair
buffers that drive ports. The logic power saved is 13.1 mW against the
plan's 14.3 mW, and the sequential cells gave 9.2 mW of it and the clock
tree 4.0 mW. The mixer, which keeps its clock, rose by 0.2 mW with its
share of the hold buffers.

Worst paths
===========

The ten worst setup paths at SS and the five worst hold paths at FF, by
unit, from ``make worst-paths`` (the flow's timer on the final layout
with its own extraction, which reads setup 2.5 ps above sign-off):

.. code-block:: text

   Setup at SS, ten worst endpoints
     slack  group      start unit          end unit            limited by
      42.2  core_clk   lane 0 mac          lane 0 mac          logic (808 ps in 26 cells, wire 2 ps), clock -65 ps (skew and derate)
      44.2  core_clk   lane 0 mac          lane 0 mac          logic (801 ps in 28 cells, wire 1 ps), clock -64 ps (skew and derate)
      45.5  core_clk   lane 0 mac          lane 0 mac          logic (804 ps in 28 cells, wire 0 ps), clock -67 ps (skew and derate)
      46.6  core_clk   lane 2 mac          lane 2 mac          logic (797 ps in 27 cells, wire 0 ps), clock -70 ps (skew and derate)
      46.9  core_clk   lane 2 mac          lane 2 mac          logic (797 ps in 27 cells, wire 0 ps), clock -70 ps (skew and derate)
      47.3  core_clk   lane 2 mixer        lane 2 mixer        logic (808 ps in 30 cells, wire 1 ps), clock -70 ps (skew and derate)
      47.5  core_clk   lane 1 nco          lane 1 mixer        logic (796 ps in 26 cells, wire 2 ps), clock -68 ps (skew and derate)
      47.7  core_clk   lane 2 nco          lane 2 mixer        logic (788 ps in 23 cells, wire 3 ps), clock -68 ps (skew and derate)
      47.7  core_clk   lane 2 nco          lane 2 mixer        logic (788 ps in 23 cells, wire 3 ps), clock -68 ps (skew and derate)
      47.7  core_clk   lane 1 cic          lane 1 cic          logic (781 ps in 24 cells, wire 2 ps), clock -69 ps (skew and derate)

   Hold at FF, five worst endpoints
     slack  group      start unit          end unit            limited by
      10.5  bus_clk    port                bus                 data 34 ps against clock +11 ps (skew and derate)
      10.8  bus_clk    port                bus                 data 35 ps against clock +11 ps (skew and derate)
      10.9  bus_clk    port                bus                 data 39 ps against clock +14 ps (skew and derate)
      11.0  bus_clk    port                bus                 data 39 ps against clock +14 ps (skew and derate)
      11.2  bus_clk    port                bus                 data 35 ps against clock +10 ps (skew and derate)

No clock gate enable is among them. The setup paths lie inside the MAC
engines' multipliers, the mixers and the CIC, and the hold paths are the
bus stage's input ports. The worst gate enable paths have
+145.7 ps (a core reset term into lane 1's NCO phase gate) of setup slack at SS and +137.0 ps of hold slack at FF.

Clock wire by layer
===================

The clock wire report of the release layout, its summary and the
nets of the lane 1 arm, station and gate station and of one gate's
output (``_016655_``, the output of lane 0's lane gate, whose registers
lie nearer the lane 1 station than the lane 0 one), with the M1 to M5
columns left out (each under 0.3 um):

.. code-block:: text

   == summary ==
   clock      trunks leaves  mixed failed   on_trunk     access    outside  leaf_wire
   core_clk      366   1280      0      0   11525.43      78.69       0.00   16997.34
   bus_clk        19     38      0      0     519.32       3.19       0.00     422.60
   ring_clk       10     11      0      0     273.49       1.16       0.00     111.14

   net                                kind  level loads       M6       M7   access  outside  vias  result
   clk_core_arm_lane1_out             trunk     4     2     0.48     2.05     0.14     0.00    13  pass
   clk_core_station_lane1_out         trunk     5     2     7.88    70.02     0.10     0.00    26  pass
   clk_core_gates_lane1_out           trunk     5    12     6.84     8.51     0.62     0.00    73  pass
   _016655_                           trunk     6     1     5.66    15.94     0.05     0.00    14  pass

   clock layers: PASS, every trunk net of 3 clocks on M6 and M7 apart from pin access

Hand-off views
==============

``make handoff`` built the views from the release layout and read them
back against flat timing of the routed block: PASS, 4,332 figures at the
three corners within 5.0 ps, the largest difference 3.6 ps, and 30
figures under bounds that a view cannot hold listed apart.

The layout picture is ``doc/layout.png``, drawn from this layout.

Not run or not judged
=====================

The release run did not run the mended planted fault inside sign-off
(above). The slow corner's IR drop was not measured. The CI script ran
on a second checkout of b1e535f, beside the sign-off run, and passed
(``check: 8 passed, 0 failed``, 587 s).
