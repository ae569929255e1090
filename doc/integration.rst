==========================
dsv_guard chip integration
==========================

``dsv_guard`` guards the DNS traffic of one 200 Gb/s port, and the chip carries
16 copies of it, one for each port, chained on one register ring. Each copy is
a hard block in ASAP7 with 13 SRAM macros and one supply domain. You place it
from the views that ``make views`` writes, connect its west stream to the
classifier and its east streams to the receivers, chain it on the ring, and
feed it clocks, resets and supply as described here. What can be seen at its
ports is given in *dsv_guard ports and registers*, and the design behind it in
*Haleakala-DSV guard*.

Outline
=======

The die is 271.35 x 180.90 um, a 3:2 rectangle long from west to east, with
its origin at the south-west corner. The core is inset by 2.16 um on every
side, which makes it 267.03 x 176.58 um. Rows are 0.27 um high on the kit's
``asap7sc7p5t`` site. The outline is sized so that the cells to be placed, the
taps and the macros fill 54% of the core.

The eight allow-list banks form a row along the north edge of the core. The
secret table and the hash ring lie in the south centre, the stream buffer and
the reply builder in the east, and the ring node, the timer register, the clock
control and the test logic along the south edge. *Haleakala-DSV guard*,
section *Floorplan*, gives the arrangement and the reasons for it.

Halo and keep-outs
------------------

No halo outside the die is set for the block. The margin between the die edge
and the core holds the pins and nothing else, so no rows, cells or supply
straps of the block reach into it. Inside the core, each macro keeps standard
cells 2 um away from its edges, and the macros block M1 to M4 over their area.
The north edge has no pins.

Pins
====

Each signal pin lies on the die edge, and the pins of an edge are spread evenly
over its span in the order given. Each is a 0.084 x 0.024 um shape (run J). The
west pins end below the bank row, so that the capture flops and the ready flop
stand right at them (297 registers in run J).

.. list-table::
   :header-rows: 1
   :widths: 8 7 60 25

   * - Edge
     - Layer
     - Pins in order
     - Span (run J)
   * - west
     - M4
     - From the south: ``s_axis_tdata[0]`` to ``[255]``, ``s_axis_tkeep[0]``
       to ``[31]``, ``s_axis_tuser[0]`` to ``[5]``, ``s_axis_tlast``,
       ``s_axis_tvalid``, ``s_axis_tready`` (297 pins)
     - y from 3.32 to 92.60 um
   * - east
     - M4
     - From the south: ``reply_axis_tdata[0]`` to ``[255]``,
       ``reply_axis_tkeep[0]`` to ``[31]``, ``reply_axis_tuser[0]`` to
       ``[5]``, ``reply_axis_tlast``, ``reply_axis_tvalid``,
       ``reply_axis_tready``, then ``pass_axis_tdata[0]`` to ``[255]``,
       ``pass_axis_tkeep[0]`` to ``[31]``, ``pass_axis_tuser[0]`` to ``[7]``,
       ``pass_axis_tlast``, ``pass_axis_tvalid``, ``pass_axis_tready``
       (596 pins)
     - y from 3.32 to 177.61 um
   * - south
     - M5
     - From the west, in 15 groups that each begin with one scan chain's pair
       of pins (table below, 137 pins)
     - x from 4.14 to 267.23 um
   * - north
     - none
     -
     -

The south edge spreads the scan pins among the others, so that each chain
starts and ends near its stripe of the core (see `Scan test`_).

=====  ========================================================================================
Group  Pins from the west
=====  ========================================================================================
0      ``scan_in[0]``, ``scan_out[0]``, ``clk``, ``rst_n``, ``scan_clk``, ``test_mode``,
       ``scan_en``, ``sec_time[0]``, ``sec_time[1]``
1      ``scan_in[1]``, ``scan_out[1]``, ``sec_time[2]`` to ``[8]``
2      ``scan_in[2]``, ``scan_out[2]``, ``sec_time[9]`` to ``[15]``
3      ``scan_in[3]``, ``scan_out[3]``, ``sec_time[16]`` to ``[22]``
4      ``scan_in[4]``, ``scan_out[4]``, ``sec_time[23]`` to ``[29]``
5      ``scan_in[5]``, ``scan_out[5]``, ``sec_time[30]``, ``sec_time[31]``, ``ring_clk``,
       ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[0]``, ``ring_in_data[1]``
