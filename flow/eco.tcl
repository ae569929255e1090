# Routed timing ECO

source [file join [file dirname [info script]] corners.tcl]

# Pick the round
# The first round repairs the routed layout under the flow's constraints. The second holds the scan shift paths
# between the core and ring trees, which run on one clock only in that mode, with the shift constraints loaded.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : "flow"}]
set source [dict get {flow fill/fill shift eco/eco} $round]
set target [dict get {flow eco/eco shift eco/shift} $round]
read_stage $build_dir/$source.odb 1 $round
set block [ord::get_db_block]
file mkdir $build_dir/eco
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$source.spef
}
report_stage "eco $round: before"

# Record each net's pins and where their cells stand
# A cell's threshold kind is left out, because the twins of the three kinds have the same pins.
proc net_signatures {} {
    global block
    set signatures {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] $master [$inst getLocation] [$inst getOrient]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}
set before [net_signatures]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
}

# Take out hold buffers that the routed paths no longer need
# The hold repairs at the clock tree and after global routing pad on estimated wires. On the layout of 27c332f two of
# their buffers stood in front of registers of the parser's name walk, 25 ps each at the slow corner, while the paths
# that they padded held by 26 ps at the fast corner once routed, and the walk kept 16 ps of setup against the 30 ps
# goal. A hold buffer that drives the data pin of a path under the setup margin, and no other pin, is taken out, and
# it goes back in unless the pin then keeps the hold margin and gains setup slack. A buffer with other loads is left,
# because the check reads the one pin.
proc hold_buffer_of {pin} {
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] != 1} {
        return ""
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        if {[regexp {^hold[0-9]+$} [get_full_name $inst]] && [regexp {^BUF} [get_property $inst ref_name]]} {
            return $inst
        }
    }
    return ""
}
proc unpad_setup_paths {} {
    global eco_setup_margin unpad_hold_margin
    set ends {}
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
            -slack_max $eco_setup_margin] {
        lappend ends [get_full_name [$path pin]]
    }
    set removed 0
    foreach name $ends {
        set pin [get_pins $name]
        while {[set buffer [hold_buffer_of $pin]] ne ""} {
            set buffer_name [get_full_name $buffer]
            set cell [get_property $buffer ref_name]
            set setup_before [get_property $pin slack_max]
            remove_buffers $buffer_name
            set setup_after [get_property $pin slack_max]
            set hold_after [get_property $pin slack_min]
            if {$hold_after < $unpad_hold_margin || $setup_after <= $setup_before} {
                insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name hold_back -net_name hold_back
                puts [format "eco flow: %s kept before %s (hold %.1f ps, setup %.1f ps without it)" $buffer_name \
                    $name $hold_after $setup_after]
                break
            }
            puts [format "eco flow: %s taken out before %s, setup %.1f to %.1f ps, hold %.1f ps" $buffer_name $name \
                $setup_before $setup_after $hold_after]
            incr removed
        }
    }
    puts "eco flow: $removed hold buffers taken out"
}

# Repair slew, setup and hold on the routed design
# Fillers make way for the new and resized cells, which are then legalized with the rest held in place.
remove_fillers
global_route -start_incremental
if {$round eq "flow"} {
    unpad_setup_paths
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin -max_passes 2
    repair_timing -hold -hold_margin 0 -max_buffer_percent 5
} else {
    # Pad only the ends that miss, since the resizer's hold repair in this mode also pads hundreds of scan paths that
    # already hold. Each end gets a buffer for every step of its shortfall, in one pass on the extracted parasitics.
    set misses {}
    foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $shift_hold_margin] {
        lappend misses [list [$path pin] [expr {$shift_hold_margin - [sta::time_sta_ui [$path slack]]}]]
    }
    set padded 0
    foreach miss $misses {
        lassign $miss pin shortfall
        set buffers [expr {max(1, int(ceil($shortfall / $shift_hold_step)))}]
        for {set count 0} {$count < $buffers} {incr count} {
            insert_buffer -buffer_cell $shift_hold_cell -load_pins [list $pin] -buffer_name hold_shift \
                -net_name hold_shift
        }
        puts [format "eco shift: %s short by %.1f ps, %d buffers" [get_full_name $pin] $shortfall $buffers]
        incr padded
    }
    puts "eco shift: $padded ends padded"
}
# Raise the threshold of cells with setup slack to spare
# A cell of the LVT or SLVT kind goes to its RVT twin, which has the same footprint and pins, so no net is routed
# again. Each swap is kept only if the worst setup slack at its outputs and at a register's data pin stays at or above
# the margin; cells are taken from the most slack down. Every cell on the way from a clock port to the registers, the
# clock gates among them, and the spares keep their kind, so that no clock arrival moves.
proc pin_setup_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "D"} continue
        set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
