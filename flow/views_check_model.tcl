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

# Take the clocks, case analysis and derates of the functional mode
# Port delays, drive and load are set below, the same on both sides. The macros' own derates are left out, since the
# model holds the macros' delays inside its arcs.
set sdc [open $::env(VIEW_SDC)]
set lines [split [read $sdc] \n]
close $sdc
set port_clocks {}
foreach line $lines {
    if {[regexp {^(create_clock|set_propagated_clock|set_case_analysis) } $line]
        || [regexp {^set_timing_derate -(early|late) [0-9.]+$} $line]} {
        eval $line
    } elseif {[regexp {^set_(input|output)_delay .* -clock \[get_clocks \{([^\}]+)\}\] .*\[get_ports \{([^\}]+)\}\]$} \
        $line -> direction clock port]} {
        dict set port_clocks $port $clock
    }
}

# Time a few arcs of each kind
# Inputs into registers are timed for setup and hold, and outputs from the clock for their late and early arrival.
set inputs {s_axis_tvalid s_axis_tdata[0] s_axis_tlast pass_axis_tready sec_time[3] ring_in_valid}
set outputs {s_axis_tready pass_axis_tvalid reply_axis_tdata[7] pass_axis_tdata[100] ring_out_valid}
foreach port [concat $inputs $outputs] {
    set clock [dict get $port_clocks $port]
    if {$port in $inputs} {
        set_input_delay 0 -clock $clock [get_ports $port]
        set_input_transition 20 [get_ports $port]
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
        set_load 10 [get_ports $port]
    }
}
set report [open $::env(VIEW_REPORT) w]
foreach port [concat $inputs $outputs] {
    foreach {check path_delay} {late max early min} {
        if {$port in $inputs} {
            set paths [find_timing_paths -from [get_ports $port] -path_delay $path_delay]
        } else {
            set paths [find_timing_paths -to [get_ports $port] -path_delay $path_delay]
        }
        set slack none
        if {[llength $paths]} {
            set slack [format %.2f [sta::time_sta_ui [[lindex $paths 0] slack]]]
        }
        puts $report "$port $check $slack"
        puts "views check model $side: $port $check slack $slack"
    }
}
close $report
