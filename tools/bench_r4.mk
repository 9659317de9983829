# Revision 4's runs of the bench against revision 3's RTL, with poppy, from
# the project root:
#   make bench-r4-on-r3   skew, rejoin, window and stale on revision 3; each
#                         must end in BENCH FAIL on its own checks, and the
#                         first error of each is printed
#   make bench-r4         the same runs on revision 4, each must pass
# BENCH_R4_RTL is the folder that make eco-rtl fills with revision 3's RTL.
BENCH_R4_POPPY ?= poppy
BENCH_R4_RTL ?= build/eco3
BENCH_R4_DIR := build/checks/bad/bench_r4
BENCH_R4_RUNS := skew rejoin window stale

.PHONY: bench-r4-on-r3
bench-r4-on-r3:
	$(MAKE) eco-rtl REVISION=3 ECO_DIR=$(BENCH_R4_RTL)
	rm -rf $(BENCH_R4_DIR)
	mkdir -p $(BENCH_R4_DIR)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
	  $(BENCH_R4_RTL)/design.json > $(BENCH_R4_DIR)/files.f
	ls $(BENCH_R4_RTL)/rtl/macros/*.sv tb/cells/*.sv tb/*.sv >> $(BENCH_R4_DIR)/files.f
	for run in $(BENCH_R4_RUNS); do \
	  log=$(BENCH_R4_DIR)/$$run.log; \
	  if $(BENCH_R4_POPPY) sim -f $(BENCH_R4_DIR)/files.f --top lsc_tb --timescale 1ns/1ps --seed 1 --threads 1 \
	      --build-threads 4 --cache $(BENCH_R4_DIR)/cache +test=$$run +period_ns=0.8889 > $$log 2>&1; then \
	    echo "$$run: passed on revision 3 ($$log)"; exit 1; \
	  fi; \
	  grep -q '^design revision 3,' $$log || { echo "$$run: no revision 3 bench in $$log"; exit 1; }; \
	  ! grep -q 'BENCH PASS' $$log || { echo "$$run: BENCH PASS in $$log"; exit 1; }; \
	  tail -n 1 $$log | grep -q '^BENCH FAIL' || { echo "$$run: did not reach the end of the run ($$log)"; exit 1; }; \
	  echo "$$run: $$(grep -m 1 '^ERROR' $$log)"; \
	done

# The same runs on revision 4's RTL, each of which must end in BENCH PASS.
# The sign-off command's bench check plays only the design's run list, and
# counts extra benches for coverage and mutants alone.
BENCH_R4_PASS_DIR := build/checks/bench_r4
BENCH_R4_PASS_RTL ?= build/eco4

.PHONY: bench-r4
bench-r4:
	$(MAKE) eco-rtl REVISION=4
	rm -rf $(BENCH_R4_PASS_DIR)
	mkdir -p $(BENCH_R4_PASS_DIR)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
	  $(BENCH_R4_PASS_RTL)/design.json > $(BENCH_R4_PASS_DIR)/files.f
	ls $(BENCH_R4_PASS_RTL)/rtl/macros/*.sv tb/cells/*.sv tb/*.sv >> $(BENCH_R4_PASS_DIR)/files.f
	for run in $(BENCH_R4_RUNS); do \
	  log=$(BENCH_R4_PASS_DIR)/$$run.log; \
	  $(BENCH_R4_POPPY) sim -f $(BENCH_R4_PASS_DIR)/files.f --top lsc_tb --timescale 1ns/1ps --seed 1 --threads 1 \
	      --build-threads 4 --cache $(BENCH_R4_PASS_DIR)/cache +test=$$run +period_ns=0.8889 > $$log 2>&1 || \
	    { echo "$$run: failed on revision 4 ($$log)"; grep -m 3 '^ERROR' $$log; exit 1; }; \
	  grep -q '^design revision 4,' $$log || { echo "$$run: no revision 4 bench in $$log"; exit 1; }; \
	  tail -n 1 $$log | grep -q '^BENCH PASS' || { echo "$$run: no BENCH PASS in $$log"; exit 1; }; \
	  echo "$$run: BENCH PASS on revision 4"; \
	done
