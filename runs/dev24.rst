..
   ----------------------------------------------------------------------------
   dev24.rst    Release 2.1 development run dev24
   ----------------------------------------------------------------------------

==============================
Run dev24: release 2.1
==============================

Run dev24 is ``make final`` (the base variant up to its final stage) on
the working tree of commit e0a1cb3, in a build folder copied from run
rel20, at 8 threads. Every stage ran again, because the RTL and the flow
changed. It is the first run of release 2.1's sources: the 164
functional clock gates and the link select copies in the RTL (plan,
section 6.2), the flow and check changes for the gates, the 1.0 ns
data-path slew limit in the flow's constraints with 20% repair margins,
and the wire estimates fitted to sign-off's extraction (layer_rc.tcl).
The ECO stage, the GDS and sign-off as a whole were not run.

1. Stages
=========

The stages ran at the times below (UTC, from the log's times).

=========================================  ==============  ========
Stage                                      Time            Length
=========================================  ==============  ========
Synthesis                                  18:54 to 18:55  1 min
Floorplan, placement                       18:55 to 18:59  4 min
Clock tree                                 18:59 to 19:01  2 min
Global route                               19:01 to 19:07  6 min
Detailed route, decap, hold repair         19:07 to 20:47  1 h 40 min
Base final stage                           20:47 to 20:54  7 min
=========================================  ==============  ========

Release 2.0's run rel20 took 1 h 39 min for detailed routing. Here the
first routing took about 25 minutes, and three hold repair rounds with
their routings the rest.

2. Clock tree
=============

The tree stage's report (slow corner, func, placement estimate) is given
below against run rel20.

=======================================  =============  ==============  =========
Figure                                   dev24          rel20           Limit
=======================================  =============  ==============  =========
clk_fe insertion, latest flop            2.710 ns       2.528 ns        3.5 ns
XOFF taps                                1.924 ns       1.929 ns        2.4 ns
Gated registers against the group        -0.073 to      none gated      0.3 ns
gate's own, 2,761 registers              +0.073 ns
clk_core latency spread                  1.236 ns
Clock slew, worst pin                    0.531 ns       0.531 ns        0.6 ns
Nets over the fanout limit of 8          0                              0
=======================================  =============  ==============  =========

The tree builder does not balance through the functional gates. The
balancing pass of cts_repair.tcl added 100 buffers in six rounds, until
no branch was early by more than 0.08 ns::

  [INFO FLW-0974] 164 functional gates in 28 groups under 16 group gates.
  [INFO FLW-0975] Gate balance round 1: 79 branches early by more than 0.08 ns, at most 0.513 ns; 48 buffers added.
  [INFO FLW-0975] Gate balance round 6: 0 branches early by more than 0.08 ns, at most 0.078 ns; 0 buffers added.
  [INFO FLW-0989] 100 buffers balance 16 group gates with their functional gates.

After the tree stage's repairs the slow corner read +0.187 ns of setup
and +0.100 ns of hold in func, with the fitted wire estimates. Global
routing ended with no overflow.

3. Routed database before the ECO stage
=======================================

The route stage times the routed wires with the flow's own extraction
and the kit's cell library, one corner a session. Before its hold repair
the slow corner read +0.207 ns of setup in func. The hold repair then put
666 delay cells at 529 pins in its first round and 16 in its second, and
the slow corner's setup in func fell to -0.045 ns::

  [INFO FLW-0986] slow corner, func: setup 0.207 ns (tns 0.000), hold -0.212 ns
  [INFO FLW-0992] Round 1: 666 delay cells inserted at 529 pins.
  [INFO FLW-0986] fast corner, func: setup 2.939 ns (tns 0.000), hold 0.074 ns
  [INFO FLW-0986] slow corner, func: setup -0.045 ns (tns -0.045), hold 0.198 ns
  [INFO FLW-0992] Round 2: 16 delay cells inserted at 16 pins.
  [INFO FLW-0986] fast corner, func: setup 2.942 ns (tns 0.000), hold 0.091 ns
  [INFO FLW-0986] slow corner, func: setup -0.053 ns (tns -0.053), hold 0.193 ns
  [WARNING FLW-0999] 6 endpoints still miss hold by the margin of 0.1 ns.

After its third round six endpoints stayed under the 0.1 ns margin, the
worst at +0.091 ns at the fast corner, which the ECO stage's hold repair
takes up. The final stage's clock report (routed wires, slow corner,
func) gave clk_fe insertion 3.220 ns against 3.5 ns (rel20 2.955 ns at
sign-off), XOFF 2.193 ns against 2.4 ns, the gated registers within
-0.139 to +0.137 ns of their group gate's own, and a worst clock slew of
0.531 ns.

