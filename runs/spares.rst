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
release. The spare names begin with the prefix ``spare_prefix`` of
``flow/settings.tcl``, which the layout stages read as well.

==============================  ==============================================
Fault                           Meaning
==============================  ==============================================
input not tied                  a spare input that is open or on any net but
                                a tie net ``spare_c<k>_lo_<n>`` of its own
                                cluster, driven by that cluster's
                                ``TIELOx1_ASAP7_75t_R``
output connected                a spare output on any net
in use, not listed              a spare wired as in use that the used list
                                does not name, or any such spare where no
                                list is given
listed, not in use              a spare in the used list whose inputs are
                                all on its cluster's tie nets and whose
                                outputs drive nothing, or a listed name that
                                is no spare
in use, unfinished              a spare in use with an open input or without
                                a load
reach                           a logic cell farther than 25 um from the
                                nearest spare left of a type, or of any type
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
unparsed                        a line of the DEF, netlist, plan or used list
                                that the check could not read, or a missing
                                file
==============================  ==============================================

Scan nets are those of the ``scan_in``, ``scan_out`` and ``scan_en`` ports,
followed through buffers, and every net on a design flop's ``SI`` or ``SE``
pin. Clock nets are the DEF's clock nets, those of ``clk``, ``ring_clk`` and
``scan_clk``, and every net on a design cell's clock pin.

The check also reports, for each type, the count left, the count in use,
cell, area, and the worst and 95th-percentile distance from a logic cell to
the nearest spare of that type, then the same to the nearest spare of any
type and to the nearest cluster centre, and the spread of the clusters. Logic
cells are the placed standard cells less fill, tap and decap cells and the
spares' tie cells, and the spares are counted among them. Distances are
straight lines between cell centres. The reach of 25 um is the
specification's, and ``--reach`` gives another for a trial.

Spares in use
-------------

A metal-only ECO wires some spares into the design. The check takes a spare
as wired in use when one of its inputs is on a net other than its cluster's
tie nets, or when an output drives a load. The ECO's layout stage writes the
list of the spares that it uses, one instance a line under the header
``instance``, and you pass it as ``make spare-check SPARE_USED=FILE``
(``--used`` of the script). Both must name the same spares, and without a
list no spare may be wired, so the release layout is checked as before.

A spare in use keeps the master check and the comparison of the DEF with the
netlist, and the check lists the net on each of its pins in place of the
spare rules. Its inputs that stay on the tie nets, such as a flop's ``SE`` and
``SI``, are marked as tie nets there. The check then gives the spares left in
each cluster that the ECO uses, the reach of every type over the spares left,
with the spares in use counted as logic cells, and fails on the reach as for
the release. The spare list leaves the spares in use out, and its first line
gives their count.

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

The reach fails on a copy of run P's final DEF with the only XOR of cluster
30 moved to the north-west corner, and on run P itself with a lower reach::

    sed 's/- spare_c030_xor2_0 XOR2x2_ASAP7_75t_R + PLACED ( 72468 72090 )/- spare_c030_xor2_0 XOR2x2_ASAP7_75t_R + PLACED ( 5400 170100 )/' \
        build/dsv_guard/final/dsv_guard.def > build/xor_moved.def
    python3 scripts/spare_check.py build/xor_moved.def build/dsv_guard/final/dsv_guard.v
    spare check: FAIL 10 logic cells lie beyond the reach of 25 um from a spare of type xor2, the farthest _065155_ at 80.8, 62.8 um, 25.8 um away
    python3 scripts/spare_check.py build/dsv_guard/final/dsv_guard.def build/dsv_guard/final/dsv_guard.v --reach 22
    spare check: FAIL 89 logic cells lie beyond the reach of 22 um from a spare of type oa21, the farthest hold14095 at 2.4, 59.5 um, 24.2 um away
    spare check: FAIL 9 faults

Spares in use on a copy of run P
--------------------------------

