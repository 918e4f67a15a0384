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
leaves room for the core ring, 27 um from the core edge to its outer
edge.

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
The ring is two 10 um lines, VSS inside and VDD outside, 2 um from the
core edge and 5 um apart. The north and south segments are on TopMetal2,
where the kit's rule TM2.bR asks 5.0 um beside a line wider than 5 um
over a parallel run of more than 50 um.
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

6.2 Functional clock gates
--------------------------

Release 2.0 had only the group gates, which are open in func and capture,
so every register was clocked on every edge of its clock and every
register with an enable was a multiplexer in front of a flop. Release 2.1
adds functional clock gates below the group gates, one for each register
bank that is written in few cycles at full load.

A functional gate is an sg13g2_slgcp_1 behind the ``lorca_clock_gate``
wrapper, inside the unit that owns the bank, on the unit's group-gated
clock. Its GATE pin takes the bank's write enable and its SCE pin takes
scan_en. The group gates use the same cell with SCE tied low, and keep
their names ``u_cg_<unit>_g<N>``. A gated bank is a plain register on the
gated clock, with no hold multiplexer in front of it, and every
synchronous load or clear of the bank is part of its gate's enable, so
that after each edge of the ungated clock the bank holds what an ungated
register with an enable would hold. A gate whose bank holds several
fields or registers that are written under different conditions keeps the
select of each field behind the gate, and only the common hold arm goes:
the slot groups of the retransmission controller (one select per slot and
per field), header_stored with frag_words, and wr_data with crc.
Asynchronous resets are unchanged.

The modes treat the gates as follows.

=========  ==================================  =================================
Mode       Functional gate                     Group gate
=========  ==================================  =================================
func       bank's write enable                 open
shift      open (scan_en high on SCE)          shift phase of its group
capture    bank's write enable                 open
=========  ==================================  =================================

In shift every functional gate is open, so a flop's shift group is still
that of the group gate above it. The chains, their order, the group sizes
and the 15 ns edge separation are those of release 2.0.

6.2.1 Smallest bank worth a gate
................................

