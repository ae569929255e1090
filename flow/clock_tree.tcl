# Clock tree

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] spare_clusters.tcl]
read_stage $build_dir/place/detail.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5
# The platform's clock wire value is three times that of M5, where the trunks run, and would oversize the tree.
set_wire_rc -clock -layer M5

# Take the macros off the clock nets
# The tree builder would put the macros on a tree of their own, clocked well before the registers that talk to them.
# They are hung on the nearest leaf of the register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "clock tree: [llength $macro_clocks] macro clock pins taken off their nets"

# Build the trees of the core and ring clocks
# The core tree starts at the clock control's mux and the ring tree at its own mux. Both run in LVT buffers.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_size 20 -sink_clustering_max_diameter 40 -no_gate_clones -max_sink_slew $clock_sink_slew

# Hold the spare flops and clock gates
# The tree builder refuses untouchable flops, so the spares stage leaves these to now.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        incr held
    }
}
puts "clock tree: $held spare flops and clock gates held"

# Hang each macro clock pin on the nearest leaf of its register tree
proc nearest_leaf {iterm net_name} {
    global block
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach net [$block getNets] {
        if {![string match "clknet_leaf_*_$net_name" [$net getName]]} continue
        set box ""
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                set box [[$driver getInst] getBBox]
            }
        }
        if {$box eq ""} continue
        set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        set best [$block findNet $net_name]
    }
    return $best
}

# Give each macro a clock buffer of its own beside the nearest leaf buffer
# A macro pin on the leaf net itself slows the edges of every register there. The buffer hangs from the leaf
# buffer's input net, so the macro sees the same number of stages as the registers.
set macro_pins {}
set macro_parent {}
foreach entry $macro_clocks {
    lassign $entry iterm net_name
    set name [[$iterm getInst] getName]
    if {![dict exists $macro_parent $name]} {
        set leaf [nearest_leaf $iterm $net_name]
        set parent $leaf
        foreach driver [$leaf getITerms] {
            if {[$driver isOutputSignal]} {
                set parent [[[$driver getInst] findITerm A] getNet]
            }
        }
        dict set macro_parent $name $parent
    }
    $iterm connect [dict get $macro_parent $name]
    dict lappend macro_pins $name $iterm
}
dict for {name iterms} $macro_pins {
    set loads [lmap iterm $iterms { string cat $name / [[$iterm getMTerm] getName] }]
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $loads -buffer_name clkbuf_macro \
        -net_name clknet_macro -location [list [expr {double($x) / $dbu - 4.0}] [expr {double($y) / $dbu}]]]
    puts "clock tree: $name clocked by [get_full_name $buffer] from [[dict get $macro_parent $name] getName]"
}

# Spread the clock buffers over the hash ring
# The hash ring is the densest logic and the worst spot for static drop, so its clock buffers get room on each side.
# The tree builder names the buffers inside the ring's hierarchy after it, and piles the ring's upper tree next to
# its clock gate just outside the ring's cells, so every buffer of the ring's own tree and every clock buffer within
# a margin of the ring is spread.
set hash [$block findModInst u_cookie_hash]
set hash_box {}
foreach inst [[$hash getMaster] getLeafInsts] {
    set box [$inst getBBox]
    if {![llength $hash_box]} {
        set hash_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $hash_box left bottom right top
    set hash_box [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
        [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
}
set margin [expr {round($clock_spread_margin * $dbu)}]
lassign $hash_box left bottom right top
set left [expr {$left - $margin}]
set bottom [expr {$bottom - $margin}]
set right [expr {$right + $margin}]
set top [expr {$top + $margin}]
set spread {}
set clock_buffers 0
foreach inst [$block getInsts] {
    if {![string match *clkbuf* [$inst getName]]} continue
    incr clock_buffers
    set box [$inst getBBox]
    set module [$inst getModule]
    set in_ring [expr {$module ne "NULL" && [string match $hash_module* [$module getName]]}]
    if {$in_ring || ([$box xCenter] > $left && [$box xCenter] < $right && [$box yCenter] > $bottom
            && [$box yCenter] < $top)} {
        lappend spread $inst
    }
}
puts [format "clock tree: %d clock buffers, %d over the hash ring (%.1f %.1f %.1f %.1f um)" $clock_buffers \
    [llength $spread] [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] [expr {double($right) / $dbu}] \
    [expr {double($top) / $dbu}]]
if {$hot_spot_measures && [llength $spread]} {
    set_placement_padding -instances $spread -left 6 -right 6
}
detailed_placement

# Time the ports against the built tree
# The constraints measure the mean clock arrival once the tree is flagged as built.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the ring tree to the core tree's latency
# In scan shift both trees run on scan_clk, so the crossings between the domains and the ring ports, timed against the
# mean arrival of every scan_clk register, only hold when the two trees are about as long. In shift the core tree
# skips the clock control's gate, so the ring tree is made that much shorter than the core tree here.
proc clock_arrival_at {pin clock} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $pin]}
    if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text all early late]} {
        error "clock tree: no rising $clock arrival at $pin"
    }
    expr {($early + $late) / 2}
}
set gate_lead [expr {[clock_arrival_at u_occ/u_core_mux.u_mux/A1 clk] - [clock_arrival_at u_ring_clock_mux.u_mux/A1 ring_clk]}]
set core_mean [mean_clock_arrival clk slow]
set ring_root [[[$block findInst u_ring_clock_mux.u_mux] findITerm Y] getNet]
lassign [[[$block findInst u_ring_clock_mux.u_mux] findITerm Y] getAvgXY] found x y
set ring_delays 0
while {1} {
    set ring_mean [mean_clock_arrival ring_clk slow]
    puts [format "clock tree: mean arrival at the slow corner, clk %.1f ps, ring_clk %.1f ps, aim %.1f ps apart" \
        $core_mean $ring_mean $gate_lead]
    if {$core_mean - $ring_mean - $gate_lead < $ring_delay_step / 2 || $ring_delays >= 40} break
    insert_buffer -buffer_cell $ring_delay_cell -net $ring_root -buffer_name clkbuf_ring_delay \
        -net_name clknet_ring_delay -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]]
    incr ring_delays
    estimate_parasitics -placement
}
puts "clock tree: $ring_delays buffers ahead of the ring tree"
report_stage "clock tree: built"
report_clock_skew

