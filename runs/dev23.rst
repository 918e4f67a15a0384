..
   ----------------------------------------------------------------------------
   dev23.rst    Release 2.0 development run dev23
   ----------------------------------------------------------------------------

==============================
Run dev23: release 2.0
==============================

Run dev23 is ``make gds`` in a clone of commit 40c7699, started from a
copy of run dev22's build folder, then ``make signoff-record`` beside
``make checks``, and the current density check, the views, the results,
the layout picture and the pinout (the same sequence as run dev22). Every
stage up to the base variant's final stage had the same inputs as in
runs dev21 and dev22, so its stamps held, and only the ECO stage and the
stages after it ran. Against run dev22 it has, for the three sign-off
misses of dev22:

* in the ECO stage, a buffer beside every SRAM pin over 80% of the SRAM
  views' own slew or load limit, on the routed and extracted wires, after
  the second repair's routing and again after the hold repair (plan,
  section 3; review D5);
* in the ECO stage, a delay cell (sg13g2_dlygate4sd2_1) in front of the
  MISO flop's clock inverter, beside the flop (plan, section 6; review
  D6);
* in the metal fill, the windows still under the 27% target after the
  three passes laid again on a grid of the tile and the MFil.b space
  alone (plan, section 14.1; review D7);
* in the ECO stage, the antenna repair only after the hold repair's
  routings and at the stage's end, not after each of the ECO's own
  routings.

1. Probes before the run
========================

The three changes were tried outside the flow on dev22's data before the
run.

* SRAM pins: the pass, run on dev22's final database with sign-off's
  slow extraction and every other routing step left out, found 39 input
  pins over 0.476 ns of slew and 14 output pins over 51.2 fF, and
  legalised all 53 buffers (largest move 69 um). The timer reads the
  SRAM views' limits as it reads any Liberty limit: the SRAM Liberty
  gives max_transition 0.5952 on the inputs and max_capacitance 0.064 on
  the outputs. Run dev22's record says otherwise (section 4 there); the
  limits reached the timer, and what was missing was a repair that
  judged them.
* MISO clock: on dev22's final database in capture at the slow corner,
  the delay cell took the flop's clock from 11.988 to 12.309 ns on the
  falling edge of clk_test, +0.321 ns.
* Fill: ``flow/fill_tiles.py`` on dev22's merged GDS laid two Metal2
  windows again on the dense grid, and Metal2's lowest window rose from
  24.7% to 28.8%. A KLayout width and space count on that GDS found no
  Metal2 fill shape closer than 0.42 um to another or to a wire and none
  narrower than 1 um.

2. ECO stage
============

The ECO stage ran from 04:28 to 06:23 UTC (1 h 55 min at 8 threads,
nine detailed routings against ten in dev22). Its summaries at the slow
corner in func (sign-off parasitics unless said otherwise):

