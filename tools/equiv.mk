# Equivalence of the placed netlist with the RTL, with eqcheck
#   make -f tools/equiv.mk eq-rck            proof of 3_3_place_gp against the RTL
#   make -f tools/equiv.mk eq-rck-fault      the same check on planted faults, which must fail
#   make -f tools/equiv.mk eq-rck EQ_REVISION=1   revision 1's routed RCK against its patched RTL
#   make -f tools/equiv.mk eq-lsc EQ_REVISION=1   the top's routed netlist against its RTL (1 or 2)
#   make -f tools/equiv.mk eq-lsc-fault EQ_REVISION=2   the top with one spare miswired, which must fail
#   make -f tools/equiv.mk eq-rck EQ_REVISION=3   revision 3's placed RCK (EQ_STAGE=6_final for the routed one)
#   make -f tools/equiv.mk eq-rck EQ_REVISION=4   the same for revision 4
#   make -f tools/equiv.mk eq-lsc eq-lsc-fault EQ_REVISION=3t   the trial flip of revision 3's stepping

EQ_REVISION ?= 0
ifeq ($(EQ_REVISION),1)
EQ_DIR ?= build/eq/r1
EQ_VARIANT := eco1
EQ_STAGE ?= 6_final
EQ_SYN_DIR := build/eco/syn
EQ_DESIGN_rck := build/eco/designs/rck.json
EQ_DESIGN_dck := build/eco/designs/dck.json
EQ_DESIGN_lsc := build/eco/design.json
else ifeq ($(EQ_REVISION),2)
EQ_DIR ?= build/eq/r2
EQ_VARIANT := eco2
EQ_STAGE ?= 6_final
EQ_SYN_DIR := build/eco2/syn
EQ_DESIGN_rck := build/eco2/designs/rck.json
EQ_DESIGN_dck := build/eco2/designs/dck.json
EQ_DESIGN_lsc := build/eco2/design.json
else ifeq ($(EQ_REVISION),3)
EQ_DIR ?= build/eq/r3
EQ_VARIANT := r3
EQ_STAGE ?= 3_3_place_gp
EQ_SYN_DIR := build/eco3/syn
EQ_DESIGN_rck := build/eco3/designs/rck.json
EQ_DESIGN_dck := build/eco3/designs/dck.json
EQ_DESIGN_lsc := build/eco3/design.json
else ifeq ($(EQ_REVISION),4)
EQ_DIR ?= build/eq/r4
EQ_VARIANT := r4
EQ_STAGE ?= 3_3_place_gp
EQ_SYN_DIR := build/eco4/syn
EQ_DESIGN_rck := build/eco4/designs/rck.json
EQ_DESIGN_dck := build/eco4/designs/dck.json
EQ_DESIGN_lsc := build/eco4/design.json
else ifeq ($(EQ_REVISION),3t)
EQ_DIR ?= build/eq/r3t
EQ_VARIANT := r3trial
EQ_STAGE ?= 6_final
EQ_SYN_DIR := build/eco3/syn
EQ_DESIGN_rck := build/eco3/designs/rck.json
EQ_DESIGN_dck := build/eco3/designs/dck.json
EQ_DESIGN_lsc := build/eco3t/design.json
else
EQ_DIR ?= build/eq
EQ_VARIANT := base
EQ_STAGE ?= 3_3_place_gp
EQ_SYN_DIR := build/syn
EQ_DESIGN_rck := designs/rck.json
EQ_DESIGN_dck := designs/dck.json
EQ_DESIGN_lsc := design.json
endif
EQ_THREADS ?= 4
EQ_WALL_S ?= 600
EQCHECK ?= eqcheck
GATESYN ?= gatesyn
EQ_LAYPNR ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow

EQ_LEVELS := rck dck
EQ_FAULTS := swap inverter

