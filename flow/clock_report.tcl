# Clock tree report

source [file join [file dirname [info script]] views_corners.tcl]

# Read the stage at the typical corner
# Before routing the wires are estimated from placement, after it they come from the stage's own extraction.
read_corner_libraries TT
read_db $::env(CLOCK_REPORT_DB)
set spef [expr {[info exists ::env(CLOCK_REPORT_SPEF)] ? $::env(CLOCK_REPORT_SPEF) : ""}]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# Walk the core tree from its port
# Every cell on the way down is a level, until a register, latch or macro clock pin ends the branch. The clock
# control's gate and mux sit at the root of every branch, so they count as other cells, not as clock gates.
set buffers {}
set gates {}
set others {}
set sinks 0
set deepest 0
set gated_sinks 0
proc walk {net depth behind_gate} {
    global buffers gates others sinks deepest gated_sinks
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output ""
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                set output [$pin getNet]
            }
        }
        if {[regexp {^(SDFH|DFF|DHL|DLL|ASYNC)} $master] || [[$inst getMaster] isBlock] || $output eq ""} {
            incr sinks
            incr gated_sinks $behind_gate
            set deepest [expr {max($deepest, $depth)}]
            continue
        }
        set gate $behind_gate
        if {[string match ICG* $master] && [string match u_occ* [$inst getName]]} {
            dict incr others $master
        } elseif {[string match ICG* $master]} {
            dict incr gates $master
            set gate 1
        } elseif {[regexp {^(BUF|INV)} $master]} {
            dict incr buffers $master
        } else {
            dict incr others $master
        }
        walk $output [expr {$depth + 1}] $gate
    }
}
walk [[$block findBTerm clk] getNet] 0 0

# Report the counts
proc total {counts} {
    set sum 0
    dict for {master count} $counts {
        incr sum $count
    }
    return $sum
}
puts [format "clock report: clk tree, %d buffers and inverters, %d clock gates, %d other cells, %d levels at most" \
    [total $buffers] [total $gates] [total $others] $deepest]
puts [format "clock report: %d sinks, %d behind a clock gate" $sinks $gated_sinks]
foreach {kind counts} [list buffer $buffers gate $gates other $others] {
    dict for {master count} $counts {
        puts [format "clock report: %s %s %d" $kind $master $count]
    }
}

# Report insertion delay and skew at the registers
set latencies {}
dict for {scene pins} [::clock_arrival::sinks clk] {
    dict for {pin latency} $pins {
        lappend latencies $latency
    }
}
if {![llength $latencies]} {
    error "clock report: no register arrivals of clk"
}
set earliest [tcl::mathfunc::min {*}$latencies]
set latest [tcl::mathfunc::max {*}$latencies]
puts [format "clock report: clk insertion delay at TT, %d registers, mean %.1f ps, earliest %.1f, latest %.1f, spread %.1f" \
    [llength $latencies] [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] $earliest $latest \
    [expr {$latest - $earliest}]]
report_clock_skew -clock clk
