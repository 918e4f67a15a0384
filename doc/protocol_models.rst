..
   ----------------------------------------------------------------------------
   protocol_models.rst    Murphi models of the link-level retry
   ----------------------------------------------------------------------------

==========================================
Lorca-LLR protocol models
==========================================

The chip keeps every block it has sent in slot s mod W of the replay
buffer until the DAQ side acks it, and sends nacked and timed-out blocks
again, oldest first and ahead of new ones. Numbering survives a core reset
and moves on by W, while rst_n restarts it at 0 behind a quiet time. Two
Murphi models check these rules before the controller's RTL is written.
The message model covers the chip, the link, the DAQ receiver and the ack
path with loss, corruption, timeouts and both resets. The pipeline model
covers the retransmission controller and the replay read path cycle by
cycle. Both are checked by rumur with ``make model``, and each takes about
two minutes or less.

1. Message model
================

1.1 Scope
---------

The chip side follows the retransmission rules of the interface
specification, section 4.2, and the resets of section 5. The link carries
whole blocks in order and may lose or corrupt any of them. The receiver
acks or nacks each block it takes, and the ack path carries the words in
order and may lose any of them. A corrupted ack word counts as lost,
because its CRC-3 fails. The quiet time after rst_n ends only when no
block or ack is left in flight, and the receiver sees the restart idle
pattern of section 4.1 for all of it. Each reset starts a new epoch, a
count kept only for the checks, so that a block is named by its epoch and
number.

The sizes of the model are given below against the chip.

======================  ==========  ==========================================
Quantity                Model       Chip
======================  ==========  ==========================================
Window W                2           64
Sequence range          16          4096
Blocks in flight        2           about 64 on a 29.3 us round trip
Ack words in flight     2           about 64
Resets per run          2           unlimited, CORE_RESET and rst_n in any mix
======================  ==========  ==========================================

Every state is shifted so that base is 0, because only differences of
sequence numbers matter. The rst_n rule restarts numbering at every
offset from the receiver and from the messages in flight, which covers a
restart at 0 after any history.

1.2 Receiver rules
------------------

The chip is correct only with a receiver that follows the rules below,
in which e is the next block that the receiver must deliver. These rules
were forced by the counterexamples of section 4.1 and must be stated for
the DAQ side.

==================================================  ===============================================
Block taken                                         Receiver action
==================================================  ===============================================
Corrupted                                           Nack
Good, number e                                      Deliver it and every held block that follows, ack
Good, number e + 1 to e + W - 1                     Hold, ack
Good, number e - W to e - 1, restart bit or not     Copy of a delivered block, ack, no delivery
Good, restart bit, any other number                 Drop held blocks, e = number, deliver, ack
Good, no restart bit, any other number              No answer
After the restart idle pattern, restart bit         Drop held blocks, e = number, deliver, ack
After the restart idle pattern, no restart bit      No answer
==================================================  ===============================================

A nack may carry any number, because a nack for a block in state sent acts
like an early timeout and the chip ignores the rest. The model lets any
sent block time out at any moment, which covers every tick period, round
trip and nack number.

1.3 Properties
--------------

The properties below are checked in every reachable state or at every
step where they apply.

======================================  ======================================================
Property                                Meaning
======================================  ======================================================
Slot holds the block of its position    Every slot in [base, next) holds block base + offset of the current epoch
Window within its size                  next - base never exceeds W
Receiver holds every released block     In the current epoch, e lies in [base, next]
Delivery in order                       Each delivered block is e of the current epoch
Restart block delivered once            A restart block never opens its own epoch twice
Reset drops only old blocks             Blocks dropped at a restart belong to earlier epochs
No stale ack                            An ack that sets a block acked answers that block, not an older one of the same number
Unexpected message                      A copy, a held block or an unanswered block of the wrong epoch is an error
Window drains (liveness)                Every state can reach an empty window, empty channels and the receiver at next
======================================  ======================================================

1.4 Left out
------------

