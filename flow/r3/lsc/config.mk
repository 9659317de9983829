# Top level of revisions 3 and 4, over the same revision's partitions, as a
# drop-in for revision 2

include $(dir $(DESIGN_CONFIG))../../lsc/config.mk

# Partition views of the same revision
export ADDITIONAL_LEFS = $(PARTITIONS)/rck/results/asap7/rck/$(FLOW_VARIANT)/rck.lef \
  $(PARTITIONS)/dck/results/asap7/dck/$(FLOW_VARIANT)/dck.lef
export ADDITIONAL_LIBS = $(PARTITIONS)/rck/results/asap7/rck/$(FLOW_VARIANT)/rck_wc.lib \
  $(PARTITIONS)/dck/results/asap7/dck/$(FLOW_VARIANT)/dck_wc.lib
export ADDITIONAL_GDS = $(PARTITIONS)/rck/results/asap7/rck/$(FLOW_VARIANT)/6_final.gds \
  $(PARTITIONS)/dck/results/asap7/dck/$(FLOW_VARIANT)/6_final.gds

# Floorplan
# The grid keeps revision 2's M7 straps, which are the supply pins. Over the
# corridor, where M7 is the pass-through's, M6 alone carries the current
# across to the straps at its edges, and revision 2 dropped 1.98% at SS under
# RCK0's middle. M6 over the partitions carries no signal, so each net gets
# two straps in every 2.7 um, 0.544 and 0.416 um wide (widths of M6's
# table). M6 may be at most 0.64 um wide: 1.0 um straps broke that rule.
# The grid tool takes each offset as the strap's centre line and leaves out
# a strap that comes too close to another: with 0.032 um between VSS's wide
# strap and VDD's narrow one, VSS kept one strap and dropped 1.82% at SS.
# The straps stand 0.16 um apart, the last 0.15 um from DCK's north edge.
export PDN_TCL = $(R3_DIR)/hooks/pdn.tcl
export PDN_PARTITION_M6_STRAPS = VDD 0.544 0.422 VDD 0.416 1.062 VSS 0.544 1.702 VSS 0.416 2.342
export POST_PDN_TCL = $(R3_DIR)/hooks/top_blockages.tcl
export ID_CELLS = 16

# Placement
# Revision 4's top reset reached RCK0's rst_n and 51 of the top's own
# registers through one net once the strip stage took out the placement's
# buffers, and all 51 then hung on the first repeater in the west strip
# (0.41 ns of slew at SS, against 0.32). From revision 4 on a chain from the
# top's region carries only the partitions' pins. Revision 3 keeps its
# layout, which had three such nets of one to two loads within the limits.
ifeq ($(FLOW_VARIANT),r4)
export STRIP_CHAIN_PARTITION_PINS = 1
endif

# Hold
# Flat timing counts the top's input budgets from the mean core_clk arrival
# over every register, the partitions' included, which comes up to 30 ps
# before the top's own. With the shared 10 ps the routed top met hold at FF
# by 10.1 ps on its views, and flat timing found the scan_in[30] path into
# the top's first chain flop 2.1 ps short. The top keeps 15 ps, as RCK does.
export HOLD_SLACK_MARGIN = 15

# Clock tree
# One delay cell in front of every RCK's clock pin. Without them RCK0 and
# RCK3's registers came 35.4 and 38.0 ps before the top's at SS, against
# 30, because the tree reaches each partition's pin by its view's latest
# register (hooks/top_after_cts.tcl).
export POST_CTS_TCL = $(R3_DIR)/hooks/top_after_cts.tcl
export PARTITION_CLOCK_DELAY = u_rck0 1 u_rck1 1 u_rck2 1 u_rck3 1
export PARTITION_CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_R

# The routed repair leaves the top's tree as the tree stage left it. Its
# clock rounds resized the trunk's buffers towards the partitions, which
# moved RCK's mean arrival by up to 20 ps from one layout to the next, and
# lengthened core_clk's branches after cfg_clk had been matched to them
# (cfg_clk 27.7 ps early at FF). Held to zero useful skew, they balanced the
# delay cells away (RCK 49 to 54 ps early at SS). cfg_clk keeps the lead of
# revisions 0 to 2 (CFG_CLK_LEAD, 40 ps): a lead of 10 gave one buffer more
# and cfg_clk came 51.3 ps after core_clk at SS.
export KEEP_ROUTED_CLOCK_TREE = 1

# Flow-only hold margin on the top's own scan inputs (lsc/clock_tree.sdc)
export CLOCK_TREE_SDC = $(R3_DIR)/lsc/clock_tree.sdc
export CLOCK_TREE_BASE_SDC = $(SDC_FILE)

# Placement
unexport SCREEN_INSTANCES
export SPARE_INSTANCES = u_regs
export SPARE_MINIMUM = 40
export SPARE_SPREAD = 8 1
export POST_GLOBAL_PLACE_TCL = $(R3_DIR)/hooks/top_after_place.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(R3_DIR)/hooks/top_before_grt.tcl

# Leakage recovery after the route
# SLVT cells keep at least this much setup slack (ps) at SS when they go to
# LVT or RVT (vt_swap.tcl), which leaves room for a later metal change and
# for the few ps between the router's timing and sign-off's.
export VT_SWAP_SETUP_MARGIN = 20
