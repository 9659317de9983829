# The bench's ID expectation against the wrong design, with poppy, from the
# project root:
#   make bench-id-bad   the trial run while the bench expects revision 3's
#                       stepping, and revision 3 while it expects the trial's;
#                       both axi runs must fail on the ID
# Each takes a copy of tb/ in which one stepping of lsc_tb_pkg is changed,
# and the design's RTL from make eco-rtl REVISION=3 or make trial-rtl.
BENCH_ID_POPPY ?= poppy
BENCH_ID_DIR := build/checks/bad/bench_id

# $(1) name, $(2) design folder, $(3) sed expression on lsc_tb_pkg.sv,
# $(4) read value, $(5) expected value
define bench_id_run
	rm -rf $(BENCH_ID_DIR)/$(1)
	mkdir -p $(BENCH_ID_DIR)/$(1)/tb
	cp tb/*.sv $(BENCH_ID_DIR)/$(1)/tb/
	sed -i -e "$(3)" $(BENCH_ID_DIR)/$(1)/tb/lsc_tb_pkg.sv
	! cmp -s tb/lsc_tb_pkg.sv $(BENCH_ID_DIR)/$(1)/tb/lsc_tb_pkg.sv
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(2)/design.json \
	  > $(BENCH_ID_DIR)/$(1)/files.f
	ls $(2)/rtl/macros/*.sv tb/cells/*.sv $(BENCH_ID_DIR)/$(1)/tb/*.sv >> $(BENCH_ID_DIR)/$(1)/files.f
	$(BENCH_ID_POPPY) sim -f $(BENCH_ID_DIR)/$(1)/files.f --top lsc_tb --timescale 1ns/1ps --seed 1 --threads 1 \
	  --build-threads 4 --cache $(BENCH_ID_DIR)/$(1)/cache +test=axi +period_ns=0.8889 \
	  > $(BENCH_ID_DIR)/$(1)/sim.log 2>&1 && exit 1 || true
	grep -m 1 -e 'design revision' $(BENCH_ID_DIR)/$(1)/sim.log
	grep -m 1 -e 'after reset: ID: 0x000 read 0x$(4), expected 0x$(5) ' $(BENCH_ID_DIR)/$(1)/sim.log
	! grep -q 'BENCH PASS' $(BENCH_ID_DIR)/$(1)/sim.log
endef

.PHONY: bench-id-bad
bench-id-bad:
	$(MAKE) eco-rtl REVISION=3
	$(MAKE) trial-rtl REVISION=3
	$(call bench_id_run,trial,build/eco3t,s/TRIAL_STEPPING = 8'hFC;/TRIAL_STEPPING = 8'h03;/,4c5343fc,4c534303)
	$(call bench_id_run,r3,build/eco3,s/3:       return 8'h03;/3:       return 8'hFC;/,4c534303,4c5343fc)