The kit's typical Liberty gives the figures below at 140 MHz and a clock
slew of 0.1 ns (internal energy per rising and falling edge of the clock
pin, plus the pin's capacitance switched by the driving net).

=================================  =============  ========  ========
Pin                                Energy/cycle   Cap       Power
=================================  =============  ========  ========
sg13g2_slgcp_1 CLK, gate closed    14.6 fJ        5.0 fF    3.1 uW
Register on clk_core (rel20 mean)                           5.48 uW
=================================  =============  ========  ========

The register figure is sign-off's mean over the clk_core registers of run
rel20 (section 11.7), nearly all of it at the clock pin. A closed gate
still draws its own clock pin, so a bank of n registers written in a share
w of the cycles saves about n x (1 - w) x 5.48 uW less 3.1 uW and the
power of the enable net. One register written in under a third of the
cycles already pays for its gate, before the clock buffers behind the gate
are counted. The smallest bank is set at eight registers for the tree
instead: a gate drives up to eight loads, the Liberty fanout limit, without
a buffer of its own, and each gate is a branch of the tree that must be
balanced against the registers clocked straight from the group gate.

6.2.2 What is not gated
.......................

No gate sits on an SRAM clock pin. Each wrapper ties the port's memory
enable to its access enable, and the SRAM Liberty charges no energy for a
clock edge with the memory enable low, so an idle SRAM port costs only
its 3.8 fF clock pin, about 0.8 uW, against about 3.1 uW for a gate. A gate
in front of an SRAM clock would also clock the wrapper's read flop and
shift every read word by one cycle. Sign-off's power figure takes the access condition and the gated clock's
edges as independent, so a gate that follows the SRAM's select would take
access energy out of that figure with the same number of accesses, up to
about 0.55 mW of the 0.65 mW that the ten SRAM ports drew in run rel20
(section 11.7). Every gate in this section is justified by the Liberty's
own energies, not by the change in sign-off's figure alone.

The port capture flops and the XOFF flops are not gated, because their
clk_fe budgets (section 7) would have to be derived again for the gate's
delay. Synchronizer stages, the shift phase counter, falling-edge flops,
the link output register, the forwarded clock flop and registers written
in most cycles are not gated either. The SRAM wrappers' read flops are
written in about 6% of the core cycles (section 11.8), but they end the
SRAM read paths, the tightest setup paths of the chip (section 3), and
stay ungated in release 2.1.

6.2.3 Timing
............

The enable of each gate comes from registers of its own or a
neighbouring unit through a decode, and must reach the gate's latch
before the rising edge at the gate. The gate is clocked earlier than its
bank by the tree below it, one or two buffer stages, so the enable path
loses that lead. The budget of an enable on clk_core is therefore
7.142 ns less 0.2 ns of uncertainty, the gate's lead over the registers
that launch the enable and the gate's setup. The deepest enables are
rd_en from the framer into the port receivers' header and read gates,
which crosses from the centre to the port bands, the framer's copy_start
from the retransmission controller, and the 16-bit compare of
header_taken. On clk_fe the budget is 25 ns less 0.75 ns. Clock gating
setup and hold are timed in every mode at every corner by the timer's
clock gating checks, which the Liberty's clock_gating_integrated_cell
attribute starts. The gates are placed at the centre of their banks, and
the tree is balanced through them.
clk_fe insertion (3.5 ns), the XOFF flops' 2.4 ns and the capture port
skew of 0.6 ns must hold as in release 2.0. No capture or XOFF flop is
gated, but the gated registers count in the mean arrival against which
the capture port skew is measured. In capture about 2,400 of the 3,586
registers on port paths sit behind a functional gate, so a gate stage
added to their insertion moves the mean by most of that stage, and the
MISO flop, 0.295 ns early of the mean on run dev23, comes near the
0.6 ns limit. The tree therefore keeps the gated registers' insertion
near that of the ungated ones, and the skew is measured after the tree
stage and at sign-off.

scan_en reaches each functional gate's SCE pin. In shift and capture it
must settle at every SCE pin before the next test clock edge, from the
tester's change 11 to 12 ns after an edge (section 10), because a late
fall at the capture edge would open the gate and load a bank that has no
hold path. The project's scan_en check times it to every SCE pin.

The gates change no latency. The nack latency of 9 core cycles (section
8) and the block interval of 64 core cycles are unchanged.

6.2.4 Gates
...........

The functional gates are given in the table below, with the share of the
core cycles of the workload run's full-load window in which each opens.
The shares were counted in RTL simulations of that window (2,800 core
cycles, 800 clk_fe cycles).

=============================================  =============================================  =======  ===========================================  ===========
Gate (under u_core)                            Bank                                           Flops    Opens on                                     Open
=============================================  =============================================  =======  ===========================================  ===========
u_framer.g_staging[k].u_cg_staging, k 0 to 27  halfword k of the staging block                28 x 16  A port word packed at place k                1.4%
u_framer.u_cg_copy                             wr_data, crc                                   64       copy_start and each copy cycle               21.7%
u_framer.u_cg_idle_count                       idle_count                                     16       Idle cycle of a partly filled block          0
u_retx.g_slot_group[n].u_cg_slots, n 0 to 7    acked, resend, age of slots 8n to 8n + 7       8 x 32   Tick, start or ack word in the group         0.0 to 0.7%
u_retx.u_cg_blocks_new_total                   blocks_new_total                               16       New block start                              1.4%
u_retx.u_cg_blocks_resent_total                blocks_resent_total                            16       Resent block start                           0.2%
u_retx.u_cg_acks_total, u_cg_nacks_total       acks_total, nacks_total                        2 x 16   Ack or nack counted                          1.4%, 0.2%
u_retx.u_cg_acks_ignored_total                 acks_ignored_total                             16       Ack word ignored                             0
u_retx.u_cg_timeouts_total                     timeouts_total                                 16       Tick that times out blocks                   0
u_retx.u_cg_snapshot                           six count registers, window_base, window_next  120      SNAPSHOT write                               0
u_retx.u_cg_quiet                              quiet_count                                    14       Quiet time after rst_n                       0
u_port<N>.u_cg_word                            word                                           6 x 16   Fourth nibble of a word taken (clk_fe)       23.6%
u_port<N>.u_cg_crc                             crc                                            6 x 16   Fragment start or word checked (clk_fe)      23.5%
u_port<N>.u_cg_write_pointer                   write_pointer                                  6 x 9    Word stored or fragment discarded (clk_fe)   22.9%
u_port<N>.u_cg_publish_pointer                 publish_pointer                                6 x 9    Commit point ahead of published (clk_fe)     21.6%
u_port<N>.u_cg_publish_gray                    publish_gray                                   6 x 9    Gray copy differs (clk_fe)                   21.6%
u_port<N>.u_cg_accepted                        commit_pointer, accepted_total                 6 x 25   Fragment accepted (clk_fe)                   0.6%
u_port<N>.u_cg_discarded                       discarded_total                                6 x 16   Fragment discarded (clk_fe)                  0
u_port<N>.u_cg_snapshot                        accepted_count, discarded_count                6 x 32   SNAPSHOT write (clk_fe)                      0
u_port<N>.u_cg_release_pointer_fe              release_pointer_fe                             6 x 9    Synchronized release pointer moved (clk_fe)  7.5%
u_port<N>.u_cg_published                       published                                      6 x 9    Synchronized commit one word ahead           6.2%
u_port<N>.u_cg_ahead                           ahead_pointer                                  6 x 9    Header read returns                          0.2%
u_port<N>.u_cg_header_stored                   header_stored, frag_words                      6 x 23   First read of a fragment, header returns     0.2%
u_port<N>.u_cg_header_next                     header_next                                    6 x 16   First read, header into second place         0.3%
u_port<N>.u_cg_header_after                    header_after                                   6 x 16   Header into third place                      0.1%
u_port<N>.u_cg_header_taken                    header_taken                                   6 x 16   Head changes while no fragment is read       0.2%
u_port<N>.u_cg_read                            read_pointer, read_remaining                   6 x 15   rd_en                                        6.3%
u_port<N>.u_cg_release_gray                    release_gray                                   6 x 9    Gray copy differs                            6.3%
u_ack_rx.g_entry[i].u_cg_entry, i 0 to 7       ack FIFO entry i                               8 x 13   Good ack word written to entry i (clk_fe)    0.7%
u_ack_rx.u_cg_word_high                        word_high                                      12       ack_frame sampled high (clk_fe)              21.5%
u_ack_rx.u_cg_write                            write_pointer, write_gray                      8        Good word written (clk_fe)                   5.4%
u_ack_rx.u_cg_errors                           ack_errors_total                               16       Word dropped (clk_fe)                        0
u_ack_rx.u_cg_snapshot                         ack_errors_count                               16       SNAPSHOT write (clk_fe)                      0
u_ack_rx.u_cg_read                             read_pointer, read_gray                        8        Word read                                    1.5%
u_ack_rx.u_cg_ack_out                          ack_seq, ack_nack                              13       Word read                                    1.5%
u_config_core.u_cg_config                      config_out                                     32       Start-up or settings write                   0
u_config_fe.u_cg_config                        config_out                                     22       Start-up or settings write (clk_fe)          0
=============================================  =============================================  =======  ===========================================  ===========

The gates are open in the shares given above. Shares on clk_fe count that
clock's cycles, the others clk_core's. Every port receiver carries the
same 17 gates. The 164 gates hold 2,769 registers, about 70% of the
chip's registers. Registers that were written in every cycle with a value
that rarely changes (header_taken and the Gray copies) take an enable that
compares the register with its next value, so the gate opens on a change
only.

In silicon an asynchronous reset acts on its level, with the gate closed
or open. In a two-state simulation it acts on a falling edge of the reset
pin, and a reset that is low from the start with no edge reaches a gated
register only at its first gated clock edge. The testbench's power-on
lowers rst_n in test mode, where rst_n drives every reset pin directly, so
every reset pin sees a falling edge from any start state. The slot state
of the retransmission controller, which the window logic reads as soon as
a core reset ends, has its gates held open while the unit's reset is
asserted, and the settings copies are opened by their start-up load.


6.3 Data-path slew
------------------

Every data pin is held to 1.0 ns of slew at every corner in the flow. The
limit is set on the design in the flow's constraints
(``set_max_transition 1.0 [current_design]``), because repair_design
reads the design's limit and passes over a clock's ``-data_path`` limit
(111 against 29 slew violations found on the same routed database). The
mode files that sign-off reads hold no data-path limit, since sign-off
would then hold the 25 output pads' outside pins to it. Into the board's
10 pF they reach 3.75 ns at the slow corner (2.81 ns at the ports), and
sign-off holds them to the pads' own tables instead.

The value follows from the kit's slow-corner Liberty (1.08 V, 125 C, slew
measured from 20 to 80%). Its delay tables are indexed at 0.0186, 0.0966,
0.174, 0.3294, 0.6408, 1.263 and 2.5074 ns, and every input pin's
max_transition is the last point, 2.5074 ns. The flop constraint tables
have only 0.0186, 0.516, 1.263 and 2.507 ns. The cost of one slow stage is
given below at the slew of its net, for a 1x NAND2 driving the net (input
slew 0.33 ns) and a 1x NAND2 receiving it into 23.4 fF, against a stage at
0.33 ns.

==========  ===========  ============  ==============  ==============  ==========
Slew (ns)   Driver load  Driver delay  Receiver delay  sdfrbpq_1 D     Extra per
            (pF)         (ns)          (ns)            setup (ns)      stage (ns)
