# Spare cells

source [file join [file dirname [info script]] libraries.tcl]
read_db $build_dir/place/stitched.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read the plan
set plan {}
set handle [open $spare_plan]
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
set tie_master [$db findMaster $spare_tie_cell]

# Collect the logic cells
# Taps, fill, decap and macros are left out.
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    lappend cells [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
        [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}] [$inst getName]]
}

# Nearest cluster of a point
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

# Seed the clusters on a grid over the core
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set columns [expr {int(ceil($core_width / $spare_pitch))}]
set grid_rows [expr {int(ceil($core_height / $spare_pitch))}]
set centres {}
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend centres [list [expr {$core_left + ($column + 0.5) * $core_width / $columns}] \
            [expr {$core_bottom + ($row + 0.5) * $core_height / $grid_rows}]]
    }
}

# Move each cluster to the middle of the logic that it serves
# A grid point over a macro serves no cells and is dropped; the others go to their cells' centroid, and then onto the
# logic cell nearest it, so that every cluster starts on rows with logic around it.
for {set round 0} {$round < 3} {incr round} {
    set sums [lrepeat [llength $centres] {0 0.0 0.0}]
    foreach cell $cells {
        lassign $cell x y
        set index [lindex [nearest $x $y $centres] 0]
        lassign [lindex $sums $index] count sx sy
        lset sums $index [list [expr {$count + 1}] [expr {$sx + $x}] [expr {$sy + $y}]]
    }
    set moved {}
    foreach sum $sums {
        lassign $sum count sx sy
        if {$count >= $spare_min_cells} {
            lappend moved [list [expr {$sx / $count}] [expr {$sy / $count}]]
        }
    }
    set centres $moved
}
set snapped {}
foreach centre $centres {
    lassign $centre cx cy
    lassign [nearest $cx $cy [lmap cell $cells {lrange $cell 0 1}]] index
    lappend snapped [lrange [lindex $cells $index] 0 1]
}
set centres $snapped

# Add clusters where logic is out of reach
# The farthest logic cell gets a cluster of its own until every cell is within the reach, less the cluster's own
# spread.
while {1} {
    set farthest {}
    set worst 0.0
    foreach cell $cells {
        lassign $cell x y
        set distance [lindex [nearest $x $y $centres] 1]
        if {$distance > $worst} {
            set worst $distance
            set farthest [list $x $y]
        }
    }
    if {$worst <= $spare_reach - $spare_spread} break
    lappend centres $farthest
}
puts [format "spares: %d clusters, logic cells within %.1f um of a cluster centre" [llength $centres] $worst]

# Number the clusters from the south-west, in bands of 10 um
set centres [lsort -command {apply {{a b} {
    set band_a [expr {int([lindex $a 1] / 10)}]
    set band_b [expr {int([lindex $b 1] / 10)}]
    expr {$band_a != $band_b ? $band_a - $band_b : ([lindex $a 0] < [lindex $b 0] ? -1 : 1)}
}}} $centres]

# Make the clusters in the listed units dense
# A cluster that is nearest to a fifth or more of a unit's named cells gets the dense counts.
set dense {}
foreach pattern $spare_dense_units {
    set counts [lrepeat [llength $centres] 0]
    set total 0
    foreach cell $cells {
        lassign $cell x y name
        if {![string match $pattern $name]} continue
        incr total
        set index [lindex [nearest $x $y $centres] 0]
        lset counts $index [expr {[lindex $counts $index] + 1}]
    }
    if {$total == 0} {
        error "spares: no cell matches $pattern"
    }
    set i 0
    foreach count $counts {
        if {$count >= 0.2 * $total && $i ni $dense} {
            lappend dense $i
        }
        incr i
    }
    puts "spares: $total cells match $pattern"
}
puts "spares: [llength $dense] dense clusters"

# Create and place each cluster
# The cells are laid out in rows around the centre, each tie cell ahead of the spares whose inputs it drives, and
# legalized with the design in the next stage. Every spare and tie cell and every tie net is untouchable for the
# repairs, except the flops and clock gates, which the tree builder refuses untouchable; they are held once the tree
# is built.
# A cluster whose centre lies in the hash ring's region joins its group, since the legalizer keeps other cells out.
set hash_group [$block findGroup hash_ring]
set hash_boxes {}
if {$hash_group ne "NULL"} {
    foreach box [[$hash_group getRegion] getBoundaries] {
        lappend hash_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set hash_clusters 0
set row_height [expr {round(0.27 * $dbu)}]
set site [expr {round(0.054 * $dbu)}]
set block_width [expr {round($spare_block_width * $dbu)}]
set created 0
set ties 0
set cluster 0
foreach centre $centres {
    set prefix [format "${spare_prefix}%03d" $cluster]
    set counts_column [expr {$cluster in $dense ? 3 : 2}]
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
        if {$tie eq "" || $load + [llength $inputs] > $spare_tie_fanout} {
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
        if {![[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    incr ties $tie_count

    # Lay the cells out in rows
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
    set in_hash 0
    foreach box $hash_boxes {
        lassign $box left bottom right top
        if {$cx * $dbu > $left && $cx * $dbu < $right && $cy * $dbu > $bottom && $cy * $dbu < $top} {
            set in_hash 1
        }
    }
    if {$in_hash} {
        foreach inst $order {
            $hash_group addInst $inst
        }
        incr hash_clusters
    }
    incr created [llength $spares]
    incr cluster
}
puts "spares: $hash_clusters clusters in the hash ring's region"

global_connect
set logic [llength $cells]
puts [format "spares: %d spare cells and %d tie cells in %d clusters, %.2f%% of %d logic cells" $created $ties \
    $cluster [expr {100.0 * $created / $logic}] $logic]

# Save the placement with its spares
write_db $build_dir/place/spares.odb
