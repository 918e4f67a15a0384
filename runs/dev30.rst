..
   ----------------------------------------------------------------------------
   dev30.rst    Release 2.1 development run dev30
   ----------------------------------------------------------------------------

==============================
Run dev30: release 2.1
==============================

Run dev30 is the flow of a release run with ``--record``: a clean clone
of commit 707ea4b beside the project into an empty build folder at 8
threads, then ``make gds``, ``make checks`` beside ``make
signoff-record``, ``make check-current-density`` on the sign-off run's
IR solution, ``make views``, ``make results RESULTS_RUN=dev30``, ``make
layout-image``, ``make pinout`` and ``make check-floorplan``, on
2026-12-28 from 09:37 to 13:54. Commit 707ea4b draws the core ring's two
rings 5 um apart, for the kit's TopMetal2 rule TM2.bR, and sets
``[decks] extra_rules = true``, so that sign-off's DRC runs the kit's
extra rules. Every stage ran afresh.

Sign-off ended ``SIGNOFF OPEN lorca_llr (not signed off): 28 passed;
open: routing; not applicable: frozen, rebuilt, levels, faults,
record``, with the lock check passing (3 of 3). The only open item is
the routing 'tool:' row. Every project check, the current density
check, the views, the pinout check and the floorplan check passed, and
every make target exited 0.

1. The core ring and the extra rules
====================================

The floorplan database (``2_floorplan.odb``) holds the ring as drawn
below, read from its special wires (um).

=======  ==========  ===========================  ===========================
Net      Layer       North and south segments     West and east segments
=======  ==========  ===========================  ===========================
VDD      TopMetal2   y 324.54-334.54, 2077.10-    
                     2087.10; x 323.40-2086.20
VSS      TopMetal2   y 339.54-349.54, 2062.10-
                     2072.10; x 338.40-2071.20
VDD      TopMetal1                                x 323.40-333.40, 2076.20-
                                                  2086.20
VSS      TopMetal1                                x 338.40-348.40, 2061.20-
                                                  2071.20
=======  ==========  ===========================  ===========================

The TopMetal2 segments stand 5.00 um apart (334.54 to 339.54 and 2072.10
to 2077.10), where the rule asks 5.0 um beside a line wider than 5 um
over more than 50 um.

Sign-off's DRC ran the back-end deck with the recommended rules on
(``no_recommended=false`` in its command line) and six extra-rule parts.
Its log shows ``Executing rule TM2.bR``. The back-end report holds 988
markers, all of them Pad.fR (the kit's bond pad against its I/O cell,
which sign-off notes and does not count). The six extra-rule reports and
the front-end, well and density reports hold none. The drc check passed
3 of 3 items in 1636 s.

2. Times
========

==========================================  ==============  ==========
Stage                                       Times           Duration
==========================================  ==============  ==========
Synthesis                                   09:37 to 09:38  1 min
Floorplan, placement, tree, global route    09:38 to 09:46  8 min
Detailed route                              09:46 to 11:31  1 h 45 min
Base final stage                            11:31 to 11:35  4 min
ECO stage                                   11:35 to 13:14  1 h 39 min
ECO final stage, clocks, GDS and fill       13:14 to 13:23  9 min
Sign-off (``--record``, 8 jobs)             13:23 to 13:51  28 min
Project checks, beside sign-off             13:23 to 13:43  20 min
Current density, views, results, pinout     13:51 to 13:54  3 min
and floorplan check
==========================================  ==============  ==========

The whole run took 4 h 17 min, against run dev29's 3 h 12 min. The two
detailed routing stages took 36 and 33 minutes longer than dev29's; the
cause was not looked into.

3. Figures
==========

The base route stage's hold repair put 667 delay cells at 530 pins and
22 at 22 (dev29: 666 at 529 and 16 at 16), so the layout is not dev29's.
The base routed database reads +0.067 ns of setup before the ECO
(FLW-0971; dev29: -0.053 ns). The ECO stage ends at setup +0.364 ns and
hold +0.207 ns with the library views, and its hold check after the last
SRAM pin pass is clean (FLW-0914).

=================================  ===============  ===============
Figure                             dev30            dev29
=================================  ===============  ===============
Core power, full-load window       18.11 mW         18.13 mW
Clock network                      9.88 mW          9.89 mW
Power with the pads                61.47 mW         61.48 mW
Cell area                          518,501 um2      518,387 um2
Wire length                        1.583 m          1.583 m
Setup, worst                       +0.562 ns        +0.557 ns
Hold, worst                        +0.109 ns        +0.109 ns
Port skew, worst (clk_fe)          0.673 ns         0.675 ns
Static IR, worst                   2.23 mV          2.26 mV
XOFF tap insertion, slow           2.384 ns         2.386 ns
Decap                              2433.1 pF        2433.1 pF
Current density, worst             0.725            0.739
=================================  ===============  ===============

``runs/signoff.csv`` holds run dev30's figures.

4. Not run
==========

The stricter antenna deck (design review G4) was not run on dev30's
GDS.
