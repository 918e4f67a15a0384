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

The SRAM views limit the input slew to 0.5952 ns and the output load to
64 fF at the slow corner (0.476 ns and 64 fF at the typical corner).
Sign-off holds every SRAM pin to them, and the timer lists them as it
lists any Liberty limit, but the flow's repairs passed over them: on run
dev22, 16 input pins were over at the slow corner (the worst 0.751 ns,
behind a 4x buffer that sat at its driver and drove 0.30 pF to two replay
SRAMs) and 9 outputs (the worst 119 fF, port 0's SRAM into 0.11 pF of wire
to a buffer 240 um away). The ECO stage therefore gives each SRAM pin over
80% of its limit at the slow corner a buffer of its own beside the pin,
just outside the 40 um halo: a 2x buffer that drives the input pin alone,
or a 4x buffer that takes every load of the output. It does so on the
routed and extracted wires, after the second electrical repair and again
after the hold repair. A probe of this rule on dev22's final database,
with sign-off's slow extraction, buffered 39 inputs and 14 outputs.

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

The north row ends a 40 um halo and a 40 um flop band short of the east
core edge. The port 5 XOFF pad stands over the core's north-east corner,
and its flop and inverter sit in that band under the pad rather than
below the SRAM and its halo, about 200 um away, as in release 1.1.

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
roots each unit has one group clock gate (each port receiver a second one
on clk_fe for its XOFF flop alone, with the same enable). Its enable is the functional
enable in func and capture, and the decoded shift phase of its group in
shift. A two-bit phase counter on the ungated test clock, held at 0 while
scan_en is low, drives the four phases. The counter is not scanned.

The forwarded clock link_clk comes from a flop on the falling edge of
clk_core that samples the inverted divider. It rises 10.71 ns after each
link launch edge.

clk_core is built from its south pad to a central root. clk_fe runs on a
trunk of its own from its south pad to the west and north port bands, with
at most 3.5 ns of insertion from the pad to any clk_fe flop. Each XOFF flop
has a gate of its own beside it at its pad, on a branch of that trunk, and
is clocked at most 2.4 ns after the pad at the slow corner. Trunk branches
turn round the macros rather than cross them.

Every clock path is held to 0.6 ns of slew at every corner and in every
mode, the clock pads' pins included. The floor is set by the board. The
board driver of the constraints gives 0.40 ns at the clock ports at the
slow corner, which the pad library's 10 to 90% thresholds read as 0.53 ns
at the pads' input pins. The pads' outputs into the core give 0.18 to
0.35 ns, the tree's buffer stages up to 0.37 ns and the register clock
pins about 0.18 ns, and the SRAMs' own limit at their clock pins is
0.595 ns. Release 1.0's tree had three pins over 0.6 ns, the worst the
SPI gate's output at 0.91 ns on a 700 um wire. Each buffer on a gate's
output now sits beside the gate, and a net of more than eight clock loads
is split into compact groups by halving its box along the longer side,
each group behind one buffer sized for the heaviest group.

The SRAM clock pins of each unit hang on an early tap of the unit's group
gate, so each SRAM is clocked 0.2 to 0.5 ns ahead of the mean of its
gate's registers at the slow corner. This is a deliberate skew. The SRAM
read paths are the tightest setup paths of the chip, and they gain the
lead, while the SRAM inputs, which need up to 0.34 ns of hold at the fast
corner, gain it as hold margin. The lead is reported by the clock reports
of the tree stage.

The MISO flop takes the falling edge of clk_spi through an inverter on a
tap of its own near the SPI tree's root, so that its output leaves early
for the SPI master. In capture the test clock reaches it through the same
tap, and on run dev22 it arrived 0.615 ns before the mean of the 3,586
registers on port paths at the slow corner (1.860 against 2.475 ns), over
sign-off's 0.6 ns (3% of the 20 ns test period). The ECO stage puts a
delay cell (sg13g2_dlygate4sd2_1) in front of the inverter, beside the
flop, which on dev22's database takes the flop's clock 0.32 ns later at
the slow corner. The MISO output's setup slack, 1.98 ns in func, keeps
about 1.7 ns, and the flop stays within 0.1 ns of the SPI clock's mean in
func, where the limit is 3 ns.

