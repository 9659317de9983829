# Metal-only change, netlist part: the plan's spare connections on the routed
# layout, with the wires of every net that gained or lost a pin removed

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_0_start.sdc

set block [ord::get_db_block]
set ::metal_patch_nets {}

proc metal_patch_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "metal patch: net $name exists already"
  }
  odb::dbNet_create $block $name
  dict set ::metal_patch_nets $name 1
}

proc metal_patch_connect {inst_name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "metal patch: no instance $inst_name or net $net_name"
  }
  # Spares are held dont_touch, and stay so once they carry the change
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::metal_patch_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  dict set ::metal_patch_nets $net_name 1
  lappend ::metal_patch_pins "$inst_name $pin"
}
set ::metal_patch_pins {}

source $::env(METAL_PATCH_PLAN)

# Every other wire stays; these are routed again
set changed [lsort [dict keys $::metal_patch_nets]]
foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "metal patch: [llength [$net getITerms]] pins on $name"
}
set out [open $::env(RESULTS_DIR)/5_6_changed_nets.txt w]
puts $out [join $changed "\n"]
close $out
set out [open $::env(RESULTS_DIR)/5_6_changed_pins.txt w]
puts $out [join $::metal_patch_pins "\n"]
close $out

write_def $::env(RESULTS_DIR)/5_6_patched.def
write_db $::env(RESULTS_DIR)/5_6_patched.odb
