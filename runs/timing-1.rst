Parser name walk and question sum
=================================

Run 1 of the timing work, through detailed placement (``make synth floorplan
place``, 8 threads), on commit ``7fe9420``. Run 0 is commit ``10af7ce``.

Cause
-----

The worst paths after placement ended in the parser. The question sum waited
for the name end, an adder of 5, a subtract of the beat base and a compare
before its 16 byte adders, and the name walk chained four segment lookups from
``name_position`` back to itself::

  u_dns_parser.frame_sum_low[10]   888 required  1143 arrival  -256 slack
  u_dns_parser.name_position[9]    889 required  1068 arrival  -179 slack

Synthesis missed the clock by far (-622 ps by its own timing), so it relaxed
the whole clock, and the verdict controller's paths (``second_issued``,
``read_slot``, the secret table's address) missed by up to 177 ps as well.

Fix
---

Four parser changes, committed one by one: the segment tables are composed
per beat so the walk is one lookup, the IPv4, UDP and DNS header checks are
taken a stage early, the question mask comes from a flop, and the fold wraps
the high bits first.

Results
-------

=========================  ==========  ==========
Figure                     Run 0       Run 1
=========================  ==========  ==========
WNS (ps)                   -255.85     -72.63
TNS (ps)                   -33251      -3460
synthesis slack (ps)       -622        -366
cells                      67,249      70,076
verdict_latency_cycles     30          30
hash_interval_cycles       4.0         4.0
=========================  ==========  ==========

The worst hold figure of run 1 (-396.73 ps) is the gating check that the timer
infers on the clock mux cell from ``scan_en``, which arrived with the clock mux
commit between the two runs. Without it the worst hold slack is -8.78 ps, at
the west capture flops, as in run 0. Run 1 also carried another engineer's
uncommitted change to the verdict controller's lookup FIFO.