Every timing repair runs with one corner loaded, since with several
corners in one session the divided link clock takes the slow latency up
to its divider at the fast corner too. Setup is repaired at the slow
corner with a margin of 0.1 ns, and 0.2 ns in the last repair on the
routed database (section 14), and hold with a margin of 0.1 ns. Hold at
the fast corner is repaired only on the routed database, where each delay
cell goes where the slow corner has the setup room for it. No path is cut
for the flow's sake. Hold cells are sized from
the delays that the timer gives the delay cells already in the design, at
sign-off's parasitics, in up to two rounds.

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

The XOFF margin follows from the first row. With the plan's figures the
tree may take 8.0 / 1.05 - 0.41 - 0.1 - 4.35 = 2.76 ns, and the 2.4 ns
allocation of the tree leaves 0.36 ns of margin at the pins. In run dev20
port 5's XOFF flop stands under its pad and drives it through one
inverter (0.10 ns, in place of the planned 0.1 ns of route), and the pad
takes 4.49 ns into 10 pF. Its tap took 2.59 ns, over the allocation by
0.19 ns, and p5_xoff kept 0.42 ns of its 8.0 ns at the slow corner. The
allocation stays at 2.4 ns. Each XOFF flop now has a gate of its own
beside it, on a branch of the clk_fe trunk (section 6), and in run dev21
the latest XOFF flop was clocked 2.165 ns after the pad on the routed
database's extracted parasitics (run record dev21).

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

scan_en reaches the SCE pins and, through each group gate's enable logic,
the GATE pins of the group clock gates. The tester changes it 11 to 12 ns
after a test clock edge (integration notes, section 5), so it must settle
within the 8 ns left of the period, less the gates' setup. The flow's
constraints hold scan_en at a constant in every mode, so no repair sees
this path; the ECO stage's sizing round times it in capture from a 12.0 ns
input delay. The path to the MISO flop, which takes the falling edge, is
left out there: the change reaches it for the falling edge at 30 ns, which
the project's scan_en check times. The enable nets reach the XOFF gates at
the pads, and in run dev21 the SPI group gate's enable, a 2x buffer on
0.53 pF, missed by 0.138 ns at the slow corner.

11. Power
=========

Static IR drop must stay within 24 mV (2% of 1.2 V) per rail at 1.25 times
the heavier of two loads: full functional load (all ports at line rate
under XOFF, one block in eight resent) and random-data shift. At the
workload's own load this is 24 / 1.25 = 19.2 mV, 1.6% of the supply. The
grid is fed from the core supply pads only.

11.1 Load
---------

Sign-off gives 52.19 mW at the typical corner for the workload, of which
16.08 mW is drawn by the pads from their own supply. The core draws
36.1 mW, averaged over the whole workload run, quiet time included. With
the data activity of that run raised 4.7 times (81 blocks in 174.2 us
against one block in 64 core cycles at full load), capped at one toggle per
core cycle and with the clocks unchanged, the core draws 42.3 mW. The
clocks carry most of the load, so the full load is taken as 1.25 times the
workload's, 45.1 mW, as for static IR.

One core cycle at full load then draws Q = 45.1 mW x 7.142 ns / 1.2 V =
268 pC from VDD.

11.2 Decoupling
---------------

Decap is placed before detailed routing, so that the router sees its
Metal1 shapes, and is never added after routing. It is sized for the
charge of one full-load cycle with no help from the pads or the grid
within that cycle. The intrinsic capacitance of the idle logic, the
memories and the wells is left out.

The two decap cells of the kit have the capacitances below, from an AC
simulation of the kit's SPICE netlists with its typical MOS models at
1.2 V (transistors only).

