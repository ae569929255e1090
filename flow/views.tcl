# Hand-off views of the final layout

source [file join [file dirname [info script]] views_corners.tcl]
file mkdir $views_dir
read_db $build_dir/final/dsv_guard.odb
set block [ord::get_db_block]

# Find the physical-only cells
# Taps, fill and decaps have supply pins only.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set supply_only 1
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set supply_only 0
            }
        }
        if {$supply_only} {
            lappend physical [$master getName]
        }
    }
}
set physical_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
        incr physical_count
    }
}

# Write both netlists
# The physical netlist keeps those cells and the supply connections, for layout-versus-schematic checks.
write_verilog -remove_cells $physical $views_dir/dsv_guard.v
write_verilog -include_pwr_gnd $views_dir/dsv_guard_physical.v
puts "views: [llength [$block getInsts]] instances, $physical_count of them physical-only"

# Write the abstract
# Every layer that the block uses is blocked over the whole die. Signals take M2 to M7 and the grid M8 and M9, so the
# level above routes around the block and reaches it at the pins on its edges and the supply straps on top.
write_abstract_lef -bloat_occupied_layers $views_dir/dsv_guard.lef