ECO 2 has no layout yet, so the check was run on copies of run P's final DEF
and netlist in which ``scripts/spare_rewire.py`` wired five spares of cluster
22, the dense cluster 3 um from ``u_reg_ring.core_ready$_SDFFE_PP0P_``, roughly
as the ECO is to use them. Flops 3 and 2 take ``ring_rst_n`` in turn on
that flop's clock leaf, inverter 0 follows them, OA21 0 stands in front of
the flop's ``D``, and inverter 1 is put into the net behind its ``QN``. The
wiring is no reviewed netlist of the ECO, and the last inverter lands on a
scan link, which the check labels as a scan net::

    python3 scripts/spare_rewire.py build/dsv_guard/final/dsv_guard.def build/dsv_guard/final/dsv_guard.v \
        --spare spare_c022_flop_3 --input D=ring_rst_n --input CLK=clknet_leaf_227__014879_ \
        --output QN=eco_ring_view_0 --def-out build/eco_five/s1.def --netlist-out build/eco_five/s1.v
    python3 scripts/spare_rewire.py build/eco_five/s1.def build/eco_five/s1.v --spare spare_c022_flop_2 \
        --input D=eco_ring_view_0 --input CLK=clknet_leaf_227__014879_ --output QN=eco_ring_view_1 \
        --def-out build/eco_five/s2.def --netlist-out build/eco_five/s2.v
    python3 scripts/spare_rewire.py build/eco_five/s2.def build/eco_five/s2.v --spare spare_c022_inv_0 \
        --input A=eco_ring_view_1 --output Y=eco_ring_held --def-out build/eco_five/s3.def --netlist-out build/eco_five/s3.v
    python3 scripts/spare_rewire.py build/eco_five/s3.def build/eco_five/s3.v --spare spare_c022_oa21_0 \
        --input A1=_039655_ --input A2=eco_ring_held --output Y=eco_ready_d --load 'u_reg_ring.core_ready$_SDFFE_PP0P_:D' \
        --def-out build/eco_five/s4.def --netlist-out build/eco_five/s4.v
    python3 scripts/spare_rewire.py build/eco_five/s4.def build/eco_five/s4.v --spare spare_c022_inv_1 \
        --input A=_013119_ --output Y=eco_ready_n --load hold16134:A \
        --def-out build/eco_five/final/dsv_guard.def --netlist-out build/eco_five/final/dsv_guard.v
    make spare-check LEVEL=build/eco_five SPARE_USED=build/eco_five/used.csv -o build/eco_five/final/dsv_guard.def
    spare check: 5 spares wired as in use, 5 in the used list build/eco_five/used.csv
    spare check: used spare_c022_flop_2 (SDFHx1_ASAP7_75t_R): CLK on clock net clknet_leaf_227__014879_, D on net eco_ring_view_0, QN on net eco_ring_view_1, SE on tie net spare_c022_lo_6, SI on tie net spare_c022_lo_6
    spare check: used spare_c022_flop_3 (SDFHx1_ASAP7_75t_R): CLK on clock net clknet_leaf_227__014879_, D on net ring_rst_n, QN on net eco_ring_view_0, SE on tie net spare_c022_lo_9, SI on tie net spare_c022_lo_9
    spare check: used spare_c022_inv_0 (INVx1_ASAP7_75t_R): A on net eco_ring_view_1, Y on net eco_ring_held
    spare check: used spare_c022_inv_1 (INVx1_ASAP7_75t_R): A on net _013119_, Y on scan net eco_ready_n
    spare check: used spare_c022_oa21_0 (OA21x2_ASAP7_75t_R): A1 on net _039655_, A2 on net eco_ring_held, B on tie net spare_c022_lo_5, Y on net eco_ready_d
    spare check: spare_c022: 5 in use, left inv 6 of 8, oa21 3 of 4, flop 4 of 6, the other types whole
    spare check: 67 clusters untouched
    spare check: inv     INVx1_ASAP7_75t_R        286    2    0.044    12.51     23.8     15.2
    spare check: oa21    OA21x2_ASAP7_75t_R       143    1    0.102    14.59     24.2     15.7
    spare check: flop    SDFHx1_ASAP7_75t_R       214    2    0.365    78.00     21.6     14.7
    spare check: any                             1795    5            226.88     20.5     13.4  (farthest: u_reply_builder.pass_axis_tdata[210]$_DFF_P_ at 268.0, 148.1)
    spare check: pass: 1795 spares, 5 in use, and 360 tie cells in 68 clusters

The reach of each type is run P's, since cluster 22 is dense and keeps spares
of every type. The spare list holds 2,155 rows. The same copy fails where the
list and the wiring disagree:

======================================  =======================================
Run                                     Faults
======================================  =======================================
no used list                            all five wired as in use, no list given
inverter 2 listed for inverter 1        inverter 1 not listed, inverter 2
                                        listed and still tied
run P itself, inverter 0 listed         inverter 0 listed and still tied
inverter 0 wired with no load, listed   inverter 0 drives no load
list whose header is ``cell``           no header line, inverter 0 not listed
cluster 30's only XOR in use, listed    10 logic cells beyond 25 um of an XOR,
                                        the farthest 25.8 um away
======================================  =======================================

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

- The cluster spread is reported, not held, and four of run P's clusters
  are parted by the legalizer. The reach has been held since release 2.0's
  own checks, which passed without it; run P's farthest logic cell lies
  24.4 um from the nearest clock gate.
- The mode for spares in use has run on copies of run P wired by hand with
  ``scripts/spare_rewire.py``, not on ECO 2's layout, which does not exist
  yet, nor on a list written by its layout stage. It checks where the spares
  are wired, not what they compute, which is the equivalence check's task.
- ``scripts/spare_rewire.py`` writes a new net into the top module only and
  escapes every name that is no plain identifier, so a bit of a bus net
  would be written wrongly in the netlist.
- The scan nets are found by name and by pin, so a chain that joins through
  other cells than buffers and inverters is seen only at its ``SI`` pins.
