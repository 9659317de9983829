# One-line RTL faults that the bench must catch, with poppy, from the project
# root:
#   make bench-faults   each fault of tests/faults/ on revision 0's RTL and on
#                       revision 4's; every run that the fault names must end
#                       in BENCH FAIL with its first error on the named check
# A fault file is a patch against rtl/ (paths a/rtl/...), headed by the lines
# "runs: NAME..." and "error: TEXT". The same runs without a fault pass in
# make function and make function-r4.
BENCH_FAULTS_POPPY ?= poppy
BENCH_FAULTS ?= $(sort $(wildcard tests/faults/*.patch))
BENCH_FAULTS_DIR ?= build/checks/bad/faults
BENCH_FAULTS_R4 := build/faults_eco4

.PHONY: bench-faults
bench-faults:
	test -n "$(BENCH_FAULTS)"
	$(MAKE) eco-rtl REVISION=4 ECO_DIR=$(BENCH_FAULTS_R4)
	rm -rf $(BENCH_FAULTS_DIR)
	for fault in $(BENCH_FAULTS); do \
	  name=$$(basename $$fault .patch); \
	  runs=$$(sed -n 's/^runs: //p' $$fault); \
	  error=$$(sed -n 's/^error: //p' $$fault); \
	  test -n "$$runs" -a -n "$$error" || { echo "$$fault: no runs or error line"; exit 1; }; \
	  for revision in 0 4; do \
	    dir=$(BENCH_FAULTS_DIR)/$$name/r$$revision; \
	    mkdir -p $$dir; \
	    if [ $$revision = 0 ]; then cp -r rtl $$dir/rtl; else cp -r $(BENCH_FAULTS_R4)/rtl $$dir/rtl; fi; \
	    patch -d $$dir -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -r - < $$fault > $$dir/patch.log 2>&1 || \
	      { echo "$$name: does not apply to revision $$revision"; cat $$dir/patch.log; exit 1; }; \
	    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' design.json \
	      | sed "s|^rtl/|$$dir/rtl/|" > $$dir/files.f; \
	    ls $$dir/rtl/macros/*.sv tb/cells/*.sv tb/*.sv >> $$dir/files.f; \
	    for run in $$runs; do \
	      log=$$dir/$$run.log; \
	      if $(BENCH_FAULTS_POPPY) sim -f $$dir/files.f --top lsc_tb --timescale 1ns/1ps --seed 1 --threads 1 \
	          --build-threads 4 --cache $$dir/cache +test=$$run +period_ns=0.8889 > $$log 2>&1; then \
	        echo "$$name: $$run passed on revision $$revision with the fault ($$log)"; exit 1; \
	      fi; \
	      grep -q "^design revision $$revision," $$log || { echo "$$name: no revision $$revision bench in $$log"; exit 1; }; \
	      ! grep -q 'BENCH PASS' $$log || { echo "$$name: BENCH PASS in $$log"; exit 1; }; \
	      tail -n 1 $$log | grep -q '^BENCH FAIL' || { echo "$$name: $$run did not reach the end of the run ($$log)"; exit 1; }; \
	      grep -m 1 '^ERROR' $$log | grep -qF "$$error" || \
	        { echo "$$name: first error of $$run is not on $$error"; grep -m 1 '^ERROR' $$log; exit 1; }; \
	      echo "$$name, revision $$revision, $$run: $$(grep -m 1 '^ERROR' $$log)"; \
	    done; \
	  done; \
	done
