# Bayeux-LSC build, checks and sign-off, run from the repository root

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
# A layout repeats exactly only at a fixed thread count, so every stage runs
# at this one.
override THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LEVELS := rck dck lsc

# Revision 0 is the frozen base. Revision 1 adds the Parseval floor in RCK and
# FIRST_FAIL in the top: its RTL is the base's patched by eco/*.patch in
# build/eco, and its RCK and top layouts are stages on the base's routed
# databases (the eco1 folders). DCK is the base's in both. Revision 2 gives
# the ID register its own stepping: its RTL is revision 1's with one more
# patch, in build/eco2, and its top is a metal-only stage on revision 1's
# routed top (eco2), over revision 1's RCK and the base DCK.
REVISION ?= 0
ifeq ($(REVISION),0)
VARIANT_rck := base
VARIANT_lsc := base
RUN_rck := rck
RUN_lsc := lsc
RTL_DIR := rtl
else ifeq ($(REVISION),1)
VARIANT_rck := eco1
VARIANT_lsc := eco1
RUN_rck := rck_r1
RUN_lsc := lsc_r1
RTL_DIR := build/eco/rtl
FOURSTATE_SRC := build/eco
FOURSTATE_CELLS := tb/cells
else ifeq ($(REVISION),2)
VARIANT_rck := eco1
VARIANT_lsc := eco2
RUN_rck := rck_r2
RUN_dck := dck_r2
RUN_lsc := lsc_r2
# RCK's revision 1 run too, on the same layout, for its port budgets
EXTRA_RUNS := rck_r1
ECO_DIR := build/eco2
ECO_REVISION := 2
ECO_SYN_DIR := build/eco2/syn
RTL_DIR := build/eco2/rtl
FOURSTATE_SRC := build/eco2
FOURSTATE_CELLS := tb/cells
else ifeq ($(REVISION),3)
VARIANT_rck := r3
VARIANT_dck := r3
VARIANT_lsc := r3
RUN_rck := rck_r3
RUN_dck := dck_r3
RUN_lsc := lsc_r3
ECO_DIR := build/eco3
ECO_REVISION := 3
ECO_SYN_DIR := build/eco3/syn
RTL_DIR := build/eco3/rtl
FOURSTATE_SRC := build/eco3
FOURSTATE_CELLS := tb/cells
else ifeq ($(REVISION),4)
VARIANT_rck := r4
VARIANT_dck := r4
VARIANT_lsc := r4
RUN_rck := rck_r4
RUN_dck := dck_r4
RUN_lsc := lsc_r4
ECO_DIR := build/eco4
ECO_REVISION := 4
ECO_SYN_DIR := build/eco4/syn
RTL_DIR := build/eco4/rtl
FOURSTATE_SRC := build/eco4
FOURSTATE_CELLS := tb/cells
else
$(error REVISION must be 0 to 4, not "$(REVISION)")
endif
VARIANT_dck ?= base
RUN_dck ?= dck

# Final layouts and sign-off runs of the revision
FINAL_rck ?= build/flow/rck/results/asap7/rck/$(VARIANT_rck)
FINAL_dck ?= build/flow/dck/results/asap7/dck/$(VARIANT_dck)
FINAL_lsc ?= build/flow/lsc/results/asap7/lsc/$(VARIANT_lsc)
SIGNOFF_rck ?= build/signoff/$(RUN_rck)
SIGNOFF_dck ?= build/signoff/$(RUN_dck)
SIGNOFF_lsc ?= build/signoff/$(RUN_lsc)

# make signoff's own scripts read the revision's layouts and runs
export SCAN_NETLIST_rck := $(FINAL_rck)/6_final.v
export SCAN_NETLIST_dck := $(FINAL_dck)/6_final.v
export SCAN_NETLIST_lsc := $(FINAL_lsc)/6_final.v
export SCAN_REPORT_rck := build/flow/rck/reports/asap7/rck/$(VARIANT_rck)/scan_chains.rpt
export SCAN_REPORT_dck := build/flow/dck/reports/asap7/dck/$(VARIANT_dck)/scan_chains.rpt
export SCAN_REPORT_lsc := build/flow/lsc/reports/asap7/lsc/$(VARIANT_lsc)/scan_chains.rpt
export SCAN_RTL_lsc := $(RTL_DIR)/lsc/lsc.sv
export SCAN_DIR := build/scan/r$(REVISION)
FOURSTATE_OUT := build/fourstate/r$(REVISION)
FLAT_DIR := build/flat/r$(REVISION)
FLAT_TOP_NETLIST := $(SIGNOFF_lsc)/layout/final.v
FLAT_TOP_SPEF := $(SIGNOFF_lsc)/parasitics/CORNER.spef
FLAT_RCK_NETLIST := $(SIGNOFF_rck)/layout/final.v
FLAT_RCK_SPEF := $(SIGNOFF_rck)/parasitics/CORNER.spef
FLAT_RCK_VIEW := $(FINAL_rck)/rck_VIEW.lib
FLAT_DCK_NETLIST := $(SIGNOFF_dck)/layout/final.v
FLAT_DCK_SPEF := $(SIGNOFF_dck)/parasitics/CORNER.spef
FLAT_DCK_VIEW := $(FINAL_dck)/dck_VIEW.lib

include eco/eco.mk
include tools/synth.mk
include tools/equiv.mk
include tests/fourstate/fourstate.mk
include tools/scan.mk
include tools/flat.mk
include tools/power.mk
include tools/trial.mk
include tools/bench_id.mk
include tools/bench_r4.mk
include tools/bench_faults.mk

