Power recovery
==============

Release 3.0 is a full-layer respin of the guard at the same clock, outline,
macro places and power grid, and it must bring the power of the power virus
at TT down by at least 10%, from release 2.0's 73.1 mW to 65.8 mW or less.
Each measure is judged by the project's own estimate, which reads the same
activity with the same timer at placement, after the clock tree and on the
final layout, so that a change can be weighed long before sign-off sees it.

Release 2.0's power by category and unit
----------------------------------------

The estimate
~~~~~~~~~~~~

You estimate a layout stage with ``make power-estimate``, where
``POWER_STAGE`` is ``place``, ``cts`` or ``final``, and ``make
power-activity`` stops after the first of its three steps.

==============  ==============================================================
Step            What it does
==============  ==============================================================
Activity        writes the stage's netlist from its database and runs the
                locked testbench's workload (``+test=workload``) on it with
                the kit's cell models and every register at 0. A whole run
                gives the verdict and the window between the FIGURE lines
                ``virus_start_ns`` and ``virus_end_ns``. Two more runs stop
                at the window's two ends and record the activity of every
                cell pin from time 0, and ``scripts/saif_window.py`` keeps
                their difference (``window.saif``).
Estimate        ``flow/power_estimate.tcl`` reads the stage at TT with the
                macros' power views, the functional constraints and the
                window's activity. Before routing the wires are estimated
                from placement, and the final layout takes a sign-off
                extraction. It writes each instance's power, with the share
                of each register's clock pin, and every pin's net and
                activity.
Breakdown       ``scripts/power_breakdown.py`` adds each macro's fixed power
                from the sign-off limits and splits the total by category,
                unit, threshold class and register group.
==============  ==============================================================

