# Constraints of one mode on the routed design, written out to stand alone

set corners [string tolower $::env(CORNERS)]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIB_FILES_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(LAYOUT)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}

# Port budgets count from the register nearest the mean clock arrival. With
# every corner loaded, the register picked is the one nearest at all of them.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $::env(OUTPUT)

# write_sdc names the library of each port's driving cell, which is the first
# corner's and missing from a session of another corner. The name is dropped,
# so that the cell is found in whichever corner is loaded.
set file [open $::env(OUTPUT)]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
set file [open $::env(OUTPUT) w]
puts -nonewline $file $text
close $file
