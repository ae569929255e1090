=============================
dsv_guard ports and registers
=============================

The guard takes port-53 queries on one AXI4-Stream at its west edge and sends
every frame out again on one of two AXI4-Streams at its east edge, the pass
stream or the reply stream. You configure it and read its counters over a
daisy-chained register ring on the south edge, which also carries the 32-bit
seconds count of the chip timer. This document gives everything that can be
seen at those ports, at the level a testbench checks it. The design behind it
is described in *Haleakala-DSV guard*.

Ports
=====

All stream ports are synchronous to ``clk`` (1.0625 GHz, 941 ps), the ring
ports to ``ring_clk`` (250 MHz), and the scan ports to ``scan_clk`` (100 MHz).
Budgets are the share of the clock period taken outside the block, for input
delay and for output delay alike. Minimum input and output delays are 0.
Every port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.

=========================  ===  =====  ==========  ==========================================
Port                       Dir  Width  Clock       Budget and notes
=========================  ===  =====  ==========  ==========================================
``clk``                    in   1                  core clock
``rst_n``                  in   1      async       core reset, active low
``ring_clk``               in   1                  register ring clock
``ring_rst_n``             in   1      async       ring reset, active low, ring-wide
``scan_clk``               in   1                  scan shift clock
``test_mode``              in   1                  static in each mode
``scan_en``                in   1      scan_clk    40%
``scan_in``                in   16     scan_clk    40%
``scan_out``               out  16     scan_clk    40%, 0 until the chains are stitched
``s_axis_tdata``           in   256    clk         65% (612 ps), west
``s_axis_tkeep``           in   32     clk         65%, west
``s_axis_tlast``           in   1      clk         65%, west
``s_axis_tuser``           in   6      clk         65%, west, tenant
``s_axis_tvalid``          in   1      clk         65%, west
``s_axis_tready``          out  1      clk         65%, west, straight from a flop
``pass_axis_tdata``        out  256    clk         45% (424 ps), east
``pass_axis_tkeep``        out  32     clk         45%, east
``pass_axis_tlast``        out  1      clk         45%, east
``pass_axis_tuser``        out  8      clk         45%, east, {admitted, host, tenant}
``pass_axis_tvalid``       out  1      clk         45%, east
``pass_axis_tready``       in   1      clk         45%, east
``reply_axis_tdata``       out  256    clk         45%, east
``reply_axis_tkeep``       out  32     clk         45%, east
``reply_axis_tlast``       out  1      clk         45%, east
``reply_axis_tuser``       out  6      clk         45%, east, tenant
``reply_axis_tvalid``      out  1      clk         45%, east
``reply_axis_tready``      in   1      clk         45%, east
``ring_in_valid``          in   1      ring_clk    40% (1.6 ns), south
``ring_in_data``           in   32     ring_clk    40%, south
``ring_out_valid``         out  1      ring_clk    40%, south, from a flop
``ring_out_data``          out  32     ring_clk    40%, south, from flops
``sec_time``               in   32     clk         40% (376 ps), south, registered at the edge
=========================  ===  =====  ==========  ==========================================

The module parameter ``HALF_ROUNDS`` (default 5) sets the number of hash
stages. It changes the throughput and the number of queries that the guard
holds while both east streams stall (see `Backpressure on one east stream`_),
and nothing else seen at the ports.

Streams
=======

Byte 0 of a beat is ``tdata[7:0]`` and is the first byte on the wire. A frame
is untagged Ethernet II without FCS. Frames are packed. Every beat but the last
has ``tkeep`` all ones, and the last beat's ``tkeep`` is contiguous from bit 0
and keeps 1 to 32 bytes. Any other ``tkeep`` makes the frame sparse. Every
output frame is packed in the same way.

``s_axis_tuser`` carries the tenant (0 to 63) and is sampled with the first
beat of each frame. A transfer takes place in a cycle where ``tvalid`` and
``tready`` are both high, as usual. ``s_axis_tready`` comes from a flop and
never depends on ``s_axis_tvalid`` in the same cycle.

``pass_axis_tuser`` is ``{admitted, host, tenant[5:0]}`` (bit 7, bit 6, bits
5 to 0). ``host`` marks a frame for the host path and ``admitted`` a query
whose server cookie admitted its source just now. ``reply_axis_tuser`` is the
tenant. Both are held on every beat of the frame. Every east output comes from
a flop.

