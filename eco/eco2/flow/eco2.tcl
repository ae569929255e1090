# ECO 2 on release 2.0's final layout

source [file join [file dirname [info script]] corners.tcl]
set eco_dir $::env(ECO_BUILD)
set step $::env(ECO_STEP)
set source [dict get [list connect $::env(ECO_START) route $eco_dir/stage/connect.odb \
    report $eco_dir/eco/shift.odb] $step]
read_stage $source 1
set block [ord::get_db_block]
file mkdir $eco_dir/stage $eco_dir/eco

# Cells and nets of the change
# The ring reset view is two flops with an inverter behind each, so that both hold the synthesized synchroniser's
# states, and an OA21 with one input left on its tie gates the ready flop's next state. A buffer beside the ring
# reset's own input buffer takes the port to the view, so that the port meets no logic. Each role takes the free
# spare of its type nearest to its place: the gated flop, or the reset's load nearest to it.
set gated_flop {u_reg_ring.core_ready$_SDFFE_PP0P_}
set reset_net ring_rst_n
set spare_roles {
    port   buf   BUFx2  reset
    meta   flop  SDFHx1 gated
    meta_q inv   INVx1  gated
    stable flop  SDFHx1 gated
    seen   inv   INVx1  gated
    ready  oa21  OA21x2 gated
}
set eco_layers M2-M4

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco2: no cell $name in the layout"
    }
    return $inst
}

proc pin_of {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco2: $inst_name has no pin $pin"
    }
    return $iterm
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Read the lines of a list that the connect step wrote
proc read_lines {name} {
    global eco_dir
    set file [open $eco_dir/stage/$name]
    set lines [split [string trim [read $file]] \n]
    close $file
    return $lines
}

