# Doppler checker partition

export DESIGN_NAME = dck
export DESIGN_NICKNAME = dck
include $(dir $(DESIGN_CONFIG))../common.mk

export DIE_AREA = $(DCK_DIE_AREA)
export CORE_AREA = $(DCK_CORE_AREA)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Pins: the taps come in on the north edge, inboard of the macros, copy A
# west of the middle and copy B east of it; the rest faces the top
export PIN_REGIONS = {north 25 65 tap_a_*} {north 109 149 tap_b_*}
export PIN_NORTH = rst_n scan_* cfg_* inj_* rng_* set_ready* dop_* flt_* fetch_* log_* stat_*
export PIN_CLOCK = core_clk

# Signature log: one macro at each end, pins facing the middle. They are 42 um
# tall in a 45 um band, so nothing could pass between macros placed inboard.
export MACRO_GROUPS = {west 5.4 *u_log0* MY} {east 5.4 *u_log1* R0}
export MACRO_PIN_CHANNEL = 14
export MACRO_BACK_GAP = 2.16
export MACRO_PIN_BAND = 6
export MACRO_PIN_DENSITY = 60
export MACRO_PASSAGE_DENSITY = 30

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# Scan: six chains on core_clk
export SCAN_CHAINS = core_clk {0 1 2 3 4 5}
