# The layout with laypnr through OpenROAD-flow-scripts, from the project root:
#   make -f tools/pnr.mk pnr-place pnr-timing pnr-check LEVEL=rck
#   make -f tools/pnr.mk pnr-cts pnr-grt pnr-route pnr-eco pnr-final pnr-abstract LEVEL=rck

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
THREADS ?= 8
LEVEL ?= rck
# base, or eco1 for revision 1's layout on the base's routed database
VARIANT ?= base

# Revisions 3 and 4 lay out every level afresh, with settings and hooks of
# their own (flow/r3) that the earlier revisions never read
NEW_MASK_VARIANTS := r3 r4
NEW_MASK := $(filter $(NEW_MASK_VARIANTS),$(VARIANT))
ifneq ($(NEW_MASK),)
CONFIG_DIR := $(PROJECT)/flow/r3
NETLIST ?= $(PROJECT)/build/eco$(subst r,,$(VARIANT))/syn/$(LEVEL)/synth.v
STAGE_RULES := $(PROJECT)/flow/stages.mk $(PROJECT)/flow/r3/stages.mk
endif
CONFIG_DIR ?= $(PROJECT)/flow
STAGE_RULES ?= $(PROJECT)/flow/stages.mk
NETLIST ?= $(PROJECT)/build/syn/$(LEVEL)/synth.v
SDC ?= $(PROJECT)/constraints/$(LEVEL)_func.sdc
COMMON_SDC := $(PROJECT)/constraints/$(LEVEL)_common.sdc
WORK := $(PROJECT)/build/flow/$(LEVEL)
RESULTS := $(WORK)/results/asap7/$(LEVEL)/$(VARIANT)
LOGS := $(WORK)/logs/asap7/$(LEVEL)/$(VARIANT)
REPORTS := $(WORK)/reports/asap7/$(LEVEL)/$(VARIANT)
BASE_RESULTS := $(WORK)/results/asap7/$(LEVEL)/base
IMAGE_SUFFIX := $(if $(filter-out base,$(VARIANT)),_$(VARIANT))
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PLACED := $(RESULTS)/3_6_place_repair_timing.odb
FINAL := $(RESULTS)/6_final.odb
BLOCK_VARIANT := $(or $(NEW_MASK),base)
BLOCK_LEFS_lsc := $(PROJECT)/build/flow/rck/results/asap7/rck/$(BLOCK_VARIANT)/rck.lef \
  $(PROJECT)/build/flow/dck/results/asap7/dck/$(BLOCK_VARIANT)/dck.lef

STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_6_place_repair_timing \
  4_1_cts 5_1_grt 5_2_route 5_3_fillcell 6_final

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(addprefix -f ,$(STAGE_RULES)) \
  DESIGN_CONFIG=$(CONFIG_DIR)/$(LEVEL)/config.mk WORK_HOME=$(WORK) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) FLOW_VARIANT=$(VARIANT) \
  SYNTH_NETLIST_FILES=$(NETLIST) SDC_FILE=$(SDC) $(LEVEL_SETTINGS_$(LEVEL)) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# At the top, every stage loads the wire values through a script that also
# holds the pass-through outputs to M6 and M7.
# Revision 2's top keeps revision 1's RCK.
RCK_VARIANT_eco2 := eco1
LEVEL_SETTINGS_lsc = LAYER_PARASITICS_FILE=$(PROJECT)/tools/pass_through.tcl RCK_VARIANT=$(or $(RCK_VARIANT_$(VARIANT)),$(VARIANT))
# Revisions 3 and 4 hold the tie nets of the spares and the ID cells to M2
# and M3 at every level
ifneq ($(NEW_MASK),)
LEVEL_SETTINGS_$(LEVEL) = LAYER_PARASITICS_FILE=$(PROJECT)/tools/tie_nets.tcl
endif