if {$step eq "connect"} {
    # Find the places of the roles
    set places [dict create gated [centre [find_inst $gated_flop]]]
    set reset_anchor ""
    foreach iterm [[$block findNet $reset_net] getITerms] {
        set gap [distance [dict get $places gated] [centre [$iterm getInst]]]
        if {$reset_anchor eq "" || $gap < [lindex $reset_anchor 1]} {
            set reset_anchor [list $iterm $gap]
        }
    }
    set reset_anchor [lindex $reset_anchor 0]
    dict set places reset [centre [$reset_anchor getInst]]

    # Pick the nearest free spare of each role's type to its place
    set file [open $::env(ECO_SPARES)]
    set spares {}
    foreach line [split [read $file] \n] {
        if {[string match "#*" $line] || [string match "instance,*" $line] || $line eq ""} continue
        lassign [split $line ,] instance type master cluster x y
        lappend spares [list $instance $type $master $cluster]
    }
    close $file
    set taken {}
    set used {}
    foreach {role type cell place} $spare_roles {
        set target [dict get $places $place]
        set best ""
        foreach spare $spares {
            lassign $spare instance spare_type master
            if {$spare_type ne $type || [dict exists $taken $instance]} continue
            if {![string match "${cell}_*" $master]} {
                error "eco2: spare $instance is $master, not $cell"
            }
            set gap [distance $target [centre [find_inst $instance]]]
            if {$best eq "" || $gap < [lindex $best 1]} {
                set best [list $instance $gap]
            }
        }
        if {$best eq ""} {
            error "eco2: no free spare of type $type"
        }
        dict set taken [lindex $best 0] 1
        dict set used $role [lindex $best 0]
        puts [format "eco2: %-6s %s, %.1f um from the %s" $role [lindex $best 0] [expr {[lindex $best 1] / 1000.0}] \
            [dict get {gated "gated flop" reset "reset's load"} $place]]
    }

    # Free the chosen spares and their tie nets
    foreach role [dict keys $used] {
        set inst [find_inst [dict get $used $role]]
        unset_dont_touch [get_cells [$inst getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                unset_dont_touch [get_nets [$net getName]]
            }
        }
    }

    # Cut a pin from its net, or from its tie
    proc cut {iterm} {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            puts "eco2: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] off [$net getName]"
            $iterm disconnect
        }
    }

    # Join a pin to a net, made here where it is new
    proc join_net {iterm name} {
        global block
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
        }
        cut $iterm
        $iterm connect $net
        puts "eco2: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $name"
        return $net
    }

    # Clock the flops from the leaf whose nearest register is closest
    set clock_net ""
    set meta_place [centre [find_inst [dict get $used meta]]]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} continue
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] ne "CLK" || [string match ${spare_prefix}* [[$iterm getInst] getName]]} continue
            set gap [distance $meta_place [centre [$iterm getInst]]]
            if {$clock_net eq "" || $gap < [lindex $clock_net 1]} {
                set clock_net [list $net $gap $iterm]
            }
        }
    }
    lassign $clock_net clock_leaf clock_gap clock_anchor
    puts [format "eco2: clock leaf %s, its register %s %.1f um from the first flop" [$clock_leaf getName] \
        [[$clock_anchor getInst] getName] [expr {$clock_gap / 1000.0}]]

    # Rewire
    # Tie nets that lose a pin and the gated flop's old next-state net are routed anew; the reset and clock nets
    # keep their wires and gain a branch from their anchor pin.
    set meta [dict get $used meta]
    set stable [dict get $used stable]
    set ready [dict get $used ready]
    set old_next [[pin_of $gated_flop D] getNet]
    set reroute [list [$old_next getName]]
    foreach role [dict keys $used] {
        foreach iterm [[find_inst [dict get $used $role]] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend reroute [$net getName]
            }
        }
    }
    join_net [pin_of $meta CLK] [$clock_leaf getName]
    join_net [pin_of $stable CLK] [$clock_leaf getName]
    join_net [pin_of [dict get $used port] A] $reset_net
    join_net [pin_of [dict get $used port] Y] eco2_ring_rst_n_buffered
    join_net [pin_of $meta D] eco2_ring_rst_n_buffered
    join_net [pin_of $meta QN] eco2_ring_rst_meta_n
    join_net [pin_of [dict get $used meta_q] A] eco2_ring_rst_meta_n
    join_net [pin_of [dict get $used meta_q] Y] eco2_ring_rst_meta
    join_net [pin_of $stable D] eco2_ring_rst_meta
    join_net [pin_of $stable QN] eco2_ring_rst_seen_n
    join_net [pin_of [dict get $used seen] A] eco2_ring_rst_seen_n
    join_net [pin_of [dict get $used seen] Y] eco2_ring_rst_seen
    join_net [pin_of $ready B] eco2_ring_rst_seen
    join_net [pin_of $ready A1] [$old_next getName]
    join_net [pin_of $gated_flop D] eco2_core_ready_next
    join_net [pin_of $ready Y] eco2_core_ready_next
    lappend reroute eco2_ring_rst_n_buffered eco2_ring_rst_meta_n eco2_ring_rst_meta eco2_ring_rst_seen_n eco2_ring_rst_seen \
        eco2_core_ready_next

    # Record the used spares, the nets to route anew and the branches
    set file [open $eco_dir/stage/used_spares.csv w]
    puts $file "instance,type,role"
    foreach {role type cell place} $spare_roles {
        puts $file "[dict get $used $role],$type,$role"
    }
    close $file
    set file [open $eco_dir/stage/reroute.txt w]
    puts $file [join [lsort -unique $reroute] \n]
    close $file
    set file [open $eco_dir/stage/branches.txt w]
    puts $file [list $reset_net [[$reset_anchor getInst] getName] [[$reset_anchor getMTerm] getName] \
        [dict get $used port] A]
    puts $file [list [$clock_leaf getName] [[$clock_anchor getInst] getName] CLK $meta CLK $stable CLK]
    close $file
    write_db $eco_dir/stage/connect.odb
    puts "eco2: connected, [llength [lsort -unique $reroute]] nets to route anew and 2 branches"
    exit
}

