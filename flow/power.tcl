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

# Double the M5 and M6 straps over the hash ring
# The extra straps fall midway between the regular ones, over the columns and rows that the hash ring covers.
if {$hot_spot_measures} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_left [expr {double([$core xMin]) / $dbu}]
    set core_bottom [expr {double([$core yMin]) / $dbu}]
    set core_width [expr {double([$core dx]) / $dbu}]
    set core_height [expr {double([$core dy]) / $dbu}]
    lassign $hash_region west south east north
    define_pdn_grid -name hash -voltage_domains CORE
    foreach {layer strap from to span} \
        [list M5 $strap_m5 $west $east $core_width M6 $strap_m6 $south $north $core_height] {
        set pitch [dict get $strap pitch]
        set first [expr {ceil($from * $span / $pitch) * $pitch + [dict get $strap offset] + $pitch / 2}]
        set count [expr {int(($to - $from) * $span / $pitch)}]
        add_pdn_stripe -grid hash -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
            -pitch $pitch -offset $first -number_of_straps $count
    }
    add_pdn_connect -grid hash -layers {M2 M5}
    add_pdn_connect -grid hash -layers {M5 M6}
    add_pdn_connect -grid hash -layers {M6 M7} -cut_pitch 0.078
}

# Reach the macros
# Their supply pins lie on M4, so M5 straps over each macro pick them up and meet the core's M6 straps.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} -voltage_domains CORE \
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
