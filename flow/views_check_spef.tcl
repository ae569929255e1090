# Read-back of the parasitics

source [file join [file dirname [info script]] views_corners.tcl]

# Read the SPEF on the final netlist
read_corner_libraries ss
read_verilog $::env(VIEW_NETLIST)
link_design dsv_guard
read_spef $::env(VIEW_SPEF)

# Count the drivers without parasitics
# A driver whose net reaches no load has no wire, so nothing is extracted for it and it is only counted.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    error "views check spef: no annotation counts in the report"
}
set unloaded 0
set missing {}
foreach line [split $report \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$net eq "" || [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
        incr unloaded
    } else {
        lappend missing $name
    }
}
puts "views check spef: $unannotated drivers without parasitics, $unloaded of them driving no load,\
    $partial partly annotated"
foreach name [lrange $missing 0 19] {
    puts "views check spef: FAIL $name drives a load and has no parasitics"
}
if {[llength $missing] || $partial} {
    error "views check spef: [llength $missing] loaded nets and $partial partly annotated drivers without parasitics"
}
puts "views check spef: pass"
