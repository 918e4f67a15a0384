..
   ----------------------------------------------------------------------------
   dev22.rst    Release 2.0 development run dev22
   ----------------------------------------------------------------------------

==============================
Run dev22: release 2.0
==============================

Run dev22 is ``make gds`` in a clone of commit 54c7d6d, started from a
copy of run dev21's build folder, then ``make signoff-record`` beside
``make checks``, and the current density check, the views, the results,
the layout picture and the pinout. Every stage up to the base variant's
final stage had the same inputs as in run dev21, so its stamps held and
only the ECO stage and the stages after it ran. Against run dev21 it has:

* in the ECO stage, a round of setup repair by cell sizing alone on the
  routed wires (``flow/eco_size.tcl``), after the second repair's routing
  and before the hold repair, with a second round when setup after the
  hold repair is under 0.15 ns;
* in that round a second session in capture, which times scan_en from
  the tester's latest change (12.0 ns after the test clock edge) to the
  enable logic of the group clock gates;
* an exception check that counts the 25 spare flops apart from the scan
  flops on the chains, with a bad-input case that cuts the scan data
  check of one chain flop.

A first start of the ECO stage on commit 84dc487 stopped in the sizing
round. The capture session read a copy of the database on which the func
session's pin swaps had already been made, and the extraction stopped on
a wire that ended on a pin of another net (ODB-0390 on net _09570_).
Since commit 54c7d6d both sessions read one copy of the database, and
their changes are merged; a cell that both change keeps the func
session's change.

1. Sizing round, probe on run dev21's database
==============================================

Before the run, the sizing round was run outside the flow on the ECO
stage's final database of run dev21 (slow corner, func, -0.351 ns):

.. code-block:: text

   [INFO FLW-0950] Sizing session, slow corner, func, before: setup -0.351 ns (tns -0.684)
   [INFO FLW-0952] Sizing session, slow corner, func, after: setup 0.354 ns (tns 0.000), 37 cells changed
   [INFO FLW-0950] Sizing session, slow corner, capture, before: setup -0.138 ns (tns -0.138)
   [INFO FLW-0952] Sizing session, slow corner, capture, after: setup 0.455 ns (tns 0.000), 1 cells changed

The capture session's -0.138 ns is the scan_en check's margin at the SPI
group gate in run dev21. The one change is fanout11145, the 2x buffer
behind the gates' enable logic on 0.53 pF, to a 4x buffer. With the func
changes alone, routed with every moved cell's nets (245 nets), setup read
+0.244 ns, and the hold repair that followed found no endpoint under its
0.1 ns margin in any mode at either corner. With the other cells locked
during legalisation, 91 nets were routed again; that probe was stopped
before its routing ended.

Of the nets of that probe, 318 of 28,520 had other wires after its
routing than before (245 routed again and their neighbours), so the
router leaves untouched nets as they are: the movement of the link_data
paths between ECO rounds comes from the nets that each round changes.

2. ECO stage
============

The ECO stage ran from 00:27 to 02:31 UTC (2 h 04 min at 8 threads).
Up to the sizing round its figures equal run dev21's, as its inputs do.
Its summaries at the slow corner in func (sign-off parasitics unless
said otherwise):

.. code-block:: text

   [INFO FLW-0971] Before the ECO: setup -1.033 ns, hold 0.121 ns, 129 electrical violations
   [INFO FLW-0971] Estimated from placement, before the repairs: setup 0.167 ns, hold 0.113 ns, 66 electrical violations
   [INFO FLW-0971] After the repairs, before routing: setup 0.205 ns, hold 0.113 ns, 50 electrical violations
   [INFO FLW-0971] Routed, before the second repair: setup -3.056 ns, hold 0.112 ns, 107 electrical violations
   [INFO FLW-0971] Routed, after the second setup repair: setup 0.218 ns, hold 0.026 ns, 86 electrical violations
   [INFO FLW-0977] 924 nets routed again after the second repair.
   [INFO FLW-0950] Sizing session, slow corner, func, before: setup -0.491 ns (tns -1.010)
   [INFO FLW-0952] Sizing session, slow corner, func, after: setup 0.354 ns (tns 0.000), 37 cells changed
   [INFO FLW-0950] Sizing session, slow corner, capture, before: setup -0.140 ns (tns -0.140)
   [INFO FLW-0952] Sizing session, slow corner, capture, after: setup 0.448 ns (tns 0.000), 1 cells changed
   [INFO FLW-0956] Sizing round, func: 22 cells sized, 30 input pins moved, 0 changes left to the earlier session.
   [INFO FLW-0956] Sizing round, capture: 1 cells sized, 0 input pins moved, 0 changes left to the earlier session.
   [INFO FLW-0957] Sizing round: 91 nets routed again.
   [INFO FLW-0986] slow corner, func: setup 0.205 ns (tns 0.000), hold -0.039 ns
   [INFO FLW-0992] Round 1: 28 delay cells inserted at 28 pins.
   [INFO FLW-0986] slow corner, func: setup 0.205 ns (tns 0.000), hold 0.123 ns
   [INFO FLW-0992] Round 2: 4 delay cells inserted at 4 pins.
   [INFO FLW-0986] fast corner, func: setup 3.058 ns (tns 0.000), hold 0.101 ns
   [INFO FLW-0986] slow corner, func: setup 0.205 ns (tns 0.000), hold 0.125 ns
   [INFO FLW-0990] Round 3: 0 endpoints miss hold by the margin of 0.1 ns.
   [INFO FLW-0971] After the hold repair: setup 0.205 ns, hold 0.125 ns, 78 electrical violations
   [INFO FLW-0976] ECO finished.