.PHONY: all test ci model-test cases lock function place-rck place-dck place-lsc \
  place-checks floorplan-check early early-rck early-dck early-lsc signoff \
  layout-rck layout-dck layout-lsc signoff-runs

all: place-lsc

# Model and generated cases
model-test:
	python3 -m pytest -q -p no:cacheprovider model

cases:
	python3 model/gen_cases.py

# Floorplan and placement of each level; the top needs its partitions' views
place-rck: syn-rck
	$(MAKE) -f tools/pnr.mk pnr-place pnr-timing pnr-def pnr-image LEVEL=rck THREADS=$(THREADS)

place-dck: syn-dck
	$(MAKE) -f tools/pnr.mk pnr-place pnr-timing pnr-def pnr-image LEVEL=dck THREADS=$(THREADS)

place-lsc: place-rck place-dck syn-lsc
	$(MAKE) -f tools/pnr.mk pnr-abstract-placed LEVEL=rck THREADS=$(THREADS)
	$(MAKE) -f tools/pnr.mk pnr-abstract-placed LEVEL=dck THREADS=$(THREADS)
	$(MAKE) -f tools/pnr.mk pnr-place pnr-timing pnr-def pnr-image LEVEL=lsc THREADS=$(THREADS)

# Placed design: legal macros, connected supplies, constrained endpoints
PLACE_LEVEL ?= rck
PLACE_VARIANT ?= base
PLACE_DEF = build/flow/$(PLACE_LEVEL)/results/asap7/$(PLACE_LEVEL)/$(PLACE_VARIANT)/placed.def
SS_LIBS = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,RVT LVT SLVT, \
  $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))) \
  $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_VIEWS_rck := fakeregfile_128x64
MACRO_VIEWS_dck := fakeram_256x64

place-checks:
	LEF_FILES="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach macro,$(MACRO_VIEWS_$(PLACE_LEVEL)),$(PLATFORM_DIR)/lef/$(macro).lef)" \
	LIB_FILES="$(SS_LIBS) $(foreach macro,$(MACRO_VIEWS_$(PLACE_LEVEL)),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)" \
	DEF=$(PLACE_DEF) SDC_FILE=constraints/$(PLACE_LEVEL)_func.sdc \
	openroad -no_init -exit scripts/ci_place_checks.tcl > build/ci_place_checks_$(PLACE_LEVEL).log 2>&1 || \
	  { grep -A30 "PLACE CHECKS" build/ci_place_checks_$(PLACE_LEVEL).log; tail -5 build/ci_place_checks_$(PLACE_LEVEL).log; exit 1; }
	grep "PLACE CHECKS" build/ci_place_checks_$(PLACE_LEVEL).log

floorplan-check:
	$(MAKE) -f tools/pnr.mk pnr-check LEVEL=$(PLACE_LEVEL) VARIANT=$(PLACE_VARIANT) THREADS=$(THREADS)

# Sign-off command: constraints before routing, and the function checks
early-rck: place-rck
	signoff run signoff/rck.toml --early build/flow/rck/results/asap7/rck/base/placed.def --out build/signoff/early_rck

early-dck: syn-dck
	signoff run signoff/dck.toml --early build/syn/dck/synth.v --out build/signoff/early_dck

# The partitions' paths are judged once their views exist; before that the
# top's early run reads them as boxes with ports only.
early-lsc: syn-lsc
	mkdir -p build/signoff/no_views
	signoff run signoff/lsc.toml --early build/syn/lsc/synth.v --out build/signoff/early_lsc \
	  -D rck_views=build/signoff/no_views -D dck_views=build/signoff/no_views

early: early-rck early-dck early-lsc

function:
	signoff run signoff/lsc.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/function

# Revision 2's bench, which runs every test of revision 1 as well
.PHONY: function-r2
function-r2:
	$(MAKE) eco-rtl REVISION=2
	signoff run signoff/lsc_r2.toml --only bench -j $(THREADS) --out build/signoff/function_r2

# Revision 3's bench, which runs every test of revisions 1 and 2 as well
.PHONY: function-r3
function-r3:
	$(MAKE) eco-rtl REVISION=3
	signoff run signoff/lsc_r3.toml --only bench -j $(THREADS) --out build/signoff/function_r3

# Revision 4's bench, which runs every test of revisions 1 to 3 as well
.PHONY: function-r4
function-r4:
	$(MAKE) eco-rtl REVISION=4
	signoff run signoff/lsc_r4.toml --only bench -j $(THREADS) --out build/signoff/function_r4

# Revisions 3 and 4 through placement at every level, and their checks. The
# partitions' placed views time the top's synthesis and placement here; the
# layout replaces them with the routed ones.
define new_mask_placement
place-r$(1)-rck place-r$(1)-dck: place-r$(1)-%:
	$$(MAKE) syn-eco-$$* REVISION=$(1)
	$$(MAKE) -f tools/pnr.mk pnr-place pnr-timing pnr-def pnr-image LEVEL=$$* VARIANT=r$(1) THREADS=$$(THREADS)

place-r$(1)-lsc: place-r$(1)-rck place-r$(1)-dck
	$$(MAKE) -f tools/pnr.mk pnr-abstract-placed LEVEL=rck VARIANT=r$(1) THREADS=$$(THREADS)
	$$(MAKE) -f tools/pnr.mk pnr-abstract-placed LEVEL=dck VARIANT=r$(1) THREADS=$$(THREADS)
	$$(MAKE) syn-eco-lsc REVISION=$(1)
	$$(MAKE) -f tools/pnr.mk pnr-place pnr-timing pnr-def pnr-image LEVEL=lsc VARIANT=r$(1) THREADS=$$(THREADS)

