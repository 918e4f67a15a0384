..
   ----------------------------------------------------------------------------
   eco.rst    ECO runs on the routed database, and their sign-off runs
   ----------------------------------------------------------------------------

======================================================
Runs eco2 to eco4: the ECO stage, sign-off runs on it
======================================================

The ECO stage (``flow/eco.tcl``, ``make eco``) reads run route3's final
database with its SPEF and writes the ``eco`` variant's ``5_route.odb``;
the flow's finishing steps, clock checks and GDS follow (``make gds``).
All runs below are at 4 threads.

1. Run eco2: the hold repair stops again
========================================

eco2 is eco1 again with the bracket lookup of ``hold_eco.tcl``. It
stopped at the same place:

.. code-block:: text

   [INFO FLW-0990] 13 endpoints miss hold by the margin of 0.1 ns.
   Error: eco.tcl, 316 invalid command name "NULL"

Diagnosis: the lookup of the pins was not the fault, and the record of
eco1 (``runs/full1.rst``) gave the wrong cause. Every one of the 43 pins
of the 13 paths was found in the database by a separate session on the
saved ``5_2_route_hold.odb``. The fault was the name of the new cell: the
repair names its cells ``u_hold_eco_0`` upwards, the route stage had
already used those names, and the database returns no cell for a name
that is taken. Fix: the repair takes the next free name and stops with
FLW-0995 if the database still makes no cell, and with FLW-0996 for a pin
that is not found (``hold_eco.tcl``). The name search was tried on the
same database (``u_hold_eco_212`` to ``214`` made). On the route stage,
which starts from a database without such cells, the names are the same
as before, so the route stage was not run again; its input stamp was
brought up to date by hand.

2. Run eco3: the ECO passes
===========================

.. code-block:: text

   [INFO FLW-0971] Before the ECO: setup -1.388 ns, hold 0.097 ns, 67 electrical violations
   [INFO FLW-0971] After the repairs, before routing: setup 0.050 ns, hold 0.056 ns, 53 electrical violations
   [INFO FLW-0972] 227 nets routed again.
   [INFO FLW-0990] 13 endpoints miss hold by the margin of 0.1 ns.
   [INFO FLW-0992] 13 delay cells inserted at 13 pins.
   [INFO FLW-0993] 137 nets routed again.
   [INFO FLW-0976] ECO finished.
   Router markers: 0
   clk_fe insertion                   pass 2.695 ns at 1359 sinks, limit 3.5
   XOFF tap insertion                 pass 2.301 ns, limit 2.4
   Shift group insertion spread       pass 1.180 ns, limit 5.0

The estimate's -1.388 ns before the ECO is a clk_core to clk_link path
(``send_valid`` to ``link_data[2]``) through two delay cells of the clock
tree stage that drive 183 fF and 180 fF (1.41 and 1.45 ns each); the 53
electrical violations after the repairs are the 25 output pads into the
board's 10 pF, counted by slew and capacitance, and three nets.

The whole-chip fill of ``fill_tiles.py`` took 5 min 18 s on run final2's
merged GDS (Metal2 to Metal4: 0.33, 0.37 and 0.35 mm2 added). A density
estimate of our own on 800 um windows stepped by 400 um over that GDS
gave a worst window of 28.8% (Metal1), 33.0% (Metal2), 33.3% (Metal3),
37.7% (Metal4) and 26.7% (Metal5); the sign-off DRC below is the judge.

3. Run full2: whole sign-off of eco3
====================================