proc clock_cells {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(SDFH|DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
        lappend found [$inst getName]
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                lappend found {*}[clock_cells [$pin getNet]]
            }
        }
    }
    return $found
}
if {$round eq "flow"} {
    set on_clock {}
    foreach port {clk ring_clk scan_clk} {
        foreach name [clock_cells [[$block findBTerm $port] getNet]] {
            dict set on_clock $name 1
        }
    }
    set candidates {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base kind]} continue
        if {[$inst isDoNotTouch] || [dict exists $on_clock [$inst getName]]} continue
        set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
        if {$twin eq "NULL"} continue
        set slack [pin_setup_slack $inst]
        if {$slack >= $vt_recovery_margin} {
            lappend candidates [list $inst $twin $slack]
        }
    }
    set swapped 0
    foreach candidate [lsort -real -decreasing -index 2 $candidates] {
        lassign $candidate inst twin
        set master [$inst getMaster]
        $inst swapMaster $twin
        if {[pin_setup_slack $inst] < $vt_recovery_margin} {
            $inst swapMaster $master
        } else {
            incr swapped
        }
    }
    puts [format "eco flow: %d of %d cells with %.0f ps of setup slack to spare moved to RVT" $swapped \
        [llength $candidates] $vt_recovery_margin]

    # Lower the threshold of registers that end paths under the margin
    # Its SLVT twin's shorter setup time and clock-to-output delay help the path into the register and, where the
    # register's own output starts the next path of a loop (the parser's name walk), that one too. A swap stays only
    # if the worst setup slack at the register's pins improves.
    set by_name {}
    foreach inst [$block getInsts] {
        dict set by_name [string map {\\ {}} [$inst getName]] $inst
    }
    set lowered 0
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
            -slack_max $eco_setup_margin] {
        set name [get_full_name [[$path pin] instance]]
        if {![dict exists $by_name $name]} continue
        set inst [dict get $by_name $name]
        if {[$inst isDoNotTouch]} continue
        set master [$inst getMaster]
        if {![regexp {^(SDFH\w+)_ASAP7_75t_(R|L)$} [$master getName] -> base kind]} continue
        set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$twin eq "NULL"} continue
        set slack_before [pin_setup_slack $inst]
        $inst swapMaster $twin
        if {[pin_setup_slack $inst] <= $slack_before} {
            $inst swapMaster $master
        } else {
            incr lowered
        }
    }
    puts "eco flow: $lowered registers under the margin moved to SLVT"
    report_stage "eco flow: threshold recovery"

    # Repair hold again
    # An SLVT register's shorter clock-to-output delay takes hold slack from the paths that it starts: in run m19 the
    # swap of u_ingress.capture_data[177] left the scan-in path to entry0[172] 0.46 ps short at the fast corner.
    # Refusing such swaps instead (run m21) refused one, and keeps a register slower than the setup repair chose; this
    # repair keeps every swap and pads the paths that miss. The buffers go in before the cells are legalized and the
    # changed nets routed below.
    if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} {
        repair_timing -hold -hold_margin 0 -max_buffer_percent 5
        report_stage "eco flow: hold repaired after the threshold swaps"
    }
}

