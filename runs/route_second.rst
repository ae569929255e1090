Test-mode hold, port buffers and clock edges
============================================

The first full sign-off (``runs/signoff_first.rst``) met setup and hold in
functional mode but missed hold in scan shift and capture on ring-domain
paths, left 35 inputs without a buffer, and missed clock slew and port skew.
These runs traced each miss to its cause in the flow and fixed it there. The
RTL did not change. Every run built all stages from synthesis with
``make gds power-libs`` on 8 threads, and was judged with
``signoff run signoff/dsv_guard.toml --only
parasitics,corners,slack,clocks,electrical`` (runs H and I with the whole
configuration).

Causes
------

The flow's constraints budgeted ``scan_clk``, ``test_mode`` and ``scan_en``
against the core clock. All three reach the clock muxes, so each budget led
back to its own reference pin (``STA-7710``), and the timer merged those data
arrivals into the clock latency. The core mux's output read a late arrival of
1,114 ps, and the mean arrival that the port budgets and the tree are measured
by read 883 ps where the registers were clocked at about 400 ps. Placement
also timed the muxes' clock inputs as clock-gate enables and rebuffered
``scan_clk`` with chains of ``INVx1``. The ring mux had been cloned six times
by the tree builder, and the inverter chains to its copies differed by
110 ps::

    scan_clk (in)                 0.0191
    clkgate_enable8465/Y          0.0825   BUFx3
    rebuffer8468/Y                0.1473   INVx1
    rebuffer8469/Y                0.2207   INVx1
    clone_1_u_ring_clock_mux_u_mux/Y

In shift mode both trees run on ``scan_clk``. The ring tree was 250 ps
shorter than the core tree, so each path from a ring register into the core's
synchronisers missed hold by up to 144 ps, and ring outputs missed output
hold against the mean arrival of every ``scan_clk`` register, which the core
tree sets. In capture mode the ring registers on the two inverter chains were
clocked 110 ps apart, and nine ring inputs missed hold.

The 100 clock pins over the slew limit were the registers on the two leaf
nets that each carried two stream buffer macros, whose clock pins had been
joined to the leaf after the tree was built. Port skew came from the same
tree. Of the 35 unbuffered inputs, none had been given a buffer, since the
flow had no step for it.

Fixes
-----

- The flow's constraints time ``test_mode`` and ``scan_en`` against a
  virtual clock of the core period and leave ``scan_clk`` without a budget.
  Functional, shift and capture constraints are unchanged.
- ``scan_clk`` gets one ``BUFx8`` at its pin, and that net, buffer and output
  net are marked untouchable in the database. The tree builder clones no
  gates, so each clock mux stays a single cell.
- After the tree, the ring tree is delayed by ``BUFx4`` cells behind its mux
  until its mean arrival lies within 10 ps of the core tree's, less the
  clock control gate's lead at the mux inputs.
- Each macro gets a clock buffer of its own, driven from the input net of the
  leaf buffer nearest its pin, so that it sees as many stages as the
  registers.
- Every input that meets logic gets a ``BUFx2`` before placement (37 ports).
- The tree aims at 45 ps at the sinks.
- A second ECO round reads the routed layout under the shift constraints and
  pads each end within 5 ps of hold by one ``BUFx2`` per 10 ps of shortfall,
  in a single pass. The resizer's own hold repair was tried there first and
  padded 911 scan paths that already held, so it is not used in that round.

Runs
----

====  ========  ===========================================  ===========================
Run   Commit    Change                                       Sign-off misses
====  ========  ===========================================  ===========================
E     3b93e5a   none (the first full sign-off)               hold shift -144 ps (281
                                                             ends), output hold shift
                                                             -43 ps, hold capture
                                                             -49 ps, slew 138.65 ps,
                                                             port skew 77 ps, 35 ports
F     before    constraints, scan_clk, ring delay, macro     hold shift -6/-13/-17 ps
      d538fb2   clock buffers; no input buffers              (SS/TT/FF, 5 to 34 ends),
                                                             port_buffers: scan_clk
G     d538fb2   F with input buffers, the scan_clk buffer    clock slew 63.9 ps at TT
                and the shift ECO round                      (4 pins in the hash ring)
H     9f9ed58   G with the virtual clock for the test        port_buffers: 7 scan
                controls, the 45 ps sink slew and the        outputs; the open items
                one-pass shift round                         for slew, port skew and
                                                             the record found met
I     4f01e98   H with a buffer at each scan output and      none: SIGNOFF PASS
                no open items
====  ========  ===========================================  ===========================

Run F was built from a working tree that led to commit ``d538fb2``, and run
G from that commit's files. In run F the ring tree's mean arrival came to 334 ps
against the core tree's 385 ps at SS in functional mode. Run G met every
hold and output-hold check in all modes and corners, and port skew and port
buffers passed, but four clock pins in the hash ring reached 63.9 ps at TT.

