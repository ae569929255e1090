# Clock arrivals by tree

# Read one corner and one mode
source [file join [file dirname [info script]] timing_session.tcl]
set corner $::env(ARRIVAL_CORNER)
set mode $::env(ARRIVAL_MODE)
read_timing_session $corner $mode $::env(ARRIVAL_SPEF)

# Collect the registers behind the ring clock's mux
# The database escapes brackets in names and the timer does not, so the escapes are dropped.
# The walk passes through every cell but registers and latches, from the mux's output down.
set block [ord::get_db_block]
proc tree_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set output ""
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                set output [$pin getNet]
            }
        }
        if {![regexp {^(SDFH|DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock] \
            && $output ne ""} {
            lappend found {*}[tree_registers $output]
        } else {
            lappend found [$inst getName]
        }
    }
    return $found
}
set ring_registers {}
foreach name [tree_registers [[[$block findInst u_ring_clock_mux.u_mux] findITerm Y] getNet]] {
    dict set ring_registers [string map {\\ {}} $name] 1
}

# Split each clock's register arrivals between the trees
proc report_tree_means {clock} {
    global ring_registers corner mode
    set core {}
    set ring {}
    dict for {scene pins} [::clock_arrival::sinks $clock] {
        dict for {pin latency} $pins {
            if {[dict exists $ring_registers [get_full_name [$pin instance]]]} {
                lappend ring $latency
            } else {
                lappend core $latency
            }
        }
    }
    foreach {tree values} [list core $core ring $ring] {
        if {![llength $values]} continue
        puts [format "clock arrivals: %s %s %s %s tree, %d registers, mean %.1f ps, earliest %.1f, latest %.1f" \
            $mode $corner $clock $tree [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
}
foreach clock [get_clocks *] {
    if {[$clock is_virtual]} continue
    report_tree_means [get_name $clock]
}
