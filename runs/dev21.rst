..
   ----------------------------------------------------------------------------
   dev21.rst    Release 2.0 development run dev21
   ----------------------------------------------------------------------------

==============================
Run dev21: release 2.0
==============================

Run dev21 is ``make gds`` from a clean clone of commit 1cfd345 into an
empty build folder at 8 threads, with three later commits that touch only
the tree stage's macro halo (9843e09) and the ECO stage (0c2ddb3, 0dc19ef)
pulled into the clone before the stages that read them. Each stage ran
once from its own inputs, except the tree stage, which first stopped on a
variable that the stage does not receive, and the ECO stage, which
stopped twice (section 4). Against run dev20 it has:

* each XOFF flop on a clock gate of its own beside it at its pad, fed by a
  branch of the clk_fe trunk (commit a61dea5 in the RTL, 1cfd345 in the
  tree script), in place of a tap behind the port's gate;
* trunk branches that turn round the macros where a straight path would
  cross one;
* no fast-corner hold repair at the tree stage (cd97db1, as in run e5);
* in the ECO stage, a second setup repair with the 0.2 ns margin on the
  routed wires, after the first repair's routing.

The RTL change passed lint, the unit benches, the bench, ``make
signoff-quick`` (the same four mutants survive as before: 12, 16, 102 and
107) and ``make bench-seeds`` (240 of 240, 156 s) before the run.

1. Placement and tree
=====================

Synthesis, floorplan and placement took 9 minutes. The tree stage gave
the figures below, one corner a session with placement parasitics.

=======================  ==================  ==================
Figure                   dev20, tree stage   dev21, tree stage
=======================  ==================  ==================
Setup, slow              +0.100 ns           +0.163 ns
Hold, slow               +0.101 ns           +0.112 ns
clk_fe insertion, slow   2.414 ns            2.528 ns
XOFF flops, slow         2.037 to 2.244 ns   1.732 to 1.929 ns
=======================  ==================  ==================

The hub of the clk_fe trunk now drives fourteen branches, which the
fanout split puts behind two buf_8 groups, so the front-end gates' trees
start one stage later (clk_fe insertion +0.11 ns).

2. Global and detailed routing
==============================

Global routing had no overflow (Metal2 25.9%, Metal3 18.8% of the
resources). At the slow corner with global-route parasitics, one corner a
session, the worst setup was -0.54 ns (retx counters; link_data -0.43 ns)
and hold -0.42 ns slow and -0.64 ns fast. The XOFF flops' clocks read
as below with those parasitics, against run dev20's global-routed
database:

===========  ========  ========
XOFF flop    dev20     dev21
===========  ========  ========
Port 0       2.396     2.149
Port 1       2.469     2.061
Port 2       2.516     2.216
Port 3       2.549     2.180
Port 4       2.504     2.200
Port 5       2.864     2.453
===========  ========  ========

Decap went in ahead of the router: 65,456 cells of 2,299.2 pF, after
22,440 cells within 5 um of a register were taken out again. The routed
database's hold repair began at slow func setup -1.011 ns and took three
rounds (539 and 24 delay cells, then four endpoints left just under the
0.1 ns margin at +0.010 ns, fast corner), with slow func setup at
-1.033 ns at its end (dev20: -3.416 ns).

3. Final stage of the routed database
=====================================

The final stage's clock check on the extracted parasitics passed:

.. code-block:: text

   tap u_core.u_port0.xoff$_DFF_PN1_                  2.063
   tap u_core.u_port1.xoff$_DFF_PN1_                  1.929
   tap u_core.u_port2.xoff$_DFF_PN1_                  2.059
   tap u_core.u_port3.xoff$_DFF_PN1_                  2.044
   tap u_core.u_port4.xoff$_DFF_PN1_                  2.045
   tap u_core.u_port5.xoff$_DFF_PN1_                  2.165
   clk_fe insertion                   pass 2.911 ns at 1354 sinks, limit 3.5
   XOFF tap insertion                 pass 2.165 ns, limit 2.4

Port 5's XOFF flop is clocked 0.444 ns earlier than in run dev20 (2.609
ns), and the latest XOFF flop keeps 0.235 ns of the plan's 2.4 ns.

4. ECO stage
============

The ECO stage stopped twice before it ran through, both times in its
first minutes and on the script changed for this run:

* With the parasitics estimated from placement ahead of the sign-off
  SPEF, the first repair stopped on EST-0104 (inconsistent parasitics
  state): the clock edits had changed nets after the estimate.
