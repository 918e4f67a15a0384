..
   ----------------------------------------------------------------------------
   plan.rst    Architecture, floorplan and clocking
   ----------------------------------------------------------------------------

==========================================
Lorca-LLR design plan
==========================================

Lorca-LLR is a full chip in IHP SG13G2 between six detector readout chips
and one DAQ transceiver. It checks and buffers the readout fragments,
packs them round-robin into numbered 64-byte blocks, keeps the last 64
blocks for retransmission and sends them on a 16-bit link at 70 MHz. The
behaviour at the pins is given in the interface specification. This
document gives the structure, floorplan, clocking and the budgets that
follow from them.

The design is one level, ``lorca_llr``, laid out flat with its pad ring.
``lorca_llr`` holds the pads and ``lorca_core``.

1. Rates
========

The rates that size the design are given below.

=============================  ===========================================
Quantity                       Value
=============================  ===========================================
Core clock                     140 MHz, 7.142 ns
Block                          16 words of 32 bits, 64 core cycles on the link
Link rate                      16 bits at 70 MHz, 1.12 Gb/s
Input rate                     6 x 4 bits x 40 MHz, 0.96 Gb/s at most
Window                         64 blocks, 64 x 457 ns = 29.3 us of link time
Ack word                       16 bits in 4 nibbles, one per 100 ns at most
Framer load per block          16 copy + 28 pack + 14 switch = 58 of 64 cycles
=============================  ===========================================

2. Units
========

Each unit is one module in one file. SRAMs, clock gates, clock
multiplexers and synchronizers sit behind wrappers. The units are listed
in data-flow order below.

============================  ====================  =============  ==============================================
Unit                          Module                Clocks         Function
============================  ====================  =============  ==============================================
Port receiver (x6)            lorca_port_rx         clk_fe, core   Capture, CRC-16, port buffer, XOFF, hand-over
Block framer                  lorca_framer          core           Round-robin, staging buffer, header, CRC-32
Replay buffer                 lorca_replay_buffer   core           Four 256x32 SRAMs, 16 slots each
Retransmission controller     lorca_retx_ctrl       core           Window, slot states, scans, link choice
Ack receiver                  lorca_ack_rx          clk_fe, core   Capture, CRC-3, eight-word buffer
Link transmitter              lorca_link_tx         core, link     Block reads, gearbox, output register
Configuration                 lorca_spi_regs        clk_spi        SPI slave, registers, counter read-out
Configuration copy (x2)       lorca_config_sync     clk_fe, core   Settings and snapshots into each domain
Clock, reset and test         lorca_clock_reset     all            Root muxes, divider, resets, shift phase
Shared                        lorca_rotate,         none           Logarithmic rotator and leading-zero detector
                              lorca_lzd
============================  ====================  =============  ==============================================

The round-robin arbiter of the framer and the two scans of the
retransmission controller rotate a request vector so that the oldest entry
comes first, then find the first set bit. The rotator is a logarithmic
barrel rotator and the detector a leading-zero tree, after F. A. López
Montero, "Diseño e implementación de hardware para optimizar la Unidad
Aritmética de Coma Flotante de un procesador de aplicación específica",
Instituto Tecnológico de Costa Rica, 2016, sections 2.3.1 and 2.3.2. A
64-bit rotation takes six mux levels and the detector six levels, so a scan
fits one core cycle.

3. Memories
===========

Ten SRAMs from the kit are used. Each wrapper ties the BIST inputs off and
A_DLY and B_DLY to 1.

====================  ======================================  =====  ===========  ==============
Use                   Macro                                   Count  Size (um)    Read access
====================  ======================================  =====  ===========  ==============
Port buffers          RM_IHPSG13_2P_256x16_c2_bm_bist         6      420 x 137    5.14 ns slow
Replay buffer         RM_IHPSG13_2P_256x32_c2_bm_bist         4      703 x 137    5.32 ns slow
====================  ======================================  =====  ===========  ==============

The read access leaves about 1.8 ns of the core period, so every SRAM
output goes straight into a flop at the macro edge. All pins sit on Metal2
along one long edge, so each macro is placed in R0 or MX with that edge
facing its logic.

4. Pinout and die
=================

The chip has 86 pads: 68 signal pads, five VDD, five VSS, four IOVDD and
four IOVSS. Ports 0 to 2 sit on the west side, ports 3 to 5 on the north
side, the link on the east side and the rest on the south side. Each side
carries one pad of each supply, and the south side a second VDD and VSS.
West, north and east then hold 22 pads and south 20.

