First routed layouts
====================

These runs took the guard from the legalized placement through the clock
tree, routing, fill and the routed ECO to GDS, with the stages of
``make eco gds``. Each ran on 8 threads, from synthesis of the RTL that was
current at its start.

Runs
----

====  ===========================  ========  =======  =======  ===========  ========  ====================
Run   Stage reached                Setup     TNS      Hold     Overflow     Router    Area (utilization)
                                   WNS (ps)  (ps)     WNS (ps) (gcell edges) markers
====  ===========================  ========  =======  =======  ===========  ========  ====================
A     global route, stopped        -343      n/a      0        233, then 72 n/a       26,194 um² (60%)
B     detailed route               -179      -28,624  -176     33           0         n/a
C     ECO                          11.9      0        6.3      76           0         n/a
D     ECO and GDS                  10.1      0        8.3      76           0         26,422 um² (60%)
E     ECO and GDS, full sign-off   19.3      0        9.0      65           0         26,526 um² (60%)
====  ===========================  ========  =======  =======  ===========  ========  ====================

Setup and hold are the flow's own figures: on placement and global-route
estimates up to run B, and on extracted parasitics read back at both corners
for runs C to E. Run E is run D's flow built again from a clean build folder
on commit ``3b93e5a`` (``make gds power-libs``, 8 threads), and is the
database that the first full sign-off judged (``runs/signoff_first.rst``).

Run A: the clock mux and scan_en
--------------------------------

The first tree, built on the netlist with the old clock mux, reported a
setup miss of 343 ps and an unrepairable hold miss of 168 ps. Neither was a
register path. The worst setup ends were the scan enables of the ring domain,
reached from ``scan_en`` through its 1,465-cell buffer tree, and the worst hold
end was an inferred clock gating check on the core clock mux::

    u_occ/u_core_mux.u_mux/A2 (AO22x2_ASAP7_75t_SL)  579.30  411.12 -168.18 (VIOLATED)

``scan_en`` is held by case analysis in every sign-off mode, so the layout
stages now leave its own paths out of their repairs, and shift paths from flop
to flop stay timed. The clock mux was rebuilt from fixed kit cells in the same
step, and the worst register path then read -22 ps.

Global routing first overflowed 233 gcell edges, most on M6 at the west edge
of the hash ring's region, each by one or two tracks over the reserve. With
the upper layers' reserve lowered from 25% to 15% this fell to 72. The stage
now stops the run above 200 congested edges or at any edge three tracks over,
and detailed routing has cleared every smaller overflow so far.

Runs B to D
-----------

Detailed routing took about 70 s and left no marker and no antenna fault.
Run B's fill stage stopped on ``DPL-0050 No fillers found for LVTN``, since
rows of every threshold need their own fillers. From run C on, the whole
chain from synthesis to GDS takes about seven minutes:

=========================  ========
Stage                      Wall (s)
=========================  ========
synthesis                  21
floorplan to placement     36
clock tree and repair      64
global route and repair    43
detailed route             69
fill and extraction        20
ECO                        25
GDS                        137
=========================  ========

The clock tree of run D has 890 buffers, 229 of them over the hash ring with
six sites of padding each side. Hold repair after the tree added about 9,000
buffers, mostly on scan links between registers behind different clock gates
and on the macros' inputs at the fast corner, and the routed ECO changed
547 nets.

Weak points
-----------

- The fill stage's own extraction read 47.5 ps of setup slack and -47.8 ps of
  hold at ``gen_buf[0].u_buf_ram.u_macro/wdata_in[56]``, while the ECO stage,
  which reads the same parasitics back for each corner, read 10.1 ps and
  -0.7 ps. The ECO's figures are taken as the flow's, since sign-off also
  reads each corner on its own.
- About 9,000 hold buffers is twice the estimate for the macro inputs alone.
  The tree's spread at the slow corner was about 180 ps before repair.

Run E
-----

Run E rebuilt every stage from synthesis on an empty build folder, with the
RTL of run 6 and the settings of run D. The flow's own figures, stage by
stage (``build/dsv_guard`` logs):

=========================  ============  ==========  ============
Stage                      Setup WNS     TNS (ps)    Hold WNS
                           (ps)                      (ps)
=========================  ============  ==========  ============
detail placement           -44.37        -1,597.90   n/a
clock tree, built          -77.7         -7,246.4    -159.2
clock tree, repaired       0.4           0           9.9
global route, repaired     11.6          0           9.9
fill, extracted            50.1          0           -70.0
ECO, before                19.3          0           7.3
ECO, after                 19.3          0           9.0
=========================  ============  ==========  ============

The clock tree has 848 buffers, 321 of them over the hash ring; the scan_en
tree has 938 buffers with a largest fan-out of 48. Global routing left 65
congested gcell edges, none more than two tracks over, and detailed routing
cleared them with no marker and no antenna fault. The ECO rerouted 468 nets.
The whole chain from synthesis to GDS took under eight minutes.