checks-r$(1):
	$$(MAKE) place-checks floorplan-check PLACE_LEVEL=rck PLACE_VARIANT=r$(1)
	$$(MAKE) place-checks floorplan-check PLACE_LEVEL=dck PLACE_VARIANT=r$(1)
	$$(MAKE) floorplan-check PLACE_LEVEL=lsc PLACE_VARIANT=r$(1)
	$$(MAKE) id-cells-check memory-gates-check REVISION=$(1)

pins-r$(1):
	$$(MAKE) pins-new REVISION=$(1)

eq-r$(1):
	$$(MAKE) -f tools/equiv.mk eq-rck EQ_REVISION=$(1)

early-r$(1):
	signoff run signoff/rck_r$(1).toml --early $$(call NEW_PLACED,rck,r$(1)) --out build/signoff/early_rck_r$(1)
	signoff run signoff/dck_r$(1).toml --early $$(call NEW_PLACED,dck,r$(1)) --out build/signoff/early_dck_r$(1)
	signoff run signoff/lsc_r$(1).toml --early $$(call NEW_PLACED,lsc,r$(1)) --out build/signoff/early_lsc_r$(1)
endef
NEW_MASK_REVISIONS := 3 4
$(foreach revision,$(NEW_MASK_REVISIONS),$(eval $(call new_mask_placement,$(revision))))

# The checks below read the layouts of REVISION, 3 or 4
NEW_VARIANT := r$(if $(filter 4,$(REVISION)),4,3)
NEW_PLACED = build/flow/$(1)/results/asap7/$(1)/$(or $(2),$(NEW_VARIANT))/placed.def
NEW_SYN := build/eco$(subst r,,$(NEW_VARIANT))/syn

.PHONY: checks-r3 checks-r4 pins-r3 pins-r4 pins-new pins-new-bad eq-r3 eq-r4 early-r3 early-r4 id-cells-check id-cells-check-bad

# Every stepping bit of revision 3 or 4 reaches the read path from its tie
# cell, with the tie cell of the other value beside it, in the synthesized top
# and in its routed netlist where that exists
ID_CELL_NETLISTS = $(NEW_SYN)/lsc/synth.v $(wildcard build/flow/lsc/results/asap7/lsc/$(NEW_VARIANT)/6_final.v)
id-cells-check:
	$(foreach netlist,$(ID_CELL_NETLISTS),python3 scripts/check_id_cells.py $(netlist) | tail -n 1;)

# Bit 3's other tie cell renamed away in a copy of the synthesized top
id-cells-check-bad:
	mkdir -p build/checks/bad
	sed 's/u_regs.g_id.g_bit\[3\].g_zero.u_other/u_regs.g_id_gone/' $(NEW_SYN)/lsc/synth.v > build/checks/bad/id_cells.v
	python3 scripts/check_id_cells.py build/checks/bad/id_cells.v > build/checks/bad/id_cells.txt && exit 1 || \
	  grep '^FAIL  bit 3: u_other missing' build/checks/bad/id_cells.txt

# Every memory clock pin of revision 3 or 4 has a clock gate of its own beside
# it, in the placed layout and in the final one, whichever exist
MEMORY_LEF_DIR := $(PLATFORM_DIR)/lef
MEMORY_GATES_rck := 8
MEMORY_GATES_dck := 2
memory_gate_defs = $(or $(wildcard $(call NEW_PLACED,$(1)) build/flow/$(1)/results/asap7/$(1)/$(NEW_VARIANT)/6_final.def),$(call NEW_PLACED,$(1)))
.PHONY: memory-gates-check memory-gates-check-bad
memory-gates-check:
	$(foreach level,rck dck,$(foreach def,$(call memory_gate_defs,$(level)), \
	  python3 scripts/check_memory_gates.py --def $(def) --expect $(MEMORY_GATES_$(level)) \
	    $(foreach memory,$(MACRO_VIEWS_$(level)),--lef $(MEMORY_LEF_DIR)/$(memory).lef) | tail -n 1;))

# One bank's read clock gate moved 20 um north in a copy of the placed RCK
memory-gates-check-bad:
	mkdir -p build/checks/bad
	awk '$$2 == "u_energy.u_bank_odd1.u_gate_read.u_cell" { moved = 1 } \
	  moved && /PLACED|FIXED/ { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 2) += 20000; break }; moved = 0 } 1' \
	  $(call NEW_PLACED,rck) > build/checks/bad/memory_gates.def
	python3 scripts/check_memory_gates.py --def build/checks/bad/memory_gates.def --expect 8 \
	  --lef $(MEMORY_LEF_DIR)/fakeregfile_128x64.lef > build/checks/bad/memory_gates.txt && exit 1 || \
	  grep '^FAIL  u_energy.u_bank_odd1.u_macro/rclk: gate .* um away' build/checks/bad/memory_gates.txt

