..
   ----------------------------------------------------------------------------
   interface.rst    Ports, formats, registers and resets
   ----------------------------------------------------------------------------

==========================================
Lorca-LLR interface specification
==========================================

Lorca-LLR receives fragments from six readout chips on 4-bit ports at
40 MHz, checks and buffers them, packs them round-robin into numbered
64-byte blocks and sends the blocks on a 16-bit link at 70 MHz. The DAQ
transceiver answers each block with an ack or a nack. Nacked and timed-out
blocks are sent again, in order and ahead of new ones. This document
specifies everything that can be seen at the pins and through the
registers. The testbench and the reference model are written from it.

1. Pins
=======

The signal pins are listed in the table below. Every input is sampled and
every output is launched on the rising edge of the clock named, except
where a note says otherwise.

=================  ====  ============  =========================================
Pin                Dir   Clock         Function
=================  ====  ============  =========================================
pN_data[3:0]       in    clk_fe        Port N nibble, N = 0 to 5
pN_frame           in    clk_fe        Port N fragment frame
pN_xoff            out   clk_fe        Port N flow control
ack_data[3:0]      in    clk_fe        Ack word nibble
ack_frame          in    clk_fe        Ack word frame
link_data[15:0]    out   clk_link      Link halfword
link_frame         out   clk_link      Block start strobe
link_clk           out   (clock)       Forwarded link clock, 70 MHz
spi_sck            in    (clock)       SPI clock, at most 10 MHz, mode 0
spi_cs_n           in    spi_sck       SPI chip select, active low
spi_mosi           in    spi_sck       SPI data in
spi_miso           out   spi_sck       SPI data out, launched on the falling edge
clk_core           in    (clock)       Core clock, 140 MHz; test clock in test modes
clk_fe             in    (clock)       Front-end clock, 40 MHz
rst_n              in    async         Chip reset, active low
test_mode          in    static        Test mode select
scan_en            in    static        Scan shift enable
=================  ====  ============  =========================================

clk_core, clk_fe and spi_sck are mutually asynchronous. The link clock
clk_link is clk_core divided by two inside the chip. In test mode the data
pins carry the scan chains (section 9).

2. Port receivers
=================

2.1 Fragment format
-------------------

A readout chip sends fragments of 16-bit words, four nibbles to a word,
most significant nibble first. pN_frame is high for every nibble of a
fragment and low for at least one clk_fe cycle between fragments. A
fragment on the wire holds a header word, L payload words and a CRC word,
so pN_frame stays high for exactly 4 (L + 2) cycles.

The fields of the header word on the wire are given below.

=======  =========  ==================================================
Bits     Field      Meaning
=======  =========  ==================================================
15:13    reserved   Sent as 0 and ignored
12:6     tag        Free for the sender (an event number, for example)
5:0      length     L, payload words, 1 to 63
=======  =========  ==================================================

The CRC word is CRC-16/IBM-3740 (the ITU-T V.41 polynomial
x^16 + x^12 + x^5 + 1, initial value 0xFFFF, no reflection, no final XOR)
over the header word as sent and the payload words, most significant bit
first. The CRC of the ASCII string "123456789" is 0x29B1.

2.2 Acceptance
--------------

A fragment is accepted when its frame lasts exactly 4 (L + 2) cycles, L is
not 0, the CRC matches and the port buffer had room for every word. It is
discarded otherwise. A discarded fragment leaves no trace in the port
buffer and counts in PORT_DISCARDED. A frame that runs past 4 (L + 2)
cycles discards the fragment, and the port ignores the nibbles until the
frame falls. A frame that falls early discards it. A discarded fragment
counts from the cycle in which it is judged, which can be before its frame
falls.

An accepted fragment is stored as its header word with bits 15:13 replaced
by the port number, followed by its L payload words. The CRC word is not
stored. A stored fragment therefore holds L + 1 words, at most 64.

A port that is disabled (PORT_ENABLE bit clear) ignores every frame that
starts while it is disabled and holds pN_xoff high. A fragment already in
progress when the bit is cleared is finished and judged as usual. The bit
acts from the port's copy of the write (section 5). A frame that starts
before that copy is taken or ignored, and a fragment started after a
sample of pN_xoff low is taken only while the port stays enabled.

