# Floorplan

# Read the technology, the cells and the macros
set platform_dir /opt/orfs/flow/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
    read_lef $platform_dir/lef/$macro.lef
}
source [file join [file dirname [info script]] libraries.tcl]

# Read the netlist
# The synchronisers and the OCC stay modules of their own, so that later stages find them by module.
read_verilog $build_dir/synth/dsv_guard.synth.v
link_design -hier dsv_guard
read_sdc constraints/flow.sdc
source $platform_dir/setRC.tcl

# Add up the area that placement will hold
# Every flop that the scan swap replaces is counted at the area of its scan twin, and the cells that later stages add
# are counted too: a buffer at each input that meets logic, the shift clock's buffer, a buffer at each scan output and
# the repair of timing-driven placement. Taps are counted from the rows once they are cut.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![keeps_plain_flop $inst]} {
        set scan_growth [expr {$scan_growth + [master_area $twin] - $area}]
    }
}
set db [ord::get_db]
set added_buffers [expr {[llength [inputs_meeting_logic $block]] * [master_area [$db findMaster $input_buffer_cell]] \
    + [master_area [$db findMaster $scan_clock_buffer_cell]] \
    + ($scan_chains_core + $scan_chains_ring) * [master_area [$db findMaster $scan_out_buffer_cell]]}]
set placed_cells [expr {($cell_area + $scan_growth + $added_buffers) * (1 + $place_repair_allowance)}]
puts [format "floorplan: synthesized cells %.1f um2, scan twins add %.1f, buffers %.1f, placement repair %.1f" \
    $cell_area $scan_growth $added_buffers [expr {$placed_cells - $cell_area - $scan_growth - $added_buffers}]]
puts [format "floorplan: cells to place %.1f um2, macros %.1f um2" $placed_cells $macro_area]

# Size the outline
# The die is 3:2, long west to east, with the core margin all round. The core is sized so that the cells to place,
# the taps and the macros fill the target utilization of it.
set row_height 0.27
set site_width 0.054
proc size_outline {tap_area} {
    global placed_cells macro_area target_utilization core_margin row_height outline_ratio outline_height
    set core_needed [expr {($placed_cells + $macro_area + $tap_area) / $target_utilization}]
    set margin $core_margin
    set die_height [expr {(5 * $margin + sqrt(25 * $margin * $margin - 6 * (4 * $margin * $margin - $core_needed))) / 3}]
    set die_height [expr {round($die_height / (2 * $row_height)) * 2 * $row_height}]
    if {$outline_height ne ""} {
        set die_height $outline_height
    }
    list [expr {$die_height * $outline_ratio}] $die_height
}

# Find the macros
set banks {}
set buffers {}
set secret_table {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        fakeram_256x128 {
            regexp {gen_bank\\?\[(\d+)\\?\]} $name -> index
            dict set banks $index $inst
        }
        fakeregfile_64x64 {
            regexp {gen_buf\\?\[(\d+)\\?\]} $name -> index
            dict set buffers $index $inst
        }
        fakeram7_64x256 {
            set secret_table $inst
        }
    }
}
if {[dict size $banks] != 8 || [dict size $buffers] != 4 || $secret_table eq ""} {
    error "floorplan: expected 8 banks, 4 buffers and a secret table, found [dict size $banks], [dict size $buffers] and [llength $secret_table]"
}

# Snap a position to the placement grid
proc on_grid {x y} {
    global core_left core_bottom site_width row_height
    list [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}] \
        [expr {$core_bottom + floor(($y - $core_bottom) / $row_height) * $row_height}]
}

