..
   ----------------------------------------------------------------------------
   dev29.rst    Release 2.1 development run dev29
   ----------------------------------------------------------------------------

==============================
Run dev29: release 2.1
==============================

Run dev29 is the flow of a release run with ``--record``: a clean clone
of commit e9b0735 into an empty build folder at 8 threads, then ``make
gds``, ``make checks`` beside ``make signoff-record``, ``make
check-current-density`` on the sign-off run's IR solution, ``make
views``, ``make results RESULTS_RUN=dev29``, ``make layout-image``,
``make pinout`` and ``make check-floorplan``, on 2026-12-27 and 28. It
is the first run of the ECO script of commit b748fc8 through the GDS and
sign-off, and it rebuilt every stage afresh, the base stages included.
Nothing else ran on the machine but the CI run of commit 0edc230 (23:18
to 23:31) and the stricter antenna deck (section 4).

Sign-off ended ``SIGNOFF OPEN lorca_llr (not signed off): 27 passed;
open: routing; not applicable: lock, frozen, rebuilt, levels, faults,
record``. The only open item is the routing 'tool:' row. The clone lay
outside the project's folder, so the lock check had nothing to compare
(N/A); ``signoff lock`` in the project passes. Every project check, the
current density check, the views, the pinout check and the floorplan
check passed.

1. Versions and times
=====================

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
Synthesis                                   22:46 to 22:47  1 min
Floorplan, placement, tree, global route    22:47 to 22:55  8 min
Detailed route (7 routings)                 22:55 to 00:04  1 h 09 min
Base final stage                            00:04 to 00:08  4 min
ECO stage (7 routings)                      00:08 to 01:14  1 h 06 min
ECO final stage, clocks, GDS and fill       01:14 to 01:21  7 min
Sign-off (``--record``, 8 jobs)             01:21 to 01:55  34 min
Project checks, beside sign-off             01:21 to 01:40  19 min
Current density, views, results, pinout     01:55 to 01:59  4 min
and floorplan check
==========================================  ==============  ==========

The whole run took 3 h 12 min. Run dev24's base stages took 2 h 00 min,
and trial dev28's ECO stage 2 h 12 min beside run dev27's sign-off, on
an earlier machine. On this machine a release run of this flow takes
about 3 h 15 min with nothing beside it.

2. Reproduction
===============

The base stages repeat run dev24's: the base route stage's hold repair
put 666 delay cells at 529 pins and 16 at 16, its antenna repairs found
2, 1, 1 and 8 nets, and the base routed database reads -0.053 ns of
setup before the ECO (FLW-0971), as in runs dev27 and dev28. The ECO
stage repeats trial dev28 (``runs/dev27.rst``, section 5) in every
figure that its record gives:

====  =================================  =====  =========  ==========
No.   Step                               Nets   Predicted  Routed
====  =================================  =====  =========  ==========
1     First repair, placement wires      270    +0.254 ns  -0.037 ns
2     Second repair with 31 SRAM pins    915    +0.207 ns  +0.207 ns
3     Sizing, func and capture           10     +0.356 ns  +0.356 ns
4-5   Hold round 1, 19 delay cells,      156               +0.357 ns
      one antenna repair
6     SRAM pins after the hold repair    76                +0.357 ns
      (53 pins)
7     Hold repair, 3 delay cells         18                +0.357 ns
====  =================================  =====  =========  ==========

::

  [INFO FLW-0971] After the last hold repair: setup 0.357 ns, hold 0.189 ns, 18 electrical violations
  [INFO FLW-0914] Hold check after the last SRAM pin pass: every endpoint holds the margin of 0.1 ns.

3. Sign-off and checks
======================

The main figures against run dev27 (commit 43bec88, the ECO script
before b748fc8) and release 2.0's run rel20 are given below.

=================================  ===============  ===============  ===============
Figure                             dev29            dev27            rel20
=================================  ===============  ===============  ===============
Core power, full-load window       18.13 mW         18.12 mW         39.94 mW
Clock network                      9.89 mW          9.88 mW          22.05 mW
Power with the pads                61.48 mW         61.48 mW         83.28 mW
Cell area                          518,387 um2      518,459 um2      525,824 um2
Wire length                        1.583 m          1.582 m          1.654 m
Setup, worst                       +0.557 ns        +0.553 ns        +0.369 ns
Hold, worst                        +0.109 ns        +0.109 ns        +0.112 ns
clk_fe port skew, func, slow       0.675 ns         0.675 ns         not judged
Capture port skew, slow            0.514 ns         0.514 ns         0.488 ns
Clock slew, typical                114.03 ps        107.38 ps        not judged
scan_en hold at MISO SCE, slow     +0.187 ns        +0.190 ns        +1.469 ns
XOFF tap insertion, slow           2.386 ns         2.386 ns         2.195 ns
Fill timing, func slow setup       +0.473 ns        +0.472 ns        +0.264 ns
Static IR (VDD, VSS)               2.01, 2.26 mV    2.01, 2.32 mV    5.67, 2.90 mV
Shift IR at 1.25 x (VDD, VSS)      1.22, 1.04 mV    1.22, 1.04 mV    not run
Decap                              2433.1 pF        2433.1 pF        2299 pF
Current density, worst             0.739            0.798            0.599
ECO routings and time              7, 1 h 06 min    9, 2 h 50 min    9, 2 h 09 min
=================================  ===============  ===============  ===============

The worst setup endpoint is the output p5_xoff (+0.557 ns), with the
retransmission controller's base_seq at +0.574 ns the worst core path.
The worst hold is +0.109 ns at the fast corner in func, from link_data[0]
to the scan lockup latch u_scan_lockup7_2. The clocks check passed 30 of
30, the grid check 11 of 11 and the IR check 2 of 2. DRC (3 of 3, 2,054
s), LVS, antennas, gate-level simulation, equivalence, coverage, mutants,
the bench (17 of 17) and the goals (core power 18.131 mW against at most
31.9 mW) passed. The routing check passed 5 of its 6 items, and its
top-layer item failed on the 68 signal ports' bond pads as before (the
'tool:' row). The current density check passed at 0.739 of the limit, on
the same Metal1 VSS rail at (1723.7, 1425.1) um as in run dev27.

The sign-off run wrote its figures to ``runs/signoff.csv``. Against run
dev27's, setup rose by 0.8% (0.0045 ns), hold by less than 0.01%, and
power, cell area and wire length moved by 0.1% or less, so each of the
15 figures lies within the record check's 2% of run dev27's as well.

4. Stricter antenna deck
========================

The stricter antenna deck (a copy of the kit's antenna deck that counts
no diode a higher metal joins) ran on this run's GDS at 3 threads, from
01:25 to 01:49, beside the sign-off run, and marked no gate, as on runs
dev26 and dev27. The cause of design review G4 is not removed, so its
pending row stays.

5. Open
=======

* The release run of ``make signoff`` from a clean clone of the release
  commit; with the times of section 1 it takes about 3 h 15 min.
* Port 1's XOFF tap is 0.014 ns under its 2.4 ns allocation in the
  project's check (2.386 ns), as in run dev27.
* The routing 'tool:' row, as before.
* G4, as in section 4.
