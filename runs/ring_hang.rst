Ring hang from unknown register states
======================================

Register accesses cross from the ring node on ``ring_clk`` into the core on
``clk`` by a request and acknowledge handshake, with a two-flop synchroniser
on each side (``u_reg_ring``). The node raises ``req`` and the core samples it
through ``u_req_sync``. After a core reset the core sets ``core_ready`` only
once it has seen ``req`` low, so that a request that straddles the reset is
refused by the node and never made.

Symptom
-------

Run J's final netlist, simulated in four states with the kit's cell models,
no timing and every register unknown at the start, answered no register access
in the workload run, while the RTL passed. The synthesized netlist fails in
the same way, so the fault lies before layout.

==================================  ==============================================================
Design                              Workload run from unknown registers
==================================  ==============================================================
RTL                                 ``BENCH PASS``, ``FIGURE hash_interval_cycles 4.000``
synthesized netlist                 ``BENCH FAIL workload: 20 errors, first: ring: read 0x000, ID
                                    got no response``
final netlist (views, no fillers)   the same, 20 errors
==================================  ==============================================================

Trace
-----

The bench drives both resets low at time 0 and releases ``rst_n`` at
11.292 ns and ``ring_rst_n`` at 16 ns. The ring reset is taken at the fourth
``ring_clk`` edge (14 ns), but the core's reset synchroniser lets the core go
at 13.645 ns, so the core's first edge out of reset (14.586 ns) reads a
``u_req_sync`` that still holds ``req`` from before the ring reset reached the
node. The waveform of the final netlist gives:

===========  ===================================================================================
Time (ns)    Event
===========  ===================================================================================
11.292       ``rst_n`` rises
13.645       ``u_core_rst_sync.stage3`` falls, so the core is out of reset from the next edge
14.000       ring reset reaches the node: ``u_node.state`` and ``u_node.req`` become 0
14.586       ``core_ready`` becomes X, from ``u_req_sync.stable``, which is still X
15.527       ``core_state[0]`` and ``ack`` become X, and stay X for the rest of the run
22.000       the node's ``u_core_sync.stable`` (``ack_sync``, ``ready_sync``) becomes X
270.000      the first request (read of ``ID``) takes the node from ``NODE_LOAD`` to X
===========  ===================================================================================

The X never leaves, because ``CORE_WAIT`` holds itself while no access is done
and ``CORE_IDLE`` holds itself while ``req_sync`` is low, so an unknown choice
between them stays unknown. The unknown ``ack`` then holds the node in
``NODE_LOAD``, which waits for ``ack_sync`` to fall.

The RTL reads the same unknown at the same edge, but ``if (!req_sync)`` takes
the else branch on X, so ``core_ready`` stays 0 and the RTL recovers. No cell
model adds the X: the clock gate of the clock control has ``ENA`` 1 from time
0, all 15,407 ``SE`` pins (scan flops and clock gates) are 0 throughout, and
the clocks are known.

What each reset reaches in the crossing:

=================================  ==========  ========================================================
Register                           Clock       Reset
=================================  ==========  ========================================================
``u_node`` state, ``req``, fields  ring_clk    ``ring_rst``, taken at the fourth ``ring_clk`` edge
``u_node.u_core_sync``             ring_clk    none, read only in ``NODE_LOAD`` and ``NODE_REQ``
``core_state``, ``ack``,           clk         ``rst``
``core_ready``, ``abandon``
``u_req_sync``                     clk         none, read in the core's first cycle out of reset
``resp_error``, ``resp_rdata``     clk         none, written before every ``ack``
``u_core_rst_sync``,               own clock   none, they sample the reset pins
``u_ring_rst_sync``
=================================  ==========  ========================================================

Verdict
-------

This is a design defect. ``u_req_sync`` is read by the core's handshake
before any reset has defined it. In silicon it holds whatever the node's
``req`` was before its reset, and the core can start an access on the node's
unreset fields. In the RTL started from random register states, with
``rst_n`` held low for 4 ``clk`` cycles (the shortest that *dsv_guard chip
integration*, section *Clocks and resets*, allows), one start in 400 made the
core take an access before the master had sent anything::

    probe: core access before the first request at 7.999 ns: write 0 addr 0x534 data 0xf78dba77

