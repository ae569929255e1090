# Timing model of one corner

source [file join [file dirname [info script]] views_corners.tcl]
set corner $::env(VIEWS_CORNER)

# Read the corner alone
# With several corners loaded, every model gets the slow corner's clock-to-output.
read_corner_libraries $corner
read_db $build_dir/final/dsv_guard.odb
read_spef $views_dir/dsv_guard_$corner.spef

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
# The timer derates the checks that it writes, but not the clock-to-output and clock tree arcs. Those are scaled
# afterwards by the block's global derate, which the arrivals below must bear out.
write_timing_model -library_name dsv_guard_$corner -cell_name dsv_guard $views_dir/work/model_$corner.lib
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts "views $corner: model written, worst setup slack [format %.1f $setup_slack] ps"

# Take the global derate
set factors {}
foreach line $kept {
    if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side factor]} {
        dict set factors $side $factor
    }
}
if {[dict size $factors] != 2} {
    error "views $corner: no global early and late derate in $model_sdc"
}

# Measure each output's arrival with and without the derates
set outputs [get_ports -filter "direction == output"]
set derated {}
foreach port $outputs {
    foreach path_delay {max min} {
        set path [lindex [find_timing_paths -to $port -path_delay $path_delay] 0]
        if {$path ne ""} {
            dict set derated [get_full_name $port] $path_delay [sta::time_sta_ui [$path arrival]]
        }
    }
}
unset_timing_derate

# Hold every ratio to the global factor
# A macro on an output's path would scale it by the macros' 10%, which one factor cannot carry.
set misses {}
dict for {name arrivals} $derated {
    dict for {path_delay arrival} $arrivals {
        set path [lindex [find_timing_paths -to [get_ports $name] -path_delay $path_delay] 0]
        set ratio [expr {$arrival / [sta::time_sta_ui [$path arrival]]}]
        set factor [dict get $factors [expr {$path_delay eq "max" ? "late" : "early"}]]
        if {abs($ratio - $factor) > 0.0005} {
            lappend misses "$name $path_delay [format %.4f $ratio]"
        }
    }
}
foreach miss [lrange $misses 0 9] {
    puts "views $corner: FAIL derate ratio of $miss"
}
if {[llength $misses]} {
    error "views $corner: [llength $misses] output arrivals do not scale by the global derate"
}
set factor_file [open $views_dir/work/model_$corner.derate w]
puts $factor_file "--late [dict get $factors late] --early [dict get $factors early]"
close $factor_file
puts "views $corner: [dict size $derated] outputs scale by [dict get $factors late] late and\
    [dict get $factors early] early"
