# Range checker, at-speed capture mode
set mode capture

# A flow that copies this file reads the shared part from the project root
set common [file join [file dirname [info script]] rck_common.sdc]
if {![file exists $common]} {
    set common constraints/rck_common.sdc
}
source $common