# Lay out the outline, the macros and the taps
# The first pass sizes the outline without taps; each further pass sizes it with the taps that the one before cut
# into its rows, until the outline stays the same.
set margin $core_margin
set tap_area 0.0
set outline {}
for {set pass 1} {1} {incr pass} {
    set next_outline [size_outline $tap_area]
    if {$next_outline eq $outline} break
    if {$pass > 4} {
        error "floorplan: the outline did not settle after [expr {$pass - 1}] passes"
    }
    set outline $next_outline
    lassign $outline die_width die_height
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
            odb::dbInst_destroy $inst
        } elseif {[[$inst getMaster] isBlock]} {
            $inst setPlacementStatus NONE
        }
    }
    initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
        -site asap7sc7p5t
    source $platform_dir/openRoad/make_tracks.tcl
    set core_left $margin
    set core_bottom $margin
    set core_right [expr {$die_width - $margin}]
    set core_top [expr {$die_height - $margin}]
    set core_width [expr {$core_right - $core_left}]

    # Place the banks along the north edge
    # Banks go in mirrored pairs: the even bank of a pair is flipped (MY) so that both pin edges face the channel
    # between them, which holds the pair's compare and write logic. Pairs stand back to back, two halos apart, and the
    # row leaves an east strip for the egress registers.
    set bank_master [[dict get $banks 0] getMaster]
    set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
    set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
    set pair_gap [expr {2 * $macro_halo}]
    set bank_channel [expr {($core_width - $east_strip - 8 * $bank_width - 3 * $pair_gap) / 4}]
    set bank_y [expr {$core_top - $bank_height}]
    for {set pair 0} {$pair < 4} {incr pair} {
        set pair_x [expr {$core_left + $pair * (2 * $bank_width + $bank_channel + $pair_gap)}]
        set west_bank [dict get $banks [expr {2 * $pair}]]
        set east_bank [dict get $banks [expr {2 * $pair + 1}]]
        place_macro -macro_name [$west_bank getName] -location [on_grid $pair_x $bank_y] -orientation MY
        place_macro -macro_name [$east_bank getName] \
            -location [on_grid [expr {$pair_x + $bank_width + $bank_channel}] $bank_y] -orientation R0
    }
    set bank_row_bottom $bank_y
    puts [format "floorplan: bank channels %.2f um" $bank_channel]

    # Place the secret table at the south edge
    # It sits beside the entry of the hash ring in the south centre, flipped so that its pins face the ring to its
    # east, with a channel between for the logic on its pins that is not the ring's.
    set table_master [$secret_table getMaster]
    set table_width [expr {double([$table_master getWidth]) / $dbu}]
    set hash_left [expr {$core_left + [lindex $hash_region 0] * $core_width}]
    place_macro -macro_name [$secret_table getName] \
        -location [on_grid [expr {$hash_left - $table_width - $macro_halo - $table_channel}] $core_bottom] -orientation MY

    # Place the stream buffer in the east
    # The four buffers form two mirrored pairs, one on top of the other, whose pins face a shared channel. The
    # reply builder and the egress registers lie between them and the east pins, and the hash ring to their west.
    set buffer_master [[dict get $buffers 0] getMaster]
    set buffer_width [expr {double([$buffer_master getWidth]) / $dbu}]
    set buffer_height [expr {double([$buffer_master getHeight]) / $dbu}]
    set hash_right [expr {$core_left + [lindex $hash_region 2] * $core_width}]
    set buffer_left [expr {max($core_right - $east_strip - 2 * $buffer_width - $buffer_channel, $hash_right + $macro_halo)}]
    set buffer_middle [expr {($core_bottom + $bank_row_bottom) / 2}]
    for {set pair 0} {$pair < 2} {incr pair} {
        set pair_y [expr {$buffer_middle + ($pair - 1) * $buffer_height + ($pair - 0.5) * $buffer_pair_gap}]
        set west_buffer [dict get $buffers [expr {2 * $pair}]]
        set east_buffer [dict get $buffers [expr {2 * $pair + 1}]]
        place_macro -macro_name [$west_buffer getName] -location [on_grid $buffer_left $pair_y] -orientation MY
        place_macro -macro_name [$east_buffer getName] \
            -location [on_grid [expr {$buffer_left + $buffer_width + $buffer_channel}] $pair_y] -orientation R0
    }

    # Fix the macros
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            $inst setPlacementStatus FIRM
        }
    }

    # Cut the rows around the macros and add taps
    # The halo keeps standard cells clear of the macros' edges and pins.
    tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
        -halo_width_x $macro_halo -halo_width_y $macro_halo

    # Count the taps
    set tap_area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
            set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
        }
    }
    puts [format "floorplan: pass %d, die %.3f x %.3f um, taps %.1f um2, cells, taps and macros fill %.2f%% of the core" \
        $pass $die_width $die_height $tap_area \
        [expr {100 * ($placed_cells + $macro_area + $tap_area) / $core_width / ($core_top - $core_bottom)}]]
}
puts [format "floorplan: die %.3f x %.3f um (%.1f um2), core %.3f x %.3f um" $die_width $die_height \
    [expr {$die_width * $die_height}] $core_width [expr {$core_top - $core_bottom}]]

