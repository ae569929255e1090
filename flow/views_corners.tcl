# Libraries of one corner

source [file join [file dirname [info script]] settings.tcl]
set views_dir $build_dir/views

# Read one corner's cells and the macros
# The second FF issue of the simple cells (250407) is left out, as in the flow, since it repeats their names. The
# macros have one typical view, which serves every corner. With a scene named, the files go to that scene only.
proc read_corner_libraries {corner {scene ""}} {
    global lib_dir macro_masters
    set tag [string toupper $corner]
    set scene_option [expr {$scene eq "" ? {} : [list -corner $scene]}]
    foreach vt {RVT LVT SLVT} {
        foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
            if {[string match *_250407* $file]} continue
            read_liberty {*}$scene_option $file
        }
    }
    foreach macro $macro_masters {
        read_liberty {*}$scene_option $lib_dir/$macro.lib
    }
}