==========  ===========  ============  ==============  ==============  ==========
0.33        0.030        0.405         0.355           0.370           0
0.64        0.068        0.669         0.466           0.455           0.38
1.0         0.109        0.949         0.560           0.513           0.75
1.263       0.138        1.148         0.628           0.556           1.02
1.5         0.165        1.328         0.670           0.581           1.24
2.5         0.277        2.090         0.847           0.685           2.18
==========  ===========  ============  ==============  ==============  ==========

The driver's delay grows by about 0.8 ns and the receiver's by about
0.3 ns for each nanosecond of slew, so a stage costs about 1.1 ns for each
nanosecond over 0.33 ns. At 1.0 ns that is 0.75 ns, or 10% of the
7.142 ns clk_core period, and at the Liberty's 2.5 ns it is 2.2 ns, or 30%
of the period. A 1x buffer reaches 1.0 ns at 0.158 pF. The worst path of run dev21 had two 1x buffers on
0.21 to 0.23 pF of routed wire at 1.34 and 1.42 ns, which took 1.2 and
1.1 ns. The clock paths keep their own 0.6 ns (section 6), which also
bounds the skew. Data paths need no skew bound, and a limit between the
table points 0.64 and 1.263 ns keeps every repaired net inside the
well-sampled part of the tables.

