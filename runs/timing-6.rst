Verdict epochs, reply checksums and counters
============================================

Run 6, through detailed placement, on commit ``0c1ed41``.

Cause
-----

Run 5 changed only the reply builder and the register block, yet synthesis
drew the netlist anew and several paths far from those units got worse. The
ends that recurred across runs 3 to 5 pointed at logic with long carry chains
or shifters::

  u_dns_parser.info_qsum[*]             -145 ps  (fold of the frame sums)
  u_verdict_ctrl.read_slot              -133 ps  (EPOCH_SHIFT shifters behind the descriptor)
  u_secret_ram.u_macro addr             -107 ps  (same)
  u_reply_builder.frame_udp_sum[*]       -50 ps  (ripple adder over 19 bits)
  u_reg_ring.u_regs.counter[6][31]       latest path by the synthesis estimate

Fix
---

The verdict controller compares epochs through the mask of the bits above the
shift. The reply builder's IPv4, UDP base and beat 1 sums are carry-save
reductions finished by a carry-select adder. Each counter adds into its low
16 bits and carries into the high half a cycle later, and a read adds a
pending carry. The parser registers the wrapped question sum and folds it in
the next stage.

Results
-------

=========================  ==========  ==========
Figure                     Run 5       Run 6
=========================  ==========  ==========
WNS (ps)                   -144.60     -44.37
TNS (ps)                   -9595       -1598
synthesis miss (ps)        74          85
cells                      69,647      69,819
verdict_latency_cycles     30          30
hash_interval_cycles       4.0         4.0
=========================  ==========  ==========

Run 6 meets the target of -47 ps. The worst ends left are the parser's option
walk entry (``option_enter3`` -44 ps, ``option_entry3`` -43 ps), the reply
builder's OPT record sum (``opt_sum`` -37 ps), the stream buffer's last beat
length (``length_q`` -36 ps) and the parser's keep check (``sparse2`` -28 ps).
The worst hold figure, -370 ps, is again the clock mux's gating check from
``scan_en``; without it hold is -8.78 ps at the west capture flops.

The placed result moves by up to 100 ps between runs whose changes lie
elsewhere, because synthesis draws the netlist anew on any change of the text.
A margin of a few picoseconds at one run is therefore weak.
