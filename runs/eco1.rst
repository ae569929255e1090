ECO 1: sweep counters and the ring reset
========================================

This record describes the ECO of release 1.3, which is built from commit
``bab9870``. Its patches, layout stage, configuration and make targets are
in that commit and have left main, since release 2.0 carries the change in
its RTL.

ECO 1 adds two counters to the register block, ``sweep_accesses`` (0x04E) and
``sweep_waits`` (0x04F), built like the counters at 0x040 to 0x04D, and the
fix of the ring hang from unknown register states (*Ring hang from unknown
register states*). Each bank exports when its sweep is due. The allow list
counts a bank read that is neither a lookup nor an insert grant as a sweep
access, and a cycle in which a due sweep finds the port held by a lookup or an
insert, its read or its write, as a wait. It sums both over the eight banks and
registers the sums as it does the bank conflicts. The register block counts
them a cycle later, with the split carry of the other counters, and the read
multiplexer gains the two addresses. The ring reset fix loads the core's
request synchroniser with a request seen high while the core is in reset.

The RTL changes are two patches in ``eco/``, applied in name order at the same
level to a copy of the RTL in the ECO's build folder, so ``rtl/`` stays the
released RTL:

===========================  ==============================================================
Patch                        Change
===========================  ==============================================================
``ring_reset.patch``         ``u_req_sync`` reads ``req | rst``, so both of its stages hold 1
                             once a core reset has lasted two cycles
``sweep_counters.patch``     the two counters, their per-bank terms and the read addresses
``sweep_counters_tb.patch``  the testbench's checks of both counters (not applied to RTL)
===========================  ==============================================================

Release 1.2 carried the first build of the ECO, release 1.3 carries the
remade one. Both were made with ``make eco1-handoff BUILD=build THREADS=8``
on run K's build (release 1.1, ``build/dsv_guard``), and its synthesis and
layout always run on 8 threads. The ECO's own build is ``build/eco1``. Builds
are named by the commit of the ECO's scripts: ``c028b6f`` and ``a9fa2a4``
(release 1.2) are described under *Release 1.2's build*, and the remade ECO
starts at ``9474625``.

How the ECO is made
-------------------

The patched RTL is synthesized with the release's script and constraints.
``scripts/eco_cones.py`` compares the two netlists register by register, by
the values of their nets under 65,536 shared random patterns, with buffers and
inverter pairs seen through. A register is changed when its next state
differs or when it reads an added register. The inputs of kept modules (the
synchronisers and reset synchronisers) are compared the same way, since the
copy does not look into those modules. The changed cones are copied whole
from the new netlist, down to registers, ports, macros and the kept modules,
whose names the layout keeps.

Where a cone stops at a kept module, a macro or a tie, the patch reads the
layout's net of that name. Each such net is checked against the patched
netlist first, with both netlists flattened through the kept modules and
simulated under the same random patterns. A net that carries the complement
is replaced by the input of the inverter that drives it, or by a new inverter
where there is none, and any other difference stops the script.

The same script then walks the release's layout netlist as the import will
walk the database: each changed register's old data net loses that load,
each net that the patch reads gains one, and a gate left without a load is
swept, with its inputs' drivers after it. The swept cells are the frozen
placement's exceptions. They are committed in
``signoff/dsv_guard_eco1.frozen.toml`` (``make eco1-frozen-list`` writes it),
every build compares its own list with that file before the layout starts,
and the import step stops if its sweep differs from the list. The script also
lists the release cells that drive a net the patch reads or load a net that
it drives (836), which are the only release cells the timing repair may
resize.

The layout stage (``flow/eco1.tcl``) runs in five steps, each saving its
database in ``build/eco1/stage``, and holds every release cell where it
stands:

1. import: split each changed input of a kept module from its driver, create
   the copied gates and the new registers as scan flops, feed the changed
   registers from their new cones and sweep the gates left without a load.
2. place: set each new cell on free sites (where only fill stands) near the
   mean place of the cells that it connects to, take out the fill under it,
   hang each new flop on the nearest leaf of the counters' clock tree and
   splice it into the shortest core chain.
3. route: reroute the nets of the import and the placement from new guides
   and refill.
4. repair: repair setup and hold in rounds on the extracted layout. In each
   round every release cell that is not next to the patch and every net
   without a new cell is held (``dont_touch``). The repair sizes, swaps
   thresholds and buffers, the release cells that it shifted go back, a
   resized release cell keeps its new master only where it fits in place,
   the new and widened cells are legalized with all others locked, and their
   nets are rerouted and extracted. The rounds stop once setup and hold are
   met, at four at most.
5. shift: pad the shift paths that miss hold at a new cell's pin, as the
   release's shift round does, and save the final layout.

No design-wide repair round runs on the ECO. The final copy, GDS and views
then run on ``build/eco1`` as they do for the release. The router, in each
step, calls the detailed router while its count of violations falls, and
where the count stops falling it takes the wires off the nets named in the
violations, release nets too, and routes them again from new guides, twice
at most. ``scripts/eco_frozen.py`` counts the cells and nets that changed.

Bounds
------

