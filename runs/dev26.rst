..
   ----------------------------------------------------------------------------
   dev26.rst    Release 2.1 development run dev26
   ----------------------------------------------------------------------------

==============================
Run dev26: release 2.1
==============================

Run dev26 is ``make gds`` and ``make signoff-record`` on the sources of
commit fd55dee, in run dev24's build folder, at 8 threads. The base
stages were taken from run dev24, since no input of theirs changed, so
the ECO stage with the clock edits of ``flow/eco_clock.tcl`` (commit
026fb9a), the GDS, the project's checks, the whole sign-off, the
current density check and the views ran. The edits were tried on run
dev25's ECO database before (run record dev25, section 5), and this is
their first whole ECO stage.

Sign-off ended ``SIGNOFF FAIL lorca_llr (not signed off): 26 passed;
failed: grid, ir; open: routing``. The clocks check, which failed on
dev25, passed 30 of 30, and every project check passed, ``make
check-scan-en`` among them. The new miss is the MISO flop's scan enable
delay cell, whose supply pins the ECO left on no net (section 4). The
views' power netlist read-back failed on the same two pins, and the
current density check could not run without the IR solution.

1. Stages
=========

The stages ran at the times below (UTC, from the stamps and logs).

=========================================  ==============  ==========
Stage                                      Time            Length
=========================================  ==============  ==========
ECO stage (11 detailed routings)           03:29 to 06:45  3 h 16 min
ECO final stage, clocks, GDS and fill      06:45 to 07:02  17 min
Sign-off (``--record``, 8 jobs)            07:02 to 07:58  56 min
Project checks, beside sign-off            07:02 to 07:39  37 min
Current density and views                  07:58 to 07:59  2 min
=========================================  ==============  ==========

A sign-off run of the routing group alone (4 threads) and a formal proof
(2 threads) shared the machine in the ECO stage's first 20 minutes, and
the stricter antenna deck (one thread) ran beside the sign-off run.

2. ECO stage
============

The clock edits came first, before the ECO's repairs. Each XOFF flop's
extra loads went behind a buffer, and delay cells went in front of the
XOFF gates whose flop arrived more than 0.5 ns before the capture flops'
mean. Two leaf buffers moved to the middle of their loads::

  [INFO FLW-0930] u_core.u_port0.xoff$_DFF_PN1_: clock at 2.112 ns, capture flops' mean 2.954 ns, 1 delay cells.
  [INFO FLW-0930] u_core.u_port1.xoff$_DFF_PN1_: clock at 1.952 ns, capture flops' mean 2.954 ns, 2 delay cells.
  [INFO FLW-0930] u_core.u_port2.xoff$_DFF_PN1_: clock at 2.110 ns, capture flops' mean 2.954 ns, 1 delay cells.
  [INFO FLW-0930] u_core.u_port3.xoff$_DFF_PN1_: clock at 2.065 ns, capture flops' mean 2.954 ns, 1 delay cells.
  [INFO FLW-0930] u_core.u_port4.xoff$_DFF_PN1_: clock at 1.977 ns, capture flops' mean 2.954 ns, 1 delay cells.
  [INFO FLW-0930] u_core.u_port5.xoff$_DFF_PN1_: clock at 2.222 ns, capture flops' mean 2.954 ns, 0 delay cells.
  [INFO FLW-0936] clkbuf_2_2__f_u_core.clk_link_core moved 702 um to the middle of its 7 loads.
  [INFO FLW-0936] clkbuf_5_18__f_u_core.clk_replay moved 147 um to the middle of its 4 loads.

