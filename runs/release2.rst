Release 2.0
===========

Release 2.0 is a full-layer respin. Its RTL is release 1.0's with ECO 1
folded in (the sweep counters and the core reset that loads the ring's
request synchroniser, commit ``e917649``), and it is laid out anew on release
1.3's outline with spare cells in the base layers (*Haleakala-DSV guard*,
section *Spare cells*). This record names the layout runs that led to it and
sets release 1.3, the block (run K) and ECO 1, against it.

Every run was built with ``make handoff`` on 8 threads. The release layout is
run P, built from commit ``1af7838`` and again by the release run from a clean
checkout; both final DEFs have the sha256 ``930820cbf7fa01b1...``. Its figures
below come from the whole sign-off with ``--record`` on that clean-checkout
build (SIGNOFF PASS, ``runs/signoff.csv``), unless a row names another source.

Runs
----

=====  ============  ===========================================================  ==========  ===============
Run    Commit        Change                                                       Congested   At the stream
                                                                                  edges       buffer
=====  ============  ===========================================================  ==========  ===============
L      ``9614607``   spares in 65 clusters, release 1.3's outline                 14          1
M      L + grid      the stream buffer's own grid, M6 straps at twice the pitch   7           0
N      ``3ac81bf``   M, with the clusters in the hash ring's region in its group  15          4
O      ``ae36861``   N, with the buffer's two pairs 4.32 um apart                 23          0
P      ``1af7838``   O, with every spare tied again after legalization            26          0
=====  ============  ===========================================================  ==========  ===============

Congested edges are the flow's count at global route (``global route: N
congested gcell edges``), each at most two tracks over; detailed routing
cleared them in every run. Two further tries were dropped. Moving each cluster
to the freest 5.4 um tile near it (29 edges) still left the same two clusters
parted in the bank channels. An incremental global placement after the spares
were created moved the design's own cells, so that a logic cell lay 31.1 um
from a spare, and its repair resized the spare clock gates to ``ICGx1``, which
the spare check failed.

Stream buffer edges
-------------------

Run K left 6 congested edges on M6 over the pin edges of the stream buffer's
lower pair, where M6 is the only free horizontal layer over the macros and an
M6 strap pair leaves two tracks in a gcell row. Run L, the first with spares,
had 1 such edge. Two attempts were made at the cause.

The first gives the four buffer macros a grid of their own, whose M6 straps
stand at twice the core's pitch (8.64 um) over the macros and their halos, in
place of the core's. Run M had no edge at the buffer. Run N, which differs
from M only in where seven spare clusters were legalized, had 4, in a row
with no strap over the west macro of the lower pair (x = 193.8 to 196.1 um,
y = 35.3 um): capacity 7, usage 8. Those are nets from the hash ring to the
reply builder that cross the macro column on M6, which is all that the macro
leaves them.

The second stands the two pairs 4.32 um apart, so that those nets cross
between the pairs on M2 and M4. Runs O and P have no edge at the stream
buffer. Their other edges lie at the top of the hash ring (x = 142 to 169 um,
y = 63 to 86 um), at the west capture flops (x = 22 to 25 um, y = 39 to 45
um) and at the secret table's north-east corner, and their count moves by
more than the buffer's edges from one run to the next. No attempt was made
there. The macro places of the stream buffer are therefore not release
1.3's, and the grid over it is its own.

==============================  ==========  ==========  ==========
Static drop, 1x virus           Run L       Run M       Run P
==============================  ==========  ==========  ==========
VDD                             0.91%       0.96%       0.98%
VSS                             1.09%       1.18%       1.18%
==============================  ==========  ==========  ==========

Runs L and M were judged with ``signoff run signoff/dsv_guard.toml --only
power,ir`` and the whole configuration, and run P by the record run. The
sparser straps over the buffer cost 0.05 to 0.09 points of drop, well within
the limit of 2.4%.

Release 1.3 against 2.0
-----------------------

==========================================  ===================  ===================  ===================
Figure                                      1.3, block (run K)   1.3, ECO 1           2.0 (run P)
==========================================  ===================  ===================  ===================
Cells after synthesis                       70,315               71,658               71,658
Logic cells, routed, without spares         85,441               87,241               85,254
Spares (share of logic cells, of area)      none                 none                 1,800 (2.07%, 1.79%)
Utilization, placed                         53.99%               n/a                  54.74%
Utilization, routed without fill            55.91%               56.31%               56.60%
Setup slack, func SS/TT/FF                  28.4/135.6/178.9 ps  16.9/134.5/178.4 ps  37.8/130.3/174.2 ps
Setup slack, shift SS/TT/FF                 256/446/556 ps       248/440/551 ps       361/494/572 ps
Setup slack, capture SS/TT/FF               28.4/135.6/178.9 ps  16.9/134.5/178.4 ps  37.8/130.3/174.2 ps
Hold slack at FF, func/shift/capture        8.7/7.0/7.4 ps       8.7/8.7/8.6 ps       9.3/4.9/6.8 ps
Static drop VDD / VSS, 1x virus             0.96% / 1.03%        0.97% / 1.03%        0.98% / 1.18%
Static drop VDD / VSS, 1.25x virus          1.20% / 1.29%        1.21% / 1.29%        1.23% / 1.48%
Power, virus at TT                          72.0 mW              72.5 mW              73.1 mW
Congested edges at global route             6                    n/a                  26
Surviving mutants                           3, none proved       3, none proved       3, 2 proved
==========================================  ===================  ===================  ===================

