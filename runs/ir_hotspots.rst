Static drop hot spots under the power virus
===========================================

The block is signed off with the static IR drop of the power virus: the
``+test=workload`` run of 1,200 back-to-back four-beat queries with valid
server cookies from random sources, each hashed once, missed in the allow
list and inserted, with the aging sweep at its full rate. Each query is the
shortest that can be admitted (98 bytes with the 24-byte server cookie, four
beats). The run prints ``hashed once: frames_in 1200, hash_jobs 1200``,
``missed: pass_listed 0, pass_admitted 1200``, ``inserted: inserts 1200`` and
``sweep: SWEEP_INTERVAL 1``. No counter shows the rows that the sweep takes,
so its achieved rate is not printed by the run. A scratch copy of the bench
that looked inside the design counted 23.7 of the 32 entries per cycle during
the virus (74% of the full rate, the rest taken by lookups and inserts); that
copy is not part of the project.

Sign-off averaged the power over the whole run until commit ``99ed521``,
including 3.7 us of register set-up with the west edge idle. It now averages
over the virus span alone (3,736 to 8,253 ns), which raised the power from
53.4 mW (run I) to about 72 mW and the drop with it.

Every figure here is from ``signoff run signoff/dsv_guard.toml --only
power,ir`` on the routed layout named, at TT with the specification's macro
power, except the last column group of the table, which is the flow's own
timing. The maps were drawn with ``scripts/drop_map.py`` on one scale
(0 to 19 mV), and the hot spots were listed with ``scripts/hot_spots.py``,
which gives each region's peak and the cells within 3 um of it.

Before
------

Run J2b is the flow of commit ``ba74632`` built with ``HOT_SPOTS=0``: the
regular M5 to M9 grid over the whole core, no extra straps and no room
around the clock buffers. The switch-off path has not changed since.

.. image:: drop_before_vdd.png
   :width: 640

.. image:: drop_before_vss.png
   :width: 640

Its VDD drop failed the limit::

    fail drop/VDD: 2.6936 % (at most 2.4), 18.9 mV at clkbuf_macro7469 (116.208, 51.03)
    pass drop/VSS: 1.1961 % (at most 2.4), 8.37 mV at u_cookie_hash/clkbuf_leaf_3_u_cookie_hash__02135_ (119.232, 51.84)

Causes
------

- The first row above the secret table. The VDD map shows a thin red line
  along y = 51.03 um over the table's width. The grid generator removes the
  vias from that row's VDD rail to M5 beside the table's halo
  (``PDN-0195 Removing 7 via(s) between M2 and M5 at (..., 51.0350 um) for
  VDD``, 21 places), so the rail is fed only along M1 and M2 for 35 um. The
  cells on it are ``AO221`` and ``AO32`` cells whose unit the flat netlist no
  longer names, the table's clock buffer and the hash ring's upper clock tree.
- The hash ring's clock tree. The tree builder put the ring's upper tree (34
  clock buffers, ``BUFx12`` and ``BUFx8``) in one pile next to the ring's clock
  gate, just outside the ring's cells at the table's north-east corner. The
  flow's rule that spreads clock buffers over the ring matched names that
  begin with ``clkbuf``, and the ring's own buffers are named after its
  hierarchy (``u_cookie_hash/clkbuf_...``), so none of them was spread.
- The hash ring's logic. Its peak away from that corner is among its
  inverters, ``AO32`` selects, flops and adders, 0.93% on VSS.
- The bank channels. The compare and write logic between the banks of each
  pair reaches M8 through the regular M7 straps only, at a pitch of 21.6 um
  against channels about 20 um wide: 0.76 to 0.85% at the north edge.
- The corners and the east strip, far from a bump of their rail. VDD has all
  four corner bumps, so VSS shows it: 0.76 to 0.94% in the corners.

Fixes
-----

All are in commit ``b1c2175`` and switched by ``HOT_SPOTS``:

- The first row above the secret table stays empty over the table's width,
  with the blockage cut around the row's taps.
- Every clock buffer of the hash ring's own tree, and every clock buffer
  within 10 um of the ring's cells, gets six sites (0.32 um) of padding on
  each side. (This line read 6 um until release 3.0; the placer's padding
  counts sites.)
- M5 straps are doubled over the ring's columns and 8 um beyond, as before
  but wider. The doubled M6 straps over the ring's rows were removed, since
  they crossed the secret table, where the nets between the parser and the
  ring run on M6 and global routing ran short of tracks (run J3: 72 congested
  edges).
- M7 straps are added at a 5.4 um pitch over the ring's columns (12 pairs) and
  in the four bank channels (11 pairs), clear of the regular M7 straps, and
  tied to M6 and M8.

After
-----

Run J is the flow of commit ``b1c2175``.

.. image:: drop_after_vdd.png
   :width: 640

.. image:: drop_after_vss.png
   :width: 640