Every frame accepted at the west edge leaves on exactly one east stream, and
frames leave in the order they arrived, across both streams. A frame's first
beat is valid only after the last beat of the frame before it has left. A pass
frame leaves with exactly the bytes it arrived with. The guard holds the whole
frame before its verdict except for host and disabled frames, which are cut
through and may be of any length. A sparse frame keeps its ``tdata`` and its
number of beats, but its output ``tkeep`` is packed by the guard, so a
testbench checks such a frame's data and beat count only.

Verdict rules
=============

The first rule that applies decides. Field offsets are frame byte offsets.

1. The guard was disabled (``CTRL.enable`` 0) when the frame's first beat
   entered the stream buffer (see `Register writes against traffic`_). The
   frame passes with ``admitted`` and ``host`` 0, tenant kept. No lookup is
   made.

2. The frame is for the host path and passes with ``host`` 1 when any of these
   holds:

   * the ethertype is not 0x0800, the IPv4 IHL is not 5, MF is set or the
     fragment offset is not 0, the protocol is not 17, or the UDP destination
     port is not 53,
   * the UDP length is not the IPv4 total length less 20, or the frame has
     fewer than 14 plus the total length bytes,
   * the DNS header has QR 1, an opcode other than 0, QDCOUNT other than 1,
     ANCOUNT or NSCOUNT other than 0, or ARCOUNT above 1,
   * the name has a label over 63 bytes or a compression pointer, is over 255
     bytes on the wire, its length bytes and the root byte counted, or the name
     or question runs past the message,
   * ARCOUNT is 1 and the record is not an OPT (name 0, type 41), the OPT
     RDATA or one of its options overruns the message, there are two COOKIE
     options, a COOKIE option has length below 8, 9 to 15, or above 40, or
     bytes follow the OPT record,
   * the frame is sparse,
   * the DNS message (UDP length less 8) is over 512 bytes, decided at beat 1,
     or the frame is over 18 beats, decided at beat 18.

3. The IPv4 source address is in the allow-list. The frame passes, and its
   entry's age is set to 0.

4. There is no COOKIE option. The guard sends a TC reply.

5. The COOKIE option has length 8, or a length from 16 to 40 that is not
   length 24 with version 1. The guard sends a BADCOOKIE reply with a fresh
   cookie (one hash).

6. The COOKIE option has length 24 and version 1. The reserved bytes are not
   checked. With ``T`` the cookie's timestamp, ``d = T - now`` taken as a
   signed 32-bit number, ``eT = T >> EPOCH_SHIFT`` and ``eN = now >>
   EPOCH_SHIFT``, the window holds when ``-WINDOW_BACK <= d <= WINDOW_AHEAD``
   and the epoch holds when ``eT`` equals ``eN`` or ``eN - 1`` modulo
   ``2^(32 - EPOCH_SHIFT)``, so that after the seconds count wraps the epoch
   before epoch 0 is the last one before the wrap. When both hold,
   the guard hashes the cookie with the tenant's key in slot ``eT[0]``. If the
   hash equals the cookie's hash, the frame passes with ``admitted`` 1 and the
   source is inserted in the allow-list. In every other case the guard sends a
   BADCOOKIE reply with a fresh cookie.

The hash input is 20 bytes in this order: the client cookie (8 bytes, wire
order), the version (1), the reserved bytes (3), ``T`` (4, big-endian as on
the wire) and the IPv4 source address (4, wire order). The hash is SipHash-2-4,
and its 64-bit result is compared with, or written as, the cookie's 8 hash
bytes in little-endian order, as the reference implementation writes its
output. A key is 16 bytes ``K[0..15]``, with ``k0`` the little-endian value of
``K[0..7]`` and ``k1`` that of ``K[8..15]``.

A fresh cookie has version 1, reserved bytes 0, ``T = now`` and the hash under
the key in slot ``eN[0]``. ``now`` is ``sec_time`` as registered at the south
edge.

Replies
=======

