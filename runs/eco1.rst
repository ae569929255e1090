ECO 1: sweep counters and the ring reset
========================================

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

These runs were made with ``make eco1-handoff BUILD=build THREADS=8`` on a copy
of run K's build (release 1.1, ``build/dsv_guard``). The ECO's own build is
``build/eco1``, and its synthesis and layout always run on 8 threads. The
builds are named by the commit of the ECO's scripts: ``c028b6f`` read the
layout's nets by name alone, and ``a9fa2a4`` checks them (see *Read path
mismatch* below).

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

The layout stage (``flow/eco1.tcl``) runs in four steps, each saving its
database in ``build/eco1/stage``:

1. import: split each changed input of a kept module from its driver, create
   the copied gates and the new registers as scan flops, feed the changed
   registers from their new cones and sweep the gates left without a load.
2. place: put each new cell at the mean place of the cells that it connects
   to and legalize it, padded by three sites on each side, with every released
   cell locked. Each new flop is hung on the nearest leaf of the counters'
   clock tree and spliced into the shortest core chain. Setup is then repaired
   on placement estimates by sizing up, buffering, pin swaps and threshold
   swaps.
3. route: reroute the nets on new or changed cells, calling the detailed
   router up to three times while its count of violations falls, then refill.
4. repair: repair setup on the routed layout by threshold swaps alone, which
   keep each cell's footprint and wires, and save the ECO's fill stage.

The release's two timing repair rounds, final copy, GDS and views then run on
``build/eco1`` unchanged. ``scripts/eco_frozen.py`` compares the final DEF with
the release's and writes the frozen placement's exceptions.

ECO 1 on release 1.1
--------------------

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

- The testbench's own runs still cannot see a response register that loads a
  cycle early. Only ``make ring-refusal`` does, and it runs in the own checks
  and not in sign-off's ``bench`` and ``gatesim`` groups.
- The placement repair swaps the threshold of many release cells, so the
  frozen check allows 7,990 changes for a patch of 1,939 cells.
