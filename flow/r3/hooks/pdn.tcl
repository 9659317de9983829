# Power grid, revision 3

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set is_top [expr {[info exists ::env(LSC_BLOCKS)]}]

# Standard cell rails and M5 straps
# In a partition the M5 straps are the supply pins; the top feeds from M7.
define_pdn_grid -name core -voltage_domains CORE -pins [expr {$is_top ? "M7" : "M5"}]
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Top straps over the whole die
# The top's post-grid hook then takes the M7 straps out of the pass-through corridor.
if {$is_top} {
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 1.0
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $::env(PDN_M7_PITCH) -offset 2.0
  add_pdn_connect -grid core -layers {M5 M6}
  # The stock via arrays between M6 and M7 break the V6 spacing rule.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# Macros
# Memory supply pins are M4 stripes, joined to the M5 straps that cross them.
# A partition's supply pins are its M5 straps, joined to the top's M6.
set memories {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  if {[string match fake* [$master getName]]} {
    lappend memories [$master getName]
  } else {
    lappend partitions [$master getName]
  }
}
if {[llength $memories] > 0} {
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells [lsort -unique $memories] \
    -halo {0.2 0.2 0.2 0.2}
  add_pdn_connect -grid memories -layers {M4 M5}
}
if {[llength $partitions] > 0} {
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [lsort -unique $partitions] \
    -halo {0 0 0 0} -grid_over_boundary
  # Over the partitions M6 carries no signal, and over the corridor it alone
  # feeds the partitions, whose middles lie 33 um from the nearest M7 strap.
  # Revision 3: two straps a net in each pitch, since a single one may be at
  # most 0.64 um wide; PDN_PARTITION_M6_STRAPS lists net, width and offset
  if {[info exists ::env(PDN_PARTITION_M6_PITCH)]} {
    foreach {net width offset} $::env(PDN_PARTITION_M6_STRAPS) {
      add_pdn_stripe -grid partitions -layer M6 -width $width \
        -pitch $::env(PDN_PARTITION_M6_PITCH) -offset $offset -nets $net
    }
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
  }
  add_pdn_connect -grid partitions -layers {M5 M6}
}