A port that leaves reset reads pN_frame as high until it has sampled it
low in one clk_fe cycle. A frame that is in progress when the port leaves
reset is therefore ignored to its end: its fragment is neither stored nor
counted in PORT_ACCEPTED or PORT_DISCARDED. The first fragment taken is the
first whose frame rises after that low sample, and every fragment that a
sender starts after a sample that showed pN_xoff low is taken (2.3).

2.3 Flow control
----------------

pN_xoff acts only between fragments. The sender samples pN_xoff on each
rising clk_fe edge and may start a fragment in the cycle after a sample
that showed pN_xoff low. The first nibble may be driven just after the
edge at which the sender sampled pN_xoff low, and the chip samples it at
the next edge. A fragment in progress is always sent whole.

The fill level of a port is the number of words written into its buffer,
including the fragment in progress, that the core has not yet read.
pN_xoff rises when the fill level reaches XOFF_ON and falls when it drops
below XOFF_OFF. It is high in the clk_fe cycle after one in which the
fill level is at least XOFF_ON, or at least XOFF_OFF while pN_xoff is
high. XOFF_ON therefore wins when XOFF_OFF is set above it, and pN_xoff
then has no hysteresis and falls as soon as the fill level drops below
XOFF_ON. A write to XOFF_ON whose 16-bit value is above 192 stores 192.

XOFF_ON is limited to 192 because a sender that saw pN_xoff low at fill
level XOFF_ON - 1 can still deliver one whole fragment of 64 stored words,
and 191 + 64 = 255 words fit the 256-word buffer. The fill level already
holds every payload word of the previous fragment when the sender decides,
because the four CRC nibbles come after the last payload word. A sender
that starts a fragment while pN_xoff is high can overflow the buffer, and
such a fragment is discarded.

pN_xoff is high while the port is disabled and while either side of its
buffer is in reset.

2.4 Hand-over to the core
-------------------------

The front-end side commits an accepted fragment at once, but publishes the
commit point to the core one word per clk_fe cycle. The core reads a
fragment only when all of its words are published, so the first word of a
fragment can reach the block framer about 1.7 us after its last nibble at
the longest.

3. Blocks on the link
=====================

3.1 Block format
----------------

A block is 16 words of 32 bits. Word 0 is the block header, words 1 to 14
carry 28 payload halfwords and word 15 is a CRC-32. Payload halfword 2i
sits in bits 31:16 of word i + 1 and halfword 2i + 1 in bits 15:0.

The fields of the block header are given below.

=======  ============  ==========================================================
Bits     Field         Meaning
=======  ============  ==========================================================
31:20    sequence      Block sequence number, modulo 4096
19:15    first         Payload halfword at which the first fragment header of this
                       block starts, 0 to 27; 31 when no fragment starts in the block
14       restart       First block after a chip reset or a core reset
13       cut           The last fragment in this block was cut short by a reset
12:0     reserved      0
=======  ============  ==========================================================

The payload is the stream of stored fragments (section 2.2) in the order
that the framer takes them. A fragment can continue from one block into
the next. Halfwords after the end of the data in a block are fill, 0x0000.
A stored fragment header always has a length of 1 or more, so a receiver
that finds 0x0000 where a fragment header is due has reached the fill.

The CRC-32 is CRC-32/BZIP2 (the IEEE 802.3 polynomial 0x04C11DB7, initial
value 0xFFFFFFFF, no reflection, final XOR 0xFFFFFFFF) over words 0 to 14,
most significant bit first. The CRC of "123456789" is 0xFC891918.

3.2 Framing
-----------

The framer takes whole fragments from the ports in round-robin order,
starting after the port it served last, and skips ports that have no
complete fragment. A fragment is complete once all of its words are
published to the core (section 2.4). A block is closed when its 28
halfwords are full, or with fill once it has been idle for CLOSE_IDLE + 1
core cycles in a row. A core cycle is idle when the block holds at least
one halfword, the framer is reading no fragment and no port has a complete
fragment. The count therefore starts in the core cycle after the last
halfword of a fragment is written into the block, and any other cycle sets
it back to zero. A lone fragment of L payload words closes its block
CLOSE_IDLE + 1 core cycles after the last of its L + 1 halfwords is
packed, and the framer packs one halfword per core cycle (section 8).