A reply is built from its query. In the tables, ``Q`` is the length of the
question (name, QTYPE and QCLASS), and ``L`` is the length of the reply's DNS
message, ``12 + Q`` plus 11 for an OPT record plus 28 for a cookie option. The
reply frame is exactly ``42 + L`` bytes, and no pad is added. Everything in the
query after the question is dropped. Values are hexadecimal bytes in wire
order.

=============  ======  ================  ==============================================
Offset         Bytes   Field             Value
=============  ======  ================  ==============================================
0              6       destination MAC   query bytes 6 to 11
6              6       source MAC        query bytes 0 to 5
12             2       ethertype         08 00
14             1       version, IHL      45
15             1       TOS               copied
16             2       total length      ``28 + L``
18             2       identification    copied
20             2       flags, offset     copied
22             1       TTL               40 (64)
23             1       protocol          11 (17)
24             2       header checksum   computed over the new header
26             4       source address    query bytes 30 to 33
30             4       destination       query bytes 26 to 29
34             2       source port       query bytes 36 and 37
36             2       destination port  query bytes 34 and 35
38             2       UDP length        ``8 + L``
40             2       UDP checksum      computed with the pseudo-header, 0 sent as FF FF
42             2       DNS ID            copied
44             1       flags, high       see below
45             1       flags, low        see below
46             2       QDCOUNT           00 01
48             2       ANCOUNT           00 00
50             2       NSCOUNT           00 00
52             2       ARCOUNT           00 01 with an OPT record, else 00 00
54             ``Q``   question          copied
=============  ======  ================  ==============================================

In byte 44, QR (bit 7) is 1, the opcode (bits 6 to 3) is copied, AA (bit 2)
is 0, TC (bit 1) is 1 in a TC reply and 0 in a BADCOOKIE reply, and RD (bit 0)
is copied. In byte 45, RA (bit 7), Z (bit 6) and AD (bit 5) are 0, CD (bit 4)
is copied, and RCODE (bits 3 to 0) is 0 in a TC reply and 7 in a BADCOOKIE
reply (the low four bits of 23).

A TC reply carries an OPT record only when the query had one. A BADCOOKIE reply
always carries an OPT record with the cookie option. The OPT record follows
the question.

=============  ======  ================  ==============================================
Offset         Bytes   Field             Value
=============  ======  ================  ==============================================
``54+Q``       1       owner name        00
``55+Q``       2       type              00 29
``57+Q``       2       UDP payload size  04 D0 (1232)
``59+Q``       1       extended RCODE    00 in a TC reply, 01 in a BADCOOKIE reply
``60+Q``       1       EDNS version      00
``61+Q``       2       flags             00 00
``63+Q``       2       RDLEN             00 00 in a TC reply, 00 1C in a BADCOOKIE reply
``65+Q``       2       option code       00 0A (BADCOOKIE only, as the rest)
``67+Q``       2       option length     00 18
``69+Q``       8       client cookie     copied from the query
``77+Q``       1       version           01
``78+Q``       3       reserved          00 00 00
``81+Q``       4       timestamp         ``now``, big-endian
``85+Q``       8       hash              fresh hash, little-endian
=============  ======  ================  ==============================================

Register ring
=============

The ring is 32 bits wide and runs on ``ring_clk``. A flit is a cycle with
``ring_*_valid`` high. Every access starts with a header flit.

=======  ============================================================
Bits     Header field
=======  ============================================================
31       resp (0 request, 1 response)
30       write
29       error (responses)
28       0
27:24    hops
23:12    0
11:0     word address
=======  ============================================================

A write request is the header followed by its data flit in the very next
cycle. A read request is the header alone. A read response is the header
followed by its data flit in the next cycle, and a write response is the
header alone. A response header has hops 0, the request's write bit and the
request's address.

Every node has flops on ``ring_in`` and on ``ring_out``. A request header with
hops other than 0 is forwarded with hops less one, and its data flit follows
it unchanged. Every other flit is forwarded as it is. Forwarding takes exactly
two ``ring_clk`` cycles. A request header with hops 0, and its data flit, are
taken by the node and not forwarded. The node answers once the access has been
made in the core domain, and it holds one access at a time. A request that
reaches a node still busy with an earlier access is dropped without a
response. A request that comes back to the master as a request was taken by no
node.

The master, which is outside the block, must obey these rules.

