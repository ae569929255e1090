ECO 1: sweep counters
=====================

ECO 1 adds two counters to the register block, ``sweep_accesses`` (0x04E) and
``sweep_waits`` (0x04F), built like the counters at 0x040 to 0x04D. Each bank
exports when its sweep is due. The allow list counts a bank read that is
neither a lookup nor an insert grant as a sweep access, and a cycle in which a
due sweep sees a lookup or insert granted as a wait. It sums both over the
eight banks and registers the sums as it does the bank conflicts. The register
block counts them a cycle later, with the split carry of the other counters,
and the read multiplexer gains the two addresses. The change is
``eco/sweep_counters.patch``, applied to a copy of the RTL in the ECO's build
folder, so ``rtl/`` stays the released RTL.

These runs were made with ``make eco1 THREADS=4`` on a copy of run J's build
(``build/dsv_guard``), which stands in for release 1.1. The ECO's own build is
``build/eco1``.

How the ECO is made
-------------------

The patched RTL is synthesized with the release's script and constraints.
``scripts/eco_cones.py`` compares the two netlists register by register. Gate
and net names differ between the two runs of synthesis, and so do the sizes,
buffers and structure of logic that did not change. Nets are therefore
compared by their values under 65,536 shared random patterns, with buffers
and inverter pairs seen through. A register is changed when its next state
differs, when it reads an added register, or, in a unit that gained
registers, when its next state is almost constant and its gates differ. The
changed cones are copied whole from the new netlist, down to registers,
ports, macros and the kept modules, whose names the layout keeps.

The layout stage (``flow/eco1.tcl``) runs in three steps, each saving its
database in ``build/eco1/stage``:

1. import: create the copied gates and the new registers as scan flops, feed
   the changed registers from their new cones and sweep the gates left without
   a load.
2. place: put each new cell at the mean place of the cells that it connects
   to and legalize it with every released cell locked. Each new flop is hung
   on the nearest leaf of the counters' clock tree (behind the clock
   control's gate, as the other counters are) and spliced into the shortest
   core chain, ahead of that chain's flop nearest it, so that the 15 core
   chains stay within one flop of each other. Setup is then repaired by
   placement estimates, limited to sizing up, buffering and pin swaps.
3. route: reroute the nets on new or changed cells incrementally, refill and
   save the result as the ECO's fill stage.

The release's two timing repair rounds, final copy, GDS and views then run on
``build/eco1`` unchanged. ``scripts/eco_frozen.py`` compares the final DEF with
the release's, writes ``build/eco1/final/changes.log`` with every cell added,
resized, moved and removed, and writes the frozen placement's exceptions.
``stage/route.log`` names every net rerouted.

Cells and nets touched
----------------------

========================================  ======
Step                                      Count
========================================  ======
Registers added (scan flops)              82
Gates copied from the new netlist         5,553
Registers fed from a new cone             64
Gates swept                               482
Buffers added by the placement repair     652
Cells resized by the placement repair     2,174
Nets rerouted in the route step           11,808
Nets rerouted by the two repair rounds    947
Cells added, in the end                   6,337
Release cells resized, in the end         931
Release cells moved, in the end           467
Release cells removed, in the end         482
========================================  ======

The changed registers are the 32 bits of ``u_reg_ring.resp_rdata``,
``u_reg_ring.resp_error``, the 14 carries of the old counters,
``u_reg_ring.u_regs.clear_start`` and 16 registers of the banks' lookup and
insert results. The carries, ``clear_start`` and the bank registers are taken
by the almost-constant rule. Their functions do not change, and their cones
are copied as they are. Each core chain grew from 1,009 or
1,010 flops to 1,015, the ring chain kept its 150, and all 16 chains kept
their ports. The new flops' chain neighbours lie up to 150 um away. Routing
ended with no violation and no antenna violation.

Slack, drop and congestion
--------------------------

Run J's figures come from its build and its sign-off report. The ECO's come
from ``build/eco1``, made on a copy of run J's build, and from a sign-off run
of ``signoff/dsv_guard_eco1.toml`` on it.

