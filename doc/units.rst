..
   ----------------------------------------------------------------------------
   units.rst    Unit interfaces inside lorca_core
   ----------------------------------------------------------------------------

==========================================
Lorca-LLR unit interfaces
==========================================

This document fixes the signals between the units of ``lorca_core``. The
behaviour at the pins is specified in the interface specification; this
one says which unit does what and in which cycle. All signals are active
high unless the name ends in ``_n``. A "pulse" is high for one cycle of the
unit's clock.

1. Clocks, resets and gates
===========================

``lorca_core`` holds one group clock gate per unit and clock (lorca_clock_gate
instances named ``u_cg_<unit>_g<N>``). Each unit receives its gated clocks
and never gates them again. Each port receiver also takes clk_xoff, which
clocks its XOFF flop alone: clk_fe behind a gate of its own
(``u_cg_port<N>_xoff_g<M>``) with the same enable as the port's clk_fe gate,
so that the layout can clock the flop at its pad ahead of the port's tree
(plan, sections 6 and 7). The reset inputs are listed below.

===================  ==========  ===================================================
Reset                Domain      Resets
===================  ==========  ===================================================
rst_spi_n            clk_spi     Configuration registers (rst_n alone)
rst_chip_core_n      clk_core    Sequence counter, quiet timer, core settings copy (rst_n alone)
rst_chip_fe_n        clk_fe      Front-end settings copy (rst_n alone)
rst_core_n           clk_core    Core logic (rst_n or CORE_RESET)
rst_link_n           clk_link    Link output register
rst_fe_n             clk_fe      Front-end counters and config copy (rst_n or FE_RESET)
rst_bridge_fe_n      clk_fe      Front-end side of port buffers and ack buffer (either bit)
rst_bridge_core_n    clk_core    Core side of port buffers and ack buffer (either bit)
===================  ==========  ===================================================

``core_freeze`` (clk_core) is high from the synchronized CORE_RESET request
until rst_core_n is released. No block may start while it is high.
clk_link is clk_core divided by two from one source, so paths between the
two are ordinary timed paths. The link transmitter finds the link phase
from a clk_link flop that toggles every cycle, sampled on clk_core.

2. Configuration and snapshots
==============================

``lorca_spi_regs`` (clk_spi) holds the registers. ``config_toggle`` flips on
every register write and ``snapshot_toggle`` on every write of SNAPSHOT.
``lorca_config_sync`` is instantiated once per domain (``u_config_fe``,
``u_config_core``), reset by rst_n alone, because the registers it copies
keep their values through a domain reset and a copy that fell back to the
reset values would act on them for a cycle. It synchronizes both toggles
and outputs:

================  =====  ========================================================
Signal            Dir    Meaning
================  =====  ========================================================
config_out        out    Copy of the settings, loaded in the first cycle after the
                         domain reset is released and when the synchronized
                         config toggle changes
snapshot_load     out    Pulse when the synchronized snapshot toggle changes
snapshot_ack      out    Level, equal to the snapshot toggle once the snapshot
                         pulse has been given (returns to lorca_spi_regs)
================  =====  ========================================================

Every counter owner keeps a 16-bit counter and a 16-bit snapshot register
loaded on ``snapshot_load``. The snapshot registers are read by
``lorca_spi_regs`` only after ``snapshot_ack`` has returned, so they are stable.

3. Port receiver to framer
==========================

``lorca_core`` takes the six ports on port_data[23:0], port_frame[5:0] and
port_xoff[5:0]. Port N is on port_data[4N+3:4N], port_frame[N] and
port_xoff[N].

Each ``lorca_port_rx`` has the read interface given in the table below, on
clk_core. Its outputs change only after a clock edge, and none of them
depends on rd_en in the same cycle.

=================  =====  =======================================================
Signal             Dir    Meaning
=================  =====  =======================================================
frag_ready         out    The fragment at the head of the buffer is wholly
                          published and its stored header is held
frag_words[6:0]    out    Stored words of that fragment, L + 1, valid with
                          frag_ready
frag_next_ready    out    The fragment after it is also wholly published and its
                          header is held. Never high without frag_ready
rd_en              in     Read the next word. The framer gives exactly frag_words
                          strobes per fragment, the first returning the header
rd_valid           out    rd_data is valid, two cycles after rd_en
rd_data[15:0]      out    Stored word, header first (port number in bits 15:13)
=================  =====  =======================================================

3.1 Fragment hand-over
----------------------

A first rd_en is the first strobe of a fragment, given while no fragment
of the port is being read. It is allowed only while frag_ready is high and
takes the fragment announced in that cycle. In the cycle of a first rd_en,
frag_ready, frag_words and frag_next_ready still describe that fragment.