6      ``scan_in[6]``, ``scan_out[6]``, ``ring_in_data[2]`` to ``[8]``
7      ``scan_in[7]``, ``scan_out[7]``, ``ring_in_data[9]`` to ``[15]``
8      ``scan_in[8]``, ``scan_out[8]``, ``ring_in_data[16]`` to ``[22]``
9      ``scan_in[9]``, ``scan_out[9]``, ``ring_in_data[23]`` to ``[29]``
10     ``scan_in[10]``, ``scan_out[10]``, ``ring_in_data[30]``, ``ring_in_data[31]``,
       ``ring_out_valid``, ``ring_out_data[0]`` to ``[3]``
11     ``scan_in[11]``, ``scan_out[11]``, ``ring_out_data[4]`` to ``[10]``
12     ``scan_in[12]``, ``scan_out[12]``, ``ring_out_data[11]`` to ``[17]``
13     ``scan_in[13]``, ``scan_out[13]``, ``ring_out_data[18]`` to ``[24]``
14     ``scan_in[14]``, ``scan_out[14]``, ``ring_out_data[25]`` to ``[31]``, ``scan_in[15]``,
       ``scan_out[15]``
=====  ========================================================================================

Power
=====

The block has one supply, ``VDD`` and ``VSS``, and no other supply pin. Its
supply pins are its M9 straps, which run the full height of the core. The
straps are 1.6 um wide and 1.6 um apart, and each net repeats every 8 um. M8
carries horizontal straps of the same width and pitch under them. The strap
positions and counts below are those of run J.

=======  =====  ========================================  ======
Net      Layer  Strap centres from the west die edge      Straps
=======  =====  ========================================  ======
``VSS``  M9     4.16 + 8k um                              34
``VDD``  M9     7.36 + 8k um                              33
=======  =====  ========================================  ======

Below M8, the grid has rails on M1 and M2 along every row, a mesh of vertical
M5 and horizontal M6 straps over the core, doubled over the hash ring, and
sparse vertical M7 straps every 21.6 um that join M6 to M8. M5 straps over
each macro pick up its supply pins on M4.

Bumps
-----

The bumps stand on a 50 um lattice anchored at the die origin, with centres at
``(25 + 50i, 25 + 50j)`` um. A bump is ``VDD`` where ``i + j`` is even and
``VSS`` elsewhere. Each is a 20 um square that lands on the M9 straps of its
rail, and sign-off feeds it at points every 3 um along those straps. The
outline holds 15 bumps, and ``VDD`` takes all four corners.

=======  ======================================================================
Rail     Bump centres (x, y) in um
=======  ======================================================================
``VDD``  (25, 25), (125, 25), (225, 25), (75, 75), (175, 75), (25, 125),
         (125, 125), (225, 125)
``VSS``  (75, 25), (175, 25), (25, 75), (125, 75), (225, 75), (75, 125),
         (175, 125)
=======  ======================================================================

The static drop budget of the block runs from these bumps to its cells
(*Haleakala-DSV guard*, section *Power grid and IR budget*). Any drop in the
chip before the bumps comes on top of it, and the drop that sign-off reports
holds only for this bump pattern.

Routing layers
==============

The block routes its signals on M2 to M7 and leaves no layer free over its
core, because M8 and M9 carry its supply mesh.

=========  ===========================================================================
Layer      Use in the block
=========  ===========================================================================
M1, M2     cell pins and the supply rails of every row
M2 to M7   signal routing
M4 to M7   clock routing
M4         macro pins, blocked over each macro, west and east pins
M5         south pins, vertical supply straps, the first layer that crosses the macros
M6         horizontal supply straps
M7         sparse vertical supply straps
M8         horizontal supply mesh
M9         vertical supply mesh, supply pins and the bumps' landing
=========  ===========================================================================

Clocks and resets
=================

The block takes three clocks, which are asynchronous to one another.

==============  ====================  ====================================================================
Port            Frequency (period)    What it clocks
==============  ====================  ====================================================================
``clk``         1.0625 GHz (941 ps)   the core and every macro, through the clock control
``ring_clk``    250 MHz (4 ns)        the ring node, through a clock mux that takes ``scan_clk`` in test
                                      mode
``scan_clk``    100 MHz (10 ns)       the shift in both domains, and the ring domain throughout test mode
==============  ====================  ====================================================================

In functional mode ``scan_clk`` reaches only the unselected inputs of the clock
muxes, so you can keep it running or hold it low. The core and the ring domain
meet only in the register crossing, a request and acknowledge handshake with
two-flop synchronisers. The macro clock pins hang on the register clock tree,
and the ring tree is delayed to the insertion delay of the core tree.