* Only one access is outstanding on the whole ring. Two open accesses can make
  one node's response meet a flit that another node is forwarding.
* Nothing is sent in the 3 ``ring_clk`` cycles after ``ring_rst_n`` rises. A
  node ignores every flit until then, and the first access after that window
  is answered.
* An access that has no response after 256 ``ring_clk`` cycles has timed out.
  That is far beyond the response time given below. After a timeout the
  master reads back before it repeats a write, because the write may have
  taken effect.

An access reaches its register through a request and answer handshake into
``clk``, with two-flop synchronisers both ways. The core answers each request
once, either with an acknowledge after the access has taken effect or with a
refusal, and the node's response follows that answer. A reset of either side
alone leaves no access pending and repeats none.

Response time
-------------

The response time of a slice is counted in ``ring_clk`` cycles from the cycle
in which the request header is on its ``ring_in`` to the cycle in which the
response header is on its ``ring_out``, the same way as the two cycles of
forwarding. A read's data flit follows one cycle later. With ``clk`` at 941 ps
and ``ring_clk`` at 4 ns the worst case is built up as below.

=================================================  ====  =====  =============
Part                                               Read  Write  ``KEY_WRITE``
=================================================  ====  =====  =============
input flop and header decode                       2     2      2
data flit of the write                                   1      1
request flop                                       1     1      1
crossing into ``clk``, access and acknowledge      1     1      3
second flop of the acknowledge synchroniser        1     1      1
metastable first flop of that synchroniser         1     1      1
node and output flop                               2     2      2
total                                              8     9      11
=================================================  ====  =====  =============

The request passes a two-flop synchroniser into ``clk``, which takes up to
three ``clk`` periods when its first flop goes metastable. A register access
takes one more ``clk`` cycle and raises the acknowledge, at most 4 x 941 ps =
3.76 ns after the request rose, so the first flop of the synchroniser back
into ``ring_clk`` takes it at the next ``ring_clk`` edge. A ``KEY_WRITE`` reads
and writes the tenant's secret row before it is acknowledged, which takes 3
more ``clk`` cycles, and it waits for free cycles of the table's port. The
queries read the table once for each hash job, and at most ``HALF_ROUNDS``
jobs can enter the ring in a row, so the wait is at most 5 cycles. That is
12 x 941 ps = 11.29 ns, or three ``ring_clk`` cycles.

Without a metastable flop the times are 7, 8 and at most 10 cycles. On a ring
of 16 slices the 15 other slices add two cycles each, so the master has its
response within 41 cycles. Accesses sent back to back take no longer, because
the node's previous acknowledge has fallen before the next request reaches
it.

Register map
============

Registers are 32 bits. An access is refused when the address is unmapped, when
it writes a read-only register, or when the table below refuses it. A refused
access has no effect and is answered with error 1 (and data 0 for a read), and
an access answered without error has been made. An access that the core meets
during its reset is refused (see `Core reset alone`_). Bits not
named below read 0 and ignore writes. A write-only register reads 0 without an
error.

=======  ===============  ======  ==========  ==================================================================
Address  Name             Access  Reset       Fields and rules
=======  ===============  ======  ==========  ==================================================================
0x000    ID               RO      0x44535601  [31:0] block identity
0x001    CTRL             RW      0           [0] enable. Refused while BIST or a seed change runs.
0x002    STATUS           RO      0x1         [0] clear busy, [1] BIST busy, [2] seed change busy, [3] enable
0x003    SEED             RW      0           [31:0]. Refused while enable is 1 or while BIST or a seed change
                                              runs.
0x004    MAX_AGE          RW      62          [5:0], 0 to 62. A write of 63 is refused.
0x005    SWEEP_INTERVAL   RW      0           [15:0]. A bank starts a sweep access at most once every N cycles.
                                              0 stops the sweep and 1 is full rate.