The sizing round took setup from -0.491 to +0.354 ns on the wires it
timed, and +0.205 ns once its 91 nets were routed again: the routing
took 0.149 ns of the 0.35 ns margin. The hold repair's 32 delay cells
and their routing left it at +0.205 ns, since the repair puts its cells
only where the slow corner has room (run dev21: the same rounds moved
setup from -0.491 to -0.351 ns). The hold misses that they repair were
there before the sizing round (hold +0.026 ns after the second repair,
as in run dev21). At 0.205 ns, over the 0.15 ns threshold, no second
sizing round ran. Shift and capture kept +0.777 ns at the slow corner,
and hold is at or above the 0.1 ns margin in every mode at both corners
(+0.101 ns fast, +0.125 ns slow).

3. Final stage, GDS, checks and views
=====================================

The ECO variant's final stage and clock checks passed (clk_fe 2.905 ns
at 1354 sinks against 3.5 ns, latest XOFF flop 2.164 ns against 2.4 ns,
slow corner), and ``make gds`` ended with exit status 0 at 02:40 UTC.
Every one of the project's checks (``make checks``) passed on the ECO
variant's final database:

.. code-block:: text

   SCAN SHIFT PASS, RESET X PASS
   FE INSERTION PASS: XOFF flops 2.190 ns slow (limit 2.4), 1.406 typ, 0.953 fast
   SHIFT GROUPS PASS: separation at least 18.687 ns slow (limit 15)
   CLOCK SLEW PASS, every mode and corner: worst 0.531 ns at u_pad_clk_core/pad (limit 0.6), 0 pins over
   SHIFT IR PASS: slow VDD 7.84 mV, VSS 2.58 mV at 1.25 x the shift load (limit 24)
   SCAN EN PASS: setup margin +0.540 ns slow at u_core.u_cg_spi_g3.u_cell/GATE (dev21: -0.138), hold +1.922 ns
   TOP LAYER PASS, PINOUT PASS, DECAP PASS (2299.2 pF, at least 2240 pF)
   EXCEPTIONS PASS in func, shift and capture (shift: 3786 scan flops timed, 25 spare flops left out)
   FILL TIMING PASS: func slow setup +0.4018 ns without fill, +0.2752 ns with it (link_data[11]);
                     func fast hold +0.1118 ns with it

The fill timing check reads sign-off's libraries, which give the worst
path 0.197 ns more than the flow's (+0.402 against +0.205 ns); the fill
costs 0.127 ns there. ``make check-current-density`` on the sign-off
run's IR solution passed, the highest ratio 0.618 of the limit on a
Metal1 rail (VSS, 0.136 mA against 0.22 mA).

``make views`` failed at first: the SDC read-back's clock setup check
counted the 25 spare flops, which have no clock, as unclocked registers.
The check now takes out a warning that lists only spare flops' clock
pins (commit 773daa1), with a bad-input case that drops clk_core
and still fails. With that check, ``make views`` passed on the run's
database, and the view cases all passed, the new one included.

4. Sign-off
===========

``make signoff-record`` (sign-off 1.6d, 8 jobs, 40 minutes) ended in::

   SIGNOFF FAIL lorca_llr (not signed off): 25 passed; failed: drc, clocks, electrical; open: routing; not applicable: frozen, rebuilt, levels, faults, record

