# ECO 1 on the routed layout

source [file join [file dirname [info script]] corners.tcl]

# Pick the step
# Each step starts from the database that the one before saved, so that the stage can be restarted at any of them.
# The release's layout is read from FLOW_BUILD and the ECO's files go to ECO_BUILD. The routed step is saved as the
# ECO's fill stage, which the release's timing repair rounds then take up.
set eco_dir $::env(ECO_BUILD)
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "import"}]
set source [dict get [list import $build_dir/final/dsv_guard.odb place $eco_dir/stage/import.odb \
    route $eco_dir/stage/place.odb repair $eco_dir/stage/route.odb] $step]
read_stage $source 1
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file mkdir $eco_dir/stage

# Padding of the ECO's cells in sites, and the setup margin of the routed repair in ps
set padding_sites 3
set repair_setup_margin 5

# Database name of a cell that synthesis named
# The netlist's escaped names keep their brackets escaped in the database.
proc layout_name {name} {
    string map {[ \\[ ] \\]} $name
}

# Find a cell by the name that synthesis gave it
proc find_inst {name} {
    global block
    set inst [$block findInst [layout_name $name]]
    if {$inst eq "NULL"} {
        error "eco1: no cell $name in the layout"
    }
    return $inst
}

# Resolve one connection of the patch to a net of the layout
proc patch_net {reference} {
    global block made_nets
    lassign $reference kind name pin
    switch $kind {
        made { return [dict get $made_nets $name] }
        register { return [[[find_inst $name] findITerm $pin] getNet] }
        port { return [[$block findBTerm $name] getNet] }
        net {
            if {[dict exists $::outside_nets $name]} {
                return [dict get $::outside_nets $name]
            }
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco1: no net $name in the layout"
            }
            return $net
        }
    }
}

# Route the nets without wires, and go on from the wires while violations are left and their count falls
proc route_changed {report} {
    set markers ""
    for {set call 1} {$call <= 3} {incr call} {
        detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
        set last $markers
        set markers 0
        if {[file exists $report]} {
            set file [open $report]
            set markers [regexp -all -line {^\s*violation type} [read $file]]
            close $file
        }
        puts "eco1: $markers routing violations after call $call"
        if {$markers == 0 || ($last ne "" && $markers >= $last)} break
    }
    return $markers
}

# Fill and save a routed layout with its netlist and extraction
# The database and DEF are written ahead of extraction, which drops the router's patches.
proc save_routed {path} {
    global platform_dir
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement -verbose
    file mkdir [file dirname $path]
    write_db $path.odb
    write_def $path.def
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $path.spef
}

# Legalize the free cells with every unchanged one held
# The free cells get padding on each side. Without it the new cones piled up beside the counter block, and on
# release 1.1 the router left 3,960 violations there (more nets than tracks). With hold_new 0 the ECO's own cells
# move too, even where their masters did not change.
proc legalize {hold_new} {
    global block masters
    set held {}
    set free {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
                && [dict get $masters $name] eq [[$inst getMaster] getName]
                && ($hold_new || (![string match eco1_* $name] && [$inst getId] < $::first_new_id))} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        } elseif {![$inst isFixed]} {
            lappend free $inst
        }
    }
    set_placement_padding -instances $free -left $::padding_sites -right $::padding_sites
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# Drop the wires of the named signal nets, for the incremental router to route again
proc reroute {names} {
    global block
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "eco1 net: $name"
        incr count
    }
    return $count
}

# Nets whose pins or cells the step changes, by name
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] 1
    }
}

