=========================
Haleakala-DSV guard
=========================

Haleakala-DSV (top module ``dsv_guard``) is the DNS source-validation guard of
one 200 Gb/s port of a DDoS scrubbing ASIC, and the chip carries 16 copies of
it. The classifier hands it port-53 queries on a 256-bit AXI4-Stream. The guard
lets a query through when its IPv4 source address has already proved itself,
and otherwise answers it on behalf of the server. A query without a cookie gets
a truncated reply that sends the client to TCP. A query with a client cookie
but no valid server cookie gets a BADCOOKIE reply that carries a fresh server
cookie. A query whose server cookie checks out is passed and its source is
added to the allow-list, so that its later queries pass without a cookie
check.

The block is built in ASAP7 with its core clock at 1.0625 GHz (941 ps). It is
placed flat as one level, with about 68,300 cells after synthesis and 13 SRAM
macros.
This document is written for you as the user of the block. The ports, the
register map and every rule that a testbench checks are given in *dsv_guard
ports and registers*. The cell counts below are measured, because they set the
size of the block. Other figures that are measured rather than designed are
kept in the run records, and this document does not repeat them.

Normal operation
================

After a core reset the guard clears its allow-list, which takes 256 cycles, and
``s_axis_tready`` stays low until the clear has ended. The guard then comes up
disabled, and every frame passes unchanged with its tags clear. To put it into
service you load the two SipHash keys of each tenant you serve, set the time
window, the epoch length, the sweep rate and the maximum age if their reset
values do not suit you, and then set ``CTRL.enable``. The secret table keeps
its keys through a core reset, but the staged key in KEY0 to KEY3 returns to 0,
so you stage a key again after a reset before you write it. The seed of the
allow-list can be written only while the guard is disabled, so it is written
before you enable it.

In service, each frame is classified by the parser while it streams into the
buffer. When its last beat has been accepted, a descriptor goes to the decision
path, which looks the source up, hashes the cookie where it must, and returns
one verdict per frame in arrival order. The reply builder then sends the frame
from the buffer to the pass stream unchanged, or rewrites it into a reply on
the reply stream. Every frame leaves on exactly one of the two east streams,
and frames leave in the order they arrived across both. The aging sweep walks
every bank in the background and empties entries that have not been seen for
``MAX_AGE`` sweeps.

You rotate keys during service. Epoch ``e`` uses key slot ``e mod 2``, so while
epoch ``E`` is current you load the key of epoch ``E+1`` into the slot that
epoch ``E-1`` used, once ``WINDOW_BACK`` seconds of epoch ``E`` have passed and
no accepted cookie can still be stamped in ``E-1``. With the reset values
(``EPOCH_SHIFT`` 12, so 4,096 s epochs, and ``WINDOW_BACK`` 3,600 s) you have
496 s in each epoch for that write. ``WINDOW_BACK`` must stay below the epoch
length, because otherwise no such interval exists.

Units and pipeline
==================

The block has a frame path and a decision path. The frame path (ingress,
parser, stream buffer and reply builder) carries the beats from the west edge
to the east edge. The decision path (verdict controller, cookie hash and
allow-list) turns one descriptor per frame into one verdict per frame.

======================  ==================================================================  ===============  ===============
Unit (module)           Job                                                                 Cells (planned)  Cells (counted)
======================  ==================================================================  ===============  ===============
``ingress``             west capture flops, two-entry skid buffer, ready flop               1,500            2,482
``dns_parser``          Ethernet, IPv4, UDP and DNS headers, name walk, OPT and COOKIE      7,000            15,591
                        option, ones-complement sums for the reply
``stream_buffer``       64 beats in four 64x64 two-port macros, 32 frame descriptors,       2,500            4,041
                        cut-through of host frames
``allow_list``          lookup, age refresh, insert, aging sweep and per-bank arbiter       7,000            11,733
                        over eight ``allow_bank``
``cookie_hash``         SipHash ring of ``HALF_ROUNDS`` stages                              13,000           10,958
``verdict_ctrl``        secret table port, epoch and window checks, in-order verdicts,      3,000            8,415
                        insert requests
``reply_builder``       address and port swap, flags and counts, cut after the question,    9,000            7,485
                        OPT append, length and checksum fix, east egress
``reg_ring``            ring node on ``ring_clk``, crossing into ``clk``, registers and     5,000            3,866
                        counters
``mbist``               March C- over the 13 macros, run from the ring                      3,000            2,504
``occ``, ``rst_sync``   clock control, reset synchronisers, SRAM, clock-gate and            500              not counted
                        synchroniser wrappers                                                                apart
total                                                                                       51,500           69,413
======================  ==================================================================  ===============  ===============

Both columns are for six hash stages. The planned figures were estimated
before the RTL was written, and the estimate for the whole block was about
51,000 cells. The counted figures come from the first synthesis of the whole
guard with every unit at full size and kept apart, so that each cell carries
its unit's name (*Cookie hash size*, section *Runs*). Keeping the units apart
costs about 5% against the flat build. The hash ring counted 7,650 cells at
four stages and 13,983 at eight.

Every size that was counted lies above the estimate. The parser, the
allow-list and the verdict controller account for most of the difference,
because each came out well over its planned count. ``HALF_ROUNDS`` is
therefore the smallest value that meets the throughput target. Four stages
miss it (see `Throughput`_), and five take a job every 4 cycles, the rate of
six with one stage fewer, so ``HALF_ROUNDS`` is 5. Synthesis of the frozen RTL
at five stages gave 70,205 cells in run I and 70,315 in run J, whose flow
constraints cut the scan enable's paths in synthesis too, and the block is
planned at that size. The
hold buffers in front of the macro inputs (about 4,000 cells) are added in
layout and are not in these figures. No function was cut to reach a size.

