..
   ----------------------------------------------------------------------------
   final2.rst    Routed chip with test-mode hold repair, runs cts6 to final2
   ----------------------------------------------------------------------------

==========================================
Runs cts6 to final2: routed chip
==========================================

final1 met hold in func but missed it in the test modes, which the flow's
constraints do not time, and link_clk missed the tester strobe by 0.25 ns.
Two changes went into the next pass from the clock tree on:

- The forwarded clock flop (``u_core.u_clock_reset.link_clk``) is clocked
  from a buffered tap of its reset-group gate, like the XOFF and MISO
  flops.
- The hold repair on the routes (``hold_eco.tcl``) reads shift and capture
  as well as func, at both corners. A pin's setup room is its least slack
  at the slow corner over the three modes.

1. Runs
=======

cts6 and grt4 matched cts5 and grt3 within 0.02 ns. Detailed routing took
1,253 s to zero markers. The hold repair then found more endpoints, most
of them scan data pins:

.. code-block:: text

   [INFO FLW-0990] 493 endpoints miss hold by the margin of 0.1 ns.
   [INFO FLW-0992] 539 delay cells inserted at 493 pins.
   [INFO FLW-0993] 3461 nets routed again.
   [INFO ANT-0002] Found 0 net violations.
   Took 1386 seconds: source /work/main/flow/hold_eco.tcl

The route stage wrote ``5_2_route.odb`` and its log ends normally, but the
make run reported an error on the step. A second make run had been started
by hand on the same folder and was stopped, which is the likely cause. The
fill-cell step was then run by hand, and the route checks passed on the
result (``Router markers: 0``, empty antenna report).

2. Timing
=========

The worst slacks on the extracted database, one corner and mode in each
session, are given below (ns).

============  ===========  ==========  ===========  ==========
Mode          Slow setup   Slow hold   Fast setup   Fast hold
============  ===========  ==========  ===========  ==========
func          +0.31        +0.34       +3.08        +0.12
shift         -0.00        -0.14       \-           -0.15
capture       -0.01        \-          \-           \-
============  ===========  ==========  ===========  ==========

func now meets setup and hold at both corners. In the test modes two
misses are left. The gating hold of ``u_cg_clkrst_link_g3`` in shift
(-0.14 ns slow, -0.15 ns fast) has its clock through the link multiplexer
at the east edge and its enable from the phase counter at the root; the
delay cells put in front of its enable were not enough. link_clk reaches
the tester strobe 0.00 to 0.01 ns late.

3. Ports
========

The port slacks in func are given below (ns).

=====================  ===========  ==========  ===========  ==========
Port                   Slow setup   Slow hold   Fast setup   Fast hold
=====================  ===========  ==========  ===========  ==========
p*_xoff                +0.38        +6.27       +4.73        +2.47
link_data*, link_frame +2.44        +1.64       +3.38        +1.98
spi_miso               +0.89        \-          +5.77        \-
=====================  ===========  ==========  ===========  ==========

4. Clock insertion
==================

Insertion at the slow corner in func, from the pad to the flops, is given
below (ns).

============================  =============  =======
Sinks                         Range          Limit
============================  =============  =======
clk_core gate trees           2.23 to 2.75   \-
clk_fe flops                  1.82 to 2.67   3.5
XOFF taps                     2.09 to 2.28   2.4
clk_link flops                4.40 to 4.42   \-
link divider tap              2.69           \-
MISO tap                      2.25           \-
Shift groups, spread          1.24           5.0
============================  =============  =======

5. Figures
==========

The figures of final2 are given below.

=====================================  =====================
Figure                                 Value
=====================================  =====================
Standard cells, without fill and       26,844
diodes
Fill cells                             97,378
Antenna diodes                         2,682
Design area, with macros (um2)         1,220,120
Utilization of the core (%)            42
Router markers                         0
Antenna violations                     0
Worst static IR drop, VDD / VSS (mV)   13.6 / 6.6 (flow's estimate)
=====================================  =====================

6. Left open
============

The shift gating hold at ``u_cg_clkrst_link_g3`` and the link_clk strobe
in the test modes. Whole sign-off was not run on final2.