.PHONY: pnr-eco-reference pnr-eco-update pnr-eco-layout pnr-floorplan pnr-place pnr-timing pnr-congestion pnr-def pnr-image pnr-check pnr-abstract pnr-restart \
  pnr-cts pnr-grt pnr-route pnr-eco pnr-final pnr-layout pnr-routed-timing pnr-routed-image pnr-abstract-placed

# A new netlist or constraint file starts the flow again from its first stage.
$(RESULTS)/1_2_yosys.v: $(NETLIST) $(SDC) $(COMMON_SDC)
	mkdir -p $(RESULTS)
	cp -p $(NETLIST) $@
	cp -p $(SDC) $(RESULTS)/1_2_yosys.sdc
	rm -f $(RESULTS)/1_synth.odb

pnr-restart:
ifdef FROM
	@found=0; for stage in $(STAGES); do \
	  [ $$stage = $(FROM) ] && found=1; \
	  [ $$found = 1 ] && rm -f $(RESULTS)/$$stage.odb; \
	done; \
	[ $$found = 1 ] || { echo "no stage $(FROM) in: $(STAGES)"; exit 1; }
endif

pnr-floorplan: $(RESULTS)/1_2_yosys.v pnr-restart
	$(ORFS) floorplan

pnr-place: $(RESULTS)/1_2_yosys.v pnr-restart
	$(ORFS) place_repair_timing

