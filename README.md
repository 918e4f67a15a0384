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

![Final layout, GDS of release 1.0 (run rel1)](doc/layout.png)

## Release 1.0

Release 1.0 is commit 33f6024. Its release run, rel1, is one `make
signoff` from a clone of that commit at 8 threads: the flow's stages from
synthesis to the filled, seal-ringed GDS with the ECO stage, the project's
own checks, the whole `signoff run` and the hand-off views (`runs/rel1.rst`).
The flow's stages in that build folder were made by run clean1, which
started from an empty folder and a clean clone of c523adb. Its ECO stage
ran again at 33f6024 after two fixes, and no stage's inputs differ between
that build and 33f6024, so `make signoff` reran only the cheap stage checks
(`runs/rel1.rst`). Later commits carry only documents and records.

## Status

The design is **not signed off**. The whole sign-off run of release 1.0
ends in `SIGNOFF OPEN lorca_llr (not signed off): 28 passed; open: routing`. The one open item, in `signoff/pending`, starts
with 'tool:'. The routing check's top-layer item counts the 68 signal
ports, whose pins are their bond pads on TopMetal2, as routing above
Metal5. No signal wire is above Metal5, and `make check-top-layer` stands in
for that item and passes. Every other sign-off check passes: setup and hold
in func, shift and capture at the slow, typical and fast corners, clocks,
electrical limits, DRC with the density rules, LVS, antennas, grid, static
IR, power, equivalence, gate-level simulation, coverage and mutants. The
project's own checks (`make checks`) all pass, and so does `make views`.

Open and known:

- The routing top-layer item ('tool:' row), as above.
- The CRC-3 of the ack word misses about one random multi-bit error in
  eight, and a corrupted ack can release a block that the receiver never
  got. This is a known limitation of the ack format (interface
  specification, section 4.1); the format stays.
- Four sampled mutants survive; each is argued equivalent in the protocol
  models document, section 6. `resets_minimum` starts from a random state,
  but Verilator gives every word of one SRAM array the same random value,
  and the bench's own two-state variables start at 0.
- The Liberty views give no arcs for link_data, link_frame and link_clk,
  whose clocks are generated inside the chip, so their timing is given in
  the results instead (integration notes, section 1).
- The XOFF flops' clk_fe insertion is 2.349 ns at the slow corner against
  2.4 ns, the closest own-check margin. scan_en settles with 1.288 ns
  of setup and 0.507 ns of hold margin at the slow corner against the
  tester protocol of the interface specification, section 9.
- The clock tree stage's timing repair still runs with both corners in one
  session, where the forwarded clock's latency mixes them; the route
  stage's hold repair and the ECO stage time one corner a session at
  sign-off's parasitics and agree with sign-off (`runs/eco.rst`, section 7).
- The bad-input scripts of the checks under `tests/cases/` repeat a small
  `expect_fail` helper each (`duplicates`).

## Targets

The targets against the measured figures are given below. Every figure
comes from release run rel1 on commit 33f6024 unless another run is named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, every mode and corner | WNS >= 0, clk_core at 7.142 ns | +0.051 ns (func, slow) | sign-off slack |
| Hold, every mode and corner | >= 0 | +0.093 ns | sign-off slack |
| Link data window, slow | 6.4 ns setup, 1 ns hold at link_clk | setup +1.020 ns, hold +2.531 ns of slack | `make timing-summary` |
| Throughput | <= 64 core cycles per block | 64.00 | sign-off bench |
| Testbench | every run passes | pass, 17 of 17 items | sign-off bench |
| Mutants | 26 of 30 and 14 of 20 in control | 28 of 30 (93.3%), 18 of 20 in control (90%) | sign-off mutants |
| Coverage | 90% of lines and branches | lines 99.7%, branches 99.4% | sign-off coverage |
| Gate-level simulation | every run on the netlist | pass, 24 of 24 items | sign-off gatesim |
| Equivalence, RTL against netlist | proved | pass, 6 of 6 items | sign-off equiv |
| Clocks, slew and port skew | 150 ps; port registers near the mean | pass, 30 of 30 items | sign-off clocks |
| Electrical | Liberty's slew, capacitance, fanout 8 | pass, 28 of 28 items | sign-off electrical |
| DRC, density rules on | clean | pass, 3 of 3 items | sign-off drc |
| LVS | clean | pass, 23 of 23 items | sign-off lvs |
| Static IR, func | 19.2 mV at the load (24 mV at 1.25 x) | VDD 3.4 mV, VSS 2.77 mV | sign-off ir |
| Static IR, shift | 24 mV at 1.25 x the shift load | VDD 3.05 mV, VSS 1.82 mV (typical) | `make check-shift-ir` |
| Power, func workload | reported | 52.2 mW | sign-off power |
| clk_fe insertion, every flop | <= 3.5 ns | 2.768 ns slow | `make check-fe-insertion` |
| clk_fe insertion, XOFF flops | <= 2.4 ns | 2.349 ns slow | same |
| Shift group edge separation | >= 15 ns | 18.706 ns slow | `make check-shift-groups` |
| Largest shift group | <= 30% of flops | 27.8% | same |
| scan_en against the tester window | settled before the next edge | 1.288 ns setup, 0.507 ns hold margin, slow | `make check-scan-en` |
| Scan shift through every chain | data out equals data in | pass, eight chains | `make check-scan-shift` |
| Timing exceptions | none inside one clock; SCD timed in shift only | pass | `make check-exceptions` |
| Pinout | table equals the database | pass, 86 pads | `make check-pinout` |
| Signal layers | Metal1 to Metal5 | no signal wire above Metal5 | `make check-top-layer`; 'tool:' row |
| Routing overflow | 0 | 0 | run clean1, global route |
| Die | at most 5,808,100 um2 | 2410 x 2410 um, 5.81 mm2 | sign-off goals |

The measured results are given in full in the results document
(`doc/results.rst`, generated from run rel1), the pads in the pinout
(`doc/pinout.rst`) and the board and tester rules in the integration notes
(`doc/integration.rst`).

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
| flow/ | OpenROAD-flow-scripts settings, the project's Tcl hooks, the ECO stage and the views |
| scripts/ | The project's own checks and the generators of the pinout and results |
| signoff/ | Sign-off configuration, the locked limits and the pending list |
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

This runs `signoff run signoff/lorca_llr.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its checks, the floorplan and scan
check, and `signoff run --early` on the placed database. `make bench`,
`make unit-tests`, `make lint` and `make model` run the other tests.
`make signoff` rebuilds everything to GDS (through the ECO stage), runs the
project's own checks (`make checks`), the whole sign-off and `make views`.
`make results RESULTS_RUN=NAME` writes the results document from a run.
The chip's database is the ECO variant's (`build/flow/results/.../eco/`).
