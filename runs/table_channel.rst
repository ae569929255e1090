Routing room at the secret table
================================

Run J left 50 congested gcell edges at global routing, none more than two
tracks over, and detailed routing cleared them all. Most of them stood at the
north-east corner of the secret table, which a later ECO has to route through.
Run K, built from commit 3f7a550 with ``make gds power-libs`` on 8 threads,
leaves 6, none of them at the table.

Cause
-----

The congestion report of run J put 32 of the 50 edges on M4, 9 on M6, 7 on
M3 and 5 on M2, and 44 of them were horizontal. Two clusters held most of
them: 24 edges from (114, 49) to (122, 61) um, just above the table's
north-east corner, and 18 edges in a column at x = 155 um in the upper hash
ring. The nets through the first cluster were the table's read and write
data (``rd_out``, ``wd_in``).

The table's 523 pins lie on one edge at the pitch of the M4 tracks, and the
table is flipped so that this edge faces the hash ring to its east. The hash
region began at the edge of the table's halo, so the logic on the table's
pins that is not the ring's (the BIST compare trees over ``rd_out``, the
write-data multiplexers into ``wd_in`` and the key select) had no room beside
the pins. Global placement put it over the table, at the height of its pins,
and legalization moved it out to the nearer free side, the west edge of the
table::

    _085588_ AND4x1 (word_ones tree over rd_out[4..7])
      global placement  (99.80, 10.00)   inside the table, 120.28 is the pin edge
      legalized         (84.51, 10.26)   west of the table

In run J 274 of the 1,280 connections of the table's data pins went to cells
west of the table. Each of those nets left the pin edge on M4, turned north
round the table's corner and came back south on the other side, through the
cluster above the corner.

Fix
---

The table now stands 8 um further west (``table_channel`` in the floorplan
settings), which leaves a channel outside the hash region along its pin
edge. Its BIST compare, write-data and key-select cells are placed in that
channel. The column of edges at x = 155 um in the upper hash ring, whose
nets were the ring's own, is also gone in run K. The cause of that change was
not traced.
The outline, the hash region, the bank row, the empty row above the
table and the other hot-spot measures are unchanged.

====================================  ====================  ====================
Figure                                Run J (b1c2175)       Run K (3f7a550)
====================================  ====================  ====================
congested edges at global route       50, worst 2 over      6, worst 1 over
edges at the table's corner           24                    0
table data connections west of it     274 of 1,280          0 of 1,280
global-route wirelength               949,970 um            901,459 um
setup WNS at global route, routed     -8.0 ps               12.9 ps
func setup WNS at SS (sign-off)       37.4 ps               28.4 ps
func hold WNS at FF (sign-off)        8.0 ps                8.7 ps
sign-off wire length                  not kept              719,454 um
IR drop VDD / VSS (sign-off)          0.93% / 1.02%         0.96% / 1.03%
die                                   271.35 x 180.90 um    271.35 x 180.90 um
detailed-route violations             0                     0
====================================  ====================  ====================

The sign-off figures of run K come from its whole sign-off run with
``--record`` (SIGNOFF PASS, ``runs/signoff.csv``). The worst functional setup
path at SS is now in the sweep logic of bank 6 in its bank channel
(``sweep_wait[0]`` to ``sweep_row[7]``, 28.4 ps), away from the table.

What is left
------------

The six remaining edges are all on M6, one track over, at the pin edges of
the stream buffer in the east: four over the east macro of the lower pair
(x = 220.6 to 222.9 um, y = 55.3 um), where an M6 strap pair leaves two
tracks in the gcell row, and two over the west macro of that pair at its pin
edge (x = 201.2 to 202.4 um). Over these macros M6 is the only horizontal
layer, and the nets there are the stream buffer's read registers in the
shared channel driving the egress logic east of the macros, and write data
arriving from the west. Detailed routing clears them. No further attempt was
made on them.

An earlier attempt at the table, a soft placement blockage beside its pins,
gave 53 edges against 45 and was dropped, because the cells it kept out had
still no room between the pins and the hash region.
