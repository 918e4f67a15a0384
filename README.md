# Lorca-LLR

Lorca-LLR is a full chip in IHP SG13G2 that sits between six detector
readout chips and one DAQ transceiver. Each readout chip sends
CRC-protected fragments as 4-bit nibbles at 40 MHz. The chip checks and
buffers them in six 256x16 port SRAMs, packs them round-robin into
numbered 64-byte blocks, keeps the last 64 blocks in four 256x32 replay
SRAMs and sends them on a 16-bit link at 70 MHz with a forwarded clock.
The DAQ side acks or nacks every block, and nacked or timed-out blocks are
sent again in order, ahead of new ones. The core runs at 140 MHz. The die
is 2410 um square with an 86-pad ring, and the design has full scan in
eight chains with four-phase staggered shift.

![Final layout, GDS of release 1.1 (run rel11)](doc/layout.png)

## Releases

The releases are given in the table below. Each is built and signed off by
one `make` target from a clean clone of its commit.

| Release | Commit | Target | Run | Verdict | Change |
|---|---|---|---|---|---|
| 1.0 | 33f6024 | `make signoff` | rel1 | SIGNOFF OPEN, routing 'tool:' row only | First release |
| 1.1 | d75ba9d | `make signoff-rel11` | rel11 | SIGNOFF OPEN, routing 'tool:' row only | Receivers that leave reset in mid-traffic (design review F1, F2), as a late change on release 1.0's layout; rst_n timed in capture |

Release 1.0's RTL, bench, constraints and flow scripts are unchanged in
later commits, so `make signoff` still rebuilds and signs off release 1.0
(`runs/rel1.rst`). Release 1.1 keeps them too. Its RTL, bench and capture
constraint changes are the patch `eco/release_1_1.patch`, which `make
rel11-source` applies to a copy in build/rel11/src. `flow/release_1_1.tcl`
makes the change in release 1.0's final database: 18 cells added beside
the registers that they serve, no start cell moved, resized or removed,
and 41 nets routed again. `signoff/lorca_llr_rel11.toml` signs it off
against the same locked limits, with a frozen table against release 1.0's
final database (ports, pins, pin order, outline, placement and the
TopMetal layers) and the patch's counts as goals. `make signoff-rel11`
rebuilds release 1.0 from its own files, patches it, and runs the
project's checks, the whole sign-off and the views of release 1.1
(`runs/rel11.rst`).

In release 1.0 the ack receiver counted nibbles from the first cycle after
CORE_RESET, FE_RESET or rst_n ended, so a run of back-to-back ack words
across such a reset was framed wrongly, and a port that left reset with its
frame high counted a discarded fragment. Release 1.1 keeps the nibble
phase through CORE_RESET and FE_RESET, waits for ack_frame to fall after
rst_n and ignores a frame in progress at a port's release (interface
specification, sections 2.2, 4.1, 4.3 and 5). `make rel11-bench-faults`
shows the release 1.1 bench failing on release 1.0's RTL in the three runs
that hold those cases.

## Status

The design is **not signed off**. The whole sign-off run of release 1.1
(run rel11) ends in `SIGNOFF OPEN lorca_llr_rel11 (not signed off): 30
passed; open: routing`, as release 1.0's did. The one open item, in
`signoff/pending` under both configurations, starts with 'tool:'. The
routing check's top-layer item counts the 68 signal ports, whose pins are
their bond pads on TopMetal2, as routing above Metal5. No signal wire is
above Metal5, and `make check-top-layer` stands in for that item and
passes. Every other sign-off check passes, the frozen table and the goals
of the patch among them. The project's own checks on the release 1.1
database all pass, and so does `make rel11-views`.

Open and known:

- The routing top-layer item ('tool:' row), as above.
- The CRC-3 of the ack word misses about one random multi-bit error in
  eight, and a corrupted ack can release a block that the receiver never
  got. This is a known limitation of the ack format (interface
  specification, section 4.1); the format stays.
