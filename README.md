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

![Final layout, GDS of release run rel20 (commit 79cd94b)](doc/layout.png)

## Releases

The releases are given in the table below. Each is built and signed off
by one `make` target from a clean clone of its own commit. Release 2.0
is the current hand-off and is built by `make signoff` in a clone of
79cd94b. Main now holds release 2.1, which is in development and not yet
released (see Status).

| Release | Commit | Target | Run | Verdict | Change |
|---|---|---|---|---|---|
| 1.0 | 33f6024 | `make signoff` | rel1 | SIGNOFF OPEN, routing 'tool:' row only | First release |
| 1.1 | d75ba9d | `make signoff-rel11` | rel11 | SIGNOFF OPEN, routing 'tool:' row only | Receivers that leave reset in mid-traffic (design review F1, F2), as a late change on release 1.0's layout; rst_n timed in capture |
| 2.0 | 79cd94b | `make signoff` | rel20 | SIGNOFF OPEN, routing 'tool:' row only | Full rebuild with the hand-off review's corrections (design review, section 3) |
| 2.1 | main, not released | `make signoff` | not run | none yet | Functional clock gating and a flow that closes at routing (design review, sections 5 and 6) |

Release 2.0 rebuilds the chip from one set of sources on the same die,
pad ring and pinout. Release 1.1's patch is folded into rtl/, tb/, model/
and constraints/, and its patch stage and configuration are gone from
main. The changes, each at its cause, are:

- The port receiver keeps up to three fragment headers and announces the
  next fragment, so the framer switches between fragments of any length
  without a lost cycle (R1).
- The north SRAM row leaves a flop band under port 5's XOFF pad, and
  each XOFF flop has a clock gate of its own beside it on a branch of the
  clk_fe trunk (H6); the supply feeds are drawn at their final 28 um
  width (H5).
- A 0.6 ns clock-path slew limit, a tree built to it with compact split
  groups, SRAM clocks on early taps with a stated lead, and every repair
  one corner a session with 0.1 ns margins and no cut path (H4, H5).
- Decap placed before detailed routing, sign-off's power window at the
  workload's full load, and own checks of decap and current density (H2,
  H3).
- Metal fill kept clear of clock wires, with an own check that bounds
  every mode and corner with the fill in (H1); density windows still
  short after the fill's passes are laid again on a denser grid (D7).
- An ECO stage on the routed database that sizes cells for setup on the
  extracted wires, holds every SRAM pin to the SRAM views' slew and load
  limits, and puts the MISO flop's clock near the registers' mean in
  capture (design review, section 4: D1, D2, D5, D6).
- 350 spare cells in 25 clusters for metal-only changes (plan, section
  13; integration notes, section 8).
- Tool and kit versions written by `make signoff`, and stage digests that
  hold every file and setting a stage reads (H7).
- Seven points of the specification settled (S1 to S7), each with a
  bench check, a bench fault fixed (B1) and `make bench-seeds`.

## Status

### Release 2.1 (main, in development)

Release 2.1 recovers power on release 2.0's die, pad ring, pinout and
macro placement, with the function at every port unchanged. Its sources
are on main, and its release run has not been made, so main is **not
signed off** and its figures below are development figures. The changes,
each at its cause (design review, section 5), are:

- 164 functional clock gates (sg13g2_slgcp_1 behind `lorca_clock_gate`)
  on the register banks that are written in few cycles at full load,
  2,769 of the 3,926 registers, with scan_en on every gate's test pin so
  that shift, the chains and the shift groups are unchanged (plan,
  section 6.2; G1). The gating plan was reviewed against the
  requirements and the plan alone (design review, section 6, V1 to V7).
- A copy of the link select flops for each group of four output
  registers, kept through synthesis and placed beside its group (G2).
- A 1.0 ns data-path slew limit in the flow's constraints only, and wire
  estimates fitted to sign-off's extraction (plan, sections 6.3 and 6.4;
  G2).
- The ECO stage restores the slew limit after its screening and checks
  hold with its margin after its last SRAM pin pass (G3).
- ECO clock edits for the port skew and clock slew that the gated
  registers moved (G6), a delay cell at the MISO flop's scan enable pin
  with its supply pins tied (G7), and delay chains at the spi_mosi and
  spi_cs_n pads for the hold that the SPI tree's delay takes later (G8).
- The stricter antenna deck's gate was traced to B_CLK of port 2's SRAM
  (G4), and section 11 of the plan now starts from rel20's measured
  full-load window (G5).