Both resets are active low and asynchronous to the clocks. Each is sampled by
a synchroniser on the clock of its domain and then resets that domain
synchronously, because no scan flop has an asynchronous reset.

================  ================  ====================================================================
Port              Sampled on        Effect
================  ================  ====================================================================
``rst_n``         ``clk``           core reset, taken at edge 4 when the first edge that samples
                                    ``rst_n`` low is edge 1, with ``s_axis_tready`` low one edge earlier
``ring_rst_n``    ``ring_clk``      ring node reset, taken at edge 4 in the same way
================  ================  ====================================================================

The core also samples ``ring_rst_n`` on ``clk``, and its side of the register
crossing starts no access while it sees the ring reset (*Haleakala-DSV guard*,
section *Register ring*).

The clocks must run while a reset is low, or the block never sees it, and
``test_mode`` must be low, because test mode holds both synchronised resets
inactive. To bring a block up, you take these steps in order.

1. Hold ``test_mode`` and ``scan_en`` low, and start ``clk`` and ``ring_clk``.
   Let ``sec_time`` count the seconds of the chip timer, since the block
   registers it in each ``clk`` cycle.
2. Drive ``rst_n`` and ``ring_rst_n`` low at the same time, and hold each
   low for at least four cycles of its clock.
3. Release both, in either order. Either reset can be pulsed alone, because a
   reset of either side alone leaves no access pending and repeats none. An
   access that the core meets during its reset is answered with an error and
   has no effect.
4. Send nothing on the ring in the 3 ``ring_clk`` cycles after ``ring_rst_n``
   rises.
5. Wait for the clear that follows the core reset. It takes 256 ``clk``
   cycles, and ``s_axis_tready`` stays low until it ends. Register accesses
   are answered during the clear.
6. Read ``ID``, load the keys of every tenant, set the other registers where
   their reset values do not suit you, and set ``CTRL.enable``
   (*Haleakala-DSV guard*, section *Normal operation*).

No order is needed at power-on, because the core sees the ring reset two
``clk`` edges after ``ring_rst_n`` falls, long before the node takes it at its
fourth ``ring_clk`` edge, and starts no access until the ring reset has ended
and it has seen the node's request low. A core that leaves its reset first
therefore starts no access on the node's unreset fields. The ring reset test
covers core resets of 4, 11 and 25 ``clk`` cycles with the ring reset released
before, with and after the core reset, and ring reset pulses while the
crossing is idle and while an access waits.

``ring_rst_n`` is ring-wide, so you drive the ring reset of the master and of
all 16 slices from one signal. The east receivers must share ``rst_n`` with the
block, because a core reset cuts a frame that is leaving on an east stream
short, without ``tlast``, and the receivers drop it with their own reset. After
a core reset the ingress discards the beats up to and including the first
``tlast``, so the classifier loses the first frame it sends, whole or not.

Register ring
=============

The 16 slices and the master form one loop on ``ring_clk``. The master drives
the ring input of the first slice, each slice drives the ring input of the
next, and the last slice drives the input of the master.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - From
     - To
   * - ring output of the master
     - ``ring_in_valid`` and ``ring_in_data`` of slice 0
   * - ``ring_out_valid`` and ``ring_out_data`` of slice k
     - ``ring_in_valid`` and ``ring_in_data`` of slice k + 1
   * - ``ring_out_valid`` and ``ring_out_data`` of slice 15
     - ring input of the master

A request reaches slice k when the master sends it with hops k in its header.
Every slice passes a flit on two ``ring_clk`` cycles after it arrives, so a
response travels on through the later slices to the master, and a full loop
takes 32 cycles. The ring ports of a slice come from flops and go to flops,
and their budgets (see `Timing views`_) leave the time outside the block for
the wire to the neighbouring slice. ``ring_clk`` must therefore reach the
slices and the master as one balanced clock. The master keeps one access
outstanding on the whole ring and gives up on an access after the timeout that
*dsv_guard ports and registers* gives in its section *Register ring*, together
with the flit format.

Timing views
============

