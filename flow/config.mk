# ----------------------------------------------------------------------------
# config.mk    ORFS settings for the lorca_llr chip
# ----------------------------------------------------------------------------

LORCA_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
LORCA_FLOW := $(LORCA_ROOT)/flow
SRAM_DIR   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES := RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export DESIGN_NAME     = lorca_llr
export DESIGN_NICKNAME = lorca_llr
export PLATFORM        = ihp-sg13g2
export NUM_CORES       = 8

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Packages first, as the units import them
export VERILOG_FILES ?= $(sort $(wildcard $(LORCA_ROOT)/rtl/*_pkg.sv)) \
                        $(sort $(filter-out %_pkg.sv,$(wildcard $(LORCA_ROOT)/rtl/*.sv)))
export SDC_FILE      ?= $(LORCA_ROOT)/constraints/lorca_llr_flow.sdc
export LORCA_CONSTRAINTS ?= $(LORCA_ROOT)/constraints

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# Macro views come from the PDK at run time, so no kit file is copied here
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS  = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)

# The kit's own Liberty (revision 0.1.4) for cells and pads. Sign-off reads
# the flow platform's older copy of the cell library (0.1.3), which on
# release 1.1's final database gave 0.08 ns more setup slack at the slow
# corner and 0.06 ns more hold slack at the fast one, so the flow repairs
# against the more pessimistic views.
KIT_STDCELL_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
KIT_IO_LIB      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_STDCELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(KIT_IO_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(KIT_STDCELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(KIT_IO_LIB)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(KIT_STDCELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(KIT_IO_LIB)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                        $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)

# ABC would otherwise use input pads as buffers (RSZ-2001 in placement)
export DONT_USE_CELLS = sg13g2_IOPad*

# Wire estimates fitted to sign-off's extraction, in place of the platform's
# setRC.tcl (plan, section 6.4)
export LAYER_PARASITICS_FILE = $(LORCA_FLOW)/layer_rc.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The built-in reader stops at the return statements of the CRC package
export SYNTH_HDL_FRONTEND = slang

# Flat names keep the instance path with dots, which the scan scripts read
export SYNTH_HIERARCHICAL   = 0
export SYNTH_HIER_SEPARATOR = .

# On this kit the area script of ABC maps to faster logic than its delay
# script, and the buffers that ABC leaves are better rebuilt by repair
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# 22 pads of 80 um a side, 1 um fillers beside the supply pads, 180 um
# corners and 140 um for bond pad and seal ring set the die. The core keeps
# 30 um to the pads for the 26 um core ring, on the site and row grid.
export DIE_AREA  = 0 0 2410 2410
export CORE_AREA = 350.40 351.54 2059.20 2060.10

export FOOTPRINT_TCL       = $(LORCA_FLOW)/pad_ring.tcl
export MAKE_TRACKS         = $(LORCA_FLOW)/make_tracks.tcl
export FASTROUTE_TCL       = $(LORCA_FLOW)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(LORCA_FLOW)/macro_place.tcl
export TAPCELL_TCL         = $(LORCA_FLOW)/tapcell.tcl
export PDN_TCL             = $(LORCA_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(LORCA_FLOW)/pad_feeds.tcl
export POST_FLOORPLAN_TCL  = $(LORCA_FLOW)/scan_swap.tcl

export MACRO_PLACE_HALO = 40 40

# The scan stitcher replaces the scan-out ties itself and then repairs tie
# fanout, so the floorplan step must leave u_scan_tie* alone
export SKIP_REPAIR_TIE_FANOUT = 1

# Pads stand between every port and the core, so ports get no buffers
export DONT_BUFFER_PORTS = 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY = 0.60

# Every repair_design works to 80% of the slew and load limits. Long nets
# were routed 1.21 times their placement estimate on run rel20 (400 to
# 800 um), so a net repaired to the full limit came out over it.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# Timing-driven placement, which had crashed in its rebuffering pass on
# an earlier OpenROAD, runs with this one and takes the placed worst slack
# from -3.4 to -1.9 ns
export GPL_TIMING_DRIVEN = 1

# Port flops are held beside their pads during global placement, and the
# chains are stitched by location once the cells have their places
export PRE_GLOBAL_PLACE_TCL  = $(LORCA_FLOW)/pad_flops.tcl
export POST_GLOBAL_PLACE_TCL = $(LORCA_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LORCA_FLOW)/supply_connect.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The Liberty fanout limit of 8 binds the tree as well. Repeaters every
# 200 um instead of 100 take a level off the long link and port trees.
export CTS_CLUSTER_SIZE  = 8
export CTS_BUF_DISTANCE  = 200
export HOLD_SLACK_MARGIN = 0.1

# Trunks, gate placement and early taps are built before the tree, and the
# tree builder is given the nets below them
export PRE_CTS_TCL  = $(LORCA_FLOW)/clock_trees.tcl

# Port budgets follow the built tree, so the constraints are read again
# before timing repair, which therefore runs in the hook
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(LORCA_FLOW)/cts_repair.tcl
export LORCA_FLOW_SDC         = $(LORCA_ROOT)/constraints/lorca_llr_flow.sdc

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The stock repair after global routing times both corners in one session,
# where the divided link clock mixes their latencies. The hooks repair one
# corner a session instead.
export SKIP_INCREMENTAL_REPAIR = 1

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# SRAM diodes and the scope of hold repair are set before global routing
export PRE_GLOBAL_ROUTE_TCL = $(LORCA_FLOW)/grt_prepare.tcl

# The stock antenna repair after global routing has no margin, so the hook
# runs it instead
export SKIP_ANTENNA_REPAIR   = 1
export POST_GLOBAL_ROUTE_TCL = $(LORCA_FLOW)/antennas.tcl

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Decap goes in ahead of the router, which then keeps its wires clear of
# the cells' Metal1. It is asked for the 5% droop target and taken out
# again within the keepout of every register (plan, section 11).
export PRE_DETAIL_ROUTE_TCL  = $(LORCA_FLOW)/decap.tcl
export LORCA_DECAP_TARGET_PF = 4470
export LORCA_DECAP_KEEPOUT   = 5.0

# Filler after routing, and again after every ECO. Later steps remove these
# cells by name and leave the decap.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Hold is repaired again on the routed database, one corner at a time
export POST_DETAIL_ROUTE_TCL = $(LORCA_FLOW)/hold_eco.tcl
export LORCA_HOLD_MARGIN     = 0.1

# Parasitics on the routed database are read as sign-off reads them
# (eco_common.tcl): one OpenRCX extraction with these via resistances in
# ohm per cut, read at each corner with the capacitance scaled by the
# factor given (sign-off's 'corners, parasitics' rule, about 11% from
# nominal; the factors are the capacitance units of its SPEF at each
# corner)
export LORCA_CUT_RESISTANCE = Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
export LORCA_CAP_SCALE      = slow 1.12 typ 1 fast 0.88

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
