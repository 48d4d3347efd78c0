====================================
Run 04: First Whole Sign-Off Run
====================================

The routed layout of run 03, rebuilt from the netlist synthesized at 94 %
of the period, went through the whole sign-off run in both modes at the
slow, typical and fast corners. The run took 95 minutes on four cores
beside other work. Its verdict was SIGNOFF FAIL, with 22 checks passed.

The figures below are the sign-off command's own, from its report.

=================================  ==============================  =============
Figure                             Value                           Limit
=================================  ==============================  =============
Setup slack, func, SS              +30.3 ps                        0
Hold slack, func, FF / SS / TT     +6.5 / +17.3 / +13.4 ps         0
Setup slack, shift, SS             +4.36 ns                        0
Hold slack, shift, SS              -183.2 ps                       0
Clock latency, core_clk, SS        342 ps (mean)                   n/a
Clock skew                         251 ps                          n/a
Port skew                          200 ps                          within limits
Clock slew at registers, TT        17.8 ps                         60 ps
Static IR drop                     1.02 % (7.1 mV)                 2 %
Power, workload at TT              109.1 mW (SRAMs 54.8 mW)        n/a
Placed cells                       102,721                         n/a
Utilization after routing          56.8 %                          n/a
Router and DRC violations          0 and 0                         0
=================================  ==============================  =============

The failing checks and their causes are listed below.

=============  =====================================================  ==============================================
Check          Seen                                                   Cause and fix
=============  =====================================================  ==============================================
structure      18 latches not listed                                  the scan lockup latches; listed under
                                                                      [[allow]] with their reason
crossings      91 crossings with no entry                             the resets, the core-in-reset flag, the
                                                                      request and acknowledge synchronizers and
                                                                      the holds they qualify; each now listed
electrical     365 pins over 90 ps at SS, worst 253 ps on scan        the scan enable had no buffer tree, because
               enable pins; 68 ports meet logic unbuffered            both modes hold it constant and repair left
                                                                      it alone; ports had no buffers
slack          shift hold -183 ps (58 endpoints), shift output        no hold repair in shift mode, where one clock
               hold -111 ps on ``ring_prdata``, shift removal         reaches the ring, core and bus trees, whose
               -113 ps on the core reset synchronizer                 insertion delays differ by about 200 ps
gatesim        ``burst`` fails on both netlists                       the bench's case files were replaced during
                                                                      the run; not a fault of the netlists
coverage       run ``workload`` could not read its case file          the same replacement during the run
record         no row in the record of figures                        first run; the next run records its figures
=============  =====================================================  ==============================================

Equivalence, the RTL match (1,133 of 49,185 points on 20,000 random
cycles), timing in functional mode at every corner, clocks, sdc,
constrained, exceptions, power, IR drop, routing, DRC and LVS passed,
and mutants passed their bars. The project's own checks were not run in
this pass, because the run began before ``make signoff`` called them.
