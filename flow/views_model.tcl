# Timing model of one corner

source [file join [file dirname [info script]] views_corners.tcl]
set corner $::env(VIEWS_CORNER)

# Read the corner alone
# With several corners loaded, every model gets the slow corner's clock-to-output.
read_corner_libraries $corner
read_db $build_dir/final/dsv_guard.odb
read_spef $views_dir/dsv_guard_nominal.spef

# Drop the clocks' driving cells from the functional constraints
# The model would count the driving cell into every arc, and the level above adds its own clock drive.
set sdc [open $views_dir/dsv_guard_func.sdc]
set lines [split [read $sdc] \n]
close $sdc
set clock_ports {}
foreach line $lines {
    if {[regexp {^create_clock .*\[get_ports \{([^\}]+)\}\]$} $line -> port]} {
        lappend clock_ports $port
    }
}
set kept {}
set dropped {}
foreach line $lines {
    if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
        lappend dropped $port
        continue
    }
    lappend kept $line
}
file mkdir $views_dir/work
set model_sdc $views_dir/work/model_$corner.sdc
set sdc [open $model_sdc w]
puts $sdc [join $kept \n]
close $sdc
read_sdc $model_sdc
puts "views $corner: driving cell left off [join $dropped {, }]"

# Write the model
write_timing_model -library_name dsv_guard_$corner -cell_name dsv_guard $views_dir/dsv_guard_$corner.lib
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts "views $corner: model written, worst setup slack [format %.1f $setup_slack] ps"