The limit was also tried on run rel20's routed database before the ECO
(base variant, func, slow corner, sign-off's parasitics): repair_design
with 20% margins ran in one session per limit, and its new nets were
timed by the fitted placement estimate, not routed. The results are
given below.

==============  ==========  =======  =======  =================  =================  =================
Limit (ns)      Slew pins   Buffers  Resized  link_data[7] (ns)  link_data[6] (ns)  link_data[1] (ns)
==============  ==========  =======  =======  =================  =================  =================
none (2.5074)   55          42       2        -0.884             -0.530             -0.438
2.0             63          49       7        +0.182             +0.191             +0.308
1.5             91          69       22       +0.639             +0.648             +0.765
1.2             145         105      56       +0.732             +0.741             +0.766
1.0             212         170      105      +1.331             +0.963             +1.084
0.8             359         312      213      +1.423             +1.404             +1.471
==============  ==========  =======  =======  =================  =================  =================

Before the repair these endpoints read -1.033, -0.679 and -0.587 ns. With
any limit of 2.0 ns or less the worst slack after the repair is
+0.028 ns, on the retransmission controller's counters, which the limit
does not move. A limit of 1.0 ns takes the
link_data paths past +0.9 ns for 170 buffers, and 0.8 ns gains 0.1 to
0.4 ns more for 312.

Every repair_design of the flow works to 80% of the limits (SLEW_MARGIN
and CAP_MARGIN of 20, as the ECO's second repair), since nets are
repaired on an estimate and the router makes them longer. On run rel20's
routed database the routed length of the signal nets against their
placement estimate is given below.

==================  ======  ===============
Estimate (um)       Nets    Routed/estimate
==================  ======  ===============
0 to 50             19,005  1.02
50 to 100           5,239   1.03
100 to 200          1,896   1.02
200 to 400          790     1.07
400 to 800          325     1.21
800 and more        85      1.07
==================  ======  ===============

The pads' nets take no cell from the repairs. Pads and ports are not
buffered, and on the routed database and on the placed database of the
resize step no repair put a cell on a net between a pad and its bond pad.
The ECO stage counts electrical violations without the pads' outside
pins, the bond pads and the ports.

During timing-driven global placement the limit is relaxed to 100 ns.
With it, the placer's rebuffering in OpenROAD 26Q2 stopped on an
assertion (``RequiredCmp::requiredsSave``) in its second timing-driven
pass, with the kit's and with the fitted wire values, at 2 and at 4
threads. Relaxed, the placement reached the same worst slack as without
the limit (-1.074 ns in the placer's own timing), and the resize step that
follows reads the limit again (209 slew violations repaired with 255
buffers, against 4 and 72 on run rel20).

6.4 Wire estimates
------------------

The flow estimates its wires with the values given below in place of the
platform's, from placement until the routed database is extracted. The
values are held at nominal capacitance, and each corner's capacitance is
scaled by its factor in sign-off's extraction (slow 1.12, typical 1,
fast 0.88), while resistance is the same at every corner. The global-route
estimate reads the per-layer values, and the placement estimate reads one
value for signal and one for clock nets, per um of Steiner length.

=========  =================  =================  =================  =================
Wire       R, fitted          C, fitted at       R, platform        C, platform
           (ohm/um)           nominal (fF/um)    (ohm/um)           (fF/um)
=========  =================  =================  =================  =================
Metal1     0.688              0.1296             8.546              0.0000
Metal2     0.472              0.1296             2.535              0.1691
Metal3     0.450              0.1337             1.543              0.1828
Metal4     0.449              0.1314             0.631              0.1665
Metal5     0.488              0.1246             0.684              0.0857
Via1-4     15.8 ohm per cut                      2.0 ohm per cut
Signal     1.730              0.1536             2.073              0.1731
Clock      1.670              0.1429             2.486              0.1448
=========  =================  =================  =================  =================

The values were fitted to sign-off's extraction of run rel20's routed
database (base variant, slow corner, the OpenRCX rules with 20 ohm per
via cut and capacitance times 1.12) by ``flow/layer_rc_fit.py``, from the
estimated lengths that ``flow/layer_rc_fit.tcl`` writes. The fit takes
the signal nets of 100 um and more, whose delay the wire sets.

* On the router's own wires, least squares give 0.433 to 0.442 ohm/um on
  Metal2 to Metal5 and 20.1 ohm per cut, the extraction rules' 0.44 ohm/um
  and the kit's 20 ohm, and 0.141 to 0.157 fF/um at the slow corner. The
  kit's sheet resistance (0.103 ohm per square, 0.515 ohm/um on a 0.2 um
  wire) is not what sign-off extracts.
* The global-route estimate counts 1.59 times the routed Metal2, being pin
  access that the router does not lay, and 1.34 times the via cuts, while
  Metal3 to Metal5 agree within 3%. The per-layer values are therefore
  fitted against the global route's own lengths on each layer, with the
  cuts as one more term. Metal1 carries no signal wire and takes the
  rules' resistance and Metal2's capacitance.
* The placement estimate takes the ratio of the extracted totals to the
  Steiner lengths, for signal and for clock nets apart.

The estimates against the extraction, net by net over the same nets, are
given below (estimate divided by extraction).

===============================  ========================  ========================
Estimate                         Platform values           Fitted values
                                 (sum, median, 10 to 90%)  (sum, median, 10 to 90%)
===============================  ========================  ========================
Global route, C, 4,256 nets      1.136, 1.174, 0.92-1.52   0.997, 1.015, 0.82-1.31
Global route, R                  1.018, 0.825, 0.60-1.77   1.003, 1.021, 0.89-1.14
Placement, signal C, 3,096 nets  1.006, 1.021, 0.82-1.39   1.000, 1.015, 0.81-1.38
Placement, signal R              1.198, 1.036, 0.53-2.17   1.000, 0.865, 0.44-1.81
Placement, clock C, 423 nets     0.905, 0.924, 0.73-1.25   1.000, 1.021, 0.81-1.38
Placement, clock R               1.489, 1.302, 0.72-2.93   1.000, 0.874, 0.49-1.97
===============================  ========================  ========================

At the slow corner the platform's signal capacitance already matches the
extraction in total. The platform uses it at the fast corner too, where
sign-off's extraction has 21% less, and the fitted values follow
sign-off there. The global-route estimate loses its 14% of excess
capacitance, and its resistance comes to between 0.89 and 1.14 times the
extraction for four nets in five.

The setup slack of the 20 worst endpoints of run rel20's routed database
is given below at each stage's estimate, with the platform's values
(stock) and the fitted ones, against the routed wires at sign-off's
parasitics (func, slow corner, one corner in the session). The placed
database has no clock tree, so its clocks are ideal. The table was made
by ``flow/timer_table.py`` with ``flow/timer_correlation.tcl``.

=================================================  ======  ==============  ===============  ==============  ===============
Endpoint                                           Routed  3_place, stock  3_place, fitted  5_1_grt, stock  5_1_grt, fitted
=================================================  ======  ==============  ===============  ==============  ===============
u_core.u_link_tx.link_data[7]$_DFF_PN0_/D          -1.033  +1.413          +1.441           +0.043          +0.989
u_core.u_link_tx.link_data[6]$_DFF_PN0_/D          -0.679  +1.514          +1.541           -0.434          +0.484
u_core.u_link_tx.link_data[1]$_DFF_PN0_/D          -0.587  +1.145          +1.185           -0.172          +0.801
u_core.u_link_tx.link_data[2]$_DFF_PN0_/D          -0.360  +1.254          +1.292           +0.459          +0.984
u_core.u_link_tx.link_data[4]$_DFF_PN0_/D          -0.281  +1.330          +1.359           +0.598          +0.979
u_core.u_link_tx.link_data[5]$_DFF_PN0_/D          -0.059  +1.695          +1.724           +0.540          +1.322
u_core.u_link_tx.link_data[11]$_DFF_PN0_/D         -0.056  +1.075          +1.100           +1.107          +1.258
u_core.u_link_tx.link_data[8]$_DFF_PN0_/D          -0.029  +1.467          +1.486           +0.746          +1.376
u_core.u_link_tx.link_data[0]$_DFF_PN0_/D          +0.013  +1.214          +1.256           +0.473          +1.030
u_core.u_retx.blocks_resent_total[14]$_DFF_PN0_/D  +0.028  -0.083          -0.069           -0.538          -0.070
u_core.u_link_tx.link_data[3]$_DFF_PN0_/D          +0.047  +1.413          +1.447           +0.294          +1.111
u_core.u_retx.blocks_resent_total[15]$_DFF_PN0_/D  +0.065  -0.058          -0.044           -0.484          -0.030
u_core.u_retx.base_seq[11]$_DFFE_PN0P_/D           +0.083  -0.150          -0.141           -0.497          -0.151
u_core.u_link_tx.link_data[13]$_DFF_PN0_/D         +0.091  +1.381          +1.408           +1.497          +1.917
u_core.u_retx.base_seq[8]$_DFFE_PN0P_/D            +0.116  -0.121          -0.112           -0.434          -0.101
u_core.u_retx.blocks_resent_total[13]$_DFF_PN0_/D  +0.118  -0.011          +0.004           -0.421          +0.031
u_core.u_retx.base_seq[10]$_DFFE_PN0P_/D           +0.126  -0.145          -0.136           -0.455          -0.115
u_core.u_retx.base_seq[7]$_DFFE_PN0P_/D            +0.131  -0.104          -0.095           -0.447          -0.110
u_core.u_retx.base_seq[9]$_DFFE_PN0P_/D            +0.136  -0.124          -0.115           -0.428          -0.093
u_core.u_retx.base_seq[6]$_DFFE_PN0P_/D            +0.145  -0.101          -0.092           -0.458          -0.118
-------------------------------------------------  ------  --------------  ---------------  --------------  ---------------
Mean error                                                 +0.799          +0.821           +0.149          +0.674
Largest error                                              +2.446          +2.474           +1.406          +2.022
=================================================  ======  ==============  ===============  ==============  ===============

The same endpoints on the routed database itself, with its placement and
global route estimated in place of the extraction, are given below. Here
the netlist is the routed one, so the differences are the estimates'
alone.

=================================================  ======  ================  =================  ===================  ====================
Endpoint                                           Routed  placement, stock  placement, fitted  global route, stock  global route, fitted
=================================================  ======  ================  =================  ===================  ====================
u_core.u_link_tx.link_data[7]$_DFF_PN0_/D          -1.033  +2.909            +2.943             +0.463               +0.962
u_core.u_link_tx.link_data[6]$_DFF_PN0_/D          -0.679  +2.476            +2.508             +0.050               +0.503
u_core.u_link_tx.link_data[1]$_DFF_PN0_/D          -0.587  +2.722            +2.735             +0.019               +0.719
u_core.u_link_tx.link_data[2]$_DFF_PN0_/D          -0.360  +2.720            +2.733             +0.135               +0.780
u_core.u_link_tx.link_data[4]$_DFF_PN0_/D          -0.281  +2.379            +2.385             +0.620               +0.963
u_core.u_link_tx.link_data[5]$_DFF_PN0_/D          -0.059  +2.620            +2.612             +0.720               +1.272
u_core.u_link_tx.link_data[11]$_DFF_PN0_/D         -0.056  +2.187            +2.189             +0.659               +0.980
u_core.u_link_tx.link_data[8]$_DFF_PN0_/D          -0.029  +2.659            +2.650             +0.764               +1.350
u_core.u_link_tx.link_data[0]$_DFF_PN0_/D          +0.013  +2.902            +2.916             +0.165               +0.916
u_core.u_retx.blocks_resent_total[14]$_DFF_PN0_/D  +0.028  +0.198            +0.212             -0.538               -0.070
u_core.u_link_tx.link_data[3]$_DFF_PN0_/D          +0.047  +2.527            +2.537             +0.685               +1.043
u_core.u_retx.blocks_resent_total[15]$_DFF_PN0_/D  +0.065  +0.231            +0.245             -0.484               -0.030
u_core.u_retx.base_seq[11]$_DFFE_PN0P_/D           +0.083  +0.169            +0.176             -0.497               -0.151
u_core.u_link_tx.link_data[13]$_DFF_PN0_/D         +0.091  +2.181            +2.183             +0.549               +1.124
u_core.u_retx.base_seq[8]$_DFFE_PN0P_/D            +0.116  +0.194            +0.201             -0.434               -0.101
u_core.u_retx.blocks_resent_total[13]$_DFF_PN0_/D  +0.118  +0.277            +0.291             -0.421               +0.031
u_core.u_retx.base_seq[10]$_DFFE_PN0P_/D           +0.126  +0.203            +0.210             -0.455               -0.115
u_core.u_retx.base_seq[7]$_DFFE_PN0P_/D            +0.131  +0.205            +0.213             -0.447               -0.110
u_core.u_retx.base_seq[9]$_DFFE_PN0P_/D            +0.136  +0.211            +0.217             -0.428               -0.093
u_core.u_retx.base_seq[6]$_DFFE_PN0P_/D            +0.145  +0.215            +0.221             -0.458               -0.118
-------------------------------------------------  ------  ----------------  -----------------  -------------------  --------------------
Mean error                                                 +1.608            +1.618             +0.133               +0.592
Largest error                                              +3.942            +3.976             +1.496               +1.995
=================================================  ======  ================  =================  ===================  ====================

The fitted values bring the retransmission controller's nine endpoints
at global route from 0.57 ns pessimistic to 0.19 ns on average, and leave
the placement estimate within 0.04 ns of the platform's. The eleven
link_data endpoints read 0.7 to 2.8 ns optimistic on average, depending on
the estimate, with either set of values, because their
nets are routed about twice their estimated length through crowded
wiring, which no per-layer value describes. The net of fanout11126, for
example, is estimated at 606 um and 0.105 pF of wire from placement and
routed over 1,236 um with 0.280 pF at the slow corner (0.23 fF/um against
0.16 on average). The platform's high resistance on long global routes
had hidden part of that error (+0.71 ns against +1.23 ns fitted on the
routed database). These paths are closed by the data-path slew limit
(section 6.3), which makes the repairs on the routed wires size or buffer
such nets, and not by the estimate.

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

The load is sign-off's power of development run dev25 (release 2.1's
sources as of commit af1cdce) at the typical corner, averaged
over the full-load window of the workload run, 66.7 to 86.7 us (section
11.4). The core draws 18.12 mW in that window, against 39.94 mW in
release 2.0's run rel20, and the pad cells take 43.35 mW as before. The
window holds the link's full rate of one block in 64 core cycles, so the
core's figure is the full load and is used without a factor. The factor
of 1.25 belongs to the static IR limit alone.