Each repair and the slack that it predicted are given below against the
slack that its routing gave (slow corner, func, sign-off's extraction),
with run dev25's routings for comparison.

====  ===============================  =========  ===========  ===========  ===========
No.   Step                             Nets       Predicted    Routed       dev25
====  ===============================  =========  ===========  ===========  ===========
1     First repair, placement wires    257        +0.254 ns    -0.038 ns    -0.147 ns
2     Second repair, routed wires      577        +0.207 ns    +0.207 ns    +0.207 ns
3     SRAM pins                        122                     +0.207 ns    +0.207 ns
4     Sizing, func and capture         10         +0.356 ns    +0.356 ns    +0.356 ns
5-8   Hold round 1, 95 delay cells,    575                     +0.356 ns    19 cells
      three antenna repairs
9     Hold round 2, 14 delay cells     114                     +0.346 ns
10    SRAM pins after the hold repair  12                      +0.346 ns    18 nets
11    Hold check, 2 delay cells        15                      +0.346 ns    3 cells
====  ===============================  =========  ===========  ===========  ===========

The first repair now lands 0.29 ns short of its prediction (0.38 ns in
dev25), and from the second repair on the stage follows dev25 to the
sizing round. The difference is the hold repair. The SPI tree's delay
cell takes the SPI registers' clock 0.55 ns later, so spi_mosi and
spi_cs_n missed hold by up to 0.434 ns at the slow corner in func, as
the trial on dev25's database had shown. The first hold round put 95
delay cells at 75 pins, and the new wires broke the antenna rules at 11
nets, which took three antenna repairs and routings. The hold repair
then closed, and the check after the last SRAM pin pass ended with
every endpoint at the margin::

  [INFO FLW-0990] Round 1: 75 endpoints miss hold by the margin of 0.1 ns.
  [INFO FLW-0994] Round 1: a delay cell gives 0.234 ns of hold at the fast corner and 0.541 at the slow, and costs 0.773 ns of setup at the slow corner.
  [INFO FLW-0992] Round 1: 95 delay cells inserted at 75 pins.
  [INFO FLW-0971] After the last hold repair: setup 0.346 ns, hold 0.188 ns, 17 electrical violations
  [INFO FLW-0914] Hold check after the last SRAM pin pass: every endpoint holds the margin of 0.1 ns.

The ECO final stage's clock report passed, with clk_fe insertion 3.217
ns against 3.5 ns and port 1's XOFF tap at 2.360 ns against the 2.4 ns
allocation, both at the slow corner in func.

The stage took 3 h 16 min against dev25's 2 h 20 min. The two extra
routings are the antenna repairs after the first hold round, and the
first hold round's 575 nets took longer to route than dev25's 205.

3. Sign-off and checks
======================

The main figures against run dev25 and release 2.0's run rel20 are
given below. Core power is sign-off's power less the pads' share over the
full-load window.

=================================  ===============  ===============  ===============
Figure                             dev26            dev25            rel20
=================================  ===============  ===============  ===============
Core power, full-load window       18.14 mW         18.12 mW         39.94 mW
Clock network                      9.90 mW          9.89 mW          22.05 mW
Power with the pads                61.49 mW         61.48 mW         83.28 mW
Cell area                          519,715 um2      518,087 um2      525,824 um2
Wire length                        1.583 m          1.581 m          1.654 m
Setup, worst                       +0.559 ns        +0.397 ns        +0.369 ns
Hold, worst                        +0.110 ns        +0.109 ns        +0.112 ns
clk_fe port skew, func, slow       0.676 ns         0.914 ns         not judged
Capture port skew, slow            0.512 ns         0.818 ns         0.488 ns
Clock slew, typical                126.44 ps        167.87 ps        not judged
scan_en hold at MISO SCE, slow     +0.200 ns        -0.258 ns        +1.469 ns
XOFF tap insertion, slow           2.382 ns         2.195 ns         2.195 ns
Fill timing, func slow setup       +0.461 ns        +0.371 ns        +0.264 ns
Static IR (VDD, VSS)               see below        2.03, 2.10 mV    5.67, 2.90 mV
ECO routings and time              11, 3 h 16 min   9, 2 h 20 min    9, 2 h 09 min
=================================  ===============  ===============  ===============

The worst setup endpoint is now a core path in the retransmission
controller (+0.564 ns), with p5_xoff at +0.559 ns the worst output. DRC
(863 rules with density), LVS, antennas, gate-level simulation,
equivalence, coverage, mutants (27 of 30 and 18 of 20) and the core
power goal passed.

The project's checks passed with these lines among them::

  clk_fe insertion, XOFF flops             pass 2.382 ns at u_core.u_port1.xoff$_DFF_PN1_/CLK, limit 2.40, earliest 2.204
  scan_en hold, change at 11.0 ns          pass margin 0.200 ns at u_core.u_spi_regs.spi_miso$_DFF_NN0_/SCE, arrival 12.471 against 12.271 with hold -0.257
  Clock-path slew                          pass worst 0.531 ns at u_pad_clk_core/pad, limit 0.600, 0 pins over
  Decap capacitance                        pass 2433.1 pF on 871612 um2, at least 1670 pF
  VDD drop at 1.25 x load                  pass 1.22 mV (0.98 mV simulated), limit 24.0, worst at FILLER_260_1725/VDD at (1180.3, 1338.1) um

The sign-off run wrote its figures to ``runs/signoff.csv``. Setup moved
from +0.397 to +0.559 ns, more than the record's 2% of the period.

The stricter copy of the kit's antenna deck ran on the run's GDS from
07:11 to 07:58 and marked no gate. On release 2.0's GDS it marked port
2's SRAM B_CLK at 210.4 against 200 (design review G4).

4. Open
=======

**Supply pins of the MISO delay cell.** Sign-off's grid check failed on
two pins and its IR check could not count the cell's current::

  fail pins: 2 supply pins are on no net of their kind (global_connect ties cells that were added late): u_eco_miso_scan_delay/VDD, u_eco_miso_scan_delay/VSS
  error run: the current of u_eco_miso_scan_delay cannot be counted, since their supply pins are on no supply net

``flow/eco_clock.tcl`` sets dont_touch on the delay cell at the MISO
flop's SCE pin, so that no later repair removes it, and OpenROAD then
refuses every new connection to the cell (ODB-0369), global_connect's
among them. The other delay cells have no dont_touch and were tied by
the ECO's global_connect. The cell sits in a row and abuts the rails, so
the GDS is whole and LVS passed. The project's shift IR check also
passed, because a cell with its supply pins on no net draws no current
in its solve. It now has an item ``Supply pins on a net``, which fails
on this run's final database (2 pins) and on a copy with one gate's VDD
pin taken off its net (bad-input case ir_supply_pin of the checks'
cases), and passes on the database with the supply fix.

The fix ties the supply pins in the helper that makes the delay cells,
before the dont_touch is set. It was tried on a copy of the run's final
database with the two pins tied the same way. Sign-off's grid and IR
checks then passed (``--only grid,ir``, 11 of 11 and 2 of 2, static
drop 2.03 mV on VDD and 2.33 mV on VSS), the current density check
passed on that IR solution (at most 0.802 of the limit, a Metal1 VSS
rail at (1723.7, 1425.1) um, against 0.629 on dev25), and the views passed every read-back, the
power netlist's among them. The helper with the fix was also run in a
scratch session on the base database: its delay cell at the MISO flop's
SCE pin had VDD and VSS on their nets after the dont_touch was set. The
fix has not yet run through an ECO stage.

Still open:

* The ECO stage with the fix, and the release run of ``make signoff``.
  The fix changes no placement or wire, so the release run should give
  this run's figures, which ``runs/signoff.csv`` now holds.
* Port 1's XOFF tap is 0.018 ns under its 2.4 ns allocation in the
  project's check (2.360 ns in the flow's clock report).
* The ECO stage took 3 h 16 min. Its first hold round, 95 delay cells
  for the SPI inputs, broke the antenna rules at 11 nets and took three
  more routings.
* The routing 'tool:' row, as before.
