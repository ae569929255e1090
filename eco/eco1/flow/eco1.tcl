# ECO 1 on the routed layout

source [file join [file dirname [info script]] corners.tcl]

# Pick the step
# Each step starts from the database that the one before saved, so that the stage can be restarted at any of them.
# The release's layout is read from FLOW_BUILD and the ECO's files go to ECO_BUILD. The shift step saves the ECO's
# final layout where the release's shift round saves its own, and the final copy, GDS and views follow from there.
set eco_dir $::env(ECO_BUILD)
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "import"}]
set source [dict get [list import $build_dir/final/dsv_guard.odb place $eco_dir/stage/import.odb \
    route $eco_dir/stage/place.odb repair $eco_dir/stage/route.odb shift $eco_dir/stage/repair.odb] $step]
read_stage $source 1 [expr {$step eq "shift" ? "shift" : "flow"}]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file mkdir $eco_dir/stage $eco_dir/eco

# Placement spacing of the new cells in sites, and the repair's margins in ps
set padding_sites 2
set repair_setup_margin 5
set repair_hold_margin 3
set repair_rounds 4

# Tile of the track usage map in um, and the weights in um of its usage and of the new cells' share of a tile
set usage_tile 5.4
set usage_weight 10.0
set crowd_weight 40.0
# The new cells take at most this share of a tile's area: at 0.37 the counter block's tiles left the router 476
# violations after the repair on release 1.1, and at 0.12 767 in the second repair round.
set crowd_limit 0.10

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
# Where the count stops falling, the signal nets named in the violations lose their wires and are routed again from
# new guides, release nets too, twice at most.
proc route_changed {report} {
    global block
    set markers ""
    set ripped 0
    for {set call 1} {$call <= 6} {incr call} {
        detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
        set last $markers
        set markers 0
        set named {}
        if {[file exists $report]} {
            set file [open $report]
            set text [read $file]
            close $file
            set markers [regexp -all -line {^\s*violation type} $text]
            foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
                dict set named $name 1
            }
        }
        puts "eco1: $markers routing violations after call $call"
        if {$markers == 0} break
        if {$last ne "" && $markers >= $last} {
            if {$ripped == 2} break
            incr ripped
            set names [lmap name [dict keys $named] { expr {$name in {VDD VSS} ? [continue] : $name} }]
            global_route -start_incremental
            puts "eco1: [reroute $names] nets named in the violations routed again"
            global_route -end_incremental
            set markers ""
        }
    }
    return $markers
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

# Read a list of names that an earlier step wrote
proc read_names {path} {
    set file [open $path]
    set names [split [string trim [read $file]] \n]
    close $file
    return $names
}

# The release's cells and their masters, as the import found them
proc release_masters {} {
    global eco_dir
    set masters {}
    foreach line [read_names $eco_dir/stage/release.cells] {
        dict set masters [lindex $line 0] [lindex $line 1]
    }
    return $masters
}

# Fillers, by name, master, place and orientation
proc fillers {} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} {
            lappend found [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $found
}

# Put back each filler that no new cell stands on, then fill what is left
# Only fill under a new cell leaves the layout; the gaps beside the new cells get fresh fillers.
proc restore_fillers {saved} {
    global block db
    set taken {}
    foreach inst [$block getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set restored 0
    foreach filler $saved {
        lassign $filler name master x y orient
        set width [[$db findMaster $master] getWidth]
        set clear 1
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                if {[lindex $span 0] < $x + $width && $x < [lindex $span 1]} {
                    set clear 0
                    break
                }
            }
        }
        if {!$clear} continue
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    puts "eco1: [llength $saved] fillers before, $restored put back"
}

# Read the release's track usage per tile
# A tile's cost is the mean usage of M2 to M5 by the release's wires, from scripts/route_usage.py.
proc read_usage {} {
    global eco_dir usage_tile usage tile dbu
    set usage {}
    set file [open $eco_dir/stage/usage.csv]
    gets $file
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        set key [expr {int(round([lindex $fields 0] / $usage_tile))}],[expr {int(round([lindex $fields 1] / $usage_tile))}]
        dict set usage $key [lindex $fields end]
    }
    close $file
    set tile [expr {round($usage_tile * $dbu)}]
}

