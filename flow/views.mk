# ----------------------------------------------------------------------------
# views.mk    Hand-off views of the chip, each read back once
# ----------------------------------------------------------------------------

VIEWS_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
VIEWS_DIR      := $(dir $(VIEWS_MAKEFILE))views
VIEWS_ROOT     := $(abspath $(dir $(VIEWS_MAKEFILE))..)

VIEWS_DB  ?= build/flow/results/ihp-sg13g2/lorca_llr/eco/6_final.odb
VIEWS_GDS ?= build/flow/results/ihp-sg13g2/lorca_llr/eco/6_final.gds
VIEWS_OUT ?= build/views

VIEWS_TOP     := lorca_llr
VIEWS_CORNERS := slow typ fast
VIEWS_MODES   := func shift capture

# Bond pads of the pad ring, signal and supply
VIEWS_PADS := 86

VIEWS_NAME        = $(VIEWS_OUT)/$(VIEWS_TOP)
VIEWS_LOGS        = $(VIEWS_OUT)/logs
VIEWS_CONSTRAINTS = $(VIEWS_ROOT)/constraints
VIEWS_PLATFORM    = $(FLOW_HOME)/platforms/ihp-sg13g2

VIEWS_OPENROAD = timeout 1800 openroad -exit -no_init -no_splash -threads 1
VIEWS_STA      = timeout 1800 sta -no_init -no_splash -exit
VIEWS_PYTHON   = timeout 1800 $(PYTHON_EXE)
VIEWS_MAKE     = $(MAKE) --no-print-directory -f $(VIEWS_MAKEFILE) \
                 VIEWS_DB=$(VIEWS_DB) VIEWS_GDS=$(VIEWS_GDS) VIEWS_OUT=$(VIEWS_OUT)

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

# Settings as the flow reads them, the project's configuration before the
# platform's. The calling make's flags are cleared, so that neither a dry
# run nor its job server reaches the inner make.
VIEWS_CONFIG := $(VIEWS_ROOT)/flow/config.mk
views_setting = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(VIEWS_CONFIG) \
  -f $(VIEWS_PLATFORM)/config.mk -f $(VIEWS_DIR)/setting.mk \
  DESIGN_CONFIG=$(VIEWS_CONFIG) PLATFORM_DIR=$(VIEWS_PLATFORM) $(addprefix views-setting-,$(1)))

VIEWS_LIB_SETTING_slow := SLOW_LIB_FILES
VIEWS_LIB_SETTING_typ  := TYP_LIB_FILES
VIEWS_LIB_SETTING_fast := FAST_LIB_FILES

views_libs = $(call views_setting,$(VIEWS_LIB_SETTING_$(1)))
views_lefs = $(call views_setting,TECH_LEF SC_LEF ADDITIONAL_LEFS)
views_rc   = LORCA_CUT_RESISTANCE="$(call views_setting,LORCA_CUT_RESISTANCE)" \
             LORCA_CAP_SCALE="$(call views_setting,LORCA_CAP_SCALE)" \
             RCX_RULES="$(call views_setting,RCX_RULES)"

# ----------------------------------------------------------------------------
# Views and their read-backs
# ----------------------------------------------------------------------------

# Each entry is a read-back and the view it reads
VIEWS_CHECKS = gds:$(VIEWS_NAME).gds lef:$(VIEWS_NAME).lef \
               netlist:$(VIEWS_NAME).v netlist-pg:$(VIEWS_NAME).pg.v \
               $(foreach corner,$(VIEWS_CORNERS),liberty-$(corner):$(VIEWS_NAME)_$(corner).lib) \
               $(foreach corner,$(VIEWS_CORNERS),spef-$(corner):$(VIEWS_NAME).$(corner).spef) \
               $(foreach mode,$(VIEWS_MODES),sdc-$(mode):$(VIEWS_NAME)_$(mode).sdc)