and wrote its 14 figures to ``runs/signoff.csv`` (setup slack
+0.402 ns, hold +0.112 ns, power 83.3 mW over the full-load window of
66.7 to 86.7 us). Slack passed all 63 items; power, IR, LVS, gate-level
simulation, equivalence, bench, coverage and mutants passed. The misses:

* electrical: the SRAM pins' own Liberty limits, 16 pins over at the
  slow corner in each mode. Slew at the replay SRAMs' B_ADDR inputs up
  to 0.751 ns (limit 0.595 ns, B_ADDR[1] of SRAM 3 and 2), and load on
  port 0's SRAM outputs up to 119.4 fF on B_DOUT[6] (limit 64 fF). The
  ECO's electrical pass leaves SRAM outputs unbuffered on purpose, for
  the read path's setup. Release 1.1 passed these items. A probe on
  dev22's final database (the project's check loader, slow corner)
  showed the causes. B_ADDR[1] of replay SRAMs 2 and 3 hangs on one net
  (u_eco_buf_29_out): a 4x buffer that the ECO's electrical pass put at
  its driver, at (1597, 977) um, drives 0.30 pF of wire to both SRAMs,
  400 and 565 um north, and slews 0.757 ns at SRAM 3. The timer lists no
  SRAM pin among its slew violators, with the design limit at 2.0 ns, so
  the limit that sign-off applies (0.595 ns, the top of the SRAM input's
  tables) never reaches the flow's passes. (Corrected in run record dev23,
  section 1: the limits are the SRAM Liberty's own max_transition and
  max_capacitance, which the timer reads; what was missing is a repair
  that judges them.) B_DOUT[6] of port 0's SRAM
  drives 0.11 pF of wire to a 4x buffer 240 um away. The fix to make is
  a pass in the ECO stage that holds the SRAM pins to those table
  limits, with buffers beside the SRAM pins rather than at the drivers.
* clocks: port skew in capture at the slow corner, the MISO flop's clock
  at 1.86 ns against the port registers' mean of 2.475 ns, 0.615 ns
  apart (limit 0.6 ns). The ECO moves the MISO flop's clock inverter
  beside the flop.
* drc: M2Fil.h, Metal2 and Metal2 fill under 25% coverage in one
  800 x 800 um window at (800, 1200) um.
* routing (open, 'tool:' row): tried again, with the same result as
  before, the 68 signal ports' bond pads on TopMetal2.

5. Strict antenna deck on run dev21's GDS
=========================================

The stricter copy of the kit's antenna deck, which also counts a gate
whose diode joins only on a higher metal, ran on run dev21's GDS in
32 minutes (4 threads). It marks two SRAM input gates, each on every
layer from Metal2 or Metal3 up:

==============================  ====================  ================
Macro                           Marker (um)           Cumulative ratio
==============================  ====================  ================
u_core.u_replay.u_sram3         1609.04, 1589.53      224.8
u_core.u_port2.u_sram           545.01, 1639.09       210.4
==============================  ====================  ================

Both are over the deck's 200. The second is under the 220 that may
stand for such gates; the first is not. The markers are gate shapes
inside the macros, and which input pin feeds them was not found from the
database. On run dev22's GDS the deck ran in 31 minutes and marks the same 22
shapes at the same two gates with the same ratios (224.8 and 210.4).

6. Run time and the release run
===============================

Stage times at 8 threads (run dev21 for the stages that dev22 reused):
synthesis to global routing 28 minutes, the route stage 1 h 40 min, the
base final stage 6 minutes, the ECO stage 2 h 04 min (dev22), the ECO
variant's final stage and GDS 9 minutes, sign-off 40 minutes beside the
checks, then current density, views, results and pinout 4 minutes. A
release run of ``make signoff`` from an empty build folder therefore
takes about 5 h 10 min. Detailed routing is most of it: each routing of an ECO round or a
hold round runs the router's first two passes over the whole chip
(about 4.5 minutes each), and each antenna repair after it runs them
again. The ECO stage of dev22 routed ten times, five of them for antenna
diodes, and the route stage seven times, four for antennas. Fewer
routings (antenna repair only after a stage's last routing, or the hold
rounds merged with the sizing round) are the next change for run time;
none was made in this run.

7. Open
=======

* Sign-off fails on electrical (SRAM pin limits), clocks (MISO port skew
  in capture, 0.015 ns over) and DRC (M2Fil.h in one window); section 4.
* The stricter antenna deck marks two SRAM input gates on the GDS of
  both runs (section 5).
* No release run: the release commit must first pass sign-off in a
  development run.