When a reset clears a port buffer while a fragment from it is partly
packed, the framer drops the rest of the fragment and sets the cut bit. If
the block with the packed part is closed and still waits for the link,
that block carries the cut bit. Otherwise the open block carries it and is
closed at once with fill, even when it holds no halfword because the
packed part all went out in earlier blocks. This happens when the reset
comes after the link has started a block that ends inside the fragment and
before the next halfword of the fragment is packed, a window of about five
core cycles. The block is then sent with first = 31, the cut bit and 28
halfwords of fill, and is numbered, acked and resent like any other. It is
the only block that is ever sent without data, and its cut bit refers to
the fragment left open at the end of the block before it. A fragment of
which no halfword is packed yet is cleared with the port buffer and sets
no cut bit.

The receiver must discard a cut fragment, including any part of it in
earlier blocks. The receiver must also discard a fragment left incomplete
before a block with the restart bit.

3.3 Link timing
---------------

The link sends one halfword per clk_link cycle, 70 MHz. A block goes out
as 32 consecutive halfwords, word 0 first and the high half of each word
first. link_frame is high with the first halfword of each block and low
otherwise. Blocks can follow each other without a gap. Between blocks the
link is idle, with link_data = 0x0000 and link_frame low. During the quiet
time after rst_n (section 5) the idle pattern is link_data = 0xFFFF, the
restart idle, so that the receiver knows that the next block starts a new
numbering.

The link output register is cleared to 0x0000 whenever the link domain is
in reset, and this holds in the quiet time too. link_data is 0x0000 while
rst_n is low and until the link domain leaves reset, at most 100 ns after
the release. CORE_RESET holds the link domain in reset as well, and
link_data is 0x0000 from at most 100 ns after the write that sets the bit
until at most 100 ns after the write that clears it. The quiet time runs on
through CORE_RESET, so the restart idle returns after a CORE_RESET that
ends inside the quiet time. The first block after the quiet time carries
the restart bit either way.

link_clk is low while rst_n is low and runs again within 100 ns of the
release. It runs on through CORE_RESET.

link_data and link_frame change 0.0 to 6.4 ns after a rising clk_link edge
inside the chip. link_clk rises 10.71 ns after that edge, so the receiver
samples on the rising edge of link_clk with 6.4 ns of setup and 1 ns of
hold.

At full load the link starts a block every 64 core cycles (457 ns), which
is 1.12 Gb/s. The six ports deliver at most 0.96 Gb/s.

4. Acks
=======

4.1 Ack word
------------

The DAQ side answers each block with a 16-bit word, sent as four nibbles
on ack_data, most significant first, with ack_frame high for the four
nibbles. Words can follow each other without a gap, with ack_frame high for
a multiple of four cycles. The receiver counts nibbles from the first
cycle in which ack_frame is high after a cycle in which it was low. A
frame that ends inside a word drops that word, which counts in ACK_ERRORS.

The nibble count runs on through CORE_RESET and FE_RESET, so a run of words
that is in progress when either bit is set or cleared stays framed, and
the DAQ side does not need to let ack_frame fall. Words that end while the
ack buffer is in reset are dropped and are not counted. After the write
that clears the bit takes effect (section 6), every word whose last nibble
is sampled 250 ns or more later is taken, or counted in ACK_ERRORS if it
is bad (its CRC-3 fails or its frame ends inside it). A good word that
ends within those 250 ns is either taken or dropped, and is never counted
in ACK_ERRORS. A bad word that ends within them may or may not be counted.
When the bit is set, a word whose last nibble is sampled more than 50 ns
before the write is taken or counted, and one that ends from 50 ns before
the write to 250 ns after it is either taken, counted or dropped. The
50 ns cover a word that is still crossing the ack buffer when its core
side enters reset. Later words are dropped without a count.

After rst_n the nibble count is not known. The receiver then takes
ack_frame as low until it has sampled it low in one clk_fe cycle, and
drops every word before that without counting it. The first word taken is
the first that starts after that low sample. The receiver rules (4.3)
oblige the DAQ side to let ack_frame fall within the quiet time.

