# ----------------------------------------------------------------------------
# eco.mk    Release 1.1, a late change on release 1.0's layout
# ----------------------------------------------------------------------------

# Release 1.0's files stay as they are and make rebuilds its database. The
# change is a patch that is applied to a copy of the sources, and a scripted
# stage on release 1.0's final database in a variant of its own.
REL11_PATCH    := $(FLOW_ROOT)/eco/release_1_1.patch
REL11_BUILD    := $(FLOW_ROOT)/build/rel11
REL11_SRC      := $(REL11_BUILD)/src
REL11_VARIANT  := rel11
REL11_RESULTS  := $(FLOW_BUILD)/results/ihp-sg13g2/lorca_llr/$(REL11_VARIANT)
REL11_LOGS     := $(FLOW_BUILD)/logs/ihp-sg13g2/lorca_llr/$(REL11_VARIANT)
REL11_REPORTS  := $(FLOW_BUILD)/reports/ihp-sg13g2/lorca_llr/$(REL11_VARIANT)
REL11_STAMPS   := $(FLOW_BUILD)/stamps/$(REL11_VARIANT)
REL11_CONFIG   := signoff/lorca_llr_rel11.toml
REL11_SIGNOFF  := $(SIGNOFF_OUT)/lorca_llr_rel11
REL11_COPIED   := rtl tb model constraints tests/cases/bench design.json

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The copy's design.json names its own files, so that sign-off reads the
# patched RTL and bench from the project's root
$(REL11_SRC)/patched: $(REL11_PATCH) $(shell find $(REL11_COPIED) -type f 2>/dev/null)
	rm -rf $(REL11_SRC)
	mkdir -p $(REL11_SRC)
	cp -r --parents $(REL11_COPIED) $(REL11_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(REL11_SRC) < $(REL11_PATCH)
	sed -i -e 's#"\(rtl\|tb\|model\|constraints\)/#"build/rel11/src/\1/#' $(REL11_SRC)/design.json
	touch $@

REL11_RTL = $(sort $(wildcard $(REL11_SRC)/rtl/*_pkg.sv)) \
            $(sort $(filter-out %_pkg.sv,$(wildcard $(REL11_SRC)/rtl/*.sv)))

REL11_ORFS = LORCA_CONSTRAINTS=$(REL11_SRC)/constraints $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(REL11_VARIANT) \
  VERILOG_FILES="$(strip $(REL11_RTL))" SDC_FILE=$(REL11_SRC)/constraints/lorca_llr_flow.sdc \
  LORCA_ECO_SOURCE=$(FLOW_ECO_RESULTS)

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The settings are release 1.0's, so that unchanged logic keeps its
# register names. This netlist is the one that sign-off proves the patched
# layout against.
$(REL11_STAMPS)/synth.sha: $(REL11_SRC)/patched flow-force
	$(call flow_digest,synth,$(REL11_RTL) $(wildcard $(REL11_SRC)/constraints/*.sdc) $(FLOW_CONFIG))

$(REL11_STAMPS)/synth.done: $(REL11_STAMPS)/synth.sha
	$(REL11_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# ----------------------------------------------------------------------------
# Release 1.1 bench on release 1.0's RTL
# ----------------------------------------------------------------------------

# The runs that hold the cases of the two faults must fail on release 1.0
# and every other run must pass. REL11_FAULT_RTL names the RTL under test.
REL11_FAULT_RTL  ?= $(FLOW_ROOT)/rtl
REL11_FAULT_RUNS := resets_mid_traffic resets_minimum stale_acks

rel11-bench-faults: $(REL11_SRC)/patched
	@out=$$(RTL=$(REL11_FAULT_RTL) BUILD=$(REL11_BUILD)/bench_faults sh $(REL11_SRC)/tests/cases/bench/run.sh); \
	echo "$$out"; \
	failed=$$(echo "$$out" | awk '$$4 == "FAIL" {print $$1}' | sort | tr '\n' ' '); \
	expected=$$(echo $(REL11_FAULT_RUNS) | tr ' ' '\n' | sort | tr '\n' ' '); \
	if [ "$$failed" = "$$expected" ]; then echo "FAULTS CAUGHT: $$failed"; \
	else echo "FAULTS MISSED: failed runs '$$failed', expected '$$expected'"; exit 1; fi

# ----------------------------------------------------------------------------
# Patch on release 1.0's final database
# ----------------------------------------------------------------------------

# flow/release_1_1.tcl makes the change by hand in the routed database, with
# the patched netlist as its reference, and routes, repairs hold and fills
# it. The finishing steps, clock checks and GDS follow as for release 1.0.
$(REL11_STAMPS)/patch.sha: $(FLOW_ECO_STAMPS)/gds.done $(REL11_STAMPS)/synth.done flow-force
	$(call flow_digest,patch,$(FLOW_ECO_RESULTS)/6_final.odb $(FLOW_ECO_RESULTS)/5_route.sdc \
	  $(FLOW_ECO_RESULTS)/scan_chains.txt $(REL11_RESULTS)/1_2_yosys.v $(FLOW_CONFIG) \
	  $(FLOW_DIR)/release_1_1.tcl $(FLOW_ROUTE_HOOKS) $(FLOW_DIR)/fastroute.tcl $(FLOW_DIR)/eco_extract.tcl \
	  $(FLOW_DIR)/extract_apart.tcl $(wildcard $(REL11_SRC)/constraints/*.sdc) $(FLOW_ROOT)/eco/scan_chains.py)

$(REL11_STAMPS)/patch.done: $(REL11_STAMPS)/patch.sha
	mkdir -p $(REL11_RESULTS)
	cp $(FLOW_ECO_RESULTS)/5_route.sdc $(REL11_RESULTS)/
	python3 $(FLOW_ROOT)/eco/scan_chains.py $(FLOW_ECO_RESULTS)/scan_chains.txt $(REL11_RESULTS)/scan_chains.txt
	rm -f $(REL11_RESULTS)/5_route.odb $(REL11_LOGS)/5_4_patch.log
	$(REL11_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/release_1_1.tcl RUN_LOG_NAME_STEM=5_4_patch
	@grep -q "FLW-0954" $(REL11_LOGS)/5_4_patch.log && test -s $(REL11_RESULTS)/5_route.odb || \
	  { echo "Patch failed, see $(REL11_LOGS)/5_4_patch.log"; exit 1; }
	touch $@

$(REL11_STAMPS)/patch.checked: $(REL11_STAMPS)/patch.done
	$(call flow_route_check,$(REL11_REPORTS))

$(REL11_STAMPS)/final.done: $(REL11_STAMPS)/patch.checked
	$(REL11_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	touch $@

$(REL11_STAMPS)/final.checked: $(REL11_STAMPS)/final.done $(FLOW_DIR)/clock_report.tcl
	$(call flow_clock_report,6_final,slow,func,$(REL11_RESULTS)/6_final.spef,$(REL11_ORFS),$(REL11_LOGS),$(REL11_RESULTS))
	$(call flow_clock_report,6_final,fast,func,$(REL11_RESULTS)/6_final.spef,$(REL11_ORFS),$(REL11_LOGS),$(REL11_RESULTS))
	$(call flow_clock_report,6_final,slow,shift,$(REL11_RESULTS)/6_final.spef,$(REL11_ORFS),$(REL11_LOGS),$(REL11_RESULTS))
	touch $@

$(REL11_STAMPS)/gds.sha: $(REL11_STAMPS)/final.done flow-force
	$(call flow_digest,gds,$(REL11_RESULTS)/6_final.def $(REL11_RESULTS)/6_final.odb $(FLOW_CONFIG) \
	  $(FLOW_GDS_SCRIPTS))

$(REL11_STAMPS)/gds.done: $(REL11_STAMPS)/gds.sha $(REL11_STAMPS)/final.checked
	$(call flow_gds,$(REL11_ORFS),$(REL11_RESULTS))

# The README's picture is release 1.1's GDS
rel11-layout-image: $(REL11_STAMPS)/gds.done $(FLOW_DIR)/render_layout.py
	python3 $(FLOW_DIR)/render_layout.py $(REL11_RESULTS)/6_final.gds \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp $(FLOW_ROOT)/doc/layout.png

# ----------------------------------------------------------------------------
# Phony targets
# ----------------------------------------------------------------------------

.PHONY: rel11-source rel11-synth rel11-bench-faults rel11-patch rel11-gds rel11-layout-image

rel11-source: $(REL11_SRC)/patched

rel11-synth: $(REL11_STAMPS)/synth.done

rel11-patch: $(REL11_STAMPS)/patch.checked

rel11-gds: $(REL11_STAMPS)/gds.done