``make views`` writes the views of the routed block into
``build/dsv_guard/views/``. None of them is committed, so you build them from
the final layout and the parasitics of the sign-off run that judged it.
``make signoff`` passes its own run's parasitics folder, and elsewhere you
name it in ``VIEWS_SPEF_DIR`` (``make views
VIEWS_SPEF_DIR=.../parasitics``). Without those files the views are not
written.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``dsv_guard.gds``
     - the final layout
   * - ``dsv_guard.v``
     - the final netlist without physical-only cells
   * - ``dsv_guard_physical.v``
     - the final netlist with the physical-only cells
   * - ``dsv_guard.lef``
     - abstract of the block, with its pins and obstructions
   * - ``dsv_guard_ss.lib``, ``dsv_guard_tt.lib``, ``dsv_guard_ff.lib``
     - timing model at each corner, with the block's derates
   * - ``dsv_guard_ss.spef``, ``dsv_guard_tt.spef``, ``dsv_guard_ff.spef``
     - sign-off's parasitics of each corner
   * - ``dsv_guard_func.sdc``, ``dsv_guard_shift.sdc``,
       ``dsv_guard_capture.sdc``
     - the constraints of each mode as written by the timer
   * - power-virus activity
     - switching of the ``+test=workload`` run over its power window

The corners are the slow (SS), typical (TT) and fast (FF) corners of the kit's
cell libraries. The kit's extraction rules hold one model at nominal RC, so
the three SPEF files are the same extraction. Each timing model is written in
a session that has that corner and its parasitics loaded and no other. The
committed constraints read a helper of the sign-off tools for the mean clock
arrival, so the SDC views that the timer writes, which are self-contained,
are the ones you read at the chip.

The constraints hold ``test_mode`` and ``scan_en`` by case analysis in each
mode and give every port a share of its clock's period outside the block. The
share counts from the mean clock arrival at the block's registers, and every
port has a minimum delay of 0.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - func
     - capture
     - shift
   * - ``s_axis_*``
     - ``clk``, 65% (612 ps)
     - ``clk``, 65%
     - ``scan_clk``, 40% (4 ns)
   * - ``pass_axis_*``, ``reply_axis_*``
     - ``clk``, 45% (424 ps)
     - ``clk``, 45%
     - ``scan_clk``, 40%
   * - ``sec_time``, ``rst_n``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``, 40% (376 ps)
     - ``clk``, 40%
     - ``scan_clk``, 40%
   * - ``ring_in_*``, ``ring_out_*``, ``ring_rst_n``, ``scan_in[15]``,
       ``scan_out[15]``
     - ``ring_clk``, 40% (1.6 ns)
     - ``scan_clk``, 40%
     - ``scan_clk``, 40%
   * - ``scan_clk``
     - ``clk``, 40%
     - clock
     - clock
   * - ``test_mode``, ``scan_en``
     - held at 0 and 0
     - held at 1 and 0
     - held at 1 and 1

Each reset is also bounded to one period of the clock of its synchroniser,
from its pin to the synchroniser, with no hold check. The clocks carry 28 ps of
setup and 8 ps of hold uncertainty, and cells and nets a derate of 5% early
and late. The drive and load of the ports are given in *dsv_guard ports and
registers*, section *Ports*.

Timing models
-------------

Each model is a single cell ``dsv_guard`` in functional mode, with setup and
hold checks at the inputs, clock-to-output arcs at the outputs and the
insertion delay of ``clk`` and ``ring_clk``. Its arcs are tables over the slew
at the pin and the load, so your own drive and load apply, and the driving
cell of the clock ports is left out of them, since the chip's clock tree
drives those pins.

The model carries the derates of the block's sign-off on every arc: cells and
nets 0.95 early and 1.05 late, and the macros 0.90 and 1.10 inside the arcs
that pass through them. The timer writes its checks with the derates, but not
its clock-to-output and insertion delay arcs, so ``make views`` multiplies
those tables by 1.05 (late) and 0.95 (early) afterwards. It does so only after
the session has found that the arrival at every output scales by exactly these
factors, which holds while no macro lies on an output's path.

Because the derates are already in the model, the chip must not derate its
instance again. If you derate the chip's cells globally, set the instance of
the block back to 1.0, here for an instance named ``u_guard``::

    set_timing_derate -cell_delay -early 1.0 [get_cells u_guard]
    set_timing_derate -cell_delay -late 1.0 [get_cells u_guard]

A global derate of the checks (``-cell_check``) needs the same on the
instance. ``make views-check`` reads each model in this way, inside a top that
holds only the block, with the chip's global derate set as well, and compares
the slack of every clocked port, late and early, with the block timed flat
with sign-off's parasitics and all of its derates. At SS, TT and FF every arc
agrees within 2 ps, and the check allows 3 ps. Under the chip's global derate
of 5% without the two lines above, the clock-to-output arcs come out 13 to
21 ps too slow at FF.

