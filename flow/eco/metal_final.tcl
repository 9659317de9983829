# Metal-only change, last part: the spliced DEF as the layout's database,
# its antennas checked, saved as the route of the flow's final stages

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_6_spliced.def
read_sdc $::env(RESULTS_DIR)/5_0_start.sdc

set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_6_antenna.rpt]
puts "metal patch: antenna violations $violations"
if {$violations > 0} {
  error "metal patch: the changed nets break the antenna rules"
}

write_db $::env(RESULTS_DIR)/5_6_metal.odb
