# Timing session on sign-off's parasitics

source [file join [file dirname [info script]] views_corners.tcl]

# Read one corner and one mode of the final layout
# Each corner is read in a session of its own, so that no clock latency mixes corners.
proc read_timing_session {corner mode spef} {
    global build_dir
    read_corner_libraries $corner
    read_db $build_dir/final/dsv_guard.odb
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
}
