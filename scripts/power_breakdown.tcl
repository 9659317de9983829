# Power of one level on its sign-off run's netlist, parasitics and workload, cell by cell

set top $::env(TOP)
set report_file $::env(REPORT)

# Libraries and netlist
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $top

set boxes [get_cells -hierarchical -quiet -filter "is_hierarchical == 0 && liberty_cell == NULL"]
if {[llength $boxes]} {
  error "[llength $boxes] instances have no Liberty cell, first [get_full_name [lindex $boxes 0]]"
}
set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]

# Constraints and parasitics
# The SPEF is read after the SDC, so that the SDC's port loads reach every
# reduced wire model. The port budgets that the SDC measures from clock
# arrivals then come from a netlist without wires, but play no part in power.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF)

# Groups
# Macros first, then every cell with a clock on an output (tree buffers,
# inverters and clock gates), then the registers, as the timer groups them.
set rows {}
set clocked 0
foreach cell $leaves {
  set lib_cell [get_lib_cells -of_objects $cell]
  if {[get_property $lib_cell is_macro] || [get_property $lib_cell is_memory]} {
    set group macro
  } else {
    set group ""
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[llength [get_property $pin clocks]]} {
        set group clock
        incr clocked
        break
      }
    }
    if {$group eq ""} {
      set group [expr {[get_property $lib_cell is_sequential] ? "register" : "combinational"}]
    }
  }
  lappend rows "[string map {\\ {}} [get_full_name $cell]] [get_property $cell ref_name] $group"
}
if {!$clocked} {
  error "no cell drives a clock of $::env(SDC_FILE)"
}

# The clocks are removed once the groups are known, since a pin on a clock
# network would otherwise toggle at the SDC's period and not at the
# workload's (0.888 ns against 0.8889 ns for core_clk).
delete_clock [all_clocks]

# Workload activity
# Each entry gives a pin's transitions per second and its duty, with '.' in
# place of '/' and no escapes, so every leaf pin is looked up by that form.
# The loop at the end of the file, which applies the entries in the sign-off
# session, is skipped.
set_cmd_units -time ns
set channel [open $::env(ACTIVITY)]
set entries 0
while {[gets $channel line] >= 0} {
  if {![string match {set "::so::activity(*} $line]} {
    continue
  }
  if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]
      || ![string is double -strict $density] || ![string is double -strict $duty]} {
    error "activity line not understood: $line"
  }
  set activity([subst -nocommands -novariables $name]) [list [expr {$density * 1e-9}] $duty]
  incr entries
}
close $channel
if {!$entries} {
  error "$::env(ACTIVITY) holds no activity"
}

set leaf_pins 0
set annotated 0
foreach pin [get_pins -quiet -of_objects $leaves] {
  if {![llength [get_nets -quiet -of_objects $pin]]} {
    continue
  }
  incr leaf_pins
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists activity($name)]} {
    lassign $activity($name) density duty
    set_power_activity -pins $pin -density $density -duty $duty
    incr annotated
  }
}
foreach port [all_inputs] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[info exists activity($name)]} {
    lassign $activity($name) density duty
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}
if {!$annotated} {
  error "no pin of $top is named in $::env(ACTIVITY)"
}

# Report
# The timer writes its power reports only through a redirection, so they
# are appended to the file between the script's own sections.
set channel [open $report_file w]
puts $channel "== inputs"
foreach key {TOP NETLIST SPEF SDC_FILE ACTIVITY} {
  puts $channel "[string tolower $key] $::env($key)"
}
puts $channel "== activity"
puts $channel "entries $entries"
puts $channel "leaf_pins $leaf_pins"
puts $channel "annotated $annotated"
puts $channel "== cells"
puts $channel [join $rows \n]
puts $channel "== totals"
close $channel
report_power -digits 6 >> $report_file

set channel [open $report_file a]
puts $channel "== instances"
close $channel
report_power -instances $leaves -digits 6 >> $report_file

set channel [open $report_file a]
puts $channel "== end"
close $channel
puts "power of $top: [llength $leaves] cells, $annotated of $leaf_pins pins annotated, report in $report_file"