# Placed timing at SS, per clock
pnr-timing: $(PLACED)
	cd $(PROJECT) && PLACED=$(PLACED) SDC_FILE=$(SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  LIB_FILES="$$($(ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')" \
	  $(LAYPNR) -threads $(THREADS) -exit $(PROJECT)/scripts/placed_timing.tcl \
	  2>&1 | tee $(REPORTS)/placed_timing.rpt

# Trial global route, for congestion at placement
pnr-congestion: $(PLACED)
	cd $(PROJECT) && PLACED=$(PLACED) PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$(REPORTS)/placed_congestion.rpt \
	  env $$($(ORFS) print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER print-MIN_CLK_ROUTING_LAYER | sed -n "s/^\([A-Z_]*\): /\1=/p") \
	  $(LAYPNR) -threads $(THREADS) -exit $(PROJECT)/flow/congestion.tcl 2>&1 | tee $(LOGS)/placed_congestion.log

# DEF of the placed design, which the open tools read
pnr-def: $(RESULTS)/placed.def
$(RESULTS)/placed.def: $(PLACED)
	echo 'read_db $(PLACED); write_def $@' > $(WORK)/write_def.tcl
	$(LAYPNR) -threads $(THREADS) -exit $(WORK)/write_def.tcl

pnr-image: $(RESULTS)/placed.def
	cd $(PROJECT) && QT_QPA_PLATFORM=offscreen DEF=$(RESULTS)/placed.def IMAGE=$(PROJECT)/doc/img/$(LEVEL)$(IMAGE_SUFFIX)_placed.png \
	  LEF_FILES="$$($(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed -n 's/^[A-Z_]*: //p' | tr '\n' ' ')" \
	  $(OPENROAD) -no_init -exit $(PROJECT)/flow/draw.tcl

pnr-check: $(RESULTS)/placed.def
	cd $(PROJECT) && python3 scripts/check_floorplan.py --level $(LEVEL) --def $(RESULTS)/placed.def \
	  --floorplan-def $(RESULTS)/floorplan.def --chains $(REPORTS)/scan_chains.rpt \
	  --screens $(REPORTS)/screens.rpt $(foreach lef,$(BLOCK_LEFS_$(LEVEL)),--lef $(lef)) \
	  $(if $(NEW_MASK),--revision-dir $(CONFIG_DIR))

# Floorplan DEF, for the starting utilization
$(RESULTS)/floorplan.def: $(RESULTS)/2_1_floorplan.odb
	echo 'read_db $<; write_def $@' > $(WORK)/write_floorplan_def.tcl
	$(LAYPNR) -threads $(THREADS) -exit $(WORK)/write_floorplan_def.tcl
pnr-check: $(RESULTS)/floorplan.def

# Clock tree to GDS
# Each target runs its stage from the database that the one before saved, so
# a change is taken up by running again from the stage it touches. CTS_ARGS
# passes the level's CLOCK_MAX_SKEW and CLOCK_MAX_SLEW to laypnr's tree
# builder, whose -max_skew and -max_sink_slew OpenROAD lacks.
CTS_OPTIONS = CTS_ARGS='-sink_clustering_enable -repair_clock_nets -sink_clustering_max_diameter $$(CTS_CLUSTER_DIAMETER) \
  -max_skew $$(CLOCK_MAX_SKEW) -max_sink_slew $$(CLOCK_MAX_SLEW)'

pnr-cts:
	cp -p $(PLACED) $(RESULTS)/3_place.odb
	$(ORFS) $(CTS_OPTIONS) do-cts

pnr-grt:
	$(ORFS) do-5_1_grt

pnr-route:
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The last misses of the route, mended on extracted parasitics by laypnr's
# routed repair; its database takes the place of the filled route
pnr-eco:
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/tools/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb

# Revision 1 on the base's routed database: its synthesis gets the base's
# scan chains, and laypnr's netlist update lays the difference out
ECO_NETLIST ?= $(PROJECT)/build/eco/syn/$(LEVEL)/synth.v
ECO_TAIL_CHAINS_lsc := core_clk scan_out[32] cfg_clk scan_out[33]

pnr-eco-reference:
	mkdir -p $(RESULTS) $(LOGS) $(REPORTS)
	cp $(BASE_RESULTS)/6_final.odb $(RESULTS)/5_0_base.odb
	cp $(BASE_RESULTS)/6_final.sdc $(RESULTS)/5_0_base.sdc
	DESIGN_DB=$(RESULTS)/5_0_base.odb SCAN_ORDER=$(RESULTS)/5_0_scan_order.txt \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/eco/scan_order.tcl RUN_LOG_NAME_STEM=5_0_scan_order
	ECO_NETLIST=$(ECO_NETLIST) SCAN_ORDER=$(RESULTS)/5_0_scan_order.txt REFERENCE_NETLIST=$(RESULTS)/5_0_reference.v \
	  BASE_SCAN_REPORT=$(WORK)/reports/asap7/$(LEVEL)/base/scan_chains.rpt SCAN_REPORT=$(REPORTS)/scan_chains.rpt \
	  $(if $(ECO_TAIL_CHAINS_$(LEVEL)),SCAN_TAIL_CHAINS='$(ECO_TAIL_CHAINS_$(LEVEL))') \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/eco/reference.tcl RUN_LOG_NAME_STEM=5_0_reference

pnr-eco-update:
	REFERENCE_NETLIST=$(RESULTS)/5_0_reference.v \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT)/tools/eco_update.tcl RUN_LOG_NAME_STEM=5_5_eco_update
	cp $(RESULTS)/5_5_eco_update.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_5_eco_update.sdc $(RESULTS)/5_route.sdc

pnr-eco-layout:
	$(MAKE) -f $(PROJECT)/tools/pnr.mk LEVEL=$(LEVEL) VARIANT=$(VARIANT) pnr-eco-reference pnr-eco-update pnr-final

pnr-final:
	$(ORFS) do-finish
	$(ORFS) do-gds