That access read an unmapped address. A write takes the same path, but none
was seen in those 400 starts. With the bench's own timing, 60 random starts
showed no such access. This run, and the cut write below, used copies of the
ring testbench with a monitor of the core's access strobe (``acc_start``) or a
core reset added, which were not kept.

Fix
---

``eco/ring_reset.patch`` feeds ``u_req_sync`` with ``req | rst``, so that
both of its stages hold 1 (a request seen high) once a core reset has lasted
two cycles, and the synchroniser module stays as released. A first form of the
patch gave the synchroniser module a reset of its own, with the same values;
it was replaced because the ECO copies logic around kept modules but not
inside them, so that reset never reached the ECO's layout (*ECO 1: sweep
counters and the ring reset*). With the value 1, the core waits for a real
low request after every core reset, as the straddle rule needs. A reset to 0
was tried first, and it broke that rule: a ``MAX_AGE`` write cut by a
4-cycle core reset was answered with error 1 but took effect::

    straddle: 0x004 answered with error
    straddle: MAX_AGE reads 7 after the cut write (62 if the write had no effect)

The released RTL and the patch as committed read 62 in the same run.

The test
--------

You run ``make ring-reset``. It starts the RTL, the synthesized netlist and
the final netlist from unknown registers with the bench's reset timing
(``tests/ring_reset_tb.sv``), checks that the core's request synchroniser is
known before every ``clk`` edge that the core takes out of reset, and then
reads ``ID`` and the reset values of the configuration, writes ``MAX_AGE``
and reads it back. It fails on the released RTL, and it stays a listed miss
while the RTL is frozen. ``make ring-reset-patched`` runs the RTL with the
patch applied.

Results
-------

The netlists are run J's (``RING_RESET_SYNTH`` and ``RING_RESET_FINAL`` name
copies of them). The patched netlist was synthesized from the patched RTL
with the flow's synthesis step on 4 threads. It has 70,257 cells and 15,310
registers, against 70,328 and 15,310 in run J's synthesis.

=====================================  ===================================================  ==========
Run                                    Released RTL and run J                               Patched
=====================================  ===================================================  ==========
``make ring-reset``, RTL               FAIL, request unknown before ``clk`` edge 4          PASS
``make ring-reset``, synthesized       FAIL, 12 errors, no access answered                  PASS
``make ring-reset``, final netlist     FAIL, 12 errors, no access answered                  not built
workload from unknown registers,       FAIL, 20 errors                                      PASS
synthesized netlist
``+test=resets`` and                   FAIL, 20 errors each, ``ID`` got no response         PASS
``+test=registers``, synthesized
netlist from unknown registers
the twelve bench runs, RTL             PASS                                                 PASS
``make xcheck`` run, RTL               PASS                                                 PASS
=====================================  ===================================================  ==========

The bench runs on the patched RTL and the check of unknown outputs after
reset were run in the four-state simulator.

Open
----

- The patch covers every order in which the ring reset reaches the node
  before the core leaves reset. With ``rst_n`` held for 4 ``clk`` cycles, the
  core leaves reset at 7.06 ns and the node is reset at 14 ns, and the
  patched RTL still reads an unknown request (``make ring-reset-patched
  RING_RESET_PLUSARGS=+core_reset_cycles=4`` fails before ``clk`` edge 6).
  *dsv_guard chip integration* (section *Clocks and resets*) therefore now
  keeps ``rst_n`` low at power-on until five ``ring_clk`` cycles after
  ``ring_rst_n`` fell. With that order the released design passes:
  ``make ring-reset RING_RESET_PLUSARGS=+core_reset_cycles=25`` (23.5 ns)
  printed ``PASS`` for the RTL, the synthesized and the final netlist of run
  K (commit 3f7a550). The patch is still needed for the order that the
  released notes allowed, and it goes into ECO 1.
- The patched RTL was not laid out, proved equivalent, timed or run through
  sign-off, and the bench was not run on it in two states. The reset adds a
  gate in front of the first stage of ``u_req_sync``.
- The views' activity run still starts from registers at 0, because the
  released netlist hangs from unknown states.