VIEWS_FILES  = $(foreach check,$(VIEWS_CHECKS),$(lastword $(subst :, ,$(check))))
VIEWS_PASSES = $(foreach check,$(VIEWS_CHECKS),$(VIEWS_LOGS)/read-$(firstword $(subst :, ,$(check))).pass)

.PHONY: views views-all views-read

# Every view is built and read back. A view that is missing, or newer than
# its last passed read-back, fails the target.
views:
	@start=$$(date +%s); failed=""; \
	for input in $(VIEWS_DB) $(VIEWS_GDS); do \
	  test -r $$input || failed="$$failed $$input (cannot read)"; \
	done; \
	if [ -z "$$failed" ]; then \
	  mkdir -p $(VIEWS_LOGS); \
	  $(VIEWS_MAKE) -k -j3 views-all || failed=" make (see above)"; \
	  for check in $(VIEWS_CHECKS); do \
	    name=$${check%%:*}; view=$${check#*:}; pass=$(VIEWS_LOGS)/read-$$name.pass; \
	    if [ ! -s $$view ]; then failed="$$failed $$name (no view)"; \
	    elif [ ! -f $$pass ] || [ ! $$pass -nt $$view ]; then failed="$$failed $$name (not read back)"; fi; \
	  done; \
	fi; \
	echo "views: $$(( $$(date +%s) - start )) s, $(VIEWS_OUT) from $(VIEWS_DB)"; \
	if [ -n "$$failed" ]; then echo "VIEWS FAIL:$$failed"; exit 1; fi; \
	echo "VIEWS PASS"

# The views are named here as well, or make would remove those made by
# pattern rules as intermediate files
views-all: $(VIEWS_PASSES) $(VIEWS_FILES)

# ----------------------------------------------------------------------------
# Writers
# ----------------------------------------------------------------------------

# A writer that fails removes what it wrote
define views_write
	@mkdir -p $(VIEWS_LOGS); start=$$(date +%s); \
	if $(2) > $(VIEWS_LOGS)/write-$(1).log 2>&1; then \
	  echo "write-$(1): $$(( $$(date +%s) - start )) s"; \
	else \
	  rm -f $(3); echo "write-$(1): FAIL, see $(VIEWS_LOGS)/write-$(1).log"; exit 1; \
	fi
endef

VIEWS_COMMON = $(VIEWS_DIR)/common.tcl
VIEWS_SPEFS  = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_NAME).$(corner).spef)

$(VIEWS_NAME).gds: $(VIEWS_GDS)
	$(call views_write,gds,cp $(VIEWS_GDS) $@.part && mv $@.part $@,$@ $@.part)

$(VIEWS_NAME).lef: $(VIEWS_DB) $(VIEWS_DIR)/write_lef.tcl $(VIEWS_COMMON)
	$(call views_write,lef,env VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$@ \
	  $(VIEWS_OPENROAD) $(VIEWS_DIR)/write_lef.tcl,$@)

$(VIEWS_NAME).v $(VIEWS_NAME).pg.v &: $(VIEWS_DB) $(VIEWS_DIR)/write_netlist.tcl $(VIEWS_COMMON)
	$(call views_write,netlist,env VIEWS_DB=$(VIEWS_DB) VIEWS_NETLIST=$(VIEWS_NAME).v \
	  VIEWS_NETLIST_PG=$(VIEWS_NAME).pg.v $(VIEWS_OPENROAD) $(VIEWS_DIR)/write_netlist.tcl,$(VIEWS_NAME).v $(VIEWS_NAME).pg.v)

# One extraction, scaled to each corner by sign-off's procedure
$(VIEWS_SPEFS) &: $(VIEWS_DB) $(VIEWS_DIR)/write_spef.tcl $(VIEWS_COMMON) $(VIEWS_ROOT)/flow/eco_common.tcl $(VIEWS_CONFIG)
	$(call views_write,spef,env VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF_STEM=$(VIEWS_NAME) VIEWS_CORNERS="$(VIEWS_CORNERS)" \
	  $(foreach corner,$(VIEWS_CORNERS),VIEWS_LIBS_$(corner)="$(call views_libs,$(corner))") $(views_rc) \
	  $(VIEWS_OPENROAD) $(VIEWS_DIR)/write_spef.tcl,$(VIEWS_SPEFS) $(VIEWS_NAME).spef)