In the quiet time (section 5) the receiver works as at any other time once
it has sampled ack_frame low. A bad word counts in ACK_ERRORS, and a good
word reaches the core, which drops it without counting it in ACKS, NACKS
or ACKS_IGNORED.

The fields of the ack word are given below.

=======  ========  =====================================================
Bits     Field     Meaning
=======  ========  =====================================================
15:4     sequence  Sequence number of the block answered
3        nack      0 for an ack, 1 for a nack
2:0      crc       CRC-3 over bits 15:3
=======  ========  =====================================================

The CRC-3 is CRC-3/GSM (polynomial x^3 + x + 1, initial value 0, no
reflection, final XOR 0b111) over the 13 bits 15:3, most significant bit
first. A word whose CRC fails is dropped and counts in ACK_ERRORS.

The CRC-3 is a known limitation of the ack format. It detects every
single-bit error and every burst of up to three bits, but a random
multi-bit error passes it about once in eight. Such a word is taken as a
valid ack or nack, and a corrupted ack can release a block that the
receiver never got. The format stays as specified, so the ack path must
keep its bit error rate low enough for the system's loss budget.

4.2 Retransmission
------------------

Block s is kept in slot s mod W of the replay buffer, where W is the window
of 64 blocks. The chip keeps the oldest unreleased block, base, and the
next new block, next. Every block from base to next - 1 has been sent at
least once and is held until it is acked. A block can be in one of three
states: sent, acked or resend. The rules are given in the table below.

==========================================  ==============================================
Event                                       Result
==========================================  ==============================================
Link starts a new block, next - base < W    Block next is sent, state sent, age 0, next + 1
Ack s, base <= s < next, state not acked    State acked
Nack s, base <= s < next, state sent        State resend
Ack or nack outside the window              Ignored, counted in ACKS_IGNORED
Ack s, state acked                          Ignored, counted in ACKS_IGNORED
Nack s, state acked or resend               Ignored, counted in ACKS_IGNORED
Timeout tick                                Age of every sent block + 1; a sent block at age 3 becomes resend
Resent block starts                         State sent, age 0
Every core cycle                            base moves past every consecutive acked block
==========================================  ==============================================

Comparisons of sequence numbers are modulo 4096, relative to base. A
timeout tick comes every TIMEOUT_TICK core cycles, so an unanswered block
is resent 3 to 4 ticks after it was sent. TIMEOUT_TICK = 0 turns timeouts
off. After a write, the next tick comes at most the new TIMEOUT_TICK core
cycles after the copy.

When the link needs its next block, it takes the oldest block in state
resend, counted from base, and otherwise the next new block if one is
framed and the window has room, and otherwise stays idle. While a block is
being sent, the choice is made again in each of its last six core cycles,
and the choice of the last cycle is the one that starts, so blocks leave
back to back. A nack or a timeout that marks a block for resend within
those cycles therefore takes the slot from a new block chosen before it,
and a block framed within them can still follow without a gap. At the
pins, a nack whose last nibble is sampled 15 core cycles (107 ns) or more
before the rising link_clk edge that samples link_frame for the next
block, 64 core cycles after that of the current one, is resent in that
slot. A nack sampled less than 13 core cycles (93 ns) before that edge is
resent after the block already chosen, and in between either can happen.
A word for a block whose last nibble is sampled after the link_clk edge
that samples that block's link_frame finds the block in the window. An
earlier word is either ignored or taken. The choice is checked again when
the block starts, and a choice whose block has meanwhile been acked is
dropped and the link chooses again.

The outcome where two events meet on one block is given below.

=========================================================  ===============================================
Case                                                       Outcome
=========================================================  ===============================================
Ack and nack for one block, ack first                      Acked, and the nack is ignored and counted
Nack then ack, before the resend starts                    Acked, and the block is not resent
Ack while the block is being resent                        Acked, and the resend runs to its end
Ack in the same core cycle as the block's resend start     Acked, and the resend runs to its end
Nack in the same core cycle as the block's resend start    Sent, because that resend answers the nack,
                                                           and the nack counts in ACKS_IGNORED
Nack for base while the window is full                     Base is resent first, new blocks wait for room
Several ack words in a row                                 Handled one per core cycle, in arrival order
=========================================================  ===============================================