The ECO's own goals in ``signoff/dsv_guard_eco1.toml`` follow from the patch,
not from a layout. The cone comparison gives 1,596 copied gates and 90 new
registers (1,686 cells), 447 swept cells and 836 release cells next to the
patch. Each new flop joins a clock leaf, a scan enable net and a scan link and
feeds the next flop of its chain, which adds at most four release cells each.

==================  =====  ==========================================================
Figure              Bound  Derivation
==================  =====  ==========================================================
``cells_moved``     0      no release cell leaves its place
``cells_removed``   447    the swept cells of the cone comparison
``cells_resized``   1,196  836 cells next to the patch, and 4 for each of 90 new flops
``cells_added``     3,296  1,686 cells of the patch, and a buffer for each of the 1,610
                           nets that it makes
``nets_rerouted``   9,116  the import's and placement's nets (2,948 with the scan and
                           clock links) and one net for each buffer (1,610), and as
                           many release nets again that the router moves out of the way
==================  =====  ==========================================================

Placement and the track usage map
---------------------------------

``scripts/route_usage.py`` reads the release's routed DEF and gives each
5.4 um tile the share of its tracks that the release's wires take on M2 to M7,
power straps taken off the capacity (``build/eco1/stage/usage.csv``). Over
the die the mean of M2 to M5 has its median at 0.22, its 90th percentile at
0.41 and its highest tile at 0.67. The counter block, where the first tries
of release 1.2 ran short of tracks, reads as follows (``usage.log``):

==============  =====  =====  =====  =====  =====  =====  =========
Tile (um)       M2     M3     M4     M5     M6     M7     M2 to M5
==============  =====  =====  =====  =====  =====  =====  =========
113.4, 75.6     0.51   0.31   0.49   0.19   0.48   0.04   0.37
118.8, 81.0     0.54   0.27   0.52   0.21   0.70   0.04   0.38
124.2, 81.0     0.49   0.20   0.57   0.17   0.76   0.00   0.36
129.6, 86.4     0.46   0.20   0.49   0.11   0.58   0.02   0.31
==============  =====  =====  =====  =====  =====  =====  =========

That is within the busiest tenth of the die but no track is full: what ran
out there was room for the new cells' pins, once the first tries packed 1,600
cells beside the counters. The placement therefore prices a site by its
distance from the cell's aim in um, plus 10 um times the tile's M2 to M5
usage, plus 40 um times the share of the tile that new cells already take,
and lets new cells take at most 10% of a tile. Each new cell keeps two sites
from the next.

=======================================  ==============  ==================  ========================
Try (on run K, from ``9474625`` on)      Share of tile   Route step          Repair rounds
=======================================  ==============  ==================  ========================
no limit, placer's legalizer after the   0.37 at most    875, then 0         476 violations left
repair                                                   in 2 calls
limit 0.15, cells placed again on the    0.15            0 in 1 call         round 3 left 546
map after each repair                                                        violations
limit 0.12, the same                     0.12            0 in 1 call         closed in 4 rounds, but
                                                                             64 release cells moved
limit 0.10, the same, shifted release    0.10            0 in 1 call         round 3 left 6,531
cells put back                                                               violations, slack fell
limit 0.10, placer's legalizer after     0.10            0 in 1 call         closed in 1 round
each repair, violating nets rerouted
=======================================  ==============  ==================  ========================

Placed again on the map after each repair, the repaired cells moved 11 to 16
um from where the repair had set them, so each round gave back the slack that
the last had won, and the crowded tiles of the third round left thousands of
violations. The placer's own legalizer with every other cell locked moves
them 0.3 um on average. The repair itself shifts some held release cells by a
site or two while it legalizes around a resized cell (19 in a test on the
routed layout, with ``dont_touch`` on them), which is why they are put back
and why the frozen check of the 0.12 try counted 64 moved cells.

Timing repair
-------------

The copied cones keep the sizes and thresholds that synthesis gave them, on
the slow corner's RVT cells, so the first extraction of the routed ECO reads
a setup slack of -2,192.5 ps, on the new counters' increment. The first round
held 680,286 release cells (fill included) and 87,174 nets, left 912 release
cells free (the 836 of the cone comparison and 76 clock leaf, scan enable,
scan link and next-flop cells), and took the layout to met setup and hold in
one round (``build/eco1/stage/repair.log``)::

    [INFO RSZ-0040] Inserted 551 buffers.
    [INFO RSZ-0051] Resized 594 instances: 172 up, 0 up match, 74 down, 348 VT
    [INFO RSZ-0032] Inserted 2 hold buffers.
    eco1: 31 release cells put back where they stood
    eco1: 82 release cells resized in place, 10 resizes undone for want of room
    eco1: 751 cells legalized, 0.3 um from the repair's places on average, 4.0 um at most
    eco1: 2253 nets rerouted in round 1
    eco1: 0 routing violations after call 1
    eco1 round 2: routed: setup wns 9.3 tns 0.0 hold wns 8.5

A repair of slews ahead of the setup repair left the setup repair to small
steps (600 of 1,700 ps gained in a test on the routed layout), so slews are
repaired after setup. The shift step found no shift path below its 5 ps
margin and padded none. The worst paths on the flow's extraction, through the
ECO's cells and elsewhere (the slow corner for setup, both corners for hold):

