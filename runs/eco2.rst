ECO 2: the ring reset order
===========================

ECO 2 takes the power-on order of the two resets out of the requirements, in
the metal layers of release 2.0 alone. Its function is the patch
``eco/ring_reset_order.patch``: the core's side of the register crossing gets
a two-flop synchroniser of ``ring_rst_n`` on ``clk``
(``u_reg_ring.u_ring_rst_view``), and while its output shows the ring reset,
``core_ready`` is cleared, so the core starts no access. Once the ring reset
has ended, the core is ready only after it has seen the node's request low,
as after a core reset (*Haleakala-DSV guard*, section *Register ring*). In
the layout the change is six spare cells of release 2.0, rewired, and only
the nets whose pins change are routed.

This record describes the ECO of release 2.1, which is built from commit
``ec4293c``. Its patches, layout stage, configuration and make targets are in
that commit and have left main, since main carries the change in its RTL
(commit ``f294728``) and release 2.1's testbench in ``tb/``.

Every figure here comes from the build of commit ``3461d7b`` from a clean
checkout (``make handoff eco2-handoff`` on 8 threads) and from its whole
sign-off run with ``--record`` (``runs/signoff.csv``, rows
``dsv_guard_eco2``), unless a row names another source. Release 2.0's
figures are run P's (``runs/release2.rst``). The same build gave release
2.0's final DEF again (sha256 ``930820cbf7fa01b1...``) and ECO 2's final DEF
with the sha256 ``1f77bc4c587e3da2...``.

Cells
-----

Synthesis of the patched RTL maps the synchroniser to two flops and the gate
to the ready flop's enable logic. The layout builds the same function from
spares, each role taking the free spare of its type nearest to its place,
from release 2.0's spare list:

======================  ==========  ========  ====================================================
Spare                   Type        Role      Function
======================  ==========  ========  ====================================================
``spare_c002_buf_2``    ``BUFx2``   port      buffers ``ring_rst_n`` beside the port's own input
                                              buffer, 0.6 um from it, so that the port meets no
                                              logic
``spare_c022_flop_3``   ``SDFHx1``  meta      first stage, ``D`` from the buffer
``spare_c022_inv_7``    ``INVx1``   meta_q    turns the first stage's ``QN`` back to its state
``spare_c022_flop_2``   ``SDFHx1``  stable    second stage
``spare_c022_inv_6``    ``INVx1``   seen      the view, ``ring_rst_n`` two ``clk`` edges late
``spare_c022_oa21_0``   ``OA21x2``  ready     ``(A1 | A2) & B``: ``A1`` the ready flop's old next
                                              state, ``A2`` left on its tie, ``B`` the view
======================  ==========  ========  ====================================================

The inverters keep each flop's state equal to the synthesized
synchroniser's, so that equivalence compares like registers. The gated flop
is ``u_reg_ring.core_ready$_SDFFE_PP0P_``, whose ``D`` moves from the
``AO32`` that drove it to the OA21's output. Cluster 22 is the dense cluster
beside the register ring's core side; cluster 2 lies at the south edge beside
the ring reset's input buffer.

Both flops take ``clknet_leaf_100__014879_``, the core clock leaf whose
nearest register (``u_reg_ring.resp_rdata[20]``) stands 1.2 um from the first
flop; it also clocks the request synchroniser. Their scan enable and scan
input stay on their tie cells, so they are on no chain. They take the core
clock in every mode and sample ``ring_rst_n`` in shift and capture as well,
which is why the scan tests hold ``ring_rst_n`` high (*dsv_guard chip
integration*, section *Scan test*). The chains are release 2.0's, and the
scan flush passes on ECO 2's final netlist (16 chains, 17,280 bits).

Layout
------

``flow/eco2.tcl`` runs three steps. The connect step starts from release
2.0's final database, which the make rule accepts only if its DEF has the
sha256 ``930820cb...``, picks the spares, cuts their pins from their tie
nets and joins them to their new nets. The route step routes, and the report
step checks the joined result. The paths through the new cells were timed by
``make eco2-paths`` with sign-off's parasitics, a mode and corner a session.