A nack that reaches the core domain puts the first halfword of the resent
block on the link output register within 9 core cycles when the link is
idle. Two events can take the link first and are not counted against the
bound: a new block chosen in the nack's own cycle, and an older block that
timed out in that cycle. At the pins, link_clk then samples the resent
block's link_frame at most 123 ns, about 17 core cycles, after the clk_fe
edge that samples the nack's last nibble: one clk_fe cycle and up to three
core cycles to the core domain, the 9 cycles, and 10.71 ns to link_clk
(3.3). Ack words reach the core at least 13 core cycles apart, because a
word takes 100 ns on the pins.

4.3 Receiver rules
------------------

The chip delivers every block exactly once, in order, only with a receiver
that follows the rules below. e is the next block that the receiver must
deliver. The rules were found necessary by the protocol models.

=====================================================  ============================================
Block received                                         Receiver action
=====================================================  ============================================
CRC-32 fails                                           Nack
Good, number e                                         Deliver it and every held block after it, ack
Good, number e + 1 to e + W - 1                        Hold, ack
Good, number e - W to e - 1, restart bit or not        Copy of a delivered block, ack, no delivery
Good, restart bit, any other number                    Drop held blocks, e = number, deliver, ack
Good, no restart bit, any other number                 No answer
First block after the restart idle, restart bit        Drop held blocks, e = number, deliver, ack
First block after the restart idle, no restart bit     No answer
=====================================================  ============================================

A block more than W ahead is left unanswered rather than acked, because an
ack would release a block that the receiver cannot hold. A restart block
resent after a timeout is a copy like any other.

After a chip reset the receiver must hold ack_frame low for at least one
clk_fe cycle that starts 250 ns or more after the release of rst_n and
ends before the quiet time (section 5) ends, for example between two
words once it sees the restart idle on the link. Until ack_frame has
been low, the chip drops every ack word, so a receiver that holds ack_frame
high would lose every ack and the link would only resend on timeouts.

5. Resets
=========

rst_n resets the whole chip. It is asserted asynchronously and must stay
low for at least 100 ns. spi_sck must be low and spi_cs_n high from 100 ns
before its release until 100 ns after. Each domain leaves reset through a
synchronizer on its own clock, the link and core domains within 100 ns of
the release and the front-end sides of the port buffers and the ack buffer
within 250 ns, and within 250 ns of the write that clears CORE_RESET or
FE_RESET. pN_xoff stays high until its port can take a fragment. The
ack receiver waits for ack_frame to fall (4.1), and the words before that
are dropped and not counted.

Two register bits, CORE_RESET and FE_RESET in CONTROL, reset one domain
while the rest of the chip runs. Each bit holds its domain in reset until
it is written back to 0, and must stay set for at least 1 us. Two SPI
writes are 2.4 us apart at the highest SPI rate, so any software sequence
meets this. CORE_RESET first freezes the core domain for four core cycles
and then resets it. The effects are given in the table below.

=========================================  ========  ==============  ==============
Part                                       rst_n     CORE_RESET      FE_RESET
=========================================  ========  ==============  ==============
Configuration registers                    reset     kept            kept
Port buffers, both sides                   cleared   cleared         cleared
Fragment capture and CRC check             reset     reset           reset
Port counters                              reset     kept            reset
Ack nibble count                           reset     kept            kept
Ack buffer                                 reset     reset           reset
Ack error counter                          reset     kept            reset
Framer and its staged block                reset     reset           cut (3.2)
Window, states, ages and core counters     reset     reset           kept
Sequence counter                           0         next + W        kept
Link output                                idle      idle            kept
=========================================  ========  ==============  ==============

While any logic behind a port is in reset, that port accepts nothing:
pN_xoff is high and frames are ignored, acks are dropped, the link sends
idle, and SPI ignores transfers during rst_n. A fragment or an ack word in
progress when its receiver leaves reset is handled as 2.2 and 4.1 give,
and nothing that is dropped at a reset is counted.