The model holds no clock uncertainty. The block was signed off with 28 ps of
setup and 8 ps of hold uncertainty on every clock, and its checks were written
without it, so the uncertainty that you set on the chip's clocks is counted
once on the paths through the block's ports.

Exceptions left to the chip
---------------------------

The model is written from the functional constraints. The timer keeps the
false paths that start at the block's ports alone, and leaves out every
exception with ``-to`` or ``-through`` as well as the maximum delays. The
block's constraints hold no multicycle paths and no clock groups.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Exception in the block
     - What it covers
     - What the chip must constrain
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_en``, 0 and 0 in
       functional mode (1 and 1 in shift, 1 and 0 in capture)
     - The clock muxes and the clock control, so that one clock reaches each
       register. The model has no arcs at these pins and none for
       ``scan_clk``.
     - Hold both at 0 by case analysis in functional timing. Test modes are
       not in the model, so time shift and capture at the chip with the
       block flat, from ``dsv_guard_shift.sdc`` and ``dsv_guard_capture.sdc``
       and the SPEF view.
   * - ``set_max_delay`` of one period of the synchroniser's clock, with
       ``-ignore_clock_latency``, from ``rst_n`` (941 ps) and ``ring_rst_n``
       (4 ns)
     - The asynchronous resets, from the pin to the first stage of their
       synchronisers. The model times each instead as a clocked input, with
       a setup check against ``clk`` or ``ring_clk``.
     - If a reset comes from a source that is not synchronous to that clock,
       bound its path to the pin with ``set_max_delay -ignore_clock_latency``
       to the input budget (376 ps for ``rst_n``, 1.6 ns for ``ring_rst_n``),
       which takes the place of the model's setup check on that path.
   * - ``set_false_path -hold`` from ``rst_n`` and ``ring_rst_n``
     - Hold at the synchronisers' first stage. The model keeps it and has no
       hold check at these pins.
     - Nothing.
   * - ``set_max_delay`` of 941 ps with ``-ignore_clock_latency`` between
       ``clk`` and ``ring_clk``, both ways, and ``set_false_path -hold``
       between them
     - The register crossing inside the block. No port arc runs between the
       clocks, because every port is timed against one of them.
     - Nothing for the block. Keep ``clk`` and ``ring_clk`` asynchronous at
       the chip, as *Clocks and resets* describes.
   * - ``set_false_path`` from ``test_mode`` and ``scan_en``, and their
       virtual clock, in the flow's constraints only
     - The layout stages, where the test controls are left free. They are
       not in the hand-off constraints.
     - Nothing.

Scan test
=========

The block has full scan with 16 chains. Chains 0 to 14 hold the registers of
the core and chain 15 those of the ring domain, so that no chain crosses
between the clocks. The synchronisers and the clock control keep plain flops
and stay out of the chains (17 flops in run J). The core's view of
``ring_rst_n`` (``u_reg_ring.u_ring_rst_view``) is one of these
synchronisers. The core flops are cut into 15
stripes from west to east, one for each chain, and each chain runs up one
half of its stripe and down the other, so that it starts and ends near the
south edge. Chain k enters at ``scan_in[k]`` and leaves at ``scan_out[k]``
through a buffer placed beside its last flop. In the RTL ``scan_out`` is
tied to 0, because the chains are stitched in layout, so you take the chains
from the final netlist.

Every scan flop passes the complement of what it holds to the next, so a chain
inverts once per flop. The inverters that later steps put on the links come in
pairs in run J, so a chain of odd length delivers ``scan_in`` inverted at
``scan_out``.

==============================================  ======  ===========  =========
Chains                                          Domain  Flops        Inverted
                                                        (run J)
==============================================  ======  ===========  =========
0, 2, 4, 6, 8, 10, 12                           core    1,009 each   yes
1, 3, 5, 7, 9, 11, 13, 14                       core    1,010 each   no
15                                              ring    150          no
==============================================  ======  ===========  =========

In shift mode (``test_mode`` 1, ``scan_en`` 1) both domains shift on
``scan_clk``. In capture mode (``test_mode`` 1, ``scan_en`` 0) the on-chip
clock control gives the core exactly two ``clk`` pulses, the launch and the
capture, and the ring domain stays on ``scan_clk``. The clock control samples
``scan_en`` through a two-flop synchroniser on ``clk``, so ``clk`` must run
throughout test mode. The clock muxes have no glitch guard, so ``test_mode``
and ``scan_en`` change only while ``scan_clk`` is low.