One core cycle at full load draws Q = 18.12 mW x 7.142 ns / 1.2 V =
108 pC from VDD (release 2.0: 238 pC).

In shift every functional gate is held open and the group gates take
turns, so random-data shift now draws more than half of the full load.
The project's shift IR check reads 10.13 mW in the core at the typical
corner over its window (section 11.4), on the same database. One shift
cycle of 80 ns draws 10.13 mW x 80 ns / 1.2 V = 675 pC, spread over the
four group edges. The heaviest group holds 29.6% of the scan flops, so its
edge draws about 0.296 x 675 pC = 200 pC, if the charge follows the flops.
Full load is the heavier of the two for static IR (18.12 against
10.13 mW), and one shift edge is the heavier event for the decap.

======================================  ==========  ==========
Load                                    Function    Shift
======================================  ==========  ==========
Core power, typical corner              18.12 mW    10.13 mW
Charge per event                        108 pC      200 pC
Event                                   core cycle  group edge
======================================  ==========  ==========

11.2 Decoupling
---------------

Decap is placed before detailed routing, so that the router sees its
Metal1 shapes, and is never added after routing. It is sized for the
charge of the heavier event of section 11.1 with no help from the pads or
the grid within that event. The intrinsic capacitance of the idle logic,
the memories and the wells is left out.

The two decap cells of the kit have the capacitances below, from an AC
simulation of the kit's SPICE netlists with its typical MOS models at
1.2 V (transistors only).

==============  ===========  ===========  ===========
Cell            Size (um)    Capacitance  Per area
==============  ===========  ===========  ===========
sg13g2_decap_8  3.36 x 3.78  35.5 fF      2.79 fF/um2
sg13g2_decap_4  1.92 x 3.78  17.9 fF      2.47 fF/um2
==============  ===========  ===========  ===========

The capacitance needed for a given droop is C = Q / dV. The free sites of
the placed core hold less than the 3.33 nF that a droop of 5% (60 mV)
would need for a shift edge, as the following table shows for the base
run's global-routed database.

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
them beside the registers. The flow asks insert_decap for 4.47 nF
(PRE_DETAIL_ROUTE_TCL = decap.tcl, LORCA_DECAP_TARGET_PF = 4470,
LORCA_DECAP_KEEPOUT = 5.0), more than the sites hold, and then takes out
the decap near registers. Run dev25's final database holds 2.433 nF
(67,866 decap_8 and 1,331 decap_4 cells).

The final database must hold at least 1.67 nF of decap, the capacitance
that keeps the droop of one shift edge (200 pC) within 10% (120 mV), the
margin between the nominal 1.2 V and the slow corner's 1.08 V. Release
2.0's floor was 2.24 nF, from release 1.1's estimated full load of 268 pC
a cycle. The decap check (check-decap) counts the decap cells by type
with the figures above. Decap cells are LOCKED, so remove_fillers and
every later legalization leave them in place. Later steps remove filler
by name (FILLER_*) and keep decap (DECAP_*).

11.3 Dynamic droop (estimate)
-----------------------------

This is a first-order estimate, not an analysis. With 2.433 nF of decap,
one full-load core cycle (108 pC) drawn from the decap alone gives
108 pC / 2.433 nF = 44 mV (3.7%), and one shift edge (200 pC) gives
82 mV (6.8%). The clock network draws 54.6% of the core power at full
load (9.89 of 18.12 mW, section 11.7), nearly all of it within the first
nanosecond after the edge, and that share alone gives 24 mV (2.0%). The
static drop of section 11.6 comes on top. The intrinsic capacitance that
was left out makes every figure pessimistic.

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
(0.106 mA on 0.44 um). Run dev25's full-load currents reach 0.629 of
the halved limit, on a Metal1 rail of 0.26 um (0.113 mA). The check (check-current-density) reads sign-off's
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

On run dev25 sign-off's static drop at the full load is 2.03 mV on VDD and
2.10 mV on VSS, 2.6 mV at 1.25 times against 24 mV. The project's shift
check gives 1.08 mV on VDD and 0.92 mV on VSS at 1.25 times its 10.13 mW.

11.7 Core power by unit and kind
--------------------------------

The core's 39.94 mW are split below by kind of cell and by unit, from
sign-off's power per instance of run rel20 (commit 79cd94b) over the
full-load window. The final netlist of the ECO variant gives the
connectivity, and the typical Liberty views give the pin data. The tables
are written by ``scripts/power_breakdown.py``, which ``make
power-breakdown`` runs. Every core instance is counted once, so the rows
add up to the core total with a residual below 1 nW, and their rounded
entries add up to 39.938 mW by kind and 39.939 mW by unit.

