# Synthesis of dsv_guard

# Split the arguments
# After netlist, SDC and thread count, a NAME=VALUE word overrides a parameter of the top for this run only, and
# -units keeps every module apart, so that cells can be counted by unit.
lassign $argv netlist sdc threads
set words [lrange $argv 3 end]
set parameters {}
set sources {}
set by_unit 0
foreach word $words {
    if {$word eq "-units"} {
        set by_unit 1
    } elseif {[regexp {^(\w+)=(.*)$} $word -> name value]} {
        lappend parameters $name $value
    } else {
        lappend sources $word
    }
}
set_thread_count $threads

# Read the slow corner
# Standard cells come first, since they set the units (ps, fF); the macros' views are in ns and come last.
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

# Bar cells that layout cannot use
# DFFHQx4 has no scan twin, the other flops and latches have no place in a design with synchronous resets only,
# scan flops come from the scan swap, and the platform bars its smallest cells.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* ASYNC_DFF* DHL* DLL* SDF* *x1p*_ASAP7_* *xp*_ASAP7_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Keep every register of the RTL
# The sign-off checks pair registers by name with the RTL, so none may be merged, dropped or inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the RTL
foreach {name value} $parameters {
    read_rtl -parameter $name=$value
}
read_rtl -top dsv_guard {*}$sources

# Keep the synchronisers, the clock control and the hash ring apart
# The scan swap leaves the first two out of the chains, and placement holds the ring in its region; both find their
# cells by module.
set_keep_hierarchy -ports {sync_2ff rst_sync occ cookie_hash}
if {$by_unit} {
    set_keep_hierarchy -all
}
link_design dsv_guard

# Keep the instantiated clock gates and clock muxes
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ AO22x2_ASAP7_75t_R || ref_name =~ INVx2_ASAP7_75t_R"]

# Constrain for the flow
read_sdc -read_dir /opt/signoff $sdc

# Keep the sources as read
# The equivalence check builds its reference from this copy, so that an edit of the RTL during the flow can't be
# mistaken for a fault of the netlist.
set source_copy [file rootname $netlist].rtl
file delete -force $source_copy
file mkdir $source_copy
foreach source $sources {
    file copy $source $source_copy
}

# Synthesize
# The inner stages beside the netlist guide the equivalence check and leave the netlist as it is.
synthesize -stages [file rootname $netlist].stages
report_results
report_design_area
report_cell_usage
report_checks -path_count 5 -format end
write_netlist $netlist