- After rst_n the ack receiver takes no word until the DAQ side has held
  ack_frame low for one clk_fe cycle, which the receiver rules require
  within the quiet time. A DAQ side that breaks the rule loses every ack.
- Four sampled mutants survive in both releases; each is argued
  equivalent in the protocol models document, section 6. `resets_minimum`
  starts from a random state, but Verilator gives every word of one SRAM
  array the same random value, and the bench's own two-state variables
  start at 0.
- The release 1.1 bench checks the ack words that end within 250 ns of a
  reset write only by a count range, as the specification allows either
  outcome there, and its rst_n case covers two release phases. Its
  `resets_mid_traffic` run (like release 1.0's) fails for some seeds other
  than the signed-off one, on a bench fault: a forced ack for base after a
  nack that the front-end reset dropped.
- With rst_n timed in capture, four registers on the test clock root and
  the link tree lie over 0.6 ns from the mean clock arrival of rst_n's
  registers; they are listed under [[timing.offset]] with their reason.
- The Liberty views give no arcs for link_data, link_frame and link_clk,
  whose clocks are generated inside the chip, so their timing is given in
  the results instead (integration notes, section 1).
- The XOFF flops' clk_fe insertion is 2.352 ns at the slow corner against
  2.4 ns, the closest own-check margin.
- The clock tree stage's timing repair still runs with both corners in one
  session, where the forwarded clock's latency mixes them; the route
  stage's hold repair and the ECO stages time one corner a session at
  sign-off's parasitics and agree with sign-off (`runs/eco.rst`, section 7).
- The patch script repeats the set-up lines of release 1.0's ECO script,
  which stays unchanged, and the bad-input scripts of the checks under
  `tests/cases/` repeat a small `expect_fail` helper each (`duplicates`).

## Targets

The targets against the measured figures of release 1.1 are given below.
Every figure comes from its release run, rel11, on commit d75ba9d.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, every mode and corner | WNS >= 0, clk_core at 7.142 ns | +0.048 ns (func, slow) | sign-off slack |
| Hold, every mode and corner | >= 0 | +0.102 ns (capture, fast) | sign-off slack |
| rst_n recovery and removal in capture | timed against the tester window | in the capture slack above | sign-off slack |
| Link data window, slow | 6.4 ns setup, 1 ns hold at link_clk | setup +1.020 ns, hold +2.531 ns of slack | `make timing-summary` |
| Throughput | <= 64 core cycles per block | 64.00 | sign-off bench |
| Testbench | every run passes | pass, 17 of 17 items | sign-off bench |
| Faults F1 and F2 | the release 1.1 bench fails on release 1.0 | 3 runs fail on 1.0, all pass on 1.1 | `make rel11-bench-faults` |
| Mutants | 26 of 30 and 14 of 20 in control | 28 of 30 (93.3%), 18 of 20 in control (90%) | sign-off mutants |
| Coverage | 90% of lines and branches | lines 99.7%, branches 99.4% | sign-off coverage |
| Gate-level simulation | every run on both netlists | pass, 24 of 24 items | sign-off gatesim |
| Equivalence, patched layout against patched synthesis | proved | pass, 6 of 6 items | sign-off equiv |
| Frozen release 1.0 layout | ports, pins, order, outline, placement, TopMetal layers | pass, 9 of 9 items | sign-off frozen |
| Patch size | at most 19 cells added, none moved, resized or removed | 19 added, 0 moved, 0 resized, 0 removed, 101 nets routed again | sign-off goals |
| Clocks, slew and port skew | 150 ps; port registers near the mean | pass, 30 of 30 items | sign-off clocks |
| Electrical | Liberty's slew, capacitance, fanout 8 | pass, 28 of 28 items | sign-off electrical |
| DRC, density rules on | clean | pass, 3 of 3 items | sign-off drc |
| LVS | clean | pass, 23 of 23 items | sign-off lvs |
| Static IR, func | 19.2 mV at the load (24 mV at 1.25 x) | VDD 3.40 mV, VSS 2.77 mV | sign-off ir |
| Static IR, shift | 24 mV at 1.25 x the shift load | VDD 3.05 mV, VSS 1.82 mV (typical) | `make check-shift-ir` |
| Power, func workload | reported | 52.2 mW | sign-off power |
| clk_fe insertion, every flop | <= 3.5 ns | 2.768 ns slow | `make check-fe-insertion` |
| clk_fe insertion, XOFF flops | <= 2.4 ns | 2.352 ns slow | same |
| Shift group edge separation | >= 15 ns | 18.706 ns slow | `make check-shift-groups` |
| Largest shift group | <= 30% of flops | 27.8% | same |
| scan_en against the tester window | settled before the next edge | 1.288 ns setup, 0.507 ns hold margin, slow | `make check-scan-en` |
| Scan shift through every chain | data out equals data in | pass, eight chains, aligned flag in chain 0 | `make check-scan-shift` |
| Timing exceptions | none inside one clock; SCD timed in shift only; none on rst_n in capture | pass | `make check-exceptions` |
| Pinout | table equals the database | pass, 86 pads | `make check-pinout` |
| Signal layers | Metal1 to Metal5 | no signal wire above Metal5 | `make check-top-layer`; 'tool:' row |
| Die | at most 5,808,100 um2 | 2410 x 2410 um, 5.81 mm2 | sign-off goals |

The measured results are given in full in the results document
(`doc/results.rst`, generated from run rel11), the pads in the pinout
(`doc/pinout.rst`) and the board and tester rules in the integration notes
(`doc/integration.rst`). Release 1.0's figures are in `runs/rel1.rst`.

## Documents

| Document | File |
|---|---|
| Interface specification | doc/interface.rst |
| Architecture plan | doc/plan.rst |
| Pinout | doc/pinout.rst |
| Results | doc/results.rst |
| Integration notes | doc/integration.rst |
| Unit interfaces | doc/units.rst |
| Protocol models and mutation results | doc/protocol_models.rst |
| Design review findings | doc/design_review.rst |
| Run records | runs/ |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `lorca_llr` is the chip top with its pads |
| tb/, model/ | Top-level testbench and its reference model |
| model/murphi/ | Murphi models of the retransmission protocol |
| constraints/ | SDC by mode: func, shift, capture, and the flow's wrapper |
| flow/ | OpenROAD-flow-scripts settings, the project's Tcl hooks, the ECO stage, the release 1.1 patch stage and the views |
| scripts/ | The project's own checks and the generators of the pinout and results |
| signoff/ | Sign-off configurations of both releases, their shared chip settings, the locked limits and the pending list |
| doc/ | Specification, plan, pinout, results, integration notes and reviews |
| runs/ | Run table and run records |
| tests/cases/ | Unit testbenches and the bad inputs of the project's checks |
| eco/ | Release 1.1: the patch to release 1.0's sources, its make stages and the chain order update |

## Tools

The build needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with read_slang, OpenROAD, OpenSTA, Verilator 5, Icarus
Verilog, KLayout and the `signoff` command, which is the project's
sign-off. `make model` also needs Debian's `rumur` package.

## Test

    make ci

This runs `signoff run --only lock,design,bench,coverage,mutants` on both
releases (`signoff/lorca_llr.toml` and, with the patch applied,
`signoff/lorca_llr_rel11.toml`), the flow through global placement with
its checks, the floorplan and scan check, and `signoff run --early` on the
placed database. `make bench`, `make unit-tests`, `make lint` and `make
model` run the other tests of release 1.0's sources.

`make signoff` rebuilds release 1.0 to GDS (through its ECO stage) and runs
the project's own checks (`make checks`), the whole sign-off and `make
views`. `make signoff-rel11` does the same for release 1.1 on top of it.
Both sign-off runs compare their figures with `runs/signoff.csv` and fail
on a drift; `make signoff-record` and `make signoff-rel11-record` renew the
record after a change that is meant to move it. `make results
RESULTS_RUN=NAME` writes the results document from a run. Release 1.0's
database is the ECO variant's (`build/flow/results/.../eco/`), release
1.1's the rel11 variant's.
