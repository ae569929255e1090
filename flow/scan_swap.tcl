# Scan flop swap

source [file join [file dirname [info script]] libraries.tcl]
read_db $build_dir/power/power.odb

# Swap every plain flop for its scan twin
# DFFHQN and SDFH share size, threshold and clock edge, and both give QN only. The synchronisers and the clock control
# keep their plain flops, so that no chain passes through a first stage and the OCC is never shifted.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    if {[keeps_plain_flop $inst]} {
        incr kept
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops swapped, $kept synchroniser and clock control flops kept"
global_connect

# Save the swapped netlist
file mkdir $build_dir/scan
write_db $build_dir/scan/scan_swap.odb