# Revisions 3 and 4 drop in for revision 2: every pin, signal and supply, of
# the placed layout and of the final one, whichever exist, has the layer and
# box that revision 2's layout gave flow/r3/pins (revisions 3 and 4 fix them
# all, so the status is left out), and the top's pins keep revision 2's
# committed order
NEW_PIN_DEFS = $(or $(wildcard $(call NEW_PLACED,$(1)) build/flow/$(1)/results/asap7/$(1)/$(NEW_VARIANT)/6_final.def),$(call NEW_PLACED,$(1)))
pins-new:
	status=0; \
	$(foreach level,$(LEVELS),$(foreach def,$(call NEW_PIN_DEFS,$(level)), \
	  python3 scripts/pins_from_def.py --def $(def) --source x \
	  | tail -n +2 | cut -d ' ' -f 1-7 | diff -q - <(tail -n +2 flow/r3/pins/$(level).txt | cut -d ' ' -f 1-7) > /dev/null \
	  && echo "PASS  $(def): every pin as in flow/r3/pins/$(level).txt" \
	  || { echo "FAIL  $(def): pins differ from flow/r3/pins/$(level).txt"; status=1; };)) \
	$(foreach def,$(call NEW_PIN_DEFS,lsc),python3 scripts/pin_order.py check --def $(def) --order views/r2/lsc/lsc.pins || status=1;) \
	exit $$status

# One north pin of a copy of the placed top moved 20 um east, past its
# neighbours: both the box and the order must fail
pins-new-bad:
	mkdir -p build/checks/bad
	awk '/^PINS / { pins = 1 } /^END PINS/ { pins = 0 } \
	  pins && $$2 == "s_axil_wstrb[3]" { moved = 1 } moved && /PLACED|FIXED/ { $$4 += 20000; moved = 0 } 1' \
	  $(call NEW_PLACED,lsc) > build/checks/bad/r3_pins.def
	python3 scripts/pins_from_def.py --def build/checks/bad/r3_pins.def --source x | tail -n +2 | cut -d ' ' -f 1-7 \
	  | diff - <(tail -n +2 flow/r3/pins/lsc.txt | cut -d ' ' -f 1-7) > build/checks/bad/r3_boxes.txt && exit 1 || \
	  grep '^> s_axil_wstrb\[3\] SIGNAL M5 768 ' build/checks/bad/r3_boxes.txt
	python3 scripts/pin_order.py check --def build/checks/bad/r3_pins.def --order views/r2/lsc/lsc.pins \
	  > build/checks/bad/r3_pins.txt && exit 1 || cat build/checks/bad/r3_pins.txt
	grep -q 's_axil_wstrb\[3\]' build/checks/bad/r3_pins.txt

# Continuous integration: the README's test command. The flow, the proof and
# the early checks run on revision 4, whose frame alignment runs pass on it and
# are shown to fail on revision 3's RTL; revision 0's bench keeps its mutants and
# coverage, and the bench must fail on each one-line fault of tests/faults/.
CI_STEPS := model-test fourstate function function-r4 bench-r4 bench-r4-on-r3 bench-faults place-r4-lsc checks-r4 pins-r4 eq-r4 early-r4
test ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# Every level to GDS, from a clean checkout: the partitions with their views
# for the top, then the top on those views
layout-rck layout-dck: layout-%: syn-%
	$(MAKE) -f tools/pnr.mk pnr-place pnr-layout pnr-abstract pnr-routed-image LEVEL=$* THREADS=$(THREADS)

layout-lsc: layout-rck layout-dck syn-lsc
	$(MAKE) -f tools/pnr.mk pnr-place pnr-layout pnr-routed-image LEVEL=lsc THREADS=$(THREADS)

# Later revisions' four-state check runs on the patched RTL
ifneq ($(REVISION),0)
fourstate: eco-rtl
endif

# Revision 1: RCK and the top as stages on the base's routed databases
.PHONY: layout-eco-rck layout-eco-lsc
layout-eco-rck: layout-rck syn-eco-rck
	$(MAKE) -f tools/pnr.mk pnr-eco-layout pnr-abstract pnr-routed-image LEVEL=rck VARIANT=eco1 THREADS=$(THREADS)

layout-eco-lsc: layout-lsc layout-eco-rck syn-eco-lsc
	$(MAKE) -f tools/pnr.mk pnr-eco-layout pnr-routed-image LEVEL=lsc VARIANT=eco1 THREADS=$(THREADS)

# Revision 2: the top in metal alone on revision 1's routed top. Revision 1
# is laid out first, since its views time revision 2's synthesis. The nets
# that revision 1 routed beside the top's own core_clk branches, by their
# coupling in the extraction, are routed again three tracks away from the
# tree, which keeps the partitions' mean arrival within 30 ps of the top's.
.PHONY: layout-metal-lsc
layout-metal-lsc:
	$(MAKE) layout-eco-lsc REVISION=1 THREADS=$(THREADS)
	$(MAKE) syn-eco-lsc REVISION=2
	$(MAKE) -f tools/pnr.mk pnr-metal-layout pnr-routed-image LEVEL=lsc VARIANT=eco2 METAL_CLOCK=core_clk THREADS=$(THREADS)

# Revisions 3 and 4: every level laid out afresh from its own RTL and the
# settings of flow/r3, RCK and DCK first, since their views time and hold the
# top
define new_mask_layout
.PHONY: layout-r$(1)-rck layout-r$(1)-dck layout-r$(1)-lsc place-r$(1)-rck place-r$(1)-dck place-r$(1)-lsc
layout-r$(1)-rck layout-r$(1)-dck: layout-r$(1)-%:
	$$(MAKE) syn-eco-$$* REVISION=$(1)
	$$(MAKE) -f tools/pnr.mk pnr-place pnr-layout pnr-abstract pnr-routed-image LEVEL=$$* VARIANT=r$(1) THREADS=$$(THREADS)

