# Top level, scan shift mode
set mode shift

# A flow that copies this file reads the shared part from the project root
set common [file join [file dirname [info script]] lsc_common.sdc]
if {![file exists $common]} {
    set common constraints/lsc_common.sdc
}
source $common
