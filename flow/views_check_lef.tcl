# Read-back of the abstract

source [file join [file dirname [info script]] settings.tcl]
set lef_file $::env(VIEW_LEF)
set def_file $::env(VIEW_DEF)

# Take the die and the pin names from the final layout
set def [open $def_file]
set def_pins {}
set in_pins 0
while {[gets $def line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} continue
    if {[string match "PINS *" $line]} {
        set in_pins 1
    } elseif {[string match "END PINS*" $line]} {
        break
    } elseif {$in_pins && [regexp {^\s*- (\S+)} $line -> name]} {
        lappend def_pins $name
    }
}
close $def
set die_width [expr {double($x1 - $x0) / $def_units}]
set die_height [expr {double($y1 - $y0) / $def_units}]

# Read the abstract into an empty design
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $lef_file
set master [[ord::get_db] findMaster dsv_guard]
if {$master eq "NULL"} {
    error "views check lef: $lef_file holds no macro dsv_guard"
}
set failures {}

# Compare the size with the die
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    lappend failures "size $width x $height um, die $die_width x $die_height um"
}

# Compare the pins, each with a shape
set lef_pins {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    lappend lef_pins $name
    set shapes 0
    foreach mpin [$mterm getMPins] {
        incr shapes [llength [$mpin getGeometry]]
    }
    if {$shapes == 0} {
        lappend failures "pin $name has no shape"
    }
}
foreach name $def_pins {
    if {$name ni $lef_pins} {
        lappend failures "pin $name of the layout is missing"
    }
}
foreach name $lef_pins {
    if {$name ni $def_pins} {
        lappend failures "pin $name is not in the layout"
    }
}

# Count the obstructions by layer
set obstruction_layers {}
foreach box [$master getObstructions] {
    dict incr obstruction_layers [[$box getTechLayer] getName]
}
if {[dict size $obstruction_layers] == 0} {
    lappend failures "no obstructions"
}

puts "views check lef: $width x $height um (die $die_width x $die_height um), [llength $lef_pins] pins\
    ([llength $def_pins] in the layout), obstructions [dict keys $obstruction_layers]"
foreach failure [lrange $failures 0 19] {
    puts "views check lef: FAIL $failure"
}
if {[llength $failures]} {
    error "views check lef: [llength $failures] faults in $lef_file"
}
puts "views check lef: pass"
