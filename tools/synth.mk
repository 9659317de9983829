# Synthesis rules for every level, with gatesyn
#   make -f tools/synth.mk syn-rck syn-dck syn-lsc
#   make -f tools/synth.mk syn-sweep        rck and dck at each SQ_WIDTH, on a copy of the RTL

SYN_DIR ?= build/syn
SYN_THREADS ?= 8
GATESYN ?= gatesyn

SYN_DESIGN_rck := designs/rck.json
SYN_DESIGN_dck := designs/dck.json
SYN_DESIGN_lsc := design.json

# Modules kept whole, for the spare cells of a later change
SYN_KEEP_rck := rck_parseval_cmp
SYN_KEEP_dck :=
SYN_KEEP_lsc := lsc_regs

# The top's own logic is built with the partitions as black boxes, timed by
# their placed views once the layout has written them
SYN_BOXES_lsc := rck dck
SYN_VIEWS_lsc = $(wildcard build/flow/rck/results/asap7/rck/base/rck_wc.lib \
                           build/flow/dck/results/asap7/dck/base/dck_wc.lib)

SYN_LEVELS := rck dck lsc

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

# run_gatesyn TOP OUT_DIR FILE_LIST [BOX_VIEWS]
define run_gatesyn
	$(GATESYN) --run-record $(2)/run.json tools/synth.tcl $(1) $(2) \
	    constraints/$(1)_func.sdc $(SYN_THREADS) $(3) \
	    "$(SYN_KEEP_$(1))" "$(SYN_BOXES_$(1))" "$(or $(4),$(SYN_VIEWS_$(1)))" \
	    > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
endef

.PHONY: syn syn-sweep $(addprefix syn-,$(SYN_LEVELS))
syn: $(addprefix syn-,$(SYN_LEVELS))

define syn_level
syn-$(1): $(SYN_DIR)/$(1)/slvt.txt

$(SYN_DIR)/$(1)/synth.v: tools/synth.tcl constraints/$(1)_func.sdc constraints/$(1)_common.sdc \
                         $(SYN_DESIGN_$(1)) $(call design_files,$(SYN_DESIGN_$(1))) $(SYN_VIEWS_$(1))
	mkdir -p $(SYN_DIR)/$(1)
	printf '%s\n' $(call design_files,$(SYN_DESIGN_$(1))) > $(SYN_DIR)/$(1)/files.txt
	$(call run_gatesyn,$(1),$(SYN_DIR)/$(1),$(SYN_DIR)/$(1)/files.txt)

# The netlist stays for inspection when its SLVT share is over the limit
$(SYN_DIR)/$(1)/slvt.txt: $(SYN_DIR)/$(1)/synth.v scripts/slvt_share.py
	python3 scripts/slvt_share.py $$< > $$@.part
	mv $$@.part $$@
	cat $$@
endef

$(foreach level,$(SYN_LEVELS),$(eval $(call syn_level,$(level))))

# Revision 1, from the patched RTL of eco/eco.mk. The top is timed by
# revision 1's RCK views, which its layout writes.
ECO_SYN_DIR ?= build/eco/syn
SYN_VIEWS_eco_lsc = build/flow/rck/results/asap7/rck/eco1/rck_wc.lib \
  build/flow/dck/results/asap7/dck/base/dck_wc.lib

.PHONY: syn-eco-rck syn-eco-lsc
define syn_eco_level
syn-eco-$(1): $(ECO_SYN_DIR)/$(1)/synth.v

$(ECO_SYN_DIR)/$(1)/synth.v: $(ECO_PACKAGE) $(ECO_DIR)/$(SYN_DESIGN_$(1)) tools/synth.tcl \
                             constraints/$(1)_func.sdc constraints/$(1)_common.sdc $(wildcard $(SYN_VIEWS_eco_$(1)))
	mkdir -p $(ECO_SYN_DIR)/$(1)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
	    $(ECO_DIR)/$(SYN_DESIGN_$(1)) > $(ECO_SYN_DIR)/$(1)/files.txt
	$(call run_gatesyn,$(1),$(ECO_SYN_DIR)/$(1),$(ECO_SYN_DIR)/$(1)/files.txt,$(SYN_VIEWS_eco_$(1)))
endef

# Revisions 3 and 4 synthesize every level from their RTL, and time the top
# by their own partition views
ifneq ($(filter 3 4,$(ECO_REVISION)),)
SYN_VIEWS_eco_lsc = build/flow/rck/results/asap7/rck/r$(ECO_REVISION)/rck_wc.lib \
  build/flow/dck/results/asap7/dck/r$(ECO_REVISION)/dck_wc.lib
ECO_SYN_LEVELS := rck dck lsc
.PHONY: syn-eco-dck
endif

$(foreach level,$(or $(ECO_SYN_LEVELS),rck lsc),$(eval $(call syn_eco_level,$(level))))

# Partition size against SQ_WIDTH
SWEEP_WIDTHS := 12 14 16
SWEEP_DIR := $(SYN_DIR)/sweep

define syn_width
$(SWEEP_DIR)/sq$(1)/rtl/common/lsc_pkg.sv: $(wildcard rtl/*/*.sv)
	rm -rf $(SWEEP_DIR)/sq$(1)/rtl
	mkdir -p $(SWEEP_DIR)/sq$(1)
	cp -r rtl $(SWEEP_DIR)/sq$(1)/rtl
	sed -i 's/parameter int SQ_WIDTH = [0-9]*;/parameter int SQ_WIDTH = $(1);/' $$@
	grep -q 'parameter int SQ_WIDTH = $(1);' $$@
endef

define syn_sweep
syn-sweep: $(SWEEP_DIR)/sq$(1)/$(2)/synth.v

$(SWEEP_DIR)/sq$(1)/$(2)/synth.v: $(SWEEP_DIR)/sq$(1)/rtl/common/lsc_pkg.sv tools/synth.tcl \
                                  constraints/$(2)_func.sdc constraints/$(2)_common.sdc $(SYN_DESIGN_$(2))
	mkdir -p $(SWEEP_DIR)/sq$(1)/$(2)
	printf '%s\n' $(patsubst rtl/%,$(SWEEP_DIR)/sq$(1)/rtl/%,$(call design_files,$(SYN_DESIGN_$(2)))) \
	    > $(SWEEP_DIR)/sq$(1)/$(2)/files.txt
	$(call run_gatesyn,$(2),$(SWEEP_DIR)/sq$(1)/$(2),$(SWEEP_DIR)/sq$(1)/$(2)/files.txt)
endef

$(foreach width,$(SWEEP_WIDTHS),$(eval $(call syn_width,$(width))))
$(foreach width,$(SWEEP_WIDTHS),$(foreach level,rck dck,$(eval $(call syn_sweep,$(width),$(level)))))