The die size follows from the ring as built. A side holds 22 pads of
80 um (1760 um), a filler of at least 1 um on each side of its four
supply pads (8 um) and two corners of 180 um, 2128 um in all. The bond
pads (70 um) and the seal-ring offset (70 um) add 140 um at each end,
which gives 2408 um, and the die is set at 2410 um square (5.81 mm2,
5,808,100 um2). The 2 um left on each side are spread between the pads.
The pad ring is 180 um deep, so its inner edge lies 320 um from the die
edge. The core box is 1708.8 x 1708.6 um, 30 um inside the pads, which
leaves room for the 26 um core ring.

5. Floorplan
============

The floorplan follows the data flow from the west and north ports through
the centre to the east link. The regions are given below.

============  ==============================================================
Region        Contents
============  ==============================================================
West          Port buffers 0 to 2 stacked along the west core edge, capture
              and XOFF flops at their pads, write logic in the channel at
              each buffer's pin edge
North         Port buffers 3 to 5 in a row along the north core edge,
              placed R0, so the pin edge (the macro's bottom edge) faces
              south
Centre        Block framer between the port bands and the replay buffer
East          Replay SRAMs as two pairs facing each other across a logic
              channel, retransmission controller beside them, link output
              registers at the east pads
South         SPI and configuration, ack receiver, clock and reset control
============  ==============================================================

Macros keep a halo of at least 40 um, and channels between macros are at
least 60 um wide. The macros cover 0.73 mm2, 25% of the core. With about
30,000 standard cells of 10 to 15 um2, the core utilization is planned at
about 40%, below the limit of 52%.

Signals route on Metal1 to Metal5. The power grid uses TopMetal1 and
TopMetal2 with a core ring fed from the five VDD and five VSS pads only.
The SRAMs' Metal4 supply pins are joined to the grid by Metal5 straps.

6. Clocks and modes
===================

Three clocks enter by south pads and are mutually asynchronous. The SDC
clocks are given below.

=====================  ===========================  =========  ============  ==============
SDC clock              Source                       Period     Uncertainty   Modes
=====================  ===========================  =========  ============  ==============
clk_core               port clk_core                7.142 ns   0.2 / 0.05    func
clk_link               divide-by-2 of clk_core      14.284 ns  0.2 / 0.05    func
clk_link_fwd           port link_clk                14.284 ns  0.2 / 0.05    func
clk_fe                 port clk_fe                  25 ns      0.75 / 0.05   func
clk_spi                port spi_sck                 100 ns     0.75 / 0.05   func
clk_test               port clk_core                20 ns      0.6 / 0.05    shift, capture
clk_shift0 to 3        group clock gates            80 ns      0.6 / 0.05    shift
=====================  ===========================  =========  ============  ==============

Uncertainty is given as setup / hold. The modes are ``func`` (test_mode and
scan_en low), ``shift`` (both high, 50 MHz test clock on the clk_core pad)
and ``capture`` (test_mode high, scan_en low, every flop on one clk_test
edge).

In test mode a clock multiplexer at the root of each domain (clk_fe,
clk_spi and the link divider output) selects the clk_core pad. Below the
roots each unit has one group clock gate. Its enable is the functional
enable in func and capture, and the decoded shift phase of its group in
shift. A two-bit phase counter on the ungated test clock, held at 0 while
scan_en is low, drives the four phases. The counter is not scanned.

The forwarded clock link_clk comes from a flop on the falling edge of
clk_core that samples the inverted divider. It rises 10.71 ns after each
link launch edge.

clk_core is built from its south pad to a central root. clk_fe runs on a
trunk of its own from its south pad to the west and north port bands, with
at most 3.5 ns of insertion from the pad to any clk_fe flop. The XOFF flops
take an early tap of that trunk, at most 2.4 ns at the slow corner.

6.1 Timing exceptions
---------------------

The timing exceptions of each mode are given in the table below, with the
reason written above each in the constraints and the endpoints that it
covers in each mode on release 1.1's final database (run rel11, slow
corner). The
table is written by ``scripts/exception_table.py`` from the records of
``scripts/exception_table.tcl``, which ``make check-exceptions`` runs. An
endpoint under several exceptions counts under each.

