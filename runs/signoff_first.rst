First full sign-off
===================

Run: ``signoff run signoff/dsv_guard.toml`` (signoff 1.6d), whole, on the
routed database of run E (``runs/route_first.rst``), built from commit
``3b93e5a`` with ``make gds power-libs``. Verdict: SIGNOFF FAIL, not signed
off; every miss is listed in ``signoff/pending``.

Check groups
------------

Passed: lock, size, structure, bench, placement, design, coverage, equiv,
crossings, grid, gatesim, mutants, lvs, macros, parasitics, corners, power,
drc, rtl, ir, routing, exceptions, constrained, sdc, goals. Not applicable:
frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults.
Failed: slack, clocks, electrical, record.

Slack per mode and corner (ns, from the run's report)
-----------------------------------------------------

=======  ======  =========  =========  ===================================
Mode     Corner  Setup WNS  Hold WNS   Hold ends missed
=======  ======  =========  =========  ===================================
func     SS      0.0296     0.0235     0
func     TT      0.1502     0.0116     0
func     FF      0.1868     0.0022     0
shift    SS      0.2324     -0.1442    256 of 32,348 (14.51 ns in all)
shift    TT      0.4326     -0.1147    270 (13.47 ns)
shift    FF      0.5475     -0.1022    281 (13.81 ns)
capture  SS      0.0296     -0.0494    9 (0.36 ns)
capture  TT      0.1502     -0.0418    9 (0.30 ns)
capture  FF      0.1868     -0.0378    9 (0.28 ns)
=======  ======  =========  =========  ===================================

The run reports no TNS figure for setup; setup meets at every mode and
corner, so setup TNS is 0. Excerpts::

    setup/func/SS: 0.029617 ns (at least 0), u_cookie_hash/gen_stage[2].gen_body.u_stage.out_step[3]$_DFF_P_/QN
        to u_cookie_hash/gen_stage[3].gen_body.u_stage.out_state[158]$_DFF_P_/D
    fail hold/shift/SS: -0.1442 ns (at least 0), u_reg_ring.u_node.req$_SDFFE_PP0P_/QN
        to u_reg_ring.u_req_sync/meta$_DFF_P_/D; 256 of 32348 endpoints miss, by 14.51 ns in all
    fail output_hold/shift/SS: -0.043413 ns (at least 0), u_reg_ring.u_node.ring_out_data[6]$_SDFF_PP0_/QN
        to ring_out_data[6]; 24 of 644 endpoints miss, by 0.6831 ns in all
    fail hold/capture/SS: -0.049433 ns (at least 0), ring_in_data[30]
        to u_reg_ring.u_node.in_data[30]$_SDFF_PP0_/D; 9 of 32345 endpoints miss, by 0.36 ns in all

The timing views of the three macros are typical only, so paths that touch
them are estimates (the run's own note).

Clocks and electrical
---------------------

::

    fail port_skew/func/SS/clk: 0.077172 ns (at most 0.04705), u_stream_buffer.gen_frame[19].info_q[8]$_DFF_P_/CLK
        at 0.4704, mean 0.3933; 15 of 964 port registers over
    fail slew/func/TT: 138.65 ps (at most 60), u_verdict_ctrl.inc_pass_admitted$_SDFF_PP0_/CLK; 100 of 15310 pins over
    fail port_buffers: 35 ports meet logic with no buffer or pad between: pass_axis_tready, reply_axis_tready,
        ring_in_data[0], ring_in_data[10], ring_in_data[11] and 30 more

Port skew fails in func and capture at SS and TT; clock slew fails at TT in
all three modes.

Static IR drop of the power virus
---------------------------------

::

    drop/VDD: 0.72986 % (at most 2.4), 5.11 mV at clkbuf_leaf_5__014789_ (207.144, 49.41)
    drop/VSS: 0.82629 % (at most 2.4), 5.78 mV at clkbuf_leaf_5__014789_ (207.144, 49.68)
    static, with ideal supplies: VDD at the 147 points of power.sources; VSS at the 119 points of power.sources

The maps ``runs/drop_vdd.png`` and ``runs/drop_vss.png`` are drawn from this
run's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` by
``scripts/drop_map.py`` (generated files; blue is no drop, red the rail's
worst). They are the maps before any hot-spot work. The worst point of both
rails lies at a clock leaf buffer at (207, 49) um, east of the hash ring.

Other figures of the run
------------------------

synth_cells 69,806; die 46,200 um²; core 44,324 um²; cell area 12,610 um²
(the run's cell_area figure); wire length 769,292 um on M2 to M7;
power 53.4 mW; bench figures as in the bench run (hash interval 4, verdict
latency 30, forged interval 7.984).

The run took about 35 minutes (exceptions, constrained and clocks finished
last, at 2,110 s).
