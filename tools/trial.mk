# Trial of revision 3: every stepping bit flipped in metal on revision 3's
# routed top, with laypnr and eqcheck, from the project root
#   make trial-rtl           revision 3's RTL with eco/trial_id_flip.patch, in build/eco3t
#   make trial-syn           the trial RTL synthesized, for the trial's sign-off
#   make trial-id-flip       the metal stage and the final stages, into the r3trial variant
#   make trial-id-flip-bad   the routing step with one changed pin shut in, which must stop
#   make trial-masks         the layers on which the trial differs from revision 3
#   make trial-eq            the trial's final netlist against the trial RTL, and a miswired copy

TRIAL_STEPPING := 0xFC
TRIAL_THREADS := 4
TRIAL_LAYPNR ?= /usr/local/bin/laypnr
TRIAL_FLOW_HOME ?= /opt/orfs/flow

# RTL
TRIAL_RTL_FROM := build/eco3
TRIAL_RTL_DIR := build/eco3t
TRIAL_PATCH := eco/trial_id_flip.patch

.PHONY: trial-rtl
trial-rtl: $(TRIAL_RTL_DIR)/rtl/lsc/lsc_regs.sv $(TRIAL_RTL_DIR)/design.json

# Revision 3's copy is taken as it stands (make eco-rtl REVISION=3 writes
# it): remaking it here would date its synthesis and layout. No rule of
# this file may name it, or it would take the place of eco.mk's.

$(TRIAL_RTL_DIR)/rtl/lsc/lsc_regs.sv: $(TRIAL_RTL_FROM)/rtl/lsc/lsc_regs.sv $(TRIAL_PATCH) tools/trial.mk
	rm -rf $(TRIAL_RTL_DIR)/rtl
	mkdir -p $(TRIAL_RTL_DIR)
	cp -r $(TRIAL_RTL_FROM)/rtl $(TRIAL_RTL_DIR)/rtl
	patch -d $(TRIAL_RTL_DIR) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -r - < $(TRIAL_PATCH) || \
	  { rm -rf $(TRIAL_RTL_DIR)/rtl; exit 1; }
	touch $@

$(TRIAL_RTL_DIR)/design.json: $(TRIAL_RTL_FROM)/design.json tools/trial.mk
	mkdir -p $(@D)
	sed 's|"$(TRIAL_RTL_FROM)/rtl/|"$(TRIAL_RTL_DIR)/rtl/|g' $< > $@
	! cmp -s $< $@

# Synthesis of the trial RTL, against revision 3's partition views. The
# layout does not use it: the trial is a metal change on revision 3's
# netlist. It is the synthesized netlist that the trial's sign-off compares
# with the trial's final one.
TRIAL_SYN_DIR := $(TRIAL_RTL_DIR)/syn/lsc
TRIAL_VIEWS := build/flow/rck/results/asap7/rck/r3/rck_wc.lib build/flow/dck/results/asap7/dck/r3/dck_wc.lib

.PHONY: trial-syn
trial-syn: $(TRIAL_SYN_DIR)/synth.v
$(TRIAL_SYN_DIR)/synth.v: $(TRIAL_RTL_DIR)/rtl/lsc/lsc_regs.sv $(TRIAL_RTL_DIR)/design.json tools/synth.tcl \
    constraints/lsc_func.sdc constraints/lsc_common.sdc $(TRIAL_VIEWS)
	mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
	    $(TRIAL_RTL_DIR)/design.json > $(@D)/files.txt
	$(call run_gatesyn,lsc,$(@D),$(@D)/files.txt,$(TRIAL_VIEWS))

# Layout
# The trial keeps revision 3's settings and hooks, in a variant of its own
TRIAL_START := $(CURDIR)/build/flow/lsc/results/asap7/lsc/r3
TRIAL_WORK := $(CURDIR)/build/flow/lsc
trial_results = $(TRIAL_WORK)/results/asap7/lsc/$(1)
trial_logs = $(TRIAL_WORK)/logs/asap7/lsc/$(1)
trial_reports = $(TRIAL_WORK)/reports/asap7/lsc/$(1)
TRIAL_SETTINGS = LEVEL=lsc THREADS=$(TRIAL_THREADS) CONFIG_DIR=$(CURDIR)/flow/r3 \
  STAGE_RULES="$(CURDIR)/flow/stages.mk $(CURDIR)/flow/r3/stages.mk" \
  NETLIST=$(CURDIR)/build/eco3/syn/lsc/synth.v \
  LEVEL_SETTINGS_lsc=LAYER_PARASITICS_FILE=$(CURDIR)/tools/tie_nets.tcl
