# Netlist of a layout stage

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(NETLIST_ODB)

# Write the logical netlist
# Physical-only cells (taps, fill, decaps) have no signal pins and are left out, so that simulation needs no
# models for them.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[llength [$master getMTerms]] == 0 || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
    }
}
set physical [lsort -unique $physical]
puts "write netlist: leaving out [join $physical {, }]"
write_verilog -remove_cells $physical $::env(NETLIST_VERILOG)
