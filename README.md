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

![Layout after global routing](doc/layout.png)

## Status

The design is **not signed off**, and issue 3 is open. The whole
`signoff run` has been made once (run full1, on run final2's routed,
filled and seal-ringed GDS, commit a70e689): LVS, grid, IR drop, power,
antennas, parasitics, corners, crossings, equivalence and gate-level
simulation pass; setup (-0.178 ns func slow), hold (-0.190 ns in shift),
clock slew and test-mode port skew, electrical limits on long routed
nets, metal density, the supply feeds' width and one TopVia2 array miss.
Each miss, with its figure, stands in `signoff/pending` and is diagnosed in
`runs/full1.rst`. The routing check's top-layer item counts the bond pads
of the signal ports as routing on TopMetal2; that row starts with 'tool:'
and `make check-top-layer` stands in for it.

Since full1: the route stage's hold repair now times the routed database
with its parasitics read back (it had timed it without wires), and run
route3 is routed with it (0 markers, flow clock checks pass). A scripted
ECO stage on the routed database (`make eco`, `flow/eco.tcl`) narrows the
supply feeds, repairs slew, capacitance and setup on the routed nets,
straightens the forwarded clock's repeaters and moves the MISO clock
inverter; its first run (eco1) stopped in the hold repair on a pin name
with brackets, fixed but not run again. The metal fill of Metal2 to Metal4
now fills the free space in tiles; it has not been through DRC. No
sign-off figure exists yet for route3 or the ECO. RTL freeze is not
declared.

The picture shows the design after global routing (run grt3), drawn by
`flow/render_placement.py`: pads in blue, SRAMs in dark grey, flops
coloured by unit (ports orange, framer blue, retransmission green, replay
brown, ack receiver violet) and other cells in light grey.

The targets against the measured figures are given below. The figures come
from the commit that carries this README unless a run is named, and the
runs are recorded in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, func, slow corner | WNS >= 0 at 7.142 ns | -0.178 ns (sign-off, 6 endpoints) | run full1 on final2 |
| Hold, every mode | >= 0 | -0.190 ns in shift at the slow corner (one gate); func passes | run full1 on final2 |
| Placed timing, func, slow | WNS >= -0.36 ns | +0.007 ns on internal paths after one repair | run r01 |
| Throughput | <= 64 core cycles per block | 64.00 | `signoff --only bench`, workload run |
| Testbench | every run passes | 12 of 12, 20 s | `make bench`, `signoff --only bench` |
| Mutants | 26 of 30 and 14 of 20 in control | bars met | `signoff --only mutants` |
| Coverage | 90% of lines and branches | met | `signoff --only coverage` |
| Gate-level simulation | every run on the netlist | 24 of 24 on the synthesized netlist | `signoff --only gatesim` |
| Equivalence, RTL against netlist | proved | equiv and rtl pass on the placed netlist | `signoff --only equiv,rtl -D stage=3_place` |
| Crossings and structure | listed and clean | pass on the placed netlist | `signoff --only structure,crossings -D stage=3_place` |
| Constraints in every mode | sdc, constrained, exceptions | pass | `signoff --early` on the placed database |
| Protocol models | no error, < 5 min | 2.1 M states in 78 s, 278 k states in 98 s | `make model` |
| Core utilization with macros | <= 52% | 38.8% placed, 42% after global routing | runs r01, grt3 |
| Largest shift group | <= 30% of flops | 27.8% | floorplan check |
| Routing overflow | 0 | 0 | run grt3 |
| Router markers | 0 | 0 after detailed routing and the hold repair | runs final2, route3 |
| Static IR, shift | 24 mV per rail at 1.25 x shift load | VDD 2.58 mV, VSS 1.54 mV | `make check-shift-ir` on final2 |
| Static IR, func | signoff ir | passes | run full1 on final2 |
| clk_fe insertion, every flop | <= 3.5 ns | 1.77 ns slow | `make check-fe-insertion` on final2 |
| clk_fe insertion, XOFF flops | <= 2.4 ns | 1.51 ns slow | same run |
| Shift group edge separation | >= 15 ns | 18.63 ns slow, 19.34 ns fast | `make check-shift-groups` on 5_2_route.odb |
| Scan shift through every chain | data out equals data in | pass on all eight chains | `make check-scan-shift` on 5_2_route.odb |
| Four-state reset | no control output unknown | pass | `make check-reset-x` |
| LVS, antennas | clean | pass | run full1 on final2 |
| DRC | clean | metal density in 14 windows, 10 feeds without a slit, 244 TopVia2 markers | run full1 on final2 |
| Signal layers | Metal1 to Metal5 | no signal wire above Metal5; ports are bond pads | `make check-top-layer` on final2 |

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
