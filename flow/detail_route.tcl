# Detailed routing

source [file join [file dirname [info script]] corners.tcl]
read_stage $build_dir/route/global.odb 1

# Route on M2 to M7
# Cell pins on M1 are reached from M2, and nothing is routed on the power mesh above M7.
detailed_route -output_drc $build_dir/route/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Count what is left
set markers 0
if {[file exists $build_dir/route/drc.rpt]} {
    set report [open $build_dir/route/drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
puts "detailed route: $markers violations"
set antennas [check_antennas -report_file $build_dir/route/antenna.rpt]
puts "detailed route: $antennas antenna violations"

# Save the routes
write_db $build_dir/route/route.odb
write_def $build_dir/route/route.def
