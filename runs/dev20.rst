..
   ----------------------------------------------------------------------------
   dev20.rst    Release 2.0 development runs
   ----------------------------------------------------------------------------

==========================================
Runs e1 to e4 and dev20: release 2.0
==========================================

Release 2.0 is a full rebuild of the chip from its own sources, with the
findings of the hand-off review of release 1.1 corrected at their cause
(design review, section 3). Release 1.1's patch is folded into rtl/, tb/,
model/ and constraints/. The die, pad ring, pinout and macro sides are
release 1.0's.

1. Placement trials
===================

Runs e1 and e2 took release 1.1's sources with the new floorplan (the
north SRAM row ends a halo and a flop band short of the east edge, and
the supply feeds are drawn at 28 um) through global routing, at 4
threads each, side by side. They differ only in GPL_TIMING_DRIVEN. The
timing-driven placer, which had stopped in its rebuffering pass on an
earlier OpenROAD, ran through. The placed databases were timed at the
slow corner with ideal clocks and placement parasitics.

=================  ===========  ===========  =============
Run                Placer       Worst slack  Total negative
=================  ===========  ===========  =============
e1                 wirelength   -3.43 ns     -796.4 ns
e2                 timing       -1.93 ns     -19.4 ns
=================  ===========  ===========  =============

Both stopped at the clock tree stage on a tree script that was being
rewritten at the time, and e2 also on a placement buffer that the
timing-driven repair put between port 5's XOFF inverter and its pad
(FLW-0961). The tree script now walks back through such buffers.

Run e4 took the release 2.0 RTL without spare cells, the kit's own
Liberty, timing-driven placement and the new tree and repair scripts
through global routing (8 threads). Global routing had no overflow
(Metal2 25.6%, Metal3 18.6% of the resources). The tree stage gave the
figures below, one corner a session with placement parasitics.

=======================  =======================
Figure                   Run e4, tree stage
=======================  =======================
Setup, slow              +0.100 ns
Hold, slow / fast        +0.134 / +0.098 ns
clk_fe insertion, slow   2.414 ns (limit 3.5)
XOFF tap, slow           2.244 ns (limit 2.4)
=======================  =======================

2. Run dev20
============

Run dev20 is ``make gds`` from a clean clone of commit f16d07f, with the
later commits that touch only the ECO stage's setup margin (e77a2e3), the
bench and documents, and the fill scripts (8b683d0) pulled into the clone
before the stages that read them, into an empty build folder at 8 threads.
Its stages are given below as they ran.

2.1 Placement and tree
----------------------

Synthesis, floorplan and global placement with scan stitching and the
spare cells took 6 minutes. The placer put 350 spare cells in 25
clusters, 25 of them flops, with 100 tie cells. The tree stage gave the
figures below, one corner a session with placement parasitics (FLW-0986
and the clock reports).

=======================  =======================
Figure                   Run dev20, tree stage
=======================  =======================
Setup, slow              +0.100 ns
Hold, slow / fast        +0.101 / +0.100 ns
clk_fe insertion, slow   2.414 ns (limit 3.5)
XOFF tap, slow           2.244 ns (limit 2.4)
=======================  =======================

2.2 Routing
-----------

Decap went in ahead of the router: 65,580 cells of 2,303.6 pF on
0.825 mm2, after 22,622 cells within 5 um of a register were taken out
again (68 s). Detailed routing ended with no violation in 13 minutes,
and the antenna repair added 13 diodes.

The hold repair on the routed database, one corner and mode a session at
sign-off's parasitics, began from the figures below.

.. code-block:: text

   [INFO FLW-0986] slow corner, func: setup -3.156 ns (tns -20.255), hold 0.049 ns
   [INFO FLW-0986] slow corner, shift: setup -0.273 ns (tns -0.273), hold -0.565 ns
   [INFO FLW-0986] slow corner, capture: setup -0.273 ns (tns -0.273), hold -0.767 ns
   [INFO FLW-0990] Round 1: 351 endpoints miss hold by the margin of 0.1 ns.
   [INFO FLW-0994] Round 1: a delay cell gives 0.233 ns of hold at the fast corner and 0.538 at the slow, and costs 0.950 ns of setup at the slow corner.
   [INFO FLW-0992] Round 1: 459 delay cells inserted at 351 pins.
   [INFO FLW-0993] Round 1: 2396 nets routed again.

Every func setup miss ends at a link_data register (clk_link). The worst
path runs from the core's send_high flop through a delay cell that the
tree stage's fast-corner hold repair put there, which drives 0.22 pF, a
buf_1 on 0.27 pF and a nand3_1 on 0.26 pF of routed wire (3.49 ns of
slew, over the 2.5 ns limit). The tree stage read +0.100 ns on the same
paths with placement parasitics, and global routing -1.53 ns. The
delay cells come from the hold repair of the fast corner's session,
which cannot see setup at the slow corner; the later slow session could
not take them out. The internal clk_core paths stay within 0.02 ns of
zero. The ECO stage repairs slew and setup after this stage with a 0.2 ns
margin.

3. Run e5: no fast-corner hold repair at the tree stage
=======================================================

Run e5 took run dev20's placed database (its synthesis, floorplan and
placement results copied with their stamps) through the tree stage and
global routing at 4 threads, with the tree stage's fast-corner hold
session left out, so that hold at the fast corner waits for the routed
database's repair, which weighs the slow corner's setup room. At global
routing (placement of e5, slow corner, global-route parasitics):