The 256-bit beat bus crosses from the west edge to the east edge with one
register stage at mid-die. The parser sees every beat as it is captured and
has the query's fields by the time the descriptor is due. The tenant's secret
row is read in the cycle the last beat is accepted, so only the 6-bit tenant
has to wait with each frame.

Verdict latency
---------------

The verdict latency is counted from the cycle in which a query's last beat is
accepted at the west edge to the cycle in which the first beat of its outcome
is valid at the east edge, with no other frame in flight, both east streams
ready, and the last beat accepted at least 11 cycles after the first beat of
any listed query with a cookie was valid at the east edge, because that query's
hash jobs stay in the ring until then. The limit is 34 cycles. The budget below
runs every step in series.

==============================================================  ======  ===========================
Step                                                            Cycles  Unit
==============================================================  ======  ===========================
capture, field extraction and descriptor of the last beat        4      frame path front
allow-list lookup (mix, bank read with four-way compare)         3      ``allow_list``
job entry into an idle ring                                      1      ``cookie_hash``
20 half-rounds                                                   20     ``cookie_hash``
fold, compare, window and epoch checks, verdict register         2      ``verdict_ctrl``
rewrite select and east register (head beat already read)        3      ``reply_builder``
total                                                            33
==============================================================  ======  ===========================

This leaves one cycle against the limit. An isolated query whose server cookie
fails also meets it, because its fresh-cookie job enters the idle ring beside
its verification job and both leave together. The measured figure is
``verdict_latency_cycles`` of the isolated-query run, kept in ``runs/``.

Throughput
----------

One hash job is needed for a query with a client cookie only, for a valid
server cookie, and for a server cookie that fails its window or epoch check. A
server cookie that passes those checks and then fails its hash needs a second
job for the fresh cookie, unless the verification hash can be reused (see
`Cookie hash ring`_). The ring takes one job every ``ceil(20/HALF_ROUNDS)``
cycles, and the west edge takes one beat per cycle. Frames that need no hash
are paced by the frame path. A frame held for its verdict (a TC reply or a
listed pass) takes 3 cycles at two beats, 4 at three and one cycle per beat
from four beats. Host and disabled frames take one cycle per beat from three
beats.

===========  =================  ==============  ===================  ==============
HALF_ROUNDS  One job (cycles)   One job (Mpps)  Two jobs (cycles)    Two jobs (Mpps)
===========  =================  ==============  ===================  ==============
4            5                  212.5           10                   106.3
5            4                  265.6           8                    132.8
6            4                  265.6           8                    132.8
8            3                  354.2           6                    177.1
===========  =================  ==============  ===================  ==============

A 96-byte cookie query at 200 Gb/s takes 96 bytes plus 20 bytes of preamble
and inter-frame gap on the wire, which is 928 bits, so the port offers at most
215.5 Mpps of them. At 5 stages the guard serves 265.6 Mpps, a margin of 23%.
At 4 stages it serves 212.5 Mpps, 1.4% short of a full-rate flood of such
queries, so 4 stages do not meet the one-query-per-4-cycles target. Because
the interval depends on ``ceil(20/HALF_ROUNDS)`` alone, 5 stages give the same
rate as 6, and 7 the same as 8. A 96-byte query is three beats, so at 8 stages
the west edge (one query per 3 cycles) sets the rate. A BADCOOKIE reply to a
96-byte query grows by the 16 bytes of the server cookie to four beats, so at
5 stages the reply stream and the hash ring both run at one query per 4
cycles.

A query that carries a server cookie is at least 98 bytes, which is four beats.
A flood of forged server cookies with a timestamp in the window is served at
one query per 8 cycles at 5 stages (132.8 Mpps), against about 212 Mpps
offered, and the west edge holds the classifier back with ``s_axis_tready``.
No frame is lost under that backpressure. The power-virus workload (valid
cookies from random sources) needs one job per query and runs at one query per
4 cycles. Its measured ``hash_interval_cycles`` is in ``runs/``.

Stream buffer depth
-------------------

The buffer holds a frame from its first beat until its verdict lets it leave.
For an isolated query that is at most 34 cycles after its last beat, during
which the west edge can accept up to 34 more beats. A hashed frame is at most
18 beats, because a longer frame is tagged for the host and cut through. The
worst case is therefore 18 + 34 = 52 beats, and the 64-beat buffer leaves 12
beats for the skid buffer and the mid-die stage. A frame that carries a query
is at least two beats, so 64 beats never hold more than 32 frames. The verdict
controller queues 8 queries at up to six hash stages and 16 at seven or eight,
which also limits what the guard holds. While both east streams stall, the
west edge holds after 14 two-beat queries, 13 four-beat queries or 16 one-beat
frames at five stages, and after 22 two-beat queries at eight. With the east
streams ready, floods that mix hashed and short queries run at the rates given
in `Throughput`_.

Verdicts
========

The parser classifies each frame, and the first rule that applies decides.
The exact field checks are listed in *dsv_guard ports and registers*, section
*Verdict rules*.

===================================================================  ==========================================  ======
Case                                                                 Outcome                                     Hashes
===================================================================  ==========================================  ======
guard disabled when the first beat enters the buffer                 pass, tags clear                            0
not a plain IPv4/UDP/53 standard query, bad name or OPT               pass, host tag                              0
sparse ``tkeep``                                                     pass, host tag                              0
DNS message over 512 bytes, or frame over 18 beats                   pass, host tag (cut through)                0
source in the allow-list                                             pass, age refreshed                         0 to 2, the jobs issued before the lookup answers
no COOKIE option                                                     TC reply                                    0
client cookie only, or server cookie malformed                       BADCOOKIE reply with a fresh cookie         1
server cookie valid                                                  pass, admitted, source inserted             1
server cookie outside the window or epoch                            BADCOOKIE reply with a fresh cookie         1
server cookie in window and epoch, hash wrong                        BADCOOKIE reply with a fresh cookie         2 (1 where reused)
===================================================================  ==========================================  ======

