# Libraries of the slow and fast corners

source [file join [file dirname [info script]] views_corners.tcl]

# Read both corners
# Setup is repaired at the slow corner and hold at both. The macros have one typical view, which serves each corner
# under the derates of the constraints.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    read_corner_libraries $tag $corner
}

# Read the database and the constraints of a stage
# Behind the tree the constraints time the ports against the mean clock arrival.
proc read_stage {odb {tree_built 0} {sdc flow}} {
    global platform_dir signal_layers clock_layers
    read_db $odb
    set ::clock_tree_built $tree_built
    read_sdc constraints/$sdc.sdc
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* *x1p*_ASAP7_* *xp*_ASAP7_*}
}

# Report slack and area
# Setup is the slow corner's and hold the worse of the two corners'.
proc report_stage {stage} {
    puts [format "%s: setup wns %.1f tns %.1f hold wns %.1f" $stage [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    report_checks -path_delay max -group_path_count 3 -format end
    report_checks -path_delay min -group_path_count 3 -format end
    report_design_area
}