=====  ===============  ========  =====================================================================
Check  Paths            Slack     From, to
=====  ===============  ========  =====================================================================
setup  through the ECO  9.3 ps    ``u_reg_ring.u_node.req_addr[2]`` to ``u_reg_ring.resp_rdata[23]``
setup  elsewhere        10.9 ps   ``gen_bank[6].u_bank.sweep_wait[0]`` to ``gen_bank[6].u_bank.sweep_row[7]``
hold   through the ECO  10.6 ps   ``u_reg_ring.u_node.req_addr[10]`` to ``req_addr[8]`` (scan input)
hold   elsewhere        8.5 ps    ``ring_in_data[6]`` to ``u_reg_ring.u_node.in_data[6]``
=====  ===============  ========  =====================================================================

The worst path elsewhere is run K's, in bank 6's sweep logic, which is where
run K's sign-off found its worst setup path. Its slack on the flow's
extraction fell from 21.8 ps (run K's last round) to 10.9 ps, since the
patch reads that bank's sweep state, so its nets gained loads. The repair
aims at 5 ps and left it alone.

Rerouting and the picture
-------------------------

The route step rerouted the 2,950 nets of the import and the placement and
closed with no violation in one call. The repair round rerouted 2,253 nets,
again in one call. The final layout against run K's
(``build/eco1/final/changes.log``): 2,392 release nets carry new wires, 1,142
of them with their pins unchanged (the router's detours), and 2,261 nets were
added. Sign-off's frozen check counts 5,099 nets rerouted, which takes in the
nets of the swept cells.

.. image:: eco1.png
   :width: 640

``runs/eco1.png`` (``make eco1-picture``, the build of ``9474625``) draws the
ECO's 2,247 new cells in red, its 447 removed cells in black and every net
with new wires in blue, over the release's track usage per tile in orange
(white none, full orange 0.6 or more of the M2 to M5 tracks) and the macros in
grey. The new cells spread over about 50 by 40 um around the counter block,
at the edge of the busy tiles there, and 156 of them stand in the channel
between two banks of the north row, beside the bank logic that they connect
to.
The long blue lines across the die are the scan enable, scan link and clock
leaf nets that the new flops joined, and the read multiplexer's nets to the
response registers south of the cluster. None of the busiest tiles of the map,
along the hash ring's rows and in the east strip, took new cells.

The frozen check on a moved cell
--------------------------------

A copy of the final DEF with one release cell (``_065000_``, an AND2 far from
the patch) set one site east, judged with ``signoff run
signoff/dsv_guard_eco1.toml --only frozen -D eco_def=<copy>``, fails::

    FAIL  frozen       5 of 6 items passed, 150 s
            fail placement: 1 changes: _065000_ (was 20.628 23.49 MX, is 20.682 23.49 MX)
            note: placement: frozen.except allows 447 changes

The same check on the final DEF itself passes (6 of 6 items).

Release 1.2 against release 1.3
-------------------------------

Release 1.2's figures come from the clean-checkout run at ``ed29c15``
(scripts of ``a9fa2a4``). Release 1.3's come from the whole sign-off of the
build of ``9474625`` with ``--record`` (``SIGNOFF PASS dsv_guard_eco1: 29
passed``), whose figures ``runs/signoff.csv`` holds since ``3f9d1ab``.

========================================  ========================  ========================
Figure                                    Release 1.2               Release 1.3
========================================  ========================  ========================
Cells added                               1,939                     2,247
Release cells resized                     8,956                     82
Release cells moved                       7,543                     0
Release cells removed                     447                       447
Nets rerouted (frozen check)              26,500                    5,099
Frozen exceptions                         7,990, from the layout    447, before the layout
Setup slack, func SS/TT/FF                19.5/136.3/175.7 ps       16.9/134.5/178.4 ps
Setup slack, shift SS/TT/FF               284/464/569 ps            248/440/551 ps
Hold slack, FF (func, shift, capture)     5.9 ps                    8.7, 8.7, 8.6 ps
Static drop VDD / VSS, 1x virus           0.97% / 1.03%             0.97% / 1.03%
Power, virus window at TT                 72.5 mW                   72.5 mW
Sweep counter checks of the testbench     0 errors in each          0 errors in each
========================================  ========================  ========================

Release 1.3's setup slack at SS is run K's path in bank 6's sweep logic
(``sweep_wait[0]`` to ``sweep_row[7]``), 16.9 ps against run K's 28.4 ps;
no path through the ECO's cells is worse. Release 1.2's design-wide rounds
had repaired that path along with the rest, at the cost of thousands of
release cells. Hold at FF is 8.6 ps against run K's 7.0 ps and release 1.2's
5.9 ps.

Release 1.2's build
-------------------

Release 1.2's layout stage differed in four steps. It legalized the new cells
with the placer, padded by three sites; it repaired setup on placement
estimates over the whole design, threshold swaps included, and legalized
every cell that this resized; on the routed layout it swapped thresholds
only; and it then ran the release's two design-wide repair rounds.
``scripts/eco_frozen.py`` wrote the frozen placement's exceptions from the
difference of the final DEF and the release's, so that check could not fail.

Synthesis of the patched RTL gave 71,671 cells and 15,400 registers (worst
slack -172.1 ps), against 70,315 and 15,310 for run K. The cone comparison
found 90 registers added (the 82 counter bits and the eight banks'
``wr_sweep``), 33 changed (26 by value) and one kept module input changed
(``u_reg_ring.u_req_sync.d``). The changed registers are the 32 bits of
``u_reg_ring.resp_rdata`` and ``u_reg_ring.resp_error``. The cones read two
nets of the layout by name, and ``a9fa2a4`` found one of them complemented.

=========================================  ===============  ===============
Step (ECO 1 on run K)                      ``c028b6f``      ``a9fa2a4``
=========================================  ===============  ===============
Registers added (scan flops)               90               90
Gates copied from the new netlist          1,596            1,596
Registers fed from a new cone              33               33
Kept module inputs fed from a new cone     1                1
Layout nets read by name, complemented     not checked      2, 1
Gates swept                                447              447
Buffers added by the placement repair      165              147
Cells resized by the placement repair      35,513           27,433
Nets rerouted in the route step            23,594           24,671
Cells swapped by the routed repair         32               34
Nets rerouted by the two repair rounds     493              408
Cells added, in the end                    1,959            1,939
Release cells resized, in the end          8,420            8,956
Release cells moved, in the end            185              176
Release cells removed, in the end          447              447
=========================================  ===============  ===============

Most of the placement repair's resizes are threshold swaps (33,389 in
``c028b6f`` and 26,087 in ``a9fa2a4``), many of them on release cells, and
each resized cell is legalized again with the new ones, which is why the route
step takes more than 23,000 nets. The one connection that ``a9fa2a4``
changes moves the placement repair's path, so its counts differ from the
first build's throughout. In both builds the route step closed in one call with
no violation and no antenna violation. The flow round added 107 hold buffers
in ``c028b6f`` and 105 in ``a9fa2a4``, and the shift round one in each. Each
core chain grew from 1,009 or 1,010 flops to 1,015 or 1,016, the ring chain
kept its 150, and all 16 chains kept their ports.

Slack, drop and congestion
--------------------------

Run K's figures come from its build and its sign-off report (``SIGNOFF
PASS``, 28 groups). The ECO's come from ``build/eco1`` and from ``signoff run
signoff/dsv_guard_eco1.toml -j 8`` on it. Placed cells went from 85,441 to
86,953 in ``c028b6f`` and to 86,933 in ``a9fa2a4``.