Test mode holds both synchronised resets inactive. The two flops of the
core's view of ``ring_rst_n`` take the core clock in shift and capture as well
and sample ``ring_rst_n``, which test mode does not hold. With ``ring_rst_n``
high they hold 1 and the crossing's decision flops capture the values that the
patterns predict, while a low level makes them capture their reset values. The
tester must therefore hold ``ring_rst_n`` high from before ``test_mode`` rises
until test mode is left.

Every clock gate of the core takes ``scan_en`` as its test enable, so all of
them are open in shift mode and follow their functional enables in capture
mode. ``scan_en`` must therefore be held at 0 whenever ``test_mode`` is 0,
as the scan flops already require.

A test runs as follows.

1. With ``scan_clk`` low and ``scan_en`` low, raise ``test_mode``. The ring
   clock mux then moves the ring domain from ``ring_clk`` to ``scan_clk``, and
   the state of the ring domain is lost unless ``ring_clk`` is stopped as well.
2. Raise ``scan_en`` and shift as many ``scan_clk`` cycles as the longest
   chain holds flops.
3. Hold ``scan_clk`` low and drop ``scan_en``. Counting the first ``clk`` edge
   that samples ``scan_en`` low as edge 1, the launch and capture pulses are
   edges 4 and 5, one edge later when the first sample is metastable. The core
   clock then stays off until the next shift. The ring domain captures only on
   a ``scan_clk`` pulse that you give while ``scan_en`` is low.
4. Raise ``scan_en`` and shift the response out while the next pattern goes
   in, and repeat from step 3.
5. To leave test mode, drop ``scan_en`` and then ``test_mode`` with
   ``scan_clk`` low, and bring the block up again as in `Clocks and resets`_,
   because every flop holds shifted data.

Memory BIST
===========

Memory BIST runs March C- over all 13 macros at ``clk`` in functional mode. You
start it and read its result over the ring, one slice at a time. Once started,
a slice runs on its own, so you can start every slice and then poll each.

=======  ===============  ===========================================================================
Address  Register         Use in BIST
=======  ===============  ===========================================================================
0x001    ``CTRL``         [0] enable, which must be 0 for a start
0x002    ``STATUS``       [1] BIST busy
0x020    ``BIST_CTRL``    [0] start, write-only
0x021    ``BIST_STATUS``  [12:0] fail per macro, [16] done, [17] busy while March C- runs
=======  ===============  ===========================================================================

=========  ======================================  ==============================
Fail bit   Macro                                   Instance
=========  ======================================  ==============================
0 to 7     allow-list banks 0 to 7                 ``gen_bank[k].u_bank_ram.u_macro``
8          secret table                            ``u_secret_ram.u_macro``
9 to 12    stream buffer macros 0 to 3             ``gen_buf[k].u_buf_ram.u_macro``
=========  ======================================  ==============================

1. Write 0 to ``CTRL``. A start is refused with an error while the guard is
   enabled, or while BIST or a seed change runs.
2. Write 1 to ``BIST_CTRL``. The block finishes the frame that is open at the
   west edge, holds the edge, waits until every frame, verdict and pending
   insert has drained, and then takes every macro port.
3. Read ``BIST_STATUS`` until ``done`` is 1. The accepted start has cleared
   ``done`` and the fail bits, so the poll waits for this run, and the fail
   bits then name each macro that failed.
4. Wait for the clear that follows BIST, after which ``s_axis_tready`` rises.
   March C- leaves every key at zero, so load the keys again before you set
   ``CTRL.enable``.

A core reset during BIST stops it and leaves ``BIST_STATUS`` at 0. A ring
reset does not stop it.

Estimates
=========

The macro timing views of the kit are typical only, and the constraints
derate each macro's cell delays by 10% early and late at every corner
(*Haleakala-DSV guard*, section *Memories*). Every arc of the timing models
that passes through a macro is therefore an estimate, and so is the hold
margin at the macro inputs. The macro power in the drop analysis is
the figure stated for each macro (*Haleakala-DSV guard*, section *Power grid
and IR budget*) and not a characterised one.

The GDS holds the macros as empty black boxes with their pins, so the GDS
merge of the chip must bring their layout. The simulation models of the macros
in the kit are stubs or have other ports, so you simulate the netlist with the project's own
models (*Guard testbench*, section *Files*).