A server cookie is valid when its COOKIE option is 24 bytes with version 1,
its timestamp ``T`` lies within ``[now - WINDOW_BACK, now + WINDOW_AHEAD]`` in
serial-number arithmetic, its epoch ``T >> EPOCH_SHIFT`` is the current or the
previous one, and SipHash-2-4 under the tenant's key for that epoch, over the
client cookie, version, reserved bytes, ``T`` and the IPv4 source address,
equals the cookie's hash. The reserved bytes are hashed but not required to be
zero. The message is 20 bytes, so one hash is three compression blocks and the
finalisation, which is 20 half-rounds.

Allow-list
==========

The allow-list is keyed by the IPv4 source address alone, because a cookie
proves the address and not the tenant. The address is XORed with ``SEED`` and
put through a bijective 32-bit mix. The mixed word gives the bank (3 bits), the
row (8 bits) and 21 bits that are stored in the 26-bit fingerprint field, so a
fingerprint match is exact. Each of the eight 256x128 banks holds one bucket of
four ways per row, and each way is a 26-bit fingerprint with a 6-bit age. Age
63 marks an empty way. The list holds 8,192 sources.

Every access to a bank reads its row in one cycle, compares it in the next,
and writes it back in the cycle after that if anything changed, and after
every lookup hit, also at age 0. The port is
taken only by the read and the write, so the next access may read while the
previous one compares, and a row that is written is forwarded to the compare
of the access behind it. A lookup that hits writes the way's age back to 0,
where the sweep and later inserts see it. An insert compares again, refreshes
a way that already holds the fingerprint, else fills the lowest empty way,
else replaces the oldest. The sweep adds one to every live age in a row and
empties each way whose new age exceeds ``MAX_AGE``. Lookups go first, then
inserts, then the sweep, and because of the forwarding no access compares a
row that another has read and not yet written.

Each bank has its own sweep pointer and starts a sweep access at most once
every ``SWEEP_INTERVAL`` cycles (0 stops the sweep, which is its reset value).
A sweep of a row with a live entry writes, and the write holds the port for a
second cycle. The bank is therefore swept every ``256 * SWEEP_INTERVAL`` cycles
when it is otherwise idle, and up to twice that when its rows are full. An
entry that is not seen again expires after
``MAX_AGE`` to ``MAX_AGE + 1`` sweeps of its row. With ``MAX_AGE`` 62 and the
largest interval (65,535) that is about one second, so the allow-list remembers
a quiet source for at most about a second and then asks it for its cookie
again.

At ``SWEEP_INTERVAL`` 1 a sweep access is due in every cycle, and because
lookups and inserts go first, it starts in every cycle in which the bank's port
is free. Take a span of ``C`` cycles in which a bank serves ``L`` lookups, of
which ``H`` hit and write, and ``I`` inserts. The lookups and inserts hold the
port for ``L + H + 2I`` cycles, and these are the cycles in which a due sweep
access waits for them. The sweep takes all the remaining cycles. Its ``S``
accesses, ``W`` of which write, fill them exactly, so the rate that the
arbitration allows is

``S = C - L - H - 2I - W``.

That is at least half of ``C - L - H - 2I``, when every swept row holds an
entry, and at most all of it, when none does. A bank whose port is idle in a
cycle of the span falls short of it.

In the power virus every query is a lookup and an insert, two accesses per 4
cycles over eight banks, which is 1/16 access per bank per cycle. No lookup
hits, so ``L`` and ``I`` are each ``C/32`` and ``H`` is 0. The full-rate
sweep therefore takes the other 29/32 of the port cycles of every bank, and
every bank is busy in every cycle of the virus run. That gives between 0.45
and 0.91 sweep accesses per bank per cycle, lower as the rows fill. The
shortest query that can be admitted and inserted carries a 24-byte server
cookie and is 98 bytes, which is four beats, so the virus sends four-beat
queries of 98 to 128 bytes with names of random length and the west edge takes
a beat in every cycle. A query with a client cookie alone fits in three beats,
but it is answered with BADCOOKIE and inserts nothing. The workload run counts
the accesses at each bank's pins and holds every bank to ``S``.

Two counters show the sweep at work. ``sweep_accesses`` counts every row
that a bank's sweep reads, and ``sweep_waits`` counts, per bank, the cycles in
which a due sweep access waits because a lookup or an insert holds the bank's
port. Each bank reports when its sweep access is due and when a lookup or an
insert holds its port meanwhile, and the allow-list adds both over the eight
banks as it does the bank conflicts. You get the achieved sweep rate of a span
by reading both counters before and after it. *dsv_guard ports and
registers*, section *Counters*, gives the exact rules.

A clear writes every way empty, one row per cycle in all banks at once, and
takes 256 cycles. It runs after a core reset, after memory BIST and after a
seed change, and ``s_axis_tready`` stays low until it ends. The seed is
writable only while the guard is disabled, because a new seed maps every live
entry to another address.

Cookie hash ring
================

The cookie hash is a ring of ``HALF_ROUNDS`` pipeline stages. Each stage does
one SipHash half-round per cycle on a 256-bit state that travels with its
160-bit message and a step count. A job enters stage 0 when an empty slot
passes, applies the message-block XORs in whichever stage its step count names,
and leaves after step 20 from the stage where it finishes. A slot comes round
again every ``ceil(20/HALF_ROUNDS) * HALF_ROUNDS`` cycles, so the ring takes a
job every ``ceil(20/HALF_ROUNDS)`` cycles. Jobs leave in the order they
entered.