Ages and the tick period are replaced by a timeout that can strike any
sent block at any time. The ack path never reorders words, because the
DAQ side sends them in order on one wire. An ack word that is corrupted
and still passes its CRC-3 is not modelled, although CRC-3 misses one
random multi-bit error in eight. The cut bit and fragment contents are not
modelled.

2. Pipeline model
=================

2.1 Scope
---------

One rule is one core cycle. It reads every register as it stands at the
start of the cycle and then computes all updates. The inputs of each cycle
are an ack word from the ack buffer, a timeout tick and a block closed by
the framer. The model contains the window pointers, the state and age
table, the release scan, the resend scan and the link choice register, the
copy of a new block into its slot, the replay reads, the macro-edge flop,
the gearbox and the link output register on clk_link. Where two events
meet on one block the model follows the interface specification, section
4.2, so an ack beats a block start and a start beats a nack.

An ack answers only a block that has left the output register whole at
least once. A nack may name any block. Ack words come at least two core
cycles apart. In the chip a word takes 100 ns on the ack pins, so words
reach the core at least 13 cycles apart.

The link asks for its next block in every cycle while it is idle, and in
the last cycle of a block's read period otherwise. The choice is
registered, and the block starts in the next cycle if it still holds. For
back-to-back blocks the request comes 6 or 7 cycles before the last
halfword of the current block leaves the output register, depending on
the clk_link phase.

The timing that the model uses for a nack on an idle link is given below.
It follows the unit interfaces document, section 4, in which the framer
writes the block in the cycles after copy_start and the link reads the
slot from two cycles after block_start.

=====  ==========================================================
Cycle  Step
=====  ==========================================================
0      Ack word decoded and range-checked, state resend
1      Resend scan, choice registered
2      block_start, choice checked again, state sent, age 0
3      Framer writes word 0 (new block)
4      Read address and enable at the macro
5      SRAM access, data captured at the macro edge
6      Gearbox register
7, 8   Link output register on the next clk_link edge
=====  ==========================================================

The first halfword therefore reaches the output register 8 or 9 cycles
after the nack, where section 6 of the unit interfaces document plans 6
or 7. The bound of 9 holds with no margin in one link phase.

The sizes are given below.

======================  ==========  ==========================================
Quantity                Model       Chip
======================  ==========  ==========================================
Window W                4           64
Sequence range          16          4096
Words per block         2           16
Core cycles per word    4           4
Age limit               1           3
Ack word spacing        2 cycles    13 cycles or more
======================  ==========  ==========================================

Ticks come in any cycle, so an age limit of 1 only allows earlier
timeouts than the chip's limit of 3. A run at the limit of 3 is listed in
section 3.

2.2 Properties
--------------

The properties below are checked in every cycle.

======================================  ======================================================
Property                                Meaning
======================================  ======================================================
Window within its size                  next - base never exceeds W
Live slot holds its block               Every word of every slot in [base, next) holds its block, except in the slot being copied
Link reads its own block                Each replay read returns a word of the block on the link
No read under a write                   No replay word is read and written in one cycle
No acked or released block started      A resend starts only in state resend and inside the window
No gearbox overrun                      A word never replaces one whose low half is still due
Copy done in time                       A copy ends before the next new block starts
Nack bound                              See below
Window drains (liveness)                Every state can reach an empty window with the read path empty
======================================  ======================================================

The nack bound is checked for a nack that finds the link idle: nothing
chosen, nothing in the read path, no resend waiting and no new block
chosen in the same cycle. The first halfword of the nacked block reaches
the output register within 9 cycles, or an older block that timed out in
the same cycle goes out first, or the nacked block is acked before it
starts.

2.3 Left out
------------

The ack buffer, the framer and the staging buffer are not modelled beyond
their handshakes. The model has no reset, and resets are covered by the
message model. Word data, the header and the CRC-32 are represented only
by the number of the block that a word belongs to.

3. Results
==========

