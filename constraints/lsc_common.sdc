# Top level constraints for every mode; the mode file sets mode first

set_units -time ps -capacitance fF

# Mode settings
switch $mode {
    func    { set test_value 0; set shift_value 0 }
    capture { set test_value 1; set shift_value 0 }
    shift   { set test_value 1; set shift_value 1 }
    default { error "unknown mode $mode" }
}

# Every clock port toggles at 100 MHz while the chains shift
if {$mode eq "shift"} {
    set core_period 10000.0
    set cfg_period 10000.0
    set dsp_period 10000.0
} else {
    set core_period 888.889
    set cfg_period 1777.778
    set dsp_period 1000.0
}

# core_clk
create_clock -name core_clk -period $core_period \
    -waveform [list 0 [expr {$core_period / 2}]] [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk
create_clock -name cfg_clk -period $cfg_period \
    -waveform [list 0 [expr {$cfg_period / 2}]] [get_ports cfg_clk]
set_clock_uncertainty -setup [expr {0.03 * $cfg_period}] [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# core_clk and cfg_clk pins
# The two clocks come from one source and are timed together, but their pins
# may be 30 ps apart either way. Each direction gets the capturing clock's own
# uncertainty plus that skew, because an inter-clock value replaces the clock's.
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk] \
    -setup [expr {0.03 * $cfg_period + 30}]
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk] \
    -setup [expr {0.03 * $core_period + 30}]
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk] -hold 38
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk] -hold 38

# dsp_clk
create_clock -name dsp_clk -period $dsp_period \
    -waveform [list 0 [expr {$dsp_period / 2}]] [get_ports dsp_clk]
set_clock_uncertainty -setup [expr {0.03 * $dsp_period}] [get_clocks dsp_clk]
set_clock_uncertainty -hold 8 [get_clocks dsp_clk]

# Test controls
# test_mode bypasses the reset synchronizers in capture and shift, so that the
# tester owns both resets; it is 0 in func mode
set_case_analysis $test_value [get_ports test_mode]
# scan_en selects the scan path and opens the clock gates in shift mode only
set_case_analysis $shift_value [get_ports scan_en]

# Port drivers and loads
# Timing views of a block are written with PORT_DRIVERS=0, because a driving
# cell on the clock port would be counted into every arc of the view.
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_inputs]
set_load 4.0 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set cfg_edge [at_mean_arrival cfg_clk]
set dsp_edge [at_mean_arrival dsp_clk]

if {$mode eq "shift"} {
    set tap_input [expr {0.4 * $core_period}]
    set fault_output [expr {0.4 * $core_period}]
    set axi_delay [expr {0.4 * $cfg_period}]
    set pass_delay [expr {0.4 * $dsp_period}]
} else {
    set tap_input 320
    set fault_output 480
    set axi_delay 890
    set pass_delay 450
}

# Engine taps
set_input_delay {*}$core_edge -max $tap_input [get_ports tap_*]
set_input_delay {*}$core_edge -min 0 [get_ports tap_*]

# Fault outputs
set_output_delay {*}$core_edge -max $fault_output [get_ports flt_*]
set_output_delay {*}$core_edge -min 0 [get_ports flt_*]

# AXI4-Lite slave
set axi_inputs [get_ports s_axil_* -filter "direction == input"]
set axi_outputs [get_ports s_axil_* -filter "direction == output"]
set_input_delay {*}$cfg_edge -max $axi_delay $axi_inputs
set_input_delay {*}$cfg_edge -min 0 $axi_inputs
set_output_delay {*}$cfg_edge -max $axi_delay $axi_outputs
set_output_delay {*}$cfg_edge -min 0 $axi_outputs

# Pass-through
set pass_inputs [get_ports pt_* -filter "direction == input"]
set pass_outputs [get_ports pt_* -filter "direction == output"]
set_input_delay {*}$dsp_edge -max $pass_delay $pass_inputs
set_input_delay {*}$dsp_edge -min 0 $pass_inputs
set_output_delay {*}$dsp_edge -max $pass_delay $pass_outputs
set_output_delay {*}$dsp_edge -min 0 $pass_outputs

# Scan ports
# Chains 0 to 32 shift on core_clk, 33 on cfg_clk, 34 and 35 on dsp_clk.
# The test controls go with core_clk.
set core_scan_inputs {test_mode scan_en}
set core_scan_outputs {}
for {set chain 0} {$chain <= 32} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set cfg_scan_inputs [get_ports {scan_in[33]}]
set cfg_scan_outputs [get_ports {scan_out[33]}]
set dsp_scan_inputs [get_ports {scan_in[34] scan_in[35]}]
set dsp_scan_outputs [get_ports {scan_out[34] scan_out[35]}]

set_input_delay {*}$core_edge -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$cfg_edge -max [expr {0.4 * $cfg_period}] $cfg_scan_inputs
set_input_delay {*}$cfg_edge -min 0 $cfg_scan_inputs
set_output_delay {*}$cfg_edge -max [expr {0.4 * $cfg_period}] $cfg_scan_outputs
set_output_delay {*}$cfg_edge -min 0 $cfg_scan_outputs
set_input_delay {*}$dsp_edge -max [expr {0.4 * $dsp_period}] $dsp_scan_inputs
set_input_delay {*}$dsp_edge -min 0 $dsp_scan_inputs
set_output_delay {*}$dsp_edge -max [expr {0.4 * $dsp_period}] $dsp_scan_outputs
set_output_delay {*}$dsp_edge -min 0 $dsp_scan_outputs

# Resets
# core_rst_n has no clock at the pin and asserts asynchronously into
# u_core_rst_sync, so its route is only bounded, to one core_clk period.
# cfg_rst_n does the same for u_cfg_rst_sync, bounded to one cfg_clk period.
# In capture the bypass takes each pin to its registers under the same
# bound. In shift the mode file times both pins as the tester's inputs.
if {$mode ne "shift"} {
    set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
    set_max_delay $cfg_period -ignore_clock_latency -from [get_ports cfg_rst_n]
}
# Neither reset has a hold requirement, since nothing launches it on a clock
set_false_path -hold -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
