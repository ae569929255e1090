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
``build/eco1``, and its synthesis and layout always run on 8 threads.

How the ECO is made
-------------------

The patched RTL is synthesized with the release's script and constraints.
``scripts/eco_cones.py`` compares the two netlists register by register, by
the values of their nets under 65,536 shared random patterns, with buffers and
inverter pairs seen through. A register is changed when its next state
differs, when it reads an added register, or, in a unit that gained
registers, when its next state is almost constant and its gates differ. The
inputs of kept modules (the synchronisers and reset synchronisers) are
compared the same way, since the copy does not look into those modules. The
changed cones are copied whole from the new netlist, down to registers,
ports, macros and the kept modules, whose names the layout keeps.

The layout stage (``flow/eco1.tcl``) runs in four steps, each saving its
database in ``build/eco1/stage``:

1. import: split each changed input of a kept module from its driver, create
   the copied gates and the new registers as scan flops, feed the changed
   registers from their new cones and sweep the gates left without a load.
2. place: put each new cell at the mean place of the cells that it connects
   to and legalize it, padded by three sites on each side, with every released
   cell locked. Each new flop is hung on the nearest leaf of the counters'
   clock tree and spliced into the shortest core chain. Setup is then repaired
   on placement estimates.
3. route: reroute the nets on new or changed cells, calling the detailed
   router up to three times while its count of violations falls, then refill.
4. repair: repair setup on the routed layout by threshold swaps alone, which
   keep each cell's footprint and wires, and save the ECO's fill stage.

The release's two timing repair rounds, final copy, GDS and views then run on
``build/eco1`` unchanged. ``scripts/eco_frozen.py`` compares the final DEF with
the release's and writes the frozen placement's exceptions.

Release 1.1 before the ECO
--------------------------

===========================================  ==========================
Figure (run K)                               Value
===========================================  ==========================
Setup slack, flow's last round               21.8 ps
Hold slack, flow's last round                8.6 ps
Shift-mode hold, flow's shift round          7.8 ps
Sign-off setup slack, worst                  28.4 ps
Sign-off hold slack, worst                   7.0 ps
Sign-off power, virus window                 72.0 mW
Static drop, worst supply                    1.03%
Global-route overflow                        6 gcell edges, 1 track over
Placed cells                                 85,441
===========================================  ==========================

The sign-off figures are those of run K's report (``SIGNOFF PASS``, 28
groups). The flow's figures are from run K's build.

ECO 1 on release 1.1
--------------------

Synthesis of the patched RTL gave 71,671 cells and 15,400 registers (worst
slack -172.1 ps), against 70,315 and 15,310 for run K. The cone comparison
found 90 registers added (the 82 counter bits, and the eight banks'
``wr_sweep``), 64 changed (26 by value) and one kept module input changed
(``u_reg_ring.u_req_sync.d``). It copied 5,614 gates, so the import made
5,704 new cells and swept 477 gates of the old read multiplexer.

No build of this ECO reached a routed final layout, so the ECO was not
signed off. Every try set its cells down beside the counter block, where the
router reported more nets than tracks between about (113, 73) and (129, 90) um.
The table gives each try on run K's database. "Placed" is the setup slack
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
``sync_2ff`` (see below). The committed flow is the last row. Full setup
repair in place of the routed swaps (sizing and buffering as well) took that
row to 585 rerouted nets and 2,119 violations after three routing calls. A further
detailed routing call on that row's flow round left 641 violations, so the
congestion is not a matter of router passes. Placement estimates missed the
routed slack by 59 to 203 ps in the tries that routed, the more the wider the
padding and the more cells the placement repair swapped.

Two tries with the first RTL closed the flow round. The one with threshold
swaps in placement was carried on to the final layout. It added 6,039 cells,
resized 9,236, moved 283 and removed 477, and 8,068 release cells were
displaced, most of them threshold swaps that legalization moved. Its
placement repair swapped 28,181 release cells, and its route step took 31,824
nets. Its final netlist lacked the ring reset (see below), so its sign-off run
was stopped after the lock, size, structure and design groups had passed.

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
synthesis and the netlist of the last try's flow round. Behind a reset of two
cycles or more the two forms load the same values, so the core sees the same
request after every core reset.

The unpadded cones left 3,960 violations in the route step, and the extraction
refused the layout (``891 faults of the layout; no parasitics are kept``).

Sign-off checks run
-------------------

``signoff run signoff/dsv_guard_eco1.toml -j 8 --only design,bench,coverage,mutants``
on the ECO's patched RTL and testbench passed all four groups
(``SIGNOFF PARTIAL``, 4 passed). The bench read both counter checks as met in
every run that makes them::

    figures: ... bench_sweep_accesses_errors=0 bench_sweep_waits_errors=0 ...

The three surviving mutants lie in the ingress credits, the allow list's
lookup request and the parser's option state, none of them in the ECO's
logic. The whole sign-off, the views and the layout's own checks (scan flush,
routed floorplan check, views and their read-back) were not run, because no
final layout exists. ``make ring-reset`` was run on the ECO's RTL, its
synthesis and the netlist of the last try's flow round, and passed on all
three.

Open
----

- The ECO's layout does not route. The congestion sits in the counter block,
  where the copied read multiplexer joins the counters. The copy includes the
  cones of the 14 old counters' carries, ``clear_start`` and 16 bank
  registers, which the almost-constant rule takes although their functions do
  not change, so a narrower copy is the next thing to try.
- The bound on ``cells_added`` in ``signoff/dsv_guard_eco1.toml`` is the count
  of the build with the first RTL, and it must be set again from the first
  build that routes.
- *Ring hang from unknown register states* still describes the first form of
  the ring reset patch.
