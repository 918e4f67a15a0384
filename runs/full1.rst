..
   ----------------------------------------------------------------------------
   full1.rst    Whole sign-off run on run final2, and what followed
   ----------------------------------------------------------------------------

============================================================
Run full1: whole sign-off of run final2, runs route3 and eco1
============================================================

1. Run full1
============

``signoff run signoff/lorca_llr.toml`` (signoff 1.6d) on run final2's
``6_final.odb`` and ``6_final.gds`` (commit a70e689), about 47 minutes,
most of it DRC. Its last line:

.. code-block:: text

   SIGNOFF FAIL lorca_llr (not signed off): 16 passed; failed: grid, antenna,
   power, ir, lvs, corners, parasitics, rebuilt, goals; open: routing, drc,
   slack, clocks, electrical, record; not applicable: frozen, levels, faults

The nine failed checks failed only on pending rows under which nothing
failed any more: grid, antenna, power, IR drop, LVS, corners, parasitics
and goals passed on the routed chip. Those rows were removed. The open
checks, with the tool's lines:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.17773 ns, u_core.u_framer.rd_en[0]$_DFF_PN0_/Q
        to u_core.u_port0.u_sram.u_macro/B_ADDR[4]; 6 of 4053 endpoints miss
   fail output_setup/shift/slow_1p08V_125C: -0.19377 ns, link_clk$_DFF_NN0_/Q to link_clk
   fail hold/shift/slow_1p08V_125C: -0.18997 ns, shift_phase_count[1]$_DFF_PN0_/Q
        to u_cg_clkrst_link_g3.u_cell/GATE
   fail slew/func/typ_1p20V_25C: 472.01 ps (at most 150), spi_miso$_DFF_NN0_/CLK
   fail port_skew/capture/slow_1p08V_125C/clk_test: 0.79739 ns (at most 0.6),
        link_clk$_DFF_NN0_/CLK at 3.256, mean 2.458; 11 of 88 port registers over
   fail top_layer: 68 nets above Metal5: ack_data[0] on TopMetal2 at 373.000 105.000 um ...
   fail rule/M2Fil.h: 5 of 'Min. Metal2 and Metal2:filler coverage ratio for any
        800.0 x 800.0 um2 chip area [%]: 25.00'
   fail rule/Slt.c.TM2: 7 of 'Max. TopMetal2 width without requiring a slit = 30.00'
   fail rule/TV2.b: 109 of 'Min. TopVia2 space: 1.06 um'

2. Diagnosis
============

- Hold repair blind to wires. The route stage's hold repair
  (``hold_paths.tcl``) extracted the routed database in the session and
  timed it at once. Read back, the same session showed 0.00 pF of wire
  on ``core_link_clk`` (0.10 pF after a SPEF round trip), and the gating
  hold at ``u_cg_clkrst_link_g3`` read +0.36 ns where sign-off read
  -0.14 ns. The repair of run route2 had therefore put 539 delay cells on
  493 endpoints chosen without wires, and judged their setup room the same
  way; the worst func setup path runs through one of them
  (``u_hold_eco_34``, 0.70 ns). Fix: write and read back the SPEF
  (``hold_paths.tcl``).
- Electrical. The repairs before routing judged wires by estimate. After
  routing, single-strength cells drive 150 to 260 fF (``_17711_`` o21ai_1,
  170 fF, 2.54 ns slew; ``rd_en[0]`` flop, 184 fF); these nets carry the
  func setup misses, and the link_clk flop drives 159 fF (the pad and a
  scan input 600 um away), which makes the shift output miss.
- Clock. The MISO flop's falling-edge inverter stands beside its tap,
  440 um from the flop. The link_clk flop's repeaters wander 190 um north
  of the straight line from its gate, and the test clock reaches the link
  tree through a 1x multiplexer with 0.47 ns of slew.
- Pads. The output pads drive the plan's 10 pF board load, over their
  Liberty limit of 2.1 pF but inside their tables (15 pF).
- Top layer. Every signal port's pin is its bond pad on TopMetal2; no
  signal wire is above Metal5 (own check below).
- DRC. The supply feeds from the pads are 40 um wide, the TopVia2 array of
  the north VSS feed overlaps the grid's own array where a grid stripe
  crosses the feed, and in the routed core Metal2 reaches 15% with the
  kit's fill and squares on a fixed grid (19.1% in the worst window).

3. Runs route3 and eco1
=======================

route3 is the route stage again with the corrected hold analysis:

.. code-block:: text

   [INFO FLW-0990] 182 endpoints miss hold by the margin of 0.1 ns.
   [INFO FLW-0992] 212 delay cells inserted at 182 pins.
   [INFO FLW-0993] 1139 nets routed again.
   Router markers: 0
   clk_fe insertion                   pass 2.695 ns at 1359 sinks, limit 3.5
   XOFF tap insertion                 pass 2.296 ns, limit 2.4

Its final stage passed the flow's clock checks; no sign-off run has read
it yet.

eco1 is the new ECO stage (``flow/eco.tcl``, ``make eco``) on route3's
final database. It narrowed the ten feeds to 28 um, removed 528 feed vias
that left the narrowed straps or met the grid's arrays, then estimated:

.. code-block:: text

   [INFO FLW-0971] Before the ECO: setup -1.388 ns, hold 0.097 ns, 67 electrical violations
   [INFO FLW-0971] After the repairs, before routing: setup 0.050 ns, hold 0.056 ns, 53 electrical violations
   [INFO FLW-0972] 227 nets routed again.
   [INFO FLW-0990] 13 endpoints miss hold by the margin of 0.1 ns.
   Error: eco.tcl, 316 invalid command name "NULL"

(Correction, from run eco2 in ``runs/eco.rst``: the cause given below
is wrong. The repair stopped because its new cells took names that the
route stage had already used.)

The hold repair then stopped: it looked up a pin such as
``g_publish_sync[6].u_sync.meta$_DFF_PN0_/D``, which the timer's pattern
reads with a character class and the database keeps with escaped
brackets. The lookup now goes to the database and escapes the brackets
(``hold_eco.tcl``), checked on the name in ``tclsh`` only; the ECO has not
been run again. The estimate's -1.388 ns before the ECO was not traced to
its path; sign-off's own figure for final2 was -0.178 ns.

A trial of the free-space metal fill on a 400 x 400 um part of the core
raised Metal2 from 15.6% to 30.7%; the whole-chip fill with it was stopped
before it finished and has not been through DRC.

4. Own checks on run final2 (``make checks``)
=============================================

Scan shift, four-state reset, clk_fe insertion (every flop 1.77 ns slow,
XOFF flops 1.51 ns), shift groups, clock slew and shift IR (VDD 2.58 mV,
VSS 1.54 mV at 1.25 times the load, limit 24 mV) passed. The new top-layer
check passes on final2's database: 26,852 signal nets, no wire above
Metal5, 68 port shapes each inside a bond pad of its net.