The runs of ``make model`` and the extra runs are listed below. The first
three used four threads on the shared build machine, where the time of a
run varies with the load, and the broken runs one thread, which gives the
shortest trace. The run at the age limit of 3 is left out of
``make model`` because it takes longer than 300 s.

========================================  ==========  ============  ============  ====================
Run                                       States      Rules fired   Time          Result
========================================  ==========  ============  ============  ====================
Message model                             2,106,756   16,523,202    74 to 78 s    No error
Pipeline model                            277,890     4,478,235     98 to 123 s   No error
Pipeline model, age limit 3               976,754     16,996,489    425 s         No error
Message model, new block at W in flight   495         2,815         0 s           Slot overwritten
Pipeline model, start without recheck     1,024       12,187        0 s           Acked block started
========================================  ==========  ============  ============  ====================

The last two runs break one rule on purpose to show that the checks can
fail. In the first, the chip may start a new block while next - base = W,
and block 2 overwrites block 0 in slot 0 after three starts with no ack.
In the second, a resend starts without the check at block_start. Block 0
times out, its ack arrives in the cycle in which the link registers it as
its choice, and the acked block starts in the next cycle. Neither change
is left in the models.

4. Findings and decisions
=========================

4.1 Message model
-----------------

The counterexamples below were found in the protocol as first written,
each from the shortest trace that rumur gave, and each forced a decision
in the specification.

**Restart block sent twice.** A receiver that starts again at every
restart bit delivers a restart block twice. Block 0 with the restart bit
times out before its ack returns and is sent again. The receiver takes
the first copy and delivers it, then takes the second and delivers it
again. The specification therefore treats a restart block in [e - W, e)
as a copy.

**Block ahead of a lost restart block.** A receiver that acks every good
block also acks blocks that it cannot hold. After CORE_RESET numbering
resumes at next + W and the restart block is lost. The following block
arrives more than W ahead of e, is acked and dropped, and is released
together with the restart block once that one is resent and acked. The
receiver then waits for it forever. The specification therefore leaves
every good block outside [e - W, e + W) unanswered.

**Second rst_n.** rst_n restarts numbering at 0, and the receiver cannot
tell the new block 0 from a copy when e lies in 1 to W. Block 0 is
delivered, rst_n follows, and after the quiet time the new block 0 is
taken for a copy, acked and never delivered. The next block would be
delivered as if it followed the old block 0. The specification therefore
has the link send a restart idle pattern, different from the idle pattern
of section 3.3, for the whole quiet time after rst_n. A receiver that sees
it takes only a restart block next, whatever its number.

**CORE_RESET inside the quiet time.** rst_n restarts numbering at 0 while
acks for old blocks are still on their way. If CORE_RESET then ends the
quiet time, numbering resumes at W and an ack for the old block W marks
the new block W acked before the receiver has it. The specification
therefore lets the quiet time run to its end through a CORE_RESET. Only
rst_n starts it.

**Sequence range.** With a sequence range of 4W, two core resets bring an
old number back into the window. Block 0 is delivered, block 1 is lost
and two core resets follow with the blocks between them lost. The second
restart block then falls in [e - W, e) and is taken for a copy. With the
ack for block 0 held back instead, the same two resets let it mark the new
block 0 acked. A core reset moves numbering on by at most 2W while an ack
is held or while the receiver misses every block, so either failure needs
more than (4096 - W) / 2W core resets, which is 32 or more at W = 64 and
64 or more at W = 32. Two SPI writes are at least 2.4 us apart, so at most
seven core resets fit into the 29.3 us round trip and held acks are safe.
A receiver that has missed the restart blocks of 32 core resets in a row
can still take the next one for a copy. The specification states this
limit, so software must not keep repeating CORE_RESET while the link is
down. The model uses a range of 8W, which needs four resets, and allows
two.

4.2 Pipeline model
------------------