=========================================  ===================  ===================  ===================
Figure                                     Run K                ``c028b6f``          ``a9fa2a4``
=========================================  ===================  ===================  ===================
Setup slack, flow's last round             21.8 ps              0.1 ps               0.2 ps
Hold slack, flow's last round              8.6 ps               2.7 ps               2.7 ps
Shift-mode hold, flow's shift round        7.8 ps               5.6 ps               5.7 ps
Sign-off setup and hold slack              28.4 ps, 7.0 ps      20.5 ps, 4.8 ps      19.5 ps, 5.9 ps
Sign-off power, virus window               72.0 mW              72.5 mW              72.5 mW
Static drop, worst supply                  1.03%                1.04%                1.03%
Global-route overflow                      1 track, worst       2,108 (incremental)  1,867 (incremental)
=========================================  ===================  ===================  ===================

Global routing of the release left 6 congested gcell edges, 1 track over at
worst. The incremental route of the ECO's nets started from 16 tracks of
overflow in the routes held in memory (12 in ``a9fa2a4``) and left 2,108
after its first pass (1,867), which its rerouting passes and the detailed
router cleared.

What failed on the way
----------------------

The RTL patch first counted only the cycles in which a lookup or insert was
granted, so the patched testbench failed it in the workload run::

    counter sweep_waits after the workload: 3600 lookup and insert port cycles at full rate, counted +2400

``sweep_waits`` now also counts the write cycles of lookups that hit and of
inserts, which a bank flag for the sweep's own write (``wr_sweep``) tells from
the sweep's write. The workload run then reads +3,600 at the pins and in the
counter, and the allow-list run +240 at full rate and +8 against a bound of 94
at an interval of 8.

The ring reset patch first gave ``sync_2ff`` a reset port and reset
``u_req_sync`` inside it. The cone copy takes kept modules as they are, so
that change never reached the layout: the ring test passed on the RTL and the
patched synthesis and failed on the final netlist::

    ring reset final: FAIL, 12 errors, first: the core's request synchroniser is unknown before clk edge 4 after rst_n rose

The patch now takes the reset in front of the synchroniser, which leaves the
module as released, and the cone comparison finds the changed module input.
The import splits the net at the module's pin from its driver and drives it
from the copied OR gate. ``make ring-reset`` then passed on the ECO's RTL, its
synthesis and its final netlist. Behind a reset of two cycles or more the two
forms load the same values, so the core sees the same request after every core
reset.

