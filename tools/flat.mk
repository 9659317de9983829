# Flat timing of the top with its partitions, and clock arrivals by level, with laypnr:
#   make -f tools/flat.mk flat-timing          every mode and corner, flat
#   make -f tools/flat.mk clock-tree-report    skew within each level, insertion across them,
#                                              cfg_clk against core_clk at the top
#   make -f tools/flat.mk flat-bad-inputs      the same checks on broken inputs, which must fail
# CORNER, MODE and VIEW in a path stand for the corner (SS, FF, TT), the mode
# and the partition view's suffix (wc, bc, tc).

FLAT_MK := $(lastword $(MAKEFILE_LIST))
FLAT_DIR ?= build/flat
FLAT_THREADS ?= 4
FLAT_LAYPNR ?= /usr/local/bin/laypnr
FLAT_SCRIPT ?= scripts/flat_timing.tcl
FLOW_HOME ?= /opt/orfs/flow
FLAT_MODES ?= func capture shift
FLAT_CORNERS ?= SS FF
FLAT_CLOCK_MODE ?= func

# Inputs
FLAT_TOP_NETLIST ?= build/signoff/lsc/layout/final.v
FLAT_TOP_SPEF ?= build/signoff/lsc/parasitics/CORNER.spef
FLAT_TOP_SDC ?= constraints/lsc_MODE.sdc
FLAT_RCK_NETLIST ?= build/signoff/rck/layout/final.v
FLAT_RCK_SPEF ?= build/signoff/rck/parasitics/CORNER.spef
FLAT_RCK_SDC ?= constraints/rck_MODE.sdc
FLAT_RCK_VIEW ?= build/flow/rck/results/asap7/rck/base/rck_VIEW.lib
FLAT_DCK_NETLIST ?= build/signoff/dck/layout/final.v
FLAT_DCK_SPEF ?= build/signoff/dck/parasitics/CORNER.spef
FLAT_DCK_SDC ?= constraints/dck_MODE.sdc
FLAT_DCK_VIEW ?= build/flow/dck/results/asap7/dck/base/dck_VIEW.lib
FLAT_RCK_INSTANCES ?= u_rck0 u_rck1 u_rck2 u_rck3
FLAT_DCK_INSTANCES ?= u_dck
# FLAT_SPEF_INSTANCE, where set, replaces the SPEF of that one instance
FLAT_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_MEMORIES ?= fakeregfile_128x64 fakeram_256x64
FLAT_MEMORY_LIBS ?= $(foreach memory,$(FLAT_MEMORIES),$(FLAT_LIB_DIR)/$(memory).lib)