The schedule gives first jobs (a verification, or a lone fresh cookie) every
free slot before any second job. A query with a server cookie gets its fresh
job beside its verification job only when the ring holds no job and none
waits, which keeps an isolated BADCOOKIE reply within the latency limit. Under
load the fresh job is issued once the verification has failed. Issuing it
beside every verification would halve the virus rate to one query per 8
cycles, because every virus query carries a server cookie.

The verification hash is reused as the fresh cookie only when ``T`` equals
``now``, the cookie's epoch is the current one and the reserved bytes are
zero. Only then is its message exactly the fresh cookie's message (version 1,
reserved zero, ``T = now``) under the same key.

One stage path is a 64-bit add between two XORs. It takes about 700 ps of the
941 ps period at SS with scan flops, OCV and uncertainty, which is why a stage
holds one half-round and not two.

Secrets, epochs and time
========================

The secret table is one 64x256 macro with a row per tenant. Slot 0 is bits
``[127:0]`` and slot 1 bits ``[255:128]``, and each slot holds a SipHash key
``{k1, k0}``. The epoch of a time ``t`` is ``t >> EPOCH_SHIFT`` and uses slot
``e mod 2``. A verification uses the slot of the cookie's epoch, and a fresh
cookie is stamped with ``now`` and hashed with the slot of the current epoch.
The cookie's epoch ``eT`` holds when it equals the current epoch ``eN`` or
``eN - 1`` modulo ``2^(32 - EPOCH_SHIFT)``, so that after the seconds count
wraps the epoch before epoch 0 is the last one before the wrap.

``now`` is ``sec_time``, the chip's 32-bit seconds count, registered at the
south edge. The window check takes ``d = T - now`` as a signed 32-bit number
and accepts ``-WINDOW_BACK <= d <= WINDOW_AHEAD``. A cookie stamped ahead into
the next epoch fails its epoch check even inside the window, so keep
``WINDOW_AHEAD`` small against the epoch length.

The macro has no write mask, so loading one slot is a read of the row, a merge
and a write of the whole row. The two accesses use free cycles of the table's
port, which is otherwise read once per query.

Register ring
=============

Every slice has one node on a daisy-chained ring that runs on its own 250 MHz
``ring_clk``, asynchronous to the core. Flits are 32 bits wide and the ring has
no ready. A node takes a request whose hop count has run out and forwards every
other flit two ``ring_clk`` cycles later, so a full loop of 16 slices takes 32
cycles. The registers live in the core domain and are reached through a
request and answer handshake with two-flop synchronisers in both directions.
The node sets the request's write bit, address and data before it raises the
request and holds them until it takes the next request header or is reset.
The core reads them only in the cycle in which an access starts, while its
synchroniser shows the request high, so they have been steady for at least one
``clk`` cycle by then.

The core's side of the crossing decides each request once. It answers with one
of two levels, an acknowledge when the access has taken effect or a refusal
when it has not, and holds that level until the node's request falls. The node
builds its response from that level alone, so the response and the effect
follow from one decision in every order of a core reset against the request,
the access and the acknowledge. A request that the core sees during its own
reset is refused. Otherwise the core starts the access in a cycle out of reset
and acknowledges it from the edge at which it takes effect, which for every
register but ``KEY_WRITE`` is the edge that starts it. A ``KEY_WRITE`` takes
effect when its secret row is written, and no cycle of core reset writes the
row, so a core reset that comes first cancels the key write and the core
refuses it. The flops that hold the decision take the ring reset and not the
core reset, so a core reset never clears an answer that the node has still to
see. The response registers are loaded when the access starts and keep their
value through a core reset. After either reset the core serves a request only
once it has seen the node's request low, so no request is served twice.

The core sees the ring reset through a two-flop synchroniser of
``ring_rst_n`` on ``clk`` (``u_reg_ring.u_ring_rst_view``). While its output
shows the ring reset, the decision flops are held in their reset state and the
core starts no access. A ``KEY_WRITE`` that has already started writes its row
without an answer, and no other access starts until it has.

``ring_rst_n`` reaches the node through its three-stage synchroniser on
``ring_clk``. The node takes a change at the fourth ``ring_clk`` edge,
counting the first edge that samples the new level as edge 1, so at least
12 ns after the change. The core sees the change two ``clk`` edges after it,
or three when the first sample is metastable, which is at most 2.82 ns. The
core therefore always sees a ring reset start before the node is reset and
sees it end before the node leaves reset, so it starts no access on request
fields that the node's reset is changing. At power-on the crossing stays in
its reset state until the ring reset has ended and then waits for the node's
request to be low, so both resets can be released in either order
(*dsv_guard chip integration*, section *Clocks and resets*).

The master must keep to three rules. Only one access may be outstanding on the
whole ring, because a node's response would otherwise meet a passing flit. It
sends nothing in the 3 ``ring_clk`` cycles after ``ring_rst_n`` rises. It
gives up on an access after a timeout longer than the slowest response of any
node. The flit format, the node's timing and the timeout are given in *dsv_guard
ports and registers*, section *Register ring*.

==================  ================================================  ===============================================
Address             Registers                                         Use
==================  ================================================  ===============================================
0x000 to 0x002      ID, CTRL, STATUS                                  identity, enable, busy flags
0x003 to 0x008      SEED, MAX_AGE, SWEEP_INTERVAL, EPOCH_SHIFT,       allow-list seed, aging, epoch length, window
                    WINDOW_BACK, WINDOW_AHEAD
