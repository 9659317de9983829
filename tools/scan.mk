# Scan shift simulation of every chain, with poppy
#   make scan-rck scan-dck scan-lsc     one level's routed netlist
#   make scan-shift                     all three
#   make scan-bad                       rck copies with a swapped and a cut link, which must fail
# SCAN_NETLIST_<level> and SCAN_REPORT_<level> name other netlists and chain reports.

SCAN_DIR ?= build/scan
SCAN_SEED ?= 1
SCAN_PERIOD ?= 10.0
SCAN_BUILD_THREADS ?= 4
SCAN_TIMEOUT ?= 900
POPPY ?= poppy
FLOW_HOME ?= /opt/orfs/flow
SCAN_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

SCAN_NETLIST_rck ?= build/flow/rck/results/asap7/rck/base/6_final.v
SCAN_NETLIST_dck ?= build/flow/dck/results/asap7/dck/base/6_final.v
SCAN_NETLIST_lsc ?= build/flow/lsc/results/asap7/lsc/base/6_final.v
SCAN_REPORT_rck ?= build/flow/rck/reports/asap7/rck/base/scan_chains.rpt
SCAN_REPORT_dck ?= build/flow/dck/reports/asap7/dck/base/scan_chains.rpt
SCAN_REPORT_lsc ?= build/flow/lsc/reports/asap7/lsc/base/scan_chains.rpt

SCAN_RTL_lsc ?= rtl/lsc/lsc.sv
SCAN_PARTITIONS_lsc = --rtl $(SCAN_RTL_lsc) \
  --partition rck=$(SCAN_NETLIST_rck),$(SCAN_REPORT_rck) \
  --partition dck=$(SCAN_NETLIST_dck),$(SCAN_REPORT_dck)

SCAN_BENCH := tests/scan/scan_bench.py
SCAN_TB := tests/scan/scan_tb.sv

# scan_run LEVEL OUT NETLIST REPORT EXTRA_ARGUMENTS
# Passes when every chain line says PASS and the closing line counts every
# chain of the report; a crash or time-out leaves no closing line.
define scan_run
	@rm -rf $(2)/sim.log $(2)/files.f
	@mkdir -p $(2)
	@python3 $(SCAN_BENCH) --level $(1) --netlist $(3) --report $(4) \
	  --sdc constraints/$(1)_shift.sdc $(5) --cell-models $(SCAN_CELL_MODELS) \
	  --macro-models $(wildcard rtl/macros/*.sv) --cells-out $(2)/cells --out $(2) \
	  > $(2)/bench.log 2>&1 || { cat $(2)/bench.log; echo "scan-$(1): FAIL (no bench)"; exit 1; }
	@head -1 $(2)/bench.log
	@rc=0; timeout $(SCAN_TIMEOUT) $(POPPY) sim -f $(2)/files.f $(SCAN_TB) +incdir+$(2) \
	  --top scan_tb --timescale 1ns/1ps -nospecify -G PERIOD=$(SCAN_PERIOD) \
	  --seed $(SCAN_SEED) --threads 1 --build-threads $(SCAN_BUILD_THREADS) \
	  --cache $(2)/cache > $(2)/sim.log 2>&1 || rc=$$?; echo $$rc > $(2)/sim.rc
	@grep -E '^(chain |scan flops )' $(2)/sim.log || true
	@chains=$$(grep -c '^chain ' $(2)/chains.txt); \
	if [ "$$(cat $(2)/sim.rc)" = 0 ] && grep -qx "scan $(1): $$chains passed, 0 failed" $(2)/sim.log; then \
	  echo "scan-$(1): $$chains passed, 0 failed"; \
	else \
	  grep -v -i warning $(2)/sim.log | grep -v -E '^(chain |scan flops )' | tail -6; \
	  echo "scan-$(1): FAIL (simulator exit $$(cat $(2)/sim.rc), $(2)/sim.log)"; exit 1; \
	fi
endef

.PHONY: scan-shift scan-bad scan-rck scan-dck scan-lsc

scan-rck:
	$(call scan_run,rck,$(SCAN_DIR)/rck,$(SCAN_NETLIST_rck),$(SCAN_REPORT_rck),)

scan-dck:
	$(call scan_run,dck,$(SCAN_DIR)/dck,$(SCAN_NETLIST_dck),$(SCAN_REPORT_dck),)

scan-lsc:
	$(call scan_run,lsc,$(SCAN_DIR)/lsc,$(SCAN_NETLIST_lsc),$(SCAN_REPORT_lsc),$(SCAN_PARTITIONS_lsc))

# Every level runs, so that one failure does not hide another
scan-shift:
	@status=0; \
	for level in rck dck lsc; do \
	  $(MAKE) --no-print-directory -f tools/scan.mk scan-$$level || status=1; \
	done; \
	exit $$status

# Broken copies of the rck netlist, made from the chain order of a good run.
# Swapping the SI nets of two neighbours takes one flop off the chain and
# leaves it looping on itself; a cut SI floats and fills the chain with X.
SCAN_BAD_FAULTS := swap:2:100:101 cut:4:300

scan-bad: scan-rck
	@status=0; \
	for fault in $(SCAN_BAD_FAULTS); do \
	  name=$${fault%%:*}; out=$(SCAN_DIR)/bad_$$name; mkdir -p $$out; \
	  python3 tests/scan/scan_fault.py $(SCAN_NETLIST_rck) $(SCAN_DIR)/rck/chains.txt \
	    $$out/6_final.v $$(echo $$fault | tr ':' ' ') || exit 1; \
	  if $(MAKE) --no-print-directory -f tools/scan.mk scan-rck SCAN_DIR=$$out \
	      SCAN_NETLIST_rck=$$out/6_final.v > $$out/make.log 2>&1; then \
	    cat $$out/make.log; echo "scan-bad: $$name was not caught"; status=1; \
	  else \
	    grep -E '^chain .*FAIL|^scan flops|^scan-rck:' $$out/make.log; \
	  fi; \
	done; \
	if [ $$status = 0 ]; then echo "scan-bad: every broken copy failed, as it must"; fi; \
	exit $$status