==========================  ==============  ==============
Figure                      dev20           e5
==========================  ==============  ==============
Worst link_data setup       -1.53 ns        +0.07 ns
Worst setup, slow           -1.53 ns        -0.78 ns
Hold, slow / fast           +0.06 / -0.15   -0.68 / -0.81
==========================  ==============  ==============

The remaining setup miss of e5 at global routing is the clk_core path
into u_retx.base_seq, which read the same in dev20 and closed there after
routing (-0.02 ns before the ECO stage). The hold misses of e5 are left
for the routed database's repair. Main's tree stage follows e5 from commit
after this record on; run dev20 was built before it.

2.3 Final stage
---------------

The routed database's hold repair ended in three rounds (459 and then 4
delay cells, then no endpoint under the 0.1 ns margin), with slow-corner
setup at -3.416 ns in func and -0.233 ns in shift and capture. The final
stage's clock check on the extracted parasitics then failed, and ``make
gds`` stopped there:

.. code-block:: text

   tap u_core.u_port5.xoff$_DFF_PN1_                  2.593
   XOFF tap insertion                 FAIL 2.593 ns, limit 2.4
   clk_fe insertion                   pass 2.775 ns at 1360 sinks, limit 3.5

Port 5's XOFF flop now sits under its pad in the north-east corner, the
farthest point of the core from the clk_fe pad. Its tap leaves the port's
front-end gate (GCLK at 1.905 ns) and needs four buf_16 repeaters to the
corner (0.69 ns). At the pins p5_xoff keeps 0.418 ns of its 8.0 ns budget
at the slow corner, with the flop driving the pad through one inverter
(0.10 ns), so the output meets its budget, but the tree misses the plan's
2.4 ns allocation. The other XOFF taps read 2.257 to 2.417 ns (port 2
over by 0.017 ns).

The run was continued by hand past the failed check (the stage's stamp
touched), to see what the ECO stage makes of the setup misses. Nothing
after this point is a result of ``make gds`` as committed.

The flop stands at (2039.5, 2056.3) um and its front-end gate at
(1478.9, 1496.9) um, the centre of the gate's loads. The tap's repeaters
follow the straight line from the gate to the flop, which crosses port
5's SRAM, so the last repeater was legalized below the SRAM's halo at
(1763.0, 1874.9) um and drives the last 460 um round it alone. Two fixes
are open for the next run, to be judged on the final stage's clock
report: repeaters along the flop band east of the SRAM, and the gate moved
toward the flop within the 0.7 ns that clk_fe insertion still has under
its 3.5 ns limit.

2.4 ECO stage (continued by hand)
---------------------------------

The ECO stage read the final database with the slow corner only and
sign-off's parasitics. Its repairs took the link_data misses out: the
first repair (slew, capacitance and setup with a 0.2 ns margin) and the
routing of 400 nets gave +0.011 ns, short of the 0.2 ns margin by the
wires that the repair could only estimate.

.. code-block:: text

   [INFO FLW-0971] Before the ECO: setup -3.416 ns, hold 0.255 ns, 142 electrical violations
   [INFO FLW-0971] After the repairs, before routing: setup 0.210 ns, hold 0.093 ns, 122 electrical violations
   [INFO FLW-0971] Routed, before the second repair: setup 0.011 ns, hold 0.172 ns, 131 electrical violations
   [INFO FLW-0977] 665 nets routed again after the second repair.
   [INFO FLW-0986] slow corner, func: setup 0.011 ns (tns 0.000), hold 0.172 ns
   [INFO FLW-0986] slow corner, shift: setup 0.846 ns (tns 0.000), hold 0.172 ns
   [INFO FLW-0986] fast corner, capture: setup 3.212 ns (tns 0.000), hold 0.041 ns
   [INFO FLW-0990] Round 1: 6 endpoints miss hold by the margin of 0.1 ns.
   [INFO FLW-0992] Round 1: 6 delay cells inserted at 6 pins.
   [INFO FLW-0990] Round 2: 0 endpoints miss hold by the margin of 0.1 ns.
   [INFO FLW-0971] After the hold repair: setup 0.011 ns, hold 0.251 ns, 92 electrical violations
   [INFO FLW-0976] ECO finished.

The ECO stage finished. Its finishing steps, the final clock check (which
fails on the XOFF tap as in section 2.3), the GDS, sign-off, the project's
checks and the views were not run in this session, so no final database,
GDS or sign-off result of release 2.0 exists. The 92 electrical
violations are the ECO's own count at 80% of the slew and capacitance
limits, not sign-off's. The setup of +0.011 ns at the kit's library leaves far less than
the 0.29 ns that the fill bound asked on release 1.1 (plan, section 14),
so ``make check-fill-timing`` is expected to fail on this layout.

4. Run e5 routed
================

Run e5 went on through detailed routing. At the routed database's hold
repair it read the figures below, against run dev20's at the same point.

==========================  ==============  ==============
Figure (slow, sign-off      dev20           e5
parasitics)
==========================  ==============  ==============
Setup, func                 -3.156 ns       -1.112 ns
Setup, shift and capture    -0.273 ns       -0.284 ns
Hold endpoints under 0.1    351             561
Delay cells, round 1        459             770
==========================  ==============  ==============

Its later rounds, final stage and ECO stage were not run.

5. Not run, and open
====================

* The whole sign-off, the project's checks and the views of release 2.0.
* The final stage's clock check of port 5's XOFF tap (section 2.3).
* The ECO stage's setup margin after routing: the repair reached its
  0.2 ns margin on estimated wires and kept +0.011 ns on routed ones.
* A clean release run, after ``make signoff-record`` from a development
  run that passes.