# Revision 2 on revision 1's routed database, in metal alone: a plan from the
# two syntheses puts the change on spare gates, laypnr makes the connections,
# a scratch session from the DEF routes only the changed nets, and their
# wiring joins the patched DEF, which the final stages take as the route.
METAL_START ?= $(WORK)/results/asap7/$(LEVEL)/eco1
# Where set, nets that revision 1 routed beside the wires of this clock's
# tree are routed again, that many tracks away
METAL_CLOCK ?=
METAL_CLOCK_PITCHES ?= 3
METAL_CLOCK_RISE_FF ?= 0.02
METAL_PARTITIONS ?= u_rck u_dck
METAL_OLD_NETLIST ?= $(PROJECT)/build/eco/syn/$(LEVEL)/synth.v
METAL_NEW_NETLIST ?= $(PROJECT)/build/eco2/syn/$(LEVEL)/synth.v
METAL_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
METAL_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(METAL_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(METAL_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(METAL_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(METAL_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(METAL_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

.PHONY: pnr-metal-plan pnr-metal-edit pnr-metal-route pnr-metal-layout
pnr-metal-plan:
	mkdir -p $(RESULTS) $(LOGS) $(REPORTS)
	cp $(METAL_START)/6_final.odb $(RESULTS)/5_0_start.odb
	cp $(METAL_START)/6_final.sdc $(RESULTS)/5_0_start.sdc
	cp $(subst /results/,/reports/,$(METAL_START))/scan_chains.rpt $(REPORTS)/scan_chains.rpt
	python3 $(PROJECT)/flow/eco/metal_patch.py --old $(METAL_OLD_NETLIST) --new $(METAL_NEW_NETLIST) \
	  --layout $(METAL_START)/6_final.v --def $(METAL_START)/6_final.def $(addprefix --lib ,$(METAL_LIBS)) \
	  --candidates $(RESULTS)/5_6_candidates.txt --report $(REPORTS)/5_6_candidates.rpt
	cd $(PROJECT) && PLACED=$(RESULTS)/5_0_start.odb SPEF=$(METAL_START)/6_final.spef SDC_FILE=$(SDC) \
	  NETS_FILE=$(RESULTS)/5_6_candidates.txt SLACKS_FILE=$(RESULTS)/5_6_slacks.txt \
	  LIB_FILES="$$($(ORFS) CORNER=WC print-LIB_FILES | sed -n 's/^LIB_FILES: //p')" \
	  $(LAYPNR) -threads $(THREADS) -exit $(PROJECT)/flow/eco/metal_slack.tcl > $(LOGS)/5_6_metal_slack.log 2>&1 \
	  || { tail -20 $(LOGS)/5_6_metal_slack.log; exit 1; }
	python3 $(PROJECT)/flow/eco/metal_patch.py --old $(METAL_OLD_NETLIST) --new $(METAL_NEW_NETLIST) \
	  --layout $(METAL_START)/6_final.v --def $(METAL_START)/6_final.def $(addprefix --lib ,$(METAL_LIBS)) \
	  --slacks $(RESULTS)/5_6_slacks.txt --tcl $(RESULTS)/5_6_plan.tcl --report $(REPORTS)/5_6_plan.rpt

pnr-metal-edit:
	METAL_PATCH_PLAN=$(RESULTS)/5_6_plan.tcl \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/eco/metal_edit.tcl RUN_LOG_NAME_STEM=5_6_metal_edit

pnr-metal-route:
ifneq ($(METAL_CLOCK),)
	python3 $(PROJECT)/flow/eco/trunk_neighbours.py --start $(METAL_START)/6_final.def --before $(BASE_RESULTS)/6_final.def \
	  --spef-start $(METAL_START)/6_final.spef --spef-before $(BASE_RESULTS)/6_final.spef \
	  --clock $(METAL_CLOCK) --pitches $(METAL_CLOCK_PITCHES) --rise-ff $(METAL_CLOCK_RISE_FF) $(addprefix --partition ,$(METAL_PARTITIONS)) \
	  --nets $(RESULTS)/5_6_trunk_nets.txt --keepouts $(RESULTS)/5_6_trunk_keepouts.txt
endif
	$(if $(METAL_CLOCK),METAL_REROUTE=$(RESULTS)/5_6_trunk_nets.txt METAL_KEEPOUTS=$(RESULTS)/5_6_trunk_keepouts.txt) \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/eco/metal_route.tcl RUN_LOG_NAME_STEM=5_6_metal_route
	python3 $(PROJECT)/flow/eco/metal_splice.py --patched $(RESULTS)/5_6_patched.def \
	  --routed $(RESULTS)/5_6_routed_scratch.def --nets $(RESULTS)/5_6_routed_nets.txt --out $(RESULTS)/5_6_spliced.def
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/eco/metal_final.tcl RUN_LOG_NAME_STEM=5_6_metal_final
	cp $(RESULTS)/5_6_metal.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_0_start.sdc $(RESULTS)/5_route.sdc

pnr-metal-layout:
	$(MAKE) -f $(PROJECT)/tools/pnr.mk LEVEL=$(LEVEL) VARIANT=$(VARIANT) pnr-metal-plan pnr-metal-edit pnr-metal-route pnr-final

# The top of revisions 3 and 4: SLVT cells with slack to spare become LVT or
# RVT on the routed database (flow/r3/vt_swap.tcl), ahead of the final stages
VT_SWAP := $(if $(and $(NEW_MASK),$(filter lsc,$(LEVEL))),pnr-vt-swap)

.PHONY: pnr-vt-swap
pnr-vt-swap:
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/r3/vt_swap.tcl RUN_LOG_NAME_STEM=5_5_vt_swap
	cp $(RESULTS)/5_5_vt_swap.odb $(RESULTS)/5_route.odb
	rm -f $(RESULTS)/5_5_vt_swap.spef

pnr-layout:
	$(MAKE) -f $(PROJECT)/tools/pnr.mk LEVEL=$(LEVEL) pnr-cts pnr-grt pnr-route pnr-eco $(VT_SWAP) pnr-final

# Routed timing by mode and corner, from the final SPEF
pnr-routed-timing: $(FINAL)
	for mode in func capture shift; do for corner in WC BC; do \
	  cd $(PROJECT) && CORNER=$$corner PLACED=$(FINAL) SPEF=$(RESULTS)/6_final.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	    SDC_FILE=$(PROJECT)/constraints/$(LEVEL)_$$mode.sdc \
	    LIB_FILES="$$($(ORFS) CORNER=$$corner print-LIB_FILES | sed -n 's/^LIB_FILES: //p')" \
	    $(LAYPNR) -threads $(THREADS) -exit $(PROJECT)/scripts/placed_timing.tcl \
	    > $(REPORTS)/routed_timing_$${mode}_$$corner.rpt 2>&1 || exit 1; \
	  echo "== $$mode $$corner"; sed -n '/^clock /,/^cells /p' $(REPORTS)/routed_timing_$${mode}_$$corner.rpt; \
	done; done

pnr-routed-image: $(FINAL)
	cd $(PROJECT) && QT_QPA_PLATFORM=offscreen DEF=$(RESULTS)/6_final.def IMAGE=$(PROJECT)/doc/img/$(LEVEL)$(IMAGE_SUFFIX)_routed.png ROUTED=1 \
	  LEF_FILES="$$($(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed -n 's/^[A-Z_]*: //p' | tr '\n' ' ')" \
	  $(OPENROAD) -no_init -exit $(PROJECT)/flow/draw.tcl

# Views of a partition for the top: one LEF, and one Liberty file per corner,
# each corner in a session of its own and from constraints without port
# driving cells. pnr-abstract reads the routed design and its SPEF;
# pnr-abstract-placed serves a top that starts before the partitions are routed.
define write_views
	for corner in WC TC BC; do \
	  cd $(PROJECT) && CORNER=$$corner PORT_DRIVERS=0 LAYOUT=$(1) $(2) PLATFORM_DIR=$(PLATFORM_DIR) \
	    SDC_FILE=$(SDC) RESULTS_DIR=$(RESULTS) DESIGN_NAME=$(LEVEL) \
	    LIB_FILES="$$($(ORFS) CORNER=$$corner print-LIB_FILES | sed -n 's/^LIB_FILES: //p')" \
	    $(LAYPNR) -threads $(THREADS) -exit $(PROJECT)/flow/abstract.tcl \
	    2>&1 | tee $(LOGS)/abstract_$$corner.log || exit 1; \
	done
endef

pnr-abstract: $(FINAL)
	$(call write_views,$(FINAL),SPEF=$(RESULTS)/6_final.spef)

pnr-abstract-placed: $(PLACED)
	$(call write_views,$(PLACED),)
