..
   ----------------------------------------------------------------------------
   rel11.rst    Release 1.1 patch, development run and release run
   ----------------------------------------------------------------------------

==========================================
Runs dev11 and rel11: release 1.1
==========================================

Release 1.1 fixes two faults of release 1.0 that a functional review of
its RTL against the interface specification found (design review, F1 and
F2) as a late change on release 1.0's routed database. Release 1.0's RTL,
bench, constraints and flow scripts stay as they are. The RTL, bench and
capture constraint changes are ``eco/release_1_1.patch``, which ``make``
applies to a copy in build/rel11/src. ``flow/release_1_1.tcl`` makes the
change in release 1.0's final database, and ``signoff/lorca_llr_rel11.toml``
signs the result off against the same locked limits, with a frozen table
against release 1.0's final database.

1. The change
=============

The patched RTL was synthesized with release 1.0's settings (variant
rel11, ``make rel11-synth``). A structural comparison of the two netlists
register by register, down to registers and ports, found 2,836 of 3,736
endpoints changed, nearly all of them in logic that the patch does not
touch, because ABC maps the whole flat design again. A comparison of the
two RTL designs with Yosys's equiv_simple (asynchronous resets turned into
data first) left 18 points unproven, among them snapshot_done outside the
change, and reported the ack capture registers equal although their D
input or reset had changed. Neither comparison was kept as a patch list,
so the patch script makes the RTL change by hand, by query in the
database, and sign-off's equivalence check proves the patched layout
register by register against the patched synthesis.

The change touches the registers below and nothing else.

=====================================  ==========================================  ===========================
Register                               Change                                      Cells added
=====================================  ==========================================  ===========================
u_portN.frame_capture, N = 0 to 5      Resets to 1: stored inverted, an inverter   2 each (12)
                                       at D and one behind Q for its readers;
                                       the scan chain keeps the stored value
u_ack_rx.aligned (new)                 Scan flop of the ack capture's shift        1 flop, 1 gate at D
                                       group, set once ack_frame is seen low;
                                       put into chain 0 ahead of frame_capture
u_ack_rx.frame_capture                 D is ack_frame and aligned                  1 gate at D
u_ack_rx data_capture, frame_capture,  Reset from the front end's chip reset       3 buffers of at most 7
nibble_index, word_high, aligned       (rst_chip_fe_n) instead of the bridge        loads
(20 flops)                             reset
=====================================  ==========================================  ===========================

The patch stage (``make rel11-patch``) reads release 1.0's final database,
removes the fillers, locks every other cell, adds the 18 cells beside the
registers that they serve, legalizes them, routes the 41 changed nets
incrementally, repairs hold one corner a session and antennas, and fills
again. The chain order file gets the new flop (``eco/scan_chains.py``).
Its log, in run dev11:

.. code-block:: text

   [INFO FLW-0940] Release 1.0: setup 0.051 ns, hold 0.293 ns
   [INFO FLW-0958] 97783 fillers removed.
   [INFO FLW-0945] 29311 start cells locked.
   [INFO FLW-0956] Scan enable of the aligned flag from net4913, 226.1 um away.
   [INFO FLW-0950] 18 cells added, 0 removed.
   [INFO FLW-0951] 41 nets routed again.
   [INFO FLW-0990] 1 endpoints miss hold by the margin of 0.1 ns.
   [INFO FLW-0992] 1 delay cells inserted at 1 pins.
   [INFO FLW-0940] After the hold repair: setup 0.048 ns, hold 0.293 ns

Every scan enable net near the ack capture already had the 8 loads that
Liberty allows, so the new flop takes its enable from the nearest net with
room, 226 um away. The one hold miss is not the patch's. Release 1.0's
worst hold path (SRAM 1 A_DIN[16], +0.094 ns at the fast corner in func
and capture) lies under the flow's hold margin of 0.1 ns, and the repair
put one delay cell on it.

2. The bench against both releases
==================================

