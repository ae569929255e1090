# Global routing

source [file join [file dirname [info script]] corners.tcl]
read_stage $build_dir/cts/cts.odb 1
set block [ord::get_db_block]

# Route on the signal layers
# M8 and M9 carry the power mesh alone. The upper signal layers keep less in reserve, since their tracks are
# longer and leave the detailed router more room.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
file mkdir $build_dir/route
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build_dir/route/congestion.rpt -verbose

# Stop on overflow
# A few gcell edges over their reserve by one or two tracks are left to detailed routing. More, or any edge that
# is far over, will not converge there.
set overflow 0
set worst 0
if {[file exists $build_dir/route/congestion.rpt]} {
    set report [open $build_dir/route/congestion.rpt]
    foreach {- excess} [regexp -all -inline {congestion:(\d+)} [read $report]] {
        incr overflow
        set worst [expr {max($worst, $excess)}]
    }
    close $report
}
puts "global route: $overflow congested gcell edges, worst $worst tracks over"
if {$overflow > $route_overflow_limit || $worst > 2} {
    write_db $build_dir/route/global_overflow.odb
    error "global route: $overflow congestion markers, detailed routing not started"
}

# Repair antennas on the global routes
repair_antennas -ratio_margin 10

# Repair timing on the global routes
estimate_parasitics -global_routing
report_stage "global route: routed"
global_route -start_incremental
repair_design
# Only the cells of paths under 20 ps are changed. On release 2.0 a repair of every cell for slack and area swapped
# the threshold of 9,088 cells on paths that met, most of them to SLVT, and took SLVT from 5,603 cells to 13,841.
source $::env(FLOW_HOOKS)
repair_failing_paths 20 2
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/route/congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage "global route: repaired"

# Save the global routes
write_db $build_dir/route/global.odb
write_def $build_dir/route/global.def
