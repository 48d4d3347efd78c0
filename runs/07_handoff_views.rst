==========================================
Run 07: Hand-Off Views and Their Read-Back
==========================================

The hand-off views were built from the run 06 layout (commit c86eb4b) with
the grade script of commit 8f0b050, which scales the SRAM's delays by the
kit's corner ratios. ``make handoff_views`` read a copy of the final
database, GDS and DEF of that layout and its clock wire report, and
``make handoff_readback`` then read every view back. The layout itself was
not changed.

Causes and fixes:

- The integrator's constraints were plain copies of the block's. They
  source the sign-off helper, which an integrator does not have, and
  their port delays name a register clock pin inside the block. They are
  now generated for each mode and corner with ports and clocks only: the
  mean clock arrival at the registers, measured in the corner's own
  session, is added to each input delay and taken from each output delay.
- The LEF gave the clock pins ``USE SIGNAL`` and its obstructions were the
  block's shapes grown to merge, with gaps through which a chip router
  could cross the block. A script now sets ``USE CLOCK`` and closes M1 to
  M9 over the outline, except for 0.064 um round each signal pin and the
  M9 strap columns.
- The timing views were written from constraints without any driving
  cell. Only the clock ports now lose theirs. The views came out the same,
  because their input arcs are indexed by the input transition.
- No check read the views back. The read-back reads the LEF and each
  Liberty view as the one instance of a small top, under the integrator's
  constraints of the corner, and compares every port figure with flat
  timing of the routed block under the same constraints.

The read-back first failed on the clock-to-output arcs at the slow
corner, where the late figure of the views was up to 61 ps below the flat
one and the early figure up to 26 ps above it, because the top had taken
the derates off the instance. The views hold the grade in their setup and hold
arcs but not in their clock-to-output arcs, so the instance now stays
under the chip's grade, as the integration notes say. The late
clock-to-output of the view is then up to 3.7 ps later than the flat
figure at the slow corner, because the cell derate of 1.113 falls on the
wires too. The tolerance is 5.0 ps.

The table compares the hand-off rules before and after the change.

=====================================  ==========================  ==============================
Item                                   Before (commit a82e785)     After
=====================================  ==========================  ==============================
Integrator's constraints               2 copies, helper sourced,   6 files, ports and clocks
                                       inner reference pins        only, one per mode and corner
Clock pins in the LEF                  ``USE SIGNAL``              ``USE CLOCK``
Obstruction rectangles, M4 and M9      5,012 and 62, with gaps     385 and 101, closed
Driving cells in the view session      none                        data inputs only
Clock wire report beside the views     no                          yes
Read-back                              none                        4,332 figures within 5.0 ps
=====================================  ==========================  ==============================

The timing reports of the view sessions, without a driving cell on the
clock ports, gave the figures below (in ps).

=========  ===========  =========  ==============================
Corner     Setup WNS    Hold WNS   Mean arrival, core/bus/ring
=========  ===========  =========  ==============================
slow       +19.0        +25.6      345.3 / 188.4 / 125.2
typical    +176.8       +16.4      255.4 / 140.2 / 92.5
fast       +242.9       +10.0      209.7 / 115.6 / 76.0
=========  ===========  =========  ==============================

The read-back's figures are listed below by interface, flat against the
views. Inputs give the latest and earliest arrival at the port that meets
every check, counted from the clock edge at the block's clock pin, and
the worst port of each group is shown with the number of ports in it.
The difference is the largest of the group. Times are in ps.

At the slow corner:

===================  ========================  =====  ======  ======  ======
Interface            Figure                    Ports   Flat    View    Diff
===================  ========================  =====  ======  ======  ======
``rx_*``, ``frm_*``  latest input arrival      123    943.4   943.2   -0.3
``rx_*``, ``frm_*``  earliest input arrival    123    245.3   245.2   -0.3
``txb_in_*``         latest input arrival      257    998.0   997.9   -0.9
``txb_in_*``         earliest input arrival    257    121.6   121.4   -0.8
ring inputs          latest input arrival      51     9474.8  9474.3  -0.5
ring inputs          earliest input arrival    51     74.6    74.8    +0.3
``txb_out_*``        clock to output, late     257    609.3   612.7   +3.7
``txb_out_*``        clock to output, early    257    443.3   443.3   -0.4
ring outputs         clock to output, late     34     616.4   618.3   +2.1
ring outputs         clock to output, early    34     461.3   461.2   -0.4
===================  ========================  =====  ======  ======  ======