0x006    EPOCH_SHIFT      RW      12          [4:0]. An epoch is ``2**EPOCH_SHIFT`` seconds.
0x007    WINDOW_BACK      RW      3600        [31:0] seconds. Keep below the epoch length.
0x008    WINDOW_AHEAD     RW      300         [31:0] seconds
0x010    KEY0             WO      0           ``k0[31:0]`` of the staged key
0x011    KEY1             WO      0           ``k0[63:32]``
0x012    KEY2             WO      0           ``k1[31:0]``
0x013    KEY3             WO      0           ``k1[63:32]``
0x014    KEY_WRITE        WO                  [5:0] tenant, [8] slot. Writes the staged key into that slot.
                                              Answered after the write. Refused while BIST runs.
0x020    BIST_CTRL        WO                  [0] start. Refused while enable is 1 or while BIST or a seed
                                              change runs.
0x021    BIST_STATUS      RO      0           [12:0] fail per macro, [16] done, [17] busy while March C- runs
0x040    counters         RO      0           [31:0], one counter at each address up to 0x04F (see `Counters`_)
=======  ===============  ======  ==========  ==================================================================

STATUS reads 0x1 when the core leaves reset, because the clear that follows
every core reset is running, and it returns to 0 when that clear ends. STATUS
bit 2 (seed change) is 1 from the accepted SEED write until the clear that the
change starts is running, and bit 1 (BIST) from the accepted start until the
clear after the test is running. Bit 0 then stays 1 until that clear ends.
CTRL, SEED and BIST_CTRL are accepted again as soon as bits 1 and 2 are 0,
and ``s_axis_tready`` still rises only after the clear. BIST_STATUS fail bits 0 to 7 are the allow-list banks in bank order, bit
8 the secret table and bits 9 to 12 the buffer macros. An accepted start
clears ``done`` and the fail bits at once, so ``done`` and the fail bits
read 0 from the accepted start until the new run ends. The wait for the drain
before March C- shows in STATUS bit 1 alone.

The secret row of a tenant holds slot 0 in bits ``[127:0]`` and slot 1 in
``[255:128]``, each as ``{k1, k0}``. Epoch ``e`` uses slot ``e[0]``. To load a
key you write KEY0 to KEY3 and then KEY_WRITE. The staged key stays in KEY0 to
KEY3 until it is written again, and a key write reads, merges and writes the
whole row, so the other slot is never touched.

Counters
========

Counters are 32 bits, wrap, are read-only and are cleared by a core reset. A
read returns the count as it was in one core cycle during the access.

=======  ===================  ===========================================================================
Address  Name                 Counts
=======  ===================  ===========================================================================
0x040    frames_in            each frame accepted at the west edge, once, when its first beat enters the
                              stream buffer (the cycle in which CTRL.enable is sampled)
0x041    pass_disabled        each frame of verdict rule 1
0x042    pass_host            each frame of verdict rule 2
0x043    pass_listed          each frame of verdict rule 3
0x044    reply_tc             each TC reply (rule 4)
0x045    pass_admitted        each frame passed with ``admitted`` 1 (rule 6)
0x046    reply_badcookie      each BADCOOKIE reply (rules 5 and 6)
0x047    inserts              each insert that wrote its source into an empty way
0x048    replacements         each insert that wrote its source over a live way (no way was empty)
0x049    refreshes            each insert that found its source already present and set its age to 0
0x04A    expiries             each way emptied by the sweep, so one sweep access can count up to 4
0x04B    hash_jobs            each job that enters the hash ring, verification and fresh cookie alike
0x04C    bank_conflicts       each cycle that a lookup or insert waits for a busy bank, per waiting request
0x04D    discarded_beats      each beat accepted and dropped after a core reset, up to the first ``tlast``
0x04E    sweep_accesses       each sweep access that a bank makes
0x04F    sweep_waits          each cycle that a due sweep access waits because a lookup or insert holds its
                              bank, per waiting bank
=======  ===================  ===========================================================================

The outcome counters are counted when a frame's verdict is made, so once the
guard is idle the six of them (0x041 to 0x046) add up to ``frames_in``, and
``inserts``, ``replacements`` and ``refreshes`` add up to ``pass_admitted``.
Beats counted in ``discarded_beats`` belong to no frame. Ways emptied by a
clear are not expiries.

Release 1.1 and earlier have no sweep counters. They leave 0x04E and 0x04F
unmapped, so an access to them is refused with error 1 and a read returns data
0. Releases 1.2 and 1.3 carry both counters as an ECO of release 1.1's
layout, and from release 2.0 they are part of the RTL.

