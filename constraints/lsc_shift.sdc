# Top level, scan shift mode
set mode shift

# A flow that copies this file reads the shared part from the project root
set common [file join [file dirname [info script]] lsc_common.sdc]
if {![file exists $common]} {
    set common constraints/lsc_common.sdc
}
source $common

# Resets from the tester
# The bypass takes each reset pin straight to the registers it resets, the
# partitions' reset registers among them, which would see no clocked path
# under the bound that the other modes set. The tester drives both pins in
# step with the shift clock, as it drives scan_in.
set_input_delay {*}$core_edge -max [expr {0.4 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$cfg_edge -max [expr {0.4 * $cfg_period}] [get_ports cfg_rst_n]