The 1.3 figures come from the clean-checkout release run of ``bab9870``
(its block and ECO reports, and the routed check on its DEFs); ECO 1 has no
placed utilization of its own, and its incremental route has no congestion
count like the block's. The 1.25x drop is the 1x figure times 1.25. Logic
cells leave out fill, taps, decap, macros, and for 2.0 the spares and their
360 tie cells.

The spares by type, from ``make spare-check`` on run P:

==========  =======================  =====  ==========  ============================
Type        Cell                     Count  Area (um²)  Worst and 95% distance (um)
==========  =======================  =====  ==========  ============================
inverter    ``INVx1_ASAP7_75t_R``    288    12.60       23.8, 15.2
buffer      ``BUFx2_ASAP7_75t_R``    216    15.75       23.3, 15.3
NAND2       ``NAND2x1_ASAP7_75t_R``  288    25.19       22.0, 15.3
NOR2        ``NOR2x1_ASAP7_75t_R``   288    25.19       22.4, 15.2
AND-OR      ``AO21x1_ASAP7_75t_R``   144    12.60       23.4, 15.7
OR-AND      ``OA21x2_ASAP7_75t_R``   144    14.70       24.2, 15.7
XOR         ``XOR2x2_ASAP7_75t_R``   72     11.55       23.8, 15.7
XNOR        ``XNOR2x2_ASAP7_75t_R``  72     11.55       23.8, 15.6
scan flop   ``SDFHx1_ASAP7_75t_R``   216    78.73       21.6, 14.6
clock gate  ``ICGx2_ASAP7_75t_L``    72     19.95       24.4, 15.7
any                                  1,800  227.80      20.5, 13.4
==========  =======================  =====  ==========  ============================

The 68 clusters include 4 dense ones, nearest to a fifth or more of the
named cells of the register block, the ring node or the verdict control. Every spare input lies within 4.6 um of
its tie cell (``spares tied to the nearest tie cell of their cluster,
farthest 4.6 um, largest fanout 36``). ``runs/spares.png`` draws the
clusters over the routed layout of run P.

Worst paths
-----------

The worst setup path at SS in functional and capture mode is a west-edge
input, ``s_axis_tdata[10]`` to ``u_ingress.capture_data[10]`` (37.8 ps), whose
wire carries the hold buffers that the fast corner needs. In shift mode it is
``u_occ/pulse_count[0]`` to the clock control's gate (360.6 ps). The worst
hold at FF is ``ring_in_data[8]`` to ``u_reg_ring.u_node.in_data[8]`` in shift
(4.9 ps) and capture (6.8 ps), and inside the parser in functional mode
(9.3 ps).

``make sweep-paths`` with the record run's SS parasitics gives the worst
functional setup paths of the sweep counters::

    sweep paths: 82 counter registers, 200 bank sweep registers
    sweep paths: into the counters, worst slack 133.3 ps
    sweep paths: out of the counters, worst slack 121.0 ps
    sweep paths: into the bank sweep registers, worst slack 166.0 ps

The worst is ``u_reg_ring.u_regs.counter[14][16]`` to
``u_reg_ring.resp_rdata[31]``. Bank 6's ``sweep_wait`` to ``sweep_row`` path,
which limited release 1.3's ECO at 16.9 ps, is no longer near the worst: with
the counters in the RTL, the sweep logic was placed and repaired with its new
loads.

What is open
------------

- Global routing leaves 26 congested edges, none at the stream buffer. The
  count varies from run to run by more than the buffer's edges did, and the
  remaining spots (the hash ring's top rows, the west capture flops and the
  secret table's corner) had no attempt in this release.
- The legalizer parts four clusters that land on the full rows of a bank
  channel or beside the stream buffer, up to 38 um apart. The spares are
  tied again afterwards, so no tie wire is long, but such a cluster serves
  two places rather than one.
- The spare check reports the reach to each type and does not fail on it.
  The sparser grid over the stream buffer raised the worst VSS drop from
  1.09% to 1.18%.
- The power-on order of the resets stays a requirement of the integration
  notes (*Ring hang from unknown register states*, section *Release 2.0*).
