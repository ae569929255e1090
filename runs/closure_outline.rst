Closure at the specified outline
================================

Run I passed the whole sign-off on an outline that had been sized from the
synthesized netlist before the scan flops were swapped in, so its placed
design filled 57.1% of the core against the 54% of the specification. These
runs size the outline from what placement holds, rebuild the flow on it, and
close it again in every mode and corner. The RTL did not change. Every run
built all stages from synthesis with ``make gds power-libs`` on 8 threads.

Outline
-------

The floorplan now adds up the area that placement will hold: each flop that
the scan swap replaces at the area of its scan twin (looked up in the
libraries read, not a constant), the buffers at the 37 inputs that meet
logic, at the shift clock and at the 16 scan outputs, and the repair that
timing-driven placement keeps (3.7% of the cells, measured in run I). It then
cuts the rows around the macros, counts the taps, and sizes again until the
outline stays the same (two passes)::

    floorplan: synthesized cells 10002.4 um2, scan twins add 1114.9, buffers 4.0, placement repair 411.5
    floorplan: cells to place 11532.8 um2, macros 13728.3 um2
    floorplan: pass 1, die 270.540 x 180.360 um, taps 191.2 um2, cells, taps and macros fill 54.31% of the core
    floorplan: pass 2, die 271.350 x 180.900 um, taps 191.6 um2, cells, taps and macros fill 53.98% of the core
    floorplan: die 271.350 x 180.900 um (49087.2 um2), core 267.030 x 176.580 um

The die of 49,087 um² lies inside the specification's goal of 48,100 to
50,100 um². *Haleakala-DSV guard*, section *Floorplan*, derives it.
``scripts/check_floorplan.py`` now holds the placed utilization to one point
of 54%, and reports it to two decimals. On run I's placed layout it failed,
as it should::

    check_floorplan: FAIL: utilization 57.1% within 1.0 points of 54.0%

On run J's placed layout it passed at 54.02%.

Runs
----

=====  ===============  ===============================================  ===========================
Run    Commit           Change                                           Result
=====  ===============  ===============================================  ===========================
J1     08925d3          the new outline                                  placed 54.04%; timing-only
                                                                         sign-off passed slack,
                                                                         clocks, electrical
J2     ba74632          ``scan_en`` cut once in the flow constraints,    45 congested edges;
                        in every stage and in synthesis                  VDD 0.98%, VSS 1.06%
J2b    ba74632,         the same with the hot-spot measures off          VDD 2.69%: the "before"
       HOT_SPOTS=0                                                       layout (``runs/ir_hotspots.rst``)
J3     ba74632 + edits  first hot-spot fixes, doubled M6 straps          72 congested edges over the
                        widened                                          secret table; not adopted
J      b1c2175          hot-spot fixes (``runs/ir_hotspots.rst``)        SIGNOFF PASS
=====  ===============  ===============================================  ===========================

The flow's own figures of each run are in ``runs/timing.csv``.

The false path from ``scan_en``
-------------------------------

The false path from ``scan_en`` stood in three places (the stage reader, the
clock tree script after it reads the constraints again, and detailed
placement), and global placement timed ``scan_en`` against the virtual clock
``test_controls``. It now stands once, beside ``test_mode``'s, in the flow
section of the constraints, with its reason, so that synthesis and every
layout stage read the same exceptions. The earlier build that cut it in global
placement had overflowed global routing at the south pins (78 edges, one three
tracks over); at the new outline run J2 left 45 edges, none over two tracks,
and detailed routing finished clean.

Synthesis reads the same constraints, and its netlist moved with them: 70,328
cells against 70,218, and an ideal-clock worst path of -252 ps (parser
``option_entry3`` into ``queue0``/``queue1``) against -122 ps. Placement then
read -256 ps at SS in runs J2 to J3 and -20.24 ps in run J, and the flow
repaired all of it after the clock tree. The cell count of the specification's
size check is the synthesized one, 70,328 in run J (at most 102,000).

Placement
---------

.. image:: placement.png
   :width: 640

The picture is run J's legalized placement. The eight banks stand along the
north edge in mirrored pairs with their compare and write logic in the
channels between them, the hash ring fills its band in the south centre with
the secret table to its west beside the ring's entry, and the stream buffer's
two mirrored pairs stand in the east with the reply builder between them and
the east pins. The 297 west capture registers and the ready register are
placed at their pins by the flow (``global placement: 297 registers pinned to
the west edge``), in the first free sites of each pin's row.

Clock arrivals of the ring and core trees
-----------------------------------------

``make clock-arrivals`` read run J's final layout with the parasitics of its
sign-off run, one mode and corner a session. The mean arrivals of the core
tree's and the ring tree's registers, in ps:

