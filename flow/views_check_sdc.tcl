# Read-back of one mode's constraints

source [file join [file dirname [info script]] views_corners.tcl]
set sdc_file $::env(VIEW_SDC)

# Refuse a file that reads others
set sdc [open $sdc_file]
set text [read $sdc]
close $sdc
if {[regexp -line {^\s*source\s} $text]} {
    error "views check sdc: $sdc_file sources another file"
}

# Read the constraints on the final netlist
read_corner_libraries ss
read_verilog $::env(VIEW_NETLIST)
link_design dsv_guard
read_sdc $sdc_file
set clocks [llength [all_clocks]]
puts "views check sdc: $sdc_file read, $clocks clocks"
if {$clocks == 0} {
    error "views check sdc: $sdc_file defines no clock"
}