A sweep access is the read of one row by a bank's sweep, together with its
write when the row holds a live entry, so ``sweep_accesses`` counts the reads
and grows by up to eight in a cycle. A bank's sweep access is due from the
cycle in which its ``SWEEP_INTERVAL`` has run out until the cycle in which
its read is made. It is never due while ``SWEEP_INTERVAL`` is 0, while a clear
waits or runs, or while memory BIST runs. ``sweep_waits`` counts every cycle in
which a bank's sweep access is due and the bank's port is taken by the read
or the write of a lookup or an insert. A cycle in which the port is held by
the sweep's own write is not counted. At ``SWEEP_INTERVAL`` 1 a sweep access
is due in every cycle, so ``sweep_waits`` then grows by exactly the number of
cycles in which lookups and inserts read or write the banks, and at other
intervals by at most that number. A running sweep adds to both counters
while you read them, so to compare them exactly with a count of your own you
write ``SWEEP_INTERVAL`` to 0 first.

The number of hash jobs per frame depends on the load. A query's first job,
and on an idle ring the fresh-cookie job beside it, are issued while its
lookup runs, so a frame of rule 3 takes the jobs issued before its lookup
answers, 0 to 2. On an idle ring these are all the jobs that rules 4 to 6
would give the query, and under load fewer, down to none. Rule 4 takes none,
rule 5 takes one job, and rule 6 takes one job when the window or the epoch
fails. When both hold and the verification hash cannot serve as the fresh one,
a query that meets an idle ring with no job waiting gets its verification and
its fresh-cookie job side by side, which is two jobs whatever the outcome.
Otherwise the verification is one job, and a failed hash adds the fresh-cookie
job unless ``T`` equals ``now``, ``eT`` equals ``eN`` and the reserved bytes
are zero, in which case the verification hash is sent as the fresh one. Such a
query therefore takes one job, loaded or not.

Requests that meet
==================

This section gives the outcome wherever two requests can meet on one address
or resource, or states that their order is free.

Lookup, insert and sweep on one row
-----------------------------------

Every bank access reads its row, compares it in the next cycle and writes it
back in the cycle after that if anything changed, and after every lookup hit,
also at age 0. The bank's port is held by the read and by the write only, so a
lookup that misses holds it for one cycle, and a lookup that hits or an insert
for two. Lookups go first, then inserts, then the sweep. No access sees a row
that another has read and not yet written. A lookup sees every insert whose
write was made before its read. When two queries from one source are in
flight, the second may be looked up before the first's insert is written. It
then misses and is judged by its own cookie, and if both are admitted, the
second insert is a refresh. A query whose last beat is accepted after the
admitted frame's first beat is valid at the east edge sees the insert. A
lookup hit writes the age 0 back in the cycle after its compare, where the
sweep and inserts see it.

Key write against query reads
-----------------------------

A KEY_WRITE is a read of the tenant's row, a merge and a write of the whole
row, made in two cycles in which no query reads the table. A query that reads
the other slot of that row gets the same key before and after. Each hash job
that reads the slot being written gets the whole old key or the whole new key,
never a mix, and no later job gets an older key. Which one is free, so a query
can verify under the old key and make its fresh cookie under the new one. You
avoid this by loading a slot only while its epoch cannot be in use.

Register writes against traffic
-------------------------------

``CTRL.enable`` is sampled once per frame, when its first beat enters the
stream buffer. That is the cycle after the beat is accepted, or later while
the buffer is full, and always before the west edge accepts the second beat
after it. A frame already sampled keeps its rules and finishes, including its
insert, after the guard is disabled. MAX_AGE, EPOCH_SHIFT, WINDOW_BACK and
WINDOW_AHEAD take effect in the core cycle after the write is made. A query
whose checks run in that cycle may see the old or the new value, and the order
is free. The same holds for a step of ``sec_time``, so a testbench changes it
only while no query is in flight. A new SWEEP_INTERVAL paces each bank from
its next sweep access, after the wait already running, and 0 stops the sweep
in the next cycle.

BIST against traffic
--------------------

