run,commit,stage,wns_ps,tns_ps,hold_ps,cells,gr_overflow_edges,drc_markers,area_um2,note
0,10af7ce,detail placement,-255.85,-33251.39,-8.78,67249,,,,"starting point; worst u_dns_parser.frame_sum_low (question sum), u_dns_parser.name_position (name walk), u_secret_ram addr from u_verdict_ctrl.first_ptr, u_verdict_ctrl.second_issued"
1,7fe9420,detail placement,-72.63,-3460.00,-396.73,70076,,,,"parser: name walk as one lookup, headers a stage early, question mask from a flop, shorter fold; hold is the new clock mux's gated-clock check (scan_en into u_occ/u_core_mux), not a register path"
1h,7fe9420,detail placement,-222.36,-16343.86,-167.82,67232,,,,"run 1 RTL with synthesis at high effort (tools/synth.tcl); worse at placement (reg_ring counters, verdict_ctrl), not adopted"
2,7fe9420 + edits,detail placement,-112.66,-3471.79,-266.26,71596,,,,"question cut by constant compares, name index by select, counter events registered, descriptor written a cycle after the emit with the head in a fixed register; bench failed (hash_interval 5.0 against 4.0: the descriptor credit loop grew by a cycle), so the descriptor stage was dropped; synthesis still missed by 161 ps and relaxed the clock"
3,7fe9420 + edits,detail placement,-207.99,-17561.65,-302.87,70344,,,,"run 2 without the descriptor stage, question byte sums registered whole before the frame sums; synthesis missed by 120 ps without relaxing the clock, but the new 16-byte stage still missed (sum_high4 -129 ps) and u_mbist.bist_fail (-208 ps) crossed the die"
4,1ac67ba + e57ddaf,detail placement,-56.96,-346.08,-336.04,69171,,,,"byte sums in four registered groups, kind without adders or rotator, BIST read words reduced into flops; synthesis missed by 96 ps; worst: scan_en tree into u_dns_parser.queue0 SE (-57), u_reply_builder.udp_partial (-52); -51.98 ps with scan_en paths left out; hold is the clock mux gating check again, -8.78 ps without it"
5,e57ddaf + edits,detail placement,-144.60,-9595.37,-387.38,69647,,,,"counters split with a registered carry, beat 1 UDP sum by carry-save and carry-select adders; synthesis missed by 74 ps, yet the netlist drew worse elsewhere: u_dns_parser.info_qsum fold (-145), u_verdict_ctrl read_slot/second_issued/pair_index (-130), name walk (-118)"
6,0c1ed41,detail placement,-44.37,-1597.90,-370.36,69819,,,,"epochs compared through masks in the verdict controller, all reply checksum sums by carry-save adders, question word folded a stage later; worst u_dns_parser.option_enter3/option_entry3 (-44), u_reply_builder.opt_sum (-37), u_stream_buffer length_q (-36); hold -8.78 ps without the clock mux gating check"
7,0c1ed41 + edits,detail placement,-79.30,-4315.12,-313.32,69969,,,,"keep run check without a carry chain, highest kept byte by halves (parser and stream buffer); 4 threads; worst moved to u_verdict_ctrl.read_slot (-79, window compares of the incoming descriptor) and u_allow_list bank inc_expiries/wr_data (-66/-59)"
7a,0c1ed41 + edits,detail placement,-142.96,-5015.39,-335.83,70721,,,,"run 7 plus a parser stage 1b that composes the name tables, a three-entry descriptor queue and three descriptor credits; bench passed with latency 31 and hash interval 4.0; synthesis missed by 54 ps, no parser end left among the violators, worst u_allow_list bank wr_data (-143, forwarding select behind an 8-bit row compare)"
8,0c1ed41 + edits,detail placement,-113.72,-7528.48,-241.16,70817,,,,"run 7a plus forwarding select of the allow-list banks from a row compare a cycle ahead, expiry by age >= MAX_AGE, the verdict controller's job slot and verify flag from the entry after the read; every unit within -38 ps but the hash ring's stage 0 (-114 ps, 193 ends: job_valid from the verdict controller steering the 256-bit state select)"
9,0c1ed41 + edits,detail placement,-213.46,-4213.89,-403.91,70472,,,,"run 8 plus the hash ring's stage 0 selecting the job's fields by the empty slot alone; the ring left the violators but synthesis missed by 154 ps and drew the allow-list banks' sweep pacing as a ripple zero check (sweep_row -213, sweep_wait -89, cmp_key -76); the stream buffer's length by halves showed as a -556 ps ideal path in synthesis and was taken back"
10,0c1ed41 + edits,detail placement,-167.24,-4817.22,-415.01,70017,,,,"run 9 with the stream buffer back as it was and the banks' sweep wait kept as a flop; synthesis missed by only 43 ps, but the verdict controller's pairing paths drew long: cfg_epoch_shift through the mask decode and the epoch compare into pair_index (-167), second_issued (-161); job_key (-89) behind the slot now read from the entry"
11,ba23a7a + edits,detail placement,-64.54,-865.28,-342.54,70769,,,,"run 10 with the epoch mask and unit registered from EPOCH_SHIFT, the window placed around now before the descriptor's time meets two compares, and the job slot back in its flop; synthesis missed by 13 ps; worst u_verdict_ctrl second_issued/pair_index/read_slot (-65) through the three-entry queue's read select (fan-out 450); committed bench passed (latency 31), but a capture check then being written in the bench failed on it"
12,ba23a7a + edits,detail placement,-81.96,-4610.77,-340.44,67488,,,,"run 11 without the parser stage 1b, the three-entry queue and the third credit (latency back to 30, the capture check being written passes); keep checks kept; synthesis missed by 224 ps with the name walk latest again"
E1,3cf9738 + edits,detail placement,-93.61,-1587.34,-404.39,67716,,,,"committed RTL plus the verdict controller's window and epoch change, the banks' forwarding, expiry and sweep flop, the hash ring's select; worst u_mbist.word_ones (-94, the 128-bit reduction behind the bank macro) and u_reply_builder.reply_axis_tdata (-68)"
E2,3cf9738 + edits,detail placement,-80.10,-2305.97,-243.16,70471,,,,"committed RTL plus the verdict controller's window and epoch change alone; worst the hash ring's stage 0 (-80, 39 ends, the select that E1 fixed), every other unit within -38"
E3,3cf9738 + edits,detail placement,-72.08,-1160.50,-271.51,70324,,,,committed RTL plus the verdict controller's window and epoch change and the hash ring's select; synthesis missed by 15 ps; worst u_verdict_ctrl second_issued/pair_index/read_slot (-72) from the descriptor queue's read select; not adopted
E0,3cf9738,detail placement,-44.37,-1597.90,-370.36,69819,,,,"committed RTL as it stands, built again from a clean copy: same figures as run 6; hold -8.78 ps without the clock mux gating check"
A,before 3b93e5a,global route (stopped),-343,,0,,233,,26194,first routed layout; global routing overflowed on M6 at the west edge and stopped before detailed routing (runs/route_first.rst); 72 edges after the first fix
B,before 3b93e5a,detailed route,-179,-28624,-176,,33,0,,stopped at fill (DPL-0050); area not kept
C,before 3b93e5a,routed (ECO),11.9,0,6.3,,76,0,,area not kept
D,before 3b93e5a,routed (ECO),10.1,0,8.3,,76,0,26422,
E,3b93e5a,routed (ECO),19.3,0,9.0,,65,0,26526,run D built again from a clean folder; judged by the first full sign-off (runs/signoff_first.rst)
I,4f01e98,detail placement,-94.69,-3101.28,-8.78,70205,,,25462,flow constraints with the test controls on a virtual clock (runs/route_second.rst); repaired after the clock tree
I,4f01e98,routed (functional ECO round),16.5,0,9.7,70205,47,0,26299,"flow's own figures after the functional ECO round; 47 congested gcell edges at global route (none over 2 tracks), 0 router markers, 0 antenna faults, 26299 um2 routed; whole sign-off SIGNOFF PASS, setup 24.3 ps and hold 4.8 ps worst over modes and corners"
J1,08925d3,detail placement,-92.61,-3481.58,-8.80,70218,,,25479,first build at the 54% outline (271.35 x 180.90 um); placed utilization 54.04%
J1,08925d3,routed (functional ECO round),17.1,0,5.5,70218,23,0,26263,"shift round hold 5.5 ps; timing-only sign-off passed slack, clocks, electrical, parasitics and corners (runs/closure_outline.rst)"
J2,ba74632,detail placement,-256.14,-321.09,-8.80,70328,,,25447,"scan_en cut once in the flow constraints, also in synthesis, whose netlist moved (70,328 cells, parser option entry to queue -252 ps ideal)"
J2,ba74632,routed (functional ECO round),7.0,0,5.1,70328,45,0,26280,"hot-spot measures as in run I; sign-off power and IR only: VDD 0.98%, VSS 1.06% (runs/ir_hotspots.rst)"
J2b,ba74632 (HOT_SPOTS=0),routed (functional ECO round),11.2,0,5.4,70328,35,0,26271,"the before layout: uniform grid, no clock spreading; sign-off IR failed, VDD 2.69% (runs/ir_hotspots.rst)"
J3,ba74632 + edits,routed (functional ECO round),17.3,0,5.2,70328,72,0,26341,"first hot-spot fixes with the doubled M6 straps widened; VDD 0.88%, VSS 1.03%, but 72 congested edges over the secret table; not adopted"
J,b1c2175,detail placement,-20.24,-53.26,-8.80,70328,,,25470,hot-spot fixes (runs/ir_hotspots.rst); placed utilization 54.02%
J,b1c2175,routed (functional ECO round),23.3,0,5.3,70328,50,0,26141,flow figures; whole sign-off in runs/closure_outline.rst
K,3f7a550,detail placement,-13.13,-24.96,-8.80,70328,,,25457,secret table channel (runs/table_channel.rst); placed utilization 53.99%
K,3f7a550,routed (functional ECO round),21.8,0,8.6,70328,6,0,,flow figures; whole sign-off with --record: SIGNOFF PASS
m1,4c66e3d,clock tree (repaired),23.5,0,9.7,68479,,,,"gated register ring, memory test, ingress, stream buffer, allow-list, verdict control and hash ring; estimate 67.06 mW at the clock tree (runs/power_recovery.rst)"
m2,646345c,global route (repaired),-22.6,-154.3,9.0,67946,34,,,"all RTL levers; repair of failing paths only after global routing; parser name walk from index2 into name_position, launch 48 ps late"
m2,646345c,routed (functional ECO round),-24.4,-114.1,8.1,67946,34,0,26324,"estimate 65.94 mW on the flow's extraction"
m3,646345c + name walk gate,global route (repaired),21.6,0,5.0,68490,20,,,"name_position and name_over behind their own gate (commit 635f9b9)"
m4,635f9b9 + edits,routed (functional ECO round),8.9,0,6.5,68490,16,0,26318,"counters declared per block (not adopted), first threshold recovery; sign-off 15.5 ps at SS and 65.26 mW; the recovery also swapped the scan clock's buffers, 55 shift ends padded"
m5,60b7a2a,routed (functional ECO round),20.9,0,1.4,68490,20,0,26354,"routed repair to 20 ps, threshold recovery at 35 ps (10,321 cells to RVT); estimate 65.99 mW on the flow's extraction"
m6,60b7a2a + edits,global route (repaired),-13.8,-65.7,8.9,68490,15,,,"tree builder's skew limit 30 ps; not adopted"
m7,60b7a2a + edits,global route (repaired),21.6,0,5.0,68490,20,,,"tree builder's useful skew 30 ps; the same tree as m5; not adopted"
m8,60b7a2a + edits,routed (functional ECO round),21.7,0,1.4,68490,20,0,26354,"routed repair to 30 ps, recovery at 40 ps; the repair left the name walk as it was"
m9,60b7a2a + edits,global route (repaired),-6.1,-22.3,5.0,68490,8,,,"a buffer after every gate whose registers arrive early; not adopted"
m10,0c44fe2,routed (functional ECO round),27.8,0,1.0,68490,20,0,26354,"four name_position registers to SLVT; sign-off 26.3 ps at SS (allow-list request head into its sweep wait count) and 65.27 mW"
m11,6064c67,routed (functional ECO round),27.9,0,1.0,68490,20,0,26355,"margins 40 and 45 ps, 30 registers to SLVT, 9,316 cells to RVT; sign-off 34.2 ps at SS, hold 0.2 ps, 65.30 mW"
m12,cbe191b + edits,routed (functional ECO round),6.3,0,1.8,68490,19,0,26376,"signal ports counted with the logic for the spares' reach before the tree (71 clusters, 1,875 spares) and 20 sites of padding beside the east strip's clock buffers; the name walk fell to 6.3 ps; not adopted"
m13,cbe191b + edits,routed (functional ECO round),14.9,0,1.9,68490,14,0,,"ports' clusters added after the logic's, before the tree (70 clusters, 1,825 spares), with the east strip's padding; name walk 14.9 ps; not adopted"
m14,cbe191b + edits,routed (functional ECO round),3.9,0,1.6,68490,14,0,,"ports' clusters added after the logic's, before the tree, without the east strip's padding; name walk 3.9 ps; not adopted"
m15,7bd806e,routed (functional ECO round),28.5,0,3.0,68490,36,0,,"ports' clusters added after the tree is built and repaired, with every other cell held in place (4 clusters, 1,825 spares in 70); placement and tree equal to m11's; own spare check passed; whole sign-off with --record of the same build, stopped after 22 groups: hold failed at TT and FF, worst -7.9 ps at FF from sec_time[16] to u_reg_ring.now[16] (6 endpoints at FF), beside the port cluster spare_c068 at the south edge; reverted"
m17,52f261e + edits,routed (functional ECO round),14.2,0,1.0,,8,0,26362,"east strip between its VDD bumps held below 35% density in global placement (box from 235 to the core edge by 40 to 110 um; 48% before); signoff --only parasitics,power,ir: VDD 0.754%, VSS 1.041%, 65.56 mW; name walk 14.2 ps (launch behind u_gate2 51 ps after capture behind u_walk_gate), 260 registers to SLVT; not adopted"
m18,52f261e,routed (functional ECO round),27.9,0,1.0,68490,20,0,26355,"m11's flow with the routed round bringing every logic cell within the spare reach (five cells moved by 0.5 to 4.3 um, the three hold buffers on scan_out[2] among them); own spare check passes, every logic cell within 23.3 um of a spare of each type; whole sign-off with --record of a clean-checkout build: 34.3 ps at SS, hold 0.8 ps at FF, 65.30 mW, VDD 0.987%, VSS 1.047%"
m19,52f261e + edits,routed (functional ECO round),29.9,0,-0.5,68490,6,0,26371,"m17's placement with the tree builder's evening-out round (judged by worst slack) before the tree's setup repair; name walk 29.9 ps; the routed round's SLVT swap of u_ingress.capture_data[177] left the scan-in path to entry0[172] 0.46 ps short of hold; signoff --only parasitics,power,ir: VDD 0.755%, VSS 1.035%, 65.49 mW; not adopted"
m20,52f261e + edits,routed (functional ECO round),31.8,0,0.2,68490,13,0,26367,"m17's placement with a delay buffer in front of the walk gate, the lookup front gate and the frame sum gate at the clock tree (name walk in 20.5 to 43.8 ps there); worst path s_axis_tkeep[26] into capture_keep[26]; signoff --only parasitics,power,ir,slack: 32.3 ps at SS in func and capture, hold 5.0 ps at FF in func and 2.3 ps in shift, VDD 0.754%, VSS 1.039%, 65.49 mW"
m21,dddb42c,routed (functional ECO round),31.8,0,1.4,68490,13,0,26367,"m20 with the hold-safe SLVT swaps of the routed round (181 of 182 kept); own spare check passes, 1,750 spares in 67 clusters, every logic cell within 23.1 um of a spare of each type (19.5 um of any); whole sign-off with --record of a clean-checkout build (same final DEF): SIGNOFF FAIL on goals, setup 29.84 ps at SS in func and capture (s_axis_tkeep[26] into u_ingress.capture_keep[26], with the same data cells and delays as m20; the port's reference clock arrival, the register pin that sign-off's SDC procedure at_mean_arrival picks, moved 2.4 ps later; the refused swap was that of u_ingress.capture_keep[14]), 26 groups passed, VDD and VSS as m20; not adopted"
m22,fc22031,routed (functional ECO round),31.8,0,0.2,68490,13,0,26367,"m20 with a second hold repair after the routed round's threshold swaps in place of the hold guard, run only where hold misses; none missed here, and the routed round's DEF equals m20's"
m19b,fc22031 + edits,routed (functional ECO round),29.9,0,6.3,68490,6,0,,"m19 (the tree builder's evening-out round) with the routed round of fc22031: the second hold repair after the threshold swaps took the flow's hold from -0.5 to 6.3 ps, 96 new cells; run to see that repair act on the miss that it was written for"
m23,27c332f,routed (functional ECO round),9.7,0,6.9,68360,14,0,26478,"the mends of 27c332f laid out by the flow of fc22031 (record build, 8 threads); the routed round left the parser's name walk at 9.7 ps on the flow's extraction behind hold buffers on name_position[5], [6], [8] and [9]; whole sign-off with --record: SIGNOFF FAIL on crossings (the handshake's entry still named core_ready) and goals, 15.7 ps at SS in func and capture (name_position[0] into name_position[8]), hold 3.6 ps at FF in shift, 65.53 mW"
m24,4796648,routed (functional ECO round),28.3,0,7.1,68360,14,0,26476,"m23 with the routed round taking out five hold buffers on paths under the setup margin (the walk's name_position[5], [6], [8], [9] and info_opt), hold 10.4 to 20.9 ps at those pins; whole sign-off with --record of a clean-checkout build: SIGNOFF OPEN, 27 groups passed, 35.9 ps at SS in func and capture, hold 3.5 ps at FF in shift, 65.50 mW, drop VDD 0.86% and VSS 1.17% at 1x"