==============  ===========  ===========  ===========
Cell            Size (um)    Capacitance  Per area
==============  ===========  ===========  ===========
sg13g2_decap_8  3.36 x 3.78  35.5 fF      2.79 fF/um2
sg13g2_decap_4  1.92 x 3.78  17.9 fF      2.47 fF/um2
==============  ===========  ===========  ===========

The capacitance needed for a given droop is C = Q / dV. A droop of 5%
(60 mV) needs 4.47 nF. The free sites of the placed core hold less, as the
following table shows for the base run's global-routed database.

==========================================  ========  =========  ========
Case                                        Cells     Area mm2   Decap nF
==========================================  ========  =========  ========
Free sites in the rows                                1.206
Every gap that takes a decap cell           87,979    1.093      3.05
Nothing within 2 um of a register           74,660    0.940      2.62
Nothing within 5 um of a register (plan)    69,751    0.880      2.46
Nothing within 10 um of a register          65,472    0.827      2.31
==========================================  ========  =========  ========

A 5 um margin around every register is kept as plain filler for hold and
ECO cells, so 0.325 mm2 (27%) of the free sites stay filler, 0.213 mm2 of
them beside the registers. The flow asks insert_decap for the 4.47 nF of
the 5% target (PRE_DETAIL_ROUTE_TCL = decap.tcl, LORCA_DECAP_TARGET_PF =
4470, LORCA_DECAP_KEEPOUT = 5.0) and then takes out the decap near
registers, which leaves 2.46 nF.

The final database must hold at least 2.24 nF of decap, the capacitance
that keeps the droop of one full-load cycle within 10% (120 mV), the
margin between the nominal 1.2 V and the slow corner's 1.08 V. The decap
check (check-decap) counts the decap cells by type with the figures above.
Decap cells are LOCKED, so remove_fillers and every later legalization
leave them in place. Later steps remove filler by name (FILLER_*) and keep
decap (DECAP_*).

11.3 Dynamic droop (estimate)
-----------------------------

This is a first-order estimate, not an analysis. With 2.46 nF of decap
and 268 pC drawn in one full-load cycle, the droop is 268 pC / 2.46 nF =
109 mV (9.1%) if the whole charge of the cycle comes from the decap. The
clock network draws 60% of the core power (21.5 of 36.1 mW), nearly all of
it within the first nanosecond after the edge, and that share alone gives
65 mV (5.4%). The static drop of 3.4 mV comes on top. The intrinsic
capacitance that was left out makes both figures pessimistic.

11.4 Power window
-----------------

Sign-off averages power and IR over the window set by power.from_ns and
power.to_ns of the [power] settings. The window is the full-load part of
the workload run, as that run reports it ("full load from X ns to Y ns").
Until the window is set, sign-off's figures include the quiet time and
understate the full load.

The project's shift IR check takes its activity from the dump of the scan shift
testbench, which starts after the first load, the capture edge and one
chain length of the second load, so the window is the last longest-chain
length of shift cycles (80 ns each) with random data through full chains.

11.5 Current density
--------------------

Every segment of the VDD and VSS grids in sign-off's IR solution is held to
the DC limits of the SG13G2 Process Specification, section 2.15, which are
given for 11 years at 105 C. The kit gives no figures for 125 C, so the
limits are halved for the chip's 125 C, from Black's equation with a
current exponent of 2 and an activation energy of 0.9 eV. The section's
limits are listed below, before the halving.

==================  ========================================
Layer               Limit
==================  ========================================
Metal1              0.36 mA up to 0.36 um wide, else 1 mA/um
Metal2 to Metal5    0.6 mA up to 0.3 um wide, else 2 mA/um
TopMetal1           15 mA/um
TopMetal2           16 mA/um
Cont                0.3 mA per cut
Via1 to Via4        0.4 mA per cut
TopVia1             1.4 mA per cut
TopVia2             10 mA per cut
==================  ========================================

Release 1.1's currents, averaged over its whole workload run, reach 0.24
of the section's limit, or 0.48 of the halved one, on a Metal1 rail
(0.106 mA on 0.44 um). The check (check-current-density) reads sign-off's
ir folder, at the full-load window, after each sign-off run.

