# Setup paths of the sweep counters

# Read the slow corner and the functional mode
source [file join [file dirname [info script]] timing_session.tcl]
read_timing_session ss func $::env(PATHS_SPEF)

# Collect the registers
# The counters are those that ECO 1 added: the allow-list's sweep increments, their events in the register block and
# counters 14 and 15 with their carries. The bank sweep registers are the ones whose nets those counters load.
set counters {}
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_allow_list\.inc_sweep_|^u_reg_ring\.u_regs\.(counter\[1[45]\]|counter_carry\[1[45]\])} $name]
            || [regexp {^u_reg_ring\.u_regs\.events\[(\d+)\]} $name -> bit] && $bit >= 23} {
        lappend counters $name
    } elseif {[regexp {gen_bank\[\d\]\.u_bank\.(sweep_row|sweep_wait|wr_sweep)} $name]} {
        lappend banks $name
    }
}
puts "sweep paths: [llength $counters] counter registers, [llength $banks] bank sweep registers"
if {![llength $counters] || ![llength $banks]} {
    error "sweep paths: registers not found"
}

# Report the worst path into and out of each set
proc worst {label pins direction} {
    with_output_to_variable text {report_checks -path_delay max $direction [get_pins $pins] -format full_clock_expanded \
        -digits 1}
    puts $text
    if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
        error "sweep paths: no path $direction $label"
    }
    puts "sweep paths: $label, worst slack $slack ps"
}
worst "into the counters" [lmap name $counters {string cat $name /D}] -to
worst "out of the counters" [lmap name $counters {string cat $name /CLK}] -from
worst "into the bank sweep registers" [lmap name $banks {string cat $name /D}] -to