The kinds are defined as follows:

* Clock network. The buffers, delay cells and inverters that drive clock
  nets or hang on them as load cells, the 29 group clock gates and the
  three root multiplexers. The switching power of a net is counted at its driver, so
  this row holds the charging of the register and SRAM clock pins.
* Registers. The 3,926 flops and lockup latches. Their internal power
  holds the clock pin, the data pins and the output transition, and the
  switching of their output nets is given apart.
* Register data and enable logic. The cell that drives a register's D pin,
  directly or through repair buffers. Of these 3,351 cells, 576 take their
  own register's output, which is the hold path of an enable.
* Repair buffers and delay cells. Every buffer and delay cell off the
  clock nets, from the flow's repairs, the hold repair and the ECO stage.
* SRAM ports. The internal power of each macro's A pins (write port) and
  B pins (read port), from the macro views' tables at each pin's activity.
  The two ports add up to sign-off's internal power of each macro.
* Physical cells. Decap, fill, antenna diodes, tie cells and the spare
  cells. The design has no tap cells.

The power by kind is given in the following table.

==============================  =======  ===========  ============  ==========  ========  =======
Kind                            Cells    Internal mW  Switching mW  Leakage mW  Total mW  Share %
==============================  =======  ===========  ============  ==========  ========  =======
Clock network                   1,391    14.913       7.139         0.001       22.053    55.2
Registers, internal             3,926    15.775       0.000         0.003       15.778    39.5
Registers, output nets          3,926    0.000        0.193         0.000       0.193     0.5
Register data and enable logic  3,351    0.032        0.045         0.001       0.078     0.2
Other logic                     13,145   0.143        0.311         0.001       0.455     1.1
Repair buffers and delay cells  4,081    0.206        0.455         0.001       0.662     1.7
SRAM write ports                10       0.514        0.000         0.000       0.514     1.3
SRAM read ports                 10       0.138        0.000         0.000       0.138     0.3
SRAM output nets and leakage    10       0.000        0.015         0.001       0.016     0.0
Physical cells                  110,866  0.000        0.000         0.051       0.051     0.1
Core                            136,770  31.721       8.158         0.059       39.938    100.0
==============================  =======  ===========  ============  ==========  ========  =======

The clock network and the registers take 38.02 mW, 95.2% of the core.
Every group gate's enable is high throughout the window, so no clock is
gated at full load. A register draws 5.48 uW on clk_core and 1.77 uW on
clk_fe on average, nearly all of it at the clock pin. The table below
splits these two kinds by destination. A clock net's capacitance follows
from its switching power and activity, the register, SRAM and buffer pins
on it take their Liberty capacitance, and the wire takes the rest. The
registers' clock pin power is computed from the clock pin's internal power
tables at the pin's activity and the duty of each table's condition, at a
clock pin slew of 0.15 ns, where the tables change by about 4% at most
between 0.10 and 0.33 ns.

==================================  ======  =====================================
Part                                mW      Source
==================================  ======  =====================================
Clock cells, internal and leakage   14.914  sign-off
Clock wires                         2.730   sign-off less Liberty pin capacitance
Clock cell inputs on the tree       2.709   Liberty pin capacitance
Register clock pins, net switching  1.688   Liberty pin capacitance
SRAM clock pins, net switching      0.012   Liberty pin capacitance
Register clock pins, internal       14.756  Liberty clock pin tables
Register data, output and leakage   1.022   sign-off less the row above
Register output nets                0.193   sign-off
Clock network and registers         38.024
==================================  ======  =====================================

The split adds the clock pin's table without a condition at full weight to
the conditional ones. So computed, it stays below sign-off's internal
power on each of the 3,926 registers and leaves 1.02 mW for the data pins
and output transitions, which per-instance totals cannot split further.
Taken as the default of the states that no condition covers, that table
would give 8.51 mW of register clock pin power in place of 14.76 mW, so
sign-off's load may be high by up to 6.25 mW, depending on how the library
means the table.

The units are those of section 2, with the two configuration copies
counted under Configuration and copies. Cells are attributed by the
following rules:

* A register or SRAM belongs to the unit in its instance name, or in the
  name of its output net where the flow renamed the instance (107 flops).
  The 72 registers of the configuration copies are clocked below the
  retransmission controller's and the ack receiver's gates but count under
  Configuration and copies.
* A clock cell belongs to the unit whose group gate it hangs below. The
  root multiplexers, the trunks and taps above the gates and the clk_fe
  branches to the port gates count under Clock, reset and test.
* A logic or repair cell belongs to the unit named by its output net (175
  cells), else to the one unit whose registers, SRAM pins or gate enables
  its output reaches through logic (19,470 cells), else to the one unit
  whose registers and SRAMs feed it (657 cells).
* The other 275 cells, 0.030 mW or 0.07% of the core, reach several units
  and are fed by several, so they stay unattributed. 219 of them are the
  scan_en buffer tree.

The power by unit is given in the following table.

=========================  =====  ================  ============  ==================  ==============  =================  ========  ========  =======
Unit                       Flops  Clock network mW  Registers mW  Data and enable mW  Other logic mW  Repair buffers mW  SRAMs mW  Total mW  Share %
=========================  =====  ================  ============  ==================  ==============  =================  ========  ========  =======
Port receiver 0            357    1.665             1.239         0.005               0.029           0.026              0.049     3.013     7.5
Port receiver 1            357    1.491             1.256         0.005               0.028           0.013              0.050     2.844     7.1
Port receiver 2            357    1.557             1.252         0.006               0.030           0.015              0.066     2.927     7.3
Port receiver 3            357    1.603             1.250         0.006               0.032           0.018              0.065     2.973     7.4
Port receiver 4            357    1.860             1.249         0.006               0.031           0.019              0.065     3.229     8.1
Port receiver 5            357    1.750             1.247         0.006               0.027           0.021              0.055     3.106     7.8
Block framer               630    4.052             3.205         0.016               0.184           0.122              0.000     7.578     19.0
Replay buffer              132    1.666             0.672         0.000               0.002           0.207              0.318     2.865     7.2
Retransmission controller  582    3.908             3.400         0.002               0.014           0.008              0.000     7.332     18.4
Ack receiver               204    0.734             0.461         0.001               0.005           0.007              0.000     1.208     3.0
Link transmitter           39     0.305             0.255         0.023               0.067           0.178              0.000     0.828     2.1
Configuration and copies   164    0.000             0.307         0.000               0.000           0.000              0.000     0.308     0.8
Clock, reset and test      33     1.461             0.178         0.002               0.000           0.005              0.000     1.647     4.1
Shared by several units           0.000             0.000         0.000               0.006           0.023              0.000     0.030     0.1
Physical cells                    0.000             0.000         0.000               0.000           0.000              0.000     0.051     0.1
Core                       3,926  22.053            15.971        0.078               0.455           0.662              0.668     39.938    100.0
=========================  =====  ================  ============  ==================  ==============  =================  ========  ========  =======