# The kit's Liberty for one corner, every Vt, as the platform lists it
flat_kit_libs = $(foreach vt,RVT LVT SLVT, \
  $(FLAT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
FLAT_VIEW_SS := wc
FLAT_VIEW_FF := bc
FLAT_VIEW_TT := tc

# What each session reads; $(1) mode, $(2) corner
flat_path = $(subst MODE,$(1),$(subst CORNER,$(2),$(subst VIEW,$(FLAT_VIEW_$(2)),$(3))))

FLAT_TOP_rck := rck
FLAT_NETLISTS_rck = $(FLAT_RCK_NETLIST)
FLAT_LIBS_rck = $(call flat_kit_libs,$(2)) $(FLAT_MEMORY_LIBS)
FLAT_SPEF_rck = $(call flat_path,$(1),$(2),$(FLAT_RCK_SPEF))
FLAT_SDC_rck = $(call flat_path,$(1),$(2),$(FLAT_RCK_SDC))

FLAT_TOP_dck := dck
FLAT_NETLISTS_dck = $(FLAT_DCK_NETLIST)
FLAT_LIBS_dck = $(call flat_kit_libs,$(2)) $(FLAT_MEMORY_LIBS)
FLAT_SPEF_dck = $(call flat_path,$(1),$(2),$(FLAT_DCK_SPEF))
FLAT_SDC_dck = $(call flat_path,$(1),$(2),$(FLAT_DCK_SDC))

FLAT_TOP_lsc := lsc
FLAT_NETLISTS_lsc = $(FLAT_TOP_NETLIST)
FLAT_LIBS_lsc = $(call flat_kit_libs,$(2)) $(call flat_path,$(1),$(2),$(FLAT_RCK_VIEW) $(FLAT_DCK_VIEW))
FLAT_SPEF_lsc = $(call flat_path,$(1),$(2),$(FLAT_TOP_SPEF))
FLAT_SDC_lsc = $(call flat_path,$(1),$(2),$(FLAT_TOP_SDC))

FLAT_TOP_flat := lsc
FLAT_NETLISTS_flat = $(FLAT_RCK_NETLIST) $(FLAT_DCK_NETLIST) $(FLAT_TOP_NETLIST)
FLAT_LIBS_flat = $(call flat_kit_libs,$(2)) $(FLAT_MEMORY_LIBS)
FLAT_SPEF_flat = $(call flat_path,$(1),$(2),$(FLAT_TOP_SPEF))
FLAT_SDC_flat = $(call flat_path,$(1),$(2),$(FLAT_TOP_SDC))
FLAT_BLOCKS_flat = $(foreach instance,$(FLAT_RCK_INSTANCES), \
    $(instance) $(call flat_path,$(1),$(2),$(or $(FLAT_SPEF_$(instance)),$(FLAT_RCK_SPEF)))) \
  $(foreach instance,$(FLAT_DCK_INSTANCES), \
    $(instance) $(call flat_path,$(1),$(2),$(or $(FLAT_SPEF_$(instance)),$(FLAT_DCK_SPEF))))

# One laypnr session: $(1) level or flat, $(2) mode, $(3) corner, $(4) reports,
# $(5) folder. Its summary and verdict go to the terminal; a session that ends
# without a verdict has failed.
flat_session = MODE=$(2) CORNER=$(3) REPORTS='$(4)' TOP=$(FLAT_TOP_$(1)) \
  NETLISTS='$(strip $(call FLAT_NETLISTS_$(1),$(2),$(3)))' LIB_FILES='$(strip $(call FLAT_LIBS_$(1),$(2),$(3)))' \
  SPEF=$(call FLAT_SPEF_$(1),$(2),$(3)) SDC_FILE=$(call FLAT_SDC_$(1),$(2),$(3)) \
  BLOCK_SPEFS='$(strip $(call FLAT_BLOCKS_$(1),$(2),$(3)))' TYPICAL_ONLY_CELLS='$(FLAT_MEMORIES)' \
  UNCONSTRAINED_DIR=$(5) \
  $(FLAT_LAYPNR) -no_init -threads $(FLAT_THREADS) -exit $(FLAT_SCRIPT) > $(5)/$(1).log 2>&1 || failed=1; \
  sed -n '/^== /,$$p' $(5)/$(1).log; \
  grep -q '^RESULT' $(5)/$(1).log || \
    { failed=1; echo 'RESULT $(1) $(2) $(3) $(4): FAIL (no verdict, see $(5)/$(1).log)'; };

.PHONY: flat-timing clock-tree-report flat-bad-inputs

# Each mode and corner: the levels alone list the endpoints that they leave
# open, and the flat session may leave only those open
flat-timing:
	@mkdir -p $(FLAT_DIR); failed=0; \
	{ $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  mkdir -p $(FLAT_DIR)/$(mode)_$(corner); \
	  $(foreach level,rck dck lsc,$(call flat_session,$(level),$(mode),$(corner),endpoints,$(FLAT_DIR)/$(mode)_$(corner))) \
	  $(call flat_session,flat,$(mode),$(corner),timing,$(FLAT_DIR)/$(mode)_$(corner)))) \
	  echo $$failed > $(FLAT_DIR)/flat_timing.status; } | tee $(FLAT_DIR)/flat_timing.txt; \
	exit $$(cat $(FLAT_DIR)/flat_timing.status)

# Each corner, in one mode: every level alone, then the flat session
clock-tree-report:
	@mkdir -p $(FLAT_DIR); failed=0; \
	{ $(foreach corner,$(FLAT_CORNERS), \
	  mkdir -p $(FLAT_DIR)/clocks_$(corner); \
	  $(foreach level,rck dck lsc flat, \
	    $(call flat_session,$(level),$(FLAT_CLOCK_MODE),$(corner),clocks,$(FLAT_DIR)/clocks_$(corner)))) \
	  echo $$failed > $(FLAT_DIR)/clock_tree.status; } | tee $(FLAT_DIR)/clock_tree.txt; \
	exit $$(cat $(FLAT_DIR)/clock_tree.status)

# Broken inputs, each in a mode and corner that passes on the real ones. A
# case passes here only if its check fails, and for the reason named.
FLAT_BAD_DIR ?= $(FLAT_DIR)/bad

$(FLAT_BAD_DIR)/rck_scaled_%.spef: $(subst CORNER,%,$(FLAT_RCK_SPEF)) scripts/scale_spef.awk
	@mkdir -p $(@D)
	awk -v scale=2 -f scripts/scale_spef.awk $< > $@

$(FLAT_BAD_DIR)/rck_leaf_%.spef: $(subst CORNER,%,$(FLAT_RCK_SPEF)) scripts/scale_spef.awk
	@mkdir -p $(@D)
	awk -v scale=3 -v nets='^clknet_leaf_0_core_clk$$' -f scripts/scale_spef.awk $< > $@

