# Four-state check of lsc's control outputs: make fourstate
# FOURSTATE_SRC names another tree with rtl/ and tb/cells/ to run instead, and
# FOURSTATE_CELLS another folder of cell models, for a tree with RTL alone
# (revision 1: FOURSTATE_SRC=build/eco FOURSTATE_CELLS=tb/cells).
FOURSTATE_SRC ?= .
FOURSTATE_CELLS ?= $(FOURSTATE_SRC)/tb/cells
FOURSTATE_OUT ?= build/fourstate
FOURSTATE_TOP := lsc_fourstate_tb
FOURSTATE_BENCH := tests/fourstate/lsc_fourstate_tb.sv

include tools/fourstate.mk

.PHONY: fourstate
fourstate:
	mkdir -p $(FOURSTATE_OUT)
	python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open("design.json"))["files"]))' \
	  $(FOURSTATE_SRC) > $(FOURSTATE_OUT)/files.f
	ls $(FOURSTATE_SRC)/rtl/macros/*.sv $(FOURSTATE_CELLS)/*.sv >> $(FOURSTATE_OUT)/files.f
	echo $(FOURSTATE_BENCH) >> $(FOURSTATE_OUT)/files.f
	$(call fourstate_sim,$(FOURSTATE_OUT)/files.f,$(FOURSTATE_TOP),$(FOURSTATE_OUT)/sim.log,$(FOURSTATE_OUT)/cache) \
	  || { grep -v "^rtl.*warning" $(FOURSTATE_OUT)/sim.log | tail -15; exit 1; }
	grep "FOURSTATE PASS" $(FOURSTATE_OUT)/sim.log
