# ----------------------------------------------------------------------------
# flow.mk    Physical flow targets from synthesis to GDS
# ----------------------------------------------------------------------------

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT    := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD   ?= $(FLOW_ROOT)/build/flow
FLOW_VARIANT ?= base
FLOW_CONFIG  := $(FLOW_DIR)/config.mk

# Packages first, as the units import them
FLOW_RTL ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*_pkg.sv)) \
            $(sort $(filter-out %_pkg.sv,$(wildcard $(FLOW_ROOT)/rtl/*.sv)))
FLOW_SDC ?= $(FLOW_ROOT)/constraints/lorca_llr_flow.sdc
FLOW_SDC_PARTS := $(FLOW_ROOT)/constraints/lorca_llr_common.sdc \
                  $(FLOW_ROOT)/constraints/lorca_llr_func.sdc

export LORCA_CONSTRAINTS := $(FLOW_ROOT)/constraints

FLOW_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/lorca_llr/$(FLOW_VARIANT)
FLOW_LOGS    := $(FLOW_BUILD)/logs/ihp-sg13g2/lorca_llr/$(FLOW_VARIANT)
FLOW_STAMPS  := $(FLOW_BUILD)/stamps/$(FLOW_VARIANT)

FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(FLOW_VARIANT) \
  VERILOG_FILES="$(strip $(FLOW_RTL))" SDC_FILE=$(FLOW_SDC)

FLOW_HOOKS = $(addprefix $(FLOW_DIR)/,pad_ring.tcl make_tracks.tcl fastroute.tcl \
  macro_place.tcl tapcell.tcl pdn.tcl pad_feeds.tcl scan_swap.tcl layer_rc.tcl)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns only when the content of one of its inputs has changed. The
# stamp is rewritten only when the digest differs, so its time stamp moves
# with the content and not with the files' dates. Comment lines of scripts
# and settings are left out of the digest, and so are the settings of later
# stages, which follow the section title named below.
FLOW_LATER_synth     := Clock tree
FLOW_LATER_floorplan := Clock tree
FLOW_LATER_gpl       := Clock tree
FLOW_LATER_place     := Clock tree
FLOW_LATER_cts       := Routing
FLOW_LATER_grt       := Detailed routing
FLOW_LATER_route     := Finishing

define flow_digest
	@mkdir -p $(@D)
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@for file in $(2); do test -f $$file || { echo "Missing flow input $$file"; exit 1; }; \
	  echo "$$(basename $$file)"; \
	  case $$file in \
	    *.mk) sed -e '/^# $(or $(FLOW_LATER_$(1)),no later stage)$$/,$$d' $$file | grep -v '^[[:space:]]*#' ;; \
	    *.tcl|*.sdc|*.py) grep -v '^[[:space:]]*#' $$file ;; \
	    *) cat $$file ;; \
	  esac; \
	  done | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(1) inputs changed"; fi
endef

.PHONY: flow-force
flow-force:

# Tool versions and the digests of the flow scripts and kit views go into
# every stage's digest, so that a new tool or kit reruns the flow
FLOW_TOOLS := $(FLOW_BUILD)/tool_versions.txt

$(FLOW_TOOLS): flow-force
	@mkdir -p $(@D)
	@sh $(FLOW_ROOT)/scripts/tool_versions.sh > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "tool versions changed"; fi

$(FLOW_STAMPS)/synth.sha: $(FLOW_TOOLS) flow-force
	$(call flow_digest,synth,$(FLOW_TOOLS) $(FLOW_RTL) $(FLOW_SDC) $(FLOW_SDC_PARTS) $(FLOW_CONFIG))

$(FLOW_STAMPS)/floorplan.sha: $(FLOW_TOOLS) $(FLOW_STAMPS)/synth.done flow-force
	$(call flow_digest,floorplan,$(FLOW_TOOLS) $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.sdc $(FLOW_CONFIG) $(FLOW_HOOKS))

$(FLOW_STAMPS)/gpl.sha: $(FLOW_TOOLS) $(FLOW_STAMPS)/floorplan.done flow-force
	$(call flow_digest,gpl,$(FLOW_TOOLS) $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_CONFIG) $(FLOW_DIR)/pad_flops.tcl $(FLOW_DIR)/scan_stitch.tcl \
	  $(FLOW_DIR)/spares.tcl)

$(FLOW_STAMPS)/place.sha: $(FLOW_TOOLS) $(FLOW_STAMPS)/gpl.checked flow-force
	$(call flow_digest,place,$(FLOW_TOOLS) $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_CONFIG) $(FLOW_DIR)/supply_connect.tcl)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.sha
	$(FLOW_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.sha
	$(FLOW_ORFS) do-floorplan
	touch $@

$(FLOW_STAMPS)/gpl.done: $(FLOW_STAMPS)/gpl.sha
	$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.sha
	$(FLOW_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Unconstrained endpoints, constraints that match nothing, illegal macros
# and unconnected supplies fail the stage. The openroad log is searched for
# the verdict, because the ORFS run target drops the exit status.
define flow_check
	rm -f $(FLOW_LOGS)/$(1)_checks.log
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/check_placed.tcl RUN_LOG_NAME_STEM=$(1)_checks \
	  CHECK_ODB=$(FLOW_RESULTS)/$(1).odb CHECK_STAGE=$(2)
	@grep -q "^Placement checks passed" $(FLOW_LOGS)/$(1)_checks.log || \
	  { echo "Placement checks failed, see $(FLOW_LOGS)/$(1)_checks.log"; exit 1; }
	touch $@
endef

$(FLOW_STAMPS)/gpl.checked: $(FLOW_STAMPS)/gpl.done $(FLOW_DIR)/check_placed.tcl $(FLOW_SDC) $(FLOW_SDC_PARTS)
	$(call flow_check,3_3_place_gp,global)

$(FLOW_STAMPS)/place.checked: $(FLOW_STAMPS)/place.done $(FLOW_DIR)/check_placed.tcl $(FLOW_SDC) $(FLOW_SDC_PARTS)
	$(call flow_check,3_place,detailed)

# ----------------------------------------------------------------------------
# Back end stages
# ----------------------------------------------------------------------------

FLOW_CTS_HOOKS   = $(addprefix $(FLOW_DIR)/,clock_trees.tcl cts_repair.tcl hold_paths.tcl eco_common.tcl)
FLOW_GRT_HOOKS   = $(addprefix $(FLOW_DIR)/,fastroute.tcl grt_prepare.tcl antennas.tcl)
FLOW_ROUTE_HOOKS = $(addprefix $(FLOW_DIR)/,decap.tcl hold_eco.tcl hold_paths.tcl eco_common.tcl eco_extract.tcl \
  extract_apart.tcl fastroute.tcl)
FLOW_FINAL_SCRIPTS =
FLOW_GDS_SCRIPTS = $(addprefix $(FLOW_DIR)/,seal_ring.sh fill.sh fill_tiles.py clock_shapes.tcl)
FLOW_REPORTS     = $(FLOW_BUILD)/reports/ihp-sg13g2/lorca_llr/$(FLOW_VARIANT)

$(FLOW_STAMPS)/cts.sha: $(FLOW_TOOLS) $(FLOW_STAMPS)/place.checked flow-force
	$(call flow_digest,cts,$(FLOW_TOOLS) $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(FLOW_CONFIG) \
	  $(FLOW_CTS_HOOKS) $(FLOW_SDC) $(FLOW_SDC_PARTS))

$(FLOW_STAMPS)/grt.sha: $(FLOW_TOOLS) $(FLOW_STAMPS)/cts.checked flow-force
	$(call flow_digest,grt,$(FLOW_TOOLS) $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(FLOW_CONFIG) $(FLOW_GRT_HOOKS))

$(FLOW_STAMPS)/route.sha: $(FLOW_TOOLS) $(FLOW_STAMPS)/grt.done flow-force
	$(call flow_digest,route,$(FLOW_TOOLS) $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_CONFIG) $(FLOW_ROUTE_HOOKS) \
	  $(FLOW_SDC_PARTS))

$(FLOW_STAMPS)/final.sha: $(FLOW_TOOLS) $(FLOW_STAMPS)/route.checked flow-force
	$(call flow_digest,final,$(FLOW_TOOLS) $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(FLOW_CONFIG) \
	  $(FLOW_FINAL_SCRIPTS))

$(FLOW_STAMPS)/gds.sha: $(FLOW_TOOLS) $(FLOW_STAMPS)/final.done flow-force
	$(call flow_digest,gds,$(FLOW_TOOLS) $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.odb $(FLOW_CONFIG) $(FLOW_GDS_SCRIPTS))

$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.sha
	$(FLOW_ORFS) do-4_1_cts do-4_cts
	touch $@

# The plan's clock limits: clk_fe within 3.5 ns of its pad at every flop
# and the XOFF taps within 2.4 ns at the slow corner, and the four shift
# groups within 5 ns of each other. Each corner and mode is read in a
# session of its own.
FLOW_CLOCK_LIMITS = REPORT_FE_LIMIT=3.5 REPORT_XOFF_LIMIT=2.4 REPORT_GROUP_SPREAD=5.0

define flow_clock_report
	rm -f $(or $(6),$(FLOW_LOGS))/$(1)_clocks_$(2)_$(3).log
	$(or $(5),$(FLOW_ORFS)) run RUN_SCRIPT=$(FLOW_DIR)/clock_report.tcl RUN_LOG_NAME_STEM=$(1)_clocks_$(2)_$(3) \
	  REPORT_ODB=$(or $(7),$(FLOW_RESULTS))/$(1).odb REPORT_SPEF=$(4) REPORT_CORNER=$(2) REPORT_MODE=$(3) \
	  $(FLOW_CLOCK_LIMITS)
	@grep -q "^Clock checks passed" $(or $(6),$(FLOW_LOGS))/$(1)_clocks_$(2)_$(3).log || \
	  { echo "Clock checks failed, see $(or $(6),$(FLOW_LOGS))/$(1)_clocks_$(2)_$(3).log"; exit 1; }
endef

$(FLOW_STAMPS)/cts.checked: $(FLOW_STAMPS)/cts.done $(FLOW_DIR)/clock_report.tcl
	$(call flow_clock_report,4_cts,slow,func)
	$(call flow_clock_report,4_cts,fast,func)
	$(call flow_clock_report,4_cts,slow,shift)
	touch $@

# Global routing stops with an error while any overflow is left
$(FLOW_STAMPS)/grt.done: $(FLOW_STAMPS)/grt.sha
	$(FLOW_ORFS) do-5_1_grt
	touch $@

$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.sha
	$(FLOW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The router writes its last markers to the report and ends without error,
# so the stage fails here on any marker, or on any net in the report of
# the last antenna check
define flow_route_check
	@test -f $(1)/5_route_drc.rpt || { echo "No router report"; exit 1; }
	@markers=$$(grep -c '^violation type' $(1)/5_route_drc.rpt); \
	  echo "Router markers: $$markers"; test "$$markers" -eq 0
	@test -f $(1)/drt_antennas.log && test ! -s $(1)/drt_antennas.log || \
	  { echo "Antenna violations, see $(1)/drt_antennas.log"; exit 1; }
	touch $@
endef

$(FLOW_STAMPS)/route.checked: $(FLOW_STAMPS)/route.done
	$(call flow_route_check,$(FLOW_REPORTS))

$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/final.sha
	$(FLOW_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	touch $@

# The clock limits again, on the extracted parasitics
$(FLOW_STAMPS)/final.checked: $(FLOW_STAMPS)/final.done $(FLOW_DIR)/clock_report.tcl
	$(call flow_clock_report,6_final,slow,func,$(FLOW_RESULTS)/6_final.spef)
	$(call flow_clock_report,6_final,fast,func,$(FLOW_RESULTS)/6_final.spef)
	$(call flow_clock_report,6_final,slow,shift,$(FLOW_RESULTS)/6_final.spef)
	touch $@

# The ORFS merge places the seal ring in the top cell, and the fill is
# added to the top cell after it
define flow_gds
	sh $(FLOW_DIR)/seal_ring.sh $(2)/6_final.def $(2)/6_0_seal_ring.gds
	$(1) do-klayout_tech do-klayout do-klayout_wrap do-gds-merged SEAL_GDS=$(2)/6_0_seal_ring.gds
	sh $(FLOW_DIR)/fill.sh $(2)/6_1_merged.gds $(2)/6_final.gds
	touch $@
endef

$(FLOW_STAMPS)/gds.done: $(FLOW_STAMPS)/gds.sha
	$(call flow_gds,$(FLOW_ORFS),$(FLOW_RESULTS))

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# flow/eco.tcl repairs the final database of the run above in a variant of
# its own, whose finishing steps, clock checks and GDS follow as above.
# This variant's GDS is the chip's.
FLOW_ECO_VARIANT := eco
FLOW_ECO_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/lorca_llr/$(FLOW_ECO_VARIANT)
FLOW_ECO_LOGS    := $(FLOW_BUILD)/logs/ihp-sg13g2/lorca_llr/$(FLOW_ECO_VARIANT)
FLOW_ECO_REPORTS := $(FLOW_BUILD)/reports/ihp-sg13g2/lorca_llr/$(FLOW_ECO_VARIANT)
FLOW_ECO_STAMPS  := $(FLOW_BUILD)/stamps/$(FLOW_ECO_VARIANT)
FLOW_ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(FLOW_ECO_VARIANT) \
  VERILOG_FILES="$(strip $(FLOW_RTL))" SDC_FILE=$(FLOW_SDC) LORCA_ECO_SOURCE=$(FLOW_RESULTS)

$(FLOW_ECO_STAMPS)/eco.sha: $(FLOW_TOOLS) $(FLOW_STAMPS)/final.checked flow-force
	$(call flow_digest,eco,$(FLOW_TOOLS) $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef \
	  $(FLOW_RESULTS)/6_final.sdc $(FLOW_CONFIG) $(FLOW_DIR)/eco.tcl $(FLOW_ROUTE_HOOKS) $(FLOW_DIR)/fastroute.tcl \
	  $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/extract_apart.tcl $(FLOW_DIR)/eco_size.tcl $(FLOW_DIR)/eco_clock.tcl \
	  $(FLOW_SDC_PARTS))

$(FLOW_ECO_STAMPS)/eco_gds.sha: $(FLOW_TOOLS) $(FLOW_ECO_STAMPS)/eco_final.done flow-force
	$(call flow_digest,eco_gds,$(FLOW_TOOLS) $(FLOW_ECO_RESULTS)/6_final.def $(FLOW_ECO_RESULTS)/6_final.odb $(FLOW_CONFIG) \
	  $(FLOW_GDS_SCRIPTS))

# The ORFS run target drops the exit status, so the log is searched for
# the script's last line
$(FLOW_ECO_STAMPS)/eco.done: $(FLOW_ECO_STAMPS)/eco.sha
	mkdir -p $(FLOW_ECO_RESULTS)
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/scan_chains.txt $(FLOW_ECO_RESULTS)/
	rm -f $(FLOW_ECO_RESULTS)/5_route.odb $(FLOW_ECO_LOGS)/5_4_eco.log
	$(FLOW_ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	@grep -q "FLW-0976" $(FLOW_ECO_LOGS)/5_4_eco.log && test -s $(FLOW_ECO_RESULTS)/5_route.odb || \
	  { echo "ECO failed, see $(FLOW_ECO_LOGS)/5_4_eco.log"; exit 1; }
	touch $@

$(FLOW_ECO_STAMPS)/eco.checked: $(FLOW_ECO_STAMPS)/eco.done
	$(call flow_route_check,$(FLOW_ECO_REPORTS))

$(FLOW_ECO_STAMPS)/eco_final.sha: $(FLOW_TOOLS) $(FLOW_ECO_STAMPS)/eco.checked flow-force
	$(call flow_digest,eco_final,$(FLOW_TOOLS) $(FLOW_ECO_RESULTS)/5_route.odb $(FLOW_ECO_RESULTS)/5_route.sdc \
	  $(FLOW_CONFIG) $(FLOW_FINAL_SCRIPTS))

$(FLOW_ECO_STAMPS)/eco_final.done: $(FLOW_ECO_STAMPS)/eco_final.sha
	$(FLOW_ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	touch $@

$(FLOW_ECO_STAMPS)/eco_final.checked: $(FLOW_ECO_STAMPS)/eco_final.done $(FLOW_DIR)/clock_report.tcl
	$(call flow_clock_report,6_final,slow,func,$(FLOW_ECO_RESULTS)/6_final.spef,$(FLOW_ECO_ORFS),$(FLOW_ECO_LOGS),$(FLOW_ECO_RESULTS))
	$(call flow_clock_report,6_final,fast,func,$(FLOW_ECO_RESULTS)/6_final.spef,$(FLOW_ECO_ORFS),$(FLOW_ECO_LOGS),$(FLOW_ECO_RESULTS))
	$(call flow_clock_report,6_final,slow,shift,$(FLOW_ECO_RESULTS)/6_final.spef,$(FLOW_ECO_ORFS),$(FLOW_ECO_LOGS),$(FLOW_ECO_RESULTS))
	touch $@

$(FLOW_ECO_STAMPS)/gds.done: $(FLOW_ECO_STAMPS)/eco_gds.sha $(FLOW_ECO_STAMPS)/eco_final.checked
	$(call flow_gds,$(FLOW_ECO_ORFS),$(FLOW_ECO_RESULTS))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: synth floorplan gpl place check-floorplan cts grt route final base-gds eco eco-final gds layout-image timer-correlation

synth: $(FLOW_STAMPS)/synth.done

floorplan: $(FLOW_STAMPS)/floorplan.done

gpl: $(FLOW_STAMPS)/gpl.checked

place: $(FLOW_STAMPS)/place.checked

cts: $(FLOW_STAMPS)/cts.checked

grt: $(FLOW_STAMPS)/grt.done

route: $(FLOW_STAMPS)/route.checked

final: $(FLOW_STAMPS)/final.checked

# The GDS of the run before the ECO, and the chip's after it
base-gds: $(FLOW_STAMPS)/gds.done

eco: $(FLOW_ECO_STAMPS)/eco.checked

eco-final: $(FLOW_ECO_STAMPS)/eco_final.checked

gds: $(FLOW_ECO_STAMPS)/gds.done

# Picture of the final layout for the documents
layout-image: $(FLOW_ECO_STAMPS)/gds.done $(FLOW_DIR)/render_layout.py
	python3 $(FLOW_DIR)/render_layout.py $(FLOW_ECO_RESULTS)/6_final.gds \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp $(FLOW_ROOT)/doc/layout.png

# The flow's timer on the chip's final database, with both corners in one
# session and with one corner a session, on sign-off's parasitics and on
# the nominal SPEF (flow/timer_correlation.tcl); the lines FLW-0965 are
# compared with sign-off's figures in the run record
TIMER_ODB  ?= $(FLOW_ECO_RESULTS)/6_final.odb
TIMER_SPEF ?= $(FLOW_ECO_RESULTS)/6_final.spef
TIMER_MODE ?= func
timer-correlation:
	@for setting in "slow fast:signoff" "slow:signoff" "fast:signoff" "slow fast:nominal"; do \
	  $(FLOW_ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/timer_correlation.tcl \
	    RUN_LOG_NAME_STEM=timer_correlation CORNERS="$${setting%%:*}" \
	    LORCA_TIMER_ODB=$(TIMER_ODB) LORCA_TIMER_SPEF=$(TIMER_SPEF) \
	    LORCA_TIMER_MODE=$(TIMER_MODE) LORCA_TIMER_RC=$${setting##*:} | grep "FLW-096" || exit 1; \
	done

check-floorplan: $(FLOW_STAMPS)/gpl.checked
	CHECK_DB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_CONFIG=$(FLOW_CONFIG) \
	CHECK_CHAINS=$(FLOW_RESULTS)/scan_chains.txt \
	  openroad -exit -no_init -no_splash -threads 4 $(FLOW_ROOT)/scripts/check_floorplan.tcl
