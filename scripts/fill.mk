# ----------------------------------------------------------------------------
# fill.mk    Setup and hold with the metal fill
# ----------------------------------------------------------------------------

CHECKS_BUILD     ?= build/checks
CHECKS_DB        ?= build/flow/results/ihp-sg13g2/lorca_llr/eco/6_final.odb
CHECKS_FILL      ?= $(dir $(CHECKS_DB))6_final_fill.txt
FILL_CONSTRAINTS ?= constraints
FILL_THREADS     ?= 4
FILL_NAME        := $(basename $(notdir $(CHECKS_DB)))
FILL_ORFS        := $(MAKE) -s --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk)
FILL_SETTING      = $(shell $(FILL_ORFS) print-$(1) | sed 's/^[A-Z_]*: //')

# The check stands in for sign-off with the fill, so it reads sign-off's
# Liberty: the flow platform's cells and the kit's pads and SRAMs
FILL_CELLS_LIB   := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FILL_KIT_LIB     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FILL_SRAMS       := RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
fill_libs = $(FILL_CELLS_LIB)/sg13g2_stdcell_$(1).lib $(FILL_KIT_LIB)/sg13g2_io/lib/sg13g2_io_$(2).lib \
  $(foreach name,$(FILL_SRAMS),$(FILL_KIT_LIB)/sg13g2_sram/lib/$(name)_$(3).lib)

.PHONY: check-fill-timing fill-timing-cases

# The fill list is written by flow/fill.sh beside the GDS
check-fill-timing:
	@mkdir -p $(CHECKS_BUILD)/fill_timing; \
	log=$(CHECKS_BUILD)/fill_timing/$(FILL_NAME).log; \
	LORCA_CUT_RESISTANCE="$(call FILL_SETTING,LORCA_CUT_RESISTANCE)" \
	  LORCA_CAP_SCALE="$(call FILL_SETTING,LORCA_CAP_SCALE)" \
	  RCX_RULES="$(call FILL_SETTING,RCX_RULES)" \
	  SLOW_LIBS="$(call fill_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)" \
	  TYP_LIBS="$(call fill_libs,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)" \
	  FAST_LIBS="$(call fill_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)" \
	  FILL_DB=$(CHECKS_DB) FILL_SHAPES=$(CHECKS_FILL) FILL_CONSTRAINTS=$(abspath $(FILL_CONSTRAINTS)) \
	  FILL_OUT=$(abspath $(CHECKS_BUILD))/fill_timing/$(FILL_NAME) FILL_THREADS=$(FILL_THREADS) \
	  timeout 3600 openroad -exit -no_init -no_splash scripts/fill_timing.tcl > $$log 2>&1; \
	grep -v '^\[\|^$$' $$log; \
	tail -n 1 $$log | grep -q '^FILL TIMING PASS$$'

fill-timing-cases:
	CHECKS_BUILD=$(CHECKS_BUILD) sh tests/cases/fill_timing/run.sh $(CHECKS_DB)
