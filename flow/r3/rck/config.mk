# Range checker, revision 3: revision 1's function on the settings of
# revisions 0 to 2, with revision 3's pins, spares and routing

include $(dir $(DESIGN_CONFIG))../../rck/config.mk

# The screens of revisions 0 to 2 give way to clusters placed after the main
# placement
unexport SCREEN_INSTANCES
export SPARE_INSTANCES = u_parseval_cmp_a u_parseval_cmp_b
export SPARE_MINIMUM = 80
export SPARE_SPREAD = 6 2

# Routing
# The gates of each bank share one clock buffer, fed one level above the
# leaf buffers (hooks/before_grt.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(R3_DIR)/hooks/before_grt.tcl

