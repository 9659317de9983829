# Top level, scan shift mode
set mode shift

# A flow that copies this file reads the shared part from the project root
set common [file join [file dirname [info script]] lsc_common.sdc]
if {![file exists $common]} {
    set common constraints/lsc_common.sdc
}
source $common

# Resets
# The bypass takes each reset pin straight to the registers it resets, under
# the same bound of one period as in the other modes.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports cfg_rst_n]