0x010 to 0x014      KEY0 to KEY3, KEY_WRITE                           staged key and its write into a tenant's slot
0x020 and 0x021     BIST_CTRL, BIST_STATUS                            memory BIST start and result
0x040 to 0x04F      counters                                          outcomes, allow-list events, hash jobs,
                                                                      conflicts, discarded beats, sweep accesses
                                                                      and the cycles they waited
==================  ================================================  ===============================================

Resets
======

Each clock domain has its own asynchronous, active-low reset, and each is
synchronised by a ``rst_sync`` wrapper into synchronous resets. Scan flops have
no asynchronous reset, so every register in the block is reset synchronously.
In test mode both synchronised resets are held inactive. The core also samples
``ring_rst_n`` through the two-flop view of the register crossing (see
`Register ring`_). That view resets only the crossing's decision flops and is
not held in test mode (see `Test`_).

A core reset alone (``rst_n``) stops the west edge first. ``s_axis_tready`` is
cleared from its own flop one cycle before the rest of the core enters reset,
so no beat is accepted while the logic behind the port is in reset. Every
frame in flight is then lost, and a frame leaving on an east stream is cut
short without ``tlast``. The east receivers share ``rst_n`` with the guard, so
they reset with it and drop that frame. Registers and counters return to their
reset values, the guard is disabled, and the allow-list is cleared. Once the
clear has ended, ``s_axis_tready`` rises and the ingress discards beats up to
and including the first ``tlast``, because the classifier may resume in the
middle of a frame. It counts them in ``discarded_beats``. Note that a frame
that happens to start in the first cycle ``s_axis_tready`` is high is discarded
as well. The register ring keeps running. A register access that the core
meets during its reset is refused with an error and has no effect, and one
that the reset cancels is refused too (see `Register ring`_).

A ring reset alone (``ring_rst_n``) is ring-wide, so the master and every node
reset together. The core keeps running with its configuration, traffic is not
touched, and the crossing leaves no access pending or repeated. An access that
was under way may have taken effect in the core even if its response was lost,
so you read back after a timeout. A node ignores every flit for 3 ``ring_clk``
cycles after ``ring_rst_n`` rises. The core's side of the crossing starts no
access from two or three ``clk`` edges after ``ring_rst_n`` falls until the
ring reset has ended and the node's request has been seen low.

Test
====

The block has full scan on the kit's scan flops, with 15 chains in the core
domain and one in the ring domain, shifted from ``scan_clk`` at 100 MHz. The
synchroniser and OCC flops stay out of the chains. Registers with a load
enable are clock-gated through the ``clock_gate`` wrapper as `Power`_ gives,
and every gate's test enable is ``scan_en``. In shift mode every gate is
therefore open, so each chain shifts one bit on every ``scan_clk`` edge,
whatever the functional enables hold. In capture mode ``scan_en`` is low and
each gate follows its functional enable, which is computed from the flops that
the shift has loaded. The gate's latch samples the enable while the clock is
low, so the launch pulse loads the registers whose enable the shifted state
asserts, and the capture pulse loads those whose enable the launched state
asserts, exactly as two functional cycles would. The enable logic is itself
scan-tested, because its inputs are chain flops and its stuck faults change
what the capture pulse loads.

The two flops of ``u_reg_ring.u_ring_rst_view`` are a synchroniser like the
others, so they are plain flops out of the chains. They take the core clock in
every mode and sample ``ring_rst_n`` in shift and capture too, since test mode
does not hold their input. With ``ring_rst_n`` high both flops hold 1 and the
crossing's decision flops capture the values that the patterns predict, while
a low level makes them capture their reset values.
*dsv_guard chip integration*, section *Scan test*, gives what this asks of the
tester.

The ``occ`` unit works as section 2.2, "The OCC's workflow", of *OCC clock
control in chip test: analysis and application* (published in Chinese)
describes launch-on-capture. With ``test_mode`` and ``scan_en`` high the core
tree takes ``scan_clk``. When ``scan_en`` falls, a synchroniser on ``clk``
arms a pulse counter that opens a clock gate for exactly two ``clk`` pulses,
the launch and the capture, and then keeps it shut until the next shift.
Section 2.3, "OCC and clock generation compared", of the same document notes that such a
controller only selects and gates clocks that exist. The constraints
therefore need no generated clock, and each mode holds the clock muxes by case
analysis on ``test_mode`` and ``scan_en``.
The ring domain takes ``scan_clk`` throughout test mode. In shift mode both
trees run from ``scan_clk``, so the paths between the two domains and the ring
ports are then timed within one clock. The ring tree is therefore delayed to
the core tree's insertion delay, less the OCC gate's delay that only the
functional clock passes, and the few shift paths left within 5 ps of hold
are padded on the routed layout.

=========  =========  =======  ============================================
Mode       test_mode  scan_en  Core clock
=========  =========  =======  ============================================
func       0          0        ``clk``
shift      1          1        ``scan_clk``
capture    1          0        two ``clk`` pulses after ``scan_en`` falls
=========  =========  =======  ============================================

Memory BIST runs March C- over all 13 macros at ``clk`` in functional mode. You
start it from the ring, and it is accepted only while the guard is disabled.
It first holds the west edge at a frame boundary and waits until the buffer,
the descriptors, the verdicts, the pending inserts, the sweep and any clear
have stopped, and then owns every macro port. It reports done and a pass or
fail bit for each macro. When it ends it starts a clear, and the guard stays
disabled until you load the keys again, because March C- leaves every key at
zero.

Memories
========