* Reading the sign-off parasitics again after those edits, the SPEF of
  the edited database did not parse (STA-1670 on a net with an empty
  connection section).

The first repair therefore now works on wires estimated from placement,
and the second on the routed wires with an estimate for the nets that it
changes (commit 0dc19ef).

Its figures at the slow corner in func, from its own summaries (sign-off
parasitics unless said otherwise):

.. code-block:: text

   [INFO FLW-0971] Before the ECO: setup -1.033 ns, hold 0.121 ns, 129 electrical violations
   [INFO FLW-0971] Estimated from placement, before the repairs: setup 0.167 ns, hold 0.113 ns, 66 electrical violations
   [INFO FLW-0971] After the repairs, before routing: setup 0.205 ns, hold 0.113 ns, 50 electrical violations
   [INFO FLW-0972] 550 nets routed again.
   [INFO FLW-0971] Routed, before the second repair: setup -3.056 ns, hold 0.112 ns, 107 electrical violations
   [INFO FLW-0971] Routed, after the second setup repair: setup 0.218 ns, hold 0.026 ns, 86 electrical violations
   [INFO FLW-0977] 924 nets routed again after the second repair.
   [INFO FLW-0986] slow corner, func: setup -0.491 ns (tns -1.010), hold -0.041 ns
   [INFO FLW-0992] Round 1: 28 delay cells inserted at 28 pins.
   [INFO FLW-0986] slow corner, func: setup -0.204 ns (tns -0.281), hold 0.119 ns
   [INFO FLW-0992] Round 2: 9 delay cells inserted at 9 pins.
   [INFO FLW-0986] slow corner, func: setup -0.351 ns (tns -0.684), hold 0.125 ns
   [INFO FLW-0986] fast corner, func: setup 3.042 ns (tns 0.000), hold 0.101 ns
   [INFO FLW-0990] Round 3: 0 endpoints miss hold by the margin of 0.1 ns.
   [INFO FLW-0971] After the hold repair: setup -0.351 ns, hold 0.125 ns, 77 electrical violations
   [INFO FLW-0976] ECO finished.

The ECO stage ended at -0.351 ns of setup at the slow corner in func
(tns -0.684 ns), +0.790 ns in shift and capture, and hold at or above
the 0.1 ns margin in every mode at both corners (+0.101 ns fast,
+0.125 ns slow). The 77 electrical violations are the stage's own count
at 80% of the limits, not sign-off's.

The worst path at the end, timed again on the final database of the
ECO variant with sign-off's extraction at the slow corner (the project's
check loader, capacitance x1.12), runs from the core's send_high flop to
link_data[4] (-0.351 ns). Most of its 8.4 ns is weak cells on long routed
wires, below the electrical limits that the repair looks at:

.. code-block:: text

     3    0.243    0.782    0.864   10.305 ^ u_core.u_link_tx.send_high$_DFFE_PN0N_/Q (sg13g2_sdfrbpq_2)
     2    0.212    1.340    1.233   11.537 ^ fanout11126/X (sg13g2_buf_1)
    15    0.286    0.910    1.035   12.572 ^ fanout11994/X (sg13g2_buf_2)
     3    0.226    1.423    1.085   15.892 ^ place6788/X (sg13g2_buf_1)
     1    0.007    0.076    0.803   17.280 v hold11864/X (sg13g2_dlygate4sd3_1)
     2    0.110    0.744    0.551   17.831 ^ _26893_/Y (sg13g2_nand2_1)

A buf_1 on 0.21 to 0.23 pF of wire takes about 1.1 ns and a delay cell of
the hold repair 0.8 ns on the same path. The ECO's electrical pass buffers
only nets over 80% of the slew and capacitance limits, and these are not.
The final stage's own SPEF (nominal extraction) reads +0.19 ns on the same
database, so the 12% capacitance of the slow corner costs about 0.54 ns
on these paths.

