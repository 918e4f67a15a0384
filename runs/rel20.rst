..
   ----------------------------------------------------------------------------
   rel20.rst    Release 2.0 release run
   ----------------------------------------------------------------------------

==============================
Run rel20: release 2.0
==============================

Run rel20 is the release run of release 2.0: one ``make signoff`` in a
clean clone of commit 79cd94b, the release commit, into an empty build
folder at 8 threads, followed by ``make results RESULTS_RUN=rel20``,
``make layout-image`` and ``make pinout`` in the same clone, on
2026-12-26. Nothing else ran in the build folder but ``make
check-floorplan`` after them (section 4). The stricter antenna deck ran beside the
sign-off run on the run's GDS (section 4).

1. Versions and times
=====================

``make signoff`` wrote the versions below into the build folder's
signoff/versions.txt.

.. code-block:: text

   openroad                 26Q2
   yosys                    Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
   klayout                  KLayout 0.30.8
   verilator                Verilator 5.046 2026-02-28 rev conda-forge build 0
   iverilog                 Icarus Verilog version 13.0 (stable) (v13_0)
   signoff                  signoff 1.6d
   openroad-flow-scripts    /opt/orfs/flow, scripts and platform digest c111f6c97b11c80a
   ihp-sg13g2               /opt/pdk/ihp-sg13g2, Unreleased 2024-10-14, views digest 2cf1bb2f5ad162b6

