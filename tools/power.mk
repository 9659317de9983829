# Power of each level at its sign-off corner, by group, kind and Vt, in laypnr sessions

POWER_DIR ?= build/power
POWER_THREADS ?= 4
POWER_LAYPNR ?= /usr/local/bin/laypnr
POWER_CORNER ?= SS
POWER_MODE ?= func
FLOW_HOME ?= /opt/orfs/flow
POWER_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_MEMORIES ?= fakeregfile_128x64 fakeram_256x64
POWER_PARTITIONS := rck dck

# Sign-off runs, layouts and configurations, the revision's own unless given
POWER_RUN_rck ?= $(SIGNOFF_rck)
POWER_RUN_dck ?= $(SIGNOFF_dck)
POWER_RUN_lsc ?= $(SIGNOFF_lsc)
POWER_LAYOUT_rck ?= $(FINAL_rck)
POWER_LAYOUT_dck ?= $(FINAL_dck)
POWER_LAYOUT_lsc ?= $(FINAL_lsc)
POWER_CONFIG_rck ?= signoff/$(RUN_rck).toml
POWER_CONFIG_dck ?= signoff/$(RUN_dck).toml
POWER_CONFIG_lsc ?= signoff/$(RUN_lsc).toml

# Libraries
POWER_VIEW_SS := wc
POWER_VIEW_TT := tc
POWER_VIEW_FF := bc
POWER_KIT_LIBS = $(foreach vt,RVT LVT SLVT, \
  $(POWER_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(POWER_CORNER)_nldm_211120.lib.gz \
  $(POWER_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(POWER_CORNER)_nldm_220122.lib.gz \
  $(POWER_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(POWER_CORNER)_nldm_211120.lib.gz \
  $(POWER_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(POWER_CORNER)_nldm_211120.lib.gz \
  $(POWER_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(POWER_CORNER)_nldm_220123.lib)
POWER_MEMORY_LIBS = $(foreach memory,$(POWER_MEMORIES),$(POWER_LIB_DIR)/$(memory).lib)
POWER_VIEWS = $(foreach partition,$(POWER_PARTITIONS), \
  $(POWER_LAYOUT_$(partition))/$(partition)_$(POWER_VIEW_$(POWER_CORNER)).lib)

POWER_LIBS_rck = $(POWER_KIT_LIBS) $(POWER_MEMORY_LIBS)
POWER_LIBS_dck = $(POWER_KIT_LIBS) $(POWER_MEMORY_LIBS)
POWER_LIBS_lsc = $(POWER_KIT_LIBS) $(POWER_MEMORY_LIBS) $(POWER_VIEWS)

# The top counts each partition with its own run, as sign-off does
POWER_SUMMARY_lsc = $(foreach partition,$(POWER_PARTITIONS),--partition $(partition)=$(POWER_RUN_$(partition))) \
  $(addprefix --recorded ,$(POWER_VIEWS))

.PHONY: power power-rck power-dck power-lsc power-bad

power: power-rck power-dck power-lsc

# One level: $(1). Each session rewrites its report, named after the run.
define power_level
POWER_NAME_$(1) = $$(POWER_DIR)/$$(notdir $$(POWER_RUN_$(1)))
POWER_INPUTS_$(1) = $$(POWER_RUN_$(1))/layout/final.v $$(POWER_RUN_$(1))/parasitics/$$(POWER_CORNER).spef \
  $$(POWER_RUN_$(1))/activity/activity.tcl constraints/$(1)_$$(POWER_MODE).sdc $$(POWER_LIBS_$(1))

power-$(1):
	@test -n "$$(POWER_RUN_$(1))" || { echo "power-$(1): no run, set POWER_RUN_$(1)"; exit 1; }
	@for file in $$(POWER_INPUTS_$(1)); do \
	  test -f $$$$file || { echo "power-$(1): no $$$$file"; exit 1; }; \
	done
	@mkdir -p $$(POWER_DIR)
	@rm -f $$(POWER_NAME_$(1)).rpt
	@echo "power-$(1): $$(POWER_RUN_$(1)) at $$(POWER_CORNER), log in $$(POWER_NAME_$(1)).log"
	@TOP=$(1) NETLIST=$$(POWER_RUN_$(1))/layout/final.v \
	  SPEF=$$(POWER_RUN_$(1))/parasitics/$$(POWER_CORNER).spef \
	  SDC_FILE=constraints/$(1)_$$(POWER_MODE).sdc ACTIVITY=$$(POWER_RUN_$(1))/activity/activity.tcl \
	  LIB_FILES='$$(strip $$(POWER_LIBS_$(1)))' REPORT=$$(POWER_NAME_$(1)).part \
	  $$(POWER_LAYPNR) -no_init -threads $$(POWER_THREADS) -exit scripts/power_breakdown.tcl \
	  > $$(POWER_NAME_$(1)).log 2>&1 || { tail -5 $$(POWER_NAME_$(1)).log; exit 1; }
	@mv $$(POWER_NAME_$(1)).part $$(POWER_NAME_$(1)).rpt
	@python3 scripts/power_breakdown.py --level $(1) --report $$(POWER_NAME_$(1)).rpt \
	  --run $$(POWER_RUN_$(1)) --config $$(POWER_CONFIG_$(1)) --corner $$(POWER_CORNER) --mode $$(POWER_MODE) \
	  --recorded $$(POWER_LAYOUT_$(1))/6_final.def $$(POWER_SUMMARY_$(1)) > $$(POWER_NAME_$(1)).txt \
	  || { cat $$(POWER_NAME_$(1)).txt; exit 1; }
	@cat $$(POWER_NAME_$(1)).txt
endef
$(foreach level,rck dck lsc,$(eval $(call power_level,$(level))))

# RCK's report cut short, whose summary must fail
power-bad: power-rck
	mkdir -p $(POWER_DIR)/bad
	head -n -100 $(POWER_NAME_rck).rpt > $(POWER_DIR)/bad/truncated.rpt
	python3 scripts/power_breakdown.py --level rck --report $(POWER_DIR)/bad/truncated.rpt \
	  --run $(POWER_RUN_rck) --config $(POWER_CONFIG_rck) --corner $(POWER_CORNER) --mode $(POWER_MODE) \
	  > $(POWER_DIR)/bad/truncated.txt 2>&1 && exit 1 || grep '^FAIL  .*sections missing: end' $(POWER_DIR)/bad/truncated.txt