Release 2.0
-----------

The fix is in the RTL of release 2.0 (commit ``e917649``), taken unchanged
from the patch, so ``make ring-reset`` is no longer a listed miss and
``ring-reset-patched`` is gone with the patch. The netlists are those of two
layouts built with ``make handoff THREADS=4``, from that commit and from commit
``9614607``, which adds the spare cells. In both, each design read ``ID`` as
0x44535601 and the configuration's reset values, wrote and read back
``MAX_AGE``, and saw the request known before every one of the 422 ``clk``
edges checked::

    ring reset rtl: PASS
    ring reset synth: PASS
    ring reset final: PASS

With the RTL of release 1.3 (commit ``bab9870``) in a scratch copy of the
repository and the netlists of ``e917649``, the RTL failed as it did before
the fix, and so did the target::

    ring reset rtl: FAIL, 1 errors, first: the core's request synchroniser is unknown before clk edge 4 after rst_n rose

The power-on order of *dsv_guard chip integration* is still needed. With
``RING_RESET_PLUSARGS=+core_reset_cycles=4`` the RTL fails before ``clk`` edge
6 and both netlists answer no access, because the core leaves its reset before
the node's request is defined. With ``+core_reset_cycles=25`` all three pass.
Both results are the same on the two layouts.

Release 2.1
-----------

ECO 2 takes the power-on order out of the requirements. It gives the core's
side of the crossing a two-flop synchroniser of ``ring_rst_n`` on ``clk``
(``u_reg_ring.u_ring_rst_view``), made in metal from release 2.0's spare
cells (``eco/ring_reset_order.patch``). While its output shows the ring
reset, ``core_ready`` is cleared and the core starts no access. Once it shows
the end, the core is ready only after it has seen ``req`` low, as after a
core reset.

The core sees ``ring_rst_n`` change two ``clk`` edges after it does, while
the node takes the change at its fourth ``ring_clk`` edge, so the core sees a
ring reset start before the node is reset and end before the node leaves
reset. In the trace above ``ring_rst_n`` is low from time 0, so the view
shows the ring reset long before the core leaves its own at 13.645 ns. At
14.586 ns ``core_ready`` then stays 0, and ``acc_start``, which needs it, stays
0 although ``u_req_sync`` still holds an unknown. A core that leaves its reset
before the node's therefore waits, whatever its request synchroniser holds,
and the resets may be released in either order.

The results of ECO 2, the ring reset test with core resets of 4, 11 and 25
``clk`` cycles among them, are in its run record (*ECO 2: the ring reset
order*).

Ring reset test of ECO 2
------------------------

The test now runs eleven cases, each in a simulation of its own from unknown
registers, and each prints its own verdict. The ring reset is held for four
``ring_clk`` cycles from 20 ns to 36 ns. Each reset pin is high before its
own pulse, so a domain whose reset comes later runs from unknown registers
until then.

=================  ======================================================  ============================
Case               Resets                                                  ``rst_n`` rises after
                                                                           ``ring_rst_n`` fell
=================  ======================================================  ============================
``coreN_before``   ``rst_n`` low for N ``clk`` cycles (4, 11, 25),          20 ns
                   released 4 ns after ``ring_rst_n``
``coreN_with``     the same, released together with ``ring_rst_n``         16 ns
``coreN_after``    the same, released 8 ns before ``ring_rst_n``           8 ns
``ring_idle``      ``core25_before``, then the ring reset alone with the   20 ns
                   ring idle
``ring_waiting``   ``core25_before``, then the ring reset alone, falling   20 ns
                   one ``ring_clk`` cycle after a write's data flit
=================  ======================================================  ============================

Every case reads ``ID`` and the configuration's reset values, writes
``MAX_AGE`` and reads it back, and the two pulses alone do the same after the
pulse. The core's access strobe is gone in the netlists, so the test counts
the accesses that the core starts from its handshake state flops
(``u_reg_ring.core_state``), whose names synthesis keeps, against the
master's requests. A start before the master's first request, or without an
open request, fails, and so do an unknown access state after ``rst_n`` rose,
a response that comes twice and an answered access that the core never
started. The write cut in ``ring_waiting`` may take effect once, and a later
write must read back. ``make ring-reset`` holds every case on every design to
PASS, and a case without a verdict fails.