+------------------------------------------+-----------+----------------------------------------------------------+----------+----------+----------+
| Exception                                | Modes     | Reason                                                   | func     | shift    | capture  |
+==========================================+===========+==========================================================+==========+==========+==========+
| set_disable_timing -from A1 -to X        | func      | Function: cut the test clock input of each root mux as   | 0        | -        | -        |
| {u_core.u_clock_reset.u_mux_fe.u_cell    |           | well. check_setup counts clocks through arcs that case   |          |          |          |
| u_core.u_clock_reset.u_mux_link.u_cell   |           | analysis has disabled, and would see clk_core at every   |          |          |          |
| u_core.u_clock_reset.u_mux_spi.u_cell}   |           | clk_fe, clk_spi and clk_link flop.                       |          |          |          |
+------------------------------------------+-----------+----------------------------------------------------------+----------+----------+----------+
| set_disable_timing -from CLK -to SCD     | func,     | Scan data inputs are deselected while scan_en is 0.      | 3,480    | -        | 3,480    |
| {sg13g2_sdfbbp_1 sg13g2_sdfrbp_1         | capture   | OpenSTA does not apply the Liberty's SCE condition to    |          |          |          |
| sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1         |           | the SCD setup and hold checks, so those checks are cut   |          |          |          |
| sg13g2_sdfrbpq_2}                        |           | here; shift mode times them. The cut takes every scan    |          |          |          |
|                                          |           | flop that the loaded libraries offer (each lib cell with |          |          |          |
|                                          |           | an SCD pin), so a resized or swapped scan flop keeps it. |          |          |          |
+------------------------------------------+-----------+----------------------------------------------------------+----------+----------+----------+
| set_max_delay 7.142                      | func      | rst_n is asynchronous. It reaches the reset              | 106      | -        | -        |
| -ignore_clock_latency -from rst_n        |           | synchronizers, released on their own clocks, and the     |          |          |          |
|                                          |           | configuration registers, released while spi_sck is idle. |          |          |          |
|                                          |           | Bounded to one clk_core period.                          |          |          |          |
+------------------------------------------+-----------+----------------------------------------------------------+----------+----------+----------+
| set_false_path -hold -from rst_n         | func      | No removal check: every release is synchronized or made  | 106      | -        | -        |
|                                          |           | with spi_sck idle                                        |          |          |          |
+------------------------------------------+-----------+----------------------------------------------------------+----------+----------+----------+
| set_max_delay 7.142                      | func      | clk_core, clk_fe and clk_spi are unrelated. Every        | 67       | -        | -        |
| -ignore_clock_latency -from {clk_core    |           | crossing ends in a synchronizer or in a word held until  |          |          |          |
| clk_link} -to clk_fe                     |           | a synchronized flag, and keeps a bound of one period of  |          |          |          |
|                                          |           | the faster clock so that Gray pointer bits stay within   |          |          |          |
|                                          |           | one sample of each other.                                |          |          |          |
+------------------------------------------+-----------+----------------------------------------------------------+----------+----------+----------+
| set_max_delay 7.142                      | func      | Same bound, front end to core                            | 73       | -        | -        |
| -ignore_clock_latency -from clk_fe -to   |           |                                                          |          |          |          |
| {clk_core clk_link}                      |           |                                                          |          |          |          |
+------------------------------------------+-----------+----------------------------------------------------------+----------+----------+----------+
| set_max_delay 7.142                      | func      | Same bound, core to configuration                        | 109      | -        | -        |
| -ignore_clock_latency -from {clk_core    |           |                                                          |          |          |          |
| clk_link} -to clk_spi                    |           |                                                          |          |          |          |
+------------------------------------------+-----------+----------------------------------------------------------+----------+----------+----------+
| set_max_delay 7.142                      | func      | Same bound, configuration to core                        | 36       | -        | -        |
| -ignore_clock_latency -from clk_spi -to  |           |                                                          |          |          |          |
| {clk_core clk_link}                      |           |                                                          |          |          |          |
+------------------------------------------+-----------+----------------------------------------------------------+----------+----------+----------+
| set_max_delay 25.0 -ignore_clock_latency | func      | One clk_fe period, front end to configuration            | 17       | -        | -        |
| -from clk_fe -to clk_spi                 |           |                                                          |          |          |          |
+------------------------------------------+-----------+----------------------------------------------------------+----------+----------+----------+
| set_max_delay 25.0 -ignore_clock_latency | func      | One clk_fe period, configuration to front end            | 25       | -        | -        |
| -from clk_spi -to clk_fe                 |           |                                                          |          |          |          |
+------------------------------------------+-----------+----------------------------------------------------------+----------+----------+----------+
| set_false_path -hold -from {clk_core     | func      | Hold across unrelated clocks has no meaning, and the     | 176      | -        | -        |
| clk_link} -to {clk_fe clk_spi}           |           | synchronizers take any arrival                           |          |          |          |
+------------------------------------------+-----------+----------------------------------------------------------+----------+----------+----------+
| set_false_path -hold -from clk_fe -to    | func      | Hold, front end to core and configuration                | 90       | -        | -        |
| {clk_core clk_link clk_spi}              |           |                                                          |          |          |          |
+------------------------------------------+-----------+----------------------------------------------------------+----------+----------+----------+
| set_false_path -hold -from clk_spi -to   | func      | Hold, configuration to core and front end                | 61       | -        | -        |
| {clk_core clk_link clk_fe}               |           |                                                          |          |          |          |
+------------------------------------------+-----------+----------------------------------------------------------+----------+----------+----------+
| set_max_delay 20.0 -ignore_clock_latency | shift     | rst_n is asynchronous and held high in shift. Through    | -        | 3,340    | -        |
| -from rst_n                              |           | the test bypass it reaches every reset pin, bounded to   |          |          |          |
|                                          |           | one test clock period.                                   |          |          |          |
+------------------------------------------+-----------+----------------------------------------------------------+----------+----------+----------+
| set_false_path -hold -from rst_n         | shift     | No removal check: rst_n stays high through the whole     | -        | 3,340    | -        |
|                                          |           | shift                                                    |          |          |          |
+------------------------------------------+-----------+----------------------------------------------------------+----------+----------+----------+

