# gatesyn tools/synth.tcl TOP OUT_DIR SDC THREADS FILE_LIST [KEPT_MODULES] [BLACK_BOXES] [BOX_VIEWS]
lassign $argv top out_dir sdc threads file_list keep boxes box_views

# Libraries
# The first file sets the time unit, so a standard-cell file leads and the
# macros come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x64.lib]
if {[llength $box_views]} {
    read_liberty $box_views
}

# Cells kept out
# The platform's own list, the scan flops and clock gates that are placed
# after the floorplan, DFFHQx4, which has no scan twin, and the falling-edge
# flops, so that every flop but the synchronizers' can become an SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}

# Registers keep their RTL names, one flop each
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list_file
set read_options [list -top $top]
foreach box $boxes { lappend read_options -blackbox $box }
read_rtl {*}$read_options $sources
if {[llength $keep]} {
    set_keep_hierarchy $keep
}

# Constraints
set_thread_count $threads
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $out_dir/stages

# Netlist and reports
write_netlist -flat -paths $out_dir/synth.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 -digits 1 > $out_dir/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout > $out_dir/design_rules.rpt