The release 1.1 bench (in the patch) adds the reset cases of the review
to the existing runs: a fragment across FE_RESET, CORE_RESET and rst_n in
``test=resets_mid_traffic``, an ack run across CORE_RESET at each nibble
phase in ``test=resets_minimum``, and an ack run across FE_RESET at each
phase and across rst_n in ``test=stale_acks``. ``make rel11-bench-faults``
runs it on release 1.0's RTL and passes only when exactly those three runs
fail:

.. code-block:: text

   resets_mid_traffic     0.62 s  FAIL  BENCH FAIL resets_mid_traffic: fragment across FE_RESET: PORT_DISCARDED_0 is 1, expected 0 at 135358.4 ns
   resets_minimum         6.41 s  FAIL  BENCH FAIL resets_minimum: ack run across CORE_RESET, phase 0: ACK_ERRORS is 24, expected 1 at 1296030.5 ns
   stale_acks             1.13 s  FAIL  BENCH FAIL stale_acks: ack run across FE_RESET, phase 0: ACK_ERRORS is 21, expected 0 at 312955.1 ns
   9 passed, 3 failed
   FAULTS CAUGHT: resets_mid_traffic resets_minimum stale_acks

On the patched RTL every run passes (24.4 s for the twelve runs), and the
target fails there with ``FAULTS MISSED``. The release 1.0 bench still
passes all twelve runs on release 1.0's RTL. Each run stops at its first
failure. A copy of the bench whose failures did not stop the run showed
the release 1.0 faults at FE_RESET phases 0, 2 and 3 (phase 1 met a word
boundary), at all four CORE_RESET phases, in both rst_n ack runs and in
all three fragment cases.

The checks allow what the specification leaves free and nothing else: an
ack word that ends within 250 ns after the write that sets or clears a
reset bit can be taken or dropped, so ACKS_IGNORED is checked against a
range, while ACK_ERRORS, ACKS, NACKS and the port counters are checked
exactly. Run words are numbered half the sequence space from base, so a
correctly framed word is always ignored and any change of ACKS or NACKS
shows a word framed wrongly.

3. Run dev11
============

Run dev11 is the patch stage, its finishing steps and GDS, ``make checks``
on the patched database and one ``signoff run`` of the release 1.1
configuration with ``--record``, on the build folder of run clean1, whose
release 1.0 database is release 1.0's (run rel1). The stages of release
1.0 did not run again; only their clock checks ran, because the checked
out scripts were newer than their stamps. The sign-off run ended:

.. code-block:: text

   FAIL  frozen       9 of 10 items passed, 303 s
           fail listed: 1 frozen.except names that match no change: FILLER*
   FAIL  clocks       28 of 30 items passed, 707 s
           fail port_skew/capture/slow_1p08V_125C/clk_test: 0.97883 ns (at most 0.6), u_core.u_clock_reset.shift_phase_count[0]$_DFF_PN0_/CLK at 1.45, mean 2.429; 4 of 3284 port registers over
           fail port_skew/capture/typ_1p20V_25C/clk_test: 0.62451 ns (at most 0.6), u_core.u_clock_reset.shift_phase_count[0]$_DFF_PN0_/CLK at 0.9172, mean 1.542; 2 of 3284 port registers over
   SIGNOFF FAIL lorca_llr_rel11 (not signed off): 27 passed; failed: frozen, clocks; open: routing; not applicable: rebuilt, levels, faults, record

Every other check passed, equivalence (6 of 6) and slack (63 of 63) among
them. The frozen table had listed the fillers as an exception, but the
check counts no filler as a changed cell, so the exception matched nothing
and was removed. The frozen figures were 19 cells added (the patch's 18
and one delay cell), none removed, resized or moved, and 101 nets routed
again; they became the configuration's goals.

With rst_n timed in capture, every register whose reset pin it reaches
through the test bypass counts as a port register of rst_n. Four of 3,284
lay more than 0.6 ns from the mean clock arrival at the slow corner: the
shift phase counter (two flops on the test clock root, 1.45 ns against a
mean of 2.43 ns) and the link reset synchronizer (two flops on the divided
link clock tree, 3.11 ns). Their recovery and removal are timed at their
own clock arrival against the tester's window, so the configuration names
them under [[timing.offset]] with that reason.

