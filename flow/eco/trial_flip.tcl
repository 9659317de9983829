# Trial stepping flip: each bit's loads move from its tie cell to the tie cell
# of the other value beside it. metal_edit.tcl sources this as its plan.

set stepping [expr {$::env(TRIAL_STEPPING)}]

proc trial_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "trial flip: [$inst getName] has no output"
}

set pairs 0
set flipped 0
set lines {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(.*\.g_bit\\?\[([0-9]+)\\?\]\.g_(?:one|zero)\.)u_tie$} $name -> prefix bit]} {
    continue
  }
  incr pairs
  set other [$block findInst "${prefix}u_other"]
  if {$other eq "NULL"} {
    error "trial flip: no u_other beside $name"
  }

  # Bit value from the cell
  set value [string match TIEHI* [[$inst getMaster] getName]]
  if {[string match TIEHI* [[$other getMaster] getName]] == $value} {
    error "trial flip: $name and its u_other tie to the same value"
  }
  set wanted [expr {($stepping >> $bit) & 1}]
  if {$wanted == $value} {
    lappend lines [list $bit "bit $bit: $value kept on $name"]
    continue
  }

  # Nets of the pair
  set tie_net [[trial_output $inst] getNet]
  if {$tie_net eq "NULL"} {
    error "trial flip: $name drives no net"
  }
  if {[llength [$tie_net getBTerms]] > 0} {
    error "trial flip: [$tie_net getName] reaches a port"
  }
  set other_pin [trial_output $other]
  set other_net [$other_pin getNet]
  if {$other_net eq "NULL"} {
    metal_patch_net trial_id_bit$bit
    metal_patch_connect [$other getName] [[$other_pin getMTerm] getName] trial_id_bit$bit
    set other_net [$block findNet trial_id_bit$bit]
  }
  if {[llength [$other_net getITerms]] != 1 || [llength [$other_net getBTerms]] > 0} {
    error "trial flip: [$other_net getName] of [$other getName] has a load already"
  }

  # Loads onto the other cell
  set loads {}
  foreach iterm [$tie_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  if {[llength $loads] == 0} {
    error "trial flip: $name drives no cell"
  }
  foreach load $loads {
    lassign $load load_inst load_pin
    metal_patch_connect $load_inst $load_pin [$other_net getName]
    lappend lines [list $bit "bit $bit: $value -> $wanted, $load_inst/$load_pin from [$tie_net getName] to [$other_net getName]"]
  }
  incr flipped
}

if {$pairs != 8} {
  error "trial flip: $pairs ID cell pairs found, 8 expected"
}
set report [open $::env(REPORTS_DIR)/5_6_plan.rpt w]
puts $report "stepping [format 0x%02X $stepping], $flipped of $pairs bits flipped"
foreach line [lsort -integer -index 0 $lines] {
  puts $report [lindex $line 1]
}
close $report
puts "trial flip: $flipped of $pairs stepping bits flipped"
