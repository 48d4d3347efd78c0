==================================
Run 20: Whole Release 1.2 Sign-Off
==================================

The release commit is be3c35e. It holds the scan control tree sizing and
the chain check of run 19, the planted clock fault with six times the tap
net's parasitics, and the record of figures of run 17. A clean clone of
it, with an empty build folder and an empty home folder, ran ``make gds``
(10 minutes), then ``make signoff SIGNOFF_FLAGS=--release`` (98 minutes,
own checks included) and ``make handoff`` side by side, then ``make
worst-paths``, ``make power-units``, ``make cell-kinds``, the three
layout pictures and ``make ir-slow``. A second clean clone of the same
commit, with its own empty build and home folders, ran ``make gds``
alone. Last, ``make check`` ran in the first clone, after the other
steps rather than before them, and passed (``check: 10 passed, 0
failed``, 15 minutes, the spare check on the placed layout included).
Both final DEFs have the SHA-256 checksum

.. code-block:: text

   fc780dec100687ff3c46b0e6635f90f4dd475c63d14d73b6cde33d5f82ba7648  first clean build
   fc780dec100687ff3c46b0e6635f90f4dd475c63d14d73b6cde33d5f82ba7648  second clean build

so the release database is rebuilt exactly from its commit. The working
build of the same flow content, on which run 19 ran its checks, has the
same checksum.

Sign-off
========

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  size, design, structure, bench, placement, grid, macros
   PASS  coverage     6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   PASS  lvs          7 of 7 items passed
           note: asap7 has no LVS deck: the GDS's metal and vias were traced
           to the cells' pins, and no device was extracted
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed, 1518 s
   PASS  slack        45 of 45 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 1132 of 49213 compare points rest on 20000
           random cycles
   PASS  routing, parasitics, corners, exceptions, clocks, constrained, sdc
   PASS  power        5 of 5 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 79 of the die's 392 windows
           note: 50028 markers lie in 15 rules that stock blocks break too,
           and are not judged
   PASS  mutants      2 of 2 items passed (survivors 21 and 100)
   PASS  goals        4 of 4 items passed
   PASS  faults       13 of 13 items passed, 1735 s
   PASS  record       20 of 20 items passed
   figures: cell_area_um2=15356 wire_length_um=5.6792e+05 power_mw=98.154
   period_ns=0.909 setup_slack_ns=0.03238 hold_slack_ns=0.010855
   timed_endpoints=66347 exceptions=14 excepted_endpoints=214
   logic_power_mw=43.372
   SIGNOFF PASS imd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The run's other figures: hold +10.9 ps at FF in both modes (+26.0 ps at
SS), setup +249.2 ps at TT, static drop 0.90 % (6.32 mV) at TT on the
workload, 110,961 placed standard cells, router violations 0. Setup at
SS is 9.4 ps below run 17's +41.8 ps, within the record's 2 % band: the
tree sizing at placement changes the start of every later stage, and the
worst path is again inside lane 0's MAC multiplier.

``make ir-slow`` then ran the power and drop checks alone with the power
corner set to SS: 91.5 mW on the workload, and 0.91 % (5.73 mV of 0.63
V) of drop on ``VDD`` and 0.72 % (4.52 mV) on ``VSS``, both passing the 2 %
limit.

Hand-off views
==============

.. code-block:: text

   handoff readback: PASS, 4332 figures at 3 corners within 5.0 ps, largest
   difference 3.8 ps, 30 under bounds that the view cannot hold listed apart

Own checks
==========

The project's own checks passed 10 of 10 (``check-own: failed: none``):