The stages ran at the times below (UTC, from the logs' dates).

==========================================  ==============  ==========
Stage                                       Times           Duration
==========================================  ==============  ==========
Synthesis                                   09:41 to 09:42  1 min
Floorplan, placement, tree, global route    09:42 to 09:55  13 min
Detailed route                              09:55 to 11:34  1 h 39 min
Base final stage                            11:34 to 11:39  5 min
ECO stage                                   11:40 to 13:49  2 h 09 min
ECO final stage, clocks, GDS and fill       13:49 to 14:02  13 min
Sign-off beside the project's checks        14:02 to 14:48  46 min
Current density and views                   14:48 to 14:50  2 min
==========================================  ==============  ==========

2. Reproduction of run dev23
============================

The release commit has the same flow inputs as commit 40c7699, from
which run dev23 built its ECO stage on reused base stages. Run rel20
built every stage afresh and reached the same design:

* the base variant's floorplan, placement, tree and global routing
  databases, and its final DEF, netlist and constraints, are the same to
  the byte as those of the clean rebuild in run dev23's record
  (section 6);
* the ECO stage's 155 log lines of the project's FLW-09xx messages are the same as run
  dev23's, line for line, among them setup +0.168 ns and hold +0.185 ns
  at the slow corner after the ECO, and one endpoint under the hold
  margin;
* the ECO variant's final DEF, netlist and constraints are the same to
  the byte as run dev23's. The GDS files differ as files.

3. Sign-off
===========

``make signoff`` exited with status 0 at 14:50, 5 h 09 min after the
start. The sign-off run (sign-off 1.6d, 8 jobs) ended with these lines:

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 1277 s
   PASS  drc          3 of 3 items passed, 2773 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN lorca_llr (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with those in
``runs/signoff.csv``, which run dev23 wrote, and all 16 agreed. Every
figure of report.json equals run dev23's, except the RTL simulation's
time. The main figures are setup slack +0.369 ns (func, slow), hold
+0.112 ns (fast), power 83.28 mW over the full-load window, of which
43.35 mW is in the pads, and 525,824 um2 of cell area in 31,657 placed
cells. Capture port skew is 0.488 ns against 0.6 ns (port 1's XOFF flop).

The only open item is the routing 'tool:' row, with the same result as
in runs rel1, dev22 and dev23. The 68 signal ports, whose pins are their
bond pads on TopMetal2, are counted as routing above Metal5, and the
other five routing items pass.

4. Project checks
=================

Every one of the project's checks passed beside the sign-off run, and
the current density check passed on its IR solution after it. Each
figure below equals run dev23's.

.. code-block:: text

   SCAN SHIFT PASS, RESET X PASS
   FE INSERTION PASS: every flop 2.955 ns slow (limit 3.5), XOFF flops 2.195 ns (limit 2.4)
   SHIFT GROUPS PASS: separation at least 18.687 ns slow (limit 15), largest group 29.6%
   CLOCK SLEW PASS, every mode and corner: worst 0.531 ns at u_pad_clk_core/pad (limit 0.6), 0 pins over
   SHIFT IR PASS: typ VDD 8.72 mV, VSS 2.84 mV at 1.25 x the shift load (limit 24)
   SCAN EN PASS: setup margin +0.619 ns slow at u_core.u_cg_spi_g3.u_cell/GATE, hold +1.469 ns
   TOP LAYER PASS, PINOUT PASS, DECAP PASS (2299.2 pF), EXCEPTIONS PASS
   FILL TIMING PASS: func slow setup +0.3693 ns without fill, +0.2638 ns with it
   CURRENT DENSITY PASS: highest ratio 0.599 of the limit (Metal1 rail, VSS)
   VIEWS PASS

``make results``, ``make layout-image`` and ``make pinout`` then ran in
the same clone. ``make check-floorplan`` ran last on the run's placed
database and passed, with 25 of 25 spare clusters of 18 cells and every
one of the 3,955 registers within 400 um of a cluster (farthest 340 um).
The results document did not change against run dev23's but for the
run's name and commit, the layout picture is the same file, and the
pinout did not change. ``make bench-seeds`` ran on the release's sources (commit
2fed925, whose RTL and bench are those of 79cd94b) and passed 240 of
240 runs (12 runs at 20 seeds each) in 61 s.

The stricter copy of the kit's antenna deck ran on the run's GDS beside
the sign-off run, from 14:02 to 14:41 (4 threads). It marks the same
single gate as in run dev23, at (545.01, 1639.09) um in port 2's SRAM,
with a cumulative ratio of 210.4 against 200. Sign-off's antenna check
passes.

5. Against release 1.1
======================

The figures of release 2.0 against those of release 1.1 (run rel11) are
given below. Release 1.1's power and IR average its whole workload run,
while release 2.0's are taken over the full-load window (66.7 to 86.7 us),
so these two rows do not compare like with like.

==============================  ===================  ===================
Figure                          Release 1.1 (rel11)  Release 2.0 (rel20)
==============================  ===================  ===================
Setup WNS, func slow            +0.048 ns            +0.369 ns
Hold WNS, worst mode            +0.102 ns            +0.112 ns
Timed endpoints                 24,199               26,349
Excepted endpoints              7,582                8,198
Exceptions                      22                   22
Synthesized cells               20,642               22,345
Cell area                       486,150 um2          525,824 um2
Wire length                     1.608 m              1.654 m
Power, func                     52.19 mW (whole run) 83.28 mW (full load)
Static IR, func, VDD / VSS      3.40 / 2.77 mV       5.67 / 2.90 mV
clk_fe insertion, XOFF, slow    2.352 ns             2.195 ns
scan_en margins, slow           1.288 / 0.507 ns     0.619 / 1.469 ns
Shift group separation, slow    18.706 ns            18.687 ns
Capture port skew, slow         not judged           0.488 ns
Clock-path slew limit           none                 0.6 ns, worst 0.531
Decap                           none                 2299.2 pF
Timing with the metal fill      not timed            +0.264 ns, func slow
Verdict                         SIGNOFF OPEN         SIGNOFF OPEN
==============================  ===================  ===================

Release 2.0's RTL adds the three-header port receiver (R1), and its
layout adds 350 spare cells, decap and the ECO stage's buffers and delay
cells. The growth in cells and area was not split by cause.

6. Open
=======

* The routing 'tool:' row (section 3). ``make check-top-layer`` stands
  in for it and passes.
* The stricter antenna deck's one SRAM gate at 210.4 against 200
  (section 4). The pin that feeds it was not traced.
* One hold endpoint at +0.091 ns at the fast corner with the flow's
  libraries, under the hold repair's 0.1 ns margin (sign-off reads
  +0.112 ns as its worst), and no hold repair after the last SRAM pin
  pass.
* Dynamic IR drop has no tool on this machine, so only the plan's
  first-order estimate stands.