=====================  ======================  =====  ==============  ======  =====================
Use                    Macro                   Count  Size (um)       Ports   Wrapper
=====================  ======================  =====  ==============  ======  =====================
allow-list banks       ``fakeram_256x128``     8      16.72 x 84.0    single  ``sram_sp_256x128``
secret table           ``fakeram7_64x256``     1      33.25 x 46.8    single  ``sram_sp_64x256``
stream buffer          ``fakeregfile_64x64``   4      8.36 x 28.0     1R1W    ``sram_2p_64x64``
=====================  ======================  =====  ==============  ======  =====================

All pins of each macro sit on its west edge on M4, so a macro is mirrored (MY)
where its logic lies to its east. The macros block M1 to M4, and signals cross
them on M5 to M7. The kit's macro models are stubs or have other ports, so the
project has its own simulation models, which let the testbench plant a stuck
bit for BIST. The macro timing views are typical only and take a 10% derate,
so every figure that rests on them is an estimate.

Every macro input needs about 50 ps of hold at FF, about two buffers each, or
roughly 4,000 cells over the 1,936 macro inputs. The macro clock pins hang on
the register clock tree.

Floorplan
=========

The macros cover 13,728 um² (eight banks at 1,404.5 um², the secret table at
1,556.1 um² and four buffer macros at 234.1 um²). The outline is a 3:2
rectangle, long from west to east, at 54% utilization, where utilization
counts the cells, taps and macros of the legalized placement against the
core. The outline is therefore sized for what placement will hold, not for
the synthesized netlist alone:

==========================================  =========  ==============================
Part                                        um²        Source
==========================================  =========  ==============================
Synthesized cells                           10,002     run J's netlist
Scan flops in place of plain flops          +1,115     each flop's scan twin
Buffers at inputs, shift clock, scan outs   +4         37 + 1 + 16 cells
Repair kept by timing-driven placement      +412       3.7% of the above
Taps and end caps                           192        counted from the cut rows
Macros                                      13,728
Total                                       25,453
==========================================  =========  ==============================

The placement repair share was measured on an earlier build and is a
setting of the flow. The taps depend on the rows that the macros cut, so the
floorplan is sized, cut and tapped once without them and once more with the
taps it found. The core area ``A`` is the total divided by 0.54, or about
47,130 um². With a core margin ``m`` of 2.16 um all round, the die height
``h`` solves ``(1.5 h - 2m)(h - 2m) = A`` and is rounded to a pair of rows
(0.54 um). This gives a die of 271.35 x 180.90 um (49,087 um²) and a core of
267.03 x 176.58 um (47,152 um²). In run J the placed design filled 54.02% of
the core. Clock and hold buffers, the scan enable's tree and the routed repairs
come on top after placement.

The eight banks form a row along the north edge in four mirrored pairs whose
pin edges face a shared channel, and each channel holds that pair's compare
and write logic. Ingress and parser sit at the west edge, the hash ring in the
south centre with the secret table beside the hash entry, and the stream
buffer and reply builder in the east. The ring node, the timer register, the
OCC and the test logic lie along the south edge. There are no pins on the
north edge.

=====  ====  ====================================================================
Edge   Pins  Ports
=====  ====  ====================================================================
west   297   ``s_axis_*`` (256 data, 32 keep, last, 6 user, valid, ready)
east   596   ``pass_axis_*`` (299) and ``reply_axis_*`` (297)
south  137   ring (66), ``sec_time`` (32), clocks, resets and test controls (7),
             scan in and out (32)
=====  ====  ====================================================================

Spare cells
-----------

The base layers carry spare cells, so that a later fix of a few gates can be
made in the metal layers alone. They come in clusters, and every cluster
holds the same mix of the cells that the design already uses:

=====================  ========================  ======  =====
Type                   Cell                      Normal  Dense
=====================  ========================  ======  =====
inverter               ``INVx1_ASAP7_75t_R``     4       8
buffer                 ``BUFx2_ASAP7_75t_R``     3       6
two-input NAND         ``NAND2x1_ASAP7_75t_R``   4       8
two-input NOR          ``NOR2x1_ASAP7_75t_R``    4       8
AND-OR                 ``AO21x1_ASAP7_75t_R``    2       4
OR-AND                 ``OA21x2_ASAP7_75t_R``    2       4
XOR                    ``XOR2x2_ASAP7_75t_R``    1       2
XNOR                   ``XNOR2x2_ASAP7_75t_R``   1       2
scan flop              ``SDFHx1_ASAP7_75t_R``    3       6
clock gate             ``ICGx2_ASAP7_75t_L``     1       2
total                                            25      50
=====================  ========================  ======  =====

A normal cluster covers 3.16 um² and a dense one 6.33 um². Clusters start on
a grid of about 30 um over the core, move to the middle of the logic around
them, and are dropped where a macro leaves no logic to serve. Further clusters
are added until every logic cell lies within 22 um of a cluster's centre, which
keeps it within 25 um of the nearest spare once the cluster's own spread of
about 3 um is counted. The clusters in the register block, the ring node and
the verdict control, where the listed design-review defects and ECO 1 landed,
are dense: a cluster nearest to a fifth or more of such a unit's named cells
gets the dense counts. This aims at about 2% of the logic cells and under 2%
of their area, against the plan's ceiling of 3%. Fill, taps, decap and the
spares' tie cells are not logic cells.

The spares are created after global placement and legalized with the design,
so that timing closes with them in place. Every input of a spare is tied low
by a ``TIELOx1_ASAP7_75t_R`` of its own cluster, and every output is left
open. Each tie cell is created for at most 12 inputs, next to them. Where the
legalizer parts a cluster on full rows, as in a bank channel, every spare is
joined again to the tie cell of its own cluster that lies nearest once the
design is legalized, so that no tie wire is longer than a few microns. Spare flops and
clock gates have their clock, scan-enable and scan-in pins tied too, so they
are in no scan chain and on no clock tree. The repairs may not touch spares,
tie cells or tie nets. Flops and clock gates are held only once the clock
tree is built, because the tree builder stops on a held flop. Names follow the
cluster: ``spare_c012_nand2_1`` is NAND 1 of cluster 12, and its tie cells are
``spare_c012_tie_0`` and onwards, each driving ``spare_c012_lo_0`` and
onwards.

