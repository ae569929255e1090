# Libraries of every stage

source [file join [file dirname [info script]] settings.tcl]

# Read the slow corner
# Standard cells come first, since they set the units (ps, fF); the macros' views are in ns.
foreach vt {RVT LVT SLVT} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
        read_liberty $file
    }
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}

# Scan twin of a plain flop
# DFFHQN and SDFH share size steps, threshold and clock edge; the twin is looked up in the libraries read, and an
# empty string comes back for a master that has none.
proc scan_twin {master_name} {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        return ""
    }
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "no scan twin of $master_name in the libraries read"
    }
    return $twin
}

# Flops that stay plain: the synchronisers and the clock control
# No chain passes through a synchroniser's first stage, and the OCC is never shifted.
proc keeps_plain_flop {inst} {
    set module [$inst getModule]
    expr {$module ne "NULL" && [regexp {^(sync_2ff|rst_sync|occ)} [$module getName]]}
}

# Inputs that global placement buffers at the pin
# An input that reaches gates straight from its pin would load the driver outside with the gates' pins and wires.
# Inputs that meet only registers or buffers, the clocks and the static test controls are left as they are.
proc inputs_meeting_logic {block} {
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
        if {[$bterm getName] in {clk ring_clk scan_clk test_mode scan_en}} continue
        foreach iterm [[$bterm getNet] getITerms] {
            if {![regexp {^(BUF|SDFH|DFFHQN|DFFLQN|DHLx|DLLx|ASYNC_DFF|DFFASRHQN)} [[[$iterm getInst] getMaster] getName]]} {
                lappend ports $bterm
                break
            }
        }
    }
    return $ports
}
