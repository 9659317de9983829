# Worst setup slack through the driver of each net that the metal plan may
# use, and its latest arrival, on the start layout with its parasitics, at the
# slow corner

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PLACED)

# Behind the tree the port budgets count from its mean arrival, which the
# constraints measure once the parasitics are in
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set input [open $::env(NETS_FILE)]
set output [open $::env(SLACKS_FILE) w]
foreach name [split [string trim [read $input]] "\n"] {
  set driver [get_pins -of_objects [get_nets $name] -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "metal slack: net $name has no single driver"
  }
  set arrival [expr {max([get_property $driver arrival_max_rise], [get_property $driver arrival_max_fall])}]
  puts $output [format "%s %.1f %.1f" $name [get_property $driver slack_max] $arrival]
}
close $input
close $output
