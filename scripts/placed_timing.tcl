# Timing by clock at one corner, of a placed design or, with SPEF, a routed one

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {[file extension $::env(PLACED)] eq ".def"} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(PLACED)
} else {
  read_db $::env(PLACED)
}
if {[info exists ::env(SPEF)]} {
  # Behind the tree the port budgets count from its mean arrival, which the
  # constraints measure once the parasitics are in
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} else {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Summary by clock
puts [format "%-10s %10s %10s %10s %8s %12s %9s %10s" clock "period ps" "slack ps" "WNS ps" "WNS %" \
  "TNS ps" failing "hold ps"]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set setup [get_property [lindex [find_timing_paths -path_group $name -path_delay max \
    -group_path_count 1 -sort_by_slack] 0] slack]
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $name -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  set hold [get_property [lindex [find_timing_paths -path_group $name -path_delay min \
    -group_path_count 1 -sort_by_slack] 0] slack]
  set worst [expr {min(0.0, $setup)}]
  puts [format "%-10s %10.1f %10.1f %10.1f %8.1f %12.1f %9d %10.1f" $name $period $setup $worst \
    [expr {100.0 * $worst / $period}] $total $failing $hold]
}

# Cells and the share of SLVT among them
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master] || [string match FILLER* $master] ||
      [string match DECAP* $master]} { continue }
  incr cells
  if {[string match *_SL $master]} { incr slvt }
}
puts [format "cells %d, of them SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

# Worst path of each clock
foreach clock [get_clocks *] {
  report_checks -path_group [get_name $clock] -path_delay max -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1
}

report_design_area

if {[info exists ::env(SPEF)]} {
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  report_clock_latency -digits 1
}
