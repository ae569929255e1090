Question sum stage and BIST compare
===================================

Run 4, through detailed placement, on the RTL of commits ``4d2488d`` to
``e57ddaf``.

Cause
-----

Run 3 gave the question sum a register stage with all 16 bytes summed in one
cycle. Synthesis no longer relaxed the clock, but the byte adders alone still
missed, and the BIST compare crossed the die from one flop::

  u_dns_parser.sum_high4[9]      -129 ps  (mask from frame_question_left, then 20 adder cells)
  u_mbist.bist_fail[8]           -208 ps  (check_value, fan-out 1,300, then 15 fF nets)

The latest path by the synthesis estimate ran from the option walk into the
descriptor's kind, through the landing adder and the cookie rotator.

Fix
---

The bytes are summed in four groups of four words, which are registered and
added to the frame sums in the next stage. The landing check compares the
walk's own offset with the landing point less the beat base, and the version
byte is checked at every byte ahead of the rotator. The BIST reduces each
macro's read word to all ones and any one into flops beside it, and compares
in the next cycle.

Results
-------

=========================  ==========  ==========
Figure                     Run 3       Run 4
=========================  ==========  ==========
WNS (ps)                   -207.99     -56.96
TNS (ps)                   -17562      -346
synthesis miss (ps)        120         96
cells                      70,344      69,171
verdict_latency_cycles     30          30
hash_interval_cycles       4.0         4.0
=========================  ==========  ==========

The worst ends of run 4 were ``u_dns_parser.queue0`` at -57 ps, reached from
the ``scan_en`` port through its buffer tree to a scan enable pin, and
``u_reply_builder.udp_partial`` at -52 ps. With paths from ``scan_en`` left
out (in the report only, not the constraints) WNS was -51.98 ps.
