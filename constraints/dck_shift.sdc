# Doppler checker, scan shift mode
set mode shift

# A flow that copies this file reads the shared part from the project root
set common [file join [file dirname [info script]] dck_common.sdc]
if {![file exists $common]} {
    set common constraints/dck_common.sdc
}
source $common