The ten SRAMs draw 0.668 mW, split by port in the following table. The
port SRAMs are written on clk_fe and read on clk_core, and the replay SRAMs
use clk_core for both.

================  ===============  =============  ============  ==============  ==========  ========
SRAM              Unit             Write port uW  Read port uW  Output nets uW  Leakage uW  Total uW
================  ===============  =============  ============  ==============  ==========  ========
u_port0.u_sram    Port receiver 0  41.1           7.1           0.6             0.1         48.9
u_port1.u_sram    Port receiver 1  37.3           12.0          1.0             0.1         50.5
u_port2.u_sram    Port receiver 2  51.6           13.3          1.4             0.1         66.4
u_port3.u_sram    Port receiver 3  49.6           13.9          1.6             0.1         65.1
u_port4.u_sram    Port receiver 4  50.3           12.7          1.5             0.1         64.5
u_port5.u_sram    Port receiver 5  48.4           6.1           0.9             0.1         55.4
u_replay.u_sram0  Replay buffer    57.2           15.6          1.8             0.2         74.8
u_replay.u_sram1  Replay buffer    57.2           17.0          1.8             0.2         76.1
u_replay.u_sram2  Replay buffer    60.5           18.4          2.1             0.2         81.2
u_replay.u_sram3  Replay buffer    60.5           22.2          2.5             0.2         85.4
================  ===============  =============  ============  ==============  ==========  ========

11.8 Register banks
-------------------

A register bank is a named register or register array of at least eight
flops. The 201 banks of run rel20 hold 3,412 of the 3,926 registers. A
bank counts as written in a cycle when its value after the clock edge
differs from its value before, so a write of an unchanged value is missed.
The staging array and the ack buffer each have one named write condition
(staging_write and buffer_write), and it was true in as many cycles as
their value changed, 1,064 and 43.

The write counts come from the workload run (``+test=workload +seed=1``)
of release 2.0's sources at commit 79cd94b, with the testbench and the
model unchanged and a counter bound to each bank
(``scripts/bank_activity.sv``). ``scripts/bank_activity.py`` builds and
runs the bench and writes the table, and ``make power-breakdown`` runs it
after the power tables.

The following table gives each bank's flops, clock and power over the
full-load window (sign-off, rel20), and the share of its own clock's
cycles in which it was written. The window holds 2,800 cycles of clk_core,
800 of clk_fe, 1,400 of clk_link and none of clk_spi. The six port
receivers share one row per bank, with the flops of one port, the power of
all six and the mean of their six shares, the range in parentheses.

=========================  ==============================  ======  ========  ========  ===================
Unit                       Bank                            Flops   Clock     Power mW  Written %
=========================  ==============================  ======  ========  ========  ===================
Port receivers             header_after                    6 x 16  clk_core  0.546     0.1 (0.0 to 0.2)
Port receivers             header_next                     6 x 16  clk_core  0.518     0.2 (0.2 to 0.4)
Port receivers             header_taken                    6 x 16  clk_core  0.514     0.2
Port receivers             header_stored                   6 x 16  clk_core  0.513     0.2
Port receivers             u_sram.rd_data                  6 x 16  clk_core  0.491     6.3 (4.5 to 7.4)
Port receivers             g_publish_sync.u_sync.meta      6 x 9   clk_core  0.451     6.2 (5.1 to 7.3)
Port receivers             ahead_distance_last             6 x 9   clk_core  0.296     6.3 (5.2 to 7.4)
Port receivers             g_publish_sync.u_sync.data_out  6 x 9   clk_core  0.269     6.2 (5.1 to 7.3)
Port receivers             release_gray                    6 x 9   clk_core  0.269     6.3 (4.5 to 7.4)
Port receivers             read_pointer                    6 x 9   clk_core  0.269     6.3 (4.5 to 7.4)
Port receivers             published                       6 x 9   clk_core  0.264     6.2 (5.1 to 7.3)
Port receivers             ahead_pointer                   6 x 9   clk_core  0.260     0.2 (0.1 to 0.2)
Port receivers             assembly                        6 x 12  clk_fe    0.187     94.2 (83.5 to 99.5)
Port receivers             word                            6 x 16  clk_fe    0.173     23.6 (20.9 to 24.9)
Port receivers             discarded_total                 6 x 16  clk_fe    0.166     0.0
Port receivers             discarded_count                 6 x 16  clk_fe    0.166     0.0
Port receivers             accepted_count                  6 x 16  clk_fe    0.166     0.0
Port receivers             crc                             6 x 16  clk_fe    0.163     23.5 (20.9 to 24.9)
Port receivers             accepted_total                  6 x 16  clk_fe    0.157     0.6 (0.5 to 0.9)
Port receivers             g_release_sync.u_sync.meta      6 x 9   clk_fe    0.128     7.5 (5.6 to 8.6)
Port receivers             publish_pointer                 6 x 9   clk_fe    0.082     21.6 (17.9 to 25.5)
Port receivers             write_pointer                   6 x 9   clk_fe    0.081     22.9 (20.2 to 24.4)
Port receivers             publish_gray                    6 x 9   clk_fe    0.080     21.6 (17.9 to 25.6)
Port receivers             g_release_sync.u_sync.data_out  6 x 9   clk_fe    0.078     7.5 (5.6 to 8.8)
Port receivers             release_pointer_fe              6 x 9   clk_fe    0.078     7.5 (5.6 to 8.9)
Port receivers             commit_pointer                  6 x 9   clk_fe    0.075     0.6 (0.5 to 0.9)
Block framer               staging                         448     clk_core  2.107     38.0
Block framer               wr_data                         32      clk_core  0.206     21.7
Block framer               crc                             32      clk_core  0.185     21.7
Block framer               halfword                        16      clk_core  0.113     39.4
Block framer               idle_count                      16      clk_core  0.097     0.0
Replay buffer              u_sram0.rd_data                 32      clk_core  0.164     5.7
Replay buffer              u_sram1.rd_data                 32      clk_core  0.163     6.0
Replay buffer              u_sram2.rd_data                 32      clk_core  0.163     6.3
Replay buffer              u_sram3.rd_data                 32      clk_core  0.162     7.0
Retransmission controller  age                             128     clk_core  0.758     0.1
Retransmission controller  resend                          64      clk_core  0.387     0.4
Retransmission controller  acked                           64      clk_core  0.334     2.7
Retransmission controller  sent_by_age                     28      clk_core  0.163     3.1
Retransmission controller  tick_count                      16      clk_core  0.102     100.0
Retransmission controller  nacks_count                     16      clk_core  0.097     0.0
Retransmission controller  acks_ignored_count              16      clk_core  0.097     0.0
Retransmission controller  blocks_new_count                16      clk_core  0.097     0.0
Retransmission controller  acks_ignored_total              16      clk_core  0.097     0.0
Retransmission controller  acks_count                      16      clk_core  0.097     0.0
Retransmission controller  timeouts_count                  16      clk_core  0.097     0.0
Retransmission controller  blocks_resent_count             16      clk_core  0.097     0.0
Retransmission controller  timeouts_total                  16      clk_core  0.097     0.0
Retransmission controller  blocks_resent_total             16      clk_core  0.093     0.2
Retransmission controller  nacks_total                     16      clk_core  0.093     0.2
Retransmission controller  acks_total                      16      clk_core  0.089     1.4
Retransmission controller  blocks_new_total                16      clk_core  0.089     1.4
Retransmission controller  quiet_count                     14      clk_core  0.085     0.0
Retransmission controller  window_base                     12      clk_core  0.073     0.0
Retransmission controller  window_next                     12      clk_core  0.073     0.0
Retransmission controller  base_seq                        12      clk_core  0.068     0.2
Retransmission controller  copy_seq                        12      clk_core  0.064     1.4
Ack receiver               entry                           104     clk_fe    0.165     5.4
Ack receiver               ack_seq                         12      clk_core  0.065     1.5
Ack receiver               ack_errors_total                16      clk_fe    0.028     0.0
Ack receiver               ack_errors_count                16      clk_fe    0.028     0.0
Ack receiver               word_high                       12      clk_fe    0.020     21.5
Link transmitter           link_data                       16      clk_link  0.080     100.0
Configuration and copies   config_core.config_out          32      clk_core  0.195     0.0
Configuration and copies   config_fe.config_out            22      clk_fe    0.038     0.0
Configuration and copies   spi_regs.shift_data             16      clk_spi   0.000     no clock
Configuration and copies   spi_regs.close_idle             16      clk_spi   0.000     no clock
Configuration and copies   spi_regs.timeout_tick           16      clk_spi   0.000     no clock
Configuration and copies   spi_regs.command                8       clk_spi   0.000     no clock
Configuration and copies   spi_regs.xoff_off               8       clk_spi   0.000     no clock
Configuration and copies   spi_regs.xoff_on                8       clk_spi   0.000     no clock
=========================  ==============================  ======  ========  ========  ===================

