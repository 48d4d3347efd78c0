========================
Run 14: Gate Duty Check
========================

A gate that opens in more cycles than its registers load changes no
port output and no register value, so neither the locked testbench, nor
the lockstep and formal comparisons with release 1.0, nor the mutant
check's proof can see it. The early mutant run on the gating RTL (run
11) left such a survivor, number 103, where one band's load condition of
the NCO phases was stuck at 1. Its power shows it, so the gate duty check
(``make gate-duty``, commit 8bda942) runs the testbench's workload
(``+test=workload``) on the RTL with a counter bound into every clock
gate wrapper and into the top, and judges each gate's share of core
cycles against the bounds in ``tests/duty/duty_bounds.csv``. The check
builds the bench with Verilator, as the lockstep comparison does, and
takes about a minute, of which the run is 4 s. It runs in ``make check``
and among the own checks of ``make signoff``. It was added after the
release sign-off (run 13), and changes neither the design nor the
layout.

Measured duties
===============

The RTL of release 1.1 on the workload, 191,575 core cycles:

.. code-block:: text

   gate                       instances  duty min  duty max          bound  result
   lane                               3     99.31     99.31     90 to 100    pass
   nco phases                         3     42.78     42.78  21.39 to 43.28  pass
   cic integrators                    3     42.78     42.78  21.39 to 43.28  pass
   cic first comb                     3      5.36      5.36   2.68 to 5.86   pass
   cic second comb                    3      5.36      5.36   2.68 to 5.86   pass
   cic output queue                   3      5.36      5.36   2.68 to 5.86   pass
   mac sequencer context              3      8.03      8.03   4.01 to 8.53   pass
   detector valid bits                3      1.35      1.35   0.67 to 1.85   pass
   detector update                    3      2.69      2.69   1.34 to 3.19   pass
   sequencer fifo                     4     10.70     10.70   5.35 to 11.2   pass
   register file                      1      0.11      0.11   0.05 to 0.6    pass
   gate duty: PASS, 32 gates within their bounds over 191575 core cycles of +test=workload, 4 s

Each upper bound is the measured duty plus half a point, and at most the
duty of the gating plan (datasheet section 8.1) plus half a point. Each
lower bound is half the measured duty, so that a counter that counts
nothing fails; a narrowed enable changes register values, which the
testbench and the comparisons with release 1.0 judge. The lane gates
follow the lane enables, which the workload keeps on, so the check
cannot see a widened lane gate. Every gate is at or under its planned
duty, to the plan's rounding; the MAC sequencer context lies furthest
under (8.03 against 11.2 %), and the cause was not traced.

Seen to fail
============

``tests/faults/gate_phase_widened.patch`` takes band 0's load condition
of each lane's NCO phase gate as always true, as survivor 103 did in one
lane. With it the testbench still passes, and the check fails::

   nco phases: g_lane[0].u_lane.u_nco.u_cg_phase open in 99.31 % of cycles, above 43.28
   gate duty: FAIL, 1 of 11 bounds broken or incomplete, 32 gates, 191575 core cycles

The patch is a planted fault of the sign-off configuration. A run of the
sign-off command's faults check alone (``--only faults``, an own output
folder) on the files of commit 25faaf8 passed it:

.. code-block:: text

   PASS  faults       2 of 2 items passed, 110 s
           pass ring_request_without_reset: the command exited with 2 and printed 'reset xcheck: FAIL'
           pass gate_phase_widened: the command exited with 2 and printed 'nco phases: g_lane[0].u_lane.u_nco.u_cg_phase open in'
           note: 9 faults are planted only at a release

Not run or not judged
=====================

The check reads one workload. A widening that opens a gate in under half
a point more of its cycles, or only in cycles that the workload never
reaches, passes it. A whole sign-off run with the fault followed (run
15).
