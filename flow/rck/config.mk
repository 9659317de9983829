# Range checker partition, placed four times in the top

export DESIGN_NAME = rck
export DESIGN_NICKNAME = rck
include $(dir $(DESIGN_CONFIG))../common.mk

export DIE_AREA = $(RCK_DIE_AREA)
export CORE_AREA = $(RCK_CORE_AREA)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Pins: copy A west, copy B east, the slice's interface split over both ends
# The scan ports of chains 0 to 2 are at the west end and of 3 to 5 at the
# east end, so that no chain has to cross the band to reach its pins. The
# status port is at the west end: at the east end, with the outputs' budgets
# of the full strip, its 34 nets crowded the passage over the odd banks.
export PIN_WEST = tap_a_* fetch_* cfg_* stat_* rst_n scan_en scan_in[0] scan_in[1] scan_in[2] \
  scan_out[0] scan_out[1] scan_out[2]
export PIN_EAST = tap_b_* flt_* inj_* frame_* chirp_start verdict* scan_in[3] scan_in[4] \
  scan_in[5] scan_out[3] scan_out[4] scan_out[5]
export PIN_CLOCK = core_clk

# Banks: the even pair at the west end and the odd pair at the east end, each
# pair facing its own pin channel
export MACRO_GROUPS = {west 5.4 *u_bank_even0* MY *u_bank_even1* R0} \
  {east 5.4 *u_bank_odd0* MY *u_bank_odd1* R0}
export MACRO_PIN_CHANNEL = 12
export MACRO_BACK_GAP = 2.16
export MACRO_PIN_BAND = 6
export MACRO_PIN_DENSITY = 60
export MACRO_PASSAGE_DENSITY = 30
export MACRO_PASSAGE_ENTRANCE = 12

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# Routed tree
# The routed tree spread to 45.8 ps of skew at SS, where the builder had
# estimated 25, with the fetch registers behind their clock gate last. The
# top balances a partition's clock pin by the view's latest register, so that
# spread also put RCK's mean arrival 46 ps before the top's registers.
export ROUTED_CLOCK_MAX_SKEW = 25

# Hold
# Flat timing took 7.8 ps of hold from a path inside RCK3 at FF, so RCK keeps
# 15 ps where the shared setting keeps 10.
export HOLD_SLACK_MARGIN = 15

# Scan: six chains on core_clk
export SCAN_CHAINS = core_clk {0 1 2 3 4 5}

# Later change: the end-of-chirp Parseval compare of each copy
export SCREEN_INSTANCES = u_parseval_cmp_a u_parseval_cmp_b