layout-r$(1)-lsc: layout-r$(1)-rck layout-r$(1)-dck
	$$(MAKE) syn-eco-lsc REVISION=$(1)
	$$(MAKE) -f tools/pnr.mk pnr-place pnr-layout pnr-routed-image LEVEL=lsc VARIANT=r$(1) THREADS=$$(THREADS)
endef
$(foreach revision,$(NEW_MASK_REVISIONS),$(eval $(call new_mask_layout,$(revision))))

LAYOUT_0 := layout-lsc
LAYOUT_1 := layout-eco-lsc
LAYOUT_2 := layout-metal-lsc
LAYOUT_3 := layout-r3-lsc
LAYOUT_4 := layout-r4-lsc

# Layout checks of the final layouts that the sign-off command does not make
BLOCK_NETLISTS = --block rck=$(FINAL_rck)/6_final.v --block dck=$(FINAL_dck)/6_final.v
BLOCK_DEFS = --block rck=$(FINAL_rck)/6_final.def --block dck=$(FINAL_dck)/6_final.def
BLOCK_RUNS = --block rck=$(SIGNOFF_rck) --block dck=$(SIGNOFF_dck)

.PHONY: layout-checks layout-checks-rck layout-checks-dck layout-checks-lsc \
  layout-slvt-lsc layout-ir-lsc layout-floorplan-lsc layout-checks-bad

layout-checks: layout-checks-rck layout-checks-dck layout-checks-lsc

layout-checks-rck layout-checks-dck: layout-checks-%:
	python3 scripts/slvt_share.py $(FINAL_$*)/6_final.v

layout-checks-lsc: layout-slvt-lsc layout-ir-lsc layout-floorplan-lsc

layout-slvt-lsc:
	python3 scripts/slvt_share.py $(FINAL_lsc)/6_final.v $(BLOCK_NETLISTS)

layout-ir-lsc:
	python3 scripts/ir_hierarchy.py --top $(SIGNOFF_lsc) $(BLOCK_RUNS)

layout-floorplan-lsc:
	python3 scripts/check_layout.py --def $(FINAL_lsc)/6_final.def $(BLOCK_DEFS)

# Each layout check must fail on a spoilt copy of its input
BAD = build/checks/bad
BAD_NET ?= _00002_
layout-checks-bad:
	mkdir -p $(BAD)/top/ir $(BAD)/ir_zero/ir $(BAD)/ir_gap/ir
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(FINAL_rck)/6_final.v > $(BAD)/rck.v
	python3 scripts/slvt_share.py $(FINAL_lsc)/6_final.v --block rck=$(BAD)/rck.v \
	  --block dck=$(FINAL_dck)/6_final.v > $(BAD)/slvt.txt && exit 1 || grep 'rck.v (rck.*FAIL' $(BAD)/slvt.txt
	cp $(SIGNOFF_lsc)/ir/VDD.log $(BAD)/top/ir/
	awk -F, -v OFS=, 'NR > 1 { $$6 = sprintf("%.6f", 0.7 - 10 * (0.7 - $$6)) } 1' $(SIGNOFF_lsc)/ir/VDD.voltage.csv > $(BAD)/top/ir/VDD.voltage.csv
	cp $(SIGNOFF_lsc)/ir/VSS.voltage.csv $(BAD)/top/ir/
	python3 scripts/ir_hierarchy.py --top $(BAD)/top --netlist $(FINAL_lsc)/6_final.v --def $(FINAL_lsc)/6_final.def \
	  $(BLOCK_RUNS) > $(BAD)/ir.txt && exit 1 || grep -E '^u_dck +VDD .*FAIL  over' $(BAD)/ir.txt
	# u_rck2 read at nominal VDD, u_rck1 with no VSS point; the boxes are their outlines in the top's DEF
	cp $(SIGNOFF_lsc)/ir/VDD.log $(BAD)/ir_zero/ir/
	awk -F, -v OFS=, 'NR > 1 && $$4 >= 11.52 && $$4 <= 186.48 && $$5 >= 53.856 && $$5 <= 102.456 { $$6 = "0.700000" } 1' \
	  $(SIGNOFF_lsc)/ir/VDD.voltage.csv > $(BAD)/ir_zero/ir/VDD.voltage.csv
	cp $(SIGNOFF_lsc)/ir/VSS.voltage.csv $(BAD)/ir_zero/ir/
	python3 scripts/ir_hierarchy.py --top $(BAD)/ir_zero --netlist $(FINAL_lsc)/6_final.v --def $(FINAL_lsc)/6_final.def \
	  $(BLOCK_RUNS) > $(BAD)/ir_zero.txt && exit 1 || grep -E '^u_rck2 +VDD .*FAIL  zero reading: 0\.000 mV' $(BAD)/ir_zero.txt
	cp $(SIGNOFF_lsc)/ir/VDD.log $(SIGNOFF_lsc)/ir/VDD.voltage.csv $(BAD)/ir_gap/ir/
	awk -F, '!(NR > 1 && $$4 >= 11.52 && $$4 <= 186.48 && $$5 >= 105.552 && $$5 <= 154.152)' \
	  $(SIGNOFF_lsc)/ir/VSS.voltage.csv > $(BAD)/ir_gap/ir/VSS.voltage.csv
	python3 scripts/ir_hierarchy.py --top $(BAD)/ir_gap --netlist $(FINAL_lsc)/6_final.v --def $(FINAL_lsc)/6_final.def \
	  $(BLOCK_RUNS) > $(BAD)/ir_gap.txt && exit 1 || grep -E '^u_rck1 +VSS .*FAIL  no reading' $(BAD)/ir_gap.txt
	awk -v net=$(BAD_NET) 'moved && /^ *NEW / { print "      NEW M6 ( 20000 130000 ) ( 180000 * )"; moved = 0; next } \
	  $$1 == "-" && $$2 == net { moved = 1 } 1' $(FINAL_lsc)/6_final.def > $(BAD)/wire.def
	python3 scripts/check_layout.py --def $(BAD)/wire.def $(BLOCK_DEFS) > $(BAD)/wire.txt && exit 1 || \
	  grep -E '^ +$(BAD_NET): .*over u_rck1' $(BAD)/wire.txt
	awk '$$1 == "DIEAREA" { $$8 = int($$8 * 1.05) } 1' $(FINAL_lsc)/6_final.def > $(BAD)/outline.def
	python3 scripts/check_layout.py --def $(BAD)/outline.def $(BLOCK_DEFS) > $(BAD)/outline.txt && exit 1 || \
	  grep '^FAIL  outline' $(BAD)/outline.txt
	awk '$$2 == "u_rck0" && $$5 == "FIXED" { $$7 += 5000 } 1' $(FINAL_lsc)/6_final.def > $(BAD)/strip.def
	python3 scripts/check_layout.py --def $(BAD)/strip.def $(BLOCK_DEFS) > $(BAD)/strip.txt && exit 1 || \
	  grep '^FAIL  channels and strips' $(BAD)/strip.txt
	# A 2 um supply strap on M5 and M7 down the east strip takes about 80 of its tracks
	awk '/^ *\+ ROUTED M5 0 \+ SHAPE STRIPE/ && !done { print; done = 1; \
	  print "      NEW M5 2000 + SHAPE STRIPE ( 195000 1071 ) ( 195000 275949 )"; \
	  print "      NEW M7 2000 + SHAPE STRIPE ( 195000 1071 ) ( 195000 275949 )"; next } 1' \
	  $(FINAL_lsc)/6_final.def > $(BAD)/tracks.def
	python3 scripts/check_layout.py --def $(BAD)/tracks.def $(BLOCK_DEFS) > $(BAD)/tracks.txt && exit 1 || \
	  grep -E '^FAIL  east strip tracks +worst [0-9.]+% .*limit 80%' $(BAD)/tracks.txt

