# At-speed capture mode constraints

set mode capture
source [file join [file dirname [info script]] common.sdc]