The cones first came to 5,554 gates (5,614 with the reset in front of the
synchroniser), because the comparison also took as changed every register, in
a unit that gained registers, whose next state was almost constant and whose
gates differed. That rule took the 14 old counters' carries, ``clear_start``
and 16 bank registers, whose functions had not changed. Their copies sat
beside the counter block, where the router reported more nets than tracks
between about (113, 73) and (129, 90) um. The unpadded cones left 3,960
violations in the route step, and the extraction refused the layout (``891
faults of the layout; no parasitics are kept``). Padding, threshold swaps and
router calls were tried first, on run K's database. "Placed" is the setup slack
after the placement repair on placement estimates, "Routed" that of the routed
layout on its own extraction, and "Repaired" that after the routed threshold
swaps. The flow round is the release's first repair round, whose single
routing call must close. Where the route step left violations, the extraction
refused the layout and the later steps did not run.

=======================================  =========  ============  =========  =========  ======================
Try                                      Placed     Route step    Routed     Repaired   Flow round
=======================================  =========  ============  =========  =========  ======================
no padding (first RTL)                   -81.0 ps   3,960 left    none       not run    not run
1 site (first RTL)                       -80.7 ps   487 left      none       not run    not run
2 sites (first RTL)                      -155.7 ps  0 in 3 calls  -214.9 ps  not run    950 nets, 724 left
2 sites, swaps in placement (first RTL)  4.7 ps     0 in 3 calls  -100.7 ps  -40.3 ps   462 nets, 0 left
2 sites, routed swaps (first RTL)        -155.7 ps  0 in 3 calls  -214.9 ps  -23.7 ps   511 nets, 0 left
2 sites                                  -150.2 ps  1,393 left    none       not run    not run
3 sites                                  -185.1 ps  0 in 1 call   -296.3 ps  -77.0 ps   1,518 nets, 3,452 left
2 sites, swaps of new cells              21.4 ps    1,989 left    none       not run    not run
3 sites, swaps of new cells              -6.9 ps    727 left      none       not run    not run
4 sites, swaps of new cells              -28.8 ps   0 in 1 call   -203.8 ps  -179.1 ps  1,117 nets, 2,701 left
2 sites, swaps in placement              6.8 ps     1,299 left    none       not run    not run
3 sites, swaps in placement              9.4 ps     0 in 1 call   -193.2 ps  -127.5 ps  1,125 nets, 647 left
=======================================  =========  ============  =========  =========  ======================

The first five tries used the first RTL, whose ring reset sat inside
``sync_2ff``. Full setup repair in place of the routed swaps (sizing and
buffering as well) took the last row to 585 rerouted nets and 2,119
violations after three routing calls, and a further detailed routing call on
that row's flow round left 641. Placement estimates missed the routed slack by
59 to 203 ps in the tries that routed, the more the wider the padding and the
more cells the placement repair swapped. Two tries with the first RTL closed
the flow round, and the one carried on to a final layout added 6,039 cells.
Its final netlist lacked the ring reset, so its sign-off run was stopped after
the lock, size, structure and design groups had passed.

With the almost-constant rule dropped, the last row's flow copies 1,596 gates.
It routes in one call, and the flow round closes from -37.2 ps, as the tables
above give. Equivalence of the final netlist with the patched synthesis is
sign-off's check of what the narrower copy may miss.

Read path mismatch
------------------

The whole sign-off of ``c028b6f`` failed ``equiv`` and ``rtl`` on the read
multiplexer's 33 registers, which are the changed ones::

    FAIL  equiv  fail registers: 33 of 15401 registers' next states differ from the synthesised netlist: u_reg_ring.resp_error, u_reg_ring.resp_rdata[0], ...
    FAIL  rtl    fail registers: 33 of 15395 registers' next states differ from the RTL: u_reg_ring.resp_error, u_reg_ring.resp_rdata[0], ...

The 33 next states were simulated on the patched synthesis and on the ECO's
final netlist from the same random register states. With the kept modules'
outputs taken as free inputs of the same name, the two agreed everywhere, and
the cone of ``resp_rdata[0]`` read the same 56 register and module outputs in
both. With both netlists
flattened through the kept modules, all 33 differed. The one leaf in question
is the output ``q`` of the request synchroniser ``u_reg_ring.u_req_sync``,
which the patch read as net ``_014870_``, the name that the release's synthesis
gives it. In run K's layout that net carries the complement of ``q``. The
layout's repair has moved an inverter through the module's boundary, so the
second stage's QN leaves the module, is inverted outside and comes back into
the module's output inverter::

    u_reg_ring.u_req_sync/stable$_DFF_P_ DFFHQNx1_ASAP7_75t_R  D=u_reg_ring.u_req_sync/_03_ QN=_01_
    _068127_ INVx1_ASAP7_75t_R                                 A=_01_ Y=_022547_
    u_reg_ring.u_req_sync/_04_ INVx1_ASAP7_75t_R               A=_022547_ Y=_014870_

In synthesis ``_022547_`` is the inverse of ``_014870_``. In the layout the two
names have traded values, and the release's own loads were rewired to match,
so run K is equivalent. The copied gate ``eco1__069838_`` (AND3), whose output
reaches all 33 registers, read ``_014870_`` on its C input and so took ``~q``.
The copied cone therefore loads the response registers while the core is idle
and the request is low, instead of when a request is served. The
testbench's gate-level runs passed because the last of those loads comes one
``clk`` cycle before the serving cycle and already sees the new access (see
*Why the gate-level runs passed* below). The cone comparison cannot see the
fault, since it stops at kept modules.