if {$step eq "import"} {
    source $eco_dir/patch/patch.tcl
    set touched {}

    # Split each changed input of a kept module from its driver
    # The net at the module's pin keeps its name, because the module's own netlist refers to it by that name, and
    # becomes the new gate's output. Its driver and its loads outside the module go to a net of their own, which the
    # patch then reads wherever it reads the old net.
    set outside_nets {}
    set module_nets {}
    foreach entry $eco_module_inputs {
        lassign $entry instance pin name made
        set boundary [$block findNet [layout_name $name]]
        if {$boundary eq "NULL" || [llength [$boundary getBTerms]]} {
            error "eco1: input $pin of $instance is on no inner net of the layout"
        }
        set outside [odb::dbNet_create $block "eco1_outside_[$boundary getId]"]
        foreach iterm [$boundary getITerms] {
            if {![string match "$instance/*" [[$iterm getInst] getName]]} {
                $iterm disconnect
                $iterm connect $outside
            }
        }
        touch $boundary
        touch $outside
        dict set outside_nets $name $outside
        dict set module_nets $made $boundary
        puts "eco1: input $pin of $instance split from [$outside getName]"
    }

    # Make the patch's nets
    set made_nets {}
    foreach name $eco_nets {
        if {[dict exists $module_nets $name]} {
            dict set made_nets $name [dict get $module_nets $name]
        } else {
            dict set made_nets $name [odb::dbNet_create $block $name]
        }
    }

    # Add the new registers as scan flops, their clock and scan pins filled in at placement
    set added {}
    foreach entry $eco_registers_added {
        lassign $entry name master data
        # Take the scan twin, as the scan swap does: DFFHQN and SDFH share size, threshold and clock edge
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
            error "eco1: no scan twin of $master"
        }
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set inst [odb::dbInst_create $block $twin [layout_name $name]]
        [$inst findITerm QN] connect [odb::dbNet_create $block "eco1_q_[$inst getId]"]
        lappend added [list $inst $data]
    }

    # Copy the gates
    set gates {}
    foreach entry $eco_gates {
        lassign $entry name master pins
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        lappend gates [list $inst $pins]
    }
    foreach entry $gates {
        lassign $entry inst pins
        foreach {pin reference} $pins {
            set net [patch_net $reference]
            [$inst findITerm $pin] connect $net
            touch $net
        }
    }
    foreach entry $added {
        lassign $entry inst data
        set net [patch_net $data]
        [$inst findITerm D] connect $net
        touch $net
    }

    # Feed the changed registers from their new cones
    set dropped {}
    foreach entry $eco_registers_changed {
        lassign $entry name data
        set pin [[find_inst $name] findITerm D]
        set old [$pin getNet]
        $pin disconnect
        lappend dropped $old
        touch $old
        set net [patch_net $data]
        $pin connect $net
        touch $net
    }

    # Sweep the gates that drive nothing any more
    # Only the fan-in of the pins just freed is swept, so that loose ends of the release stay as they were. Nets wait
    # in the list by name, since one may be destroyed before its turn.
    set swept 0
    set dropped [lmap net $dropped { $net getName }]
    while {[llength $dropped]} {
        set net [$block findNet [lindex $dropped 0]]
        set dropped [lrange $dropped 1 end]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq ""} continue
        set master [[$driver getMaster] getName]
        if {[$driver isBlock] || [regexp {^(SDFH|DFF|ICG|TAP|FILLER|DECAP|TIE)} $master]} continue
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && ![$iterm isOutputSignal] && ![$input isSpecial]} {
                lappend dropped [$input getName]
                touch $input
            }
        }
        puts "eco1 swept: [$driver getName] ($master)"
        odb::dbInst_destroy $driver
        if {[llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
        incr swept
    }
    puts [format "eco1: %d registers added, %d gates copied, %d registers fed anew, %d gates swept" [llength $added] \
        [llength $gates] [llength $eco_registers_changed] $swept]
    global_connect
    set names [open $eco_dir/stage/import.nets w]
    puts $names [join [dict keys $touched] \n]
    close $names
    write_db $eco_dir/stage/import.odb
}