Twelve nets are routed anew: the six new nets, the gated flop's old
next-state net (``_039655_``), which lost the flop's ``D``, and the five tie
nets that lost the spares' pins. Two nets keep all of their wires and gain a
branch: ``ring_rst_n`` (to the buffer's ``A``) and the clock leaf (to the two
flops' ``CLK``). For each of those, the old wires are copied as fixed shapes
and the net's own wires set aside, while a net of its own from the nearest
existing pin (the input buffer's ``A``, the register's ``CLK``) to the new
pins is routed; its wires are then appended to the old ones. The router is
held to M2 to M4 for these nets by the layout hook of ``tools/``. It sees each
anchor pin under the fixed shapes of the other net as a short (4 markers,
two of them minimum area on the same spot); the report step checks the
joined layout again and finds none.

The ECO changed M1 to M4 and V1 to V3 and nothing else. A frozen check
with those layers and V0 held instead, from a copy of the configuration,
names the changes by layer and passes V0::

    fail layer/M1: 14 changes: _039655_ (VIA12 new at 110.727 55.503), clknet_leaf_100__014879_ (VIA12 new at 107.163 56.349), ...
    fail layer/V2: 12 changes: _039655_ (VIA23 new at 110.385 55.503), ...
    fail layer/V3: 4 changes: eco2_ring_rst_n_buffered (VIA34 new at 74.853 28.908), eco2_ring_rst_seen (VIA34 new at 107.721 55.452), spare_c022_lo_6 (VIA34 gone from 106.677 56.268), spare_c022_lo_9 (VIA34 gone from 107.721 56.844)

The M1 changes are the lower enclosures of new V1 vias on cell pins; no M1
wire was drawn. The configuration itself holds V4 and every layer above it,
which pass with 0 changes, so the ECO met its aim without a higher layer.

The long net is the buffered reset, 85 um from the south edge along the
secret table's west side to cluster 22, on M3 and M4. ``runs/eco2.png``
shows the used spares in red, the gated flop in orange and every new wire
segment in blue, with cluster 22 enlarged on the right.

.. image:: eco2.png
   :width: 720

Sign-off
--------

The whole run of ``signoff/dsv_guard_eco2.toml`` with ``--record`` gave
SIGNOFF PASS, with 29 groups passed (antenna, rebuilt, levels and faults not
applicable). Its configuration includes the specification's limits of ECO 2
unchanged, whose ``[frozen] keep`` holds the base layers, ports, pins, pin
order and outline, and it sets ``[frozen] start`` to release 2.0's final DEF
and ``layers`` to V4 and every layer above it. The goals add
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``,
each at most 0::

    PASS  frozen       17 of 17 items passed, 429 s
    PASS  equiv        6 of 6 items passed, 303 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS dsv_guard_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

========================  =====
Frozen figure             Value
========================  =====
``cells_added``           0
``cells_removed``         0
``cells_moved``           0
``cells_resized``         0
``nets_rerouted``         14
========================  =====

Equivalence compares the final netlist with the synthesized patched RTL
register by register, and the rtl check with the patched RTL; 23 of 48,770
compare points of the rtl check rest on 20,000 random cycles, as its note
says. The mutants check drew 30 mutants from the patched RTL and caught 26
(86.7%, the bar is 85%) with the testbench patched for ECO 2
(``eco/ring_reset_order_tb.patch``), which powers on with the core released
first and cuts a write with a ring reset. Its four survivors are
``credits_full``, ``lookup_open`` and ``frame_option_stopped``, known from
release 2.0, and ``kw_tenant`` in ``reg_block``, which the patched files
brought into the draw (*Guard testbench*, section *kw_tenant and the ring reset*). The
crossings check accepts the new synchroniser under the listed scheme of
``ring_rst_n``, and the electrical check failed a first build, in which the
first flop took ``ring_rst_n`` straight from the port, with ``port_buffers:
1 ports meet logic with no buffer or pad between``; the spare buffer mends
that.

Timing
------

The slack of each mode at each corner, from the sign-off runs (release 2.0:
run P's record; release 2.1: ECO 2's record):

===========================  ======================  ======================
Slack                        Release 2.0 (run P)     Release 2.1 (ECO 2)
===========================  ======================  ======================
Setup, func SS/TT/FF         37.8/130.3/174.2 ps     37.8/130.7/172.6 ps
Setup, shift SS/TT/FF        361/494/572 ps          361/494/572 ps
Setup, capture SS/TT/FF      37.8/130.3/174.2 ps     37.8/130.7/172.6 ps
Hold, func SS/TT/FF          26.3/15.8/9.3 ps        26.3/15.8/9.3 ps
Hold, shift SS/TT/FF         26.3/14.3/4.9 ps        26.3/14.3/4.9 ps
Hold, capture SS/TT/FF       26.3/15.8/6.8 ps        26.3/15.8/6.8 ps
===========================  ======================  ======================

The worst paths of release 2.1 are release 2.0's: ``s_axis_tdata[10]`` to
``u_ingress.capture_data[10]`` for setup in func and capture at each corner,
``u_occ/pulse_count[0]`` to the clock control's fast gate for setup in
shift, ``u_dns_parser.index2[1]`` to ``option_table3[207]`` for hold in func
at FF, and ``ring_in_data[8]`` to ``u_reg_ring.u_node.in_data[8]`` for hold
in shift and capture at FF. None of them meets an ECO net. The functional
setup path from ``s_axis_tdata[10]`` reads 1.6 ps less at FF and 0.3 ps more
at TT than on release 2.0, which the release run of this commit judged again
with the same figures as run P's record. Sign-off times the ports against the
mean arrival of the clock tree, so the input budget of that path is taken
from a register at the mean arrival. The ECO's two flops on the clock leaf
move that register from ``u_dns_parser.name_table2[131]`` (248.5 ps at FF) to
``u_verdict_ctrl.gen_entry[4].fields[79]`` (250.2 ps), and the input delay
with it (860.2 ps to 861.8 ps at FF), while the path itself is unchanged::

    release 2.0:  0.6117    0.8602 ^ input external delay   ...   0.1742   slack (MET)
    release 2.1:  0.6117    0.8618 ^ input external delay   ...   0.1726   slack (MET)

Through the ECO's cells, ``make eco2-paths`` timed each mode at SS and FF
with the record run's parasitics:

=======  ======================================================  ====================================================
Mode     Worst setup at SS                                       Worst hold at FF
=======  ======================================================  ====================================================
func     287.9 ps, ``u_core_rst_sync/stage3`` to ``core_ready``  28.3 ps, second stage to ``core_ready``
shift    5,497 ps, ``ring_rst_n`` to the first stage             28.3 ps, second stage to ``core_ready``
capture  600.4 ps, ``core_state[1]`` to ``core_ready``           28.3 ps, second stage to ``core_ready``
=======  ======================================================  ====================================================

The path from ``ring_rst_n`` to the first stage is bounded by the
constraints' maximum delay from that port (4 ns) and has no hold check, as
the path to the ring domain's own synchroniser. No spare buffer was needed
for hold.

Drop and power
--------------

=====================================  ===================  ===================
Figure                                 Release 2.0 (run P)  Release 2.1 (ECO 2)
=====================================  ===================  ===================
Static IR drop VDD / VSS, 1x virus     0.98% / 1.18%        0.98% / 1.18%
Static IR drop VDD / VSS, 1.25x virus  1.23% / 1.48%        1.23% / 1.48%
Power, power virus at TT               73.1 mW              73.1 mW
=====================================  ===================  ===================

The 1.25x figures are the 1x figures times 1.25, since the drop of a static
analysis scales with the current. The drop maps of both layouts, at 1x the
virus power on a scale of 0 to 10 mV, are ``runs/drop_release2_vdd.png``,
``runs/drop_release2_vss.png`` (from a power and ir run on the rebuilt run P
layout) and ``runs/drop_eco2_vdd.png``, ``runs/drop_eco2_vss.png`` (from
ECO 2's record run). Their peaks lie at the same places, (260.6, 57.0) um for
VDD and (261.4, 41.6) um for VSS, far from the ECO.

Ring reset test
---------------

``make ring-reset`` runs eleven cases from unknown registers (*Ring hang
from unknown register states*, section *Ring reset test of ECO 2*): core
resets of 4, 11 and 25 ``clk`` cycles with the ring reset released before,
with and after them, and the ring reset pulsed alone while idle and while a
write waits.

==================  ===========  ===========  ===========  ===========  =============
Cases               2.1 RTL      2.1 synth    2.1 final    2.0 synth    2.0 final
==================  ===========  ===========  ===========  ===========  =============
``coreN_before``    PASS         PASS         PASS         PASS         PASS
``coreN_with``      PASS         PASS         PASS         PASS         PASS
``coreN_after``     PASS         PASS         PASS         FAIL         FAIL
``ring_idle``       PASS         PASS         PASS         PASS         PASS
``ring_waiting``    PASS         PASS         PASS         PASS         PASS
==================  ===========  ===========  ===========  ===========  =============

``make ring-reset-eco2`` ran all 33 case runs on ECO 2's patched RTL, its
synthesis and its final netlist (``ring reset: PASS, 33 case runs as
expected``). On release 2.0's netlists the three late cases fail, each with
the core's access state unknown 8 ``clk`` edges after ``rst_n`` rose, and
``make ring-reset-release2``, in release 2.0's own checks, held them to
failing. Release 2.0's RTL passes them, because an ``if`` on the unknown
request keeps its core not ready, so the RTL is no witness of the defect.

Spares after the ECO
--------------------

The spare check ran on ECO 2's layout with the ECO's list of used spares
(``make spare-check SPARE_USED=build/eco2/stage/used_spares.csv``). It finds
the six spares wired as in use from the wiring itself, matches them with the
list, lists each with the nets on its pins, and holds the rest to the spare
rules as before::

    spare check: spare_c002: 1 in use, left buf 2 of 3, the other types whole
    spare check: spare_c022: 5 in use, left inv 6 of 8, oa21 3 of 4, flop 4 of 6, the other types whole
    spare check: 66 clusters untouched
    spare check: pass: 1794 spares, 6 in use, and 360 tie cells in 68 clusters

The reach is unchanged by type: every logic cell lies within 20.5 um of a
spare of any type and within 21.6 to 24.4 um of one of each type, against
the specification's 25 um, which the check now fails beyond. The spare list
of the hand-off views has 2,154 rows, release 2.0's 2,160 less the six used
spares.

Open
----

- ``kw_tenant``, the fourth survivor of the ECO's draw, is proved
  equivalent at ``reg_block`` under three assumptions of the register ring
  that are asserted in the bench runs of ``make bench-requests`` and not
  proved at the guard's level (*Guard testbench*, section *kw_tenant and the ring reset*).
- The clear assertions and the request assertions bind into the design,
  which the sign-off's bench may not do, so they run in the own checks and
  not in the sign-off's bench runs.
- The two spare flops are on no scan chain, so ATPG sees them as
  uncontrolled, and scan tests must hold ``ring_rst_n`` high.
- The route step reports four routing violations at the two anchor pins,
  which are shorts of a net with itself while the old wires are held as
  fixed shapes; the joined layout has none (report step and sign-off's
  routing check).
- The ECO's stage picks spares by the distance of each cell to one place
  (the gated flop or the reset's load), not by the length of the nets that
  it makes.