# Repair setup, then hold at both corners
# Every macro input needs about 50 ps of hold at the fast corner, so hold repair may add buffers for a good share of
# the design.
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 4
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
check_placement -verbose

# Report the tree, slack and area
estimate_parasitics -placement
report_stage "clock tree: repaired"
report_clock_skew

# Add spare clusters for the ports
# The repairs put the ports' buffers and hold buffers beside the ports, which can lie beyond the reach of the logic's
# clusters: in release 3.0's first layout three hold buffers on a scan output at the south edge lay 26.4 to 27.1 um
# from the nearest AND-OR and OR-AND spares. Each signal port farther than the reach, less a cluster's spread, from
# every cluster's centre gets a cluster of its own, just inside the core, until every port is within it. The clusters
# are added once the tree is built and repaired, and only they are legalized, the other cells being held in place:
# added with the logic's clusters before the tree, four such clusters moved the tree and its repairs so much that the
# name walk's setup slack fell by 13 to 24 ps (runs m13 and m14 in runs/timing.csv).
set members {}
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> number]} {
        set box [$inst getBBox]
        dict lappend members [scan $number %d] [list [$box xCenter] [$box yCenter]]
    }
}
set centres {}
dict for {number points} $members {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    lappend centres [list [expr {$sx / [llength $points] / $dbu}] [expr {$sy / [llength $points] / $dbu}]]
}
set next_cluster [expr {[tcl::mathfunc::max {*}[dict keys $members]] + 1}]
set core [$block getCoreArea]
set inset [expr {2.0 * 0.27}]
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    lappend ports [list [expr {min(max($x, double([$core xMin]) / $dbu + $inset), double([$core xMax]) / $dbu - $inset)}] \
        [expr {min(max($y, double([$core yMin]) / $dbu + $inset), double([$core yMax]) / $dbu - $inset)}]]
}
set plan [spare_read_plan $spare_plan]
set added {}
while {1} {
    set farthest {}
    set worst 0.0
    foreach port $ports {
        lassign $port x y
        set distance [lindex [nearest $x $y $centres] 1]
        if {$distance > $worst} {
            set worst $distance
            set farthest $port
        }
    }
    if {$worst <= $spare_reach - $spare_spread} break
    set prefix [format "${spare_prefix}%03d" [expr {$next_cluster + [llength $centres] - [dict size $members]}]]
    lassign [spare_create_cluster $farthest $prefix 0 $plan 1] order
    spare_join_hash_ring $farthest $order
    foreach inst $order {
        dict set added [$inst getName] 1
    }
    lappend centres $farthest
}
puts [format "clock tree: %d spare clusters added for %d signal ports, each port within %.1f um of a cluster centre" \
    [expr {[llength $centres] - [dict size $members]}] [llength $ports] $worst]
if {[dict size $added]} {
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    global_connect
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    lassign [spare_tie_nearest] farthest widest
    puts [format "clock tree: spares tied to the nearest tie cell of their cluster, farthest %.1f um, largest fanout %d" \
        $farthest $widest]
    check_placement -verbose
    estimate_parasitics -placement
    report_stage "clock tree: with the ports' spares"
}

# Count the scan enable's buffers and inverters
proc buffer_tree {net} {
    set buffers 0
    set widest 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lassign [buffer_tree [[$inst findITerm Y] getNet]] count fanout
            set buffers [expr {$buffers + 1 + $count}]
            set widest [expr {max($widest, $fanout)}]
        }
    }
    list $buffers $widest
}
lassign [buffer_tree [[$block findBTerm scan_en] getNet]] count fanout
puts "clock tree: scan_en tree of $count buffers, largest fanout $fanout"

# Save the tree
file mkdir $build_dir/cts
write_db $build_dir/cts/cts.odb
write_def $build_dir/cts/cts.def