.. code-block:: text

   [INFO FLW-0971] Before the ECO: setup -1.033 ns, hold 0.121 ns, 129 electrical violations
   [INFO FLW-0971] Estimated from placement, before the repairs: setup 0.167 ns, hold 0.113 ns, 66 electrical violations
   [INFO FLW-0971] After the repairs, before routing: setup 0.205 ns, hold 0.113 ns, 50 electrical violations
   [INFO FLW-0972] 553 nets routed again.
   [INFO FLW-0971] Routed, before the second repair: setup -3.042 ns, hold 0.112 ns, 103 electrical violations
   [INFO FLW-0971] Routed, after the second setup repair: setup 0.205 ns, hold 0.026 ns, 78 electrical violations
   [INFO FLW-0977] 928 nets routed again after the second repair.
   [INFO FLW-0971] Routed after the second repair: setup -0.458 ns, hold -0.005 ns, 77 electrical violations
   [INFO FLW-0926] SRAM pins: 57 SRAM pins over 80% of their limits.
   [INFO FLW-0929] SRAM pins: 94 nets routed again.
   [INFO FLW-0950] Sizing session, slow corner, func, before: setup -0.534 ns (tns -1.827)
   [INFO FLW-0952] Sizing session, slow corner, func, after: setup 0.352 ns (tns 0.000), 47 cells changed
   [INFO FLW-0950] Sizing session, slow corner, capture, before: setup -0.012 ns (tns -0.012)
   [INFO FLW-0952] Sizing session, slow corner, capture, after: setup 0.549 ns (tns 0.000), 1 cells changed
   [INFO FLW-0957] Sizing round: 110 nets routed again.
   [INFO FLW-0986] slow corner, func: setup 0.164 ns (tns 0.000), hold -0.016 ns
   [INFO FLW-0992] Round 1: 23 delay cells inserted at 23 pins.
   [INFO ANT-0002] Found 13 net violations.
   [INFO ANT-0002] Found 1 net violations.
   [INFO ANT-0002] Found 0 net violations.
   [INFO FLW-0992] Round 2: 6 delay cells inserted at 6 pins.
   [INFO FLW-0986] fast corner, func: setup 3.047 ns (tns 0.000), hold 0.078 ns
   [INFO FLW-0986] slow corner, func: setup 0.168 ns (tns 0.000), hold 0.185 ns
   [WARNING FLW-0999] 1 endpoints still miss hold by the margin of 0.1 ns.
   [INFO FLW-0971] After the hold repair: setup 0.168 ns, hold 0.185 ns, 52 electrical violations
   [INFO FLW-0926] SRAM pins after the hold repair: 11 SRAM pins over 80% of their limits.
   [INFO FLW-0929] SRAM pins after the hold repair: 21 nets routed again.
   [INFO FLW-0971] After the SRAM pins: setup 0.168 ns, hold 0.185 ns, 52 electrical violations
   [INFO FLW-0928] Antenna repair at the ECO's end: 0 rounds.
   [INFO FLW-0976] ECO finished.

Up to the second repair the figures follow dev22's within 14 ps; the
first routing took 553 nets against 550, the MISO delay cell's among
them. After the second repair's routing setup read -0.458 ns, and the
SRAM pass buffered 57 pins (the probe on dev22's final database found
53); with their routing the sizing session read -0.534 ns, which it
brought to +0.352 ns on the wires it timed, +0.164 ns once routed. The 52 electrical violations left at the end are the 25
output pads' pins, each over both slew and load with the board's 10 pF
of the constraints, and two fanout counts that take in antenna diodes:
20 pins behind u_eco_buf_23 and 9 behind place7188, where sign-off,
which leaves the diodes aside, counts 4 and 5. Sign-off's
electrical check holds the pads to their own tables and passes with no
pin over. The antenna repair ran only in the hold repair's first round (13
nets, then 1, then 0) and found nothing at the end.

The hold repair stopped after its third round with one endpoint under
its 0.1 ns margin: +0.078 ns at the fast corner in func after the
rounds, and +0.091 ns at sign-off's parasitics with the flow's
libraries in the results document (replay SRAM 3's A_ADDR[7] from
u_core.u_framer.wr_slot[5]); sign-off itself, with its own copy of the
libraries, reads +0.112 ns as the worst hold slack. The SRAM pass after the hold repair then
buffered 11 more pins (6 inputs, 5 outputs, among them replay SRAM 1's
B_DOUT[0] at 64.8 fF), and no hold repair ran after it. Setup stayed at
+0.168 ns, over the 0.15 ns threshold, so no second sizing round ran.

3. Final stage, GDS, checks and views
=====================================

``make gds`` ended with exit status 0 at 06:35 UTC. The metal fill laid
Metal2 again on the dense grid in two windows, and Metal2's lowest
window is 28.9%:

.. code-block:: text

   Metal2 fill: 54574 in 36 windows, 5117 in 36 windows, 19672 in 36 windows, again on the dense grid
     in 2 windows: 8472 in 2 windows, 2782 in 36 windows, 10785 in 3 windows; 1.094 mm2,
     density 37.6% of the die, lowest window 28.9%

(The counts of windows after the first pass on the dense grid name the
windows that the pass chose, while the fill itself stays inside the two.)

Every one of the project's checks (``make checks``) passed on the ECO
variant's final database:

