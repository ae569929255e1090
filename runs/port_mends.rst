Port mends and their layout
===========================

Simulation of ``882acf6`` at the ports showed three defects, which commit
``27c332f`` mends in the RTL. The block was then laid out again by the full
flow, because the crossing's change touches every register of the ring
handshake and a metal-only change could not carry it.

The defects
-----------

=============================  ==============================================  ============================================
Defect                         Cause                                           Mend (``27c332f``)
=============================  ==============================================  ============================================
A ring access answered with    The node refused on its own view of the         The core's side decides each request once
error 1 across a core reset    core's readiness, two ``ring_clk`` edges old,   and holds ack or refuse until the request
had taken effect, and a        while the core made the access; and a core      falls. Those flops take the ring reset
refused ``KEY_WRITE`` wrote    reset after the access cleared ``ack`` before   alone. A request seen in a core reset is
the zero or the new key        the node had seen it. The key row's write did   refused; the key row is not written in a
                               not depend on the core reset.                   reset cycle, so the reset cancels the write.
``BIST_STATUS`` kept the last  done and fail cleared on the rise of            An accepted start (``bist_clear``) clears
run's done and fail bits       ``bist_active``, which comes only when the      them at once.
while a new start waited for   drain has ended.
the drain
A valid cookie of the last     The epoch check dropped the match of the        The step wraps in the epoch bits, so
epoch before a wrap of         cookie's next epoch against ``eN`` when the     ``eN - 1`` is taken modulo
``sec_time`` was refused       shifted sum carried out of bit 31.              ``2^(32 - EPOCH_SHIFT)``.
=============================  ==============================================  ============================================

The tests
---------

Each mend has a port test in the own checks, run on the RTL, the synthesized
netlist and the final netlist. The old design is that of ``882acf6`` (its RTL
and a build of it on 8 threads), the new one ``27c332f``'s RTL and the
netlists of its record build.

========================  ====================================================  ====================  ==================
Test                      Cases                                                 ``882acf6``           ``27c332f``
========================  ====================================================  ====================  ==================
``make ring-answer``      a MAX_AGE write or read with its header from 40 clk   12 of 12 case runs    12 of 12 pass
                          cycles before the rise of ``rst_n`` to 8 after;       fail
                          KEY_WRITEs cut by a core reset 1 to 5 and 12 to 22
                          cycles after the header
``make bist-status``      a second start held by stalled east streams or by an  6 of 6 fail           6 of 6 pass
                          open frame, BIST_STATUS read for 2,000 cycles
``make epoch-wrap``       wraps at EPOCH_SHIFT 4, 12, 20 and 31, and two        12 of 18 fail (the    18 of 18 pass
                          controls                                              wrap cases)
``make key-write-reset``  a KEY_WRITE reaching the core from 15 clk edges        not run               6 of 6 pass
                          before the end of a core reset to 15 after, both
                          slots checked
========================  ====================================================  ====================  ==================

The first failing lines on the old design::

    ring answer rtl write_release: FAIL, 97 trials, 75 answered with error 1, 14 not as required, 27 errors, first: write of MAX_AGE, header 9.53 clk cycles before the rise of rst_n: answered with error 1 after the core left reset
    ring answer rtl key_write_late: FAIL, 168 trials, 97 answered with error 1, 69 not as required, 69 errors, first: KEY_WRITE of slot 0, rst_n low 13.00 clk cycles after the header for 6 cycles: answered with error 1, and the slot holds the new key
    bist status rtl stalled_east: FAIL, 52 reads while the start waited, 52 not 0, 52 errors, first: BIST_STATUS read 0x00010000 38 cycles after the accepted start, while both east streams stall
    epoch wrap rtl wrap4: FAIL, 1 trials, 1 not as required, 5 errors, first: wrap at shift 4 left on the reply stream (tuser 0x2d, RCODE 7)

On the new design a MAX_AGE write is refused with its header 12.5 clk
cycles or more before the rise of ``rst_n`` and made from 12.0 on, and a cut
``KEY_WRITE`` turns from refused to made between 14.0 and 14.5 cycles after
its header. Times count from the ``ring_clk`` edge that takes the header.

The crossing can now start an access in the first core cycle after a core
reset. The mutant ``kw_tenant`` of sign-off's draw then reads tenant 0's
secret row for such a key write and writes it into the key write's tenant's
row. ``make key-write-reset-mutant`` runs ``make key-write-reset`` on the RTL
with the mutant, which fails the one trial of each case that starts in that
cycle::

    key write reset mutant slot0: FAIL (case slot0, 1 errors, first: trial 0: tenant 45's slot 1 lost its key (reply), holds tenant 0's key), failed trials 0

The test of ``dc5018c`` takes its ports, clocks, ring master and query
builder from the other port tests' bench. On the RTL of ``dc5018c`` and the
netlists of the record build of ``4796648`` it passes 6 of 6 case runs, and
its mutant run fails both cases at the same trial::

    key write reset mutant slot0: FAIL, 31 trials, 1 with the request in the first core cycle out of reset, failed trials 0, 1 errors, first: trial 0: tenant 45's slot 1 lost its key (reply), holds tenant 0's key

Its proof in ``tests/formal`` assumed that no access starts in that cycle and
left with this change. Sign-off's locked bench makes no such trial and still
counts the mutant as a survivor.

The layout
----------

