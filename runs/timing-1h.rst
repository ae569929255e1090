Synthesis at high effort
========================

The RTL of run 1 was synthesized again with ``synthesize -effort high`` in a
copy of the synthesis script, to see whether the slower build pays at
placement.

Synthesis came out smaller and nearer the clock by its own timing, but the
placement was worse, mostly in the register block's counters and the verdict
controller::

  u_reg_ring.u_regs.counter[*][*]    -222.4 ps, 27 ends
  u_verdict_ctrl.read_slot           -203.0 ps

======================  ==========  ==============
Figure                  medium      high
======================  ==========  ==============
synthesis slack (ps)    -366        -325
cells                   70,076      67,232
placed WNS (ps)         -72.63      -222.36
placed TNS (ps)         -3460       -16344
======================  ==========  ==============

The synthesis script keeps the default effort. No per-module effort is
offered, so the parser alone could not be built at high effort inside the
flat build.