11.6 Flow and sign-off IR
-------------------------

The flow's final report gave 13.2 mV on VDD and 6.7 mV on VSS for release
1.1, and sign-off gave 3.4 and 2.8 mV on the same layout. Both feed each
rail at the same five bond pads on TopMetal2, and both solve at 1.2 V. The
steps below take the flow's solve to sign-off's one difference at a time
(worst drop).

=====================================================================  ======  ======
Solve                                                                  VDD mV  VSS mV
=====================================================================  ======  ======
Flow report: slow corner, default activity, 115 mW (62 mW core)        13.2    6.7
Same, pads' power left out                                             13.2    6.7
Same session, sign-off's instance powers (36.1 mW)                     23.7    8.4
Same session, the kit's resistances                                    8.6     6.9
Sign-off's solve (no Liberty loaded), database resistances             10.5    3.8
Sign-off's solve, the kit's resistances                                3.4     2.8
=====================================================================  ======  ======

Three things make the flow's figure differ:

* Resistances. The flow's database holds the wire estimates of the
  platform (set_layer_rc) in place of the kit's values: Metal1 1.37 ohm
  per square against 0.135, Metal2 0.51 against 0.103, and vias a tenth of
  the kit's (Via1 to Via4 2 ohm against 20). With sign-off's currents and
  feed points this alone raises the worst drop from 3.4 to 10.5 mV on VDD
  and from 2.8 to 3.8 mV on VSS.
* Load. The flow takes power from the slow corner's Liberty with the
  default activity (62 mW in the core) where sign-off takes the workload's
  activity at the typical corner (36.1 mW). The pads' current enters at
  the bond pads and does not change the drop.
* Session. With Liberty loaded, as in the final report, the solver draws a
  load that set_inst_power does not replace: with every instance power set
  to zero it still showed 9.4 mV on VDD at the kit's resistances. Figures
  from such a session are not comparable with sign-off's.

Sign-off's figure is the one that the limit applies to. The flow's figure
is kept only as a trend between runs.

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

13. Spare cells
===============

Spare cells allow a late logic fix in the metal and via masks alone. They
are added after global placement and scan stitching, so they take no part
in the chains, and they are spread in clusters over the core.

The number follows from the logic. Global placement holds 19,044 standard
cells besides the tie cells (run e1), and 1 to 2% of that is 190 to 380
cells. A cluster of the cells below holds 14 spares, so 25 clusters give
350 spare cells, 1.8% of the placed logic and 1.5% of the 23,738 cells
after the clock tree.

====================  =====  ==========================================
Cell                  Count  Use
====================  =====  ==========================================
sg13g2_inv_2          2      Inversion and polarity
sg13g2_nand2_2        2      Gating, any function with the inverters
sg13g2_nor2_2         2      Gating
sg13g2_a21oi_2        1      And-or terms
sg13g2_o21ai_1        1      Or-and terms
sg13g2_mux2_2         1      Selection and bypass
sg13g2_xor2_1         1      Parity and compare bits
sg13g2_buf_4          1      Long new wires, a new clock leaf net
sg13g2_sdfrbpq_1      1      A new register, with reset and scan pins
sg13g2_tiehi          1      A new constant
sg13g2_tielo          1      A new constant
====================  =====  ==========================================

The 27 inputs of a cluster are tied low by four further tie cells, at
most eight inputs each, since sign-off holds every net to the Liberty
fanout limit of 8. A cluster fills three rows over 22 um, 238 um2 with
its tie cells, and the 25 clusters take 0.006 mm2, 0.2% of the core.

