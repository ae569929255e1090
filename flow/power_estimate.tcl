# Power estimate of a layout stage

source [file join [file dirname [info script]] settings.tcl]

# Read the typical corner
# The macros' power views carry their pins alone; their fixed power is added to the table afterwards.
foreach vt {RVT LVT SLVT} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]] {
        if {[string match *_250407* $file]} continue
        read_liberty $file
    }
}
foreach macro $macro_masters {
    read_liberty $::env(POWER_LIBS)/$macro.lib
}

# Read the stage and its constraints
# Behind the tree the clocks are propagated, so the tree's buffers and the clock gates carry their own waveforms.
set stage $::env(POWER_STAGE)
read_db $::env(POWER_ODB)
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc constraints/func.sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Read the final layout's extraction, or estimate the wires from placement before routing
# The clock wires are estimated on M5, as the clock tree stage does.
if {$stage eq "final"} {
    read_spef $::env(POWER_SPEF)
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Annotate the virus window's activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_power -digits 4

# Sort the cells into macros, registers and clock network cells
# The timer counts the macros among the registers, so they are sorted out first. A cell belongs to the clock network when one of its outputs carries a clock: the tree's buffers and inverters, the
# clock gates and the clock muxes.
set registers [all_registers -cells]
set register_names [dict create]
foreach inst $registers {
    dict set register_names [get_full_name $inst] 1
}
set clock_cells [dict create]
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
        dict set clock_cells [get_full_name [$pin instance]] 1
    }
}
puts "power estimate: [dict size $register_names] registers, [dict size $clock_cells] clock network cells"

# Write each leaf cell's power
set scene [sta::cmd_scene]
set powers [dict create]
foreach inst [sta::network_leaf_instances] {
    dict set powers [get_full_name $inst] [sta::instance_power $inst $scene]
}

# Write every signal pin's net and activity
# The net is the database's flat one, since the timer names a net inside a kept module by its local name. Pins
# without a net are left out. The origin is saif where the activity came from the window's file.
set pins [open $::env(POWER_PINS) w]
puts $pins "instance\tpin\tdirection\tnet\tdensity\tduty\torigin"
set annotated 0
set counted 0
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    foreach pin [get_pins -of_objects $inst] {
        set net [$pin net]
        if {$net eq "NULL" || [$pin is_pwr_gnd]} continue
        lassign [get_property $pin activity] density duty origin
        incr counted
        if {$origin in {saif user}} {
            incr annotated
        }
        puts $pins [join [list $name [get_property $pin lib_pin_name] [get_property $pin direction] \
            [[[sta::sta_to_db_pin $pin] getNet] getName] $density $duty $origin] \t]
    }
}
close $pins
puts "power estimate: $annotated of $counted pins annotated"

# Stop when the window's file misses more than 1% of the pins
# Such a file belongs to another netlist or scope, and the timer would fill the gap with its default activity.
if {$annotated < 0.99 * $counted} {
    puts "power estimate: FAIL the activity file misses [expr {$counted - $annotated}] pins"
    exit 1
}

# Take the registers' clock pins nearly still and read their internal power again
# The clock pin keeps a tiny density rather than none, because the timer shares an output's internal power among
# its related inputs by their densities, and a still clock would take the outputs' share away as well.
set clock_pins {}
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
            lappend clock_pins $pin
        }
    }
}
set_power_activity -pins $clock_pins -density 1e-9 -duty 0.5
set still [dict create]
foreach inst $registers {
    dict set still [get_full_name $inst] [lindex [sta::instance_power $inst $scene] 0]
}
puts "power estimate: [llength $clock_pins] register clock pins"

# Write the table of instances
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tkind\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_pin_w"
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    set kind logic
    if {$cell in $macro_masters} {
        set kind macro
    } elseif {[dict exists $register_names $name]} {
        set kind register
    } elseif {[dict exists $clock_cells $name]} {
        set kind clock
    }
    lassign [dict get $powers $name] internal switching leakage total
    set clock_pin 0.0
    if {$kind eq "register"} {
        set clock_pin [expr {$internal - [dict get $still $name]}]
    }
    puts $table [join [list [string map {\\ {}} $name] $cell $kind $internal $switching $leakage $total $clock_pin] \t]
}
close $table