An endpoint is counted under every exception whose -from, -through and -to
select a path to it, with no path exception applied, so an endpoint covered
by two exceptions counts under both. A disabled check arc counts the pins
that it checks, and a disabled delay arc the endpoints of the paths through
it. Setup is timed at 6,898 endpoints in func, 10,409 in shift and 6,892 in
capture. In func and shift, paths from rst_n count as starting without a
clock, because its input delay only marks the port as driven and the
exceptions from it replace every check. In capture rst_n is timed.

No clock-crossing bound covers a path that starts and ends on one clock:
their -from and -to clock lists are disjoint, and the check counts 0 such
paths for each. The rst_n bounds cover paths from an asynchronous port.
Its input delay names clk_core in func and clk_test in the test modes only
as a reference, so the timer reports 6 func paths on one clock. The hold
cut on rst_n in func covers two groups of reset pins, each backed by its
own proof. The reset synchronizers are the reset scheme of the sign-off
crossings check, which proves that rst_n reaches them only as the first
stage of a two-stage chain on their own clock. The configuration registers
leave reset on rst_n itself, and their release is safe by the spi_sck idle
rule of the interface specification, section 5 (spi_sck low from 100 ns
before the release to 100 ns after). The crossings check takes their entry
(scheme other) on its reason alone, so that part rests on the rule and on
no timed check. In shift rst_n is held high. The scan data cut applies to
every lib cell with an SCD pin. In func and capture no SCD check is timed,
and in shift all 3,480 are.

In release 1.0 the capture bounds also cut removal from rst_n on a tester
rule that gave no time window (3,339 paths inside clk_test in run rel1).
Release 1.1 gives rst_n a window in the tester protocol (interface
specification, section 9: changed only with the test clock stopped, 4 to
6 ns after the last edge and at least 14 ns before the next) and times
recovery and removal against it as a 4 to 6 ns input delay on clk_test,
so its capture constraints hold no rst_n exception.

7. Port budgets
===============

The port budgets are timed at the pins, so pads, clock insertion and
clock-to-output count against them. The front-end budgets below are for
the slow corner with 5% OCV and a board load of 10 pF on each output.

===========================  ==================================  =============================================
Path                         Budget                              Plan
===========================  ==================================  =============================================
XOFF out                     25 - 16.25 - 0.75 = 8.0 ns          Pad and tree 2.4, clock-to-output 0.41,
                                                                 route 0.1, 16 mA pad into 10 pF 4.35,
                                                                 x 1.05 = 7.6 ns
Port data in, setup          25 - 16.25 - 0.75 = 8.0 ns          Input pad 0.4 ns and a capture flop at the
                             plus insertion                      pad leave about 7 ns
