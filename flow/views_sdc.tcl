# Constraints of one mode on the final layout

source [file join [file dirname [info script]] views_corners.tcl]
set mode $::env(VIEWS_MODE)

# Read the slow corner with sign-off's parasitics
# With several corners loaded, the timer names the slow library in every set_driving_cell, and a session of another
# corner then stops at it. Ports are therefore budgeted against the register nearest the slow corner's mean clock
# arrival.
read_corner_libraries ss
read_db $build_dir/final/dsv_guard.odb
read_spef $views_dir/dsv_guard_ss.spef

# Read the mode behind the clock tree and write it out
# The timer writes the constraints as it holds them, so the file no longer sources the sign-off helper.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $views_dir/dsv_guard_$mode.sdc
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts "views $mode: [llength [all_clocks]] clocks, worst setup slack [format %.1f $setup_slack] ps"
