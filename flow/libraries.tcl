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