``scripts/eco_cones.py`` now flattens the patched netlist and the release's
layout netlist through their kept modules and checks every net that the patch
reads by name. On run K it finds the one complemented net and reads the
inverter's input in its place, so a single connection of the patch changes and
no cell is added::

    eco cones: net _014870_ of the layout carries the complement of ('inst', 'u_reg_ring.u_req_sync', 'q[0]'), so _022547_ is read in its place
    eco cones: 2 nets of the layout checked, 1 of them complemented

The check was also given two altered copies of run K's netlist. Where the
synchroniser's output inverter read the clock, the script stopped with
``net _014870_ of the layout does not carry ('inst', 'u_reg_ring.u_req_sync',
'q[0]'), nor its complement``. Where a NAND2 with both inputs tied stood in
its place, the patch gained an inverter (``eco1_invert_0``). The same
simulation gave no difference in any of the 33 registers on the final netlist
of ``a9fa2a4``, and sign-off's ``equiv`` group passed on it::

    PASS  equiv        6 of 6 items passed, 69 s


Why the gate-level runs passed
------------------------------

In the RTL the core serves a request in the first idle cycle in which it sees
the synchronised request high, and the response registers load in that
cycle. With ``~q`` on its C input the copied AND3 made the load enable idle
and ready and the request low. The registers then load in every idle cycle
while the synchronised request is low and stop as soon as it is high, so they
keep the value of the cycle just before the serving cycle. The ring node
stores the header's address, and a write's data flit, when it takes them, and
raises the request at least one ``ring_clk`` cycle later, after which the
request still passes two flops into ``clk``. An access therefore runs as
follows on the faulty build:

1. After the previous access the node drops the request and the core returns
   to idle. The registers load the old address's answer in every cycle.
2. The node takes the next header (and data flit). From the next ``clk``
   edge the registers load the answer of the new address.
3. The node raises the request, and two ``clk`` edges later the core serves
   it. The last load came one cycle before, with the same address and data.
4. The acknowledge returns, and the node sends what the registers hold.

The answer differs only when the register or the access's refusal changes in
exactly the serving cycle. In the patched RTL under the testbench, the address
and data stood for at least 6 ``clk`` cycles before every serving cycle, and
the answer of the serving cycle differed from that of the cycle before in 2
of 99 accesses of ``+test=workload`` and in none of the 159, 245 and 202
accesses of ``+test=registers``, ``+test=resets`` and ``+test=bist``.

The patched testbench was run on release 1.2's ECO final netlist and on a copy
with the fault put back by ``scripts/eco_read_fault.py``, which moves
``eco1__069838_.C`` back to ``_014870_`` and stops when the pin does not read
``_022547_``::

    eco read fault: eco1__069838_ is a AND3x1_ASAP7_75t_R
    eco read fault: eco1__069838_.C moved from _022547_ to _014870_ in build/fault/faulty.v

Every flit on ``ring_out`` was recorded in both runs.

=====================  ==========  ==========  ============================================
Run                    Faulty      ECO final   Ring responses
=====================  ==========  ==========  ============================================
``+test=registers``    BENCH PASS  BENCH PASS  489 flits, all equal
``+test=resets``       BENCH PASS  BENCH PASS  701 flits, all equal
``+test=bist``         BENCH PASS  BENCH PASS  not recorded
``+test=workload``     BENCH PASS  BENCH PASS  297 flits, 2 data flits differ
``make ring-reset``    PASS        PASS        the same 10 reads (``ID`` 0x44535601 first)
=====================  ==========  ==========  ============================================

The two flits that differ are reads of ``sweep_accesses`` made while the sweep
ran, which returned a count one cycle older on the faulty netlist
(0x00001720 against 0x00001728, and 0x0000984a against 0x00009850). A
counter read may return the count of any core cycle during the access
(*dsv_guard ports and registers*, section *Counters*), and the testbench checks
the sweep counters only after it has stopped the sweep. Every other read
returned a configuration value, ``ID``, ``STATUS`` or a counter that did not
move in the cycle before the serving cycle, so the values agreed.

Ring write refusal test
-----------------------

A read cannot show a load one cycle early without a bench that knows the
serving cycle, which the specification leaves open. A write's answer can.
``CTRL`` is refused while a seed change runs and accepted as soon as it is
over, and a refused access has no effect. ``tests/ring_refusal_tb.sv`` (``make
ring-refusal``) holds a seed change's drain on one frame at the east edge,
writes 1 to ``CTRL`` from a ring edge at a fixed ``clk`` phase, releases the
frame a given number of ``clk`` cycles after that edge and reads ``CTRL``
back. It does this for offsets 0 to 40. A refused write must leave ``CTRL``
at 0, an accepted one must set it, and both outcomes must occur. When the
change ends exactly in the serving cycle, the faulty response registers hold
the refusal of the cycle before while the write takes effect::

    ring refusal: offset 15: CTRL write answered error 0, CTRL reads 1
    ring refusal: offset 16: CTRL write answered error 1, CTRL reads 1
    ring refusal: error at 5206.000 ns: CTRL write at offset 16 was answered as refused, and CTRL reads 0x00000001
    ring refusal: offset 17: CTRL write answered error 1, CTRL reads 0
    ring refusal: 25 writes refused, 16 accepted
    ring refusal: FAIL, 1 errors, first: CTRL write at offset 16 was answered as refused, and CTRL reads 0x00000001