# Find the free sites of each row
# A site is free where only fill stands. Macros keep their halo clear, as the placer keeps it.
proc find_free_sites {} {
    global block dbu macro_halo free row_orient row_ys row_height site_width
    set halo [expr {round($macro_halo * $dbu)}]
    set taken {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [string match FILLER* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set margin [expr {[$inst isBlock] ? $halo : 0}]
        lappend taken [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set by_row {}
    foreach box $taken {
        lassign $box x_low y_low x_high y_high
        for {set row_y [expr {($y_low / $row_height) * $row_height}]} {$row_y < $y_high} {incr row_y $row_height} {
            dict lappend by_row $row_y [list $x_low $x_high]
        }
    }
    set free {}
    set row_orient {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
        dict set row_orient $row_y [$row getOrient]
        set spans [expr {[dict exists $by_row $row_y] ? [lsort -integer -index 0 [dict get $by_row $row_y]] : {}}]
        set position $row_x
        foreach span [concat $spans [list [list $row_end $row_end]]] {
            lassign $span low high
            set low [expr {min($low, $row_end)}]
            if {$low > $position} {
                set first [expr {$row_x + (($position - $row_x + $site_width - 1) / $site_width) * $site_width}]
                set last [expr {$row_x + (($low - $row_x) / $site_width) * $site_width}]
                if {$last > $first} {
                    dict lappend free $row_y [list $first $last]
                }
            }
            set position [expr {max($position, $high)}]
        }
    }
    set row_ys [lsort -integer [dict keys $free]]
    puts "eco1: free sites found in [llength $row_ys] rows"
}

# Place cells on the free sites of least cost
# The cost is the distance from a cell's aim, plus the release's track usage and the new cells' own area in the tile,
# each weighed in um, so that the new cells spread where the router has room. Each placed cell keeps a gap of a few
# sites from the cells placed after it, which leaves their pins room to be reached.
proc place_on_free_sites {cells places} {
    global block dbu free row_orient row_ys row_height site_width padding_sites usage tile usage_weight \
        crowd_weight crowd_limit new_area
    set padding [expr {$padding_sites * $site_width}]
    foreach inst $cells {
        lassign [dict get $places [$inst getName]] aim_x aim_y
        set width [[$inst getMaster] getWidth]
        set best ""
        set best_cost 1e30
        set below [lsearch -bisect -integer $row_ys $aim_y]
        set above [expr {$below + 1}]
        while {$below >= 0 || $above < [llength $row_ys]} {
            set down_distance [expr {$below >= 0 ? abs([lindex $row_ys $below] + $row_height / 2 - $aim_y) : 1e30}]
            set up_distance [expr {$above < [llength $row_ys] ? abs([lindex $row_ys $above] + $row_height / 2 - $aim_y) : 1e30}]
            if {$down_distance <= $up_distance} {
                set row_y [lindex $row_ys $below]
                set row_distance [expr {$down_distance / double($dbu)}]
                incr below -1
            } else {
                set row_y [lindex $row_ys $above]
                set row_distance [expr {$up_distance / double($dbu)}]
                incr above
            }
            if {$row_distance >= $best_cost} break
            foreach span [dict get $free $row_y] {
                lassign $span low high
                if {$high - $low < $width} continue
                set spot [expr {min(max($aim_x - $width / 2, $low), $high - $width)}]
                set spot [expr {$low + (($spot - $low) / $site_width) * $site_width}]
                set cost [expr {$row_distance + abs($spot + $width / 2 - $aim_x) / double($dbu)}]
                if {$cost >= $best_cost} continue
                set key [expr {($spot + $width / 2) / $tile}],[expr {$row_y / $tile}]
                set room [expr {[dict exists $usage $key] ? [dict get $usage $key] : 1.0}]
                set crowd [expr {[dict exists $new_area $key] ? [dict get $new_area $key] : 0.0}]
                if {$crowd + double($width) * $row_height / ($tile * $tile) > $crowd_limit} continue
                set cost [expr {$cost + $usage_weight * $room + $crowd_weight * $crowd}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $row_y $spot $span $key]
                }
            }
        }
        if {$best eq ""} {
            error "eco1: no free sites for [$inst getName]"
        }
        lassign $best row_y spot span key
        $inst setOrient [dict get $row_orient $row_y]
        $inst setLocation $spot $row_y
        $inst setPlacementStatus PLACED
        dict set new_area $key [expr {([dict exists $new_area $key] ? [dict get $new_area $key] : 0.0)
            + double($width) * $row_height / ($tile * $tile)}]

        # Split the free span around the new cell and its gap
        lassign $span low high
        set spans {}
        foreach piece [list [list $low [expr {$spot - $padding}]] [list [expr {$spot + $width + $padding}] $high]] {
            if {[lindex $piece 1] - [lindex $piece 0] >= $site_width} {
                lappend spans $piece
            }
        }
        set row_spans [dict get $free $row_y]
        set index [lsearch -exact $row_spans $span]
        dict set free $row_y [lreplace $row_spans $index $index {*}$spans]
    }
    set moved [lmap inst $cells { lassign [dict get $places [$inst getName]] aim_x aim_y
        expr {(abs([[$inst getBBox] xCenter] - $aim_x) + abs([[$inst getBBox] yCenter] - $aim_y)) / double($dbu)} }]
    puts [format "eco1: %d cells placed, %.1f um from their aims on average, %.1f um at most" [llength $cells] \
        [expr {[tcl::mathop::+ {*}$moved] / max(1, [llength $moved])}] [tcl::mathfunc::max 0 {*}$moved]]
    set shares [lsort -real -decreasing [dict values $new_area]]
    puts [format "eco1: new cells in %d tiles, largest shares of a tile %s" [llength $shares] \
        [join [lmap share [lrange $shares 0 4] { format %.2f $share }] ", "]]
}

# Where each release cell stands
proc release_places {masters} {
    global block
    set places {}
    foreach inst [$block getInsts] {
        if {[dict exists $masters [$inst getName]]} {
            dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $places
}

# Put back each release cell that the repair shifted
# The setup repair legalizes around the cells that it sizes or adds and shifts held cells by a site or two (19 on
# release 1.1), so they go back, and the new cells that then overlap them are placed again.
proc restore_release {places} {
    global block
    set count 0
    dict for {name place} $places {
        set inst [$block findInst $name]
        lassign $place x y orient
        if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
            $inst setOrient $orient
            $inst setLocation $x $y
            incr count
        }
    }
    puts "eco1: $count release cells put back where they stood"
}

# Each cell's width, to find those that a repair resized or added
proc cell_widths {} {
    global block
    set widths {}
    foreach inst [$block getInsts] {
        dict set widths [$inst getName] [[$inst getMaster] getWidth]
    }
    return $widths
}

# Legalize the new cells that a repair added or widened, or that overlap a release cell
# Release cells and the new cells that kept their width stay where they are.
proc place_changed {masters widths} {
    global block
    set free {}
    set release_spans {}
    foreach inst [$block getInsts] {
        if {[dict exists $masters [$inst getName]]} {
            set box [$inst getBBox]
            dict lappend release_spans [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] || [string match FILLER* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set overlaps 0
        if {[dict exists $release_spans [$box yMin]]} {
            foreach span [dict get $release_spans [$box yMin]] {
                if {[lindex $span 0] < [$box xMax] && [$box xMin] < [lindex $span 1]} {
                    set overlaps 1
                    break
                }
            }
        }
        if {!$overlaps && [dict exists $widths $name] && [dict get $widths $name] >= [[$inst getMaster] getWidth]} continue
        lappend cells $inst
        dict set free $inst 1
    }
    if {![llength $cells]} {
        puts "eco1: no cells to legalize"
        return
    }

    # Legalize them with every other cell held, each padded by a site
    # The placer moves each cell to the nearest free sites, so the repair's choice of place mostly stands. Placing
    # them again on the cost map moved them 11 to 16 um on average on release 1.1, and the next round lost the slack
    # that the repair had gained.
    set held {}
    set start {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    foreach inst $cells {
        dict set start $inst [$inst getLocation]
    }
    set_placement_padding -instances $cells -left 1 -right 1
    detailed_placement
    set_placement_padding -instances $cells -left 0 -right 0
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set moved [lmap inst $cells { lassign [dict get $start $inst] x y
        expr {(abs([lindex [$inst getLocation] 0] - $x) + abs([lindex [$inst getLocation] 1] - $y)) / 1000.0} }]
    puts [format "eco1: %d cells legalized, %.1f um from the repair's places on average, %.1f um at most" \
        [llength $cells] [expr {[tcl::mathop::+ {*}$moved] / max(1, [llength $moved])}] [tcl::mathfunc::max 0 {*}$moved]]
}

# Fill and save a routed layout with its netlist and extraction
# The database and DEF are written ahead of extraction, which drops the router's patches.
proc save_routed {path {saved ""}} {
    global platform_dir
    if {$saved ne ""} {
        restore_fillers $saved
    }
    global_connect
    check_placement -verbose
    file mkdir [file dirname $path]
    write_db $path.odb
    write_def $path.def
    write_verilog $path.v
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $path.spef
}

# Each net's pins, with the master and place of their cells
proc pin_places {} {
    global block
    set places {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
        }
        dict set places [$net getName] [lsort $pins]
    }
    return $places
}

# Hold every release cell and net that the ECO does not reach
# The repair may then change only the new cells, the release cells listed as the patch's neighbours, and the nets
# on new cells. Each call marks the database anew, so the marks never outlive the step.
proc hold_release {masters} {
    global block eco_dir
    set free [dict create]
    foreach name [read_names $eco_dir/stage/neighbours.cells] {
        dict set free $name 1
    }
    set held_cells 0
    set free_nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    dict set free_nets [[$iterm getNet] getName] 1
                }
            }
        } elseif {![dict exists $free $name]} {
            $inst setDoNotTouch 1
            incr held_cells
        }
    }
    set held_nets 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $free_nets [$net getName]]} continue
        $net setDoNotTouch 1
        incr held_nets
    }
    puts "eco1: $held_cells release cells and $held_nets nets held, [dict size $free] neighbours free"
}