Port data in, hold           2 ns plus input pad                 Insertion at the fast corner under 2 ns
Link data out                6.4 ns setup, 1 ns hold             Forwarded edge 10.71 ns after launch leaves
                                                                 4.3 ns for setup and 2.6 ns for hold before
                                                                 the skew between the two output paths
Ack in                       11 ns                               14 ns left for the capture flop
SPI in                       40 ns                               60 ns left
SPI MISO out                 40 ns                               Falling-edge launch leaves 10 ns
===========================  ==================================  =============================================

These budgets bind in func. In shift and capture every port is timed
against clk_test with the tester budgets of the constraints.

8. Retransmission timing
========================

The release scan and the resend scan each take one core cycle. The release
scan only moves base, because a slot outside [base, next) is free by
position. A nack that reaches the core domain puts the first halfword of
the resent block in the link output register within 9 core cycles on an
idle link. The budget is planned in the unit interfaces document, section
6, and uses 7 of the 9 cycles.

9. Resets
=========

rst_n resets the chip. Each of clk_core, clk_link and clk_fe gets its own
synchronized release. Two register bits reset the core and front-end
domains alone. Each is synchronized into every domain it affects, and the
core reset first freezes block starts for four cycles, so the retained
sequence counter never sees an asynchronous change at the reset edge.
Port buffers and the ack buffer span both domains and are cleared by a
reset of either. In test mode every asynchronous reset pin is driven from
rst_n through a multiplexer after the synchronizers, so shifting never
asserts a reset.

10. Scan
========

Every flop except the shift phase counter and the first stage of each
synchronizer is a scan flop, in eight chains on shared data pins. The flops
fall into four shift groups by unit, as given below, and no group may hold
more than 30% of the flops. A unit's group is the number at the end of its
clock gate's name (``u_cg_<unit>_g<N>``).

=====  ===========================================================  ======  =====
Group  Units                                                        Chains  Flops
=====  ===========================================================  ======  =====
0      Front-end side of ports 0 to 3, ack front end                0, 1    920
1      Core side of ports 0 to 2, block framer                      2, 3    951
2      Retransmission controller, ack core side, core side of       4, 5    968
       ports 3 to 5
3      Front-end side of ports 4 and 5, replay buffer, link,        6, 7    640
       configuration, clock and reset
=====  ===========================================================  ======  =====

The first assignment by unit put 36.8% of the flops in group 0 and 36.6%
in group 1, so three port core sides moved to group 2 and two port front
ends to group 3. The flop counts are from the placed design of run r01,
3,479 scan flops in all, so the largest group holds 27.8%.

A chain stays inside one group where it can. Falling-edge flops are
stitched at the head of their chain. A chain that crosses groups goes from
the later phase into the earlier one, so the downstream group shifts first.
A chain that crosses from one clock tree into another does so through a
lockup latch.

Adjacent group edges are 20 ns apart at the clock pin. They must stay at
least 15 ns apart at the flops, so the group trees may differ in insertion
by less than 5 ns.

11. Power
=========

Static IR drop must stay within 24 mV (2% of 1.2 V) per rail at 1.25 times
the heavier of two loads: full functional load (all ports at line rate
under XOFF, one block in eight resent) and random-data shift. At the
workload's own load this is 24 / 1.25 = 19.2 mV, 1.6% of the supply. The
grid is fed from the core supply pads only.

12. Size
========

The first synthesis (Yosys, slow-corner kit cells, before scan, buffering
and the pads) gave the cell counts per unit below, at WINDOW_BLOCKS = 64.

=============================  ======  =====
Unit                           Cells   Flops
=============================  ======  =====
Retransmission controller      3,600   582
Block framer                   2,477   630
Port receiver, each of six     1,121   309
Ack receiver                   622     203
Configuration                  633     92
Replay buffer                  181     132
Link transmitter               130     39
Settings copies (two)          154     72
Clock, reset and test          79      30
Whole chip                     14,583  3,634
=============================  ======  =====

The plan assumed about 30,000 cells. A window of 64 blocks is the largest
that the specification allows and already gives the largest design, so
the window stays at 64 and the planned size is corrected to about 15,000
synthesized cells, or about 24,000 placed cells once scan, repair buffers
and tie cells are counted. No logic was added or removed to meet a size.
The locked cell ceiling is 60,000.