A probe outside the flow read the same database in the project's check
loader (sign-off's extraction at the slow corner, no placement estimate,
so that a resized cell's nets keep their extracted wires) and ran
``repair_timing -setup -setup_margin 0.3 -skip_buffering
-skip_buffer_removal -skip_gate_cloning`` after ``global_route
-start_incremental``. It upsized 15 cells and swapped pins on 12, and the
timer read setup at -0.351 ns before and +0.304 ns after, with no new
net. The probe did not route the changed pins again or check hold, so it
shows only that the misses are a matter of cell sizes on the routed
wires. A repair by sizes alone, in a session without a placement
estimate, is the next change to the ECO stage.

The placement estimate reads the link_data paths 1.2 ns better than the
routed wires (+0.167 against -1.033 ns), so the first repair did almost
nothing there, and the routing of the 550 nets that it changed took the
same paths to -3.056 ns. The second repair, on the routed wires with an
estimate for its own changes, reached +0.218 ns, and the routing of its
924 nets gave -0.491 ns; the hold repair's routing of 397 nets then moved
the same paths to -0.204 ns with no setup repair in between. Each time their nets
are routed again, the link_data paths move by tenths of a nanosecond.
A repair that judges its own changes by estimate cannot hold a margin on
them. The next step is a stage of repair rounds on the routed database
that stops only when the routed slack holds the margin, or link_data
paths that do not depend on the router's detours.

5. Final stage, GDS and the project's checks
=============================================

The ECO variant's final stage and its clock checks passed (latest XOFF
flop 2.165 ns, clk_fe 2.909 ns at the slow corner), and ``make gds``
ended with exit status 0 at 22:10 UTC, 4 h 43 min after its first start
(17:28), the restarts of the tree and ECO stages included. The
project's checks (``make checks`` in the clone) then ran on the ECO
variant's final database. Those that finished before the session's stop
are given below. Three checks fail. The fill timing check fails on the
setup miss: at sign-off's libraries func slow setup reads -0.195 ns
without the fill and -0.343 ns with it (the fill costs 0.148 ns at
link_data[4]); every other mode and corner keeps its setup and hold with
the fill counted (hold at least +0.112 ns, fast).

* ``check-scan-en`` at the slow corner: scan_en reaches the SPI clock
  gate's GATE pin 7.7 ns after its change at 12.0 ns (arrival 19.702 ns
  plus 0.483 ns of setup against 20.047 ns, margin -0.138 ns; release 1.1
  had +1.288 ns). The scan_en network's latest register pin is at
  19.574 ns, with 1.311 ns of slew at link_data[5]/SCE. Typical and fast
  pass.
* ``check-exceptions`` in shift: scan data checks are timed at 3786 of
  3811 scan flops. The 25 left are the spare flops, which are on no
  chain. The check was written before the spares existed, and it counts
  them where the shift-group and scan_en checks leave them out; neither
  the check nor its cases were changed in this session.

.. code-block:: text

   SCAN SHIFT PASS (84 s), RESET X PASS
   FE INSERTION PASS: slow every flop 2.950 ns, XOFF flops 2.190 ns (limit 2.4); typ 1.406, fast 0.953 ns XOFF
   SHIFT GROUPS PASS: groups 24.3%, 29.2%, 29.6%, 16.9% of 3786 scan flops; separation at least 18.677 ns slow (limit 15)
   CLOCK SLEW PASS, every mode and corner: worst 0.531 ns at u_pad_clk_core/pad (limit 0.6), 0 pins over
   SHIFT IR PASS (slow, typ, fast): slow VDD 7.86 mV, VSS 2.58 mV at 1.25 x the simulated shift load (limit 24)
   SCAN EN FAIL (slow): setup margin -0.138 ns at u_core.u_cg_spi_g3.u_cell/GATE; typ and fast PASS
   TOP LAYER PASS, PINOUT PASS, DECAP PASS (2299.2 pF, at least 2240 pF)
   EXCEPTIONS PASS (func, capture), FAIL (shift): SCD checks timed at 3786 of 3811 scan flops
   FILL TIMING FAIL: func slow setup -0.1947 ns without fill, -0.3427 ns with fill (link_data[4])

6. Not run, and open
====================

* The views and the whole sign-off of dev21 were not run.
* scan_en reaches the SPI gate 0.138 ns late at the slow corner, and the
  exceptions check counts the 25 spare flops as scan flops without timed
  scan data (section 5). Run dev21's ECO result
  misses setup, so its sign-off would fail on slack.
* The ECO stage's setup on routed wires: the link_data paths. Candidate
  causes to work at, in the order of their delay on the worst path: weak
  drivers on 0.2 pF routed nets that the electrical pass does not flag
  (the sizing probe above), the hold repair's delay cells on
  setup-critical paths, and routing detours that move with every
  reroute.
* A clean release run, after ``make signoff-record`` from a development
  run that passes.
* The stricter antenna deck that ``signoff help closing`` gives for the
  SRAM edges was started on dev21's GDS and stopped unfinished at the
  session's end (it had reached the cumulative rules after 40 minutes).
  It ran to its end on the same GDS in the next session; its result is
  in run record dev22, section 3.