# The top
# The partitions are black boxes, compared at their pins. With three clocks
# the pulse and crossing guards are off, so glitches and clock crossings of
# the top go unchecked here.
EQ_BOXES := rck dck
EQ_REF_OPTIONS_lsc := $(addprefix --blackbox ,$(EQ_BOXES))
EQ_JOB_OPTIONS_lsc := "control_rule: off"
EQ_FAULTS_lsc := spare
EQ_SPARES ?= build/flow/lsc/results/asap7/lsc/$(EQ_VARIANT)/5_6_spares.txt
EQ_FAULT_OPTIONS_lsc := --spares $(abspath $(EQ_SPARES))
EQ_FAULT_INPUTS_lsc := $(EQ_SPARES)
# The trial has no synthesis of its own, so revision 3's stages guide its
# proof. Its fault puts the load of one flipped bit back on the bit's u_tie.
ifeq ($(EQ_REVISION),3t)
EQ_FAULTS_lsc := id_bit
EQ_FAULT_OPTIONS_lsc :=
EQ_FAULT_INPUTS_lsc :=
endif

eq_json = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join($(2)))' $(1) 2>/dev/null)
eq_files = $(call eq_json,$(1),d["files"])
eq_clocks = $(call eq_json,$(1),c["port"] for c in d["clocks"])
eq_macros = $(call eq_json,$(1),d.get("macros") or [])