=======  ======  ==========  ==========  ==============
Mode     Corner  Core tree   Ring tree   Ring - core
=======  ======  ==========  ==========  ==============
shift    SS      345.6       355.8       +10.2
shift    TT      262.7       272.9       +10.2
shift    FF      215.7       224.5       +8.8
capture  SS      380.9       355.8       -25.1
capture  TT      284.5       272.9       -11.6
capture  FF      229.5       224.5       -5.0
=======  ======  ==========  ==========  ==============

In shift both trees run on ``scan_clk``, and the ring tree lands 9 to 10 ps
after the core tree at every corner, so the corner at which the flow aims
its delay makes no difference: the offset comes from the placement estimates
at the clock tree against the extracted wires, and from the 20 ps step of one
delay buffer. In capture the core runs on ``clk`` and the ring on
``scan_clk``, whose trees are not meant to match.

The smallest shift hold margins at FF with a ring register on them are the
two directions of the crossing: ``u_core_sync/meta[1]`` (from the core's
``ack``, 11.6 ps) and the ring inputs (``in_data[25]``, 11.8 ps). Moving the
ring tree earlier helps the first and costs the second, and later the
reverse, so no aim gives margin back; the worst shift hold at FF (9.2 ps) is
a scan path inside the verdict controller, which the ring tree does not
touch. The delay was left as it is.

Whole sign-off of run J
-----------------------

Run: ``signoff run signoff/dsv_guard.toml --record`` (signoff 1.6d) on run
J's layout, in a clone of commit ``b1c2175`` with the limits that carry the
die area goal. Verdict: SIGNOFF PASS, 28 groups passed; frozen, antenna,
rebuilt, levels and faults not applicable, and the record not compared since
this run wrote it (``runs/signoff.csv``, generated by that command).

=======  ======  =========  =========
Mode     Corner  Setup WNS  Hold WNS
                 (ps)       (ps)
=======  ======  =========  =========
func     SS      37.4       21.7
func     TT      138.7      15.7
func     FF      176.4      8.0
shift    SS      243.0      24.0
shift    TT      433.7      15.7
shift    FF      544.8      9.2
capture  SS      37.4       21.7
capture  TT      138.7      15.7
capture  FF      176.4      9.2
=======  ======  =========  =========

No end misses setup or hold, so TNS is 0 in every mode and corner. Excerpts::

    setup/func/SS 0.037384 ns (at least 0), u_dns_parser.name_table2[269]$_DFF_P_/QN
        to u_dns_parser.name_position[7]$_SDFFE_PP0P_/D
    hold/func/FF 0.007989 ns (at least 0), pass_axis_tready to u_reply_builder.pass_axis_tvalid$_SDFF_PP0_/D
    hold/shift/FF 0.009231 ns (at least 0), u_verdict_ctrl.gen_entry[4].fields[153]$_DFF_P_/QN
        to u_verdict_ctrl.gen_entry[5].fields[153]$_DFF_P_/SI
    slew/func/TT 48.235 ps (at most 60), u_cookie_hash/gen_stage[0].gen_head.u_stage.out_state[85]$_DFF_P_/CLK;
        0 of 15310 pins over
    port_skew/func/SS/clk 0.021427 ns (at most 0.04705), ... 0 of 965 port registers over
    drop/VDD 0.93271 % (at most 2.4), 6.53 mV at clkbuf_leaf_4__014777_ (260.766, 75.87)
    drop/VSS 1.017 % (at most 2.4), 7.12 mV at u_reply_builder.u_gate_pass.u_icg (265.41, 123.66)
    power total 72.44 mW on the run test=workload, mode func, corner TT
    goals die_area_um2 49087 (at least 48100, at most 50100)
    size cells 70179 cells (at most 1.53e+05), buffers and ties aside; 102000 planned
    mutants all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)

The run's figures: die 49,087 um², core 47,152 um², cell area 12,221 um²,
wire length 760,830 um, 70,315 cells after synthesis, 72.44 mW. The routed
layout fills 55.44% of the core without fill, with SLVT cells at 12.3% of
82,622 (``scripts/check_floorplan.py --routed``).

The project's own checks ran on the same database: the scan flush of all 16
chains of the final netlist passed (17,184 bits compared), the four-state
check passed (686 ``clk`` and 166 ``ring_clk`` cycles without an unknown
output), the routed floorplan check passed, and ``make views views-check``
wrote every view and read each back (the LEF, 22 model arcs at FF within
3 ps, the three SDC files with nothing unmatched, the SPEF with every loaded
net annotated).

Weak points
-----------

- Global routing still leaves congested gcell edges (50 in run J, none more
  than two tracks over), most of them in the gcell column along the secret
  table's pin edge, and detailed routing clears them. A soft placement
  blockage beside the pins did not help (53 against 45) and was dropped.
- The placement repair share in the outline (3.7%) was measured on run I. A
  netlist that places with much more or less repair would land away from
  54%, which the floorplan check would then show.
- Synthesis reads the flow constraints, so the change to ``scan_en``'s false
  path moved its netlist (70,315 cells against 70,205 in run I).
