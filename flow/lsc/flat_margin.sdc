# core_clk outputs, after the routed repair
# Flat timing counts the top's port budgets from the mean core_clk arrival
# over every register, the partitions' included, and the partitions'
# registers are clocked up to 30 ps before the top's own (the clock arrival
# check's bound). The fault outputs (480 ps outside) and the core_clk scan
# outputs (0.4 T outside), whose budgets lsc_common.sdc sets, are therefore
# aimed 30 ps inside them. Sign-off reads the budgets unchanged.
source /opt/signoff/sdc.tcl
set flat_margin 30
set core_period [get_property [get_clocks core_clk] period]
set core_edge [at_mean_arrival core_clk]

set core_scan_outputs {}
for {set chain 0} {$chain <= 32} {incr chain} {
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_output_delay {*}$core_edge -max [expr {480 + $flat_margin}] -add_delay [get_ports flt_*]
set_output_delay {*}$core_edge -max [expr {0.4 * $core_period + $flat_margin}] -add_delay \
    [get_ports $core_scan_outputs]