::

    pass drop/VDD: 0.93271 % (at most 2.4), 6.53 mV at clkbuf_leaf_4__014777_ (260.766, 75.87)
    pass drop/VSS: 1.017 % (at most 2.4), 7.12 mV at u_reply_builder.u_gate_pass.u_icg (265.41, 123.66)

========================  ======================  ======================  ======================  ======================
Hot spot                  VDD before              VDD after               VSS before              VSS after
========================  ======================  ======================  ======================  ======================
Secret table corner       18.85 mV (2.69%)        5.17 mV (0.74%)         8.37 mV (1.20%)         4.26 mV (0.61%)
                          at (116.2, 51.0)        at (106.2, 57.5)        at (119.2, 51.8)        at (106.0, 56.7)
Hash ring                 11.19 mV (1.60%)        4.73 mV (0.68%)         6.49 mV (0.93%)         4.29 mV (0.61%)
                          at (122.4, 51.0)        at (140.3, 61.8)        at (166.9, 75.6)        at (161.4, 58.9)
Bank channel 0            4.27 mV (0.61%)         3.63 mV (0.52%)         6.41 mV (0.92%)         5.65 mV (0.81%)
Bank channel 1            5.71 mV (0.82%)         4.40 mV (0.63%)         5.25 mV (0.75%)         4.09 mV (0.58%)
Bank channel 2            5.75 mV (0.82%)         3.87 mV (0.55%)         5.87 mV (0.84%)         4.44 mV (0.63%)
Bank channel 3            5.29 mV (0.76%)         3.89 mV (0.56%)         5.92 mV (0.85%)         5.21 mV (0.74%)
South-west corner         2.22 mV (0.32%)         1.89 mV (0.27%)         5.34 mV (0.76%)         4.67 mV (0.67%)
South-east corner         3.12 mV (0.45%)         3.08 mV (0.44%)         6.24 mV (0.89%)         6.28 mV (0.90%)
North-west corner         4.27 mV (0.61%)         3.63 mV (0.52%)         6.41 mV (0.92%)         5.65 mV (0.81%)
North-east corner         3.07 mV (0.44%)         2.88 mV (0.41%)         6.60 mV (0.94%)         6.16 mV (0.88%)
Worst of the rail         18.85 mV (2.69%)        6.53 mV (0.93%)         8.37 mV (1.20%)         7.12 mV (1.02%)
========================  ======================  ======================  ======================  ======================

Positions are in um. The north-west corner and bank channel 0 share their
peak, the table's clock buffer at the north edge. The cells at each peak, as
``scripts/hot_spots.py`` lists them, are in its output for both runs; the
ring's peak after the fixes lies among its inverters, ``AO32`` selects and
adders, and the table corner's among ``BUFx3`` and ``AO21`` cells whose unit
the flat netlist no longer names and flops of the register ring, no longer on
the unfed rail.

The worst drop of each rail has moved to the east strip, beyond the last
column of bumps (x = 225 um), where the reply builder's clock gates
(``ICGx8DC``) drive its wide head and pass registers. Neither the straps nor
the spreading shorten the 30 to 45 um from there to a bump of the same rail,
and the bump lattice is the specification's, so these stay as the block's
worst spots, at less than half of the limit.

===============================  ==================  ==================
Figure                           Before (run J2b)    After (run J)
===============================  ==================  ==================
Virus power at TT                71.7 mW             72.4 mW
Worst drop VDD at 1x             2.69%               0.93%
Worst drop VSS at 1x             1.20%               1.02%
Worst drop VDD at 1.25x          3.37%               1.17%
Worst drop VSS at 1.25x          1.50%               1.27%
Setup WNS, flow, SS              11.2 ps             23.3 ps
Hold WNS, flow, shift round      5.4 ps              5.3 ps
Placed utilization               53.97%              54.02%
Routed utilization, no fill      55.72%              55.44%
Global-route congested edges     35 (worst 2 over)   50 (worst 2 over)
Router markers after routing     0                   0
===============================  ==================  ==================

The limit is 3% at 1.25 times the virus power, stated as 2.4% at the virus
power that sign-off measures. Static drop scales with the current, so the
1.25x figures are the 1x figures times 1.25. The setup and hold figures are
the flow's own, on extracted parasitics at the slow and fast corners; the
whole sign-off of run J in ``runs/closure_outline.rst`` gives every mode and
corner.

What was not done
-----------------

- The congested gcell edges at global routing rose from 35 to 50, all by one
  or two tracks and most of them in the gcell column along the secret table's
  pin edge, where they were also the most in the runs before. Detailed
  routing cleared all of them in every run. A soft placement blockage beside
  the table's pins was tried on the way (53 edges against 45) and dropped.
- The drop at the east strip was not worked on, for the reason above.
- The activity comes from a run without cell delays, so glitch power is not
  in these figures, and the macros' power is the specification's estimate.
