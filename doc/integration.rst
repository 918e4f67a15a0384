..
   ----------------------------------------------------------------------------
   integration.rst    Notes for chip integration and the board
   ----------------------------------------------------------------------------

==========================================
Lorca-LLR integration notes
==========================================

Lorca-LLR is delivered as a complete die with its pad ring, seal ring and
fill. These notes give what the board, the readout chips, the DAQ side and
the tester must provide. The pin behaviour is specified in the interface
specification, the pads are listed in the pinout and the measured figures
are in the results.

1. Hand-off views
=================

The chip is handed off as release 2.0. ``make views`` builds every
hand-off view from the chip's final database (the ECO variant's) into
build/views/, with the constraints of constraints/, and reads each one
back with a tool that consumes it. A view that cannot be read back fails
the target, and ``make signoff`` builds the views after the sign-off run.
Releases 1.0 and 1.1 build their own views from their own commits. The
views are given below.

=====================================  ==========================  =============================================
View                                   File                        Read back by
=====================================  ==========================  =============================================
GDS with seal ring and fill            lorca_llr.gds               KLayout: top cell, seal ring, 86 bond pads
LEF abstract                           lorca_llr.lef               OpenROAD: outline, 86 bond pads on TopMetal2
Liberty model, func, each corner       lorca_llr_CORNER.lib        OpenSTA
Netlist, without and with supplies     lorca_llr.v, lorca_llr.pg.v OpenROAD: linked, every supply pin connected
SPEF at sign-off's RC, each corner     lorca_llr.CORNER.spef       OpenSTA: no net left unannotated
SDC of func, shift and capture         lorca_llr_MODE.sdc          OpenSTA on the netlist, check_setup clean
Pinout                                 doc/pinout.rst (committed)  ``make check-pinout`` against the database
=====================================  ==========================  =============================================

The corners are slow (1.08 V, 125 C), typ (1.2 V, 25 C) and fast
(1.32 V, -40 C). Each Liberty model is written in a session with only its
own corner loaded. The models give no arcs for link_data, link_frame and
link_clk, because the timer relates arcs only to clocks defined on ports
and these outputs run on clocks generated inside the chip. Their timing
against the forwarded clock is given in the results instead. scan_en and
test_mode have no arcs, since func holds them constant.

2. Supplies and pads
====================

The core runs from 1.2 V on five VDD and five VSS pads, one of each on
every side and a second pair on the south side. The pad ring runs from
3.3 V on IOVDD and IOVSS, four pads each. Every output uses a 16 mA pad
and is timed into a board load of 10 pF, above the pad's own Liberty limit
(2.1 pF at the slow corner), with its delay taken from the pad's tables.
Inputs are timed from a driver like the kit's four-times buffer.

Both of these are board conditions. The 10 pF load must not be exceeded,
and the board must supply the I/O pads for the outputs that switch
together on each side, as given in the table below. The pad ring's I/O
supply bus runs round the whole ring, so each side's pair carries most of
the current of its own outputs.

=====  ===================  ==========================================  ===================
Side   I/O supply pair      Outputs                                     Switching together
=====  ===================  ==========================================  ===================
East   iovdd_e, iovss_e     link_data0 to link_data15, link_frame,      17 on each link
                            link_clk                                    launch, link_clk
                                                                        3.57 ns apart
West   iovdd_w, iovss_w     p0_xoff, p1_xoff, p2_xoff                   3, on clk_fe
North  iovdd_n, iovss_n     p3_xoff, p4_xoff, p5_xoff                   3, on clk_fe
South  iovdd_s0, iovss_s0   spi_miso                                    1, on spi_sck
=====  ===================  ==========================================  ===================

3. Clocks and resets
====================

clk_core (140 MHz), clk_fe (40 MHz) and spi_sck (at most 10 MHz) are
asynchronous to each other. rst_n must be low for at least 100 ns, and
spi_sck low with spi_cs_n high from 100 ns before its release until 100 ns
after. After rst_n the link sends the restart idle for 58.5 us before the
first block.

4. Readout chips and the DAQ side
=================================

A readout chip must start a fragment only after a sample of pN_xoff low
and must keep a fragment to 63 payload words. The DAQ receiver must follow
the receiver rules of the interface specification, section 4.3, and keep
the ack round trip below 29.1 us for full rate. It samples link_data and
link_frame on the rising edge of link_clk. After a chip reset it must hold
ack_frame low for at least one clk_fe cycle before the 58.5 us quiet time
ends, because the ack receiver takes no word until it has seen ack_frame
low. Across CORE_RESET and FE_RESET it may keep sending acks back to back.

5. Test
=======

The tester drives a 50 MHz test clock on the clk_core pin, high for the
first 10 ns of each period. test_mode is set at least 20 ns before the
first test clock edge and held. scan_en changes 11 to 12 ns after a test
clock edge, only after the last edge of a shift cycle (edge 4k + 3) and
after the capture edge. rst_n is held high in shift. In capture it is
changed only while the test clock is stopped, 4 to 6 ns after the last
edge and at least 14 ns before the next, and its recovery and removal are
timed against that window in the capture mode. Data inputs settle 4 to 6 ns
after the edge, and outputs are strobed at the next edge.

The eight scan chains enter at p0_data[0] to p5_data[0], ack_data[0] and
ack_data[1] and leave at link_data[0] to link_data[7]. A chain shifts one
bit every four test clock cycles. The chain order is written by the scan
stitcher to scan_chains.txt beside the database, and ``make
check-scan-shift`` shifts data through every chain of the final netlist.

