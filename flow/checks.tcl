# Placement checks of one mode

source [file join [file dirname [info script]] libraries.tcl]
read_db $build_dir/place/detail.odb
set mode $::env(CHECK_MODE)
read_sdc constraints/$mode.sdc
set failures {}

# Collect the pins that the scan enable drives, through its buffer tree
proc enable_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend sinks {*}[enable_sinks [[$inst findITerm Y] getNet]]
        } else {
            lappend sinks [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $sinks
}

# Look for unconstrained endpoints
# The flow's constraints cut the paths from scan_en, which every sign-off mode holds by case analysis, so in the
# flow mode the pins that the scan enable alone drives are left out of the count. Any other endpoint fails.
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints }
puts $setup_report
set enable_pins {}
if {$mode eq "flow"} {
    foreach pin [enable_sinks [[[ord::get_db_block] findBTerm scan_en] getNet]] {
        dict set enable_pins $pin 1
    }
}
set unconstrained 0
set enable_only 0
foreach line [split $setup_report "\n"] {
    if {![regexp {^  (\S+)$} $line -> pin]} continue
    if {[dict exists $enable_pins $pin]} {
        incr enable_only
    } else {
        incr unconstrained
    }
}
if {![regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_report -> count]} {
    set count 0
}
if {$enable_only + $unconstrained != $count} {
    lappend failures "$count unconstrained endpoints reported, [expr {$enable_only + $unconstrained}] read"
} elseif {$unconstrained} {
    lappend failures "$unconstrained unconstrained endpoints"
}
puts "checks: $mode: $enable_only endpoints driven by scan_en alone, $unconstrained other unconstrained endpoints"

# Check the macros
# Each is fixed inside the core, on the site grid, unturned or mirrored about the vertical, and clear of the others.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
        lappend failures "macro $name is off the site grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "macro $name is turned to [$inst getOrient]"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
puts "checks: [llength $macros] macros"

# Check the supplies
# Every supply pin is on its net, and each net's grid is whole and reaches every cell.
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose} {
    lappend failures "$loose supply pins without a net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply $net: $message"
    }
}

# Report
foreach failure $failures {
    puts "checks: $mode: FAIL $failure"
}
if {[llength $failures]} {
    error "checks: $mode: [llength $failures] failures"
}
puts "checks: $mode: pass"
