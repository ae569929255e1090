# Detailed placement

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] spare_clusters.tcl]
read_db $build_dir/place/spares.odb
read_sdc constraints/flow.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* *x1p*_ASAP7_* *xp*_ASAP7_*}

# Buffer long and heavily loaded nets
# The scan enable gets its tree here, now that every scan flop loads it.
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Tie each spare to the nearest tie cell of its cluster
lassign [spare_tie_nearest] farthest widest
puts [format "detailed placement: spares tied to the nearest tie cell of their cluster, farthest %.1f um, largest fanout %d" \
    $farthest $widest]

# Report timing and area at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_wns
report_worst_slack -min
report_design_area

# Save the placement
write_db $build_dir/place/detail.odb
write_def $build_dir/place/detail.def