$(VIEWS_NAME)_%.lib: $(VIEWS_NAME).%.spef $(VIEWS_DB) $(VIEWS_DIR)/write_liberty.tcl $(VIEWS_COMMON) \
                     $(VIEWS_CONSTRAINTS)/lorca_llr_common.sdc $(VIEWS_CONSTRAINTS)/lorca_llr_func.sdc
	$(call views_write,liberty-$*,env VIEWS_DB=$(VIEWS_DB) VIEWS_CORNER=$* VIEWS_LIBS="$(call views_libs,$*)" \
	  VIEWS_SDC_FILES="$(VIEWS_CONSTRAINTS)/lorca_llr_common.sdc $(VIEWS_CONSTRAINTS)/lorca_llr_func.sdc" \
	  VIEWS_SPEF=$< VIEWS_LIBERTY=$@ $(VIEWS_OPENROAD) $(VIEWS_DIR)/write_liberty.tcl,$@)

# Written with the typical libraries; the lib cells it names are matched
# in any library
$(VIEWS_NAME)_%.sdc: $(VIEWS_DB) $(VIEWS_DIR)/write_sdc.tcl $(VIEWS_COMMON) \
                     $(VIEWS_CONSTRAINTS)/lorca_llr_common.sdc $(VIEWS_CONSTRAINTS)/lorca_llr_%.sdc
	$(call views_write,sdc-$*,env VIEWS_DB=$(VIEWS_DB) VIEWS_MODE=$* VIEWS_LIBS="$(call views_libs,typ)" \
	  VIEWS_SDC_FILES="$(VIEWS_CONSTRAINTS)/lorca_llr_common.sdc $(VIEWS_CONSTRAINTS)/lorca_llr_$*.sdc" \
	  VIEWS_SDC=$@ $(VIEWS_OPENROAD) $(VIEWS_DIR)/write_sdc.tcl,$@)

# ----------------------------------------------------------------------------
# Read-backs
# ----------------------------------------------------------------------------

# Commands by view, given the file read and a corner or a flag
views_read_gds     = env VIEWS_GDS=$(1) VIEWS_TOP=$(VIEWS_TOP) VIEWS_PADS=$(VIEWS_PADS) \
                     VIEWS_LAYER_PROPERTIES=$(VIEWS_PLATFORM)/sg13g2.lyp $(VIEWS_PYTHON) $(VIEWS_DIR)/check_gds.py
views_read_lef     = env VIEWS_LEFS="$(views_lefs)" VIEWS_LEF=$(1) VIEWS_TOP=$(VIEWS_TOP) VIEWS_PADS=$(VIEWS_PADS) \
                     $(VIEWS_OPENROAD) $(VIEWS_DIR)/check_lef.tcl
views_read_netlist = env VIEWS_LEFS="$(views_lefs)" VIEWS_NETLIST=$(1) VIEWS_SUPPLIES=$(2) VIEWS_TOP=$(VIEWS_TOP) \
                     $(VIEWS_OPENROAD) $(VIEWS_DIR)/check_netlist.tcl
views_read_liberty = env VIEWS_LIBERTY=$(1) VIEWS_TOP=$(VIEWS_TOP) $(VIEWS_STA) $(VIEWS_DIR)/check_liberty.tcl
views_read_spef    = env VIEWS_LIBS="$(call views_libs,$(2))" VIEWS_NETLIST=$(VIEWS_READ_NETLIST) VIEWS_SPEF=$(1) \
                     VIEWS_CORNER=$(2) LORCA_CAP_SCALE="$(call views_setting,LORCA_CAP_SCALE)" VIEWS_TOP=$(VIEWS_TOP) \
                     $(VIEWS_STA) $(VIEWS_DIR)/check_spef.tcl
