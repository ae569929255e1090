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

# Delay the clock of gates whose registers capture late launches
# The tree builder balances a small gate that drives its registers directly only coarsely against branches with a
# buffer level of their own: the parser's name walk launches behind u_gate2 up to 50 ps after its registers capture
# behind u_walk_gate, and the name walk's slack ranged from 3.9 to 28.5 ps over the placements of runs m11 to m17.
# A gate whose registers end paths from other branches under the margin gets delay buffers in front of its clock pin
# as the settings say; paths among the gate's own registers keep their slack. Hold is repaired after this.
proc gate_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDFH|DFF)} $master]} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV)} $master]} {
            lappend found {*}[gate_registers [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}
# Worst setup slack of the paths into a gate's registers from registers and ports behind other clocks or branches,
# and of the paths out of them to such ends; the paths among its own registers keep their slack under a delay
proc gate_slacks {gate} {
    set names {}
    foreach register [gate_registers [[$gate findITerm GCLK] getNet]] {
        dict set names [string map {\\ {}} [$register getName]] 1
    }
    if {![dict size $names]} {
        return {1e9 1e9}
    }
    # Only the 20 worst paths into each register are read: where all of them start behind the gate, the paths from
    # elsewhere have more slack than the last of them, and count as met.
    set in 1e9
    set out 1e9
    foreach path [find_timing_paths -path_delay max -to [get_pins [lmap name [dict keys $names] {string cat $name /D}]] \
            -group_path_count 400 -endpoint_path_count 20] {
        set start [get_full_name [get_property $path startpoint]]
        if {![dict exists $names [file dirname $start]] && ![dict exists $names $start]} {
            set in [expr {min($in, [get_property $path slack])}]
        }
    }
    foreach path [find_timing_paths -path_delay max \
            -from [get_pins [lmap name [dict keys $names] {string cat $name /CLK}]] \
            -group_path_count 400 -endpoint_path_count 1] {
        set end [get_full_name [get_property $path endpoint]]
        if {![dict exists $names [file dirname $end]]} {
            set out [expr {min($out, [get_property $path slack])}]
        }
    }
    list $in $out
}
proc slack_text {slack} {
    expr {$slack >= 1e9 ? "met beyond the paths read" : [format "%.1f ps" $slack]}
}
estimate_parasitics -placement
set skew_buffers 0
foreach gate [$block getInsts] {
    if {![regexp {^ICG} [[$gate getMaster] getName]] || [[$gate findITerm GCLK] getNet] eq "NULL"} continue
    set registers [gate_registers [[$gate findITerm GCLK] getNet]]
    set worst 1e9
    foreach register $registers {
        set pin [get_pins -quiet "[string map {\\ {}} [$register getName]]/D"]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "INF"} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    if {$worst >= $gate_delay_margin} continue
    for {set step 0} {$step < $gate_delay_steps} {incr step} {
        lassign [gate_slacks $gate] in out
        puts [format "clock tree: %s, setup slack in %s, out %s" [$gate getName] [slack_text $in] [slack_text $out]]
        if {$in >= $gate_delay_margin || $out - $gate_delay_step < $in + $gate_delay_step} break
        lassign [[$gate findITerm CLK] getAvgXY] found x y
        set buffer [insert_buffer -buffer_cell $gate_delay_cell -load_pins [list "[string map {\\ {}} [$gate getName]]/CLK"] \
            -buffer_name clkbuf_gate_delay -net_name clknet_gate_delay \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]]]
        estimate_parasitics -placement
        lassign [gate_slacks $gate] in_after out_after
        # The step's delay is known once the buffer stands: a step that leaves the worse side no better is taken back.
        if {min($in_after, $out_after) < min($in, $out) + 1.0} {
            remove_buffers [list $buffer]
            estimate_parasitics -placement
            puts [format "clock tree: %s not delayed: setup slack in %s, out %s with the step" [$gate getName] \
                [slack_text $in_after] [slack_text $out_after]]
            break
        }
        incr skew_buffers
        puts [format "clock tree: %s delayed, its registers' setup slack in %s to %s, out %s to %s" [$gate getName] \
            [slack_text $in] [slack_text $in_after] [slack_text $out] [slack_text $out_after]]
    }
}
puts "clock tree: $skew_buffers delay buffers ahead of clock gates"
detailed_placement
estimate_parasitics -placement
report_stage "clock tree: gates delayed"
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
