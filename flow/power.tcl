# Power grid

source [file join [file dirname [info script]] libraries.tcl]
read_db $build_dir/floorplan/floorplan.odb

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and the strap mesh over the core
# M5 and M6 straps cross the macros' M4 supply pins, sparse M7 straps join M6 to M8, and M8 and M9 form the mesh
# under the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset] -extend_to_core_ring
}

# Join the layers
# Vias above M6 take the cut pitches that the kit's spacing rules need.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Add M7 strap pairs across a column, clear of the regular straps
proc add_m7_straps {grid from to} {
    global strap_m7 column_m7_pitch core_left core_width
    set width [dict get $strap_m7 width]
    set set_width [expr {2 * $width + [dict get $strap_m7 spacing]}]
    set added 0
    for {set x $from} {$x + $set_width <= $to} {set x [expr {$x + $column_m7_pitch}]} {
        set offset [expr {$x - $core_left}]
        set clear 1
        for {set regular [dict get $strap_m7 offset]} {$regular < $core_width} \
            {set regular [expr {$regular + [dict get $strap_m7 pitch]}]} {
            if {$offset < $regular + $set_width + $width && $offset + $set_width + $width > $regular} {
                set clear 0
            }
        }
        if {!$clear} continue
        add_pdn_stripe -grid $grid -layer M7 -width $width -spacing [dict get $strap_m7 spacing] \
            -pitch $column_m7_pitch -offset $offset -number_of_straps 1
        incr added
    }
    return $added
}

# Strengthen the grid at the drop hot spots
if {$hot_spot_measures} {
    # Double the M5 straps over the hash ring
    # The extra straps fall midway between the regular ones, over the columns that the hash ring covers and a
    # margin beyond, where its clock gate and upper tree sit. The M6 straps stay regular, since over the secret table
    # next to the ring M6 carries the nets between the parser and the ring, where global routing runs short of tracks.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_left [expr {double([$core xMin]) / $dbu}]
    set core_width [expr {double([$core dx]) / $dbu}]
    lassign $hash_region west south east north
    set band_left [expr {$core_left + $west * $core_width - $dense_margin}]
    set band_right [expr {$core_left + $east * $core_width + $dense_margin}]
    define_pdn_grid -name hash -voltage_domains CORE
    set pitch [dict get $strap_m5 pitch]
    set first [expr {ceil(($band_left - $core_left) / $pitch) * $pitch + [dict get $strap_m5 offset] + $pitch / 2}]
    add_pdn_stripe -grid hash -layer M5 -width [dict get $strap_m5 width] -spacing [dict get $strap_m5 spacing] \
        -pitch $pitch -offset $first -number_of_straps [expr {int(($band_right - $band_left) / $pitch)}]
    add_pdn_connect -grid hash -layers {M2 M5}
    add_pdn_connect -grid hash -layers {M5 M6}

    # Add M7 straps over the hash ring and in the bank channels
    # The ring's logic and the compare and write logic between the banks of a pair hang on rails that reach M8 only
    # through the sparse M7 straps, so each of these columns gets M7 straps of its own.
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
            set box [$inst getBBox]
            lappend banks [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
        }
    }
    set banks [lsort -real -index 0 $banks]
    define_pdn_grid -name columns -voltage_domains CORE
    set added [add_m7_straps columns $band_left $band_right]
    puts "power grid: $added M7 strap pairs over the hash ring"
    set added 0
    for {set pair 0} {$pair < [llength $banks] / 2} {incr pair} {
        incr added [add_m7_straps columns [expr {[lindex $banks [expr {2 * $pair}] 1] + $macro_halo}] \
            [expr {[lindex $banks [expr {2 * $pair + 1}] 0] - $macro_halo}]]
    }
    puts "power grid: $added M7 strap pairs in the bank channels"
    add_pdn_connect -grid columns -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid columns -layers {M7 M8}
}

# Reach the stream buffer
# Over these macros M6 is the only free horizontal layer, and their pin edges carry the buffer's read and write data
# across them. Their own grid takes the place of the core's M6 straps there, at twice the pitch, and joins M5 to M7.
define_pdn_grid -name buffers -macro -cells {fakeregfile_64x64} -voltage_domains CORE -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid buffers -layer M5 -width [dict get $strap_m5 width] -spacing [dict get $strap_m5 spacing] \
    -pitch [dict get $strap_m5 pitch] -offset [dict get $strap_m5 offset]
add_pdn_stripe -grid buffers -layer M6 -width [dict get $strap_m6 width] -spacing [dict get $strap_m6 spacing] \
    -pitch [expr {2 * [dict get $strap_m6 pitch]}] -offset [dict get $strap_m6 offset]
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}
add_pdn_connect -grid buffers -layers {M6 M7} -cut_pitch 0.078

# Reach the other macros
# Their supply pins lie on M4, so M5 straps over each macro pick them up and meet the core's M6 straps.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram7_64x256} -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width [dict get $strap_m5 width] -spacing [dict get $strap_m5 spacing] \
    -pitch [dict get $strap_m5 pitch] -offset [dict get $strap_m5 offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Build and check the grid
pdngen
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# Save the grid
file mkdir $build_dir/power
write_db $build_dir/power/power.odb
write_def $build_dir/power/power.def