Release 2.0's base routed database read -1.033 ns at sign-off's
parasitics (runs dev21 to rel20), so the base flow now ends within the
0.1 ns that the ECO stage is meant to close.

4. Sign-off on the base routed database
=======================================

Sign-off's power, parasitics, slack and goals checks ran on the base
variant's final database (``signoff run signoff/lorca_llr.toml --only
power,parasitics,slack,goals -D variant=base``, sign-off 1.6d, 8 jobs).
Power, parasitics and slack passed. The goals check failed only because
the figures of the checks left out (bench, die area) were not measured in
a partial run. The figures against run rel20's sign-off, which was on
the ECO variant's final database, are given below.

======================================  ============  ============
Figure                                  dev24 (base)  rel20 (eco)
======================================  ============  ============
Setup slack, worst mode and corner      +0.122 ns     +0.369 ns
Setup slack, func slow                  +0.122 ns     +0.369 ns
Setup slack, shift and capture slow     +0.677 ns
Hold slack, worst (func fast)           +0.113 ns     +0.112 ns
Power, full-load window                 61.48 mW      83.28 mW
Pads                                    43.35 mW      43.35 mW
Core (power less pads)                  18.13 mW      39.94 mW
Clock network                           9.91 mW       22.04 mW
Registers (sequential)                  6.30 mW       15.97 mW
======================================  ============  ============

The core power goal is 31.9 mW. The figure is from the base routed
database, before the ECO stage's buffers and sizing and without fill,
so it is a development figure and not the release's.

