# Picture of a placed or routed design, from its DEF

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

# Cells, macros, pins and the M5 to M7 straps; the rails would hide the
# cells, and the top's routing blockages would hide the partitions. A routed
# design shows its signal wires on every layer and leaves out the grid.
set hidden [list -display_option {Blockages/Routing false}]
if {[info exists ::env(ROUTED)]} {
  lappend hidden -display_option {Nets/Power false} -display_option {Nets/Ground false}
  set layers {}
} else {
  set layers {M1 M2 M3 M4 V1 V2 V3 V4 V5 V6}
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match fake* [[$inst getMaster] getName]]} {
    # A partition's view blocks M1 to M5 over all of it
    lappend layers M5
    break
  }
}
foreach layer $layers {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1400 {*}$hidden $::env(IMAGE)