.. code-block:: text

   clock layers: PASS, every trunk net of 3 clocks on M6 and M7 apart from pin access
   clock slew: PASS, every clock tree pin at or under 50 ps in 6 corner and mode sessions
   vt mix: PASS, SLVT 1.36% of 110961 instances (limit 25%)
   layout figures: PASS, utilization 50.09%, skew and insertion delay of 3 clocks at 3 corners
   scan shift: PASS, 8 of 8 chains shift 32 or more known bits, 8 of 8 outputs held low by scan_mode, 3 s
   reset xcheck: PASS, control outputs known after minimum resets, empty bins read as zero (0 s)
   lockstep: PASS, 15 runs in 7 s, ... 11171783 clock edges compared
   formal-compare: EQUIVALENT, 16809 compare points proved, 16342 register bits paired by name, 0 without a partner, in 13 s
   gate duty: PASS, 32 gates within their bounds over 191575 core cycles of +test=workload, 2 s
   spare check: PASS, 71 clusters, 1491 spares as planned, reach at most 23.5 um (buf), detector and ring area at 1.00 of the uniform density

The worst clock tree pin is 39.9 ps at SS (``clkbuf_0__016655_/A``, the
first buffer below lane 0's lane gate). The chains hold 2,026 flops each
with 12, 8, 7, 12, 12, 8, 9 and 7 lockup latches (75 in all).

Power by group
==============

The power check on the workload at TT, against release 1.1 (run 13), in
mW:

===============  ===========  ===========
Group            Release 1.1  Release 1.2
===============  ===========  ===========
Sequential       16.28        16.34
Clock tree       8.44         9.05
Combinational    17.86        17.98
Logic            42.59        43.37
SRAMs            54.79        54.78
Total            97.37        98.15
===============  ===========  ===========

The spares cost 0.78 mW of logic power, 0.61 mW of it in the clock tree:
the spare taps' leaf trees and the 71 spare gates' clock pins, which take
every core clock edge. ``make power-units`` matched 543,109 instances of
the layout and the report's total within 0.01 %.

Worst paths
===========

The ten worst setup paths at SS and the five worst hold paths at FF, by
unit, from ``make worst-paths`` (the flow's timer on the final layout with
its own extraction, which reads setup 1.6 ps above sign-off and hold 2.2
ps below it):

.. code-block:: text

   Setup at SS, ten worst endpoints
     slack  group      start unit          end unit            limited by
      34.0  core_clk   lane 0 mac          lane 0 mac          logic (798 ps in 28 cells, wire 0 ps), clock -73 ps (skew and derate)
      35.5  core_clk   lane 0 mac          lane 0 mac          logic (796 ps in 28 cells, wire 0 ps), clock -73 ps (skew and derate)
      36.2  core_clk   lane 1 mac          lane 1 mac          logic (815 ps in 26 cells, wire 0 ps), clock -67 ps (skew and derate)
      37.7  core_clk   lane 1 mac          lane 1 mac          logic (807 ps in 26 cells, wire 0 ps), clock -67 ps (skew and derate)
      37.9  core_clk   lane 0 mac          lane 0 mac          logic (794 ps in 28 cells, wire 0 ps), clock -73 ps (skew and derate)
      38.9  core_clk   lane 1 nco          lane 1 nco          logic (807 ps in 29 cells, wire 2 ps), clock -68 ps (skew and derate)
      39.2  core_clk   lane 0 mac          lane 0 mac          logic (793 ps in 29 cells, wire 0 ps), clock -73 ps (skew and derate)
      40.2  core_clk   lane 2 nco          lane 2 nco          logic (796 ps in 25 cells, wire 2 ps), clock -69 ps (skew and derate)
      40.8  core_clk   lane 2 mac          lane 2 mac          logic (808 ps in 25 cells, wire 2 ps), clock -68 ps (skew and derate)
      40.9  core_clk   lane 2 mac          lane 2 mac          logic (808 ps in 25 cells, wire 2 ps), clock -68 ps (skew and derate)

   Hold at FF, five worst endpoints
     slack  group      start unit          end unit            limited by
       8.7  bus_clk    port                bus                 data 38 ps against clock +16 ps (skew and derate)
       8.8  bus_clk    port                bus                 data 38 ps against clock +16 ps (skew and derate)
       8.8  bus_clk    port                bus                 data 38 ps against clock +16 ps (skew and derate)
       9.0  bus_clk    port                bus                 data 38 ps against clock +16 ps (skew and derate)
       9.1  bus_clk    port                bus                 data 38 ps against clock +16 ps (skew and derate)

No spare and no clock gate enable is among them. The setup paths lie in
the MAC engines' multipliers and the NCO phase adders, the hold paths at
the bus stage's input ports. The worst gate enable paths have +102.5 ps
of setup slack at SS (a core reset term into the register file's gate)
and +142.6 ps of hold slack at FF.

Spares
======

The spare check on the final DEF, its count and reach sections:

.. code-block:: text

   function  cell                   role       planned  found
   inv       INVx1_ASAP7_75t_L      logic          284    284
   buf       BUFx2_ASAP7_75t_L      logic          142    142
   nand2     NAND2x1_ASAP7_75t_L    logic          213    213
   nor2      NOR2x1_ASAP7_75t_L     logic          213    213
   aoi22     AOI22x1_ASAP7_75t_L    logic           71     71
   oai22     OAI22x1_ASAP7_75t_L    logic           71     71
   xor2      XOR2x1_ASAP7_75t_L     logic           71     71
   xnor2     XNOR2x1_ASAP7_75t_L    logic           71     71
   sdf       SDFHx1_ASAP7_75t_L     flop           142    142
   icg       ICGx2_ASAP7_75t_L      gate            71     71
   tielo     TIELOx1_ASAP7_75t_L    tie-low         71     71
   tiehi     TIEHIx1_ASAP7_75t_L    tie-high        71     71
   total                                          1491   1491

   function  spares  worst_um   over  nearest spare of the farthest cell
   inv          284     22.63      0  spare_r4_c00_inv_0
   buf          142     23.54      0  spare_r4_c00_buf_0
   nand2        213     22.41      0  spare_r2_c09_nand2_2
   nor2         213     22.38      0  spare_r2_c09_nor2_2
   aoi22         71     22.76      0  spare_r2_c09_aoi22_0
   oai22         71     22.76      0  spare_r2_c09_oai22_0
   xor2          71     22.73      0  spare_r2_c09_xor2_0
   xnor2         71     22.68      0  spare_r2_c09_xnor2_0
   sdf          142     22.41      0  spare_r2_c09_sdf_0
   icg           71     22.71      0  spare_r1_c11_icg_0
   tielo         71     22.65      0  spare_r1_c11_tielo_0
   tiehi         71     22.76      0  spare_r2_c09_tiehi_0

Clock wire by layer
===================

The clock wire report of the release layout, its summary and the nets of
the lane 1 arm and station and of two spare taps, with the M1 to M5
columns left out (each under 0.1 um):

.. code-block:: text

   == summary ==
   clock      trunks leaves  mixed failed   on_trunk     access    outside  leaf_wire
   core_clk      429   1356      0      0   13334.17      86.69       0.00   17179.69
   bus_clk        20     40      0      0     529.42       3.40       0.00     474.03
   ring_clk       14     15      0      0     301.36       1.58       0.00     123.53

   net                                kind  level loads       M6       M7   access  outside  vias  result
   clk_core_arm_lane1_out             trunk     4     2     1.59     1.86     0.11     0.00    19  pass
   clk_core_station_lane1_out         trunk     5     4     7.05    69.50     0.18     0.00    36  pass
   clk_core_spare_lane0_north_out     trunk     9     1    13.44    10.50     0.07     0.00    12  pass
   clk_core_spare_lane1_south_out     trunk    10     1     1.14     7.23     0.06     0.00    12  pass

   clock layers: PASS, every trunk net of 3 clocks on M6 and M7 apart from pin access

Pictures
========

``doc/layout.png`` is the routed layout of this run, ``doc/layout_spares.png``
frames the 71 spare clusters on it, and ``doc/layout_placed.png`` is its
detailed placement.
