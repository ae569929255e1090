# Global placement

source [file join [file dirname [info script]] libraries.tcl]
read_db $build_dir/scan/scan_swap.odb
read_sdc constraints/flow.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* *x1p*_ASAP7_* *xp*_ASAP7_*}

# Place a register in the first free sites of its row, next to a west pin
# The row nearest the pin that starts at the core's edge is taken, and taps and end caps in it are stepped over.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [[$block getCoreArea] xMin]
set west_cells {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && [[$inst getBBox] xMin] < $core_left + 30 * $dbu} {
        lappend west_cells [$inst getBBox]
    }
}
proc place_at_west_pin {inst pin_y} {
    global block dbu core_left edge_flop_offset next_free west_cells
    set width [[$inst getMaster] getWidth]
    set nearest ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] != $core_left} continue
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $row
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "global placement: no row at the west edge for [$inst getName]"
    }
    set box [$nearest getBBox]
    set x [expr {[dict exists $next_free [$box yMin]] ? [dict get $next_free [$box yMin]] \
        : $core_left + round($edge_flop_offset * $dbu / [$nearest getSpacing]) * [$nearest getSpacing]}]
    foreach other $west_cells {
        if {[$other yMin] == [$box yMin] && [$other xMax] > $x && [$other xMin] < $x + $width} {
            set x [$other xMax]
        }
    }
    $inst setOrient [$nearest getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    dict set next_free [$box yMin] [expr {$x + $width}]
}

# Find the register behind a port, through buffers
proc port_register {net direction} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$direction eq "input" && [$iterm isInputSignal] && [regexp {^(SDFH|DFFHQN)} $master] \
            && [[$iterm getMTerm] getName] eq "D"} {
            return $inst
        }
        if {$direction eq "output" && [$iterm isOutputSignal]} {
            if {[regexp {^(SDFH|DFFHQN)} $master]} {
                return $inst
            }
            if {[regexp {^(BUF|INV)} $master]} {
                return [port_register [[$inst findITerm A] getNet] output]
            }
        }
    }
    return ""
}