The clusters stand on a grid of 5 x 5 over the 1708.8 x 1708.6 um core,
341.8 um apart in each direction. In the open core a register lies at
most half a pitch from the grid point of its square along each axis, so
at most 341.8 um (Manhattan) from a cluster. Six grid points fall on a
replay SRAM or its 40 um halo, and their clusters move to the nearest
rows that hold three rows of 22 um: the channels between the replay
SRAMs and the strip east of them. The top row moves down by up to 22 um
to clear the port SRAM halos. The farthest register then lies 339 um from
a cluster after global placement and 344 um after the clock tree (run
e1), and the limit is set at 400 um, which leaves 58 um over one pitch
for those moves and for later placement. ``make check-floorplan`` counts
the clusters and fails when a register lies farther than 400 um from the
nearest one.

Gates and tie cells are dont_touch, so repair, buffer removal and
detailed placement cannot resize, remove or reconnect them. The spare
flops are not, because the clock tree builder stops on a dont_touch
register (ODB-0370). Their clock and reset pins are tied low, which keeps
them off the tree and holds their output at 0 in simulation.

14. Metal fill
==============

Metal fill must bring each of Metal1 to Metal5 to at least 35% of the die
(M1.j, Mn.j) and at most 60%, and to 25 to 75% in every 800 x 800 um
window stepped by 400 um (MFil.h, MFil.k). The layout rules (SG13G2
Layout Rules, section 5.18) allow fill 0.42 um from a wire (MFil.c), in
shapes 1 to 5 um wide (MFil.a1, MFil.a2) at least 0.42 um apart (MFil.b).
TopMetal1 and TopMetal2 are filled by the kit's filler, and Activ,
GatPoly and Metal1 to Metal5 by flow/fill_tiles.py after the GDS merge.

14.1 Fill passes
----------------