if {$step eq "place"} {
    # Find the counter block and the new cells
    set left {}
    set bottom {}
    set right {}
    set top {}
    set counters {}
    set new_cells {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || ![$inst isPlaced]} {
            lappend new_cells $inst
            continue
        }
        if {[string match "u_reg_ring.u_regs.counter*" [$inst getName]]} {
            lappend counters $inst
        }
    }
    set xs [lsort -integer [lmap inst $counters { [$inst getBBox] xCenter }]]
    set ys [lsort -integer [lmap inst $counters { [$inst getBBox] yCenter }]]
    set x [lindex $xs [expr {[llength $xs] / 2}]]
    set y [lindex $ys [expr {[llength $ys] / 2}]]
    puts [format "eco1: %d new cells, started at the counter block at %.1f %.1f um" [llength $new_cells] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

    # Clock the new flops from the leaf buffer nearest them on the counters' tree
    # The counters run behind the clock control's gate, so their leaves are the ones to share.
    # Only leaves that already clock a counter are taken, so that the new flops see the old ones' latency.
    set leaf_nets {}
    foreach inst $counters {
        dict set leaf_nets [[[$inst findITerm CLK] getNet] getName] 1
    }
    set leaves {}
    foreach name [dict keys $leaf_nets] {
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend leaves [list $net [[$iterm getInst] getBBox]]
            }
        }
    }

    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # Set each new cell down at the mean place of the cells that it connects to
    # New cells start at the counter block and take their places in a few rounds, so that a chain of new gates spreads
    # out between the registers and the read multiplexer that it joins instead of piling up on one spot.
    remove_fillers
    set places {}
    foreach inst $new_cells {
        dict set places [$inst getName] [list $x $y]
    }
    for {set round 0} {$round < 4} {incr round} {
        foreach inst $new_cells {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    if {[dict exists $places [$neighbour getName]]} {
                        lassign [dict get $places [$neighbour getName]] other_x other_y
                    } else {
                        set box [$neighbour getBBox]
                        set other_x [$box xCenter]
                        set other_y [$box yCenter]
                    }
                    set sum_x [expr {$sum_x + $other_x}]
                    set sum_y [expr {$sum_y + $other_y}]
                    incr count
                }
            }
            if {$count} {
                dict set places [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
            }
        }
    }
    foreach inst $new_cells {
        $inst setLocation {*}[dict get $places [$inst getName]]
        $inst setPlacementStatus PLACED
    }

    # Legalize the new cells with every other cell held
    set ::first_new_id [tcl::mathfunc::min {*}[lmap inst $new_cells { $inst getId }]]
    legalize 0

    # Hang each new flop on its nearest leaf and the scan enable of its nearest neighbour
    set flops [lmap inst $new_cells { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
    foreach flop $flops {
        set box [$flop getBBox]
        set best ""
        foreach leaf $leaves {
            lassign $leaf net driver
            set distance [expr {abs([$driver xCenter] - [$box xCenter]) + abs([$driver yCenter] - [$box yCenter])}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        [$flop findITerm CLK] connect $best
        puts "eco1 clock: [$flop getName] from [$best getName]"
    }

    # Trace every chain from its scan input to its scan output
    # Between two links a chain passes only buffers and inverters (hold pads and the repair's pairs), so each search
    # crosses those alone.
    proc chain_next {net} {
        set nets [list $net]
        set found {}
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    lappend found port
                }
            }
            foreach iterm [$net getITerms] {
                set pin [[$iterm getMTerm] getName]
                set master [[[$iterm getInst] getMaster] getName]
                if {$pin eq "SI" && [string match SDFH* $master]} {
                    lappend found [$iterm getInst]
                } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
                    lappend nets [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        return $found
    }
    proc trace_chains {} {
        global block
        set chains {}
        set chain 0
        while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
            set net [$port getNet]
            set members {}
            while {1} {
                set next [chain_next $net]
                if {[llength $next] != 1} {
                    set ends [lmap item $next { expr {$item eq "port" ? $item : [$item getName]} }]
                    error "eco1: chain $chain forks or ends at [$net getName]: $ends"
                }
                if {$next eq "port"} break
                lappend members $next
                set net [[$next findITerm QN] getNet]
            }
            lappend chains $members
            incr chain
        }
        return $chains
    }
    set chains [trace_chains]

    # Splice each new flop into the shortest core chain, ahead of that chain's flop nearest it
    # The core chains stay within one flop of each other, as the stitching made them; the ring chain is left alone.
    # The new flop takes that flop's scan input, which may come from a hold buffer, and feeds it in turn.
    set core_chains [expr {[llength $chains] - $scan_chains_ring}]
    foreach flop $flops {
        set shortest 0
        for {set chain 1} {$chain < $core_chains} {incr chain} {
            if {[llength [lindex $chains $chain]] < [llength [lindex $chains $shortest]]} {
                set shortest $chain
            }
        }
        set box [$flop getBBox]
        set best ""
        foreach inst [lindex $chains $shortest] {
            set other [$inst getBBox]
            set distance [expr {abs([$other xCenter] - [$box xCenter]) + abs([$other yCenter] - [$box yCenter])}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        set next [$best findITerm SI]
        set link [$next getNet]
        $next disconnect
        $next connect [[$flop findITerm QN] getNet]
        [$flop findITerm SI] connect $link
        [$flop findITerm SE] connect [[$best findITerm SE] getNet]
        lset chains $shortest [linsert [lindex $chains $shortest] 0 $flop]
        puts [format "scan stitch: %s into chain %d ahead of %s, %.1f um away" [$flop getName] $shortest [$best getName] \
            [expr {double($best_distance) / $dbu}]]
    }

    # Count each chain again, for the scan flush
    set chain 0
    foreach members [trace_chains] {
        puts "scan stitch: chain $chain holds [llength $members] flops"
        incr chain
    }

    # Repair setup on the new paths by placement estimates
    # The copied cones keep the sizes and thresholds that synthesis gave them, which miss the clock by up to 1.1 ns on
    # placement estimates. With threshold swaps allowed the repair also swaps cells of the release well away from
    # those paths (28,181 of them on release 1.1), and every cell that it changes is legalized with the new cells.
    estimate_parasitics -placement
    report_stage "eco1: placed"
    repair_design
    repair_timing -setup -setup_margin 10 -max_passes 6 -sequence {size buffer swap vt_swap} -skip_size_down
    legalize 0
    estimate_parasitics -placement
    report_stage "eco1: repaired"
    set new_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
                || [$inst getId] >= $::first_new_id} {
            lappend new_cells $inst
        }
    }

    # Record the nets of the new cells and of the links just spliced, for the router
    set names [open $eco_dir/stage/place.nets w]
    foreach inst $new_cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                puts $names [[$iterm getNet] getName]
            }
        }
    }
    close $names

    global_connect
    check_placement -verbose
    write_db $eco_dir/stage/place.odb
}

