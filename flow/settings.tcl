# Layout settings by stage

# Every stage
set platform_dir /opt/orfs/flow/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set build_dir $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64}
set signal_layers M2-M7
set clock_layers M4-M7

# Floorplan
set target_utilization 0.54
set outline_ratio 1.5
# Release 2.0 keeps release 1.3's outline (271.35 x 180.90 um), which was sized for the RTL before ECO 1, so the sweep
# counters and the spares fill its core a little further than the target. An empty height sizes the outline again.
set outline_height 180.90
set core_margin 2.16
set macro_halo 2.0
# The secret table's own read and write logic sits in a channel between its pin edge and the hash region.
set table_channel 8.0
set bank_channel 20.0
set buffer_channel 18.0
# The stream buffer's pairs stand apart, so that nets from the hash ring to the reply builder cross between them.
set buffer_pair_gap 4.32
set edge_flop_offset 1.5
set tap_distance 25
set east_strip 40.0
set hash_region {0.45 0.0 0.70 0.42}
set hash_module cookie_hash
# Cells that the later stages add, which the outline is sized for
set input_buffer_cell BUFx2_ASAP7_75t_R
set scan_clock_buffer_cell BUFx8_ASAP7_75t_L
set scan_out_buffer_cell BUFx2_ASAP7_75t_R
# Timing-driven global placement keeps the buffers and resizes of its repair: run I added 418.7 um2 there (+4.5% of
# the cells that it placed, GPL-1013) and detailed placement 6.3 um2 more, 3.7% of the cells with their scan flops.
set place_repair_allowance 0.037

# Power grid
# The hot-spot measures (denser M5 and M7 straps over the hash ring, M7 straps in the bank channels, room around the
# ring's clock buffers and an empty row above the secret table) can be switched off, to draw the drop of a uniform
# grid for comparison.
set hot_spot_measures [expr {[info exists ::env(FLOW_HOT_SPOTS)] ? $::env(FLOW_HOT_SPOTS) : 1}]
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 1.08}
set strap_m6 {width 0.288 spacing 0.096 pitch 4.32 offset 1.08}
set strap_m7 {width 0.544 spacing 0.544 pitch 21.6 offset 5.4}
set strap_m8 {width 1.6 spacing 1.6 pitch 8.0 offset 2.0}
set strap_m9 {width 1.6 spacing 1.6 pitch 8.0 offset 2.0}
set dense_margin 8.0
set column_m7_pitch 5.4

# Placement
set place_density 0.60
set place_seed 1
# The east strip between the two east VDD bumps lies 40 to 50 um from a bump of that rail, and the reply builder's
# registers and clock buffers there, at 48% cell density, drew release 3.0's worst VDD drop. Placement keeps that box,
# in um, below this density in percent, so that part of the current moves nearer a bump.
set east_bowl {235.0 40.0 270.0 110.0}
set east_bowl_density 35
set scan_chains_core 15
set scan_chains_ring 1

# Spare cells
# Clusters start on a grid and follow the logic; every logic cell must lie within the reach of a cluster, which is
# sought at the centres less the cluster's own spread. The register block, the ring and the verdict control, where the
# listed defects and ECO 1 landed, get dense clusters.
set spare_plan flow/spare_cells.csv
# The spare check, the floorplan check and the scan flush read this prefix too.
set spare_prefix spare_c
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_pitch 30.0
set spare_reach 25.0
set spare_spread 3.0
set spare_min_cells 200
set spare_tie_fanout 12
set spare_block_width 6.0
set spare_dense_units {u_reg_ring.u_regs.* u_reg_ring.u_node.* u_verdict_ctrl.*}

# Clock tree
# The sink slew limit keeps the typical corner's clock edges under 60 ps, measured behind the gates too.
set clock_sink_slew 45
set ring_delay_cell BUFx4_ASAP7_75t_L
set ring_delay_step 20.0
set clock_spread_margin 10.0
# A clock gate whose registers end paths from other branches under the margin (slow corner, placement estimate) gets
# up to gate_delay_steps delay buffers in front of its clock pin, one at a time, while the paths that its registers
# start have at least twice the expected step beyond the worst of those paths; a buffer that leaves the worse side no
# better is taken back. One BUFx4 there moved those slacks by 23 to 37 ps in run m20.
set gate_delay_cell BUFx4_ASAP7_75t_L
set gate_delay_step 15.0
set gate_delay_margin 40.0
set gate_delay_steps 3

# Routing
set route_overflow_limit 200

# Routed ECO
# The setup repair on the routed layout aims at 40 ps and the threshold recovery keeps 45 ps, both at the slow corner
# on the flow's own extraction. That extraction read from 6.6 ps less to 1.5 ps more slack than sign-off's (runs m4
# and m10), and the worst paths start on late gated branches, so the margins stand well above the 30 ps that release
# 3.0 asks in func and capture.
set eco_setup_margin 40.0
set vt_recovery_margin 45.0
# A hold buffer on a path under the setup margin is taken out where its data pin keeps 10 ps of hold slack at the fast
# corner on the flow's own extraction, which leaves room for sign-off's extraction to read a little less.
set unpad_hold_margin 10.0
set shift_hold_margin 5.0
set shift_hold_cell BUFx2_ASAP7_75t_R
set shift_hold_step 10.0