Every good design answers the same way, with the change ending between
offsets 16 and 17::

    ring refusal: offset 16: CTRL write answered error 0, CTRL reads 1
    ring refusal: offset 17: CTRL write answered error 1, CTRL reads 0
    ring refusal: 24 writes refused, 17 accepted
    ring refusal: PASS

=========================================  ======================================
Design                                     ``make ring-refusal``
=========================================  ======================================
Release RTL                                PASS
Release synthesis                          PASS
Run K final netlist (release 1.1)          PASS
Run J final netlist (release 1.0)          PASS
ECO 1 RTL, synthesis, final (``a9fa2a4``)  PASS, PASS, PASS
ECO 1 final with the ``c028b6f`` fault     FAIL at offset 16
Release RTL with ``+last_offset=10``       FAIL, 0 writes refused and 11 accepted
=========================================  ======================================

The ECO's own checks now run ``ring-refusal`` on the ECO's RTL, synthesis and
final netlist beside ``ring-reset``.

The guard testbench now makes the same check. Since sign-off's bench may
list twelve runs at most, ``design.json`` runs it inside the registers run
(``+test=registers +refusal``; ``+test=refusal`` runs it alone), so sign-off's
``bench`` and ``gatesim`` groups carry it. Its frame is shorter and its
offsets run from 6 to 19, so the change ends between offsets 12 and 13. Run
alone it passed on the release RTL, on run K's synthesized and final netlists
from three random starts and from all ones, and on ECO 1's RTL and final
netlist with the patched bench, and it failed on the faulty copy of release
1.2's ECO final netlist::

    [refusal cycle 2764] refusal: offset 12: CTRL write answered error 0, CTRL reads 1
    [refusal cycle 3138] refusal: offset 13: CTRL write answered error 1, CTRL reads 0
    [refusal cycle 5476] refusal: 7 writes refused, 7 accepted
    BENCH PASS

    [refusal cycle 2764] refusal: offset 12: CTRL write answered error 1, CTRL reads 1
    ERROR refusal cycle 2764: refusal: CTRL write at offset 12 was answered as refused, and CTRL reads 0x00000001
    [refusal cycle 5476] refusal: 8 writes refused, 6 accepted
    BENCH FAIL refusal: 1 errors, first: refusal: CTRL write at offset 12 was answered as refused, and CTRL reads 0x00000001

Within the registers run, from a random start (``-initreg random:1``), it
passed on the release RTL, on run K's final netlist and, with the patched
bench, on release 1.3's ECO final netlist, and failed on the faulty copy::

    [registers cycle 12664] refusal: offset 12: CTRL write answered error 1, CTRL reads 1
    BENCH FAIL registers: 1 errors, first: refusal: CTRL write at offset 12 was answered as refused, and CTRL reads 0x00000001

From unknown register states (X) the release's netlists hang on the ring in
this run as in the others (*Ring hang from unknown register states*).

The request synchroniser in run J and run K
-------------------------------------------

``scripts/sync_polarity.py`` flattens a netlist through its kept modules,
takes the output of the synchroniser's second stage as ``q`` and follows every
gate whose output carries ``q`` or ``~q``, by the cone simulation of
``scripts/eco_cones.py``. The second stage is a ``DFFHQNx1`` in every
netlist, whose ``QN`` (``_01_``) carries ``~q``.

=========================  ================================  =========================================
Netlist                    ``q`` outside the module          ``~q`` outside the module
=========================  ================================  =========================================
Release synthesis          ``_014870_``                      ``_022547_``
Run J (release 1.0)        ``_014870_``                      ``_01_``
Run K (release 1.1)        ``_022547_``                      ``_014870_``, ``_01_``
=========================  ================================  =========================================

The script reports each such net with its driver and its loads, for
example::

    sync polarity: run_J: outside _014870_ carries q, driven by u_reg_ring.u_req_sync._04_ (INVx1_ASAP7_75t_R), read by _093881_.B _093883_.A1
    sync polarity: run_K: outside _014870_ carries ~q, driven by u_reg_ring.u_req_sync._04_ (INVx1_ASAP7_75t_R), read by _093711_.B1 _093882_.A1 _093901_.A2
    sync polarity: run_K: outside _022547_ carries q, driven by _068127_ (INVx1_ASAP7_75t_R), read by _093881_.B _093883_.A1 u_reg_ring.u_req_sync._04_.A

In the synthesis ``QN`` stays inside the module and its output inverter
``_04_`` drives ``_014870_``, which ``_068127_`` inverts into ``_022547_``.
Both layouts bring ``_01_`` out of the module, and every release load keeps its
polarity.

* Run J removed ``_068127_``. The six loads of ``_022547_`` (``_068260_.A``,
  ``_085978_.A``, ``_086318_.A2``, ``_093711_.B1``, ``_093882_.A1``,
  ``_093901_.A2``) read ``_01_`` instead, and ``_022547_`` is left declared
  with no pin on it. ``_014870_`` still carries ``q`` and feeds
  ``_093881_.B`` and ``_093883_.A1``, so a patch on run J's layout could
  have read it by name.