Sign-off extracts the database, and the fill is laid in the GDS, so the
load that the fill adds is not seen by sign-off. OpenRCX does not read
fill from the database either (with 301,540 fill shapes in a copy of
release 1.1's final database the SPEF was the same to the byte). The fill
therefore keeps its distance from the wires and is laid in three passes a
layer. The first keeps 1.5 um (Metal2) or 2 um (Metal3 to Metal5) from
the wires on its layer and 0.5 um from the routing layers below and
above. The second may cross the wires of those layers, and the third
comes to 0.5 um of the wires on its layer. A later pass is laid only in
the windows still under 27% (MFil.h with two points of margin) and, while
the die is under 37% (Mn.j with two points), in the sparsest windows
until it is not.

The tiles of all three passes lie on a 6 um grid, which fills at most 64%
of open space. On run dev22 one Metal2 window, 400 to 1,200 um in x and
800 to 1,600 um in y, stayed at 24.7% after the third pass, where the
vertical Metal2 wires and the clock keep-out leave narrow strips. A window
still under 27% after the three passes is therefore laid again, all three
passes, on a grid of the tile and the MFil.b space alone (5.22 um), which
fills about 85% of open space; the fill wholly inside such windows is
replaced, and the fill that crosses their edges stays. On dev22's GDS two
windows were laid again and Metal2's lowest window rose to 28.8%; a
KLayout width and space count on that GDS found no Metal2 fill shape
closer than 0.42 um to another or to a wire, and none narrower than 1 um.

14.2 Clock net keep-out
-----------------------

No fill is placed within 3.5 um of a clock wire on the same layer, or
within 0.5 um of a clock wire on any other metal. The same-layer distance
is 0.5 um over the 3 um reach of the timing check in section 14.3. The
keep-out spans the whole stack and not only the adjacent layers, because
OpenRCX charges a wire with fill two layers away when the layer between
is empty. This was measured on release 1.1 with the fill laid before the
keep-out, less the shapes that touch each trial keep-out. With 0.5 um on
the adjacent layers alone and 4 um on the same layer, the clock nets
still took 1.3% more capacitance. With 0.5 um on every layer and 3 um on
the same layer they took 0.5% more.

The clock wires are read from the final database beside the GDS by
flow/clock_shapes.tcl. Every net of signal type CLOCK is taken, which
includes the pad-to-root nets (core_clk_core, core_clk_fe) and the SRAM
clock nets (A_CLK, B_CLK). The wire segments and via pads are written to
6_final_clock.txt beside the GDS. On release 1.1 these are 1,014 nets and
40,556 shapes. The four bond pad nets connect by abutment and have no
wire. The forwarded link clock (core_link_clk) is of signal type SIGNAL
and is therefore not kept clear.

The keep-out does not remove the load completely. Under the bound, the
clock nets of release 1.1 take 22.54 pF against 22.11 pF without fill
(+1.96%), against +11.5% before the keep-out. Most of the remainder
comes from fill 3.5 to 6 um from a clock wire on the same layer, which
OpenRCX still couples to it. With that fill removed as well, the clock
nets took 0.2% more. A crossing distance of 1 um took the remainder only
to +1.91% and left the lowest Metal2 window at 25.5%, and 4 um on the
same layer with 2 um across left that window at 24.1%, under MFil.h. The
keep-out therefore stays at 3.5 and 0.5 um.
The remainder costs 0.008 ns of capture hold slack at the slow corner,
and 0.001 ns of func setup slack (timed with the clock nets given their
plain parasitics).

14.3 Timing bound
-----------------

``make check-fill-timing`` (scripts/fill_timing.tcl) extracts the final
database twice, once as sign-off does and once with every fill shape
within 3 um of a wire on the same or an adjacent layer drawn as VSS
metal. Each mode and corner is then timed with the first extraction for
early paths and the second for late paths. The check fails when any
setup or hold slack is negative. It is a bound for three reasons:

* A grounded shape draws at least the charge that the same shape draws
  when floating, so no net gets less load than the fill can add.
* Added load only slows a path. The late paths of setup (launch clock
  and data) and of hold (capture clock) lose slack by it, and the early
  paths, where it would add slack, are given none.
* The extraction grounds the coupling to other nets as sign-off does, so
  no coupling is lost.

The bound is loose where a launch and a capture clock share most of
their fill, because the launch side is given none. It must not be
relaxed to make a release pass.

14.4 Results on release 1.1
---------------------------

The fill of release 1.1's merged GDS gives the densities below. The die
figures are those of the kit's density deck, which reports no violation.
The lowest window is the fill script's own figure over the deck's
windows.

=======  ====================  =========  ==============  ==============
Layer    Fill shapes in        Die        Lowest window   Lowest window
         passes 1, 2 and 3                                before keep-out
=======  ====================  =========  ==============  ==============
Metal1   78,100                41.9%      35.7%           36.8%
Metal2   56,632, 4,713, 13,956 37.1%      26.0%           33.1%
Metal3   53,775, 3,120, 13,179 53.2%      29.4%           36.2%
Metal4   63,324, 8,048, 10,262 54.9%      32.8%           37.2%
Metal5   75,957                54.4%      27.8%           30.0%
=======  ====================  =========  ==============  ==============

The deck reports 35.1% for Activ, 16.1% for GatPoly, 49.5% for TopMetal1
and 43.9% for TopMetal2. The second Metal2 pass covers all 36 windows and
the third 6 of them. The fill run takes 6 min 21 s, against 5 min 51 s
to 6 min 50 s before the keep-out on the same GDS, and the clock wire
listing takes 2 s. The timing check takes 5 min 37 s with two
threads, and the deck run 14 min 32 s on one thread.

The table below gives the slack of release 1.1 in ns under the bound,
with the kit's cell library (revision 0.1.4, which the flow reads) and
with the flow platform's older copy (0.1.3), which sign-off reads and
``make check-fill-timing`` therefore reads too, and with the fill before
the keep-out.

=======  ======  =====  ========  =========  ========  =========  ==========
Mode     Corner  Check  0.1.4     0.1.4      0.1.3     0.1.3      0.1.3,
                        without   with fill  without   with fill  fill before
                        fill                 fill                 keep-out
=======  ======  =====  ========  =========  ========  =========  ==========
func     slow    setup  -0.028    -0.207     0.048     -0.070     -0.133
func     slow    hold   0.267     0.266      0.293     0.292      0.272
shift    slow    setup  0.830     0.799      0.861     0.830      0.775
shift    slow    hold   0.267     0.266      0.293     0.292      0.289
capture  slow    setup  0.830     0.799      0.861     0.830      0.775
capture  slow    hold   0.093     0.085      0.150     0.143      -0.121
func     typ     setup  2.253     2.237      2.279     2.264      2.221
func     typ     hold   0.151     0.150      0.169     0.169      0.167
shift    typ     setup  3.649     3.623      3.661     3.635      3.634
shift    typ     hold   0.151     0.150      0.169     0.169      0.167
capture  typ     setup  2.967     2.875      3.008     2.916      2.882
capture  typ     hold   0.077     0.072      0.122     0.118      -0.031
func     fast    setup  2.948     2.939      2.970     2.961      2.937
func     fast    hold   0.040     0.034      0.103     0.101      0.088
shift    fast    setup  3.543     3.526      3.552     3.536      3.535
shift    fast    hold   0.073     0.069      0.103     0.102      0.092
capture  fast    setup  3.142     3.088      3.174     3.119      3.100
capture  fast    hold   0.060     0.056      0.102     0.097      0.024
=======  ======  =====  ========  =========  ========  =========  ==========

Every hold check now passes with fill, and the largest hold loss is
0.008 ns. The only failure left is setup in func at the slow corner, at
u_core.u_framer.wr_data[30], which has 0.148 ns without fill and
-0.070 ns with it (0.1.3 libraries). Note that release 1.1 already
misses setup by 0.028 ns with the kit's 0.1.4 libraries before any fill
is counted.

14.5 Setup margin for fill
--------------------------

The setup loss under the bound is carried by the data nets. With the
clock nets given their plain parasitics, func setup at the slow corner
is -0.0696 ns against -0.0703 ns. The loss is largest on long nets driven
by small buffers (the fanout of u_core.u_framer.wr_word[0] is driven by a
sg13g2_buf_1 into 0.24 pF). The losses at the slow corner in func are
given below, over the endpoints grouped by their slack without fill.

======================  =============  ==============  ==============
Slack without fill      Endpoints,     Largest loss,   Largest loss,
                        0.1.4          0.1.4 (ns)      0.1.3 (ns)
======================  =============  ==============  ==============
under 0.1 ns            15             0.219           0.053
under 0.2 ns            36             0.274           0.219
under 0.5 ns            167            0.287           0.277
under 1.0 ns            563            0.444           0.441
======================  =============  ==============  ==============

With fill, 40 endpoints fail with the 0.1.4 libraries and 3 with 0.1.3.
An endpoint passes the bound when its slack without fill is at least its
loss. The ECO setup repair margin must therefore be at least the largest
loss among the endpoints that the repair leaves near the margin, 0.29 ns
for every endpoint under 0.5 ns. The repair also fell short of its
target on release 1.1 (0.048 ns at sign-off against a margin of 0.1 ns),
and this shortfall of 0.05 ns must be added. The margin must therefore
be raised from 0.1 ns to about 0.35 ns at sign-off's libraries, or the
repair must time with the filled extraction of section 14.3. The last
setup repair of the flow runs with 0.2 ns at the kit's 0.1.4 library,
which on release 1.1 read 0.08 ns less setup slack than sign-off's, so
about 0.28 ns at sign-off's.

The repairs that add buffers time each net that they change by an
estimate from placement, and on the link_data paths, 1x and 2x buffers
on 0.21 to 0.29 pF of routed wire, that estimate read about 1.2 ns
better than the routed wires (run dev21). The ECO stage's last setup
repair therefore sizes cells alone (``flow/eco_size.tcl``), with the
0.35 ns margin above at the 0.1.4 library, in a session that reads
sign-off's extraction and makes no estimate, so that every net keeps its
extracted wire; its changes are then routed with the other cells locked
in place. When setup after the hold repair reads under 0.15 ns, the
fill's largest loss on the worst path of run dev21, a second round of
sizing and hold repair follows.