The setup slack of the 20 worst endpoints of this run's routed database
(func, slow corner, the flow's extraction of the routed wires) at each
stage's estimate is given below, with the platform's wire values (stock)
and the fitted ones. The table was made by ``flow/timer_table.py``. The
placed database has ideal clocks.

===========================================================  ======  ==============  ===============  ==============  ===============
Endpoint                                                     Routed  3_place, stock  3_place, fitted  5_1_grt, stock  5_1_grt, fitted
===========================================================  ======  ==============  ===============  ==============  ===============
u_core.u_link_tx.link_data[15]$_DFF_PN0_/D                   -0.053  +2.695          +2.738           +0.569          +1.010
u_core.u_retx.base_seq[8]$_DFFE_PN0P_/D                      +0.207  +0.401          +0.408           -0.387          -0.043
u_core.u_retx.base_seq[10]$_DFFE_PN0P_/D                     +0.224  +0.400          +0.407           -0.352          -0.019
u_core.u_retx.base_seq[9]$_DFFE_PN0P_/D                      +0.234  +0.386          +0.393           -0.348          -0.016
u_core.u_retx.next_slot[5]$_DFFE_PN0P_/D                     +0.239  +0.380          +0.386           -0.283          +0.031
u_core.u_retx.base_seq[7]$_DFFE_PN0P_/D                      +0.246  +0.391          +0.399           -0.305          +0.020
u_core.u_retx.base_seq[6]$_DFFE_PN0P_/D                      +0.252  +0.405          +0.412           -0.329          +0.006
u_core.u_retx.base_seq[11]$_DFFE_PN0P_/D                     +0.253  +0.402          +0.409           -0.332          +0.004
u_core.u_retx.window_count[5]$_DFFE_PN0P_/D                  +0.262  +0.391          +0.398           -0.278          -0.002
u_core.u_retx.window_count[6]$_DFFE_PN0P_/D                  +0.264  +0.424          +0.430           -0.258          +0.015
u_core.u_retx.window_count[4]$_DFFE_PN0P_/D                  +0.270  +0.417          +0.424           -0.279          -0.000
u_core.u_retx.g_slot_group[1].group_acked[1]$_DFFE_PN1P_/D   +0.297  +0.258          +0.269           -0.118          +0.164
u_core.u_link_tx.link_data[6]$_DFF_PN0_/D                    +0.299  +2.950          +2.975           +1.875          +1.630
u_core.u_retx.g_slot_group[1].group_resend[1]$_DFFE_PN0P_/D  +0.301  +0.237          +0.248           -0.093          +0.181
u_core.u_retx.g_slot_group[0].group_resend[4]$_DFFE_PN0P_/D  +0.310  +0.294          +0.304           -0.051          +0.219
u_core.u_retx.g_slot_group[0].group_acked[3]$_DFFE_PN1P_/D   +0.325  +0.295          +0.306           -0.059          +0.215
u_core.u_retx.g_slot_group[0].group_acked[4]$_DFFE_PN1P_/D   +0.336  +0.298          +0.308           -0.027          +0.240
u_core.u_retx.g_slot_group[0].group_acked[6]$_DFFE_PN1P_/D   +0.353  +0.334          +0.345           -0.034          +0.234
p1_xoff                                                      +0.360  +2.472          +2.480           +0.271          +0.453
u_core.u_retx.next_slot[4]$_DFFE_PN0P_/D                     +0.360  +0.475          +0.482           -0.194          +0.121
-----------------------------------------------------------  ------  --------------  ---------------  --------------  ---------------
Mean error                                                           +0.448          +0.459           -0.317          -0.044
Largest error                                                        +2.747          +2.791           +1.577          +1.332
===========================================================  ======  ==============  ===============  ==============  ===============

The same endpoints on the routed database itself, with its placement and
global route estimated in place of the extraction, are given below.

===========================================================  ======  ================  =================  ===================  ====================
Endpoint                                                     Routed  placement, stock  placement, fitted  global route, stock  global route, fitted
===========================================================  ======  ================  =================  ===================  ====================
u_core.u_link_tx.link_data[15]$_DFF_PN0_/D                   -0.053  +0.842            +0.871             -0.404               +0.260
u_core.u_retx.base_seq[8]$_DFFE_PN0P_/D                      +0.207  +0.233            +0.254             -0.387               -0.043
u_core.u_retx.base_seq[10]$_DFFE_PN0P_/D                     +0.224  +0.259            +0.276             -0.352               -0.019
u_core.u_retx.base_seq[9]$_DFFE_PN0P_/D                      +0.234  +0.270            +0.286             -0.348               -0.016
u_core.u_retx.next_slot[5]$_DFFE_PN0P_/D                     +0.239  +0.305            +0.312             -0.283               +0.031
u_core.u_retx.base_seq[7]$_DFFE_PN0P_/D                      +0.246  +0.292            +0.305             -0.305               +0.020
u_core.u_retx.base_seq[6]$_DFFE_PN0P_/D                      +0.252  +0.280            +0.296             -0.329               +0.006
u_core.u_retx.base_seq[11]$_DFFE_PN0P_/D                     +0.253  +0.281            +0.297             -0.332               +0.004
u_core.u_retx.window_count[5]$_DFFE_PN0P_/D                  +0.262  +0.295            +0.307             -0.279               -0.002
u_core.u_retx.window_count[6]$_DFFE_PN0P_/D                  +0.264  +0.301            +0.312             -0.258               +0.015
u_core.u_retx.window_count[4]$_DFFE_PN0P_/D                  +0.270  +0.312            +0.325             -0.279               -0.000
u_core.u_retx.g_slot_group[1].group_acked[1]$_DFFE_PN1P_/D   +0.297  +0.309            +0.336             -0.124               +0.164
u_core.u_link_tx.link_data[6]$_DFF_PN0_/D                    +0.299  +1.541            +1.504             +1.280               +0.986
u_core.u_retx.g_slot_group[1].group_resend[1]$_DFFE_PN0P_/D  +0.301  +0.306            +0.333             -0.098               +0.181
u_core.u_retx.g_slot_group[0].group_resend[4]$_DFFE_PN0P_/D  +0.310  +0.343            +0.370             -0.056               +0.219
u_core.u_retx.g_slot_group[0].group_acked[3]$_DFFE_PN1P_/D   +0.325  +0.347            +0.373             -0.065               +0.215
u_core.u_retx.g_slot_group[0].group_acked[4]$_DFFE_PN1P_/D   +0.336  +0.369            +0.395             -0.033               +0.241
u_core.u_retx.g_slot_group[0].group_acked[6]$_DFFE_PN1P_/D   +0.353  +0.368            +0.396             -0.040               +0.235
p1_xoff                                                      +0.360  +0.315            +0.355             +0.279               +0.461
u_core.u_retx.next_slot[4]$_DFFE_PN0P_/D                     +0.360  +0.415            +0.422             -0.194               +0.121
-----------------------------------------------------------  ------  ----------------  -----------------  -------------------  --------------------
Mean error                                                           +0.132            +0.149             -0.397               -0.113
Largest error                                                        +1.243            +1.206             +0.982               +0.687
===========================================================  ======  ================  =================  ===================  ====================

With the fitted values the global-route estimate is within 0.05 ns of
the routed slack on average over the 20 endpoints, and 0.32 ns
pessimistic with the stock values. The worst endpoint, link_data[15],
is still 1.06 ns optimistic at global route, but now ends at -0.053 ns
routed (the flow's extraction and library) and above zero at sign-off.

5. Not run, and open
====================

* The ECO stage, the base and ECO GDS, the fill and sign-off as a whole
  were not run on release 2.1. Static IR in shift and function, decap,
  current density, fill timing and the droop estimate of the new load
  are therefore not measured, and the core power above is not the
  release's figure.
* The correlation against sign-off's own extraction was made on run
  rel20 (plan, section 6.4); the tables above use the flow's extraction
  of this run's routed wires.
* On the global-routed database of a trial run of the same sources,
  ``make check-scan-en`` failed on hold at the SCE pin of the forwarded
  clock flop (-0.600 ns slow): the scan_en tree, now repaired to the
  1.0 ns slew limit, arrives about 2.9 ns earlier there than in rel20.
  The flow does not repair this path.
* On the same trial database the slow corner's clk_fe insertion read
  3.230 ns at global routing with the fitted wire values against the
  3.5 ns limit (rel20 2.848 ns at the same stage), so the gating takes
  about 0.4 ns of the insertion margin.
* The ECO stage of commit e0a1cb3 was tried alone on run rel20's base
  routed database (release 2.0's netlist) in a scratch build folder. It
  took 4 h 26 min at 4 threads, against 2 h 09 min in rel20, and ended
  with every hold endpoint at the margin (fast +0.105 ns) and setup at
  +0.121 ns on base_seq[11] (rel20 +0.168 ns), under the 0.15 ns that
  the fill timing bound asks (plan, section 14.5). The link_data
  endpoints left the 20 worst (link_data[7] +1.457 ns against +0.682 ns).
  The loss on base_seq[11] was not traced, and whether repair_timing
  keeps the 1.0 ns limit was not checked.
* The same trial's hold check after the last SRAM pin pass was seen to
  fail on rel20's ECO database (FLW-0913, A_ADDR[7] at +0.0914 ns).