# Every level in full, outside CI: the layouts from a clean checkout, the
# sign-off command at every level, then the project's own checks. Every step
# runs even when one before it fails, and the target fails if any did.
# The top counts each partition with its own run's power, so the partitions'
# runs end before the top's begins. SIGNOFF_FLAGS=--release makes these runs
# the release's.
# DCK's run serves both revisions and checks revision 0's views, which
# revision 1's make therefore builds as well, from the base it lays out first
VIEWS_REVISIONS_0 := 0
VIEWS_REVISIONS_1 := 0 1
VIEWS_REVISIONS_2 := 0 1 2
VIEWS_REVISIONS_3 := 3
VIEWS_REVISIONS_4 := 4

signoff-runs: $(LAYOUT_$(REVISION))
	$(foreach revision,$(VIEWS_REVISIONS_$(REVISION)),$(MAKE) views REVISION=$(revision);)
	mkdir -p build/signoff
	status=0; \
	for run in $(RUN_rck) $(RUN_dck) $(EXTRA_RUNS); do \
	  { signoff run signoff/$$run.toml $(SIGNOFF_FLAGS) --out build/signoff/$$run -j 4 > build/signoff/$$run.log 2>&1; \
	    echo $$? > build/signoff/$$run.status; } & \
	done; \
	wait; \
	for run in $(RUN_rck) $(RUN_dck) $(EXTRA_RUNS); do \
	  tail -n 1 build/signoff/$$run.log; \
	  [ "$$(cat build/signoff/$$run.status)" = 0 ] || status=1; \
	done; \
	signoff run signoff/$(RUN_lsc).toml $(SIGNOFF_FLAGS) --out build/signoff/$(RUN_lsc) -j 4 | tee build/signoff/$(RUN_lsc).log || status=1; \
	exit $$status

# Revision 1 keeps the base's memory and partition placement, which the
# sign-off command's frozen check does not cover
FROZEN_MACROS_rck := fakeregfile_128x64
FROZEN_MACROS_lsc := rck dck
BASE_rck := build/flow/rck/results/asap7/rck/base
BASE_lsc := build/flow/lsc/results/asap7/lsc/base

.PHONY: frozen-macros frozen-macros-bad
frozen-macros:
	status=0; \
	$(foreach level,rck lsc,python3 scripts/frozen_macros.py --start $(BASE_$(level))/6_final.def \
	  --final build/flow/$(level)/results/asap7/$(level)/eco1/6_final.def \
	  $(addprefix --master ,$(FROZEN_MACROS_$(level))) || status=1;) \
	exit $$status

# One register file moved by 10 nm in a copy of revision 1's RCK
frozen-macros-bad:
	mkdir -p $(BAD)
	awk '$$3 == "fakeregfile_128x64" && !done { $$7 += 10; done = 1 } 1' \
	  build/flow/rck/results/asap7/rck/eco1/6_final.def > $(BAD)/macro.def
	python3 scripts/frozen_macros.py --start $(BASE_rck)/6_final.def --final $(BAD)/macro.def \
	  --master fakeregfile_128x64 > $(BAD)/macro.txt && exit 1 || grep '^FAIL  frozen macros: 4 in the start layout, 1 changed' $(BAD)/macro.txt