if {$step eq "route"} {
    # Reroute each net that the import or the placement touched
    # The placement's list holds every net on a new cell, clock leaves and scan links included.
    global_route -start_incremental
    set listed {}
    foreach file {import place} {
        set names [open $eco_dir/stage/$file.nets]
        lappend listed {*}[split [string trim [read $names]] \n]
        close $names
    }
    puts "eco1: [reroute [lsort -unique $listed]] nets rerouted"
    global_route -end_incremental
    puts "eco1: [route_changed $eco_dir/stage/route.drc.rpt] routing violations"
    puts "eco1: [check_antennas -report_file $eco_dir/stage/route.antenna.rpt] antenna violations"
    save_routed $eco_dir/stage/route
}

if {$step eq "repair"} {
    # Repair setup on the routed layout by threshold swaps alone
    # The release's repair round that follows has a single routing call, which on release 1.1 left 724 violations in
    # the congested read multiplexer after it had resized and buffered the ECO's routed paths. A swap keeps the cell's
    # footprint and pins, so its nets keep their wires, and the round is left little to change.
    foreach corner {slow fast} {
        read_spef -corner $corner $eco_dir/stage/route.spef
    }
    report_stage "eco1: routed"
    proc pin_places {} {
        global block
        set places {}
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} continue
            set pins {}
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set footprint [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName] $footprint [$inst getLocation]"
            }
            dict set places [$net getName] [lsort $pins]
        }
        return $places
    }
    set before [pin_places]
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $repair_setup_margin -max_passes 10 -sequence {vt_swap} -match_cell_footprint

    # Legalize the new and resized cells with the rest held, padded as in the placement
    legalize 1

    # Reroute each net whose pins changed or moved
    set changed {}
    dict for {name pins} [pin_places] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed $name
        }
    }
    puts "eco1: [reroute $changed] nets rerouted in the repair"
    global_route -end_incremental
    puts "eco1: [route_changed $eco_dir/stage/repair.drc.rpt] routing violations"
    puts "eco1: [check_antennas -report_file $eco_dir/stage/repair.antenna.rpt] antenna violations"

    # Save the repaired layout as the ECO's fill stage
    save_routed $eco_dir/fill/fill
    report_stage "eco1: repaired on the routes"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