**Read before the copy.** The nack budget of the unit interfaces
document, section 6, reads word 0 in the block_start cycle, while the
framer writes it in the cycle after copy_start. In the first new block
after reset the link reads slot 0 before word 0 is written, and it would
send the old header of that slot. A read one cycle after block_start
meets the write of word 0 in the same cycle. The specification therefore
keeps the read two cycles after block_start, as section 4 of that
document says, and the nack budget becomes 8 or 9 cycles. If the framer
wrote word 0 in the copy_start cycle and the link read from the next
cycle, the budget would be 7 or 8 cycles, and a run with that timing found
no error in 195,055 states.

**Read rate.** Section 4 of the unit interfaces document reads one word
every two core cycles. The gearbox then takes a word before the low half
of the previous one has left, and the model stops with a gearbox overrun
after 9 cycles. The link must read one word every four core cycles.

**New block in the nack's cycle.** On an idle link a block that the
framer closed one cycle before the nack is chosen in the nack's own
cycle, because the resend scan sees the nack only in the next cycle. The
new block starts first and the resend follows it one block later. The
9-cycle bound therefore holds when no block is chosen in the nack's cycle.

**Older block timed out in the nack's cycle.** Block 0 times out on the
tick of the cycle in which block 1 is nacked. The oldest resend goes
first, so block 0 starts and block 1 follows it. The bound therefore
applies to the first resent block.

**Acks in consecutive cycles.** Block 0 times out in the nack's cycle and
its ack arrives in the next cycle. Block 0 is chosen, the choice is
dropped at block_start and the link chooses again, so block 1 starts one
cycle late and its first halfword comes in the tenth cycle. The bound therefore relies on ack
words at least two cycles apart, which the 100 ns ack word guarantees.

5. Testbench cases
==================

Each counterexample is a case for the top-level testbench, listed below
with its event sequence and the outcome that the testbench checks.

======================  ==================================================  =============================================
Case                    Event sequence                                      Outcome
======================  ==================================================  =============================================
Restart copy            rst_n or CORE_RESET, first block sent, its ack      Restart block delivered once, released once
                        held past the timeout, block sent again
Ahead of restart        CORE_RESET in traffic, restart block lost on the    Later blocks unanswered until the restart
                        link, later blocks received                         block is resent, all delivered in order
Second rst_n            rst_n, first block delivered, rst_n again, quiet    Restart idle pattern on the link, new block 0
                        time                                                delivered as a new start
CORE_RESET in quiet     rst_n with acks held for blocks 60 to 70,           No held ack marks a new block acked
                        CORE_RESET 10 us later, held acks released after
                        numbering resumes at 64
Held ack, four resets   One ack held, CORE_RESET four times at the          Ack ignored
                        fastest SPI rate in traffic, ack released
Nack latency            Nack on an idle link, once in each clk_link phase   First halfword of the resent block in the
                                                                            output register 8 or 9 core cycles after
                                                                            the nack's ack_valid, by phase
New block and nack      Framer closes a block one cycle before the nack's   New block first, resent block directly after
                        ack_valid on an idle link
Timeout and nack        Older block times out on the tick of the nack's     Older block first, nacked block directly after
                        cycle
First new block         First block after reset, window empty               Header of the new block in the first halfwords
======================  ==================================================  =============================================

6. Mutation results
===================

The mutants check of the sign-off drew 52 mutants of the release 2.0 RTL.
It proved two of them equivalent and caught 45, and five passed every
testbench run. One of the five is now killed by a check added to an
existing run, and four cannot change what the pins show as the interface
specification samples them. Four mutants that survived the earlier run
full3 are caught by the checks added for them. Each killed mutant was
applied by hand to a copy of the RTL and run with the RTL assertions off,
as the sign-off reads the RTL. ``tests/cases/bench/mutants.py`` repeats
these runs under build/mutant_tests.

6.1 Added checks
----------------

The checks added to the testbench are listed below with the run that
holds them. No run was added, because the sign-off allows twelve.

