# Scan stitching by location

source [file join [file dirname [info script]] libraries.tcl]
read_db $build_dir/place/global.odb
read_sdc constraints/flow.sdc

# Sort the scan flops by clock domain
# The ring domain's flops form a chain of their own, so that no chain crosses between the clocks. Names are compared
# without escapes, which the timer and the database write differently.
set block [ord::get_db_block]
set ring_names {}
foreach register [all_registers -clock ring_clk -edge_triggered] {
    dict set ring_names [string map {\\ {}} [get_full_name $register]] 1
}
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $ring_names [string map {\\ {}} [$inst getName]]]} {
        lappend ring_flops $inst
    } else {
        lappend core_flops $inst
    }
}
puts "scan stitch: [llength $core_flops] core flops, [llength $ring_flops] ring flops"

# Order a set of flops up one half and down the other
# A chain then starts and ends near the south edge, where its scan pins are.
proc serpentine {flops} {
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst [[$inst getBBox] xCenter] [[$inst getBBox] yCenter] }]]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    lmap entry [concat $up $down] { lindex $entry 0 }
}

# Cut the core flops into stripes, west to east
set core_by_x [lmap entry [lsort -integer -index 1 [lmap inst $core_flops { list $inst [[$inst getBBox] xCenter] }]] {
    lindex $entry 0
}]
set chains {}
set count [llength $core_by_x]
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
    set first [expr {$chain * $count / $scan_chains_core}]
    set last [expr {($chain + 1) * $count / $scan_chains_core - 1}]
    lappend chains [serpentine [lrange $core_by_x $first $last]]
}
lappend chains [serpentine $ring_flops]

# Give an output pin a net, making one where it has none
proc output_net {iterm name} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Free a scan output from the constant that the RTL gives it
proc free_port {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    $bterm disconnect
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set tie [[lindex [$net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
        }
    }
}

# Stitch each chain from scan_in to scan_out
# SDFH gives QN only, so every flop passes on the complement of what it holds.
set index 0
foreach chain $chains {
    set in [$block findBTerm "scan_in\[$index\]"]
    set net [$in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $in connect $net
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [output_net [$inst findITerm QN] "scan_link_[$inst getId]"]
    }
    # Drive the scan output through a buffer of its own, beside the last flop
    # The last flop's output also feeds the design, and a port on that net would meet its gates directly.
    set last [lindex $chain end]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer_cell] "scan_out_buffer_$index"]
    lassign [$last getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $block "scan_out_net_$index"]
    [$buffer findITerm Y] connect $port_net
    set out [$block findBTerm "scan_out\[$index\]"]
    free_port $out
    $out connect $port_net
    puts "scan stitch: chain $index holds [llength $chain] flops"
    incr index
}

# Tie the new buffers to the supplies
global_connect

# Save the stitched placement
write_db $build_dir/place/stitched.odb
write_def $build_dir/place/stitched.def