One build between G and H stopped at global routing, with 78 congested gcell
edges and one three tracks over at the south edge near the ``sec_time``
pins, after global placement had also been given the false path from
``scan_en``. Runs H and I place as run G did, with ``scan_en`` timed against
the virtual clock during global placement and left out from detailed
placement on.

Run H was the whole sign-off with ``--record``. It passed slack in every
mode and corner, clock slew (45.0 ps) and port skew, so the open items for
those and for the record had nothing left under them. Seven scan outputs
still met logic, because each chain's last flop drove its port on the net
that also feeds the design::

    fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10],
        scan_out[13], scan_out[14], scan_out[2] and 2 more

The scan stitch now ends each chain on a ``BUFx2`` of its own beside the last
flop, and the open-items list was emptied.

Run I, stage by stage
---------------------

Flow figures from the ``build/dsv_guard`` logs of run I (commit ``4f01e98``):

=========================  ============  ==========  ============
Stage                      Setup WNS     TNS (ps)    Hold WNS
                           (ps)                      (ps)
=========================  ============  ==========  ============
detail placement           -94.69        -3,101.28   n/a
clock tree, built          -119.0        -7,212.2    -93.8
clock tree, repaired       27.9          0           9.8
global route, repaired     5.7           0           6.3
ECO flow round, after      16.5          0           9.7
ECO shift round, before    253.1         0           -2.5
ECO shift round, after     253.1         0           7.7
=========================  ============  ==========  ============

The shift round's figures are under the shift constraints, whose setup is
timed at the 10 ns shift clock. The outline is 264.06 x 176.04 um (core
259.74 x 171.72 um). The tree has 841 buffers, 76 of them over the hash ring,
and six delay buffers ahead of the ring tree, which raised its mean arrival
from 164 to 309 ps against the core tree's 381 ps, with a gate lead of
84 ps. The scan enable's tree has 888 buffers. Global routing left 47
congested edges, none more than two tracks over, and detailed routing and
both ECO rounds left no marker and no antenna fault. The shift round padded
two ends, ``u_reg_ring.u_node.u_core_sync/meta[0]`` and ``meta[1]`` (7.5 and
2.0 ps short). The routed instance area is 26,299 um² (59% of the core in the
flow's report), the routed utilization without fill 59.0%, and SLVT cells
11.5% of 84,317 (``make routed-check``). The scan flush passed on all 16
chains of the final netlist (``make scan-flush``).

Whole sign-off of run I
-----------------------

Run: ``signoff run signoff/dsv_guard.toml --record`` (signoff 1.6d) on the
layout of run I. Verdict: SIGNOFF PASS, 28 groups passed; frozen, antenna,
rebuilt, levels and faults not applicable, and the record not compared since
this run wrote it (``runs/signoff.csv``, generated by that command).

=======  ======  =========  =========
Mode     Corner  Setup WNS  Hold WNS
                 (ps)       (ps)
=======  ======  =========  =========
func     SS      24.3       24.1
func     TT      137.4      15.8
func     FF      180.0      9.4
shift    SS      256.8      24.1
shift    TT      443.9      10.2
shift    FF      553.4      4.8
capture  SS      24.3       24.1
capture  TT      137.4      15.8
capture  FF      180.0      9.4
=======  ======  =========  =========

No end misses setup or hold, so TNS is 0 in every mode and corner. Excerpts::

    setup/func/SS 0.024307 ns (at least 0), u_reply_builder.head_data[11]$_DFF_P_/QN
        to u_reply_builder.udp_partial[19]$_DFF_P_/D
    slew/func/TT 46.8 ps (at most 60), u_cookie_hash/gen_stage[0].gen_head.u_stage.out_state[119]$_DFF_P_/CLK;
        0 of 15310 pins over
    port_skew/func/SS/clk 0.036952 ns (at most 0.04705), ... 0 of 964 port registers over
    drop/VDD 0.82 % (at most 2.4), 5.74 mV at remap10303 (77.112, 169.83)
    drop/VSS 0.78386 % (at most 2.4), 5.49 mV at clkbuf_macro8964 (21.33, 173.34)
    power total 53.41 mW on the run test=workload, mode func, corner TT
    mutants all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    size cells 70088 cells (at most 1.53e+05), buffers and ties aside; 102000 planned

The figures of the run: die 46,485 um², core 44,603 um², cell area
12,383 um², wire length 752,399 um, 70,205 cells after synthesis. The three
surviving mutants are listed in ``tb/README.rst``. The drop maps in
``runs/`` are still those of the first full sign-off.

Weak points
-----------

- The ring tree's delay is aimed at the slow corner only, from the flow's
  functional constraints. The shift round covers what remains, at the slow
  and fast corners that the flow loads, and the typical corner is seen only at
  sign-off.
- The gate lead that sets the aim was measured at 49, 68, 83 and 92 ps in
  different builds, since it includes the wires from the clock pins to the
  muxes.
- Global placement times ``scan_en`` against the virtual clock, so its paths
  count in the timing-driven placement, while the later stages leave them
  out.