- A core power goal of 31.9 mW (power less the pads' share) in the
  sign-off configuration.
- The core ring's two rings 5 um apart, for the kit's TopMetal2 rule
  TM2.bR, and sign-off's DRC with the kit's extra rules (`[decks]
  extra_rules`), among which TM2.bR is; release 2.0 keeps the miss as a
  known issue (see release 2.0 below).

What has run on main (commit a37e734 and later):

- Lint, the unit testbenches with their gate checks (each seen to fail
  with one enable cut, the spi_regs bench's settings copies among them
  since commit 913765c) and the locked testbench, 12 of 12 runs at 64.00
  core cycles per block; the bench again with random start values in all
  twelve runs, two seeds, and `make bench-seeds` on f78530a, 240 of 240
  runs.
- CI (`.ci/run`) on clean clones of e0a1cb3, f78530a, b5fcb03, b7e39db,
  031e030, 43bec88, 1dfbe31, 9da50bb, e9b0735, 0edc230, 963d391 and
  321ec50: 4 passed, 0 failed.
- Development run dev24 (`runs/dev24.rst`): the base flow in 2 h 00 min
  at 8 threads. The base routed database reads +0.122 ns of setup at
  sign-off's parasitics (release 2.0: -1.033 ns).
- Development run dev25 (`runs/dev25.rst`, sources of commit af1cdce on
  dev24's base stages): the ECO stage (9 detailed routings, 2 h 20 min),
  the GDS, the project's checks and the whole sign-off with `--record`.
  Sign-off ends `SIGNOFF FAIL lorca_llr (not signed off): 27 passed;
  failed: clocks; open: routing`.
- Development run dev26 (`runs/dev26.rst`, sources of commit fd55dee on
  dev24's base stages, with the ECO clock edits of `flow/eco_clock.tcl`):
  the ECO stage (11 detailed routings, 3 h 16 min), the GDS, the
  project's checks, the whole sign-off with `--record`, current density
  and the views. Sign-off ends `SIGNOFF FAIL lorca_llr (not signed off):
  26 passed; failed: grid, ir; open: routing`. The clocks check passes
  30 of 30 and every project check passes.
- The stricter antenna deck on the GDS of runs dev26, dev27 and dev29
  marks no gate.
- Development run dev27 (`runs/dev27.rst`, sources of commit 43bec88 on
  dev24's base stages, with the supply fix and the SPI input delay
  chains): the ECO stage (9 detailed routings, 2 h 50 min), the GDS, the
  project's checks, the whole sign-off with `--record`, current density
  and the views. Sign-off ends `SIGNOFF OPEN lorca_llr (not signed off):
  28 passed; open: routing`, the routing 'tool:' row being the only open
  item, and every project check, current density and the views pass.
- Development run dev29 (`runs/dev29.rst`): the flow of a release run
  with `--record`, from a clean clone of e9b0735 (ECO script of b748fc8)
  into an empty build folder, every stage afresh, in 3 h 12 min at 8
  threads. The base stages repeat run dev24's and the ECO stage trial
  dev28's (7 detailed routings, 1 h 06 min). Sign-off ends `SIGNOFF OPEN
  lorca_llr (not signed off): 27 passed; open: routing` (lock N/A, since
  the clone lay outside the project's folder), and every project check,
  current density, the views, the pinout check and the floorplan check
  pass.
- Development run dev30 (`runs/dev30.rst`): the same flow from a clean
  clone of 707ea4b (core ring 5 um apart, the kit's extra DRC rules on)
  beside the project, every stage afresh, in 4 h 17 min at 8 threads.
  Sign-off ends `SIGNOFF OPEN lorca_llr (not signed off): 28 passed;
  open: routing`, the lock check passing. Its DRC ran TM2.bR with the
  other recommended and extra rules and found no marker but the kit's
  noted Pad.fR ones. Every project check, current density, the views,
  the pinout check and the floorplan check pass. `runs/signoff.csv`
  holds its figures.

Figures of run dev30 (commit 707ea4b) against run dev29 (commit
e9b0735) and release 2.0's run rel20:

| Figure | dev30 | dev29 | rel20 |
|---|---|---|---|
| Core power, full-load window (goal at most 31.9 mW) | 18.11 mW | 18.13 mW | 39.94 mW |
| Clock network | 9.88 mW | 9.89 mW | 22.05 mW |
| Setup, worst mode and corner | +0.562 ns | +0.557 ns | +0.369 ns |
| Hold, worst mode and corner | +0.109 ns | +0.109 ns | +0.112 ns |
| Port skew, worst (clk_fe, limit 0.75 ns) | 0.673 ns | 0.675 ns | not judged |
| Static IR, worst | 2.23 mV | 2.26 mV | 5.67 mV |
| Decap | 2.433 nF (floor 1.67 nF) | 2.433 nF | 2.299 nF (floor 2.24 nF) |
| Current density, worst | 0.725 of the limit | 0.739 of the limit | 0.599 of the limit |
| XOFF tap insertion, slow (limit 2.4 ns) | 2.384 ns | 2.386 ns | 2.195 ns |
| Base routed setup, before the ECO | +0.067 ns | -0.053 ns | not recorded here |
| DRC with the kit's extra rules | run, no marker counted | not run | not run |

Open for release 2.1 (the routing 'tool:' row and G4 have rows in
`signoff/pending`):

- The release run of `make signoff` has not been made. Run dev30, the
  same flow on main's sources with the extra DRC rules, took 4 h 17 min
  (dev29: 3 h 12 min); its two detailed routing stages were 36 and 33
  minutes slower than dev29's, for a cause not looked into.
- Port 1's XOFF tap is 0.016 ns under its 2.4 ns allocation (project
  check, slow corner, run dev30).
- Current density is 0.725 of the limit in run dev30, on a Metal1 VSS
  rail at (1723.72, 1425.06) um (dev29: 0.739; in dev27 the worst rail
  lay over two abutting 16x clock buffers of the replay SRAMs' tree,
  `runs/dev27.rst`, section 3). It passes; no change was made.
- G4 stays open. The stricter antenna deck marked port 2's B_CLK on
  release 2.0's GDS and marks no gate on runs dev26's, dev27's and
  dev29's, whose clock nets were built again, but its cause (OpenROAD's check leaves out the
  SRAM's own metal behind the pin) is not removed. A run-time copy of the
  SRAM LEFs whose gate areas count that metal would let the flow's repair
  place a diode, but it changes every stage from the floorplan on and is
  not in release 2.1. The deck runs again on the release run's GDS; it
  was not run on dev30's.
- Three mutants of release 2.1's draw pass every run and are argued
  equivalent or covered by another check (protocol models document,
  section 6.5). No. 91 is proved equivalent at unit level by
  `tests/cases/port_rx_word_gate/run.sh` (part of `make unit-tests`),
  with scan_en held low and the port buffer stood in by a free value.
- `duplicates` lists the functional gate instances of each unit, which
  repeat one shape, the unit benches' gate checkers, which rebuild
  parts of the RTL's next-state logic, and the word gate miter's two
  receiver instances, whose port lists are the receiver's.

### Release 2.0 (commit 79cd94b, the current hand-off)

Release 2.0 is built and checked by its release run, rel20: `make
signoff` in a clean clone of commit 79cd94b into an empty build folder,
at 8 threads (`runs/rel20.rst`). It ends in `SIGNOFF OPEN lorca_llr (not
signed off): 29 passed; open: routing`, so the design is **not
signed off**. The only open sign-off item is the routing 'tool:' row. Every
project check passes, the current density check on the sign-off run's IR
solution among them, the views are read back, and the make target exits
with status 0. The layout picture, the results
document, the pinout and the figures below come from run rel20 on commit
79cd94b.

The release run reproduced development run dev23 (commit 40c7699, the
same flow inputs). Its base stages gave the same final DEF, netlist and
constraints to the byte as a clean rebuild, and its ECO stage the same
log lines and the same final DEF, netlist and constraints as dev23's.
The sign-off figures agreed with those that dev23 recorded in
`runs/signoff.csv`.

Setup slack at sign-off is +0.369 ns and hold +0.112 ns. Power is 83.3
mW over the workload run's full-load window. The project's checks give
fill timing of func slow +0.369 ns without fill and +0.264 ns with it,
a clock slew of at most 0.531 ns against 0.6 ns, XOFF insertion of
2.195 ns against 2.4 ns, 2299.2 pF of decap and a current density of at
most 0.599 of the limit.

Open and known (each open miss has a row with its figure in
`signoff/pending`, except the known issue `lorca_llr:drc:rule/TM2.bR`):

- Known issue `lorca_llr:drc:rule/TM2.bR`, 2 markers. The core ring's
  north and south segments are TopMetal2 lines 10 um wide that run 2 um
  apart along the whole core edge (1732.8 um), against the 5.0 um that
  the kit's rule asks beside a line wider than 5 um over a parallel run
  of more than 50 um. The two markers, one for each side, were reported
  at (1204.80, 338.54) and (1204.80, 2073.10) on a clean build of main's
  commit fa6f4bb, whose ring is drawn as release 2.0's (same
  `flow/pdn.tcl` ring and core box); the rule was not run on rel20's own
  GDS. The rule is one of the kit's extra rules, which sign-off leaves
  out over 10,000 cells unless `[decks] extra_rules` is set, and run rel20
  did not set it, so its DRC item passed. Release 2.0 keeps the miss;
  release 2.1 draws the segments 5 um apart.

- The stricter antenna deck marks one SRAM input gate on the GDS of
  run rel20, ratio 210.4 against 200 at port 2's SRAM, as in run dev23;
  sign-off does not see it (run record rel20, section 4).
- One hold endpoint is at +0.091 ns at the fast corner with the flow's
  libraries (replay SRAM 3's A_ADDR[7]), under the hold repair's 0.1 ns
  margin, while sign-off's worst hold is +0.112 ns. The ECO's last SRAM
  pin pass runs after the hold repair (run record dev23, section 2).
- The routing top-layer item ('tool:' row in `signoff/pending`, tried
  again in run rel20). It counts the 68 signal ports, whose pins are
  their bond pads on TopMetal2, as routing above Metal5. `make
  check-top-layer` stands in for it.
- The flow times with the kit's cell library (revision 0.1.4), while
  sign-off reads the flow platform's older copy (0.1.3). On release 2.0
  the kit's library is the more pessimistic, by 0.201 ns of setup (func,
  slow) and 0.021 ns of hold (fast), as the results document gives them
  side by side, but the two were not compared path by path.
- The CRC-3 of the ack word misses about one random multi-bit error in
  eight, and a corrupted ack can release a block that the receiver never
  got. This is a known limitation of the ack format (interface
  specification, section 4.1); the format stays.
- After rst_n the ack receiver takes no word until the DAQ side has held
  ack_frame low for one clk_fe cycle, which the receiver rules require
  within the quiet time. A DAQ side that breaks the rule loses every ack.
- Four sampled mutants survive and are argued equivalent in the protocol
  models document, section 6. The check that kills mutant 96 covers port
  1 only, the port that the sign-off drew.
- The CLOSE_IDLE check reads the pins to about 3 core cycles, so an
  off-by-one in CLOSE_IDLE is not seen by the bench.
- The Liberty views give no arcs for link_data, link_frame and link_clk,
  whose clocks are generated inside the chip, so their timing is given in
  the results instead (integration notes, section 1).
- The bad-input scripts of the checks under `tests/cases/` repeat a small
  `expect_fail` helper each, and the framer_ports bench repeats parts of
  the framer and port receiver benches' checkers and port lists
  (`duplicates`).

## Targets

The targets against the measured figures of release 2.0 are given below.
Every figure comes from the release run rel20 on commit 79cd94b, except
where the source names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, every mode and corner | WNS >= 0, clk_core at 7.142 ns | +0.369 ns (func, slow) | sign-off slack |
| Hold, every mode and corner | >= 0 | +0.112 ns (func and capture, fast) | sign-off slack |
| rst_n recovery and removal in capture | timed against the tester window | in the capture slack above | sign-off slack |
| Link data window, slow | 6.4 ns setup, 1 ns hold at link_clk | setup +1.740 ns, hold +2.277 ns of slack | `make results` (results document, section 2) |
| Throughput | <= 64 core cycles per block | 64.00 | sign-off bench |
| Testbench | every run passes | pass, 17 of 17 items | sign-off bench |
| Single-port backlog (review R1) | blocks 64 core cycles apart | pass; fails on release 1.1's RTL (mean 73.00) | sign-off bench, run `xoff_limits` |
| Seed sweep | no failing seed | 240 of 240 (12 runs at 20 seeds), 61 s | `make bench-seeds` at 2fed925, the release's sources |
| Mutants | 26 of 30 and 14 of 20 in control | 28 of 30 (93.3%), 18 of 20 in control (90%) | sign-off mutants |
| Coverage | 90% of lines and branches | lines 99.7%, branches 99.5% | sign-off coverage |
| Gate-level simulation | every run on both netlists | pass, 24 of 24 items | sign-off gatesim |
| Equivalence, layout against synthesis | proved | pass, 6 of 6 items | sign-off equiv |
| Clocks, slew and port skew | port registers near the mean | pass, 30 of 30 items; capture port skew 0.488 ns (limit 0.6) | sign-off clocks |
| Clock slew, every pin of every tree | <= 0.6 ns | 0.531 ns worst, 0 pins over | `make check-clock-slew` |
| Electrical | Liberty's slew, capacitance, fanout 8 | pass, 28 of 28 items | sign-off electrical |
| DRC, density rules on | clean | pass, 3 of 3 items, the kit's extra rules left out; known issue `lorca_llr:drc:rule/TM2.bR` (2 markers) under them | sign-off drc; Status, release 2.0 |
| LVS | clean | pass, 23 of 23 items | sign-off lvs |
| Antennas | the kit's deck | pass, 1 of 1 item; stricter deck: one SRAM gate at 210.4 against 200, open | sign-off antenna; stricter deck |
| Static IR, func | 19.2 mV at the load (24 mV at 1.25 x) | VDD 5.67 mV, VSS 2.90 mV (typical) | sign-off ir |
| Static IR, shift | 24 mV at 1.25 x the shift load | VDD 8.72 mV, VSS 2.84 mV at 1.25 x (typical) | `make check-shift-ir` |
| Power, full-load window | reported | 83.3 mW, 43.3 mW of it in the pads | sign-off power |
| Decap | >= 2240 pF | 2299.2 pF | `make check-decap` |
| Current density, supply grid | <= the kit's limit at 125 C | 0.599 of the limit at most | `make check-current-density` |
| Timing with the metal fill | setup and hold >= 0 | func slow setup +0.264 ns, func fast hold +0.112 ns | `make check-fill-timing` |
| clk_fe insertion, every flop | <= 3.5 ns | 2.955 ns slow | `make check-fe-insertion` |
| clk_fe insertion, XOFF flops | <= 2.4 ns | 2.195 ns slow | same |
| Shift group edge separation | >= 15 ns | 18.687 ns slow | `make check-shift-groups` |
| Largest shift group | <= 30% of flops | 29.6% | same |
| scan_en against the tester window | settled before the next edge | +0.619 ns setup, +1.469 ns hold margin, slow | `make check-scan-en` |
| Scan shift through every chain | data out equals data in | pass, eight chains | `make check-scan-shift` |
| Timing exceptions | none inside one clock; SCD timed in shift only; none on rst_n in capture | pass | `make check-exceptions` |
| Spare cells | 25 clusters, every register within 400 um | 25 of 25 clusters, farthest register 340 um | `make check-floorplan` |
| Pinout | table equals the database | pass, 86 pads | `make check-pinout` |
| Signal layers | Metal1 to Metal5 | no signal wire above Metal5 | `make check-top-layer`; 'tool:' row |
| Die | at most 5,808,100 um2 | 2410 x 2410 um, 5.81 mm2 | sign-off goals |

The measured results are given in full in the results document
(`doc/results.rst`, generated from release run rel20; release
1.1's are in `runs/rel11.rst`), the pads in the pinout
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
| Spare cell map | doc/spares.rst |
| Run records | runs/ |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `lorca_llr` is the chip top with its pads |
| tb/, model/ | Top-level testbench and its reference model |
| model/murphi/ | Murphi models of the retransmission protocol |
| constraints/ | SDC by mode: func, shift, capture, and the flow's wrapper |
| flow/ | OpenROAD-flow-scripts settings, the project's Tcl hooks, the ECO stage, the fill and the views |
| scripts/ | The project's own checks and the generators of the pinout and results |
| signoff/ | Sign-off configuration, its chip settings, the locked limits and the pending list |
| doc/ | Specification, plan, pinout, results, integration notes and reviews |
| runs/ | Run table and run records |
| tests/cases/ | Unit testbenches and the bad inputs of the project's checks |

## Tools

The build needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with read_slang, OpenROAD, OpenSTA, Verilator 5, Icarus
Verilog, KLayout and the `signoff` command, which is the project's
sign-off. `make model` also needs Debian's `rumur` package.

## Test

    make ci

This runs `signoff run --only lock,design,bench,coverage,mutants`, the
flow through global placement with its checks, the floorplan, scan and
spare check, and `signoff run --early` on the placed database. `make
bench`, `make unit-tests`, `make lint`, `make bench-seeds` and `make
model` run the other tests of the sources. `make power-breakdown` splits
a sign-off run's power by unit, kind and register bank (plan, sections
11.7 and 11.8).

`make signoff` builds the chip to GDS (through its ECO stage), writes the
tool and kit versions, and runs the project's own checks (`make checks`)
beside the whole sign-off, the current density check on the sign-off
run's IR solution, and `make views`. The sign-off run compares its
figures with `runs/signoff.csv` and fails on a drift; `make
signoff-record` renews the record after a change that is meant to move
it. `make results RESULTS_RUN=NAME` writes the results document from a
run. The chip's database is the ECO variant's
(`build/flow/results/.../eco/`).
