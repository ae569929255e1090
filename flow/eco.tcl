# Routed timing ECO

source [file join [file dirname [info script]] corners.tcl]
read_stage $build_dir/fill/fill.odb 1
set block [ord::get_db_block]
file mkdir $build_dir/eco
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/fill/fill.spef
}
report_stage "eco: before"

# Record each net's pins and where their cells stand
proc net_signatures {} {
    global block
    set signatures {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}
set before [net_signatures]

# Repair slew, setup and hold on the routed design
# Fillers make way for the new and resized cells, which are then legalized with the rest held in place.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -max_passes 2
repair_timing -hold -hold_margin 0 -max_buffer_percent 5
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Reroute each net whose pins changed or moved
set touched 0
set after [net_signatures]
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
puts "eco: $touched nets rerouted"
global_route -end_incremental
detailed_route -output_drc $build_dir/eco/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set markers 0
if {[file exists $build_dir/eco/drc.rpt]} {
    set report [open $build_dir/eco/drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
puts "eco: $markers routing violations"
puts "eco: [check_antennas -report_file $build_dir/eco/antenna.rpt] antenna violations"

# Fill again
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Save the final layout and netlist
write_db $build_dir/eco/eco.odb
write_def $build_dir/eco/eco.def
write_verilog $build_dir/eco/eco.v

# Time the final layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco/eco.spef
report_stage "eco: after"
report_check_types -max_slew -max_capacitance -max_fanout -violators