# Place pins along one edge, evenly and in the order given
proc place_edge {edge ports from to} {
    global die_width die_height
    set count [llength $ports]
    set step [expr {($to - $from) / $count}]
    set position [expr {$from + $step / 2}]
    foreach port $ports {
        switch $edge {
            west  { place_pin -pin_name $port -layer M4 -location [list 0 $position] -force_to_die_boundary }
            east  { place_pin -pin_name $port -layer M4 -location [list $die_width $position] -force_to_die_boundary }
            south { place_pin -pin_name $port -layer M5 -location [list $position 0] -force_to_die_boundary }
        }
        set position [expr {$position + $step}]
    }
}

# List a bus from bit 0 up
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Place the west pins, classifier ingress
# They stay below the bank row, where the capture registers can sit right at the pins.
set west_ports [concat [bus s_axis_tdata 256] [bus s_axis_tkeep 32] [bus s_axis_tuser 6] \
    s_axis_tlast s_axis_tvalid s_axis_tready]
place_edge west $west_ports [expr {$core_bottom + 1}] [expr {$bank_row_bottom - $macro_halo}]

# Place the east pins, pass and reply streams
set reply_ports [concat [bus reply_axis_tdata 256] [bus reply_axis_tkeep 32] [bus reply_axis_tuser 6] \
    reply_axis_tlast reply_axis_tvalid reply_axis_tready]
set pass_ports [concat [bus pass_axis_tdata 256] [bus pass_axis_tkeep 32] [bus pass_axis_tuser 8] \
    pass_axis_tlast pass_axis_tvalid pass_axis_tready]
place_edge east [concat $reply_ports $pass_ports] [expr {$core_bottom + 1}] [expr {$core_top - 1}]

# Place the south pins, ring, timer, clocks, resets and test
# Each scan chain's pair of pins is spread along the edge, west to east in chain order, between the other pins.
set south_others [concat clk rst_n scan_clk test_mode scan_en [bus sec_time 32] ring_clk ring_rst_n \
    ring_in_valid [bus ring_in_data 32] ring_out_valid [bus ring_out_data 32]]
set others_per_chain [expr {[llength $south_others] / $scan_chains_core}]
set south_ports {}
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
    lappend south_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
    set chunk [lrange $south_others [expr {$chain * $others_per_chain}] [expr {($chain + 1) * $others_per_chain - 1}]]
    lappend south_ports {*}$chunk
    if {"ring_out_data\[31\]" in $chunk} {
        lappend south_ports "scan_in\[$scan_chains_core\]" "scan_out\[$scan_chains_core\]"
    }
}
place_edge south $south_ports [expr {$core_left + 1}] [expr {$core_right - 1}]

# Check that every port has a place
set loose {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        lappend loose [$bterm getName]
    }
}
if {[llength $loose]} {
    error "floorplan: ports without a pin: $loose"
}

# Save the floorplan
file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/floorplan.odb
write_def $build_dir/floorplan/floorplan.def