======================  ===================  ==========================================  ==========================================
Case                    Run                  Event sequence                              Outcome
======================  ===================  ==========================================  ==========================================
Hand-over after reset   test=resets_minimum  Every port takes 128 words, FE_RESET and    Each fragment delivered within 1.7 us
                                             then CORE_RESET clear the buffers, one      plus CLOSE_IDLE plus 192 core cycles
                                             fragment of 1 to 4 words per port           of its frame's end (4.9 us)
Test mode capture       test=spi_registers   test_mode high, 20 ns test clock on         ID reads 0x4C52, every pN_xoff low
                                             clk_core, clk_fe and spi_sck held low,
                                             ID read over SPI on the test clock
One-step release        test=window_full     Full window, every block but base and       WINDOW_BASE = base + 62
                                             base + 62 acked, then base, snapshot
                                             8 core cycles after the word is checked
Release sweep           test=window_full     Full window acked except at 10 gaps, then   Base moves by 1, 2, ..., 10 and then 9,
                                             base and each gap in turn, each read back   every step read back as it happens
Random start            test=resets_minimum  Every variable random at time 0, first      Whole run passes
                                             rst_n with test_mode high
Fragment switch         test=xoff_limits     A block held in the quiet time, 13          The block after the held one starts
                                             one-word fragments on port 1 behind it.     within 3 core cycles of the same time
                                             Then in a second quiet time one fragment    in both cases (96 core cycles after
                                             of 25 words behind it                       the held one)
======================  ===================  ==========================================  ==========================================

The snapshot of the one-step release is timed from the ack's last nibble.
The word is checked one clk_fe cycle later, crosses in up to three core
cycles, marks its slot in the next and moves base in the one after. The
SPI write lands three core cycles after that and the copy follows it by
three or four, so a release that takes several cycles shows a base short
of its target.

Both cases of the fragment switch check pack 26 halfwords when the held
block starts at the end of the quiet time. CLOSE_IDLE is 64, so the block
that takes them closes after the held one has ended, and its start moves
with the packing time. Backlogs of one-word fragments cannot show a slow
switch, because the framer packs a full block of them in about 50 of the
64 core cycles even at four core cycles per fragment.

6.2 Results
-----------

The table below gives the mutants that passed every testbench run in the
mutants check of the release 2.0 RTL, numbered as in that check, and those
of the earlier run full3, renumbered where the same mutant was drawn under
a new number. The Run column gives the run in which the mutant survived. A
killed mutant is given with the failure that the mutated copy printed. The
front-end clock multiplexer was not drawn, but its select stuck at 0 is
covered by the same check as that of the SPI clock multiplexer.

====  =====  ==============================================  ==========================================================
No.   Run    Mutant                                          Outcome
====  =====  ==============================================  ==========================================================
0     full3  publish_pointer of port 3 not reset             Killed by test=resets_minimum: port 3 fragment delivered
                                                             8550 ns after its frame ended, limit 4900 ns
12    2.0    First stage of the bridge core reset            Equivalent (6.3)
             synchronizer not reset
16    2.0    snapshot_toggle_seen of the front-end           Equivalent (6.3)
             settings copy not reset
19    full3  Select of the SPI clock multiplexer stuck at 0  Killed by test=spi_registers: ID reads 0x0000 in test mode
94    full3  Release scan, pair node 4 ignores bit 9         Killed by test=window_full: WINDOW_BASE reads 0x144 after a
                                                             release of 9, 0x13A expected