# Revision 1's routed RCK against its patched RTL, by the project's own proof
.PHONY: eq-eco
eq-eco: syn-eco-rck
	$(MAKE) -f tools/equiv.mk eq-rck EQ_REVISION=1

# Revision 2's routed top against its patched RTL, and the same proof on a
# copy with one spare miswired, which must fail
.PHONY: eq-metal
eq-metal: eco-rtl
	$(MAKE) -f tools/equiv.mk eq-lsc eq-lsc-fault EQ_REVISION=2

SIGNOFF_SCRIPTS_0 := fourstate scan-shift flat-timing clock-tree-report layout-checks pin-order-check
SIGNOFF_SCRIPTS_1 := $(SIGNOFF_SCRIPTS_0) frozen-macros eq-eco
SIGNOFF_SCRIPTS_2 := $(SIGNOFF_SCRIPTS_0) eq-metal
SIGNOFF_SCRIPTS_3 := r3-hashes r3-hashes-bad $(SIGNOFF_SCRIPTS_0) pins-r3 tie-nets-check id-cells-check memory-gates-check
SIGNOFF_SCRIPTS_4 := $(SIGNOFF_SCRIPTS_0) pins-r4 tie-nets-check id-cells-check memory-gates-check
SIGNOFF_SCRIPTS := $(SIGNOFF_SCRIPTS_$(REVISION))

# Revision 3 first rebuilds revisions 0 to 2 and holds them to release 1.1,
# and runs nothing of its own where they differ (no comma may stand in the
# message below, since it sits inside $(if))
SIGNOFF_FIRST_3 := release-guard
# Revision 4 first lays out revision 3, whose final layouts hold its pins and
# outline, and holds them to release 1.2's sums
SIGNOFF_FIRST_4 := r3-guard

signoff:
	status=0; \
	$(if $(SIGNOFF_FIRST_$(REVISION)),$(MAKE) $(SIGNOFF_FIRST_$(REVISION)) THREADS=$(THREADS) || \
	  { echo "signoff: $(SIGNOFF_FIRST_$(REVISION)) failed and no check of revision $(REVISION) was run"; exit 1; };) \
	$(MAKE) signoff-runs THREADS=$(THREADS) || status=1; \
	for step in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) $$step THREADS=$(THREADS) || { status=1; echo "signoff: $$step failed"; }; \
	done; \
	exit $$status

# Revisions 0 to 2 as released: their layouts rebuilt (revision 2's make
# lays out all three), then every level's final DEF and GDS against release
# 1.1's record, and revision 3's pin files against revision 2's layouts
RELEASE_RECORD := runs/2026-12-27-release.rst
RELEASED := 0:rck:base 0:dck:base 0:lsc:base 1:rck:eco1 1:dck:base 1:lsc:eco1 2:rck:eco1 2:dck:base 2:lsc:eco2
R3_PINS_FROM := rck:eco1 dck:base lsc:eco2

.PHONY: release-guard release-hashes r3-pins r3-pins-check
release-guard:
	$(MAKE) $(LAYOUT_2) REVISION=2 THREADS=$(THREADS)
	$(MAKE) release-hashes r3-pins-check

release-hashes:
	python3 scripts/release_hashes.py --record $(RELEASE_RECORD) \
	  $(foreach item,$(RELEASED),--layout $(word 1,$(subst :, ,$(item))):$(word 2,$(subst :, ,$(item)))=$\
	  build/flow/$(word 2,$(subst :, ,$(item)))/results/asap7/$(word 2,$(subst :, ,$(item)))/$(word 3,$(subst :, ,$(item))))

# Revision 3 as release 1.2 signed it off: every level's rebuilt final DEF
# and GDS against that release's record, which holds the layouts in place of
# committed copies. The bad twin moves one cell by 5 nm in a copy of RCK's
# DEF beside its own GDS, and must fail on the DEF alone.
RELEASE_RECORD_3 := runs/2026-12-27-release-1.2.rst
R3_FINAL = build/flow/$(1)/results/asap7/$(1)/r3

.PHONY: r3-hashes r3-hashes-bad r3-guard
r3-guard:
	$(MAKE) $(LAYOUT_3) REVISION=3 THREADS=$(THREADS)
	$(MAKE) r3-hashes

r3-hashes:
	python3 scripts/release_hashes.py --record $(RELEASE_RECORD_3) \
	  $(foreach level,rck dck lsc,--layout 3:$(level)=$(call R3_FINAL,$(level)))

r3-hashes-bad:
	rm -rf $(BAD)/r3_hashes
	mkdir -p $(BAD)/r3_hashes
	awk '/ \+ PLACED \( / && !done { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 5; break }; done = 1 } 1' \
	  $(call R3_FINAL,rck)/6_final.def > $(BAD)/r3_hashes/6_final.def
	ln -s $(abspath $(call R3_FINAL,rck))/6_final.gds $(BAD)/r3_hashes/6_final.gds
	python3 scripts/release_hashes.py --record $(RELEASE_RECORD_3) --layout 3:rck=$(BAD)/r3_hashes \
	  > $(BAD)/r3_hashes.txt && exit 1 || true
	cat $(BAD)/r3_hashes.txt
	grep -q '^FAIL  revision 3 rck 6_final.def ' $(BAD)/r3_hashes.txt
	grep -q '^PASS  revision 3 rck 6_final.gds ' $(BAD)/r3_hashes.txt
	grep -q '^FAIL  1 of 2 layout files equal' $(BAD)/r3_hashes.txt

