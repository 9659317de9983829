# Top level after the tree: the functional constraints, with a hold margin
# for flat timing on the top's own scan inputs

source $::env(CLOCK_TREE_BASE_SDC)

# Budgets count from the register nearest the mean core_clk arrival. Here
# that mean is over the top's registers; across the hierarchy it also takes
# in the partitions' registers, which are 96% of the whole. In revision 3's
# first layout they came 13 to 20 ps before the top's at FF, and flat timing
# saw hold into the top's own chains (scan_in[30] to [32]) that much shorter
# than the top does alone (0.7 ps at scan_in[31]). The flow repairs those
# inputs against a minimum delay 16 ps lower; sign-off reads the committed
# budgets.
set_input_delay {*}$core_edge -min -16 [get_ports {scan_in[30] scan_in[31] scan_in[32]}]