Release 2.0 keeps the outline of release 1.3 (271.35 x 180.90 um), the macro
places and the power grid. Its RTL adds the sweep counters of ECO 1 and its
layout adds the spares, so the core is filled a little past the 54% that the
outline was sized for.

Release 2.1 is release 2.0's layout with ECO 2, the ring reset view of the
register crossing (see `Register ring`_), made in the metal layers from these
spares. `Test`_ gives how its two spare flops stand in test mode.

Port budgets
------------

The classifier drives late out of its last match stage and feeds
``s_axis_tready`` into same-cycle skid logic, so the west edge has 612 ps
(65%) outside on both inputs and ready. Of the 941 ps period, 329 ps are left
inside, and 301 ps after the 28 ps setup uncertainty, from which OCV takes a
little more. That is room for a clock-to-Q, a wire and a setup, and no logic,
so the capture flops and the ready flop are placed at the west pins. Ready
comes straight from its flop, and the two-entry skid buffer absorbs the cycle
that the classifier needs to see it.

The east edge has 424 ps (45%) outside, which leaves 489 ps inside after
uncertainty. The east outputs come from flops, and ``pass_axis_tready`` and
``reply_axis_tready`` are registered before they fan out. The south edge has
40% of each clock outside, which is 376 ps for ``sec_time`` (registered at the
edge, 537 ps inside after uncertainty) and 1.6 ns for the ring ports, whose
outputs come from flops.

Power
=====

The virus power of releases 2.0 and 2.1 is 73.1 mW at TT, of which the
macros' fixed figures are 26.3 mW. Release 3.0 brings it to 65.8 mW or less
at the same clock, outline, macro places and power grid, with the same
testbench and virus workload. Of the 46.8 mW of logic and clock, the flops
take 18.9 mW, the combinational cells 20.2 mW and the clock buffers and gates
7.6 mW. A flop whose clock runs takes about 1.28 uW at 1.0625 GHz even when
its data never moves, against 0.15 uW when its clock is stopped. The figures
and the breakdown by unit are in ``runs/power_recovery.rst``.

Clock gating of held registers
------------------------------

In release 2.1 about 7,000 flops are behind clock gates, but about 3,400
more run their clock on every cycle and hold their value through a feedback
mux or a synchronous reset, or take the same value again. These are the
register block's configuration and counters, the parser's frame fields and
sums, the allow-list's request heads, compare keys and sweep state, the
verdict controller's queues and slots, and the stream buffer's descriptor
fields. Each such set is gated through ``clock_gate`` by these rules:

- One gate serves the registers of one unit that load under the same
  condition, and is instantiated beside them. A gate whose clock runs every
  cycle costs about 2.1 uW (release 2.0's 186 gates take 0.39 mW), so a set
  gets one only where its bits times 1.13 uW times the share of cycles in
  which it does not load exceeds that. Sets of fewer than four bits, and a
  counter's low half that counts in most cycles of the virus (the sweep's
  access and wait counters), keep their mux.
