# Clock tree

source [file join [file dirname [info script]] corners.tcl]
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
    -sink_clustering_size 20 -sink_clustering_max_diameter 40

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
foreach entry $macro_clocks {
    lassign $entry iterm net_name
    set leaf [nearest_leaf $iterm $net_name]
    $iterm connect $leaf
    puts "clock tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf getName]"
}

# Spread the clock buffers over the hash ring
# The hash ring is the densest logic and the worst spot for static drop, so its clock buffers get room on each side.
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
lassign $hash_box left bottom right top
set spread {}
set clock_buffers 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    incr clock_buffers
    set box [$inst getBBox]
    if {[$box xCenter] > $left && [$box xCenter] < $right && [$box yCenter] > $bottom && [$box yCenter] < $top} {
        lappend spread $inst
    }
}
puts [format "clock tree: %d clock buffers, %d over the hash ring (%.1f %.1f %.1f %.1f um)" $clock_buffers \
    [llength $spread] [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] [expr {double($right) / $dbu}] \
    [expr {double($top) / $dbu}]]
if {[llength $spread]} {
    set_placement_padding -instances $spread -left 6 -right 6
}
detailed_placement

# Time the ports against the built tree
# The constraints measure the mean clock arrival once the tree is flagged as built.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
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
