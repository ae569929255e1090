Descriptor stage
================

Run 2 wrote the parser's descriptor a cycle after the emit, from the frame
state, and kept the queue's head in a fixed register, to take the kind's logic
and the cookie rotator off both queue entries.

The bench failed on the workload run::

  BENCH FAIL workload: hash interval 5.001 cycles, limit 4.0

The ingress grants a frame only against one of two descriptor credits, and a
credit comes back when the decision path takes the descriptor. The extra
cycle lengthened that loop, so fewer frames were in flight and the hash ring
went short of jobs. The verdict latency rose from 30 to 31 cycles.

The descriptor stage and the fixed head were dropped. The other changes of the
run (question cut by constant compares, name index by a select, counter events
registered) were kept and measured again in the runs that followed. Placed WNS
of run 2 was -112.66 ps, synthesis still missed by 161 ps and relaxed the
clock, so its figures were not used to judge those changes.
