..
   ----------------------------------------------------------------------------
   dev25.rst    Release 2.1 development run dev25
   ----------------------------------------------------------------------------

==============================
Run dev25: release 2.1
==============================

Run dev25 is ``make gds`` and ``make signoff-record`` on the sources of
commit af1cdce, in run dev24's build folder, at 8 threads. The base
stages were taken from run dev24, since no input of theirs changed
(commit af1cdce changed comments, documents and the spi_regs testbench
only), so the ECO stage, the GDS, the project's checks and the whole
sign-off ran. It is the first whole sign-off of release 2.1's chip.

Sign-off ended ``SIGNOFF FAIL lorca_llr (not signed off): 27 passed;
failed: clocks; open: routing``. The core power goal is met with 18.12
mW against 31.9 mW. Every project check passed except ``make
check-scan-en``. Both misses are new with the functional gates and are
traced in section 4.

1. Stages
=========

The stages ran at the times below (UTC, from the stamps and logs).

=========================================  ==============  ==========
Stage                                      Time            Length
=========================================  ==============  ==========
ECO stage (9 detailed routings)            21:34 to 23:54  2 h 20 min
ECO final stage, clocks, GDS and fill      23:54 to 00:09  15 min
Sign-off (``--record``, 8 jobs)            00:09 to 00:59  50 min
Project checks, beside sign-off            00:09 to 00:41  32 min
Current density                            00:59 to 01:01  2 min
=========================================  ==============  ==========

Other runs shared the machine during the ECO stage (a logic-only
sign-off run of the base netlist and the project's checks on the base
database, 4 threads each), so its time is an upper bound. Release 2.0's
ECO stage took 2 h 09 min.

2. ECO stage
============

