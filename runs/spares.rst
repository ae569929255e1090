Spare cells
===========

Release 2.0 carries spare clusters in its base layers, placed by the spares
stage of the flow after global placement and legalized with the design
(*Haleakala-DSV guard*, section *Spare cells*). The cell mix of a normal and a
dense cluster is ``flow/spare_cells.csv``.

Checking the spares
-------------------

``make spare-check`` reads the final DEF, the final netlist and the plan, and
fails on any of the faults below. It runs in ``make own-checks`` for the
release.

==============================  ==============================================
Fault                           Meaning
==============================  ==============================================
input not tied                  a spare input that is open or on any net but
                                a tie net ``spare_c<k>_lo_<n>`` of its own
                                cluster, driven by that cluster's
                                ``TIELOx1_ASAP7_75t_R``
output connected                a spare output on any net
scan or clock                   a spare pin on a scan-in, scan-enable,
                                scan-out or clock net (named as such in the
                                message)
master                          a spare whose cell is not the plan's, or a tie
                                cell that is not ``TIELOx1_ASAP7_75t_R``
plan type missing               a type of the plan with no spare in the layout
cluster set                     a cluster whose counts match neither the
                                plan's normal nor its dense column
DEF and netlist                 a spare or tie cell in one and not the other,
                                or a different cell or pin connection
unparsed                        a line of the DEF, netlist or plan that the
                                check could not read, or a missing file
==============================  ==============================================

Scan nets are those of the ``scan_in``, ``scan_out`` and ``scan_en`` ports,
followed through buffers, and every net on a design flop's ``SI`` or ``SE``
pin. Clock nets are the DEF's clock nets, those of ``clk``, ``ring_clk`` and
``scan_clk``, and every net on a design cell's clock pin.

The check also reports, for each type, the count, cell, area, and the worst
and 95th-percentile distance from a logic cell to the nearest spare of that
type, then the same to the nearest spare of any type and to the nearest
cluster centre, and the spread of the clusters. Logic cells are the placed
standard cells less fill, tap and decap cells and the spares' tie cells, and
the spares are counted among them. Distances are straight lines between cell
centres.

On a pass the check writes the spare list,
``build/dsv_guard/final/dsv_guard.spares.csv``, which ``make views`` copies
into the hand-off views. Its first line names its generator, and each row
gives the instance, type, cell, cluster, the placement origin in um and the
orientation, tie cells included. A failing layout gets no list.

``make spare-picture`` draws ``runs/spares.png``: logic cells in grey, macros
darker, spare and tie cells in blue, and a frame 1.5 um outside each
cluster's cells, orange for a normal cluster and red for a dense one.

Release 2.0, run P
------------------

The release layout, run P (commit ``1af7838``, built again from a clean
checkout of ``d2c4cca``), passes the check::

    make spare-check
    spare check: 1800 spares and 360 tie cells in 68 clusters
    spare check: any                             1800            227.80     20.5     13.4  (farthest: u_reply_builder.pass_axis_tdata[210]$_DFF_P_ at 268.0, 148.1)
    spare check: cluster    68 clusters (4 dense), worst 22.5 um, 95% 15.7 um to the nearest cluster's centre
    spare check: cluster spread: median 3.4 um from a cluster's centre to its farthest cell; widest spare_c054_tie_3 38.1 um, spare_c064_inv_3 29.1 um, spare_c047_flop_1 23.4 um
    spare check: spares: 1800 of 87054 logic cells (2.07%), 227.8 of 12749.8 um2 (1.79%)
    spare check: pass: 1800 spares and 360 tie cells in 68 clusters

The nearest spare of each type lies within 21.6 to 24.4 um of every logic
cell (``runs/release2.rst`` gives the table). The hash ring's region now holds
seven clusters, which join the ring's placement group. The widest clusters
are parted by the legalizer on the full rows of a bank channel or beside the
stream buffer. Every spare is tied again to the nearest tie cell of its
cluster after legalization, within 4.6 um.

A copy of run P's final DEF with one NAND input taken off its tie net fails::

    sed 's/ ( spare_c010_nand2_1 B )//' build/dsv_guard/final/dsv_guard.def > build/open_p/final/dsv_guard.def
    cp build/dsv_guard/final/dsv_guard.v build/open_p/final/
    make spare-check LEVEL=build/open_p -o build/open_p/final/dsv_guard.def
    spare check: FAIL spare_c010_nand2_1 input B is open
    spare check: FAIL spare_c010_nand2_1 pin B is on spare_c010_lo_1 in the netlist and on no net in the DEF
    spare check: FAIL 2 faults

``runs/spares.png`` is drawn from run P by ``make spare-picture``.

The build of commit 9614607
---------------------------