======================  ================  ================  ===============
Cases                   ECO 2, RTL        ECO 2, synthesis  Release 2.0,
                                                            final netlist
======================  ================  ================  ===============
``coreN_before``        PASS              PASS              PASS
``coreN_with``          PASS              PASS              PASS
``coreN_after``         PASS              PASS              FAIL
``ring_idle``           PASS              PASS              PASS
``ring_waiting``        PASS              PASS              PASS
======================  ================  ================  ===============

Release 2.0's RTL and synthesized netlist give the same verdicts as ECO 2's
RTL and release 2.0's final netlist respectively. In the three late cases
release 2.0's final netlist reads the node's unknown request from its eighth
``clk`` edge out of reset, and the crossing stays unknown::

    ring reset: rst_n rises 8.000 ns after ring_rst_n fell
    ring reset: error at 34.817 ns: the core's access state is unknown 8 clk edges after rst_n rose
    ring reset: error at 76.000 ns: ring_out_valid is unknown
    ring reset: error at 1258.000 ns: read of ID got no response in 300 ring_clk cycles
    ring reset: 10 requests, 0 accesses started, 12842 clk edges watched, 12804 with an unknown request
    ring reset case core4_after: FAIL, 13 errors, first: the core's access state is unknown 8 clk edges after rst_n rose

Release 2.0's RTL reads the same unknown request in those cases, at 4 of its
``clk`` edges, but passes them, because ``if (!req_sync)`` takes its else
branch and keeps ``core_ready`` at 0. ECO 2's RTL reads it at the same 4
edges while its view of the ring reset holds ``core_ready`` at 0. The four
states of the simulator therefore cannot tell the two RTLs apart here.

``make ring-reset-release2`` ran the test on release 2.0 and was the one
that release 2.0's own checks ran up to release 2.1 (commit ``ec4293c``). It
held the ``coreN_before`` cases and the two pulses alone, which keep release
2.0's power-on order, to PASS on all three designs, and the ``coreN_after``
cases to FAIL on both netlists, so that the defect showed in every release
run::

    ring reset final core4_after: FAIL, 13 errors, first: the core's access state is unknown 8 clk edges after rst_n rose (expected to fail)
    ring reset: PASS, 33 case runs as expected

The ``coreN_with`` cases, which release the core 16 ns after the ring reset
fell, are outside that order, but the node takes the ring reset at 14 ns, so
release 2.0 passes them. Their verdicts and those of the RTL's late cases are
printed and not held. ``make ring-reset-eco2`` ran ECO 2's patched RTL, its
synthesis and its final netlist. Main has neither target, since its RTL
carries ECO 2's view and ``make ring-reset`` holds every case to a pass.

The checks were seen to fail on bad inputs:

* In a copy of ECO 2's ``reg_ring.v`` whose ``CORE_ACK`` leaves without
  waiting for the request to fall, ``core4_after`` and ``ring_waiting`` fail
  on the RTL with ``the core started an access with no request open, after 1
  requests``.
* In a copy whose reset sets ``core_ready`` to 1, both fail with ``the core
  started an access before the master's first request``.
* A cut copy of the synthesized netlist gives no verdict, and the target
  fails.
* ``make ring-reset-release2 RING_RESET_SYNTH=build/eco2/synth/dsv_guard.synth.v``
  failed, since the three late cases pass on ECO 2's synthesis.

With ``+cut_delay=0`` the ring reset of ``ring_waiting`` falls one cycle
earlier. ECO 2's RTL and synthesis then drop the write, because the core
sees the ring reset before the node's request rises, and release 2.0's final
netlist makes it. Both pass, since the specification lets a cut write take
effect or not. From ``+cut_delay=2`` on, the write is answered before the node
takes the ring reset.

Open:

- ECO 2's final netlist is not built yet, so the ECO has not been run on it.
- The test finds its access strobe in the names of two flops that synthesis
  keeps. A layout step that renames them breaks the netlist runs, which then
  fail to compile.
- Each case compiles its design anew. A netlist case takes about 3 s, so
  the 33 runs take about 40 s, and no compile is shared.
