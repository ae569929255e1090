# Paths through ECO 2's cells

# Read one corner and one mode
source [file join [file dirname [info script]] views_corners.tcl]
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
read_corner_libraries $corner
read_db $build_dir/final/dsv_guard.odb
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Read the used spares
set file [open $::env(PATHS_USED)]
set cells [lmap line [lrange [split [string trim [read $file]] \n] 1 end] {lindex [split $line ,] 0}]
close $file

# Report the worst setup and hold path through the cells, and into the flops among them
set pins {}
foreach cell $cells {
    lappend pins {*}[get_pins -of_objects [get_cells $cell] -filter "direction == output"]
}
foreach {delay check} {max setup min hold} {
    set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1]
    set into [find_timing_paths -path_delay $delay -to [get_pins -of_objects [get_cells $cells] -filter "name == D"] \
        -group_path_count 1]
    set worst ""
    foreach path [concat $paths $into] {
        if {$worst eq "" || [$path slack] < [$worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        error "eco2 paths: no $check path through the ECO's cells in $mode at $corner"
    }
    report_checks -path_delay $delay -through [get_pins [get_full_name [$worst endpoint]]] -format full_clock_expanded \
        -digits 1
    puts [format "eco2 paths: %s %s %s through the ECO's cells: slack %.1f ps, %s to %s" $mode $corner $check \
        [sta::time_sta_ui [$worst slack]] [get_full_name [$worst startpoint]] [get_full_name [$worst endpoint]]]
}
