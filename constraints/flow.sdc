# Synthesis and layout constraints

set mode flow
source [file join [file dirname [info script]] common.sdc]