trial_orfs = $(MAKE) --no-print-directory -f $(TRIAL_FLOW_HOME)/Makefile \
  -f $(CURDIR)/flow/stages.mk -f $(CURDIR)/flow/r3/stages.mk \
  DESIGN_CONFIG=$(CURDIR)/flow/r3/lsc/config.mk WORK_HOME=$(TRIAL_WORK) \
  OPENROAD_EXE=$(TRIAL_LAYPNR) NUM_CORES=$(TRIAL_THREADS) FLOW_VARIANT=$(1) \
  SYNTH_NETLIST_FILES=$(CURDIR)/build/eco3/syn/lsc/synth.v SDC_FILE=$(CURDIR)/constraints/lsc_func.sdc \
  LAYER_PARASITICS_FILE=$(CURDIR)/tools/tie_nets.tcl

TRIAL_RESULTS := $(call trial_results,r3trial)

# The start must have been through the final stages whole: its extraction
# and GDS are written last
.PHONY: trial-id-flip trial-id-flip-bad
trial-id-flip:
	test -s $(TRIAL_START)/6_final.odb
	test -s $(TRIAL_START)/6_final.spef
	test -s $(TRIAL_START)/6_final.gds
	mkdir -p $(TRIAL_RESULTS) $(call trial_logs,r3trial) $(call trial_reports,r3trial)
	cp $(TRIAL_START)/6_final.odb $(TRIAL_RESULTS)/5_0_start.odb
	cp $(TRIAL_START)/6_final.sdc $(TRIAL_RESULTS)/5_0_start.sdc
	TRIAL_STEPPING=$(TRIAL_STEPPING) METAL_PATCH_PLAN=$(CURDIR)/flow/eco/trial_flip.tcl \
	  $(call trial_orfs,r3trial) run RUN_SCRIPT=$(CURDIR)/flow/eco/metal_edit.tcl RUN_LOG_NAME_STEM=5_6_metal_edit
	$(call trial_orfs,r3trial) run RUN_SCRIPT=$(CURDIR)/flow/eco/trial_route.tcl RUN_LOG_NAME_STEM=5_6_trial_route
	python3 flow/eco/metal_splice.py --patched $(TRIAL_RESULTS)/5_6_patched.def \
	  --routed $(TRIAL_RESULTS)/5_6_routed_scratch.def --nets $(TRIAL_RESULTS)/5_6_changed_nets.txt \
	  --out $(TRIAL_RESULTS)/5_6_spliced.def
	$(call trial_orfs,r3trial) run RUN_SCRIPT=$(CURDIR)/flow/eco/metal_final.tcl RUN_LOG_NAME_STEM=5_6_metal_final
	cp $(TRIAL_RESULTS)/5_6_metal.odb $(TRIAL_RESULTS)/5_route.odb
	cp $(TRIAL_RESULTS)/5_0_start.sdc $(TRIAL_RESULTS)/5_route.sdc
	$(MAKE) -f tools/pnr.mk pnr-final VARIANT=r3trial $(TRIAL_SETTINGS)

# The trial's patched layout with keep-outs on M2 and M3 over the first load
# that the flip moved. The stage must stop, at the global route (GRT-0116) or
# at its own count of markers.
TRIAL_BAD := $(call trial_results,r3trial_bad)
trial-id-flip-bad:
	rm -rf $(TRIAL_BAD)
	mkdir -p $(TRIAL_BAD) $(call trial_logs,r3trial_bad) $(call trial_reports,r3trial_bad)
	cp $(TRIAL_RESULTS)/5_6_patched.def $(TRIAL_RESULTS)/5_6_changed_nets.txt $(TRIAL_RESULTS)/5_6_changed_pins.txt $(TRIAL_BAD)/
	TRIAL_SHUT_PIN=$(TRIAL_BAD)/5_6_changed_pins.txt \
	  $(call trial_orfs,r3trial_bad) run RUN_SCRIPT=$(CURDIR)/flow/eco/trial_route.tcl RUN_LOG_NAME_STEM=5_6_trial_route \
	  > $(TRIAL_BAD)/route.out 2>&1 && exit 1 || true
	grep -a '^trial flip: .* shut in' $(TRIAL_BAD)/route.out
	grep -a -E 'trial flip: stopped|ERROR GRT-0116' $(TRIAL_BAD)/route.out

# Masks that the trial changes, from the final DEF and GDS of both layouts
.PHONY: trial-masks
trial-masks:
	python3 flow/eco/trial_masks.py --def-before $(TRIAL_START)/6_final.def --def-after $(TRIAL_RESULTS)/6_final.def \
	  --gds-before $(TRIAL_START)/6_final.gds --gds-after $(TRIAL_RESULTS)/6_final.gds \
	  --lef $(TRIAL_FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  --lyt $(TRIAL_FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt | tee $(call trial_reports,r3trial)/masks.rpt

# Proof
.PHONY: trial-eq
trial-eq: trial-rtl
	$(MAKE) -f tools/equiv.mk eq-lsc eq-lsc-fault EQ_REVISION=3t