In the cycle after a first rd_en, frag_ready equals the frag_next_ready of
the first rd_en's cycle. When it is high, frag_words already gives the
length of the following fragment, and its first rd_en may follow the last
strobe of the current fragment directly. When it is low, frag_ready can
rise in any later cycle, also before the last strobe of the current
fragment.

Once high, frag_ready and frag_next_ready stay high and frag_words keeps
its value until the next first rd_en. rst_bridge_core_n clears all three.

The port reads headers ahead of the framer and holds up to three. The
first rd_en is answered from a register, which leaves the buffer's read
port free for a header read in that cycle, and a header read can start in
the cycle that the previous one returns. The three places fill within
eight cycles without rd_en when enough whole fragments are published.
From then on, frag_next_ready is high at every first rd_en of fragments
read back to back, at any fragment length, as long as at least four whole
fragments are published beyond the one being read.

3.2 Framer choice
-----------------

The framer forms one request per port in every cycle. The request is
frag_ready, except for a port that has its first rd_en in that cycle,
which requests with frag_next_ready. The framer registers its round-robin
choice from the requests of cycle t - 2, checks in cycle t - 1 that the
chosen port still shows frag_ready, and gives the first rd_en in cycle t.
The choice is the first requesting port after the port of the previous
first rd_en, in port order.

A fragment therefore follows the last strobe of the previous one without a
lost cycle when some port requested in the cycle before that last strobe,
and the block has room. From a single port, this holds for fragments of
any length because frag_next_ready covers the cycle of the first rd_en. A
block has room from copy_start until it holds 28 halfwords, counting reads
still in flight.

4. Framer, retransmission controller and link
=============================================

The framer keeps one staged block. ``staged_valid`` is high while a closed
block waits. The link transmitter asks the retransmission controller for
its next block with ``next_req`` (level) six core cycles before the
current block ends, or every cycle while idle. The controller answers with
a registered choice:

================  =====  ========================================================
Signal            Dir    Meaning
================  =====  ========================================================
next_valid        out    A block is chosen
next_new          out    The choice is the staged new block
next_slot[5:0]    out    Slot of the chosen block
block_start       in     Pulse from the link: the chosen block starts now
start_accept      out    Same cycle as block_start: the choice still holds (a resend
                         slot still in state resend and inside the window, or a new
                         block with room and not core_freeze). When 0 the link
                         sends nothing and asks again
copy_start        out    Pulse with an accepted new start: the framer copies the
                         staged block into copy_slot
copy_seq[11:0]    out    Sequence number of the copied block
copy_restart      out    The block carries the restart bit
copy_slot[5:0]    out    Slot of the copied block
================  =====  ========================================================

The controller also drives ``quiet_time``, high during the quiet time after
rst_n, and the link sends the restart idle pattern while it is high.

The framer writes the block into the replay buffer in the 16 cycles after
``copy_start``: header, 14 payload words, CRC-32, one word per cycle. The
link reads the slot one word every four core cycles, the rate at which it
sends them, starting at least two cycles after ``block_start``, so it stays
behind the copy. The replay buffer's read flops hold each word for the
gearbox.

The replay buffer has one write port (``wr_en``, ``wr_slot[5:0]``,
``wr_word[3:0]``, ``wr_data[31:0]``) and one read port (``rd_en``,
``rd_slot[5:0]``, ``rd_word[3:0]`` in, ``rd_data[31:0]`` out two cycles
later). Slot s sits in SRAM s[1:0] at address {s[5:2], word}.

5. Ack receiver to controller
=============================

``lorca_ack_rx`` delivers checked ack words on clk_core: ``ack_valid``
(pulse), ``ack_seq[11:0]`` and ``ack_nack``. Its buffer between the domains
holds eight words with Gray-coded pointers. The controller takes one word
per cycle and decodes it in the cycle it arrives (cycle 0 of the nack
budget).

6. Nack budget
==============

The cycles from a nack to the first halfword on the link are given in the
table below for an idle link, as built.

=====  ===================================================
Cycle  Step
=====  ===================================================
0      Ack word decoded and range-checked, state resend
1      Resend scan, choice registered (next_valid)
2      block_start and start_accept, state sent, age 0
3      Read address and enable registered at the macro
4      SRAM access, data captured at the macro edge
5, 6   Link output register on the next clk_link edge
=====  ===================================================

The replay buffer's read flops act as the gearbox register, so a resend
reaches the output register in cycle 5 or 6 and a new block, which waits
for the framer's first write, one cycle later. The bound of 9 cycles holds
in both clk_link phases. The link asks for its next block 6 or 7 cycles
before the current block's last halfword leaves, depending on the clk_link
phase.