# Libraries
# Every Vt at the slow corner, as in synthesis, and then the macros
EQ_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_CELL_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(EQ_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQ_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(EQ_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQ_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
eq_libs = $(EQ_CELL_LIBS) $(foreach macro,$(filter-out $(EQ_BOXES),$(call eq_macros,$(1))),$(EQ_LIB_DIR)/$(macro).lib)

comma := ,
eq_list = [$(subst $() $(),$(comma) ,$(foreach item,$(1),'$(item)'))]

.PHONY: FORCE eq $(foreach level,$(EQ_LEVELS) lsc,eq-$(level) eq-$(level)-fault)
eq: $(addprefix eq-,$(EQ_LEVELS))

$(EQ_SPARES):
	@echo "no $@: the revision's spare stage writes it"
	@exit 1

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder of each level with every input in in/ below it.
define eq_level
EQ_WORK_$(1) := $(EQ_DIR)/$(1)
EQ_IN_$(1) := $(EQ_DIR)/$(1)/in
EQ_ODB_$(1) := build/flow/$(1)/results/asap7/$(1)/$(EQ_VARIANT)/$(EQ_STAGE).odb
EQ_HINTS_$(1) := $(wildcard $(EQ_SYN_DIR)/$(1)/stages)

eq-$(1): $$(EQ_WORK_$(1))/passed

$$(EQ_ODB_$(1)):
	@echo "no $$@: run the flow through global placement first (tools/pnr.mk, pnr-place)"
	@exit 1

# Placed netlist
# The stage is kept in a file of its own, so that a change of EQ_STAGE
# writes the netlist again even where the older database is newer. The
# database is copied first, because the flow may rewrite it meanwhile.
$$(EQ_IN_$(1))/stage: FORCE
	mkdir -p $$(EQ_IN_$(1))
	echo $(EQ_STAGE) | cmp -s - $$@ || echo $(EQ_STAGE) > $$@

$$(EQ_IN_$(1))/checked.v: $$(EQ_ODB_$(1)) $$(EQ_IN_$(1))/stage tools/eq_netlist.tcl
	mkdir -p $$(EQ_IN_$(1))
	cp $$< $$(EQ_IN_$(1))/placed.odb
	EQ_ODB=$$(EQ_IN_$(1))/placed.odb EQ_PLACED=$$(EQ_IN_$(1))/placed.v EQ_CHECKED=$$@.part \
	  $(EQ_LAYPNR) -threads $(EQ_THREADS) -exit tools/eq_netlist.tcl > $$(EQ_IN_$(1))/netlist.log 2>&1 \
	  || { tail -20 $$(EQ_IN_$(1))/netlist.log; exit 1; }
	rm $$(EQ_IN_$(1))/placed.odb
	mv $$@.part $$@

# Reference
$$(EQ_IN_$(1))/ref.v: $$(EQ_DESIGN_$(1)) $(call eq_files,$(EQ_DESIGN_$(1))) tools/equiv.mk
	mkdir -p $$(EQ_IN_$(1))
	$(GATESYN) ref --top $(1) --threads $(EQ_THREADS) $(addprefix --lib ,$(call eq_libs,$(EQ_DESIGN_$(1)))) \
	  $(EQ_REF_OPTIONS_$(1)) --remove-port scan_out --findings $$@.findings -o $$@ $(call eq_files,$(EQ_DESIGN_$(1))) \
	  > $$(EQ_IN_$(1))/ref.log 2>&1 || { tail -20 $$(EQ_IN_$(1))/ref.log; exit 1; }

# Synthesis stages
# They only guide the search, so a stale copy costs time, not soundness.
# The top's stages name the partitions without defining them, and eqcheck
# reads none of them unless the ports of the boxes are appended to each.
$$(EQ_IN_$(1))/stages: $$(wildcard $(EQ_SYN_DIR)/$(1)/synth.v) $(if $(EQ_REF_OPTIONS_$(1)),$$(EQ_IN_$(1))/ref.v)
	rm -rf $$@
	cp -r $$(EQ_HINTS_$(1)) $$@
$(if $(EQ_REF_OPTIONS_$(1)),	for stage in $$@/*.v; do cat $$(EQ_IN_$(1))/ref.v.boxes >> $$$$stage; done)

# Job
# Mode replace with scan_en held low. The file is rewritten only when its
# text changes, so that a new budget or stage on the command line counts.
$$(EQ_WORK_$(1))/job.yaml: FORCE
	mkdir -p $$(EQ_WORK_$(1))
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/checked.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: $(call eq_list,$(call eq_libs,$(EQ_DESIGN_$(1))))" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: $(call eq_list,$(call eq_clocks,$(EQ_DESIGN_$(1))))" \
	  "constants: {scan_en: 0}" \
	  $(EQ_JOB_OPTIONS_$(1)) \
	  $$(if $$(EQ_HINTS_$(1)),"hints: ['in/stages']") \
	  "threads: $(EQ_THREADS)" \
	  "budget_wall_s: $(EQ_WALL_S)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $$@.part
	cmp -s $$@.part $$@ && rm $$@.part || mv $$@.part $$@

# Proof
# Only exit 0 is a pass. Exit 2 (no answer within the budget) fails as well.
EQ_INPUTS_$(1) := $$(EQ_WORK_$(1))/job.yaml $$(EQ_IN_$(1))/ref.v $$(EQ_IN_$(1))/checked.v $$(if $$(EQ_HINTS_$(1)),$$(EQ_IN_$(1))/stages)

$$(EQ_WORK_$(1))/passed: $$(EQ_INPUTS_$(1))
	rm -f $$@
	cd $$$$(realpath $$(EQ_WORK_$(1))) && start=$$$$(date +%s) && \
	  { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$$$?; } && \
	  grep -h Verdict run.log; echo "eqcheck exit $$$$status after $$$$(($$$$(date +%s) - start)) s"; \
	  [ "$$$$status" = 0 ] || { echo "eq-$(1): not proved"; exit 1; }
	touch $$@

# Planted faults
# Each copy must end in exit 1, a difference found.
eq-$(1)-fault: $$(EQ_INPUTS_$(1)) $(EQ_FAULT_INPUTS_$(1)) tools/eq_fault.py
	cd $$$$(realpath $$(EQ_WORK_$(1))) && for kind in $(or $(EQ_FAULTS_$(1)),$(EQ_FAULTS)); do \
	  python3 $(CURDIR)/tools/eq_fault.py $(EQ_FAULT_OPTIONS_$(1)) $$$$kind in/checked.v in/fault_$$$$kind.v || exit 1; \
	  sed -e "s#in/checked.v#in/fault_$$$$kind.v#" -e "s#'report.json'#'fault_$$$$kind.json'#" \
	    -e "s#'eqcheck.log'#'fault_$$$$kind.log'#" job.yaml > fault_$$$$kind.yaml; \
	  start=$$$$(date +%s); \
	  $(EQCHECK) --config fault_$$$$kind.yaml > fault_$$$$kind.out 2>&1; status=$$$$?; \
	  grep -h Verdict fault_$$$$kind.out; echo "eqcheck exit $$$$status after $$$$(($$$$(date +%s) - start)) s"; \
	  [ "$$$$status" = 1 ] || { echo "eq-$(1)-fault: $$$$kind was not found"; exit 1; }; \
	done
endef

$(foreach level,$(EQ_LEVELS) lsc,$(eval $(call eq_level,$(level))))
