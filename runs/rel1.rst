..
   ----------------------------------------------------------------------------
   rel1.rst    Clean rebuild clean1 and release run rel1
   ----------------------------------------------------------------------------

==========================================
Runs clean1 and rel1: rebuild and release
==========================================

Run clean1 rebuilt the chip from a clean clone into an empty build folder
at 8 threads, with the closure changes in: the scan data cut for every
scan flop cell, the flow's timer on sign-off's parasitics one corner a
session, and the shared pin lookup and wire removal of the ECO stage. Run
rel1 is ``make signoff`` on that build folder from a clone of the release
commit. No stage stamp was edited; a stage ran again only where the content
of its inputs had changed.

1. Run clean1
=============

``make gds`` started at 20:49 from a clone of commit c523adb with an empty
build folder. The stages to the base run's final database took 70
minutes, as given below.

======================  ========  =============================================
Stage                   Minutes   Result
======================  ========  =============================================
Synthesis, floorplan    3         42% core utilization after placement
Placement               6
Clock tree              6         clock checks passed (slow, fast, shift)
Global route            10        0 overflow, Metal2 at 23.9%
Detailed route          40        0 markers after 851 s; hold repair: 195
                                  endpoints, 227 delay cells, 1,336 nets
                                  routed again, antennas repaired
Finishing               5         clock checks passed
======================  ========  =============================================

The hold repair found 195 endpoints against 493 in run final2, since it
now reads sign-off's parasitics instead of nominal ones.

1.1 ECO stage, first attempt
----------------------------

The ECO stage stopped in its first detailed routing:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(354.72, 640.8) end=(355.115, 642.73), layer Metal3 on net net8
   Error: eco.tcl, 339 DRT-1010

Fifty wires were named, all at SRAM pins or pad pins. The ECO session now
extracted the database in-session before routing, which run eco5 had not
done. Three sessions on the base run's final database, each followed by
one detailed routing iteration, found the cause: with an in-session
extraction the router reported DRT-1010 (50 wires with the via
resistances set, 50 without them), and without extraction it reported
none. The extraction rewrites the routed wires in the database. The fix
(commit c0a0729, ``flow/eco_extract.tcl``) extracts a copy of the
database in a separate OpenROAD process and reads the SPEF files back.
Only the ECO stage ran again, and its routing reported no DRT-1010.

1.2 ECO stage, second attempt
-----------------------------

The ECO stage completed. Its slack lines, read at sign-off's parasitics
at the slow corner:

.. code-block:: text

   [INFO FLW-0971] Before the ECO: setup 0.133 ns, hold 0.295 ns, 80 electrical violations
   [INFO FLW-0971] Routed, before the second repair: setup 0.146 ns, hold 0.295 ns, 64 electrical violations
   [INFO FLW-0990] 19 endpoints miss hold by the margin of 0.1 ns.

The electrical count includes the 25 output pads, which are held to the
board load under ``[[timing.macro_pin]]``. The rule that buffers every
net still over 80% of a slew or capacitance limit put 37 buffers in,
three of them behind SRAM outputs. ``make timing-summary`` then read the
final database at -0.079 ns of setup in func at the slow corner, on one
endpoint:

.. code-block:: text

   func slow setup -0.0788 -0.0788 1 7019 u_core.u_port0.u_sram.u_macro/B_DOUT[6] u_core.u_port0.u_sram.rd_data[6]$_DFF_P_/D

The SRAM read path has the least setup room of the chip, and a buffer
behind its output took it below zero. The fix (commit 33f6024) leaves
nets driven by a macro out of that rule, and the stage now prints its
slack once more after the hold repair. ``make checks`` had passed on this
database, and the sign-off run was stopped before it started, as its
setup would have failed.

1.3 ECO stage, third attempt
----------------------------

With commit 33f6024 only the ECO stage ran again (57 minutes with the
finishing steps and the GDS). Its slack lines:

.. code-block:: text

   [INFO FLW-0971] Before the ECO: setup 0.133 ns, hold 0.295 ns, 80 electrical violations
   [INFO FLW-0971] After the repairs, before routing: setup 0.133 ns, hold 0.295 ns, 60 electrical violations
   [INFO FLW-0971] Routed, before the second repair: setup 0.146 ns, hold 0.295 ns, 64 electrical violations
   [INFO FLW-0977] 334 nets routed again after the second repair.
   [INFO FLW-0990] 17 endpoints miss hold by the margin of 0.1 ns.
   [INFO FLW-0992] 17 delay cells inserted at 17 pins.
   [INFO FLW-0971] After the hold repair: setup 0.051 ns, hold 0.293 ns, 52 electrical violations
   Router markers: 0