if {$step eq "route"} {
    # Route the changed nets alone, on M2 to M4
    # The incremental global route lays guides only for the nets that it sees change, and the router keeps every
    # other net's wires; the changed nets are held to M2 to M4 by the ECO's hook. Each branch net's wires are held as fixed shapes while a net of its own, from the anchor pin to the new pins,
    # is routed; its wires are then joined to the held ones, which stay as they were. The other nets' wires stay in
    # the router's view, and any that it moves are counted after the route.
    global_route -start_incremental
    set routed {}
    foreach name [read_lines reroute.txt] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco2: no net $name to route"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend routed $net
    }
    set branches {}
    set count 0
    foreach line [read_lines branches.txt] {
        set pins [lassign $line name anchor_inst anchor_pin]
        set net [$block findNet $name]
        set wire [$net getWire]
        set held [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $held [$shape getTechVia] $x $y NONE
            } else {
                odb::dbSBox_create $held [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax] NONE
            }
        }
        $wire detach
        $net setSpecial
        set branch [odb::dbNet_create $block eco2_branch_[incr count]]
        set moved {}
        foreach {inst pin} [concat [list $anchor_inst $anchor_pin] $pins] {
            set iterm [pin_of $inst $pin]
            $iterm disconnect
            $iterm connect $branch
            lappend moved $iterm
        }
        lappend routed $branch
        lappend branches [list $net $wire $held $branch $moved]
        puts "eco2: branch of $name from $anchor_inst/$anchor_pin to [expr {[llength $pins] / 2}] pins"
    }
    source $::env(ECO_HOOKS)
    puts "eco2: [eco_net_layers [lmap net $routed {$net getName}] $eco_layers] nets held to $eco_layers"
    global_route -end_incremental
    detailed_route -output_drc $eco_dir/stage/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

    # Join each branch to its held wires
    foreach branch $branches {
        lassign $branch net wire held new moved
        odb::dbSWire_destroy $held
        $net clearSpecial
        $wire attach $net
        set added [$new getWire]
        if {$added eq "NULL"} {
            error "eco2: the branch of [$net getName] was not routed"
        }
        $wire append $added
        odb::dbWire_destroy $added
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $net
        }
        odb::dbNet_destroy $new
    }

    # Count what is left
    set markers 0
    if {[file exists $eco_dir/stage/route.drc.rpt]} {
        set report [open $eco_dir/stage/route.drc.rpt]
        set markers [regexp -all -line {^\s*violation type} [read $report]]
        close $report
    }
    puts "eco2: $markers routing violations"
    puts "eco2: [check_antennas -report_file $eco_dir/stage/route.antenna.rpt] antenna violations"
    write_db $eco_dir/eco/shift.odb
    write_def $eco_dir/eco/shift.def
    write_verilog $eco_dir/eco/shift.v
    exit
}

if {$step eq "report"} {
    # Check the joined wires
    # The route step sees each branch's anchor pin under its held wires as a short of two nets; joined, they are one.
    drt::check_drc -output_file $eco_dir/stage/check.drc.rpt
    set markers 0
    if {[file exists $eco_dir/stage/check.drc.rpt]} {
        set report [open $eco_dir/stage/check.drc.rpt]
        set markers [regexp -all -line {^\s*violation type} [read $report]]
        close $report
    }
    puts "eco2 report: $markers routing violations on the joined layout"
    if {$markers > 0} {
        error "eco2 report: the joined layout has $markers routing violations ($eco_dir/stage/check.drc.rpt)"
    }

    # Time the layout with its extraction
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $eco_dir/eco/shift.spef
    puts "eco2 report: the design-wide slack is sign-off's; these are the paths through the ECO's cells"
    set cells {}
    foreach line [read_lines used_spares.csv] {
        if {[string match "instance,*" $line]} continue
        lappend cells [lindex [split $line ,] 0]
    }
    foreach cell $cells {
        foreach {delay label} {max setup min hold} {
            set outputs [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
            set paths [find_timing_paths -path_delay $delay -through $outputs -group_path_count 1]
            foreach path $paths {
                puts [format "eco2 report: %s through %s: slack %.1f ps, %s to %s" $label $cell \
                    [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
            }
        }
    }
    report_checks -path_delay max -through [get_pins [lindex $cells end]/Y] -format full_clock_expanded
    report_checks -path_delay min -through [get_pins [lindex $cells end]/Y] -format full_clock_expanded
}
