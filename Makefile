# Bayeux-LSC build, checks and sign-off, run from the repository root

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LEVELS := rck dck lsc

include tools/synth.mk
include tools/equiv.mk
include tests/fourstate/fourstate.mk

.PHONY: all test ci model-test cases lock function place-rck place-dck place-lsc \
  place-checks floorplan-check early early-rck early-dck early-lsc signoff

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
PLACE_DEF = build/flow/$(PLACE_LEVEL)/results/asap7/$(PLACE_LEVEL)/base/placed.def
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
	$(MAKE) -f tools/pnr.mk pnr-check LEVEL=$(PLACE_LEVEL) THREADS=$(THREADS)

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
	signoff run signoff/lsc.toml --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/function

# Continuous integration: the README's test command
CI_STEPS := model-test fourstate function place-rck place-checks floorplan-check eq-rck early-rck early-dck early-lsc
test ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# Every level in full, outside CI
signoff: place-lsc
	signoff run signoff/rck.toml --out build/signoff/rck -j 4
	signoff run signoff/dck.toml --out build/signoff/dck -j 4
	signoff run signoff/lsc.toml --out build/signoff/lsc -j 4
