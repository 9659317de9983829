# RTL of a later revision: the frozen rtl/ copied and patched in name order
# with the revision's patches of eco/

ECO_DIR ?= build/eco
ECO_REVISION ?= 1
ECO_PATCH_NUMBERS_1 := 00 01 02
ECO_PATCH_NUMBERS_2 := 00 01 02 03
ECO_PATCH_NUMBERS_3 := 00 01 02 03 04 05
ECO_PATCH_NUMBERS_4 := 00 01 02 03 04 05 06
ECO_PATCHES := $(sort $(wildcard $(foreach number,$(ECO_PATCH_NUMBERS_$(ECO_REVISION)),eco/$(number)_*.patch)))
ECO_PACKAGE := $(ECO_DIR)/rtl/common/lsc_pkg.sv

ECO_DESIGNS := $(ECO_DIR)/design.json $(ECO_DIR)/designs/rck.json $(ECO_DIR)/designs/dck.json

.PHONY: eco-rtl
eco-rtl: $(ECO_PACKAGE) $(ECO_DESIGNS)

# The design files of the revision name the patched copy of the RTL
$(ECO_DIR)/%.json: %.json eco/eco.mk
	mkdir -p $(@D)
	sed 's|"rtl/|"$(ECO_DIR)/rtl/|g' $< > $@
	! cmp -s $< $@

# A hunk must apply with its context unchanged (offsets only), or the copy is
# left out of date and make stops
$(ECO_PACKAGE): $(wildcard rtl/*/*.sv) $(ECO_PATCHES) eco/eco.mk
	test -n "$(ECO_PATCHES)"
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_DIR) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -r - < $$patch || \
	    { rm -f $@; exit 1; }; \
	done
	sed -i 's/parameter int REVISION = [0-9]*;/parameter int REVISION = $(ECO_REVISION);/' $@
	grep -q 'parameter int REVISION = $(ECO_REVISION);' $@ || { rm -f $@; exit 1; }