The first layout of the mends is the flow of ``fc22031`` on ``27c332f``'s
RTL (run m23 of ``runs/timing.csv``). Its whole sign-off with ``--record`` of
a clean-checkout build on 8 threads ended::

    FAIL  crossings    6 of 9 items passed, 112 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_reg_ring.refuse (clk) to u_reg_ring.u_node.u_core_sync.meta[0] (ring_clk).
            fail synchroniser/u_reg_ring.ack: u_reg_ring.core_ready: matches no crossing that an earlier entry has not taken
    FAIL  goals        8 of 10 items passed, 0 s
            fail setup_slack_func_SS_ns: 0.01573 (at least 0.03)
            fail setup_slack_capture_SS_ns: 0.01573 (at least 0.03)
    SIGNOFF FAIL dsv_guard (not signed off): 25 passed; failed: crossings, goals; open: mutants

The crossing entry of the handshake still named ``core_ready``, which the
mend replaced by ``refuse``, and ``2dba37f`` names the new flop. The setup
miss lay on the parser's name walk, from ``name_position[0]`` into
``name_position[8]``, both behind the walk gate, so the gate's delay buffer
could not help it. Its data cells were SLVT already, and in front of the end
register stood ``hold12226``, a buffer of the earlier hold repairs, 25.8 ps at
SS::

     1    0.7090    0.0116    0.0258    1.3137 ^ hold12226/Y (BUFx2_ASAP7_75t_R)
                    0.0116    0.0001    1.3137 ^ u_dns_parser.name_position[8]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_SL)
                                        0.0157   slack (MET)

On the routed layout the hold path that it pads (``index2[3]`` into
``name_position[8]``) holds by 26.3 ps at FF with it. The next two paths
(into ``name_position[9]`` and ``[6]``) had such buffers too. The repairs at
the clock tree and after global routing pad on estimated wires, and the
routed round's setup repair does not take a hold buffer out. From
``4796648`` the routed round takes out each hold buffer that drives the data
pin of a path under its setup margin, and puts it back unless the pin keeps
10 ps of hold at the fast corner and gains setup (run m24)::

    eco flow: hold12226 taken out before u_dns_parser.name_position[8]$_SDFFE_PP0P_/D, setup 9.4 to 37.8 ps, hold 10.4 ps
    eco flow: hold12270 taken out before u_dns_parser.name_position[9]$_SDFFE_PP0P_/D, setup 11.1 to 36.5 ps, hold 20.9 ps
    eco flow: hold12602 taken out before u_dns_parser.name_position[6]$_SDFFE_PP0P_/D, setup 11.4 to 28.7 ps, hold 15.6 ps
    eco flow: hold12187 taken out before u_dns_parser.name_position[5]$_SDFFE_PP1P_/D, setup 21.6 to 38.1 ps, hold 19.9 ps
    eco flow: hold16948 taken out before u_dns_parser.info_opt$_DFF_P_/D, setup 33.9 to 59.6 ps, hold 15.2 ps
    eco flow: 5 hold buffers taken out

The whole sign-off with ``--record`` of a clean-checkout build of
``4796648`` on 8 threads gave SIGNOFF OPEN, with 27 groups passed and the
mutant check open, and wrote ``runs/signoff.csv``.

=====================================  ====================  ====================  ====================
Figure                                 ``fc22031``           ``27c332f`` (m23)     ``4796648`` (m24)
=====================================  ====================  ====================  ====================
Cells after synthesis                  68,477                68,347                68,347
Setup slack, func and capture SS       32.3 ps               15.7 ps               35.9 ps
Setup slack, func TT/FF                118.9/171.5 ps        129.6/172.6 ps        129.7/173.0 ps
Hold slack, func FF / shift FF         5.0 / 2.3 ps          4.6 / 3.6 ps          7.1 / 3.5 ps
Power, power virus at TT               65.49 mW              65.53 mW              65.50 mW
Static IR drop VDD / VSS, 1x           0.754% / 1.039%       0.86% / 1.17%         0.86% / 1.17%
Clock slew / port skew                 43.2 / 26.5 ps        35.0 / 33.7 ps        35.3 / 33.7 ps
Congested global-route edges           13                    14                    14
Sign-off verdict                       OPEN                  FAIL                  OPEN
=====================================  ====================  ====================  ====================

The drop of each rail rose with the new placement (VDD by 0.11 and VSS by
0.13 points) and stays below release 2.0's 0.98% and 1.18% and far below the
limit of 2.4% at 1x. The hold margin at FF in shift stays 3.5 ps. The flow's
own extraction read the walk 6 ps worse than sign-off in m23 (9.7 against
15.7 ps) and 7.6 ps worse in m24 (28.3 against 35.9 ps).

The drop maps of this layout at 1x, on the scale of 0 to 10 mV of the
earlier maps, were drawn with ``scripts/drop_map.py --full-scale-mv 10`` from
the voltage tables of the record run of ``4796648``. VDD's worst point is at
(231.7, 60.2) um with 6.04 mV and VSS's at (231.7, 29.2) um with 8.18 mV, both
in the column west of the east strip that global placement holds below 35%
density, the second beside the east edge of a stream buffer macro.

.. image:: drop_mends_vdd.png
   :width: 640

.. image:: drop_mends_vss.png
   :width: 640

Not checked here: the removal of hold buffers was tried on this layout alone,
and the 10 ps that it keeps at the fast corner rests on the flow's extraction.
