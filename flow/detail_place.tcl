# Detailed placement

source [file join [file dirname [info script]] libraries.tcl]
read_db $build_dir/place/spares.odb
read_sdc constraints/flow.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* *x1p*_ASAP7_* *xp*_ASAP7_*}

# Buffer long and heavily loaded nets
# The scan enable gets its tree here, now that every scan flop loads it.
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Tie each spare to the nearest tie cell of its cluster
# The legalizer can part a cluster where it lands on full rows, so every spare's inputs are joined again to the tie
# cell of its own cluster that now lies nearest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ties {}
set spares {}
foreach inst [$block getInsts] {
    if {![regexp "^(${spare_prefix}\\d+)_(\\w+)_\\d+\$" [$inst getName] -> cluster type]} continue
    if {$type eq "tie"} {
        dict lappend ties $cluster $inst
    } else {
        lappend spares [list $cluster $inst]
    }
}
set farthest 0.0
foreach spare $spares {
    lassign $spare cluster inst
    set box [$inst getBBox]
    set nearest ""
    foreach tie [dict get $ties $cluster] {
        set tie_box [$tie getBBox]
        set distance [expr {abs([$box xCenter] - [$tie_box xCenter]) + abs([$box yCenter] - [$tie_box yCenter])}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $tie
            set best $distance
        }
    }
    set farthest [expr {max($farthest, double($best) / $dbu)}]
    set net [[$nearest findITerm L] getNet]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT" && [$iterm getNet] ne $net} {
            set old [$iterm getNet]
            $old setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
            $old setDoNotTouch 1
        }
    }
    $net setDoNotTouch 1
    $inst setDoNotTouch $held
}
set widest 0
dict for {cluster members} $ties {
    foreach tie $members {
        set widest [expr {max($widest, [llength [[[$tie findITerm L] getNet] getITerms]] - 1)}]
    }
}
puts [format "detailed placement: spares tied to the nearest tie cell of their cluster, farthest %.1f um, largest fanout %d" \
    $farthest $widest]

# Report timing and area at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_wns
report_worst_slack -min
report_design_area

# Save the placement
write_db $build_dir/place/detail.odb
write_def $build_dir/place/detail.def