The base routed database read -0.053 ns of setup in the flow's own
timing (+0.122 ns at sign-off, run dev24). Each repair of the ECO stage
and the slack that it predicted are given below against the slack that
its routing gave (slow corner, func, sign-off's extraction).

====  ===============================  ==========  ===========  ===========
No.   Step                             Nets        Predicted    Routed
====  ===============================  ==========  ===========  ===========
1     First repair, placement wires    189         +0.236 ns    -0.147 ns
2     Second repair, routed wires      566         +0.207 ns    +0.207 ns
3     SRAM pins                        115                      +0.207 ns
4     Sizing, func and capture         10          +0.356 ns    +0.356 ns
5, 6  Hold repair, 19 delay cells      205, 6                   +0.356 ns
7     SRAM pins after the hold repair  18                       +0.356 ns
8, 9  Hold repair, 3 delay cells       45, 33                   +0.356 ns
====  ===============================  ==========  ===========  ===========

The second repair landed where it predicted, and the sizing round's
+0.356 ns held through the last routing. The first repair, which judges
new nets from placement, was 0.38 ns optimistic. The hold check after the
last SRAM pin pass found two endpoints under the margin, repaired them in
two rounds and ended with every endpoint at the margin (design review
G3)::

  [INFO FLW-0990] Round 2: 1 endpoints miss hold by the margin of 0.1 ns.
  [INFO FLW-0990] Round 3: 0 endpoints miss hold by the margin of 0.1 ns.
  [INFO FLW-0971] After the last hold repair: setup 0.356 ns, hold 0.186 ns, 8 electrical violations
  [INFO FLW-0914] Hold check after the last SRAM pin pass: every endpoint holds the margin of 0.1 ns.

The stage still takes nine detailed routings. Six of them are the hold
repair's and the SRAM pin passes', which are small (6 to 205 nets).

3. Sign-off and checks
======================

The main figures against release 2.0's run rel20 are given below. Core
power is sign-off's power less the pads' share over the full-load window.

=================================  ===============  ===============
Figure                             dev25            rel20
=================================  ===============  ===============
Core power, full-load window       18.12 mW         39.94 mW
Clock network                      9.89 mW          22.05 mW
Registers                          6.30 mW          15.97 mW
Power with the pads                61.48 mW         83.28 mW
Synthesized cells                  18,994           22,345
Cell area                          518,087 um2      525,824 um2
Wire length                        1.581 m          1.654 m
Setup, worst                       +0.397 ns        +0.369 ns
Hold, worst                        +0.109 ns        +0.112 ns
Base routed WNS at sign-off        +0.122 ns        -1.033 ns
ECO routings and time              9, 2 h 20 min    9, 2 h 09 min
Static IR, func (VDD, VSS)         2.03, 2.10 mV    5.67, 2.90 mV
Static IR, shift at 1.25 x         1.08, 0.92 mV    8.72, 2.84 mV
Decap                              2.433 nF         2.299 nF
Current density, worst             0.629 of limit   0.599 of limit
Fill timing, func slow setup       +0.371 ns        +0.264 ns
clk_fe insertion, slow             3.221 ns         2.955 ns
XOFF tap insertion, slow           2.195 ns         2.195 ns
=================================  ===============  ===============

The shift IR figures are the project's check at the typical corner
(10.13 mW of random-data shift in the core). The power by unit and kind
and the decap and droop figures are in the plan, sections 11.1 to 11.3.
DRC (863 rules with density), LVS, antennas, gate-level simulation from
random starts, equivalence, coverage and mutants (27 of 30 and 18 of 20)
passed. The worst setup endpoint is now p1_xoff, an output.

The sign-off run wrote its figures to ``runs/signoff.csv``, which held
release 2.0's.

4. Misses
=========

**Clocks.** Five items of sign-off's clocks check failed::

  fail port_skew/func/slow_1p08V_125C/clk_fe: 0.91361 ns (at most 0.75), u_core.u_port1.xoff$_DFF_PN1_/CLK at 1.812, mean 2.725; 5 of 42 port registers over
  fail port_skew/capture/slow_1p08V_125C/clk_test: 0.81798 ns (at most 0.6), u_core.u_spi_regs.timeout_tick[4]$_DFFE_PN0P_/CLK at 1.959, mean 2.777; 104 of 3144 port registers over
  fail slew/func/typ_1p20V_25C: 167.87 ps (at most 150), u_core.u_link_tx.block_cycle[1]$_DFFE_PN0P_/CLK; 7 of 3932 pins over

The gate balancing of the tree stage keeps the ungated registers of each
group gate level with its gated ones, so the mean arrival of the port
registers moved about 0.2 to 0.3 ns later (clk_fe 2.725 against 2.524
ns, capture 2.777 against 2.461 ns). The registers on their own early
taps stayed where they were:

* five of the six XOFF flops, 0.80 to 0.91 ns before clk_fe's mean in
  func and up to 0.80 ns in capture;
* the SPI registers, on their own tree behind u_cg_spi_g3, up to 0.82 ns
  early in capture;
* a few registers and gates whose only port path in capture is rst_n
  (the front-end reset synchronizers, framer staging gates), 0.60 to
  0.64 ns early.

The slew miss is one leaf buffer of the clk_link_core tree that the tree
builder placed 700 um from its seven link transmitter registers (0.209
ns at the slow corner). It was in the base database as well.

**scan_en hold.** ``make check-scan-en`` failed at the slow corner::

  scan_en hold, change at 11.0 ns          FAIL margin -0.258 ns at u_core.u_spi_regs.spi_miso$_DFF_NN0_/SCE, arrival 11.895 against 12.153 with hold -0.310

On the base database the same pin had +0.083 ns. The ECO's delay cell in
front of the MISO flop's clock inverter, which puts its clock near the
registers' mean in capture, takes its falling edge 0.34 ns later, and
the scan_en tree, repaired to the 1.0 ns slew limit, reaches the pin
about 1.4 ns earlier than in release 2.0.

5. Fix
======

``flow/eco_clock.tcl`` holds the edits, which eco.tcl makes with its
other clock edits before its first repair, so that the ECO's repairs and
hold repair see them:

* a delay cell (sg13g2_dlygate4sd3_1, about 0.55 ns at the slow corner)
  at the root of the SPI tree, past the MISO flop's tap;
* a delay cell of the same kind at the MISO flop's scan enable pin;
* each XOFF flop drives its pad path alone, with its scan and feedback
  loads behind a buffer (port 1's Q carried 118 fF and took 0.78 ns to
  switch), and delay cells of about 0.2 ns in front of the XOFF gates
  whose flop arrives more than 0.5 ns before the capture flops' mean, as
  long as its tap stays within 2.36 ns of the 2.4 ns allocation;
* a leaf buffer that drives a register clock pin slower than 0.17 ns at
  the slow corner (about 136 ps typical) moves to the middle of its loads.

The registers and gates reached in capture only by rst_n are not moved.
Their recovery and removal, and the gates' enables, are timed at their
own clock arrival against the tester's window, so their distance from the
mean narrows no budget, as for the link domain's reset synchronizer
already listed. The five front-end synchronizers of the clock and reset
unit, 0.65 ns early in capture, join that list under ``[[timing.offset]]``
in the sign-off configuration.

The edits were tried on run dev25's ECO database in a scratch session
(the edits, their legalization and one incremental routing of 31 nets, no
hold repair), and sign-off's clocks and slack checks and ``make
check-scan-en`` were run on the result. The table below gives the
figures against dev25's.

===============================  ===============  ===============  ==========
Item                             dev25            Trial            Limit
===============================  ===============  ===============  ==========
clk_fe port skew, func, slow     0.914 ns         0.676 ns         0.75 ns
Capture port skew, slow          0.818 ns         0.665 ns         0.6 ns
Clock slew, typical              167.87 ps        141.07 ps        150 ps
scan_en hold at MISO SCE, slow   -0.258 ns        +0.249 ns        0
p1_xoff output setup, slow       +0.397 ns        above +0.556 ns  0
SPI input hold, func, slow       above 0          -0.381 ns        0
SPI input removal, func, slow    above 0          -0.371 ns        0
===============================  ===============  ===============  ==========

The capture port skew left in the trial is that of the five front-end
synchronizers (10 of 3,144 port registers), which the list above takes
out. The SPI inputs (spi_mosi at the settings registers, spi_cs_n at the
shift register's reset) now miss hold and removal by up to 0.38 ns,
because their registers' clock is 0.55 ns later. The trial ran no hold
repair. In the ECO stage the edits come before the hold repair, which
already puts delay cells on these paths (u_hold_eco_0 on transfer_rst_n
in dev25), and the SPI inputs have about 40 ns of setup.

6. Not run, and open
====================

* The fix has not run through a whole ECO stage and sign-off, so the
  clocks check and check-scan-en stay open for release 2.1. The views
  target of the run's last step found the ECO stage's inputs changed by
  the edits and started the ECO stage again in dev24's build folder at
  01:01, on dev24's base database. It replaced dev25's routed ECO
  database and did not end within the session; its first lines are
  below.
* The release run of ``make signoff`` has not been made.
* Port 2's B_CLK under the stricter antenna deck stays open (design
  review G4).

The ECO stage with the edits, as far as it ran::

  [INFO FLW-0930] u_core.u_port1.xoff$_DFF_PN1_: clock at 1.952 ns, capture flops' mean 2.954 ns, 2 delay cells.
  [INFO FLW-0936] clkbuf_2_2__f_u_core.clk_link_core moved 702 um to the middle of its 7 loads.
  [INFO FLW-0971] Routed, before the second repair: setup -0.038 ns, hold -0.434 ns, 171 electrical violations
  [INFO FLW-0971] Routed, after the second setup repair: setup 0.207 ns, hold -0.434 ns, 55 electrical violations
  [INFO FLW-0952] Sizing session, slow corner, func, after: setup 0.356 ns (tns 0.000), 2 cells changed
  [INFO FLW-0986] slow corner, capture: setup 0.734 ns (tns 0.000), hold 0.014 ns
  [INFO FLW-0990] Round 1: 75 endpoints miss hold by the margin of 0.1 ns.
  [INFO FLW-0992] Round 1: 95 delay cells inserted at 75 pins.

At 02:50 it was routing the first hold round's 575 nets. The func hold of
-0.434 ns at the slow corner is the SPI inputs' of the trial above, and
whether the hold repair closes it was not seen.
