# Timing of the top with its partitions read flat, or of one level alone, at one mode and corner

# Clock limits: skew within a level as a share of the period, and the
# offset of a partition's mean arrival from the top's, in ps
set skew_limit_share 0.05
set insertion_limit 30.0

# Hold the mean arrivals of cfg_clk and core_clk at the top's registers within
# 30 ps of each other. That is the pin skew that the SDC allows between the
# two clocks at their crossings, on top of each clock's own uncertainty.
set crossing_limit 30.0

set mode $::env(MODE)
set corner $::env(CORNER)
set top $::env(TOP)
set reports $::env(REPORTS)
set blocks [dict create {*}$::env(BLOCK_SPEFS)]
set label [expr {[dict size $blocks] ? "flat" : $top}]
set failures {}
set summary {}

# Libraries and netlists
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $top

# The linker turns a cell or module that no file defines into an empty box,
# with a warning only
set boxes [get_cells -hierarchical -quiet -filter "is_hierarchical == 0 && liberty_cell == NULL"]
if {[llength $boxes]} {
  error "[llength $boxes] instances have neither a Liberty cell nor a module,\
    first [get_full_name [lindex $boxes 0]]"
}

# Parasitics
# Each SPEF must name the module of the instance it is read into. Names that
# miss are dropped with a warning, so a file read into the wrong copy of a
# module is caught only by the annotation count below.
set parasitics [list "" $::env(SPEF) {*}$::env(BLOCK_SPEFS)]
foreach {instance spef} $parasitics {
  set module $top
  if {$instance ne ""} {
    set cell [get_cells -quiet $instance]
    if {![llength $cell] || ![get_property $cell is_hierarchical]} {
      error "$instance is no instance of a module in $top"
    }
    set module [get_property $cell ref_name]
  }
  set channel [open $spef]
  set design ""
  for {set line 0} {$line < 20 && [gets $channel text] >= 0} {incr line} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $text -> design]} break
  }
  close $channel
  if {$design ne $module} {
    error "$spef describes '$design', but [expr {$instance eq "" ? $top : $instance}] is a $module"
  }
}

proc read_parasitics {} {
  foreach {instance spef} $::parasitics {
    if {$instance eq ""} {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
  }
}
read_parasitics

# Constraints
# Port budgets count from the mean arrival behind the tree, which the SDC
# measures once the parasitics are in. A load that the SDC sets after a SPEF
# is timed wrongly until the SPEF is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The memories have a typical view only, so they get 10% each way, as in the
# partitions' own constraints. The top's constraints see no memory. An empty
# list would derate the whole design.
foreach cell $::env(TYPICAL_ONLY_CELLS) {
  if {![llength [get_cells -hierarchical -quiet -filter "ref_name == $cell"]]} {
    continue
  }
  set lib_cells [get_lib_cells -quiet */$cell]
  if {![llength $lib_cells]} {
    error "$cell is placed, but no library holds it"
  }
  set_timing_derate -early -cell_delay 0.90 $lib_cells
  set_timing_derate -late -cell_delay 1.10 $lib_cells
}
read_parasitics

# Endpoints without a check or a clock
if {"endpoints" in $reports || "timing" in $reports} {
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock}
  set unchecked {unconstrained {} unclocked {}}
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count what]} {
      if {[string match "unconstrained endpoint*" $what]} {
        set kind unconstrained
      } elseif {[string match "*no clock*" $what]} {
        set kind unclocked
      } else {
        error "check_setup warned of '$what', which this script does not read"
      }
      set expected($kind) $count
    } elseif {$kind ne "" && [regexp {^  (\S+)$} $line -> name]} {
      dict lappend unchecked $kind $name
    } elseif {[regexp {^\[WARNING STA-3366\] \d+ nets have no parasitics} $line]} {
      # The annotation report below counts these
    } elseif {[string trim $line] ne ""} {
      error "check_setup printed a line that this script does not read: $line"
    }
  }
  foreach kind [array names expected] {
    if {[llength [dict get $unchecked $kind]] != $expected($kind)} {
      error "check_setup counted $expected($kind) $kind pins and listed [llength [dict get $unchecked $kind]]"
    }
  }
  lappend summary "unconstrained endpoints [llength [dict get $unchecked unconstrained]],\
    register clock pins without a clock [llength [dict get $unchecked unclocked]]"
}

