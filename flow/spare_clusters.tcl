# Spare clusters: the plan, the nearest cluster, creating a cluster and tying its spares
# The spares stage makes the clusters of the logic, and the clock tree stage adds those of the ports; detailed
# placement and the clock tree stage tie each spare again to the nearest tie cell of its cluster.

# Read the plan: type, master, normal and dense counts
proc spare_read_plan {file} {
    set db [ord::get_db]
    set plan {}
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#" || [string match type,* $line]} continue
        set fields [split $line ,]
        if {[llength $fields] != 4} {
            error "spares: unreadable plan line: $line"
        }
        lassign $fields type master normal dense
        if {[$db findMaster $master] eq "NULL"} {
            error "spares: no master $master for $type"
        }
        lappend plan [list $type $master $normal $dense]
    }
    close $handle
    return $plan
}

# Nearest cluster centre of a point: its index and distance
proc nearest {x y centres} {
    set best 1e30
    set index -1
    set i 0
    foreach centre $centres {
        lassign $centre cx cy
        set d [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
        if {$d < $best} {
            set best $d
            set index $i
        }
        incr i
    }
    list $index [expr {sqrt($best)}]
}

# Create one cluster around a centre in um
# The cells are laid out in rows around the centre, each tie cell ahead of the spares whose inputs it drives. Every
# spare and tie cell and every tie net is untouchable for the repairs; flops and clock gates are too when hold_all is
# set, since the tree builder refuses untouchable flops until the tree is built. Returns the cells in their order and
# the number of spares and tie cells.
proc spare_create_cluster {centre prefix dense plan hold_all} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set tie_master [$db findMaster $::spare_tie_cell]
    set counts_column [expr {$dense ? 3 : 2}]
    set spares {}
    foreach entry $plan {
        lassign $entry type master
        for {set n 0} {$n < [lindex $entry $counts_column]} {incr n} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${type}_$n]
            lappend spares $inst
        }
    }

    # Tie the inputs
    set order {}
    set tie_nets {}
    set tie ""
    set load 0
    set tie_count 0
    foreach inst $spares {
        set inputs {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} {
                lappend inputs $iterm
            }
        }
        if {$tie eq "" || $load + [llength $inputs] > $::spare_tie_fanout} {
            set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$tie_count]
            set net [odb::dbNet_create $block ${prefix}_lo_$tie_count]
            [$tie findITerm L] connect $net
            $tie setDoNotTouch 1
            lappend tie_nets $net
            lappend order $tie
            incr tie_count
            set load 0
        }
        foreach iterm $inputs {
            $iterm connect $net
        }
        incr load [llength $inputs]
        lappend order $inst
        if {$hold_all || (![[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]])} {
            $inst setDoNotTouch 1
        }
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }

    # Lay the cells out in rows
    set row_height [expr {round(0.27 * $dbu)}]
    set site [expr {round(0.054 * $dbu)}]
    set block_width [expr {round($::spare_block_width * $dbu)}]
    lassign $centre cx cy
    set width 0
    foreach inst $order {
        incr width [[$inst getMaster] getWidth]
    }
    set rows [expr {max(1, int(ceil(double($width) / $block_width)))}]
    set x0 [expr {round($cx * $dbu) - $block_width / 2}]
    set y [expr {round(($cy * $dbu - $rows * $row_height / 2) / $row_height) * $row_height}]
    set x $x0
    foreach inst $order {
        set w [[$inst getMaster] getWidth]
        if {$x + $w > $x0 + $block_width} {
            set x $x0
            incr y $row_height
        }
        $inst setLocation [expr {$x / $site * $site}] $y
        $inst setPlacementStatus PLACED
        incr x $w
    }
    list $order [llength $spares] $tie_count
}

# Join a cluster to the hash ring's group when its centre lies in the ring's region
# The legalizer keeps other cells out of the region. Returns 1 when the cluster joined.
proc spare_join_hash_ring {centre order} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set group [$block findGroup hash_ring]
    if {$group eq "NULL"} {
        return 0
    }
    lassign $centre cx cy
    foreach box [[$group getRegion] getBoundaries] {
        if {$cx * $dbu > [$box xMin] && $cx * $dbu < [$box xMax] && $cy * $dbu > [$box yMin] && $cy * $dbu < [$box yMax]} {
            foreach inst $order {
                $group addInst $inst
            }
            return 1
        }
    }
    return 0
}

# Tie each spare to the nearest tie cell of its cluster
# The legalizer can part a cluster where it lands on full rows, so every spare's inputs are joined again to the tie
# cell of its own cluster that now lies nearest. Returns the farthest spare's distance to its tie cell in um and the
# largest tie fanout.
proc spare_tie_nearest {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ties {}
    set spares {}
    foreach inst [$block getInsts] {
        if {![regexp "^(${::spare_prefix}\\d+)_(\\w+)_\\d+\$" [$inst getName] -> cluster type]} continue
        if {$type eq "tie"} {
            dict lappend ties $cluster $inst
        } else {
            lappend spares [list $cluster $inst]
        }
    }
    set farthest 0.0
    foreach spare $spares {
        lassign $spare cluster inst
        set box [$inst getBBox]
        set nearest ""
        foreach tie [dict get $ties $cluster] {
            set tie_box [$tie getBBox]
            set distance [expr {abs([$box xCenter] - [$tie_box xCenter]) + abs([$box yCenter] - [$tie_box yCenter])}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $tie
                set best $distance
            }
        }
        set farthest [expr {max($farthest, double($best) / $dbu)}]
        set net [[$nearest findITerm L] getNet]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT" && [$iterm getNet] ne $net} {
                set old [$iterm getNet]
                $old setDoNotTouch 0
                $iterm disconnect
                $iterm connect $net
                $old setDoNotTouch 1
            }
        }
        $net setDoNotTouch 1
        $inst setDoNotTouch $held
    }
    set widest 0
    dict for {cluster members} $ties {
        foreach tie $members {
            set widest [expr {max($widest, [llength [[[$tie findITerm L] getNet] getITerms]] - 1)}]
        }
    }
    list $farthest $widest
}