# Pin the west capture registers and the ready register to the west pins
# With 612 ps of the cycle spent outside, an ingress port path leaves no room for wire, so these registers sit in the
# first free sites of the row of their pin and stay there.
set next_free {}
set pinned 0
foreach bterm [$block getBTerms] {
    if {![string match s_axis_t* [$bterm getName]]} continue
    set net [$bterm getNet]
    set register [port_register $net [expr {[$bterm getIoType] eq "OUTPUT" ? "output" : "input"}]]
    if {$register eq ""} {
        puts "global placement: no register at port [$bterm getName]"
        continue
    }
    if {[$register getPlacementStatus] eq "FIRM"} continue
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    place_at_west_pin $register [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    incr pinned
}
puts "global placement: $pinned registers pinned to the west edge"

# Buffer the inputs that meet logic
# The rule that picks them is shared with the floorplan, which sizes the outline for these buffers.
set buffered {}
foreach bterm [inputs_meeting_logic $block] {
    insert_buffer -buffer_cell $input_buffer_cell -net [get_nets [string map {[ \\[ ] \\]} [[$bterm getNet] getName]]] \
        -buffer_name input -net_name input
    lappend buffered [$bterm getName]
}
puts "global placement: [llength $buffered] inputs buffered: [join $buffered {, }]"

# Buffer the shift clock at its pin
# It feeds both clock muxes and is timed only in the test modes, so the tree builder, which sees it as data here,
# leaves it alone. A clock buffer of the tree's own kind drives both.
# Placement and repairs treat the mux inputs as clock gate enables and would rebuffer the net as data, so the pin's
# net, the buffer and its net are marked untouchable in the database, which every later stage reads.
insert_buffer -buffer_cell $scan_clock_buffer_cell -net [get_nets scan_clk] -buffer_name scan_clock -net_name scan_clk_buffered
set scan_clock_net [$block findNet scan_clk]
$scan_clock_net setDoNotTouch 1
foreach iterm [$scan_clock_net getITerms] {
    set buffer [$iterm getInst]
    $buffer setDoNotTouch 1
    [[$buffer findITerm Y] getNet] setDoNotTouch 1
}

# Keep the hash ring under its denser straps
# Its cells may not leave the hash region of the grid, which grows north, up to the bank row, where they would fill it
# past the placement density.
set hash_cells {}
set hash_area 0.0
foreach inst [$block getInsts] {
    set module [$inst getModule]
    if {$module ne "NULL" && [string match $hash_module* [$module getName]]} {
        lappend hash_cells $inst
        set hash_area [expr {$hash_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
}
if {[llength $hash_cells]} {
    set core [$block getCoreArea]
    lassign $hash_region west south east north
    set left [expr {[$core xMin] + round($west * [$core dx])}]
    set right [expr {[$core xMin] + round($east * [$core dx])}]
    set bottom [expr {[$core yMin] + round($south * [$core dy])}]
    set ceiling [$core yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
            set ceiling [expr {min($ceiling, [[$inst getBBox] yMin] - round($macro_halo * $dbu))}]
        }
    }
    set top [expr {max([$core yMin] + round($north * [$core dy]), $bottom + round($hash_area / $place_density / ($right - $left)))}]
    set top [expr {min($top, $ceiling)}]
    set region [odb::dbRegion_create $block hash_ring]
    odb::dbBox_create $region $left $bottom $right $top
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region hash_ring]
    foreach inst $hash_cells {
        $group addInst $inst
    }
    puts [format "global placement: %d hash ring cells, %.0f um2, kept in %.1f x %.1f um" [llength $hash_cells] \
        [expr {$hash_area / $dbu / $dbu}] [expr {double($right - $left) / $dbu}] [expr {double($top - $bottom) / $dbu}]]
}

# Keep the first row above the secret table empty
# The grid cannot place the vias from that row's VDD rail to M5 beside the table's halo, so over the table's width
# the rail is fed only along M1 and M2. Cells there showed the worst drop of a build without these measures.
set row_above ""
if {$hot_spot_measures} {
    set table_box [[$block findInst u_secret_ram.u_macro] getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= [$table_box yMax] + $halo && ($row_above eq "" || [$box yMin] < [$row_above yMin])} {
            set row_above $box
        }
    }
    # The taps of that row keep their sites, so the blockage is cut around them.
    set left [expr {[$table_box xMin] - $halo}]
    set right [expr {[$table_box xMax] + $halo}]
    set taps {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R" && [$box yMin] == [$row_above yMin]
                && [$box xMax] > $left && [$box xMin] < $right} {
            lappend taps [list [$box xMin] [$box xMax]]
        }
    }
    foreach tap [lsort -integer -index 0 $taps] {
        if {[lindex $tap 0] > $left} {
            odb::dbBlockage_create $block $left [$row_above yMin] [lindex $tap 0] [$row_above yMax]
        }
        set left [expr {max($left, [lindex $tap 1])}]
    }
    if {$right > $left} {
        odb::dbBlockage_create $block $left [$row_above yMin] $right [$row_above yMax]
    }
}

# Thin out the east strip between its VDD bumps
if {$hot_spot_measures} {
    lassign $east_bowl west south east north
    set east [expr {min($east, double([[$block getCoreArea] xMax]) / $dbu)}]
    set east_bowl_blockage [create_blockage -region [list $west $south $east $north] -max_density $east_bowl_density]
    puts "global placement: cells below $east_bowl_density% density in the east strip from ($west, $south) to ($east, $north) um"
}

# Spread the cells
global_placement -timing_driven -density $place_density -random_seed $place_seed
# The box's density bounds global placement alone; the legalizer would count the taps and end caps under it as faults.
if {$hot_spot_measures} {
    odb::dbBlockage_destroy $east_bowl_blockage
}

# Save the first placement
file mkdir $build_dir/place
write_db $build_dir/place/global.odb