# Lists for the flat run, one file per level and mode
if {"endpoints" in $reports} {
  file mkdir $::env(UNCONSTRAINED_DIR)
  set channel [open [file join $::env(UNCONSTRAINED_DIR) $top.txt] w]
  dict for {kind names} $unchecked {
    foreach name $names {
      puts $channel "$kind $name"
    }
  }
  close $channel
}

if {"timing" in $reports} {
  # Annotation
  # A driver with no load has no wire in the SPEF (unused adder carries,
  # spare gates, unread input ports); every other one must be annotated.
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set section ""
  set bare {}
  set partial {}
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> found(bare)]} {
      set section bare
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> found(partial)]} {
      set section partial
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      lappend $section $name
    } elseif {[string trim $line] ne ""} {
      error "report_parasitic_annotation printed a line that this script does not read: $line"
    }
  }
  if {![info exists found(bare)] || ![info exists found(partial)] ||
      $found(bare) != [llength $bare] || $found(partial) != [llength $partial]} {
    error "report_parasitic_annotation gave no counts, or counts that do not match its lists"
  }
  set loaded {}
  foreach name $bare {
    set driver [get_pins -quiet $name]
    set others [expr {[llength $driver] ? -1 : 0}]
    if {![llength $driver]} {
      set driver [get_ports $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net]} {
      incr others [llength [get_pins -quiet -of_objects $net]]
    }
    if {$others > 0} {
      lappend loaded $name
    }
  }
  lappend summary "drivers without parasitics [llength $bare], of them with loads [llength $loaded],\
    partly annotated [llength $partial]"
  foreach name [lrange [concat $loaded $partial] 0 9] {
    lappend summary "  $name"
  }
  if {[llength $loaded] || [llength $partial]} {
    lappend failures "[expr {[llength $loaded] + [llength $partial]}] nets not annotated"
  }

  # Slack
  proc worst_path {delay args} {
    set worst ""
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args] {
      if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    return $worst
  }

  foreach {delay check} {max setup min hold} {
    set end [worst_path $delay]
    if {$end eq ""} {
      error "no $check path was found"
    }
    set slack($check) [get_property $end slack]
    set failing [llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 \
      -endpoint_path_count 1]]
    lappend summary [format "worst %s slack %.1f ps, %d failing endpoints, from %s to %s" \
      $check $slack($check) $failing [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
    if {$slack($check) < 0} {
      lappend failures [format "%s slack %.1f ps" $check $slack($check)]
    }
  }

  # Paths across partition boundaries
  lappend summary [format "%-8s %10s %10s  %s" boundary "setup ps" "hold ps" "worst setup path"]
  set boundary {}
  dict for {instance spef} $blocks {
    set pins [get_pins $instance/*]
    lappend boundary {*}$pins
    set setup [worst_path max -through $pins]
    set hold [worst_path min -through $pins]
    if {$setup eq "" || $hold eq ""} {
      error "no path crosses the boundary of $instance"
    }
    lappend summary [format "%-8s %10.1f %10.1f  %s -> %s" $instance [get_property $setup slack] \
      [get_property $hold slack] [get_full_name [get_property $setup startpoint]] \
      [get_full_name [get_property $setup endpoint]]]
  }

  # Endpoints left open that the levels alone constrain
  # A level's list names its own pins, so a partition's gets the instance's
  # name in front.
  set allowed {}
  foreach {level prefix} [concat [list $top ""] [concat {*}[lmap instance [dict keys $blocks] {
      list [get_property [get_cells $instance] ref_name] $instance/ }]]] {
    set channel [open [file join $::env(UNCONSTRAINED_DIR) $level.txt]]
    foreach line [split [read -nonewline $channel] \n] {
      if {![regexp {^(\S+) (\S+)$} $line -> kind name]} {
        error "unread line in the list of $level: $line"
      }
      dict set allowed $kind $prefix$name 1
    }
    close $channel
  }
  # check_setup counts an endpoint as unconstrained where only a max delay
  # from an unclocked input times it (a reset pin taken through the test
  # bypass, say). Such an endpoint is bounded, not open, if a path to it has a
  # finite slack; that slack must not be negative.
  set opened {}
  set bounded {}
  dict for {kind names} $unchecked {
    foreach name $names {
      if {[dict exists $allowed $kind $name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      set path ""
      if {$kind eq "unconstrained" && [llength $pin]} {
        set path [lindex [find_timing_paths -path_delay max -to $pin] 0]
      }
      if {$path ne "" && abs([get_property $path slack]) < 1e6} {
        lappend bounded [list $name [get_property $path slack] \
          [get_full_name [get_property $path startpoint]]]
      } else {
        lappend opened "$kind $name"
      }
    }
  }
  lappend summary "open here but constrained at their own level: [llength $opened]"
  foreach line [lrange $opened 0 9] {
    lappend summary "  $line"
  }
  if {[llength $opened]} {
    lappend failures "[llength $opened] endpoints or clock pins lose their constraint"
  }
  set bounded [lsort -real -index 1 $bounded]
  lappend summary "bounded only by a max delay from an unclocked input: [llength $bounded]"
  foreach entry [lrange $bounded 0 9] {
    lassign $entry name bound_slack from
    lappend summary [format "  %s from %s, slack %.1f ps" $name $from $bound_slack]
  }
  if {[llength $bounded] && [lindex $bounded 0 1] < 0} {
    lappend failures [format "max delay slack %.1f ps" [lindex $bounded 0 1]]
  }

  # Worst paths
  report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1
  if {[llength $boundary]} {
    puts "Worst paths across a partition boundary"
    report_checks -through $boundary -path_delay min_max -format full_clock_expanded -digits 1
  }
}

if {"clocks" in $reports} {
  # Clock arrivals
  # Each arrival is taken midway between early and late, as the port budgets
  # count it. Every clock here rises at time zero, so it is the latency.
  proc owner {name} {
    foreach instance [dict keys $::blocks] {
      if {[string first $instance/ $name] == 0} {
        return $instance
      }
    }
    return $::top
  }

  # Sinks by clock, level and kind, each as {arrival pin}. A partition's or a
  # memory's clock pin is no register here, though the timer lists it as one.
  proc arrival {pin} {
    list [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}] \
      [get_full_name $pin]
  }

  set arrivals {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[llength [all_registers -clock_pins -fall_clock $clock -edge_triggered]] ||
        [llength [all_registers -clock_pins -clock $clock -level_sensitive]]} {
      error "$name reaches falling-edge registers or latches, which this report does not measure"
    }
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
      set cell [get_property $pin instance]
      if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        continue
      }
      if {[llength [get_property $pin clocks]] != 1} {
        error "[get_full_name $pin] has more than one clock"
      }
      dict lappend arrivals [list $name [owner [get_full_name $pin]] registers] [arrival $pin]
    }
  }
  set memories [get_cells -hierarchical -quiet -filter "is_memory == 1"]
  set partitions [get_cells -quiet -filter "is_macro == 1 && is_memory == 0"]
  foreach {kind cells} [list memories $memories partitions $partitions] {
    foreach cell $cells {
      foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
          error "[get_full_name $pin] has [llength $clocks] clocks"
        }
        dict lappend arrivals [list [get_name $clocks] [owner [get_full_name $pin]] $kind] [arrival $pin]
      }
    }
  }

  # Count, min, mean, max, skew, and the earliest and latest pin
  proc spread {sinks} {
    set sorted [lsort -real -index 0 $sinks]
    lassign [lindex $sorted 0] low first
    lassign [lindex $sorted end] high last
    set total 0.0
    foreach sink $sinks {
      set total [expr {$total + [lindex $sink 0]}]
    }
    list [llength $sinks] $low [expr {$total / [llength $sinks]}] $high [expr {$high - $low}] $first $last
  }

  lappend summary "clock arrivals in ps"
  lappend summary [format "%-9s %-8s %-11s %6s %7s %7s %7s %7s" clock in sinks count min mean max skew]
  foreach key [lsort -index 0 [lsort -index 1 [dict keys $arrivals]]] {
    lappend summary [format "%-9s %-8s %-11s %6d %7.1f %7.1f %7.1f %7.1f" {*}$key \
      {*}[lrange [spread [dict get $arrivals $key]] 0 4]]
  }

  # Skew counts the level's own registers. The memories hang one level up
  # the tree on purpose and are only listed; a partition's pins at the top
  # are judged inside in the flat session.
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set own {}
    set everywhere {}
    dict for {key sinks} $arrivals {
      lassign $key sink_clock owner kind
      if {$sink_clock ne $name || $kind ne "registers"} {
        continue
      }
      lappend everywhere {*}$sinks
      if {$owner eq $top} {
        lappend own {*}$sinks
      }
    }
    if {![llength $own]} {
      continue
    }
    lassign [spread $own] count low mean high skew first last
    set limit [expr {$skew_limit_share * [get_property $clock period]}]
    if {[dict size $blocks]} {
      lappend summary [format "%s skew among the top's own sinks %.1f ps, across the hierarchy %.1f ps" $name $skew \
        [lindex [spread $everywhere] 4]]
    } else {
      lappend summary [format "%s skew %.1f ps, limit %.1f, from %s to %s" $name $skew $limit $first $last]
      if {$skew > $limit} {
        lappend failures [format "%s skew %.1f ps over %.1f" $name $skew $limit]
      }
    }

    if {![dict size $blocks]} {
      continue
    }
    set base [lindex [spread [dict get $arrivals [list $name $top registers]]] 2]
    dict for {instance spef} $blocks {
      if {![dict exists $arrivals [list $name $instance registers]]} {
        continue
      }
      set offset [expr {[lindex [spread [dict get $arrivals [list $name $instance registers]]] 2] - $base}]
      lappend summary [format "%s mean arrival in %s %+.1f ps from the top's registers, limit %.1f" $name $instance \
        $offset $insertion_limit]
      if {abs($offset) > $insertion_limit} {
        lappend failures [format "%s in %s %+.1f ps from the top" $name $instance $offset]
      }
    }
  }

  # cfg_clk against core_clk
  if {[llength [get_ports -quiet cfg_clk]]} {
    set means {}
    foreach name {cfg_clk core_clk} {
      if {![dict exists $arrivals [list $name $top registers]]} {
        error "$name reaches none of the top's registers"
      }
      lappend means [lindex [spread [dict get $arrivals [list $name $top registers]]] 2]
    }
    lassign $means cfg_mean core_mean
    set crossing [expr {$cfg_mean - $core_mean}]
    lappend summary [format "mean arrival at the top's registers: cfg_clk %.1f ps, core_clk %.1f ps,\
      cfg_clk %+.1f ps from core_clk, limit %.1f" $cfg_mean $core_mean $crossing $crossing_limit]
    if {abs($crossing) > $crossing_limit} {
      lappend failures [format "cfg_clk %+.1f ps from core_clk" $crossing]
    }
  }
}

# Verdict
puts "== $label $mode $corner"
puts [join $summary \n]
if {[llength $failures]} {
  puts "RESULT $label $mode $corner [join $reports +]: FAIL ([join $failures {; }])"
  exit 1
}
puts "RESULT $label $mode $corner [join $reports +]: PASS"