=========================================  ================  ================
Figure                                     Run J             ECO 1 on run J
=========================================  ================  ================
Setup slack, flow's last round             23.3 ps           -0.1 ps
Hold slack, flow's last round              9.1 ps            7.9 ps
Shift-mode hold, flow's shift round        5.3 ps            5.4 ps
Sign-off setup slack, worst                37.4 ps           10.1 ps
Sign-off hold slack, worst                 8.0 ps            3.5 ps
Sign-off power, virus window               72.4 mW           73.8 mW
Static drop, worst supply                  1.02%             1.03%
Global-route overflow                      2 tracks, worst   3,719 (incremental)
=========================================  ================  ================

Sign-off passed the ECO's layout in every mode and corner (``slack``, 54
items). The worst setup is in functional mode at the slow corner, as for run
J, and the worst hold moved to shift mode at the fast corner. Its equivalence
check proved the final netlist equal to the patched RTL's synthesis, and its
frozen check counted 6,337 cells added, 931 resized, 862 moved, 482 removed
and 16,238 nets rerouted. The drop is that of VSS, over the workload's power
window (3,736 to 8,253 ns, as for run J).

Global routing of the release left 50 congested gcell edges, 2 tracks over at
worst. The incremental route of the ECO's nets started from 15 tracks of
overflow in the routes held in memory and left 3,719 after its first pass,
which its rerouting passes and the detailed router cleared.

What failed on the way
----------------------

Pairing nets by the gates that drive them found 9,750 changed registers,
because synthesis of the patched RTL sized, buffered and restructured
unchanged logic differently (worst slack -314 ps against -252 ps for the
release). Pairing by random values alone found none of the read multiplexer's
bits, since a counter is read at its address only; the rule for registers that
read an added one brought them in.

The first route step took every net of every scan flop, 34,116 nets, because
its selection matched all SDFH cells, and the detailed router started at
27,644 violations. With all new cells set down on one spot beside the counter
block, legalization moved them by 12,533 um in total and the router converged
slowly (11,477 violations after three passes). The mean-place start cut the
legalized wire length from 815,137 to 706,322 um.

The first full pass had no repair before routing. The copied cones keep the
sizes that synthesis gave them, and the release's flow round started at
-992.5 ps and ended at -71.5 ps (tns -627.7 ps) on the new counters'
increment paths. Setup repair on placement estimates was added to the place
step. Left free, it resized 29,067 cells, most by threshold swaps; with
``-few_cells`` it left -480.3 ps; limited to sizing up, buffering and pin
swaps it left -22.6 ps, which the flow round took to +6.1 ps.

The second full pass spliced each new flop into the chain of its stripe, which
put 79 of them into chain 4. The routed floorplan check failed it
(``core chains balanced, 1009 to 1088 flops``), so the flops now go to the
shortest chain.

That pass copied 958 gates and reused inner nets of the release whose values
matched. Sign-off's equivalence check failed it: 104 of 15,393 registers'
next states differed from the new netlist, among them the new counters' upper
halves, the read data, ``resp_error`` (an unused-address error that the
16,384 patterns then drawn never hit) and bank results whose cones had been
joined to nets that differ only in rare patterns. The cones are now copied
whole and 65,536 patterns are drawn, which found ``resp_error`` by its values.
The price is the larger patch above and a setup repair that starts from
-791 ps on placement estimates.

An equivalence run of the placed layout with eqcheck (``make eco1-equiv``, on
the second pass) ended without an answer after 1,151 s.

Open
----

The frozen placement lists 1,344 release cells that the ECO moved or
removed, since the placement repair sized up cells of the release on the new
paths and the sweep removed the old read multiplexer. The counters' testbench
checks are goals of the configuration and fail until the testbench patch is
in ``eco/``. The sign-off run covered the lock, equivalence, frozen,
placement, routing, power, drop, timing and goal groups, and failed only its
goals: the testbench figures were not measured, and the run read the earlier
bound of 1,400 added cells. The testbench, gate-level
simulation, RTL match, structure, crossings and the DRC and LVS decks were
not run on the ECO's layout. The scan flush (16 chains, 17,264 bits), the
routed floorplan check, the views and their read-back checks passed on it,
and the four-state check passed on the patched RTL.
