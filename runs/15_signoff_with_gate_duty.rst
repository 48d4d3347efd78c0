===============================================
Run 15: Whole Sign-Off With the Gate Duty Check
===============================================

Run 15 is a whole ``make signoff SIGNOFF_FLAGS=--release`` on a clean
clone of commit d8c4e83, with an empty build folder and an empty home
folder, after ``make gds`` (573 s). The commit holds the gate duty check
and its planted fault (run 14) on release 1.1's design, constraints and
layout scripts. The final DEF equals that of runs 12 and 13 (SHA-256
ce69ca57...).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3750 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       11 of 11 items passed, 1170 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=97.371 period_ns=0.909 setup_slack_ns=0.039676 hold_slack_ns=0.01099
            timed_endpoints=66195 exceptions=14 excepted_endpoints=216 logic_power_mw=42.586
   SIGNOFF PASS imd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   gate duty: PASS, 32 gates within their bounds over 191575 core cycles of +test=workload, 5 s
   check-own: failed: none
   check-own: 9 passed, 0 failed

Every figure of the record equals that of run 13, the mutant check's
survivors are the same two (21 and 100), and the faults check caught all
eleven planted faults, the widened NCO phase enable of the gate duty
check among them. ``make signoff`` exited 0 after 95 minutes. Neither the
hand-off views nor the worst paths were built again, since the layout is
that of run 13.