BIST is accepted only while the guard is disabled. On the start, the west edge
keeps accepting until the open frame's ``tlast``, or holds at once when no
frame is open. Then ``s_axis_tready`` stays low while the buffer, the
descriptors, the verdicts and the pending inserts drain and the sweep and any
clear stop, and only then does BIST own the macros. When BIST ends, the clear
runs and ``s_axis_tready`` rises after it. The guard stays disabled, and every
key reads as zero until you load the keys again. A core reset during BIST
stops it and leaves BIST_STATUS at 0.

Seed change against frames and inserts
--------------------------------------

A SEED write (allowed only while disabled) holds the west edge at a frame
boundary in the same way, drains every frame, verdict and pending insert, then
takes the new seed and runs the clear. Every insert made under the old seed is
therefore written before the clear, and no entry made under one seed is ever
looked up under another. ``s_axis_tready`` rises after the clear.

Backpressure on one east stream
-------------------------------

Frames leave in arrival order across both streams. When one stream's
``tready`` is low, the frame at its head waits, and so does every later frame
on the other stream. The west edge is held when the buffer, the descriptors or
the verdict controller's queue is full, and no frame is lost. The queue holds 8
queries at up to six hash stages and 16 at seven or eight. With both east
streams stalled, the west edge therefore holds after 14 two-beat queries (28
beats), 13 four-beat queries or 16 one-beat frames at ``HALF_ROUNDS`` 5, and
after 22 two-beat queries at ``HALF_ROUNDS`` 8.

Core reset alone
----------------

``rst_n`` is synchronised on ``clk`` by two flops. Counting the first rising
edge that samples it low as edge 1, ``s_axis_tready`` is low after edge 3 and
the rest of the core enters reset at edge 4 (one edge later when the first
sample is metastable). A beat accepted in the last cycle that
``s_axis_tready`` was high is therefore taken before the logic is reset, and
no beat is accepted while it is in reset. Every frame in flight is
dropped. A frame on an east stream is cut short, ``tvalid`` falling without
``tlast``. The east receivers share ``rst_n`` with the guard and drop it too.
Registers and counters take their reset values. A core reset keeps the secret
table. KEY0 to KEY3 return to 0, so stage a key again after a reset before you
write it.

When the core leaves reset, the clear runs for 256 cycles with
``s_axis_tready`` low. Counting the first rising edge that samples ``rst_n``
high as edge 1, ``s_axis_tready`` is high again after edge 261, or after edge
262 when that sample is metastable. A beat offered in the
first cycle that ``s_axis_tready`` is high is accepted. The ingress drops
accepted beats up to and including the first ``tlast``, because the
classifier may resume in the middle of a frame, and counts them in
``discarded_beats``. The frame after that ``tlast`` is handled normally.

A register access whose request reaches the core while it is in reset (from
edge 4 of the entry above up to edge 3 counting from the first edge that
samples ``rst_n`` high) is refused. It is answered with error 1 and has no
effect. An access that has started when the reset comes is answered as it
ends. A KEY_WRITE whose secret row is not yet written when the core enters
reset is cancelled and answered with error 1, and every other access has
already taken effect and is answered without error. The first access after
the core leaves reset is answered normally, also while the clear runs.

Ring reset alone
----------------

``ring_rst_n`` resets the master and every node together. The core keeps
running with its configuration and its traffic is not touched. A node ignores
every flit until 3 ``ring_clk`` cycles after ``ring_rst_n`` rises (two
synchroniser flops and one more), and the first access sent after that window
is answered. An access that had crossed into the core when the reset came is
either made once or not at all, and its response is lost, so the master times
out and reads back. A ring reset does not stop a BIST run or a seed change.

Test ports
==========

In functional mode (``test_mode`` 0) ``scan_en`` must be held at 0, because it is the scan enable of every scan flop and the test enable of every clock gate, and the other scan ports are idle. In shift mode
(``test_mode`` 1, ``scan_en`` 1) the core and ring flops shift from
``scan_clk`` through 16 chains, 15 in the core domain and one in the ring
domain. In capture mode (``test_mode`` 1, ``scan_en`` 0) the core gets exactly
two ``clk`` pulses after ``scan_en`` falls, and the ring domain stays on
``scan_clk``. Both synchronised resets are held inactive in test mode. In the
RTL ``scan_out`` is tied to 0, and the chains are stitched in layout.