# Clear the holds
proc free_release {} {
    global block
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
}

# Undo each resize of a release cell whose new master does not fit where it stands
proc fit_resized {masters places} {
    global block db
    set spans {}
    foreach inst [$block getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set kept 0
    set undone 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] eq [[$inst getMaster] getName]} continue
        set box [$inst getBBox]
        set fits 1
        foreach span [dict get $spans [$box yMin]] {
            lassign $span low high other
            if {$other ne $inst && $low < [$box xMax] && [$box xMin] < $high} {
                set fits 0
                break
            }
        }
        if {$fits} {
            incr kept
        } else {
            # A mirrored cell's box shifts when its width changes, so its place is set again.
            $inst swapMaster [$db findMaster [dict get $masters $name]]
            lassign [dict get $places $name] x y orient
            $inst setOrient $orient
            $inst setLocation $x $y
            incr undone
        }
    }
    puts "eco1: $kept release cells resized in place, $undone resizes undone for want of room"
}

# Order path ends by slack
proc compare_slack {first second} {
    expr {[$first slack] < [$second slack] ? -1 : ([$first slack] > [$second slack] ? 1 : 0)}
}

# Report the worst path through the ECO's cells and the worst elsewhere
proc report_eco_paths {label masters} {
    global block
    set eco_pins {}
    foreach inst [$block getInsts] {
        if {![dict exists $masters [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
            lappend eco_pins [$inst getName]
        }
    }
    set cells [get_cells $eco_pins]
    foreach {kind option} {setup max hold min} {
        set through [lindex [lsort -command compare_slack [find_timing_paths -path_delay $option \
            -through [get_pins -of_objects $cells] -group_path_count 1]] 0]
        set all [lsort -command compare_slack [find_timing_paths -path_delay $option -group_path_count 5000 \
            -endpoint_path_count 1]]
        set elsewhere ""
        foreach path $all {
            set on_eco 0
            foreach pin [[$path path] pins] {
                if {[lsearch -exact $eco_pins [get_name [$pin instance]]] >= 0} {
                    set on_eco 1
                    break
                }
            }
            if {!$on_eco} {
                set elsewhere $path
                break
            }
        }
        foreach {where path} [list "through the ECO" $through elsewhere $elsewhere] {
            if {$path eq ""} {
                puts "$label: worst $kind path $where: none found"
                continue
            }
            puts [format "%s: worst %s path %s: %.1f ps, %s to %s" $label $kind $where \
                [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
        }
    }
}
if {$step eq "import"} {
    source $eco_dir/patch/patch.tcl
    set touched {}

    # Record the release's cells
    set names [open $eco_dir/stage/release.cells w]
    foreach inst [$block getInsts] {
        puts $names [list [$inst getName] [[$inst getMaster] getName]]
    }
    close $names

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
    set swept {}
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
        lappend swept [$driver getName]
        odb::dbInst_destroy $driver
        if {[llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }

    # Check the sweep against the list that the cone comparison gave before the layout
    # That list is the frozen placement's exceptions, so a sweep that differs would remove cells that sign-off does not
    # allow, or leave listed cells in place.
    set expected [lsort [lmap name $eco_removed { layout_name $name }]]
    if {[lsort $swept] ne $expected} {
        set extra [lmap name $swept { expr {$name in $expected ? [continue] : $name} }]
        set missing [lmap name $expected { expr {$name in $swept ? [continue] : $name} }]
        error "eco1: the sweep differs from the patch's list: [llength $extra] not listed ([lrange $extra 0 4]),\
            [llength $missing] listed and kept ([lrange $missing 0 4])"
    }
    puts [format "eco1: %d registers added, %d gates copied, %d registers fed anew, %d gates swept" [llength $added] \
        [llength $gates] [llength $eco_registers_changed] [llength $swept]]
    global_connect
    set names [open $eco_dir/stage/import.nets w]
    puts $names [join [dict keys $touched] \n]
    close $names
    write_db $eco_dir/stage/import.odb
}

if {$step eq "place"} {
    source $eco_dir/patch/patch.tcl
    set masters [release_masters]

    # Find the counter block and the new cells
    set counters {}
    set new_cells {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            lappend new_cells $inst
        } elseif {[string match "u_reg_ring.u_regs.counter*" [$inst getName]]} {
            lappend counters $inst
        }
    }
    set xs [lsort -integer [lmap inst $counters { [$inst getBBox] xCenter }]]
    set ys [lsort -integer [lmap inst $counters { [$inst getBBox] yCenter }]]
    set x [lindex $xs [expr {[llength $xs] / 2}]]
    set y [lindex $ys [expr {[llength $ys] / 2}]]
    puts [format "eco1: %d new cells, started at the counter block at %.1f %.1f um" [llength $new_cells] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

    # Aim each new cell at the mean place of the cells that it connects to
    # New cells start at the counter block and take their places in a few rounds, so that a chain of new gates spreads
    # out between the registers and the read multiplexer that it joins instead of piling up on one spot.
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

    read_usage
    find_free_sites
    set new_area {}
    set flops [lmap inst $new_cells { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
    set gates [lmap inst $new_cells { expr {[string match SDFH* [[$inst getMaster] getName]] ? [continue] : $inst} }]
    place_on_free_sites [concat $flops $gates] $places

    # Take out the fill under the new cells
    set saved [fillers]
    remove_fillers
    restore_fillers $saved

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


    # Record the release cells next to the patch, which the repair may resize in place
    # They are the cells that the cone comparison listed, and the clock leaves, scan enable drivers, scan link drivers
    # and next flops that the new flops joined.
    set neighbours [lmap name $eco_neighbours { layout_name $name }]
    foreach flop $flops {
        foreach pin {CLK SE SI QN} {
            set net [[$flop findITerm $pin] getNet]
            foreach iterm [$net getITerms] {
                set other [$iterm getInst]
                if {[dict exists $masters [$other getName]] && [$iterm isOutputSignal] == ($pin ne "QN")} {
                    lappend neighbours [$other getName]
                }
            }
        }
    }
    set neighbours [lsort -unique $neighbours]
    set names [open $eco_dir/stage/neighbours.cells w]
    puts $names [join $neighbours \n]
    close $names
    puts "eco1: [llength $neighbours] release cells next to the patch"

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
    set listed [concat [read_names $eco_dir/stage/import.nets] [read_names $eco_dir/stage/place.nets]]
    puts "eco1: [reroute [lsort -unique $listed]] nets rerouted"
    global_route -end_incremental
    puts "eco1: [route_changed $eco_dir/stage/route.drc.rpt] routing violations"
    puts "eco1: [check_antennas -report_file $eco_dir/stage/route.antenna.rpt] antenna violations"
    save_routed $eco_dir/stage/route
}

if {$step eq "repair"} {
    set masters [release_masters]
    set spef $eco_dir/stage/route.spef

    # Repair setup and hold on the ECO's paths alone, in rounds on the extracted layout
    # Only new cells and the release cells next to the patch may change, and only nets on new cells may be buffered.
    # A resized release cell must fit where it stands. Each round places the new and widened cells on free sites,
    # reroutes their nets and extracts the layout again, until setup and hold are met or the rounds run out.
    for {set round 1} {$round <= $repair_rounds} {incr round} {
        foreach corner {slow fast} {
            read_spef -corner $corner $spef
        }
        report_stage "eco1 round $round: routed"
        report_eco_paths "eco1 round $round: routed" $masters
        if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} break
        set before [pin_places]
        hold_release $masters
        set saved [fillers]
        remove_fillers
        global_route -start_incremental

        # Repair slews after setup, since a repair of slews ahead of it left the setup repair to small steps that
        # gained 600 of 1,700 ps on release 1.1.
        set sizes [cell_widths]
        set release_before [release_places $masters]
        repair_timing -setup -setup_margin $repair_setup_margin -skip_cell_moves -skip_placing_again -skip_last_gasp
        repair_design
        repair_timing -hold -hold_margin $repair_hold_margin -skip_cell_moves -skip_placing_again
        free_release
        restore_release $release_before
        fit_resized $masters $release_before
        place_changed $masters $sizes

        # Reroute each net whose pins changed or moved
        set changed {}
        dict for {name pins} [pin_places] {
            if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
                lappend changed $name
            }
        }
        puts "eco1: [reroute $changed] nets rerouted in round $round"
        global_route -end_incremental
        puts "eco1: [route_changed $eco_dir/stage/repair.drc.rpt] routing violations"
        puts "eco1: [check_antennas -report_file $eco_dir/stage/repair.antenna.rpt] antenna violations"
        save_routed $eco_dir/stage/repair $saved
        set spef $eco_dir/stage/repair.spef
    }
    if {$round > $repair_rounds} {
        foreach corner {slow fast} {
            read_spef -corner $corner $spef
        }
    }
    if {$spef ne "$eco_dir/stage/repair.spef"} {
        save_routed $eco_dir/stage/repair
    }
    report_stage "eco1: repaired"
    report_eco_paths "eco1: repaired" $masters
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

if {$step eq "shift"} {
    set masters [release_masters]
    foreach corner {slow fast} {
        read_spef -corner $corner $eco_dir/stage/repair.spef
    }
    report_stage "eco1 shift: before"

    # Pad the shift paths that miss hold at a new cell's pin
    # The new flops joined the core chains, so only their links can miss. A miss elsewhere stops the step.
    set before [pin_places]
    set eco_nets {}
    foreach inst [$block getInsts] {
        if {[dict exists $masters [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set eco_nets [[$iterm getNet] getName] 1
            }
        }
    }
    set saved [fillers]
    remove_fillers
    set sizes [cell_widths]
    set release_before [release_places $masters]
    global_route -start_incremental
    set padded 0
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $shift_hold_margin] {
        set pin [$path pin]
        set shortfall [expr {$shift_hold_margin - [sta::time_sta_ui [$path slack]]}]
        set net [get_full_name [get_nets -of_objects $pin]]
        if {![dict exists $eco_nets $net]} {
            error "eco1 shift: [get_full_name $pin] misses hold by [format %.1f $shortfall] ps on release net $net"
        }
        set buffers [expr {max(1, int(ceil($shortfall / $shift_hold_step)))}]
        for {set count 0} {$count < $buffers} {incr count} {
            insert_buffer -buffer_cell $shift_hold_cell -load_pins [list $pin] -buffer_name eco1_hold_shift \
                -net_name eco1_hold_shift
        }
        puts [format "eco1 shift: %s short by %.1f ps, %d buffers" [get_full_name $pin] $shortfall $buffers]
        incr padded
    }
    puts "eco1 shift: $padded ends padded"
    restore_release $release_before
    place_changed $masters $sizes

    # Reroute each net whose pins changed or moved
    set changed {}
    dict for {name pins} [pin_places] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed $name
        }
    }
    puts "eco1 shift: [reroute $changed] nets rerouted"
    global_route -end_incremental
    puts "eco1 shift: [route_changed $eco_dir/eco/shift.drc.rpt] routing violations"
    puts "eco1 shift: [check_antennas -report_file $eco_dir/eco/shift.antenna.rpt] antenna violations"
    save_routed $eco_dir/eco/shift $saved
    report_stage "eco1 shift: after"
}
