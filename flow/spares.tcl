# Spare cells

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] spare_clusters.tcl]
read_db $build_dir/place/stitched.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read the plan
set plan [spare_read_plan $spare_plan]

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
# Each cluster is legalized with the design in the next stage. Its flops and clock gates are held only once the clock
# tree is built, because the tree builder refuses untouchable flops. A cluster whose centre lies in the hash ring's
# region joins its group, since the legalizer keeps other cells out.
set hash_clusters 0
set created 0
set ties 0
set cluster 0
foreach centre $centres {
    set prefix [format "${spare_prefix}%03d" $cluster]
    lassign [spare_create_cluster $centre $prefix [expr {$cluster in $dense}] $plan 0] order spare_count tie_count
    incr created $spare_count
    incr ties $tie_count
    incr hash_clusters [spare_join_hash_ring $centre $order]
    incr cluster
}
puts "spares: $hash_clusters clusters in the hash ring's region"

global_connect
set logic [llength $cells]
puts [format "spares: %d spare cells and %d tie cells in %d clusters, %.2f%% of %d logic cells" $created $ties \
    $cluster [expr {100.0 * $created / $logic}] $logic]

# Save the placement with its spares
write_db $build_dir/place/spares.odb