96    2.0    Port 1 chains no header read in the cycle of a  Killed by test=xoff_limits: 13 one-word fragments on port 1
             first rd_en (header_count != 2'd3 inverted)     pack 18.0 core cycles later than one of 25 words
98    full3  Release scan, lower half of level 3 node 0      Killed by test=window_full: WINDOW_BASE reads 0x015 after
             never zero (No. 97 in full3)                    the one-step release, 0x03E expected
102   2.0    fragment_done stuck at 1 in fragment_accept     Equivalent (6.3)
             of port 0
107   2.0    core_freeze stuck at 0 in start_resend          Equivalent at every link_clk sample (6.3)
             (No. 106 in full3)
--    full3  Select of the front-end clock multiplexer       Killed by test=spi_registers: every pN_xoff high in test
             stuck at 0                                      mode with clk_fe held
====  =====  ==============================================  ==========================================================

Every numbered row of full3 was drawn again for release 2.0 and caught
there by the checks of 6.1.

A lost reset is simulated as the sign-off draws it, with the flop still
clocked while its reset is asserted. Without its reset, publish_pointer
walks from its old count to zero at one step per clk_fe cycle before the
first new word is published, 384 cycles (9.6 us) from a count of 128.

Without the term, port 1 issues no header read in the cycle of a first
rd_en when a read returns, because the port never holds three headers at
a return. The next read waits for a cycle without a payload read, so
fragments of one word leave the port every four core cycles instead of
two, and frag_next_ready is low at their first rd_en.

6.3 Equivalent mutants
----------------------

**No. 12.** The first stage loads 1 on every clk_core edge, so the core
side of the port and ack buffers leaves reset one core cycle early after
rst_n, CORE_RESET or FE_RESET. The front-end side of the buffers is still
in reset then and stays so for at least two more clk_fe cycles, so no
fragment is published and no ack word is buffered. No port announces a
fragment and the framer issues no read, so every flop of the core side
keeps its reset value through the extra cycle. The ack buffer's
reader_running flag follows this reset into the front-end domain and is
high before the front-end side leaves reset in either case. In test mode
the synchronizer is bypassed.

**No. 16.** The flop keeps loading its synchronized snapshot toggle while
rst_n holds the front-end settings copy in reset, where that toggle is 0,
its reset value. The copy stays in reset for at least two clk_fe edges
after rst_n rises, so the flop is 0 when the reset ends. A reset in test
mode without test clock edges can leave the old value for one cycle. It
then copies counters that are still zero and raises the front-end
acknowledge for one cycle, which SNAPSHOT_DONE shows only between the
third and fourth test clock edges, while the one SPI transfer of test mode
loads its read value on the eighth.

**No. 102.** word_valid is set only in FRAME_ACTIVE, on a cycle in which
the fragment is not done, so the state is still FRAME_ACTIVE whenever a
word is valid. There a CRC word makes fragment_done true, so
fragment_done && crc_word equals crc_word in every state that the reset
leads to. Both registers are cleared by the same reset.

**No. 107.** Without the term a resend can start inside the four-cycle
freeze before a core reset, which CORE_RESET always reaches because it
stays set for at least 1 us. The block's first halfword reaches the link
output register three core cycles after its start at the earliest, which
is the clk_link edge at which core_reset_enter resets the link domain,
and the core reset clears the block's state, the window state and the
counters on the same edge. Base, next, the window count and the quiet
counter are held during the freeze, and a resend start writes none of
them. The RTL shows a link_frame pulse of no width at that edge, which no
link_clk sample can see, because link_clk rises 10.71 ns after the edge.
The unmutated RTL shows the same pulse when the resend starts one cycle
before the freeze. A trial sweep of CORE_RESET across a resend start,
added to test=nack_latency and then removed, found it there at
279053.5 ns with seed 8. A check on such pulses therefore cannot tell the
two apart.

6.4 Random start
----------------

test=resets_minimum starts from random values. Its plusargs add
``+verilator+rand+reset+2 +verilator+seed+3``, and the build uses
``--x-initial unique``, so Verilator draws every variable without an
initial value from that seed. The log prints the start state and a probe
word drawn the same way, because the bench cannot tell which of several
``+verilator+seed`` arguments Verilator took (the sign-off puts its own
first). The local runner writes the plusargs of each run as the first
line of its log. The first rst_n falls with test_mode high, because a
simulator clears a flop on the falling edge of its reset pin and a random
start can leave a reset synchronizer input already low. In test mode
every reset pin follows rst_n.

What the random start sets is given below.

======================================  ===========================================================
Part                                    Start value
======================================  ===========================================================
Flops and latches of the RTL            Random, one value per variable and instance
Clock gate latches of the kit models    Random
SRAM words (port and replay buffers)    Random, but every word of one array gets the same value
Ack buffer entries                      Random, every entry of the array the same value
SRAM output registers                   Random
Testbench variables of 2-state types    0
======================================  ===========================================================

A missing reset shows in this run only where the flop's old value
reaches a pin. The missing resets No. 12 and No. 16 cannot, and the lost
reset of publish_pointer after power-up only delays the first fragments
inside the quiet time. It is found by the hand-over check after the domain
resets instead.

6.5 Release 2.1 draw
--------------------

The functional clock gates of release 2.1 changed the text of many
expressions, so the mutants check drew anew. On commit 706f681 it drew
52 mutants, proved two equivalent and caught 27 of 30 over all modules
and 18 of 20 in control logic, against bars of 26 and 14. The five that
passed every run are given below.

====  ============================================  ==========================================================
No.   Mutant                                        Outcome
====  ============================================  ==========================================================
6     Test pin of a functional gate (port 0's       Not caught by the testbench, which never shifts. In shift
      u_cg_ahead) stuck at 0                        the gate would close whenever its enable is low and the
                                                    bank would drop out of its chain. The shift group check
                                                    fails on a database with one gate's test pin cut
                                                    (bad-input case group_gate_shut), and the scan shift
                                                    simulation runs every chain on the netlist
12    First stage of the bridge core reset          Equivalent (6.3), as in release 2.0
      synchronizer not reset
16    snapshot_toggle_seen of the front-end         Equivalent (6.3), as in release 2.0
      settings copy not reset
91    '!fragment_done' stuck at 1 in the word       Proved equivalent at unit level, below
      gate's enable of port 2
109   core_freeze stuck at 0 in '!core_freeze' of   The same change as No. 107 of release 2.0, now also
      the block choice, which start_resend and the  reaching the resent-block total's gate, which counts only
      resent total's gate read                      after the freeze ends. Equivalent by the argument of 6.3
====  ============================================  ==========================================================

**No. 91.** The mutant also opens the word gate when a fragment ends
three nibbles into a word, so the word register takes ``{assembly,
data_capture}`` in that cycle. In the cycle of a CRC word the nibble
count is 0, so both enables are low there. Every reader of ``word``
(the fragment check, the CRC update, the payload count and the buffer's
write data) is qualified by ``word_valid``, which is set only in the
cycle after a load that the original enable makes too, so no output sees
the extra load. The proof of the sign-off did not decide it within its
time.

The mutant was then proved equivalent at unit level by ``sh
tests/cases/port_rx_word_gate/run.sh`` (also part of ``make
unit-tests``). A miter of the port receiver (PORT_INDEX 2) against a
copy with the mutation, made from the RTL by a text edit at run time,
compares every output and the buffer's inputs in every step, with the
write data compared only while the write enable is asserted. The three
clocks are free and independent, the functional gates are modelled as
the kit cell's latch and AND gate, scan_en is held low, and every reset
is asserted in the first step and free after it. SymbiYosys proves the
miter by k-induction (smtbmc with yices, depth 16, 35 s), strengthened
by assertions that every other register is equal and that the word
register is equal while ``word_valid`` is set. A cover task shows the
two word registers differing at step 12. The same proof fails from reset
on two copies that are not equivalent (the word register loaded one
nibble early, and the buffer written in a fragment's last cycle). Shift,
the buffer macro itself (both receivers read one free value in its
place) and the receiver's own assertions are not part of the proof.

7. Running the models
=====================

``make model`` runs rumur on each model, compiles the verifier with
``cc -O2 -mcx16 -pthread`` and runs it under a limit of 300 s. A model
fails on any error, on a run past the limit, or when rumur is not
installed (Debian package rumur). The make fragment installs nothing and
writes its logs under build/model. It is not part of CI.
