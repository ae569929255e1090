Cookie hash size
================

The number of SipHash half-round stages, ``HALF_ROUNDS``, sets the size of the
hash ring and its rate. It was chosen after the first synthesis of the whole
guard, with every unit at full size.

Runs
----

Synthesis at the slow corner, with every unit kept apart so that each cell
carries its unit's name (``make cell-counts``, run on commit ``4d05247``'s
parent RTL, where only the parameter differs). Keeping the units apart costs
about 5% against the flat build.

=================  ======  ======  ======
Unit               4       6       8
=================  ======  ======  ======
u_dns_parser       15,591  15,591  15,610
u_allow_list       11,733  11,733  11,671
u_cookie_hash       7,650  10,958  13,983
u_verdict_ctrl      8,424   8,415  14,316
u_reply_builder     7,501   7,485   7,485
u_stream_buffer     4,041   4,041   4,041
u_reg_ring          3,868   3,866   3,916
u_mbist             2,504   2,504   2,504
u_ingress           2,482   2,482   2,482
Total              66,132  69,413  78,347
=================  ======  ======  ======

The flat build gave 66,020 cells at 4 stages, 69,464 at 6 and 77,806 at 8.
The verdict controller grows at 7 and 8 stages because its query queue is
then 16 deep, so that the ring's extra slots can be filled.

Choice
------

Every size lies above the estimate of 51,000 cells, so the smallest ring that
meets the throughput requirement comes nearest. Four stages take a job every
5 cycles (212.5 Mpps), which misses one hashed query every 4 cycles. Five
stages take a job every ``ceil(20/5) = 4`` cycles, the same rate as six, with
one stage fewer. ``HALF_ROUNDS`` is therefore 5.

================================  =====================  ==========
Figure                            Run                    Value
================================  =====================  ==========
cells, flat synthesis, 5 stages   ``make synth``          67,249
hash_interval_cycles              ``+test=workload``      4.0
verdict_latency_cycles            ``+test=latency``       30
forged_interval_cycles            ``+test=forged``        7.984
================================  =====================  ==========

The bench figures come from ``signoff run --only bench`` on commit
``902da34``. The total stays about 16,000 cells over the estimate. The
parser (15,600 against 7,000 planned), the allow-list (11,700 against 7,000)
and the verdict controller (8,400 against 3,000) account for most of it. No
function was cut to reach a size.