# Revision 3's floorplan reads every pin from these files
r3-pins:
	$(foreach item,$(R3_PINS_FROM),python3 scripts/pins_from_def.py \
	  --def build/flow/$(word 1,$(subst :, ,$(item)))/results/asap7/$(word 1,$(subst :, ,$(item)))/$(word 2,$(subst :, ,$(item)))/6_final.def \
	  --source "revision 2's final $(word 1,$(subst :, ,$(item))) layout (make r3-pins)" > flow/r3/pins/$(word 1,$(subst :, ,$(item))).txt;)

r3-pins-check:
	status=0; \
	$(foreach item,$(R3_PINS_FROM),python3 scripts/pins_from_def.py \
	  --def build/flow/$(word 1,$(subst :, ,$(item)))/results/asap7/$(word 1,$(subst :, ,$(item)))/$(word 2,$(subst :, ,$(item)))/6_final.def \
	  --source "revision 2's final $(word 1,$(subst :, ,$(item))) layout (make r3-pins)" \
	  | cmp -s - flow/r3/pins/$(word 1,$(subst :, ,$(item))).txt \
	  && echo "PASS  flow/r3/pins/$(word 1,$(subst :, ,$(item))).txt is revision 2's" \
	  || { echo "FAIL  flow/r3/pins/$(word 1,$(subst :, ,$(item))).txt differs from revision 2's layout"; status=1; };) \
	exit $$status

# Revision 3: the tie nets of spares and ID cells keep to M1 to M3
.PHONY: tie-nets-check tie-nets-check-bad
tie-nets-check:
	status=0; \
	$(foreach level,$(LEVELS),python3 scripts/check_tie_nets.py --def $(FINAL_$(level))/6_final.def \
	  $(if $(filter lsc,$(level)),--expect-id 16) || status=1;) \
	exit $$status

# One M3 wire of a spare's tie net lifted to M4 in a copy of RCK's layout
tie-nets-check-bad:
	mkdir -p $(BAD)
	awk '$$1 == "-" { net = $$2 } net == "spare1_low1" && $$1 == "NEW" && $$2 == "M3" && !done { $$2 = "M4"; done = 1 } 1' \
	  $(FINAL_rck)/6_final.def > $(BAD)/tie_nets.def
	python3 scripts/check_tie_nets.py --def $(BAD)/tie_nets.def > $(BAD)/tie_nets.txt && exit 1 || \
	  grep '^FAIL  spare1_low1 (from spare1_tie1): on M4' $(BAD)/tie_nets.txt

# SHA-256 of the revision's final DEF and GDS at every level, into
# build/hashes; HASHES_AGAINST names another build's file, which they must equal
.PHONY: layout-hashes
layout-hashes:
	mkdir -p build/hashes
	python3 scripts/layout_hashes.py $(foreach level,$(LEVELS),--layout $(level)=$(FINAL_$(level))) \
	  $(if $(HASHES_AGAINST),--against $(HASHES_AGAINST)) | tee build/hashes/r$(REVISION).txt

# Hand-off views of one revision (REVISION=0 or 1): build/views holds them
# all, views/ the part that is committed
include tools/views.mk
.PHONY: views views-commit pin-order-check pin-order-check-bad

views: $(VIEWS_FILES)

# An integrator's build of one revision: its layouts, then its views, which
# hold the GDS, routed netlist and SPEF of every level in build/views/rN
.PHONY: layout-views
layout-views: $(LAYOUT_$(REVISION))
	$(MAKE) views REVISION=$(REVISION) THREADS=$(THREADS)

views-commit: views
	$(foreach level,$(VIEWS_LEVELS),mkdir -p views/r$(REVISION)/$(level); \
	  cp $(VIEWS_COMMITTED_$(level)) views/r$(REVISION)/$(level)/;)

# Revisions 3 and 4 keep revision 2's pin order, whose views are committed
PIN_ORDER_REVISION := $(if $(filter 3 4,$(REVISION)),2,$(REVISION))
pin-order-check:
	status=0; \
	$(foreach level,$(VIEWS_LEVELS),python3 scripts/pin_order.py check --def $(VIEWS_DEF_$(level)) \
	  --order views/r$(PIN_ORDER_REVISION)/$(level)/$(level).pins || status=1;) \
	exit $$status

# Two of RCK's west pins swapped in a copy of its DEF
pin-order-check-bad:
	mkdir -p build/views/bad
	awk -v first='cfg_chirps[0]' -v second='cfg_chirps[1]' '/^PINS / { pins = 1 } /^END PINS/ { pins = 0 } \
	  pins && $$1 == "-" && ($$2 == first || $$2 == second) { $$2 = $$5 = ($$2 == first ? second : first) } 1' \
	  $(VIEWS_DEF_rck) > build/views/bad/rck.def
	python3 scripts/pin_order.py check --def build/views/bad/rck.def --order views/r$(REVISION)/rck/rck.pins \
	  > build/views/bad/pins.txt && exit 1 || \
	  [ "$$(grep -c -E '^  cfg_chirps\[[01]\]: committed W [0-9]+, layout W [0-9]+$$' build/views/bad/pins.txt)" = 2 ]
	cat build/views/bad/pins.txt
