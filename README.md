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

![Final layout, GDS of run eco5](doc/layout.png)

## Status

The design is **not signed off**: the whole `signoff run` on the chip's
GDS (run full3, on run eco5's routed, seal-ringed and filled layout) ends
in `SIGNOFF OPEN lorca_llr (not signed off): 28 passed; open: routing`.
Setup and hold in func, shift and capture at every corner, clocks,
electrical limits, DRC with the density rules, LVS, antennas, grid, IR
drop, power, equivalence, gate-level simulation, coverage and mutants all
pass. The one open row, in `signoff/pending`, starts with 'tool:': the
routing check's top-layer item counts the 68 signal ports, whose pins are
their bond pads on TopMetal2, as routing above Metal5. No signal wire is
above Metal5; `make check-top-layer` stands in for that item and passes.
The project's own checks (`make checks`) all pass on the same database.

**RTL freeze** is declared: the RTL is frozen from the commit that carries
this README (section 10 of the interface specification, `doc/interface.rst`).
No run called for an RTL change. A later change to `rtl/` needs a reason
from a report, a review or a failing test. The pad ring sets the die at
2410 x 2410 um (5.81 mm2); the core is 1708.8 x 1708.6 um.

Open and noticed, not yet acted on:

- The func and capture constraints cut the scan data checks of the 1x
  scan flops only (`sg13g2_sdfrbp_1`, `sg13g2_sdfrbpq_1`). The MISO flop
  is a 2x scan flop whose scan data check is timed in func (it passes).
  Widening the cut changes the func constraints that every flow stage
  reads from synthesis on, so it waits for the next pass from synthesis
  (run eco4 in `runs/eco.rst`).
- The forwarded clock's flop is listed under `[[timing.offset]]` in
  `signoff/lorca_llr.toml`: it has its own buffered tap for the link
  window, and in capture its clock lies 0.75 ns after the port
  registers' mean (limit 0.6 ns for the data registers, run full2).
- The XOFF flops' clk_fe insertion is 2.335 ns at the slow corner against
  2.4 ns, the closest own-check margin.
- The own clock and IR checks extract with nominal RC at every corner;
  sign-off scales capacitance by 1.12 and 0.88.
- Eight sampled mutants survive the bench (the bars are met): missing
  resets of `publish_pointer`, a reset synchronizer's first stage and
  `snapshot_toggle_seen`, the fe clock multiplexer's select, two nodes of
  the leading-zero detector, `fragment_done` and `core_freeze` stuck.
  No new test has been written for them yet (full3's mutants notes).
- `flow/eco.tcl` repeats the pin lookup and the wire removal of
  `flow/hold_eco.tcl` (`duplicates`); not factored, since either edit
  reruns the ECO.
- `runs/signoff.csv` is written by `signoff run --record` (run full3) and
  committed as the record that later runs are compared with.

The picture is the final GDS of run eco5, drawn by `make layout-image`
(`flow/render_layout.py` with the kit's layer colours): pad ring with
bond pads, SRAMs in yellow, the supply grid and the filled core.

The targets against the measured figures are given below. The figures come
from commit 0e4885f (the flow and sign-off configuration of this commit; only documents and the pending list changed since) (runs eco5 and full3) unless a run is named, and
the runs are recorded in `runs/` (`runs/eco.rst` for the last ones).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, func, slow corner | WNS >= 0 at 7.142 ns | +0.096 ns (worst over every mode and corner) | run full3 |
| Hold, every mode and corner | >= 0 | +0.079 ns (worst over every mode and corner) | run full3 |
| Tester strobe, shift and capture | outputs by the next edge | pass | run full3 |
| Placed timing, func, slow | WNS >= -0.36 ns | +0.007 ns on internal paths after one repair | run r01 |
| Throughput | <= 64 core cycles per block | 64.00 | run full3 (bench) |
| Testbench | every run passes | 17 of 17 items | run full3 (bench) |
| Mutants | 26 of 30 and 14 of 20 in control | bars met | run full3 (mutants) |
| Coverage | 90% of lines and branches | met | run full3 (coverage) |
| Gate-level simulation | every run on the netlist | 24 of 24 | run full3 (gatesim) |
| Equivalence, RTL against netlist | proved | pass | run full3 (equiv, rtl) |
| Crossings and structure | listed and clean | pass | run full3 |
| Constraints in every mode | sdc, constrained, exceptions | pass | run full3 |
| Clock slew and port skew | 150 ps; 0.6 ns of the mean in capture | pass, forwarded clock flop listed apart | run full3 (clocks) |
| Electrical | Liberty's slew, capacitance, fanout 8 | pass; output pads held to their tables | run full3 (electrical) |
| Protocol models | no error, < 5 min | 2.1 M states in 78 s, 278 k states in 98 s | `make model` |
| Core utilization with macros | <= 52% | 38.8% placed, 42% after global routing | runs r01, grt3 |
| Largest shift group | <= 30% of flops | 27.8% | `make check-shift-groups` |
| Routing overflow | 0 | 0 | run grt3 |
| Router markers | 0 | 0 after the ECO and its hold repair | run eco5 |
| Static IR, shift | 24 mV per rail at 1.25 x shift load | VDD 2.67 mV, VSS 1.54 mV | `make check-shift-ir` |
| Static IR, func | signoff ir | pass | run full3 |
| Power, func | signoff power | 52.2 mW | run full3 |
| clk_fe insertion, every flop | <= 3.5 ns | 2.734 ns slow, 1.782 ns typical, 1.227 ns fast | `make check-fe-insertion` |
| clk_fe insertion, XOFF flops | <= 2.4 ns | 2.335 ns slow, 1.526 ns typical, 1.047 ns fast | same run |
| Shift group edge separation | >= 15 ns | 18.806 ns slow, 19.416 ns fast | `make check-shift-groups` |
| Shift group insertion spread | <= 5 ns | 1.159 ns slow | flow clock check, run eco5 |
| Scan shift through every chain | data out equals data in | pass on all eight chains | `make check-scan-shift` |
| Four-state reset | no control output unknown | pass | `make check-reset-x` |
| LVS, antennas | clean | pass | run full3 |
| DRC, density rules on | clean | clean (988 markers inside the pad cells, where a bond pad meets its I/O cell, are not counted by the check) | run full3 |
| Signal layers | Metal1 to Metal5 | no signal wire above Metal5; ports are bond pads | `make check-top-layer`; 'tool:' row |
| Die | set by the pad ring | 2410 x 2410 um, 5.81 mm2 | `flow/config.mk` |

The cell count is about half of the 30,000 in the plan at the largest
window (WINDOW_BLOCKS = 64): 14,583 cells synthesized and about 24,000
placed with scan, repair buffers and ties. No logic was added to reach a
size, and the planned size is corrected in `doc/plan.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `lorca_llr` is the chip top with its pads |
| tb/, model/ | Top-level testbench and its reference model |
| model/murphi/ | Murphi models of the retransmission protocol |
| constraints/ | SDC by mode: func, shift, capture, and the flow's wrapper |
| flow/ | OpenROAD-flow-scripts settings and the project's Tcl hooks |
| scripts/ | The project's own checks (floorplan, scan shift, reset, clocks, IR) |
| signoff/ | Sign-off configuration and the locked limits |
| doc/ | Specification, plan, unit interfaces, review table, protocol models |
| runs/ | Run table and run records |
| tests/cases/ | Unit testbenches and the bad inputs of the project's checks |

## Tools

The build needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with read_slang, OpenROAD, Verilator 5, Icarus
Verilog, KLayout and the `signoff` command, which is the project's
sign-off. `make model` also needs Debian's `rumur` package.

## Test

    make ci

This runs `signoff run signoff/lorca_llr.toml --only lock,design,bench`,
the flow through global placement with its checks, the floorplan and scan
check, and `signoff run --early` on the placed database. `make bench`,
`make unit-tests`, `make lint` and `make model` run the other tests, and
`make signoff` rebuilds everything to GDS (through the ECO stage), runs the
project's own checks (`make checks`) and the whole sign-off. The chip's
database is the ECO variant's (`build/flow/results/.../eco/`).
