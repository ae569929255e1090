Fixes tried after run 6
=======================

Runs 7 to 12 and E1 to E3 tried further fixes on top of commit ``0c1ed41``.
None beat run 6 at placement, so none was committed, and the RTL stays as in
run 6. Run E0 built the committed RTL again from a clean copy and gave the
same figures, so the result is repeatable.

Each change removed the end it was aimed at, but synthesis drew the rest of
the netlist anew and another unit's path came out longer. The worst unit moved
from run to run::

  run 7    u_verdict_ctrl.read_slot                 -79 ps
  run 7a   u_allow_list bank wr_data                -143 ps
  run 8    u_cookie_hash stage 0                    -114 ps
  run 9    u_allow_list bank sweep_row              -213 ps
  run 10   u_verdict_ctrl.pair_index                -167 ps
  run 11   u_verdict_ctrl.second_issued             -65 ps
  E1       u_mbist.word_ones                        -94 ps
  E3       u_verdict_ctrl.second_issued             -72 ps

=====  ==================================================  ==========  ===========
Run    Changes beside the committed RTL                    WNS (ps)    synth miss
=====  ==================================================  ==========  ===========
6/E0   none                                                -44.37      85
E2     verdict window and epoch                            -80.10      69
E3     verdict window and epoch, hash ring select          -72.08      15
E1     as E3, and bank forwarding, expiry, sweep flop      -93.61      186
12     as E1, and parser keep checks                       -81.96      224
11     as 12, and parser stage 1b, three descriptors       -64.54      13
=====  ==================================================  ==========  ===========

The parser stage 1b, which composes the name tables behind a register, took
every parser end off the violators, but it adds a cycle to the verdict latency
(31), needs a third descriptor credit and a third queue entry (about 800 flops),
and a capture check that was being added to the bench at the time failed on
it. The verdict controller's descriptor checks (window, epoch, pairing of a
lone verification) remain the weakest logic, reached straight from the
parser's queue select in the cycle the descriptor arrives.

The changes are kept outside the repository for a later attempt. They passed
the committed bench in every run where they were measured.