``signoff run signoff/lorca_llr.toml -D variant=eco3 -j 8`` (signoff
1.6d) on a copy of eco3's final database and GDS, at commit 95f503e with
the working tree of the ECO fixes above, 50 minutes (DRC 2,967 s). Its
last lines:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2967 s
           fail pending/*: nothing fails under the pending row lorca_llr:drc: remove the row
   figures: ... power_mw=52.195 period_ns=7.142 setup_slack_ns=-0.12613 hold_slack_ns=0.066311 ...
   SIGNOFF FAIL lorca_llr (not signed off): 24 passed; failed: drc; open: routing,
   slack, clocks, electrical, record

- DRC is clean on the chip's GDS: the narrowed feeds (Slt.c), the feed
  vias (TV2.a, TV2.b) and the free-space fill (Metal1 to Metal4 density)
  no longer give a marker. It failed only on its stale pending row.
- Setup in func and every hold check pass at all corners (hold +0.066 ns).
  Left in slack: the forwarded clock's output in shift and capture,
  -0.126 ns: its flop (``sdfrbpq_1``) drives the pad and the scan input of
  ``u_core.u_replay.u_sram0.rd_data[11]``, 900 um away, 159 fF in all,
  with 1.0 ns of slew and 1.03 ns clock-to-output; the pad then takes
  5.12 ns into 10 pF.
- Clocks: the MISO flop's slew passes (the ECO moved its inverter). Left:
  capture port skew 0.750 ns at the forwarded clock flop (3.188 ns, mean
  2.438 ns; 1 of 88 port registers over), whose clock comes from its own
  buffered tap. It is now listed under ``[[timing.offset]]`` with its
  reason; ``signoff run --only clocks`` on eco3 with that entry passed all
  other 30 items and said ``1 listed registers are not held to the mean
  arrival``.
- Electrical: 7 slew pins at the slow corner (three ``nand3_1`` cells on
  450 um of wire, up to 2.765 ns against 2.507 ns) and capacitance on
  ``fanout6211`` (339 fF), ``hold5746`` (318 fF) and two SRAM outputs
  (``B_DOUT[6]``, ``B_DOUT[7]``, 76 fF against 64 fF). The output pads
  into 10 pF are no longer counted (``[[timing.macro_pin]]``).
- Routing: the top-layer item still counts the 68 bond pads (``tool:``
  row, tried again here as the tool's notes ask).

Own checks on eco3's final database (``make checks
CHECKS_DB=.../eco3/6_final.odb``): all passed. Scan shift through all
eight chains; four-state reset; clk_fe insertion at every flop 2.734 ns
slow, 1.782 ns typical, 1.227 ns fast (limit 3.5 ns), XOFF flops
2.334 ns slow (limit 2.4 ns); group sizes 26.4% to 27.8%; shift IR at
1.25 times the load VDD 2.69 mV, VSS 1.54 mV (limit 24 mV); no signal
wire above Metal5. No SDC sets a clock-path slew limit, so the clock slew
check has nothing to judge, as it says.

4. Run eco4: the forwarded clock flop, a second electrical repair
==================================================================

eco4 is eco3 with two changes: the forwarded clock flop taken to
``sg13g2_sdfrbpq_2``, and a second electrical repair after routing, on
the extracted wires read back through a SPEF file, with 20% margins.

.. code-block:: text

   [INFO FLW-0971] After the repairs, before routing: setup -5.716 ns, hold 0.056 ns, 53 electrical violations
   [INFO FLW-0971] Routed, before the second repair: setup -5.717 ns, hold 0.072 ns, 54 electrical violations
   [INFO RSZ-0038] Inserted 14 buffers in 29 nets.
   [INFO FLW-0977] 63 nets routed again after the second repair.
   [INFO FLW-0976] ECO finished.
   Router markers: 0

``signoff run --only slack,clocks,electrical`` on its routed database
(``-D stage=5_route``, a copy in variant eco4r):

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -5.7514 ns (at least 0), ack_data[0] to
        u_core.u_clock_reset.link_clk$_DFF_NN0_/SCD; 1 of 4055 endpoints miss
   fail slew/func/slow_1p08V_125C: 7 pins over; worst _20237_/A 2.714 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold5746/X 317.6 fF (at most 300)

Diagnosis: the func and capture constraints cut the scan data checks of
the scan flops, since the timer does not apply the Liberty's scan enable
condition, but they name the 1x cells only (``sg13g2_sdfrbp_1``,
``sg13g2_sdfrbpq_1``). The 2x flop's scan input was timed from its scan
input pad. This is a gap in the constraints; the MISO flop is a 2x scan
flop too, and its scan data check is timed in func with room to spare.
Widening the cut changes the func constraints, which every flow stage
from synthesis reads, so it is left for the next pass from synthesis and
listed as open. The second repair fixed the SRAM outputs and
``fanout6211`` but left the three ``nand3_1`` nets and ``hold5746``,
where the resizer had reported ``makeBufferedNet failed``. The GDS step
of eco4 was stopped.

Fix, in eco5: the flop stays 1x and a 4x buffer beside it takes the scan
input, so that it drives only its pad 70 um away; after the second
repair, every signal net that is still over 80% of a slew or
capacitance limit at nominal RC gets a 4x buffer at its driver
(FLW-0980). Tried on eco3's final database in a session of its own: one
buffer for the flop and 20 nets (the three ``nand3_1`` nets,
``hold5746`` and other delay cells of the clock tree stage, four fanout
buffers, two SRAM outputs).

5. Run eco5
===========

eco5 is eco4 with the flop kept at 1x and its scan load behind a buffer,
and the buffering of the nets that the second repair leaves.

.. code-block:: text

   [INFO FLW-0979] Forwarded clock flop: 1 scan loads behind u_eco_buf_0.
   [INFO FLW-0971] After the repairs, before routing: setup 0.050 ns, hold 0.056 ns, 53 electrical violations
   [INFO FLW-0972] 229 nets routed again.
   [INFO FLW-0971] Routed, before the second repair: setup -0.252 ns, hold 0.073 ns, 55 electrical violations
   [INFO RSZ-0038] Inserted 12 buffers in 26 nets.
   [INFO FLW-0980] _20213_: 1 loads behind u_eco_buf_1.
   ...                                     (18 nets in all, u_eco_buf_1 to u_eco_buf_18)
   [INFO FLW-0977] 189 nets routed again after the second repair.
   [INFO FLW-0990] 24 endpoints miss hold by the margin of 0.1 ns.
   [INFO FLW-0992] 24 delay cells inserted at 24 pins.
   [INFO FLW-0993] 259 nets routed again.
   [INFO FLW-0976] ECO finished.
   Router markers: 0
   clk_fe insertion                   pass 2.695 ns at 1359 sinks, limit 3.5
   XOFF tap insertion                 pass 2.301 ns, limit 2.4
   Shift group insertion spread       pass 1.159 ns, limit 5.0

The ECO took 75 minutes (the antenna loop after the hold repair ran the
router three times), the finishing steps and the GDS 10 minutes. The
-0.252 ns of the session before the second repair was not traced; the
sign-off runs below time the database afresh.

``signoff run --only slack,clocks,electrical -D stage=5_route`` on its
routed database (a copy in variant eco5r): every item passed, setup
+0.096 ns, hold +0.079 ns; each of the three checks failed only on its
stale pending row, which was removed.

Own checks on its final database (``make checks``): all passed. clk_fe
insertion at every flop 2.734 ns slow, 1.782 ns typical, 1.227 ns fast
(limit 3.5 ns); XOFF flops 2.335 ns slow (limit 2.4 ns); shift group edge
separation at least 18.806 ns slow and 19.416 ns fast (limit 15 ns);
group sizes 26.4%, 27.3%, 27.8% and 18.4% (limit 30%); shift IR VDD
2.67 mV, VSS 1.54 mV at 1.25 times the load (limit 24 mV); scan shift
through all eight chains; four-state reset; 26,603 signal nets, none
above Metal5.

6. Run full3: whole sign-off of eco5
====================================

``signoff run signoff/lorca_llr.toml -j 8 --record`` (signoff 1.6d) on
eco5's final database and GDS, commit 0e4885f with the pending list cut
to the routing row, 49 minutes (DRC 2,937 s). Its last lines:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 316 s
   PASS  slack        63 of 63 items passed, 359 s
   OPEN  routing      5 of 6 items passed, 393 s
           fail top_layer: 68 nets above Metal5: ack_data[0] on TopMetal2 at 373.000 105.000 um, ...
   PASS  clocks       30 of 30 items passed, 458 s
   PASS  lvs          23 of 23 items passed, 1425 s
   PASS  drc          3 of 3 items passed, 2937 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=52.184 period_ns=7.142 setup_slack_ns=0.095648 hold_slack_ns=0.07913 ...
   SIGNOFF OPEN lorca_llr (not signed off): 28 passed; open: routing; not
   applicable: frozen, rebuilt, levels, faults, record

Every check passes but the routing check's top-layer item, which counts
the bond pads of the 68 signal ports (its 'tool:' row). The clocks check
notes ``1 listed registers are not held to the mean arrival``: the
forwarded clock flop under ``[[timing.offset]]``. The mutants check meets
its bars with eight survivors noted (listed in the README). The DRC
check leaves out 988 markers inside the pad cells, where a bond pad meets
its I/O cell, as it says.

7. Timer correlation on eco5
============================

The ECO session of run eco5 read setup -0.252 ns before its second repair,
while sign-off read +0.096 ns on the final database. ``make
timer-correlation`` (``flow/timer_correlation.tcl``, commit c523adb) times
eco5's final database in func four ways in the flow's own OpenROAD
sessions. Its lines (slack in ns, worst path over all groups):

=========================  ===========  ===========  ===========  ===========
Session                    Slow setup   Slow hold    Fast setup   Fast hold
=========================  ===========  ===========  ===========  ===========
slow and fast, nominal RC  -3.0128      +0.2744      +1.0156      -2.5812
slow and fast, sign-off    -3.2642      +0.2941      +0.9202      -2.7185
slow alone, sign-off RC    +0.0956      +0.2941      \-           \-
fast alone, sign-off RC    \-           \-           +3.0421      +0.0858
sign-off, run full3        +0.095648    +0.294133    +3.042096    +0.085801
=========================  ===========  ===========  ===========  ===========

With one corner a session and sign-off's parasitics the flow's timer
equals sign-off to 0.1 ps at both corners, on the same endpoints
(``u_port0.u_sram.u_macro/B_DOUT[7]`` to its read flop for slow setup,
``u_port5`` read address for fast hold). Two causes made the difference:

- With both corners in one session, the forwarded clock ``clk_link_fwd``
  takes latency from the other corner, so the link_data outputs read
  -3.26 ns at the slow corner and -2.72 ns of hold at the fast one
  ('signoff help closing' names this trap). The ECO session had both
  corners loaded and read the flow's written SDC (``6_final.sdc``). Its
  -0.252 ns was read on the database between the two repairs, which was
  not kept, so that figure itself could not be timed again.
- The flow's SPEF was read at nominal capacitance at both corners.
  Sign-off extracts once with the kit's OpenRCX rules and its own via
  resistances, and scales capacitance by 1.12 at the slow corner and 0.88
  at the fast one through the SPEF's capacitance unit.

The fix, in commit c523adb: ``lorca_signoff_parasitics`` in
``flow/eco_common.tcl`` extracts and scales as sign-off does (via
resistances ``LORCA_CUT_RESISTANCE`` and scales ``LORCA_CAP_SCALE`` in
``flow/config.mk``). The ECO session loads the slow corner only and
reads the func constraints directly, and the hold repair's sessions
(``hold_paths.tcl``, one corner each) read the same parasitics. A smoke
run of the changed ECO's first lines on eco5 printed ``Before the ECO:
setup 0.096 ns, hold 0.294 ns``, and the hold repair's fast shift session
found ``u_port5`` B_ADDR[2] at 0.085812 ns, sign-off's fast shift hold.

Not changed: the clock tree stage's repair (``cts_repair.tcl``) still runs
with both corners in one session on estimated wires, so it can see the
same mixed latency on the link outputs. Its result is judged again by the
route stage's hold repair and the ECO, which now read sign-off's numbers.