The categories are those of a clock-gating study. The clock network holds
the clock cells (the tree's buffers, the clock gates and the clock muxes)
and the internal power that every register's clock pin draws. The registers
hold the rest of their internal power and the switching of their outputs.
Leakage stands apart. The registers' clock pin share is found by reading the
registers again with their clock pins nearly still, because the timer gives
no power by pin.

Synthesis names the registers and the cells of the units that it keeps as
modules by their unit, but most gates carry a bare number. Such a cell takes
the unit that most of its loads have, or failing that most of its drivers,
in rounds until nothing changes, so a clock tree takes the unit of the
registers at its leaves. The script prints how many cells it assigned that
way and how many it could not, and fails if more than 1% of them are left.

A register bit is *gated* when its clock pin is reached from a clock gate
through the tree, the clock control's gate aside, since that one passes every
core pulse in functional mode. It is *held by a feedback mux* when its D
input is reached from its own output within three cells, one of them an
AND-OR or OR-AND cell, which is how synthesis builds an enable. The rest are
*loaded every cycle*. Loads and toggles are counted per cycle of the bit's
own clock over the window.

The runs below read release 2.0's databases, copied from its build, and the
parasitics of its last sign-off run. Each run's tables are in
``build/power/RUN/breakdown.txt``.

==================  =====  =========================  ========================
Run                 Stage  Database                   Parasitics
==================  =====  =========================  ========================
``release2_final``  final  ``final/dsv_guard.odb``    sign-off's TT extraction
``release2_cts``    cts    ``cts/cts.odb``            estimated from placement
``release2_place``  place  ``place/detail.odb``       estimated from placement
==================  =====  =========================  ========================

.. code-block:: sh

   make power-libs THREADS=4
   make power-estimate THREADS=4 POWER_STAGE=final POWER_RUN=release2_final \
       POWER_ODB=build/release2/final/dsv_guard.odb \
       POWER_SPEF=/var/cache/dsv/signoff/report/parasitics/TT.spef \
       POWER_BENCH_ERROR="WINDOW_AHEAD after a write that the core saw cut by a ring reset"

For the runs at ``cts`` and ``place`` you change only ``POWER_STAGE``,
``POWER_RUN`` and ``POWER_ODB``. On a build of your own you leave out
``POWER_ODB``, and the final stage then needs only ``POWER_SPEF`` or
``VIEWS_SPEF_DIR`` to name a sign-off run's extraction.

Release 2.0 lacks the fix of the ring reset order, so the locked testbench
fails one check of its power-on, the write that a ring reset cuts, long
before the virus:

.. code-block:: text

   power activity: whole run BENCH FAIL workload: 1 errors, first: ring: read 0x008,
     WINDOW_AHEAD after a write that the core saw cut by a ring reset: read 0x0000012d, expected 0x0000012c
   power activity: the one error is the one that POWER_BENCH_ERROR names
   power activity: window from 3900 to 8417 ns

Without ``POWER_BENCH_ERROR`` the same call ends with ``power activity:
FAIL``. A release 3.0 layout must pass the workload outright. The estimate
took about 20 seconds a stage and each activity about 6 minutes, most of it
in the run to the window's end.

Calibration against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``release2_final`` was grouped as sign-off groups its figures (clock
cells, registers with their clock pins, the rest, and the macros with their
fixed power, leakage within each) and set against sign-off's report on the
same final layout.

=============  ========  ======================  ==========
Figure, mW     Sign-off  Run ``release2_final``  Difference
=============  ========  ======================  ==========
Total          73.08     73.11                   +0.03
Clock          7.25      7.25                    0.00
Sequential     18.87     18.87                   0.00
Combinational  20.21     20.24                   +0.03
Macro          26.75     26.75                   0.00
Leakage        0.168     0.168                   0.000
=============  ========  ======================  ==========

The two agree to 0.04%. The difference lies in the activity, because the
timer, the libraries, the extraction and the constraints are the same. Both
windows last 4,517 ns, but sign-off's run used the testbench of release 2.1,
whose power-on is shorter (window from 3,824 ns), and another seed of the
random stimulus (708 bank conflicts against 625). Pin by pin the two
activities differ by more than 2% on 83,633 of the 201,127 gate inputs, yet
their sums differ by little:

================  ===========  =======================
Pins              Count        Summed density, against
                               sign-off
================  ===========  =======================
Clock cells, in   1,502        +0.01%
Registers, out    15,400       +0.10%
Gates, in         201,127      +0.12%
Gates, out        70,102       +0.17%
Macros, in        1,953        +0.50%
================  ===========  =======================

The slightly busier gates of run ``release2_final`` give its 0.03 mW more of
combinational power. The estimate annotated 355,285 of 355,318 pins from the
window.

Release 2.0 by category
~~~~~~~~~~~~~~~~~~~~~~~

Run ``release2_final``:

=============  =====  =====
Category       mW     Share
=============  =====  =====
Clock network  19.18  26.2%
Registers      6.92   9.5%
Combinational  20.09  27.5%
Macros         26.75  36.6%
Leakage        0.17   0.2%
Total          73.11
=============  =====  =====

The clock network is 7.24 mW in its cells and 11.94 mW in the registers'
clock pins. Of the macros, 26.30 mW is the fixed power of the limits and
0.45 mW the switching at their pins.

Release 2.0 by unit
~~~~~~~~~~~~~~~~~~~

Run ``release2_final``, in mW. It assigned 58,181 cells by connectivity and
left none, beside the 29,246 named by their unit. The allow-list holds its
eight bank macros and the stream buffer its four, and *other* holds the
secret table, the clock control, the reset synchronisers and the memory
test.

===============  =====  =========  =============  ======  =======  =====
Unit             Clock  Registers  Combinational  Macros  Leakage  Total
===============  =====  =========  =============  ======  =======  =====
Parser           4.32   1.90       5.47           0.00    0.06     11.75
Reply builder    1.93   0.91       2.02           0.00    0.01     4.87
Cookie hash      4.23   2.42       6.89           0.00    0.04     13.58
Allow-list       3.15   0.36       1.54           20.20   0.03     25.28
Stream buffer    1.18   0.31       1.37           5.00    0.00     7.85
Verdict control  1.04   0.34       1.47           0.00    0.02     2.88
Register ring    1.84   0.03       0.04           0.00    0.01     1.91
Ingress          0.66   0.29       0.76           0.00    0.00     1.70
Beat pipe        0.60   0.36       0.43           0.00    0.00     1.38
Other            0.24   0.01       0.11           1.56    0.00     1.91
Spare cells      0.00   0.00       0.00           0.00    0.00     0.00
===============  =====  =========  =============  ======  =======  =====

Release 2.0 by threshold class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``release2_final``, by the cell name's suffix:

======  ======  ==========  ==========  ========
Class   Cells   Leakage mW  Dynamic mW  Total mW
======  ======  ==========  ==========  ========
RVT     62,287  0.008       26.55       26.56
LVT     11,286  0.014       11.74       11.75
SLVT    13,841  0.145       7.91        8.05
Macros  13      0.000       26.75       26.75
======  ======  ==========  ==========  ========

Leakage is a fifth of a percent of the total, and 86% of it is in the SLVT
cells.

Register bits
~~~~~~~~~~~~~

Run ``release2_final``, 15,400 register bits without the 216 spare flops.
Loads and toggles are per cycle of the bit's own clock, and the last column
counts the bits whose output toggles in fewer than 1% of its cycles.

=======================  ========  ======  ===========  =============  ============  ========  ==========
Group                    Clock     Bits    Loads/cycle  Toggles/cycle  Clock pin mW  Total mW  Under 1%
=======================  ========  ======  ===========  =============  ============  ========  ==========
Gated                    clk       12,313  0.524        0.181          8.23          14.27     4,551
Held by a feedback mux   clk       2,087   1.000        0.097          2.61          3.14      1,071
Held by a feedback mux   ring_clk  81      1.000        0.000          0.03          0.03      81
Loaded every cycle       clk       843     1.000        0.198          1.05          1.41      366
Loaded every cycle       ring_clk  76      1.000        0.000          0.02          0.02      76
=======================  ========  ======  ===========  =============  ============  ========  ==========

The ungated bits by unit, on both clocks:

===============  ======================  ====  =============  ============
Unit             Group                   Bits  Toggles/cycle  Clock pin mW
===============  ======================  ====  =============  ============
Parser           held by a feedback mux  466   0.239          0.57
Parser           loaded every cycle      16    0.293          0.02
Reply builder    held by a feedback mux  9     0.276          0.01
Reply builder    loaded every cycle      6     0.083          0.01
Cookie hash      loaded every cycle      5     0.001          0.01
Allow-list       held by a feedback mux  566   0.119          0.69
Allow-list       loaded every cycle      189   0.159          0.24
Stream buffer    held by a feedback mux  137   0.055          0.17
Stream buffer    loaded every cycle      4     0.125          0.01
Verdict control  held by a feedback mux  187   0.054          0.25
Verdict control  loaded every cycle      25    0.197          0.03
Register ring    held by a feedback mux  769   0.004          0.91
Register ring    loaded every cycle      313   0.025          0.33
Ingress          held by a feedback mux  5     0.200          0.01
Ingress          loaded every cycle      313   0.375          0.38
Beat pipe        loaded every cycle      1     0.000          0.00
Other            held by a feedback mux  29    0.000          0.04
Other            loaded every cycle      47    0.016          0.05
===============  ======================  ====  =============  ============

The ring domain's 157 bits are among them, all idle in the virus. The 2,087 bits held by a feedback mux on ``clk`` draw 2.61 mW
in their clock pins while their outputs move in one cycle of ten, and
gating them saves that and a share of the leaf buffers that drive them.

The estimate at placement and after the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ==================  ================  ==================
Category, mW   ``release2_place``  ``release2_cts``  ``release2_final``
=============  ==================  ================  ==================
Clock network  15.12               19.32             19.18
Registers      6.85                6.80              6.92
Combinational  17.65               18.37             20.09
Macros         26.73               26.73             26.75
Leakage        0.08                0.09              0.17
Total          66.42               71.31             73.11
Clock cells    117                 1,269             1,269
SLVT cells     4,827               5,603             13,841
=============  ==================  ================  ==================

At placement the clocks are ideal and no tree is built, so the clock
network holds only the clock gates, the muxes and the registers' clock pins,
and reads 4.1 mW below the final layout. After the clock tree the clock
network is within 1% of the final one. The combinational power grows by
1.7 mW from the tree to the final layout, with the hold buffers and the
timing repair of the routed rounds and the extracted wires in place of the
estimate, and leakage doubles as the repair moves cells to SLVT. The
register groups hardly move between the stages (2,085 bits held at
placement, 2,087 on the final layout), so a measure on the registers can be
judged at placement and its clock tree after the clock tree stage, while the
total is 6.7 mW short of sign-off at placement and 1.8 mW short after the
clock tree.

Open points
~~~~~~~~~~~

- Release 2.0 fails the locked testbench's check of a write cut by a ring
  reset, so its activity comes from a run that ended with that one error,
  accepted by name. The check is in the power-on and the virus runs as in a
  passing run, but the register ``WINDOW_AHEAD`` holds 301 rather than 300
  through it.
- The registers' clock pin share rests on reading them again with the clock
  pins at a density of 1e-9 per ns. A register whose output arcs relate to
  other inputs beside the clock (the asynchronous set and reset flops) would
  have part of its output power moved with it.
- The register groups are found by structure. A bit held through a cell
  other than AND-OR or OR-AND, or through more than three cells, counts as
  loaded every cycle, and a gated bit whose gate stays open in the virus
  counts as gated.
- Unit assignment by connectivity follows the table's order within a round,
  so a cell between two units can go either way. No cell was left.
- The activity comes from a run without cell delays, so glitches are not
  counted, as in sign-off's figure.

Release 3.0's levers
--------------------

The RTL levers at the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Runs ``release2_cts`` and ``release3_cts`` read the two releases' databases
after the clock tree, with the same estimate and the same virus activity, so
the difference is the RTL's gating, the gates' part of the tree and the
variation of one placement against another. Run ``release3_cts`` is the
clock tree stage of the release build of commit ``6064c67`` (the same stage
as runs m3 to m11, which share it). The units' clock columns include the
clock buffers above their registers.

===============  ============  ============  ======  =======================================
Unit, mW         ``release2``  ``release3``  Change  Commits
===============  ============  ============  ======  =======================================
Parser           11.27         9.03          -2.24   ``6f75727`` ``315f32c`` ``7e7af34``
                                                     ``635f9b9``
Reply builder    4.81          4.81          0.00    ``b8625bc``
Cookie hash      12.60         11.18         -1.42   ``a4bcea2``
Allow-list       25.24         24.47         -0.77   ``79c009b`` ``309cd70``
Stream buffer    7.78          7.62          -0.16   ``4c66e3d``
Verdict control  2.76          2.63          -0.13   ``0ed85e1``
Register ring    1.92          0.65          -1.27   ``fbc03b9`` ``0d64757`` ``0080af5``
Ingress          1.66          1.59          -0.07   ``6a2bd1d``
Beat pipe        1.38          1.29          -0.09   none
Other            1.90          1.83          -0.07   ``c2f06d4`` (memory test)
Total            71.31         65.10         -6.21
===============  ============  ============  ======  =======================================

The plan estimated 4.0 mW for the RTL levers (gating 2.5, hash 0.9, tables
0.6) and the clock tree measured 6.2 mW, because each stopped register also
stops the leaf buffers and wires behind its gate and the data that it no
longer reloads. The hash ring's gain is its message words alone, since the
rest of the ring loads in every cycle of the virus. The reply builder's
gates hold fields that change once a frame and gain nothing measurable. The
beat pipe changed in no commit, so its 0.09 mW and the same order of change
elsewhere is the variation between the two placements.

=======================  =============  =============  ============  ============
Register bits, clk       Release 2.0    Release 3.0    Clock pin mW  Clock pin mW
                         bits           bits           (2.0)         (3.0)
=======================  =============  =============  ============  ============
Gated                    12,313         14,250         8.23          7.41
Held by a feedback mux   2,087          363            2.61          0.44
Loaded every cycle       843            633            1.05          0.78
=======================  =============  =============  ============  ============

The 2.0 column is run ``release2_final`` and the 3.0 column run
``release3_cts``. 363 bits still hold through a mux, among them the
parser's question count, whose gate would read its own register, the bank's
compare rows and the sweep rows, which load in most virus cycles, and sets of
fewer than four bits.

The layout levers, from the clock tree to the final layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 2.0 the estimate grew by 1.80 mW from the clock tree to the final
layout, with 8,238 more SLVT cells, the hold buffers and the extracted wires.
In release 3.0 it grew by 0.23 mW (``release3_cts`` 65.10 mW,
``release3_final`` 65.33 mW on the sign-off run's typical extraction). The
difference, about 1.6 mW, is what the repair of failing paths only after
global routing and the threshold recovery on the routed layout kept off.

==========  =============  ===============  =============  ===============
Class       Release 2.0    Release 2.0      Release 3.0    Release 3.0
            cells, final   mW, final        cells, final   mW, final
==========  =============  ===============  =============  ===============
RVT         62,287         26.56            73,620         26.56
LVT         11,286         11.75            6,808          9.05
SLVT        13,841         8.05             4,687          3.00
==========  =============  ===============  =============  ===============

The repair after global routing changed 142 cells where release 2.0's
changed 13,621 (runs at 4 threads, ``runs/timing.csv``). The routed round
moved 9,316 of 17,450 candidate cells from LVT or SLVT to RVT and 30
registers that end paths under 40 ps to SLVT. The SLVT share of the routed
cells is 5.5% of 84,466 (``make routed-check``), against 16.0% of 86,751.

The clock tree
~~~~~~~~~~~~~~

``make clock-report`` on the core tree, at TT, after the clock tree with
wires estimated from placement and on the final layout with the sign-off
run's extraction. The clock control's gate and mux count as other cells.

=====================================  ================  ================  ================  ================
Figure                                 2.0, clock tree   2.0, final        3.0, clock tree   3.0, final
=====================================  ================  ================  ================  ================
Buffers (BUFx4 / x8 / x12, LVT)        1,129             1,129             1,116             1,116
                                       (457/595/77)                        (237/780/99)
Clock gates                            113               113               233               233
Levels, most                           12                12                12                12
Registers behind a functional gate     12,313 of 15,260  12,313 of 15,260  14,250 of 15,263  14,250 of 15,263
Insertion delay, mean                  299.7 ps          286.3 ps          294.3 ps          284.3 ps
Spread of register arrivals            69.7 ps           69.0 ps           57.7 ps           54.3 ps
Clock power, sign-off grouping         7.25 mW (final)                     6.66 mW           6.54 mW
=====================================  ================  ================  ================  ================

The tree has about the same buffers and levels, and twice the gates. The
clock cells take 0.7 mW less, and the registers' clock pins 2.5 mW less
(11.94 to 9.5 mW, run ``release3_final``). The tree builder balances a small
gate's registers against the larger branches only coarsely: in run m4 the
parser's name walk launched from a gated branch 48 to 60 ps after the walk's
own registers captured, and in run m10 the allow-list's request head
launched 54 ps after its ungated sweep wait count captured. Neither the tree
builder's skew limit (run m6), nor its useful skew (run m7), nor a buffer
after every early gate (run m9) mended that, and the routed round's register
lowering closed both paths (``runs/timing.csv``).

The table above is the layout of ``6064c67``. Release 3.0's layout of
``fc22031`` (run m20's tree, the same in the record build) delays three
clock gates whose registers capture late launches (the third attempt at
VDD's drop, below), and its tree reads:

=====================================  ================  ================
Figure                                 fc22031, tree     fc22031, final
=====================================  ================  ================
Buffers (BUFx4 / x8 / x12, LVT)        1,165             1,165
                                       (383/664/118)     (383/664/118)
Clock gates                            233               233
Levels, most                           12                12
Registers behind a functional gate     14,250 of 15,263  14,250 of 15,263
Insertion delay, mean                  302.3 ps          294.1 ps
Spread of register arrivals            96.7 ps           94.6 ps
Clock power, sign-off grouping         6.70 mW           6.55 mW
=====================================  ================  ================

The clock power comes from runs ``fc22031_cts`` and ``fc22031_final`` of
``make power-estimate``. The core tree's buffers include the three gate
delays. How much of the wider
spread the delayed gates make and how much the new placement's tree was not
measured.

Release 3.0 against release 2.1
-------------------------------

Release 3.0's figures come from the whole sign-off with ``--record`` of a
clean-checkout build of commit ``fc22031`` on 8 threads (SIGNOFF OPEN, 27
groups passed with the lock among them, the mutant check open as
``tb/pending`` lists it), whose final DEF (md5 ``164ee37e...``) is the same
file as run m20's. The middle column is the record run of ``6064c67``
(SIGNOFF OPEN, 27 groups passed), the first layout of release 3.0, whose
figures the layout of ``52f261e`` repeated to within 0.6 ps of slack and
0.03 mW. Release 2.1's come from ECO 2's record run (``runs/eco2.rst``),
release 2.0's layout with ECO 2's wires, whose power, drop and slack differ
from release 2.0's run P by less than the last digit shown here except
where the table says so. The units come from the estimate on each final
layout with its sign-off extraction (runs ``release2_final``,
``release3_final`` on the layout of ``6064c67``, and ``fc22031_final``).

===========================================  ===================  ===================  ===================
Figure                                       Release 2.1          3.0 at 6064c67       Release 3.0
                                                                                       (fc22031)
===========================================  ===================  ===================  ===================
Power, virus at TT                           73.1 mW              65.3 mW (-10.7%)     65.5 mW (-10.4%)
Clock cells (sign-off's grouping)            7.25 mW              6.54 mW              6.55 mW
Sequential                                   18.87 mW             14.81 mW             14.91 mW
Combinational                                20.21 mW             17.24 mW             17.34 mW
Macros (26.30 mW fixed)                      26.75 mW             26.71 mW             26.69 mW
Leakage                                      0.168 mW             0.083 mW             0.087 mW
Setup slack, func SS/TT/FF                   37.8/130.7/172.6 ps  34.2/138.5/178.9 ps  32.3/118.9/171.5 ps
Setup slack, capture SS/TT/FF                37.8/130.7/172.6 ps  34.2/138.5/178.9 ps  32.3/118.9/171.5 ps
Setup slack, shift SS/TT/FF                  361/494/572 ps       222/427/546 ps       249/443/555 ps
Hold slack, func FF                          9.3 ps               0.2 ps               5.0 ps
Hold slack, shift FF                         4.9 ps               2.6 ps               2.3 ps
Hold slack, capture FF                       6.8 ps               0.2 ps               5.0 ps
Static drop VDD / VSS, 1x virus              0.98% / 1.18%        0.99% / 1.05%        0.75% / 1.04%
Static drop VDD / VSS, 1.25x virus           1.22% / 1.48%        1.23% / 1.31%        0.94% / 1.30%
Cells after synthesis                        71,278 (2.1's RTL)   68,477               68,477
Placed cells                                 87,414               85,115               85,120
SLVT share of the routed cells               16.0% of 86,751      5.5% of 84,466       5.6% of 84,466
Utilization, routed without fill             56.60%               55.89%               55.94%
Clock slew, port skew                        32.0 ps, 21.5 ps     41.2 ps, 20.6 ps     43.2 ps, 26.5 ps
Congested edges at global route              26, two tracks over  20, one track over   13, one track over
===========================================  ===================  ===================  ===================

The 1.25x drops are the 1x drops times 1.25. The drop maps of release 3.0 at
1x, on the scale of 0 to 10 mV of release 2.1's, are
``runs/drop_release3_vdd.png`` and ``runs/drop_release3_vss.png``, drawn
with ``scripts/drop_map.py --full-scale-mv 10`` from the voltage tables of
the record run of ``fc22031``. VDD's worst point is the leaf buffer
``clkbuf_leaf_8__014899_`` at (231.7, 68.3) um, 5.28 mV, where release
2.0's lay in the east strip at (260.6, 57.0) um with 6.83 mV and that of the
layout of ``6064c67`` at (261.6, 74.8) um with 6.91 mV. VSS's worst point
stays in the east strip, at (264.6, 111.8) um with 7.27 mV (release 2.0:
(261.4, 41.6) um, 8.28 mV). Global placement holds the east strip between
its two VDD bumps below 35% density, which moved part of its current nearer
a bump.

.. image:: drop_release3_vdd.png
   :width: 640

.. image:: drop_release3_vss.png
   :width: 640

By unit, on each final layout, in mW (runs ``release2_final``,
``release3_final`` on the layout of ``6064c67`` and ``fc22031_final``):

===============  =======  ==========  =========  ======
Unit             2.0/2.1  3.0 at      3.0        Change
                          6064c67     fc22031    to 3.0
===============  =======  ==========  =========  ======
Parser           11.75    8.98        8.75       -3.00
Reply builder    4.87     4.84        4.96       +0.09
Cookie hash      13.58    11.33       11.32      -2.26
Allow-list       25.28    24.40       24.45      -0.83
Stream buffer    7.85     7.71        7.82       -0.03
Verdict control  2.88     2.67        2.67       -0.21
Register ring    1.91     0.64        0.66       -1.25
Ingress          1.70     1.64        1.73       +0.03
Beat pipe        1.38     1.28        1.29       -0.09
Other            1.91     1.84        1.87       -0.04
Total            73.11    65.33       65.52      -7.59
===============  =======  ==========  =========  ======

The estimate reads 65.52 mW where sign-off reads 65.49 mW on the same
layout and extraction.

What failed or went unchecked:

- The mutant bar: 25 of 30 caught against 26. The fifth survivor is a lost
  carry of counter 1 into its high half (``counter_carry[1]`` stuck at 0),
  drawn since the counters were gated, which no run of the locked testbench
  reaches. It stays open in ``tb/pending``, so sign-off ends OPEN and the
  release bars cannot pass. The check's prover could not model the design,
  because the key words' array under four gated clocks reads as a memory
  with four write clocks, so no survivor was tried for equivalence.
- On the layouts of ``6064c67`` and ``52f261e`` VDD's drop at 1x was 0.987%
  against release 2.0's 0.975%, 0.08 mV more, although the power fell by
  10.7%. The release's aim of a drop on each rail not above release 2.0's
  (0.98% VDD, 1.18% VSS) was missed on VDD by 0.01 point, while the goal in
  the configuration, the worst rail at most 1.1823%, held. The third
  attempt below closed it. The worst point is the leaf buffer
  ``clkbuf_leaf_8__014895_`` (BUFx8) with six more leaf buffers of the reply
  builder's registers within 6 um. One attempt gave the east strip's clock
  buffers 20 sites of padding on each side after the tree (run m13; the
  padding counts sites, 1.08 um): ``signoff run --only
  parasitics,power,ir`` read VDD 7.00 mV (1.00%) at the same buffer and VSS
  1.06%, worse, so it was not adopted. The grid is release 2.0's by the
  release's rule.
- A second attempt at VDD's drop lowered the current that the east strip
  draws between its two VDD bumps (about 40 to 50 um from either): run m17
  (flow of ``52f261e`` with two settings added, 8 threads) held global
  placement below 35% cell density in the box from (235, 40) to the core's
  east edge at y = 110 um, where the placed density had been 48%, and took
  the box off again before legalization, since the legalizer counts the taps
  and end caps under it as faults. ``signoff run --only
  parasitics,power,ir`` on its layout read VDD 0.754% (5.28 mV at
  ``clkbuf_leaf_8__014899_``, (231.7, 68.3)), VSS 1.041%, and 65.56 mW, and
  global routing left 8 congested edges. But the new placement drew a new
  clock tree, and the name walk's routed setup in the flow fell from 27.9 ps
  to 14.2 ps (``u_dns_parser.index2[0]`` to ``name_position[7]``, 33 cells,
  with the launch clock behind the parser's gate ``u_gate2`` 51 ps later
  than the capture clock behind ``u_walk_gate``), against sign-off's goal of
  30 ps at SS. Sign-off's slack was not run on it. So it was not adopted,
  and the drop stays in ``tb/pending``. The name walk's slack has ranged
  from 3.9 to 28.5 ps over the placements drawn in this release (runs m11
  to m17), so a VDD measure that changes the global placement needs that
  path closed first.
- The third attempt at VDD's drop kept run m17's density cap and closed the
  name walk at its cause, the late launch branch, at the clock tree rather
  than after routing (rows m19 to m22 of ``runs/timing.csv``, 8 threads).
  The tree builder's own evening-out round before the tree's setup repair
  (run m19) changed 656 clock cells and connections in two rounds, judged
  by the worst slack of the whole design, which was then -138 ps elsewhere;
  the walk ended at 29.9 ps in the flow, and the routed
  round's SLVT swap of ``u_ingress.capture_data[177]`` left a scan-in path
  0.46 ps short of hold. Run m20 instead gives a clock gate whose registers
  end paths from other branches under 40 ps a BUFx4 in front of its clock
  pin, one at a time, while the paths that its registers start toward other
  branches have twice the expected step to spare, and takes back a buffer
  that leaves the worse side no better. The parser's walk gate (its
  registers' slack from other branches 20.5 to 43.8 ps at the tree, the
  paths that they start 96.9 to 70.6 ps), the allow-list's lookup front
  gate and the parser's frame sum gate got one each, and the parser's sum
  gate's buffer was taken back (20.2 to 51.4 ps in, 57.0 to 15.1 ps out).
  The flow's routed setup rose to 31.8 ps with hold 0.2 ps, and the name
  walk no longer ends the worst path. ``signoff run --only
  parasitics,power,ir,slack`` on its layout read 32.3 ps at SS in func and
  capture, hold 5.0 ps at FF in func and 2.3 ps in shift, 65.49 mW, VDD
  0.754% and VSS 1.039%. Run m21 (commit ``dddb42c``) refused an SLVT swap
  that took a register's hold slack below 0 ps, that of
  ``u_ingress.capture_keep[14]``; its record run gave SIGNOFF FAIL on the
  setup goal, 29.84 ps at SS, on the path from the input
  ``s_axis_tkeep[26]`` into ``u_ingress.capture_keep[26]``. The path's data cells
  and their delays are the same as on run m20's layout; what moved is the port's
  reference clock arrival, the register pin that sign-off's SDC
  procedure ``at_mean_arrival`` picks: ``u_stream_buffer.gen_frame[19].info_q[4]`` at 424.5 ps
  against ``u_reg_ring.u_regs.counter[13][1]`` at 422.0 ps on the layout of
  ``fc22031``. Commit ``fc22031`` was written on the belief that the refused
  swap was ``capture_keep[26]``'s, which a comparison of the two final DEFs
  later disproved. It repairs hold again after the swaps, where any path
  misses it, instead of refusing them; no path missed
  on this layout, so its routed round's DEF equals run m20's, and its record
  run is release 3.0's (table above). On run m19's layout the same routed
  round took the flow's hold from -0.5 to 6.3 ps with 96 new cells (row
  m19b).
- Hold at FF is 2.3 ps in shift and 5.0 ps in func and capture (0.2 ps on
  the layout of ``6064c67``, 0.8 ps on that of ``52f261e``). The routed
  round's hold repairs aim at 0 ps, so the margin is what the layout leaves.
- 1,750 spares in 67 clusters (2.06% of the logic cells) on the layout of
  ``fc22031``, and 1,725 in 66 on those of ``6064c67`` and ``52f261e``,
  where release 2.0 had 1,800 in 68: the clusters follow the logic, and the
  new placements left grid sites without logic to serve. On the layout of ``6064c67`` the
  spare check failed in the own checks of the release run of ``b850a51``:
  three hold buffers on ``scan_out[2]`` at the south edge lay 26.4 to
  27.1 um from the nearest AND-OR and OR-AND spares. The layout of
  ``52f261e`` passes it (below).
- Four attempts to bring the ports within the spares' reach, all from the
  flow of ``cbe191b`` on 8 threads (rows m12 to m15 of ``runs/timing.csv``).
  Counting the ports with the logic cells when the clusters are made after
  global placement (m12, 71 clusters with 1,875 spares), or adding clusters
  for the ports after the logic's in the same stage (m13 and m14, 70
  clusters with 1,825 spares; m12 and m13 also had the east strip's padding
  below), changed the legalized placement, the tree and its repairs, and the name walk's
  setup slack in the flow's routed timing fell from 27.9 ps to 6.3, 14.9
  and 3.9 ps. Run m15 added the four port clusters once the tree was built
  and repaired, legalizing only them with every other cell held in place:
  its detailed placement and tree equal run m11's, the flow's routed slack
  was 28.5 ps, and the own spare check, scan flush, four-state check,
  routed check, ring reset test (33 cases), refusal check and both
  assertion sets passed on it. Its whole sign-off with ``--record``
  (commit ``7bd806e``) was stopped after 22 groups had ended, among them
  slack, power and ir, so its remaining groups (the timing audits, goals and
  record among them) gave no result. Slack failed hold at TT and FF in func
  and capture, worst
  -7.9 ps at FF on six input paths from ``sec_time`` to ``u_reg_ring.now``,
  beside the new cluster ``spare_c068`` at the south edge, although the
  flow's own hold read +3.0 ps; its VDD drop was the same 6.91 mV. Main
  went back to run m11's flow (``fdc19ad``). What the next attempt needs is
  the ports' clusters with more hold margin on the input paths beside them
  in the routed round, which has not been tried.
- The attempt that closed the reach left the clusters alone and moved the
  cells instead (commit ``52f261e``, row m18 of ``runs/timing.csv``). The
  three buffers at the south edge were put in by the hold repairs after the
  clock tree and after global routing, beside ``scan_out[2]``, after the
  clusters had been placed. The routed round now moves every logic cell
  that lies beyond the reach straight toward the nearest cluster's centre,
  until it is 2 um inside the reach, and legalizes it with the round's new
  cells. On the flow's layout this moved five buffers by 0.5 to 4.3 um, the
  flow's routed setup (27.9 ps) and hold (1.0 ps) did not change, and the own
  spare check passed with every logic cell within 23.3 um of a spare of each
  type. The whole sign-off with ``--record`` of a clean-checkout build of
  ``52f261e`` read 34.3 ps of setup at SS, 0.8 ps of hold at FF, 65.30 mW
  and a drop of 0.987% on VDD and 1.047% on VSS.
- Congested edges at global route fell from 26 to 20, each one track over,
  with the gated RTL's placement, and to 13 on the layout of ``fc22031``;
  no measure aimed at them, and detailed routing clears them.
- Sign-off's rtl check proved 48,727 of 48,773 compare points and left 46 to
  20,000 random cycles (among them ``u_allow_list.inc_expiries[3]`` and
  ``u_dns_parser.frame_sum_high[10]``); it passed with that note.

Equivalence with release 2.1
----------------------------

Release 3.0 must behave at every port as release 2.1 does, with each new clock
gate standing for the load enable of the registers behind it. ``make
equiv-release`` checks this unit by unit. It synthesizes each unit of
release 3.0 alone and proves the netlist against release 2.1's RTL of that
unit (commit ``f294728``), with ``scan_en`` and ``test_mode`` held at 0 and
``verdict_ctrl`` and ``cookie_hash`` at the guard's ``HALF_ROUNDS`` of 5. A
unit whose registers all keep release 2.1's values is proved register by
register with no reset, which also shows that each gate's enable covers
every cycle in which the old feedback mux loaded a new value. A unit that
holds data-gated registers can only match at its ports, so it is proved from
two cycles of ``rst`` with its registers free. The hash ring is compared as
``cookie_hash``, because the message words of a stage are ports of
``siphash_stage``, and ``allow_list`` holds the eight ``allow_bank``. Each
proof has 1200 s. A unit without an answer in that time is undecided and
fails the target, and so does a unit found not equal. ``--own-rtl`` adds a proof of each netlist
against release 3.0's own RTL.

The runs below are on ``rtl/`` at commit ``646345c``. The first seven units
ran at 4 threads one after the other, and the rest at 2 threads, two runs at
a time. The time is that of the proof against release 2.1, synthesis
excluded.

==============  ===================  ==========  ========
Unit            Mode                 Result      Time
==============  ===================  ==========  ========
reg_block       paired               proved      4 s
reg_ring        paired               proved      25 s
mbist           paired               proved      1 s
ingress         paired               proved      1 s
stream_buffer   paired               proved      28 s
verdict_ctrl    paired               proved      46 s
beat_pipe       paired               proved      1 s
reply_builder   paired               undecided   95 s
reply_builder   free, from reset     undecided   549 s (600 s budget)
allow_bank      free, from reset     undecided   493 s
allow_list      free, from reset     undecided   1118 s
dns_parser      free, from reset     undecided   1145 s
cookie_hash     free, from reset     undecided   1089 s
==============  ===================  ==========  ========

The seven proved units hold release 3.0's gates of the register block and
the ring's response registers (``reg_ring`` holds ``reg_block``), the memory
test engine, the ingress credits, the stream buffer's flags and descriptors,
the verdict controller's queues and slots, and the beat pipe. Their netlists
were also proved equal to release 3.0's own RTL (``--own-rtl``), so for these
units the chain runs from release 3.0's RTL to release 2.1's.

Nothing was proved for the other five units, and none of them was found not
equal either:

- ``reply_builder`` did not pair. Its gates ``u_gate_head_info`` and
  ``u_gate_pass_user`` load the head entry's frame information and
  ``pass_axis_tuser`` only into an empty register or after a last beat, where
  release 2.1 loaded them on every beat. That matches only while every beat
  of a frame brings the same information, which rests on the stream buffer
  and which the unit's own inputs do not promise. The checker found registers that
  part in some runs without a port showing it, and the run from reset found
  neither a proof nor a difference in 600 s. ``pass_axis_tuser`` is a port of
  the guard, so its equality rests on the stream buffer, and the unit's
  gated registers lie outside the data gating of the specification.
- ``allow_bank`` ended without a relation between the registers, which the
  21 bits of ``cmp_key`` part, and with no run that makes the ports differ.
- ``allow_list``, ``dns_parser`` and ``cookie_hash`` used up their budget
  looking for such a relation.

You see the check fail with ``make equiv-release RELEASE_EQUIV_FLAGS="--only
mbist --change rtl/mbist.v 'engine_load = rst | ' 'engine_load = '"``, which
takes the reset out of the memory test engine's enable. The unit was found
not equal in 2 s, at ``bank_addr[7]``, and the target failed.

Open points:

- The proofs cover each unit at its own ports and in functional mode. Shift
  mode and the gates' test enables are not compared, and neither is the
  guard's top level, whose change only connects ``scan_en`` to the register ring and the memory
  test engine.
- Registers are paired up to inversion, because synthesis maps them on flops
  with an inverted output.
- Release 2.1 has no ``scan_en`` on ``reg_block``, ``reg_ring`` and
  ``mbist``, so the check gives their copies an input that nothing reads.
- The data-gated units need a proof that their gated registers are never read
  while they differ. For the parser's tables ``make table-proof`` gives it for
  the lookups, but no proof yet carries it to the unit's ports.