``make checks`` passed every check but the exception check, which still
counted rst_n as unclocked in capture:

.. code-block:: text

   EXCEPTIONS FAIL: rst_n is counted as unclocked, but no set_max_delay -ignore_clock_latency and set_false_path -hold from it alone replace its checks in capture

``scripts/exceptions.mk`` now takes the modes in which the unclocked ports
are unclocked (EXCEPTIONS_UNCLOCKED_MODES, every mode by default), and the
release 1.1 checks name func and shift. The check then passed, with no
excepted endpoint in capture; the run above is its failing case.

4. Run rel11, the release run
=============================

Release 1.0 was first rebuilt from an empty build folder: ``make gds`` from
a clean clone of commit ae79843, whose release 1.0 files are those of the
release 1.1 commit, at 8 threads, from 03:48 to 06:07 while other jobs ran
on the machine. Its ECO stage gave release 1.0's figures again (setup
+0.133 ns before the ECO, 17 hold cells). Run rel11 is then ``make
signoff-rel11`` from a clean clone of commit d75ba9d in that build folder,
started at 06:13. No stage of release 1.0 ran again, since no input's
content differed; its clock checks and the release 1.0 GDS were redone,
because the checked out scripts were newer than their stamps. The release
1.1 stages all ran: synthesis, the patch stage (06:29 to 06:49, with the
same log lines as run dev11), finishing and GDS (to 06:54), then the
project's checks beside the sign-off run, and the views.

The run ended after 5,222 s with these lines (the checks' log follows the
verdict, since they ran beside it):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 179 s
   PASS  frozen       9 of 9 items passed, 238 s
   PASS  clocks       30 of 30 items passed, 257 s
   OPEN  routing      5 of 6 items passed, 584 s
   PASS  drc          3 of 3 items passed, 2779 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN lorca_llr_rel11 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults
   Checks passed
   VIEWS PASS

The record check compared the run's figures with those that run dev11
wrote from clean1's build folder, and every figure agreed. The frozen and
goal figures were 19 cells added, 0 removed, 0 resized, 0 moved and 101
nets routed again. The figures against release 1.0 are given below.

==============================  ==================  ==================
Figure                          Release 1.0 (rel1)  Release 1.1 (rel11)
==============================  ==================  ==================
Setup WNS, func slow            +0.051 ns           +0.048 ns
Hold WNS, worst mode            +0.093 ns           +0.102 ns
Timed endpoints                 24,200              24,199
Excepted endpoints              14,274              7,582
Exceptions                      24                  22
Power, func workload            52.19 mW            52.19 mW
Static IR, func, VDD / VSS      3.40 / 2.77 mV      3.40 / 2.77 mV
clk_fe insertion, XOFF, slow    2.349 ns            2.352 ns
scan_en margins, slow           1.288 / 0.507 ns    1.288 / 0.507 ns
Shift group separation, slow    18.706 ns           18.706 ns
Verdict                         SIGNOFF OPEN        SIGNOFF OPEN
==============================  ==================  ==================

The excepted endpoints fell by 6,692 because capture no longer cuts
rst_n's checks: its recovery and removal are timed at every reset pin.
The hold gain is the delay cell on release 1.0's worst hold path. The
results document, the pinout and the layout picture were generated from
this run; the pinout did not change.

5. Not done
===========

- The patch stage saves its final database and the hold repair's starting
  copy, but not a database after each of its steps.
- The register comparison that chose the patch is the manual reading of
  the RTL change; the two automatic comparisons above were not clean
  enough to use, and sign-off's equivalence check is the proof.
- Release 1.0 was rebuilt from ae79843 before the release 1.1 commit
  existed, in the folder that run rel11 then used; its stages did not run
  again at d75ba9d because their inputs were the same.