A bank's power follows its flop count and clock, not its write share. The
staging array is written in 38% of the cycles and the retransmission
controller's age array in 0.1%, at 4.7 and 5.9 uW a flop.

11.9 Core power of release 2.1
------------------------------

The same split of sign-off's power per instance of run dev25 (release
2.1's sources with the functional gates, full-load window) is given
below, written by ``make power-breakdown`` with the rules of section 11.7.
The core draws 18.12 mW against rel20's 39.94 mW. The clock network falls
from 22.05 to 9.89 mW and the registers from 15.97 to 6.30 mW, while the
repair buffers and delay cells rise from 0.66 to 0.74 mW. The power by
kind is given in the following table.

==============================  =======  ===========  ============  ==========  ========  =======
Kind                            Cells    Internal mW  Switching mW  Leakage mW  Total mW  Share %
==============================  =======  ===========  ============  ==========  ========  =======
Clock network                   1,715    6.341        3.551         0.002       9.894     54.6
Registers, internal             3,932    6.103        0.000         0.003       6.106     33.7
Registers, output nets          3,932    0.000        0.192         0.000       0.192     1.1
Register data and enable logic  2,051    0.033        0.047         0.000       0.080     0.4
Other logic                     11,426   0.129        0.257         0.001       0.387     2.1
Repair buffers and delay cells  4,026    0.257        0.485         0.001       0.743     4.1
SRAM write ports                10       0.514        0.000         0.000       0.514     2.8
SRAM read ports                 10       0.138        0.000         0.000       0.138     0.8
SRAM output nets and leakage    10       0.000        0.014         0.001       0.015     0.1
Physical cells                  108,998  0.000        0.000         0.054       0.054     0.3
Core                            132,158  13.515       4.546         0.063       18.123    100.0
==============================  =======  ===========  ============  ==========  ========  =======

The power by unit is given in the following table.

=========================  =====  ================  ============  ==================  ==============  =================  ========  ========  =======
Unit                       Flops  Clock network mW  Registers mW  Data and enable mW  Other logic mW  Repair buffers mW  SRAMs mW  Total mW  Share %
=========================  =====  ================  ============  ==================  ==============  =================  ========  ========  =======
Port receiver 0            357    0.657             0.496         0.006               0.020           0.024              0.049     1.251     6.9
Port receiver 1            357    0.589             0.499         0.006               0.021           0.014              0.050     1.180     6.5
Port receiver 2            357    0.602             0.516         0.008               0.022           0.014              0.066     1.227     6.8
Port receiver 3            357    0.611             0.514         0.007               0.024           0.016              0.065     1.237     6.8
Port receiver 4            357    0.623             0.516         0.008               0.024           0.020              0.064     1.255     6.9
Port receiver 5            357    0.674             0.503         0.006               0.020           0.023              0.055     1.282     7.1
Block framer               630    1.178             1.322         0.015               0.141           0.101              0.000     2.757     15.2
Replay buffer              132    1.704             0.668         0.000               0.002           0.185              0.316     2.876     15.9
Retransmission controller  582    1.013             0.561         0.002               0.015           0.010              0.000     1.602     8.8
Ack receiver               204    0.270             0.135         0.000               0.003           0.006              0.000     0.415     2.3
Link transmitter           45     0.541             0.309         0.011               0.090           0.290              0.000     1.242     6.9
Configuration and copies   164    0.003             0.077         0.000               0.000           0.001              0.000     0.080     0.4
Clock, reset and test      33     1.429             0.180         0.010               0.000           0.018              0.000     1.637     9.0
Shared by several units           0.000             0.000         0.000               0.006           0.022              0.000     0.028     0.2
Physical cells                    0.000             0.000         0.000               0.000           0.000              0.000     0.054     0.3
Core                       3,932  9.894             6.298         0.080               0.387           0.743              0.667     18.123    100.0
=========================  =====  ================  ============  ==================  ==============  =================  ========  ========  =======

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

=======  =====================  =========  ==============  ==============
Layer    Fill shapes in         Die        Lowest window   Lowest window
         passes 1, 2 and 3                                 before keep-out
=======  =====================  =========  ==============  ==============
Metal1   78,100                 41.9%      35.7%           36.8%
Metal2   56,632, 4,713, 13,956  37.1%      26.0%           33.1%
Metal3   53,775, 3,120, 13,179  53.2%      29.4%           36.2%
Metal4   63,324, 8,048, 10,262  54.9%      32.8%           37.2%
Metal5   75,957                 54.4%      27.8%           30.0%
=======  =====================  =========  ==============  ==============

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
