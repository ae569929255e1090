# Clocks and ports of every mode

# The mode file sets mode to func, shift or capture, or to flow for synthesis and layout, before it sources this file.
set_units -time ps -capacitance fF

# Clocks
set core_period 941
set ring_period 4000
set scan_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
if {$mode in {shift capture}} {
    create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the test controls
# The flow leaves them free, because the timer passes no clock through a clock gate whose enable is held at 1, and
# every core register would go untimed. Shift paths then get their hold repair at the core clock.
if {$mode ne "flow"} {
    set test_pins [dict get {func {0 0} shift {1 1} capture {1 0}} $mode]
    # test_mode is fixed in each mode, so that the clock muxes pick one clock and no generated clock is needed.
    set_case_analysis [lindex $test_pins 0] [get_ports test_mode]
    # scan_en is fixed in each mode, so that the OCC either passes scan_clk or opens its gate for clk.
    set_case_analysis [lindex $test_pins 1] [get_ports scan_en]
}

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the macros twice as much
# The memories have a typical view only, so their cell delays take 10% either way.
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Pick the clock of each interface
# In shift mode scan_clk runs both domains. In capture mode the core runs on clk and the ring domain stays on scan_clk.
source /opt/signoff/sdc.tcl
switch $mode {
    func    { set core_clock clk;      set ring_clock ring_clk }
    flow    { set core_clock clk;      set ring_clock ring_clk }
    shift   { set core_clock scan_clk; set ring_clock scan_clk }
    capture { set core_clock clk;      set ring_clock scan_clk }
}
set core_outside [at_mean_arrival $core_clock]
set ring_outside [at_mean_arrival $ring_clock]
set periods [dict create clk $core_period ring_clk $ring_period scan_clk $scan_period]
set core_clock_period [dict get $periods $core_clock]
set ring_clock_period [dict get $periods $ring_clock]

# Shares of the period spent outside
# Scan shift mode holds every port to 40% of scan_clk.
if {$mode eq "shift"} {
    set west_share 0.40
    set east_share 0.40
} else {
    set west_share 0.65
    set east_share 0.45
}
set south_share 0.40

# West edge, classifier ingress
set west_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid s_axis_tuser[*]}]
set west_outputs [get_ports s_axis_tready]
set_input_delay {*}$core_outside -max [expr {$west_share * $core_clock_period}] $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max [expr {$west_share * $core_clock_period}] $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# East edge, pass and reply streams
set east_inputs [get_ports {pass_axis_tready reply_axis_tready}]
set east_outputs [get_ports {pass_axis_tdata[*] pass_axis_tkeep[*] pass_axis_tlast pass_axis_tuser[*] pass_axis_tvalid
    reply_axis_tdata[*] reply_axis_tkeep[*] reply_axis_tlast reply_axis_tuser[*] reply_axis_tvalid}]
set_input_delay {*}$core_outside -max [expr {$east_share * $core_clock_period}] $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max [expr {$east_share * $core_clock_period}] $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# South edge, seconds timer
set_input_delay {*}$core_outside -max [expr {$south_share * $core_clock_period}] [get_ports {sec_time[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {sec_time[*]}]

# South edge, register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max [expr {$south_share * $ring_clock_period}] $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max [expr {$south_share * $ring_clock_period}] $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# South edge, scan chains
# Chains 0 to 14 hold core registers and chain 15 the ring domain's.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max [expr {$south_share * $core_clock_period}] [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max [expr {$south_share * $core_clock_period}] [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$ring_outside -max [expr {$south_share * $ring_clock_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max [expr {$south_share * $ring_clock_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# South edge, shift clock in functional mode
# Without test_mode the shift clock only reaches the clock muxes' unselected inputs, so it is budgeted as an input.
if {$mode eq "func"} {
    set_input_delay {*}$core_outside -max [expr {$south_share * $core_clock_period}] [get_ports scan_clk]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_clk]
}

# South edge, test controls in the flow
# test_mode and scan_en reach the clock muxes' selects, so they are budgeted against a virtual clock of the core
# period. Against clk they would lead back to their own reference pin, and the timer would merge their arrivals into
# the clock latency that the port budgets and the tree are measured by. scan_clk only reaches the muxes' inputs
# there and gets no budget.
if {$mode eq "flow"} {
    create_clock -name test_controls -period $core_period
    set_input_delay -clock test_controls -max [expr {$south_share * $core_period}] [get_ports {test_mode scan_en}]
    set_input_delay -clock test_controls -min 0 [get_ports {test_mode scan_en}]
    # Both are static in every mode and held by case analysis at sign-off, and scan_en feeds only the scan selects
    # and the clock control, so their own paths are not repaired in any stage of the flow. Shift paths from flop to
    # flop stay timed, since scan_en is left free.
    set_false_path -from [get_ports {test_mode scan_en}]
}

# South edge, asynchronous resets
set_input_delay {*}$core_outside -max [expr {$south_share * $core_clock_period}] [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$ring_outside -max [expr {$south_share * $ring_clock_period}] [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]

# Bound the resets into their synchronisers
# rst_n and ring_rst_n only reach the first stage of their synchronisers and are not synchronous to any clock, so
# each path is bounded to one period of its synchroniser's clock, whatever the clock tree adds.
set_max_delay $core_clock_period -ignore_clock_latency -from [get_ports rst_n]
# ring_rst_n: the same bound, in the ring domain.
set_max_delay $ring_clock_period -ignore_clock_latency -from [get_ports ring_rst_n]
# Reset release is synchronised, so hold at the first stage is not checked.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Bound the crossings between the core and the ring domain
# Core to ring: the handshake holds data stable until the far side has seen the synchronised request, so each path
# only has to settle within one core period, whatever the clocks' phase.
if {$core_clock ne $ring_clock} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks $ring_clock]
    # Ring to core: the same bound, for the request side of the handshake.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks $ring_clock] -to [get_clocks $core_clock]
    # Both sides synchronise what they sample, so hold across the crossing is not checked.
    set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks $ring_clock]
    # Both sides synchronise what they sample, so hold across the crossing is not checked.
    set_false_path -hold -from [get_clocks $ring_clock] -to [get_clocks $core_clock]
}
