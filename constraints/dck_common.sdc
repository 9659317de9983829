# Doppler checker constraints for every mode; the mode file sets mode first

set_units -time ps -capacitance fF

# Mode settings
switch $mode {
    func    { set shift_value 0 }
    capture { set shift_value 0 }
    shift   { set shift_value 1 }
    default { error "unknown mode $mode" }
}

# core_clk
# The clock port toggles at 100 MHz while the chains shift
if {$mode eq "shift"} {
    set core_period 10000.0
} else {
    set core_period 888.889
}
create_clock -name core_clk -period $core_period \
    -waveform [list 0 [expr {$core_period / 2}]] [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test controls
# scan_en selects the scan path and opens the clock gates in shift mode only
set_case_analysis $shift_value [get_ports scan_en]

# Port drivers and loads
# Timing views of the partition are written with PORT_DRIVERS=0, because a
# driving cell on the clock port would be counted into every arc of the view.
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
# The log memories have a typical view only, so they get 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# Outside share of each budget in ps, from the top's budgets and floorplan
#   taps     320 at the die edge + 40 top port buffer and edge strip
#   inputs    80 top register + 150 route across the top's region + 30 clock
#             pin skew + 40 spare
#   outputs  150 route across the top's region + 60 top logic + 55 scan flop
#            setup + 15 spare
if {$mode eq "shift"} {
    set tap_input [expr {0.4 * $core_period}]
    set top_input [expr {0.4 * $core_period}]
    set top_output [expr {0.4 * $core_period}]
    set frame_input [expr {0.4 * $core_period}]
} else {
    set tap_input 360
    set top_input 300
    set top_output 280
    # The slices' frame flags come from RCK's registers with no register of
    # the top between. Of the period less its uncertainty (862 ps), RCK and
    # DCK each keep 252 ps, so 610 ps lie outside each: the route from RCK3
    # up the strip and across to DCK's north pins of about 300 ps, the other
    # partition's 252 ps and about 58 ps spare.
    set frame_input 610
}
# Each scan port meets a scan port of the top, which keeps 40% of the period
# outside the die, so the partition allows that plus the top's port buffer and
# its short route across the top's region. That took 46 to 51 ps at the top's
# first placement; 60 ps is allowed, which makes 416 ps outside in func and
# capture mode, for scan_in as for scan_out.
set scan_input [expr {0.4 * $core_period + 60}]
set scan_output [expr {0.4 * $core_period + 60}]

# Engine taps
set_input_delay {*}$core_edge -max $tap_input [get_ports tap_*]
set_input_delay {*}$core_edge -min 0 [get_ports tap_*]

# Reset, configuration, injection, fetch answers and log requests from the
# top's registers, and the slices' frame flags from their output registers
set frame_inputs [get_ports {rng_done* rng_set* rng_chirps*}]
set top_inputs [get_ports -filter {direction == input && name != core_clk && name !~ tap_* && name !~ scan_* && name !~ rng_*}]
set_input_delay {*}$core_edge -max $top_input $top_inputs
set_input_delay {*}$core_edge -min 0 $top_inputs
set_input_delay {*}$core_edge -max $frame_input $frame_inputs
set_input_delay {*}$core_edge -min 0 $frame_inputs

# Every other output is registered and meets a register of the top
set top_outputs [get_ports -filter {direction == output && name !~ scan_*}]
set_output_delay {*}$core_edge -max $top_output $top_outputs
set_output_delay {*}$core_edge -min 0 $top_outputs

# Scan ports
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_edge -max $scan_input $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max $scan_output [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]