6. Known limitations
====================

The CRC-3 of the ack word detects every single-bit error and every burst
of up to three bits, but a random multi-bit error passes it about once in
eight. A corrupted ack that passes can release a block that the receiver
never got. The format is that of the interface specification, so the ack
path must keep its bit error rate low.

Release 2.0 breaks the kit's TopMetal2 rule TM2.bR at two places, known
issue ``lorca_llr:drc:rule/TM2.bR``. The core ring's north and south
segments are TopMetal2 lines 10 um wide that run 2 um apart along the
core edge, where the rule asks 5.0 um beside a line wider than 5 um over
a parallel run of more than 50 um. The rule is one of the kit's extra
rules, which release 2.0's sign-off run left out. Release 2.1 draws the
segments 5 um apart and runs the extra rules.

The sign-off routing check counts the 68 signal ports, whose pins are
their bond pads on TopMetal2, as routing above Metal5, so the chip is not
signed off while that item stays open. No signal wire is above Metal5, as
``make check-top-layer`` shows on the final database.

7. What was run
===============

The results name the run that made each figure. ``make signoff`` runs
timing in func, shift and capture at the slow, typical and fast corners,
electrical limits, clocks, DRC with the density rules (on main, and the
kit's extra rules), LVS, antennas, static IR in func, power in func,
equivalence, gate-level simulation, coverage and mutants through the
sign-off command, and the project's own
checks (scan shift, four-state reset, clk_fe insertion, shift groups,
clock slew against the 0.6 ns clock-path limit, static IR in shift,
scan_en timing, signal layers, pinout, timing exceptions, decap, timing
with the metal fill, and current density on the supply grid). Not run:
dynamic IR drop (only a first-order estimate, plan section 11.3),
electromigration of signal wires, crosstalk, and fault simulation or test
pattern generation for the scan chains.

8. Metal-only changes
=====================

The chip carries spare cells so that a late logic fix can be made in the
metal and via masks alone, with the base layers of the release unchanged.
The spare cells and their places are listed in the spare cell map
(Lorca-LLR spare cells, section 2). Every register lies within 400 um
(Manhattan) of a cluster. Each cluster holds two inverters, two NAND2, two
NOR2, an AOI21, an OAI21, a MUX2, an XOR2, a four-times buffer, a scan
flop with reset and a tie cell of each value. Their inputs are tied low by
further tie cells of the cluster, and their outputs are open.

8.1 Procedure
-------------

A change is made on a copy of the release's final database under a new
FLOW_VARIANT, so that the release's own results stay untouched. The steps
are given below.

1. The fix is written in the RTL and synthesized, and the gates that it
   needs are matched to spare cells of the clusters nearest to the logic
   that changes. A register of the fix takes the cluster's spare flop,
   and a new clock leaf net takes the spare buffer, because a clock net
   may drive at most eight pins.
2. In one OpenROAD session 6_final.odb is read with the slow and fast
   Liberty files and the functional constraints, and
   ``global_route -start_incremental`` is run. No cell is placed, moved or
   resized.
3. For each spare cell used, dont_touch is cleared on the cell and on its
   tie net (``$inst setDoNotTouch 0``, ``$net setDoNotTouch 0``), because
   the database refuses to connect a pin of a dont_touch cell (ODB-0369)
   and to connect a pin to or disconnect it from a dont_touch net
   (ODB-0373, ODB-0372). The inputs are moved from the tie net to their
   new nets and the output is connected. A tie cell left without loads
   stays where it is. A spare flop keeps SCE and SCD tied low and stays
   out of the scan chains.
4. The wires of every net that gained or lost a pin are removed
   (``eco_unroute`` in flow/eco_common.tcl), and
   ``global_route -end_incremental`` and ``detailed_route`` with the route
   stage's settings route them again. check_antennas must then find
   nothing. A violation is cleared by routing, because a diode from
   repair_antennas is a new cell.
5. The database is written as 6_1_fill.odb, with the release's
   6_1_fill.sdc, into the new variant's results folder. The ORFS steps
   do-6_final.sdc and do-6_report then write the final database, netlist
   and SPEF, and the GDS is written as the gds target writes it (seal
   ring, KLayout merge and flow/fill.sh).
6. The sign-off run is made on the new variant with files.synth set to the
   netlist of the fix, so that the equivalence check compares the changed
   RTL with the changed layout.

The detailed router may also move wires of neighbouring nets and of the
clock trunks, and neither a FIXED wire type nor dont_touch prevents that.
Every metal and via mask can therefore change, but no mask below Metal1.

8.2 Checks
----------

A change is accepted only when the checks below pass.

=====================  ===============================================================
Check                  Pass condition
=====================  ===============================================================
Cells unchanged        Every instance of the release has its master, place and
                       orientation, and no instance was added or removed
Base layers unchanged  XOR of the new and the released GDS is empty on Activ,
                       GatPoly, the implants, NWell and Cont, their fill included
Spare use              Connections changed only on u_spare_ cells and on the pins
                       that they now drive or read
Sign-off               make signoff on the new variant passes, equivalence against
                       the fixed RTL included
=====================  ===============================================================

The Activ and GatPoly fill follows the instance outlines alone, so it
comes out the same when the GDS is written again. The metal fill is laid
afresh around the new wires.