.. code-block:: text

   SCAN SHIFT PASS, RESET X PASS
   FE INSERTION PASS: XOFF flops 2.195 ns slow (limit 2.4), 1.409 typ, 0.955 fast
   SHIFT GROUPS PASS: separation at least 18.687 ns slow (limit 15)
   CLOCK SLEW PASS, every mode and corner: worst 0.531 ns at u_pad_clk_core/pad (limit 0.6), 0 pins over
   SHIFT IR PASS: slow VDD 7.84 mV, VSS 2.57 mV at 1.25 x the shift load (limit 24)
   SCAN EN PASS: setup margin +0.619 ns slow at u_core.u_cg_spi_g3.u_cell/GATE, hold +1.469 ns
   TOP LAYER PASS, PINOUT PASS, DECAP PASS (2299.2 pF, at least 2240 pF)
   EXCEPTIONS PASS in func, shift and capture (shift: 3786 scan flops timed, 25 spare flops left out)
   FILL TIMING PASS: func slow setup +0.3693 ns without fill, +0.2638 ns with it
                     (u_core.u_retx.base_seq[11]); func fast hold +0.1118 ns with it

``make check-current-density`` on the sign-off run's IR solution
passed, the highest ratio 0.599 of the limit on a Metal1 rail (VSS,
0.132 mA against 0.22 mA). ``make views``, ``make results``,
``make layout-image`` and ``make pinout`` passed; the pinout document
did not change.

4. Sign-off
===========

``make signoff-record`` (sign-off 1.6d, 8 jobs, 06:36 to 07:18 UTC)
ended in::

   SIGNOFF OPEN lorca_llr (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

and wrote its figures to ``runs/signoff.csv``: setup slack +0.369 ns,
hold +0.112 ns, power 83.28 mW over the full-load window of 66.7 to
86.7 us, cell area 525,824 um2. Against run dev22:

==============================  =====================================  =====================================
Item                            dev22                                  dev23
==============================  =====================================  =====================================
electrical, slow, func          16 slew and 9 load pins over (SRAMs)   pass, 0 pins over
clocks, capture port skew slow  0.615 ns (limit 0.6), MISO flop        0.488 ns, port 1's XOFF flop
drc                             M2Fil.h in one window                  pass, 863 rules and density
setup slack                     +0.402 ns                              +0.369 ns
hold slack                      +0.112 ns                              +0.112 ns
==============================  =====================================  =====================================

The only open item is the routing 'tool:' row, with the same result as
before: the 68 signal ports' bond pads on TopMetal2 counted as routing
above Metal5, while the other five routing items pass.

5. Stricter antenna deck
========================

The stricter copy of the kit's antenna deck ran on dev23's GDS in
37 minutes (4 threads, beside the sign-off run). The replay SRAM 3 gate
(224.8 in runs dev21 and dev22) is gone; the port 2 SRAM gate stays,
marked on Metal3 to TopMetal2 at (545.01, 1639.09) um with a cumulative
ratio of 210.4 against the deck's 200. The nearest SRAM pin to the
marker is B_MEN of port 2's SRAM, 14 um away, but the marker is a gate
shape inside the macro, and the pin that feeds it was not proven. Its
slew is under the SRAM pass's margin, so the pass left it.

6. Clean rebuild of the base stages
===================================

Run dev23 reused stages that run dev21 built. To see whether a release
run from an empty build folder reaches the same database, ``make final``
ran in a clean clone of commit 7c0e3bb (the same flow inputs as 40c7699)
into an empty build folder, at 8 threads, from 07:26 to 09:24 UTC
(1 h 58 min). Its base variant's final stage, compared with the one that
dev23 reused:

* ``6_final.def``, ``6_final.v`` and ``6_final.sdc`` are the same to the
  byte, and ``6_final.spef`` differs only in its date line;
* the floorplan, placement, tree and global routing databases are the
  same to the byte; the detailed routing databases differ as files,
  while the final DEF written from them does not;
* the synthesis netlist differs only in the source paths of its
  attributes (the clone's folder name).

The ECO stage and sign-off were not run on this rebuild, so the release
run's figures are expected, not shown, to equal dev23's.

7. Open
=======

* The routing 'tool:' row (section 4).
* The stricter antenna deck's one SRAM gate at 210.4 (section 5).
* One hold endpoint at +0.091 ns at the fast corner with the flow's
  libraries (+0.112 ns is sign-off's worst), under the hold repair's
  0.1 ns margin, and no hold repair after the last SRAM pass.
* No release run: the release is ``make signoff`` from a clean clone
  into an empty build folder, about 5 hours at 8 threads, and it
  compares its figures with the ``runs/signoff.csv`` that this run
  wrote.