The leftover-net rule put in 34 buffers, none behind an SRAM. The 52
electrical entries are the 25 output pads twice (slew and capacitance
against the board load) and two nets with a fanout of 9 that includes an
antenna diode.

2. Run rel1
===========

``make signoff`` ran from a clone of commit 33f6024 at /work/release on
clean1's build folder, from 00:22 to 01:28 (3,897 s, exit status 0), at
8 threads for the flow and the sign-off run and 4 for the own checks. No
stage reported changed inputs. Only the stage checks, which depend on the
dates of their scripts, ran again, and they passed. Sign-off compared the
locked limits (its lock check passed). Its lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  placement    3 of 3 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 102 s
   PASS  antenna      1 of 1 items passed, 188 s
   PASS  crossings    14 of 14 items passed, 193 s
   PASS  bench        17 of 17 items passed, 276 s
   PASS  grid         11 of 11 items passed, 292 s
   PASS  parasitics   3 of 3 items passed, 346 s
   PASS  electrical   28 of 28 items passed, 347 s
   PASS  slack        63 of 63 items passed, 349 s
   PASS  corners      15 of 15 items passed, 351 s
   PASS  constrained  26 of 26 items passed, 564 s
   PASS  clocks       30 of 30 items passed, 570 s
   PASS  macros       11 of 11 items passed, 571 s
   PASS  exceptions   3 of 3 items passed, 571 s
   PASS  sdc          31 of 31 items passed, 574 s
   OPEN  routing      5 of 6 items passed, 577 s
   PASS  power        5 of 5 items passed, 610 s
   PASS  coverage     3 of 3 items passed, 626 s
   PASS  ir           2 of 2 items passed, 738 s
   PASS  gatesim      24 of 24 items passed, 810 s
   PASS  rtl          6 of 6 items passed, 1060 s
   PASS  mutants      2 of 2 items passed, 1173 s
   PASS  lvs          23 of 23 items passed, 1423 s
   PASS  drc          3 of 3 items passed, 2844 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_core_cycles_per_block=64 synth_cells=20546 die_area_um2=5.8081e+06 core_area_um2=2.9196e+06 cell_area_um2=4.8591e+05 wire_length_um=1.6044e+06 po
   SIGNOFF OPEN lorca_llr (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The one open item is the routing check's top-layer item, the 'tool:' row
in ``signoff/pending``: ``68 nets above Metal5: ack_data[0] on TopMetal2
at 373.000 105.000 um, ...``, the bond pads of the signal ports. The
mutants check notes four survivors (12, 16, 102 and 106), each argued
equivalent in the protocol models document, section 6. The record check
wrote the figures to ``runs/signoff.csv``.

The own checks (``make checks``) all passed, on every corner:

.. code-block:: text

   SCAN SHIFT PASS, RESET X PASS, CLOCK SLEW PASS, TOP LAYER PASS, PINOUT PASS
   FE INSERTION PASS (slow, typ, fast): every flop 2.768 ns slow, XOFF flops 2.349 ns slow
   SHIFT GROUPS PASS (slow, typ, fast): separation at least 18.706 ns slow
   SHIFT IR PASS (slow, typ, fast): VDD 3.05 mV, VSS 1.82 mV at 1.25 x, typical
   SCAN EN PASS (slow, typ, fast): setup margin 1.288 ns, hold margin 0.507 ns, slow
   EXCEPTIONS PASS (func, shift, capture): SCD checks timed 0, 3,479 and 0
   Checks passed

``make views`` ended in ``VIEWS PASS``. ``make timing-summary`` and ``make
chain-crossings`` on the same database wrote the figures of the results
document (``doc/results.rst``), and ``make layout-image`` drew
``doc/layout.png`` from the release GDS.

The figures before and after the closure are given below.

==============================  ==================  ==================
Figure                          full3 (eco5)        rel1
==============================  ==================  ==================
Setup slack, worst              +0.096 ns           +0.051 ns
Hold slack, worst               +0.079 ns           +0.093 ns
Power, func workload            52.18 mW            52.19 mW
Static IR, func, VDD / VSS      3.41 / 2.77 mV      3.40 / 2.77 mV
Excepted endpoints              14,276              14,274
Mutants caught, all / control   26 / 16 of 30 / 20  28 / 18 of 30 / 20
XOFF insertion, slow            2.335 ns (nominal)  2.349 ns (sign-off RC)
==============================  ==================  ==================

Not done in this run: the flow's stages were not rerun from an empty
folder at commit 33f6024 itself. They were made by clean1 from an empty
folder, and the changes after c523adb that reach them touch only the ECO
stage, which ran again in full.