At the typical corner:

===================  ========================  =======  ======  ======  ======
Interface            Figure                    Ports    Flat    View    Diff
===================  ========================  =======  ======  ======  ======
``rx_*``, ``frm_*``  latest input arrival      123      962.8   962.6   -0.3
``rx_*``, ``frm_*``  earliest input arrival    123      181.5   181.3   -0.3
``txb_in_*``         latest input arrival      257      1007.3  1007.1  -0.8
``txb_in_*``         earliest input arrival    257      87.7    87.5    -0.8
ring inputs          latest input arrival      51       9561.2  9560.9  -0.3
ring inputs          earliest input arrival    51       57.7    57.9    +0.2
``txb_out_*``        clock to output, late     257      416.7   417.0   +0.5
``txb_out_*``        clock to output, early    257      332.4   332.4   -0.3
ring outputs         clock to output, late     34       410.8   411.2   +0.4
ring outputs         clock to output, early    34       338.3   338.3   -0.3
===================  ========================  =======  ======  ======  ======

At the fast corner:

===================  ========================  =====  ======  ======  ======
Interface            Figure                    Ports   Flat    View    Diff
===================  ========================  =====  ======  ======  ======
``rx_*``, ``frm_*``  latest input arrival      123    958.4   958.2   -0.2
``rx_*``, ``frm_*``  earliest input arrival    123    162.2   162.1   -0.2
``txb_in_*``         latest input arrival      257    1004.7  1004.6  -0.7
``txb_in_*``         earliest input arrival    257    75.2    75.0    -0.8
ring inputs          latest input arrival      51     9597.5  9597.3  -0.2
ring inputs          earliest input arrival    51     55.2    55.3    +0.1
``txb_out_*``        clock to output, late     257    327.5   327.9   +0.5
``txb_out_*``        clock to output, early    257    266.6   266.6   -0.3
ring outputs         clock to output, late     34     315.5   316.0   +0.5
ring outputs         clock to output, early    34     266.3   266.3   -0.1
===================  ========================  =====  ======  ======  ======

The read-back closed with the line below.

::

    handoff readback: PASS, 4332 figures at 3 corners within 5.0 ps,
    largest difference 3.7 ps, 30 under bounds that the view cannot hold
    listed apart

The 30 figures listed apart are the latest arrivals at ``core_rst_n``,
``ring_rst_n`` and ``scan_in[7:0]`` at the three corners. Their bound
ignores the clock latency, and the views count the block's insertion
delay into the arc, so the views allow 67 to 136 ps more at the resets
and 195 to 335 ps more at ``scan_in``. The integration notes give the
bound that the chip must add on these pins.

To see the check fail, the setup arc of ``rx_i[0]`` in a copy of the slow
view was raised by 25 ps and read in its place
(``READBACK_LIB_slow=FILE``). The read-back stopped with:

::

    fault: slow: in_max rx_i[0] core_clk flat 971.4 view 946.2 differs by -25.2
    handoff readback: FAIL, 1 of 4332 figures beyond 5.0 ps or missing,
    largest difference 25.2 ps

Every timing view passes through the SRAM's typical-only Liberty view,
scaled by the grade's corner factors, so all three views and every figure
above that involves an SRAM path are estimates. The port paths themselves
touch no SRAM.

Not run or not checked: the shift mode has no timing view and was not read
back. The GDS is a copy of the final GDS and was not run through DRC or
LVS again. The LEF was read by the timer only, not by a router or a DRC
run of a chip. The abstract's pin clearance of 0.064 um is one M6 pitch
and was not tried against a chip router. The three parasitics files are
equal, because the kit has one set of extraction rules. A flat session
takes about six minutes a corner.