After rst_n the chip sends the restart idle and drops every ack for a
quiet time of 8192 core cycles (58.5 us), longer than the 29.3 us of the
longest supported ack round trip, so that no ack for a block sent before
the reset can release a new block of the same number. The first block
after the quiet time carries the restart bit. Only rst_n starts the quiet
time, and CORE_RESET neither starts nor ends it, because a core reset that
ended it would let a stale ack release a new block.

After CORE_RESET, numbering resumes at the old next plus W, with base equal
to next. Old next counts a block that the reset cut before its first
halfword. Acks still in flight then fall outside the window. Numbers wrap at
4096, so a stale ack could alias into the window only after 32 core resets
within one ack round trip. SPI allows at most seven in 29.3 us. The first
block after the reset carries the restart bit. The sequence counter sees
no change of its inputs at the reset edge, because the freeze holds it for
four cycles before the reset is asserted.

A configuration value used by a domain is copied into that domain when the
domain leaves reset and two to four cycles of its clock after every
register write, whole, so a domain never sees a mix of old and new bits.

6. Configuration interface
==========================

The SPI slave works in mode 0 (clock idle low, data sampled on the rising
edge). A transfer is 24 bits, most significant first, while spi_cs_n is
low. Bit 23 is 1 for a read and 0 for a write, bits 22:16 are the register
address and bits 15:0 the data. A write takes effect on the 24th rising
edge. For a read, spi_miso carries the register's 16 bits during the last
16 clocks, each bit launched on a falling edge, and is 0 otherwise. A
transfer with fewer than 24 clocks has no effect, and clocks after the 24th
are ignored until spi_cs_n rises.

7. Registers
============

All registers are 16 bits. Unused bits read 0, unmapped addresses read 0
and writes to them are ignored. The register map is given below.

=======  ================  ======  ========  ===============================================
Addr     Name              Access  Reset     Function
=======  ================  ======  ========  ===============================================
0x00     ID                RO      0x4C52    Chip identifier
0x01     CONTROL           RW      0x0000    Bit 0 CORE_RESET, bit 1 FE_RESET, bit 2 SNAPSHOT
0x02     PORT_ENABLE       RW      0x003F    Bits 5:0, one per port
0x03     XOFF_ON           RW      0x0080    Bits 7:0, fill level that raises XOFF, at most 192
0x04     XOFF_OFF          RW      0x0060    Bits 7:0, fill level below which XOFF falls
0x05     CLOSE_IDLE        RW      0x0100    Idle count that closes a block with fill (3.2)
0x06     TIMEOUT_TICK      RW      0x0800    Core cycles per age tick, 0 for no timeouts
0x07     STATUS            RO      0x0001    Bit 0 SNAPSHOT_DONE, 1 when no copy is pending
0x10+N   PORT_ACCEPTED_N   RO      0x0000    Fragments accepted by port N
0x18+N   PORT_DISCARDED_N  RO      0x0000    Fragments discarded by port N
0x20     BLOCKS_NEW        RO      0x0000    Blocks sent for the first time
0x21     BLOCKS_RESENT     RO      0x0000    Blocks sent again
0x22     ACKS              RO      0x0000    Acks that marked a block acked
0x23     NACKS             RO      0x0000    Nacks that marked a block for resend
0x24     ACKS_IGNORED      RO      0x0000    Acks and nacks ignored (4.2)
0x25     ACK_ERRORS        RO      0x0000    Ack words dropped for CRC or framing
0x26     TIMEOUTS          RO      0x0000    Blocks marked for resend by timeout
0x27     WINDOW_BASE       RO      0x0000    Bits 11:0, base
0x28     WINDOW_NEXT       RO      0x0000    Bits 11:0, next
=======  ================  ======  ========  ===============================================

Writing 1 to SNAPSHOT copies every counter and the window pointers into
the read registers at 0x10 to 0x28, in each domain at once. SNAPSHOT reads
0. SNAPSHOT_DONE is 0 from that write until both domains have taken the
copy, which takes at most 4 clk_fe cycles, and SPI reads of the counters
are valid once it is 1. The counters wrap at 65536 and are cleared by the
resets in section 5. The read registers keep the last copy until the next
snapshot or a reset of their domain. A snapshot taken while a domain is in
reset completes, and that domain's read registers read 0 until the next
snapshot after its reset. A write of CONTROL while SNAPSHOT_DONE is 0 may
start a second copy at once; the read registers then hold one of the two
copies, whole.