views_read_sdc     = env VIEWS_LIBS="$(call views_libs,slow)" VIEWS_NETLIST=$(VIEWS_READ_NETLIST) VIEWS_SDC=$(1) \
                     VIEWS_TOP=$(VIEWS_TOP) $(VIEWS_STA) $(VIEWS_DIR)/check_sdc.tcl

# The SPEF and SDC are read on the logical netlist. The SDC is read with
# the slow libraries, so that no lib cell it names depends on the corner
# it was written at.
VIEWS_READ_NETLIST ?= $(VIEWS_NAME).v

# A read-back passes only on its script's own last line, whatever the exit
# status, so that a crash or a time-out fails
define views_check
	@mkdir -p $(dir $(2)); start=$$(date +%s); \
	$(3) > $(2) 2>&1; \
	verdict=$$(tail -n 1 $(2)); \
	echo "read-$(1): $$verdict ($$(( $$(date +%s) - start )) s)"; \
	echo "$$verdict" | grep -q ' PASS$$'
endef

$(VIEWS_LOGS)/read-gds.pass: $(VIEWS_NAME).gds $(VIEWS_DIR)/check_gds.py
	@rm -f $@
	$(call views_check,gds,$(@:.pass=.log),$(call views_read_gds,$<))
	@touch $@

$(VIEWS_LOGS)/read-lef.pass: $(VIEWS_NAME).lef $(VIEWS_DIR)/check_lef.tcl $(VIEWS_COMMON)
	@rm -f $@
	$(call views_check,lef,$(@:.pass=.log),$(call views_read_lef,$<))
	@touch $@

$(VIEWS_LOGS)/read-netlist.pass: $(VIEWS_NAME).v $(VIEWS_DIR)/check_netlist.tcl $(VIEWS_COMMON)
	@rm -f $@
	$(call views_check,netlist,$(@:.pass=.log),$(call views_read_netlist,$<,0))
	@touch $@

$(VIEWS_LOGS)/read-netlist-pg.pass: $(VIEWS_NAME).pg.v $(VIEWS_DIR)/check_netlist.tcl $(VIEWS_COMMON)
	@rm -f $@
	$(call views_check,netlist-pg,$(@:.pass=.log),$(call views_read_netlist,$<,1))
	@touch $@

$(VIEWS_LOGS)/read-liberty-%.pass: $(VIEWS_NAME)_%.lib $(VIEWS_DIR)/check_liberty.tcl $(VIEWS_COMMON)
	@rm -f $@
	$(call views_check,liberty-$*,$(@:.pass=.log),$(call views_read_liberty,$<))
	@touch $@

$(VIEWS_LOGS)/read-spef-%.pass: $(VIEWS_NAME).%.spef $(VIEWS_READ_NETLIST) $(VIEWS_DIR)/check_spef.tcl $(VIEWS_COMMON)
	@rm -f $@
	$(call views_check,spef-$*,$(@:.pass=.log),$(call views_read_spef,$<,$*))
	@touch $@

$(VIEWS_LOGS)/read-sdc-%.pass: $(VIEWS_NAME)_%.sdc $(VIEWS_READ_NETLIST) $(VIEWS_DIR)/check_sdc.tcl $(VIEWS_COMMON)
	@rm -f $@
	$(call views_check,sdc-$*,$(@:.pass=.log),$(call views_read_sdc,$<))
	@touch $@

# One read-back of any file, for the bad-input cases: VIEWS_READ names the
# kind (gds, lef, netlist, liberty, spef, sdc), VIEWS_FILE the file,
# VIEWS_ARG the corner of a SPEF or 1 for a netlist with supplies, and
# VIEWS_READ_LOG the log
VIEWS_READ_LOG ?= $(VIEWS_LOGS)/read-case.log
views-read:
	$(call views_check,$(VIEWS_READ),$(VIEWS_READ_LOG),$(call views_read_$(VIEWS_READ),$(VIEWS_FILE),$(VIEWS_ARG)))