The spares stage's build of commit ``9614607``, with the present plan,
passes the check::

    make spare-check LEVEL=build/spares_9614607 -o build/spares_9614607/final/dsv_guard.def
    spare check: 1700 spares and 340 tie cells in 65 clusters
    spare check: any                             1700            215.14     34.1     20.0  (farthest: u_cookie_hash/gen_stage[4].gen_body.u_stage.out_state[194]$_DFF_P_ at 155.2, 40.6)
    spare check: cluster    65 clusters (3 dense), worst 35.5 um, 95% 21.0 um to the nearest cluster's centre
    spare check: cluster spread: median 3.3 um from a cluster's centre to its farthest cell; widest spare_c004_xor2_0 39.0 um, spare_c025_icg_0 32.4 um, spare_c020_flop_2 11.2 um
    spare check: spares: 1700 of 88103 logic cells (1.93%), 215.1 of 12762.5 um2 (1.69%)
    spare check: list of 2040 cells in build/spares_9614607/final/dsv_guard.spares.csv
    spare check: pass: 1700 spares and 340 tie cells in 65 clusters

Its reach falls short of the plan's, although it holds no fault that the
check fails on:

=====================================  ============================  ==========
Figure                                 Build of ``9614607``          Plan
=====================================  ============================  ==========
Spares, share of logic cells           1,700, 1.93%                  about 2%
Spares, share of logic area            1.69%                         under 2%
Worst distance to a spare, any type    34.1 um                       25 um
Worst cluster spread                   39.0 um (``spare_c004``)      about 3 um
=====================================  ============================  ==========

The farthest logic cells lie inside the hash ring's region (x 122.7 to
189.6 um, y 2.2 to 76.6 um), which holds no spare, since the region is kept
for the ring's own cells. The clusters seeded there stand along its edges,
and single cells of them went far: ``spare_c004_xor2_0`` 39 um from its
cluster's centre, ``spare_c025_icg_0`` 32 um.
The picture of this build showed the empty region in the south centre, with
the long frames of those two clusters; ``runs/spares.png`` is now run P's.

An earlier build of the stage, made with the plan's earlier counts of 21 and
41 cells a cluster (1,425 spares), failed the check on all 65 clock gates::

    spare check: FAIL spare_c000_icg_0 is ICGx1_ASAP7_75t_R, where the plan gives ICGx2_ASAP7_75t_L

They were ``ICGx2_ASAP7_75t_L`` in its detailed placement and
``ICGx1_ASAP7_75t_R`` from its clock tree stage on. The build of ``9614607``
keeps ``ICGx2_ASAP7_75t_L`` through every stage.

Seen to fail
------------

The pass and the failure with one open input were run on a copy of the final
layout and netlist of commit ``e917649``, which has no spares stage, with 24
clusters of the present plan added to the DEF and the netlist (725 spares, 77
tie cells). The copy passes::

    make spare-check LEVEL=build/spares_added -o build/spares_added/final/dsv_guard.def
    spare check: pass: 725 spares and 77 tie cells in 24 clusters

With the ``B`` pin of one NAND taken off its tie net in the DEF, the check
fails on the open input and on the netlist's difference::

    sed 's/ ( spare_c004_nand2_1 B )//' build/spares_added/final/dsv_guard.def > build/open_input/final/dsv_guard.def
    cp build/spares_added/final/dsv_guard.v build/open_input/final/
    make spare-check LEVEL=build/open_input -o build/open_input/final/dsv_guard.def
    spare check: FAIL spare_c004_nand2_1 input B is open
    spare check: FAIL spare_c004_nand2_1 pin B is on spare_c004_lo_3 in the netlist and on no net in the DEF
    spare check: FAIL 2 faults

The layout of ``e917649`` itself fails with every plan type missing::

    make spare-check -o build/dsv_guard/final/dsv_guard.def
    spare check: FAIL plan type inv (INVx1_ASAP7_75t_R) has no spare in the layout
    ...
    spare check: FAIL the layout holds no spare cells
    spare check: FAIL 11 faults

A spare flop's ``CLK`` moved onto a clock leaf, a flop's ``SI`` onto
``scan_in[0]``, a clock gate's ``SE`` onto ``scan_en``, an inverter output
on its tie net, a buffer of another cell, an inverter left out of the
netlist and a line that is no DEF each failed as well, in one run.

Open
----

- The reach of 25 um and the cluster spread are reported, not held. The
  build of ``9614607`` missed both in the hash ring's region; run P meets the
  reach, and four of its clusters are parted by the legalizer.
- The scan nets are found by name and by pin, so a chain that joins through
  other cells than buffers and inverters is seen only at its ``SI`` pins.