- The enable is the register's own load condition in that cycle, as the RTL
  already writes it (a write strobe and its address, a valid handshake, a
  counter's increment or carry), ORed with the synchronous reset or clear of
  those registers, so that a reset always loads them. Bits that the old RTL
  loads with the same value are left out of the enable.
- The enable comes from flops of the registers' own clock domain and meets the
  gate's setup to the rising clock edge in every mode and corner. It is timed
  like any other path, with the gate's clock arrival, which lies before that of
  the registers behind it. The one exception is the register block's write
  enables, which decode the ring node's address and write fields. Those
  fields are held in ``ring_clk`` flops for the whole request and are steady
  two ``clk`` edges before the synchronised request rises, so every such
  enable is the decode ANDed with the synchronised request, exactly as the
  select of the feedback mux was.
- A counter's low half is enabled by its increment, its clear or the reset, and
  its high half only by the carry out of the low half, its clear or the reset.

A gated register loads exactly in the cycles in which the old RTL changed or
reloaded it, so the ports see no change in any cycle. In the first cycle after
a reset ends, each gate's enable is computed from flops that the reset has
just set, so the registers load only where their load condition holds in that
cycle, as before. An enable that rises in the cycle in which a reset ends is
sampled by the gate's latch during the low phase before the next edge, so the
register loads on that edge, as the feedback mux did.

Data gating
-----------

Two wide sets of registers load on every valid cycle although nothing reads
their new value:

- In the cookie hash, each stage carries the job's three message words
  (800 flops over five stages),
  although the first is read last at step 4, the second at step 8 and the
  third at step 12 of the 20. Each word gets a gate of its own in each stage,
  enabled while the slot holds a job whose next step still reads that word.
  A word behind its last step keeps an older value that no later step reads,
  and nothing reads the message at the ring's exit. At full rate the words
  then load in 3, 7 and 11 of every 20 slot passes, which stops 552 of the
  800 flops. These flops take about 1.95 uW each with their data moving, so
  the estimate is about 1.0 mW less the 15 new gates.
- The parser's option table (672 bits, ``option_table3``) and name table
  (288 bits, ``name_table2``) are loaded only on beats from which the walk
  can read them (see `Units and pipeline`_): the name table while the
  question name may lie in the beat, and the option table while the
  additional section may. On other beats they keep the last value, which
  nothing reads. In the virus the name lies in beat 1 and often beat 2 and
  the options in beats 2 and 3, so each table stops in about one beat of
  four or a little more.

- Each bank's compare key (21 bits, ``cmp_key``) is loaded only when a
  lookup or an insert is granted the bank, and not for a sweep access, whose
  compare does not read the key. After a sweep access it keeps the key of the
  last lookup or insert, so it stops in about 94% of the virus cycles instead
  of 18%.

These registers no longer match the old RTL's registers cycle for cycle,
although every port and every register that is read still does.

Layout
------

The tree builder keeps each gate as one instance and builds its registers'
subtree below it, so that a stopped gate stops its leaf buffers and their
wires too. The timing repair after global routing of release 2.0 resized
13,621 cells on paths that already met (9,088 threshold swaps, most to SLVT),
and the SLVT count rose from 5,603 to 13,841. Release 3.0 repairs only the
cells of paths under 20 ps there, so cells with slack keep their threshold
voltage. On the routed layout the repair aims at 40 ps, and then every LVT or
SLVT cell whose setup slack stays at 45 ps or more goes to its RVT twin,
which has the same footprint and pins, so no net is routed again for it. The
clock network from each clock port down, the clock gates and the spares keep
their kind, so no clock arrival moves. A register that still ends a path
under 40 ps goes to its SLVT twin where that raises the worst slack at its
pins, and hold is repaired again after these swaps where any path then
misses it. The margins stand above the 30 ps that the worst setup slack at SS in
func and capture must keep at sign-off, because the flow's own extraction
reads a few picoseconds either side of sign-off's and the worst paths start
on gated branches whose clock arrives up to 60 ps after that of the ungated
registers that capture them. So, once the tree stands, a clock gate whose
registers end paths from other branches under 40 ps gets a delay buffer in
front of its clock pin, one at a time and up to three, while the paths that
its registers start toward other branches can spare the delay; a buffer that
leaves the worse side no better is taken back. The SLVT share may not rise above release
2.0's 16.0%. The power estimate at placement and after the clock tree uses
the same virus activity and the same tool as the final figure.

======================================  ===========  ==============================
Lever                                   Estimate     Judged at
======================================  ===========  ==============================
clock gating of held registers          2.5 mW       synthesis and clock tree
gated subtrees in the clock tree        0.5 mW       clock tree
hash message words                      0.9 mW       synthesis
parser option and name tables           0.6 mW       synthesis
repair of failing paths only            2.0 mW       clock tree and global route
threshold recovery after routing        not planned  final
total                                   6.5 mW       final, sign-off's power
======================================  ===========  ==============================

The estimates come from release 2.0's final layout: the flops that each lever
stops, at the difference between a running and a stopped clock, less the new
gates, and the internal power of SLVT and LVT cells against RVT in the kit's
TT views (SLVT about 1.7 times, LVT about 1.2 times). Their sum fell 0.8 mW
short of the 7.3 mW that the target needs, so each lever was measured on the
estimate as it landed, and the threshold recovery on the routed layout was
added. ``runs/power_recovery.rst`` gives what each lever gained.

Power grid and IR budget
========================

Signals use M1 to M7, and power uses M8 and M9. M1 and M2 carry the rails, M5
(vertical) and M6 (horizontal) form a strap mesh that crosses the macros' M4
pins, sparse vertical M7 straps join M6 to the horizontal M8 straps, and M8
and M9 form a dense mesh under the bumps. The M7 straps are there because M6
and M8 are both horizontal and would otherwise meet only through via stacks.
Vias between M6 and M7 and between M8 and M9 keep the cut pitches that the
kit's rules need.

Bumps sit on a 50 um lattice over the whole outline, with centres at
``(25 + 50i, 25 + 50j)`` um from the die origin, VDD where ``i + j`` is even and
VSS elsewhere. Each bump is a 20 um square landing on M9. On the 271.35 x 180.90 um
outline that is 15 bumps, 8 VDD and 7 VSS, and VDD takes all four corners.

The limit is a static drop of 3% per rail at 1.25 times the virus power at TT
(0.7 V). Static drop scales with current, so the limit is 2.4% (16.8 mV) at the
virus power itself, with the macros at 2.5 mW per bank, 1.5 mW for the secret
table and 1.2 mW per buffer macro (26.3 mW in all). The block is one flat
level, so it holds the whole 16.8 mV from the bumps to the cells. The virus
power is estimated at 50 to 80 mW before synthesis (1.3 to 2.1 W/mm²), and
the measured figure is in ``runs/``.

======================================  ============================================================
Line of the budget                      Grid measure
======================================  ============================================================
core, both rails                        M5 and M6 mesh, M7 straps, dense M8 and M9 under the bumps
hash ring and its clock buffers         denser M5 and M6 straps, clock buffers spread
bank compares in the north channels     denser M5 and M6 straps
VSS corner strips                       wider straps, no high-activity logic
======================================  ============================================================

Every line holds the same 16.8 mV. The VSS corners lie 70 to 80 um from the nearest VSS bump. A sheet model gives
them about 1.65 times the drop of the rest of that rail with the same straps,
so without their own treatment the rest of VSS would have to stay under
10.2 mV. The corner strips therefore get wider straps and only low-activity
logic. The hash ring and its clock buffers are the expected worst spot, the
bank compares the next. Release 3.0's worst VDD point lay in the east strip
between the two VDD bumps of the last column, 40 to 50 um from either, so
global placement holds the box from x = 235 um to the core's east edge, y =
40 to 110 um, below 35% cell density (it was placed at 48%). The drop maps of the virus run, before and after the
hot-spot work, are kept in ``runs/``.
