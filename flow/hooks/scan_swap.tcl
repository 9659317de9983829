# Scan flops in place of the plain ones

# The kit's scan flop SDFH has the pins of DFFHQN plus SE and SI, so each
# plain flop is rebuilt under its own name with the same D, CLK and QN nets.
# SE goes to scan_en now; SI stays open until the chains are stitched after
# the first global placement. Flops with an asynchronous clear (the reset
# synchronizers' first two stages) have no scan twin and stay as they are.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 9301 "no net scan_en to drive the scan enables"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> size vt]} {
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 9302 "no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 9303 "$swapped flops swapped for scan flops"

# Clock gates take their test enable from scan_en
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  incr gates
  if {[[$inst findITerm SE] getNet] ne $scan_enable} {
    utl::error FLW 9304 "clock gate [$inst getName] has its test enable off scan_en"
  }
}
utl::info FLW 9305 "$gates clock gates with their test enable on scan_en"