# Bring the logic cells within the spare reach
# Every logic cell must lie within the specification's reach of a spare of each type. The clusters follow the placement,
# but the hold repairs after them put buffers beside the pins that they pad, which at a port can lie beyond every
# cluster: release 3.0 had three hold buffers on a scan output 26 to 27 um from the nearest AO21 and OA21 spares. A
# cell that lies beyond the reach, or a cell of this round beyond the reach less a margin for the legalizer, steps
# straight toward the centre of the nearest cluster until it is within the reach less that margin, and is legalized
# below with the new cells. A buffer that pads a hold miss only gains delay by the move.
set reach_margin 2.0
set dbu [$block getDbUnitsPerMicron]
proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set spares_by_type {}
set cluster_points {}
foreach inst [$block getInsts] {
    if {![regexp "^(${spare_prefix}\\d+)_(\\w+)_\\d+\$" [$inst getName] -> cluster type]} continue
    if {$type eq "tie"} continue
    dict lappend spares_by_type $type [cell_centre $inst]
    dict lappend cluster_points $cluster [cell_centre $inst]
}
if {[dict size $spares_by_type] == 0} {
    error "eco $round: no spare cells found"
}
# Each cluster's centre and the distance from it to its farthest spare, which bound the reach of a point from above
set clusters {}
dict for {cluster points} $cluster_points {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set centre_x [expr {$sum_x / [llength $points]}]
    set centre_y [expr {$sum_y / [llength $points]}]
    set radius 0.0
    foreach point $points {
        set radius [expr {max($radius, hypot([lindex $point 0] - $centre_x, [lindex $point 1] - $centre_y))}]
    }
    lappend clusters [list $centre_x $centre_y $radius]
}
# Farthest distance in um from a point, in database units, to the nearest spare of each type
proc spare_reach_of {x y} {
    global spares_by_type dbu
    set farthest 0.0
    dict for {type points} $spares_by_type {
        set nearest 1e30
        foreach point $points {
            set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        set farthest [expr {max($farthest, $nearest)}]
    }
    return [expr {$farthest / $dbu}]
}
set limit [expr {$spare_reach - $reach_margin}]
set pulled {}
set new_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [string match ${spare_prefix}* [$inst getName]]} continue
    set new [expr {![dict exists $masters [$inst getName]]}]
    if {$new} {
        lappend new_cells $inst
    } elseif {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set threshold [expr {$new ? $limit : $spare_reach}]
    lassign [cell_centre $inst] x y
    set bound 1e30
    set goal {}
    set nearest 1e30
    foreach cluster $clusters {
        lassign $cluster centre_x centre_y radius
        set distance [expr {hypot($centre_x - $x, $centre_y - $y)}]
        set bound [expr {min($bound, ($distance + $radius) / $dbu)}]
        if {$distance < $nearest} {
            set nearest $distance
            set goal [list $centre_x $centre_y]
        }
    }
    if {$bound <= $threshold} continue
    set reach [spare_reach_of $x $y]
    if {$reach <= $threshold} continue
    set step [expr {0.25 * $dbu / $nearest}]
    set moved_x $x
    set moved_y $y
    for {set fraction $step} {$fraction <= 1.0 && [spare_reach_of $moved_x $moved_y] > $limit} \
            {set fraction [expr {$fraction + $step}]} {
        set moved_x [expr {$x + $fraction * ([lindex $goal 0] - $x)}]
        set moved_y [expr {$y + $fraction * ([lindex $goal 1] - $y)}]
    }
    lassign [$inst getLocation] left bottom
    $inst setLocation [expr {round($left + $moved_x - $x)}] [expr {round($bottom + $moved_y - $y)}]
    puts [format "eco %s: %s moved %.1f um toward the nearest spare cluster, reach %.1f um to %.1f um" $round \
        [$inst getName] [expr {hypot($moved_x - $x, $moved_y - $y) / $dbu}] $reach [spare_reach_of $moved_x $moved_y]]
    dict set pulled [$inst getName] $inst
}
puts "eco $round: [llength $new_cells] new cells, [dict size $pulled] cells moved within the spare reach"

set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && ![dict exists $pulled $name]
        && [dict get $masters $name] eq [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
set farthest 0.0
foreach inst [concat $new_cells [dict values $pulled]] {
    set farthest [expr {max($farthest, [spare_reach_of {*}[cell_centre $inst]])}]
}
puts [format "eco %s: new and moved cells within %.1f um of a spare of each type once legalized" $round $farthest]

# Reroute each net whose pins changed or moved
set touched 0
set after [net_signatures]
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
puts "eco $round: $touched nets rerouted"
global_route -end_incremental
detailed_route -output_drc $build_dir/eco/$round.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set markers 0
if {[file exists $build_dir/eco/$round.drc.rpt]} {
    set report [open $build_dir/eco/$round.drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
puts "eco $round: $markers routing violations"
puts "eco $round: [check_antennas -report_file $build_dir/eco/$round.antenna.rpt] antenna violations"

# Fill again
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Save the final layout and netlist
write_db $build_dir/$target.odb
write_def $build_dir/$target.def
write_verilog $build_dir/$target.v

# Time the final layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$target.spef
report_stage "eco $round: after"
report_check_types -max_slew -max_capacitance -max_fanout -violators