8. Throughput
=============

The framer moves one halfword per core cycle and switches between
fragments without a lost cycle. Copying a block into the replay buffer
takes 16 core cycles, so the framer needs at most 16 + 28 + 14 = 58 of the
64 core cycles of a block at any fragment length. With the six ports
offering 0.96 Gb/s and one block in eight nacked, the link starts a block
every 64 core cycles on average.

The ack round trip is measured at the pins, from the rising link_clk edge
that samples link_frame high for a block to the rising clk_fe edge that
samples the last nibble of the ack word for that block. The link keeps
full rate when every round trip is at most 29.1 us (14.5 us where W = 32). That is one window,
64 x 457 ns = 29.3 us, less about 15 core cycles that an ack takes from
ack_data to the choice of the block after the window.

9. Test modes
=============

In test mode (test_mode = 1) every clock domain runs from the clk_core pin,
every reset follows rst_n and rst_n must be held high in shift. Eight scan
chains share the data pins as given below.

=======  ============  =============
Chain    Scan in       Scan out
=======  ============  =============
0 to 5   pK_data[0]    link_data[K]
6        ack_data[0]   link_data[6]
7        ack_data[1]   link_data[7]
=======  ============  =============

In shift (scan_en = 1) the flops fall into four groups. Group G shifts on
test clock edges 4k + G, so each group shifts once every four test clock
cycles. With the 50 MHz test clock a whole chain shifts one bit every
80 ns. In capture (scan_en = 0) every flop captures on the same test clock
edge.

The tester budgets in shift and capture are given below, against the
rising edge of the 20 ns test clock at the clk_core pin. The test clock is
high for the first 10 ns of each period. The functional port budgets do
not apply in test mode.

===========================  ==========================================
Pins                         Budget
===========================  ==========================================
Every data input             Settles 4 to 6 ns after the test clock edge
scan_en                      Changes 11 to 12 ns after the test clock edge
test_mode                    Set at least 20 ns before the first test
                             clock edge and held to the end of the test
rst_n                        Held high in shift. Changed in capture
                             only while the test clock is stopped, 4 to
                             6 ns after the last edge and at least 14 ns
                             before the next
clk_fe, spi_sck              Held, changing 5 ns after the edge
Every output                 Strobed at the next test clock edge
===========================  ==========================================

scan_en changes only after the last edge of a shift cycle (edge 4k + 3)
and after the capture edge, so the next test clock edge captures or shifts
group 0. It changes after the falling edge because the flops that drive
spi_miso and the forwarded link clock sample on that edge, and it is then
stable at the pin for at least 8 ns before the next edge. Within that time
it must be settled, with the pin's setup, at every scan-enable pin (the SCE
pins of the scan flops, the enable pins of the group clock gates and the
shift phase counter) before the next edge reaches that pin.

In capture, rst_n reaches every reset pin through the test bypass. Its
assertion and release are timed against the window in the table above, as
removal from the last edge and recovery to the next.

10. RTL freeze
==============

The RTL is frozen from the commit that adds this section. The runs to
GDS and the whole sign-off runs on them (run records eco and full1) asked
for no change to the RTL: their misses lie in the layout and the
constraints. The bench meets its coverage bars (90% of lines and
branches), and CI runs coverage and mutants on every landing. A later
change to ``rtl/`` needs a reason from a report, a review or a failing
test, named in its commit message.

The pad ring sets the die at 2410 x 2410 um (5.81 mm2), with a core of
1708.8 x 1708.6 um inside the pad ring and its supply rings.

Release 1.1 changes the RTL of release 1.0 as a late change on its layout.
In release 1.0 a receiver that left reset in the middle of traffic started
from the wrong place. The ack receiver counted nibbles from the first cycle
after CORE_RESET, FE_RESET or rst_n ended, wherever that fell in a word,
so every later word of a run of back-to-back words was framed wrongly.
A port that left reset with pN_frame high started a fragment in the middle
of the frame and counted it in PORT_DISCARDED. Sections 2.2, 4.1, 4.3 and
5 give the behaviour of release 1.1, and the design review lists both
faults (F1 and F2).