# A long core_clk wire from the pin to its root buffer delays every core_clk
# sink alike. Skew and the partitions' offsets hold, and only the check of
# cfg_clk against core_clk fails, with cfg_clk early.
$(FLAT_BAD_DIR)/lsc_core_pin_%.spef: $(subst CORNER,%,$(FLAT_TOP_SPEF)) scripts/scale_spef.awk
	@mkdir -p $(@D)
	awk -v scale=3 -v nets='^core_clk$$' -f scripts/scale_spef.awk $< > $@

$(FLAT_BAD_DIR)/sdc/lsc_shift.sdc: constraints/lsc_shift.sdc constraints/lsc_common.sdc
	@mkdir -p $(@D)
	cp constraints/lsc_shift.sdc $@
	sed '/^set_input_delay .*\[get_ports tap_\*\]$$/d' constraints/lsc_common.sdc > $(@D)/lsc_common.sdc
	! cmp -s constraints/lsc_common.sdc $(@D)/lsc_common.sdc

# The reset pins bounded to 200 ps, which the route through the test bypass
# to the partitions' reset registers does not meet
$(FLAT_BAD_DIR)/sdc_reset/lsc_capture.sdc: constraints/lsc_capture.sdc constraints/lsc_common.sdc
	@mkdir -p $(@D)
	cp constraints/lsc_capture.sdc $@
	sed 's/^\( *set_max_delay\) $$core_period /\1 200 /' constraints/lsc_common.sdc > $(@D)/lsc_common.sdc
	! cmp -s constraints/lsc_common.sdc $(@D)/lsc_common.sdc

# $(1) case, $(2) target and settings, $(3) text that the failing verdict must hold
flat_must_fail = \
  if $(MAKE) --no-print-directory -f $(FLAT_MK) FLAT_DIR=$(FLAT_BAD_DIR)/$(1) $(2) \
      > $(FLAT_BAD_DIR)/$(1).txt 2>&1; then \
    echo '$(1): passed, but must fail'; failed=1; \
  elif grep -q '^RESULT .*FAIL.*$(3)' $(FLAT_BAD_DIR)/$(1).txt; then \
    echo "$(1): $$(grep -h -m1 '^RESULT .*FAIL.*$(3)' $(FLAT_BAD_DIR)/$(1).txt)"; \
  else \
    echo '$(1): failed, but not on "$(3)"; see $(FLAT_BAD_DIR)/$(1).txt'; failed=1; \
  fi;

flat-bad-inputs: $(FLAT_BAD_DIR)/rck_scaled_SS.spef $(FLAT_BAD_DIR)/rck_scaled_FF.spef \
    $(FLAT_BAD_DIR)/rck_leaf_FF.spef $(FLAT_BAD_DIR)/lsc_core_pin_FF.spef $(FLAT_BAD_DIR)/sdc/lsc_shift.sdc \
    $(FLAT_BAD_DIR)/sdc_reset/lsc_capture.sdc
	@failed=0; \
	$(call flat_must_fail,scaled_spef,flat-timing FLAT_MODES=shift FLAT_CORNERS=SS \
	  FLAT_SPEF_u_rck1=$(FLAT_BAD_DIR)/rck_scaled_CORNER.spef,hold slack) \
	$(call flat_must_fail,wrong_path,flat-timing FLAT_MODES=shift FLAT_CORNERS=SS \
	  'FLAT_RCK_INSTANCES=u_rck0 u_rck0 u_rck2 u_rck3',nets not annotated) \
	$(call flat_must_fail,open_inputs,flat-timing FLAT_MODES=shift FLAT_CORNERS=SS \
	  FLAT_TOP_SDC=$(FLAT_BAD_DIR)/sdc/lsc_MODE.sdc,lose their constraint) \
	$(call flat_must_fail,tight_reset,flat-timing FLAT_MODES=capture FLAT_CORNERS=SS \
	  FLAT_TOP_SDC=$(FLAT_BAD_DIR)/sdc_reset/lsc_MODE.sdc,max delay slack) \
	$(call flat_must_fail,missing_spef,flat-timing FLAT_MODES=shift FLAT_CORNERS=SS \
	  FLAT_TOP_SPEF=$(FLAT_BAD_DIR)/missing_CORNER.spef,no verdict) \
	$(call flat_must_fail,late_partition,clock-tree-report FLAT_CORNERS=FF \
	  FLAT_SPEF_u_rck1=$(FLAT_BAD_DIR)/rck_scaled_CORNER.spef,u_rck1 .* from the top) \
	$(call flat_must_fail,slow_leaf,clock-tree-report FLAT_CORNERS=FF \
	  FLAT_RCK_SPEF=$(FLAT_BAD_DIR)/rck_leaf_CORNER.spef,skew) \
	$(call flat_must_fail,late_core_clk,clock-tree-report FLAT_CORNERS=FF \
	  FLAT_TOP_SPEF=$(FLAT_BAD_DIR)/lsc_core_pin_CORNER.spef,cfg_clk -[0-9.]* ps from core_clk) \
	exit $$failed
