# Arcs of a timing model against the routed block

source [file join [file dirname [info script]] views_corners.tcl]
set side $::env(VIEW_SIDE)
set corner $::env(VIEW_CORNER)

# Load the block with its parasitics, or the model alone in a wrapper
if {$side eq "block"} {
    read_corner_libraries $corner
    read_db $build_dir/final/dsv_guard.odb
    read_spef $::env(VIEW_SPEF)
} else {
    read_liberty $::env(VIEW_LIB)
    read_verilog $::env(VIEW_WRAPPER)
    link_design dsv_guard_wrapper
}

# Take the clocks, case analysis, derates and port exceptions of the functional mode
# Port delays, drive and load are set below, the same on both sides. The false paths that start at ports alone are
# the only exceptions that the model keeps, and the block gets them too. The macros' derates apply to the block only.
set sdc [open $::env(VIEW_SDC)]
set lines [split [string map [list \\\n { }] [read $sdc]] \n]
close $sdc
set port_clocks {}
foreach line $lines {
    if {[regexp {^(create_clock|set_propagated_clock|set_case_analysis) } $line]} {
        eval $line
    } elseif {[regexp {^set_timing_derate } $line]} {
        if {$side eq "block" || [regexp {^set_timing_derate -(early|late) [0-9.]+$} $line]} {
            eval $line
        }
    } elseif {[regexp {^set_false_path .*-from .*get_ports} $line] && ![regexp -- {-to|-through|get_clocks|get_pins} $line]} {
        eval $line
    } elseif {[regexp {^set_(input|output)_delay .* -clock \[get_clocks \{([^\}]+)\}\] .*\[get_ports \{([^\}]+)\}\]$} \
        $line -> direction clock port]} {
        dict set port_clocks $port $clock
    }
}

# Keep the chip's global derate off the model
# The model carries the block's derates, so the chip sets its instance to 1.0 as here.
if {$side eq "model"} {
    set_timing_derate -cell_delay -early 1.0 [get_cells u_block]
    set_timing_derate -cell_delay -late 1.0 [get_cells u_block]
}

# Constrain every clocked port of each group
set groups {
    west_data {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}
    west_ready {s_axis_tready}
    east {pass_axis_tdata[*] pass_axis_tkeep[*] pass_axis_tuser[*] pass_axis_tlast pass_axis_tvalid pass_axis_tready
        reply_axis_tdata[*] reply_axis_tkeep[*] reply_axis_tuser[*] reply_axis_tlast reply_axis_tvalid reply_axis_tready}
    ring {ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}
    timer {sec_time[*]}
    scan {scan_in[*] scan_out[*]}
    reset {rst_n ring_rst_n}
}
set group_ports {}
dict for {group patterns} $groups {
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        if {![dict exists $port_clocks $name]} continue
        set clock [dict get $port_clocks $name]
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0 -clock $clock $port
            set_input_transition 20 $port
        } else {
            set_output_delay 0 -clock $clock $port
            set_load 10 $port
        }
        dict lappend group_ports $group $port
    }
}

# Time each port late and early
# Inputs into registers give setup and hold, and outputs from the clock their late and early arrival.
set report [open $::env(VIEW_REPORT) w]
set count 0
dict for {group ports} $group_ports {
    foreach port $ports {
        set name [get_full_name $port]
        set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach {check path_delay} {late max early min} {
            set path [lindex [find_timing_paths $direction $port -path_delay $path_delay] 0]
            set slack none
            if {$path ne ""} {
                set slack [format %.2f [sta::time_sta_ui [$path slack]]]
            }
            puts $report "$group $name $check $slack"
            incr count
        }
    }
    puts "views check model $side $corner: $group, [llength $ports] ports"
}
close $report
puts "views check model $side $corner: $count arcs timed"