* Run K kept ``_068127_`` on ``_01_`` and put ``_04_`` behind it, so the names
  traded values. ``_068127_.A`` moved from ``_014870_`` to ``_01_``, ``_04_.A``
  from the module's inner net to ``_022547_``, ``_093881_.B`` and
  ``_093883_.A1`` from ``_014870_`` to ``_022547_``, ``_093711_.B1``,
  ``_093882_.A1`` and ``_093901_.A2`` from ``_022547_`` to ``_014870_``, and
  ``_068260_.A``, ``_085978_.A`` and ``_086318_.A2`` from ``_022547_`` to
  ``_01_``.

Run J's layout therefore does not carry the inversion, and run K's does. On
release 1.2's ECO final netlist ``eco1__069838_.C`` reads ``_022547_``, which
carries ``q``. On the faulty copy it reads ``_014870_``, which carries ``~q``.

Checks run
----------

Release 1.3's ECO (build of ``9474625``): ``signoff run
signoff/dsv_guard_eco1.toml --record -j 8`` gave SIGNOFF PASS with 29 groups
passed::

    PASS  frozen       6 of 6 items passed, 286 s
    PASS  slack        54 of 54 items passed, 762 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS dsv_guard_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals report 2,247 cells added (at most 3,296), 447 removed (at most
447), 0 moved (at most 0), 82 resized (at most 1,196) and 5,099 nets
rerouted (at most 9,116).

Release 1.2's ECO:

The whole sign-off of ``c028b6f`` ended in ``SIGNOFF FAIL`` (27 passed;
failed: equiv, rtl, record), with the two failures quoted under *Read path
mismatch*. Its other groups passed: lock, size, structure, bench, crossings,
design, coverage, placement, grid, gatesim, frozen, lvs, parasitics,
electrical, slack (54 items), corners, power, macros, ir, mutants, drc,
routing, exceptions, constrained, clocks, sdc and goals. The three surviving
mutants lie in the ingress credits, the allow list's lookup request and the
parser's option state, none of them in the ECO's logic, and the bench read
both counter checks as met in every run that makes them
(``bench_sweep_accesses_errors=0 bench_sweep_waits_errors=0``). The frozen
check counted 1,959 cells added, 8,420 resized, 7,222 moved (the resized cells
that legalization moved among them), 447 removed and 25,709 nets rerouted.
``make own-checks CHECKED=eco1 BUILD=build THREADS=8 VIEWS_SPEF_DIR=<the run's
parasitics>`` passed on that layout (scan flush, four-state check, routed
floorplan check, views and their read-back checks, and the ring test on the
ECO's RTL, synthesis and final netlist).

On ``a9fa2a4``, ``signoff run signoff/dsv_guard_eco1.toml --only equiv``
passed, as quoted above. A first whole sign-off of that build with
``--record`` was ended by the kernel's out-of-memory killer after about 18
minutes, while another whole sign-off shared the machine.

The whole sign-off of ``a9fa2a4`` then ran from a clean checkout of commit
``ed29c15`` in ``make signoff SIGNOFF_FLAGS=--record THREADS=8``, which built
the release and the ECO from synthesis and judged both. The ECO's build there
gave the same final DEF as the one above (``sha256sum``), and the release's
the same as run K. Both verdicts were SIGNOFF PASS::

    SIGNOFF PASS dsv_guard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dsv_guard_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================================  =====================================================
Figure (ECO 1, clean checkout)         Value
=====================================  =====================================================
cells after synthesis                  71,658 (release 70,315)
cells added, resized, moved, removed   1,939, 8,956, 7,543, 447 (frozen check)
nets rerouted                          26,500 (frozen check)
setup slack func SS/TT/FF              19.5/136.3/175.7 ps
setup slack shift SS/TT/FF             284/464/569 ps
hold slack func, shift, capture FF     5.9 ps in each
static drop VDD / VSS                  0.97% / 1.03%
power, virus window                    72.5 mW
bench counter checks                   ``bench_sweep_accesses_errors=0``,
                                       ``bench_sweep_waits_errors=0``
=====================================  =====================================================

The run wrote the ECO's rows into ``runs/signoff.csv``. The project's own
checks of both layouts followed in the same target (*Release 1.2* in the
release record).

Open
----

- The testbench's other runs still cannot see a response register that loads
  a cycle early. The refusal check does, but only when the seed change ends in
  the serving cycle, which it reaches at one offset of its range.
- Run K's worst path, in bank 6's sweep logic, keeps 16.9 ps of its 28.4 ps,
  since the patch loads its nets and the repair aims at 5 ps.
- The detours in the bound of ``nets_rerouted`` (as many release nets as the
  ECO's own) are an allowance, not a count that follows from the patch; the
  router took 1,142.
- The placement's weights (10 um for usage, 40 um for crowding, 10% of a
  tile) come from the tries in *Placement and the track usage map*, not from
  a model of the router.
- The timing repair shifts held release cells while it legalizes, and the
  stage puts them back by script; the check that none moved is sign-off's
  frozen check and ``scripts/eco_frozen.py``.
