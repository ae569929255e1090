Timing models with the block's derates
======================================

The hand-off timing models of run J gave the chip output arcs about 5% faster
than the block's sign-off, and they were written from an extraction of their
own. These runs found where the derates were lost, moved the views onto
sign-off's parasitics, and compared every port group at SS, TT and FF. They
used a copy of run J's ``synth/``, ``final/`` and ``power_lib/`` on 4 threads,
with the parasitics of the release run's sign-off, at commit ``0279cae``::

    make views views-check THREADS=4 VIEWS_SPEF_DIR=/var/cache/dsv/signoff/report/parasitics \
        -o build/dsv_guard/final/dsv_guard.def -o build/dsv_guard/final/dsv_guard.gds

The two ``-o`` options keep make from rebuilding the final layout, because
the copy holds no stage before it. The views folder was removed first, so
every view, the activity included, was written again (2 minutes).

Causes
------

``write_timing_model`` was run at SS on the routed block twice in one
session, with the functional constraints and their derates, and again after
``unset_timing_derate``. The flat timing of ``pass_axis_tvalid`` moved by the
derates, but its clock-to-output arc in the model stayed the same, while the
setup and hold checks moved::

    pass_axis_tvalid, flat arrival late/early    with derates 657.61 / 553.87 ps
                                                 without      626.29 / 583.02 ps
    pass_axis_tvalid, model's late arc (1st row) with derates 591.69 602.13 668.63 743.55 893.34
                                                 without      591.69 602.13 668.63 743.55 893.34
    s_axis_tvalid, model's setup/hold (1st entry) with derates -192.01 / 270.96 ps
                                                 without      -215.27 / 247.17 ps

The writer derates its checks, but not its clock-to-output arcs nor the
insertion delay arcs of ``clk`` and ``ring_clk``. It also leaves the clock
uncertainty out: a model written with the 28 ps and 8 ps set to 0 had the
same checks as one with them. The old model check had hidden the lost
derate, because it set the global derate on the model's cell as well.

The views' own extraction used the kit's rules as they stand, while sign-off
sets the resistance of each via layer before it extracts. On their own
parasitics the views' session read 23.0 ps of functional setup slack at SS,
where sign-off read 37.4 ps.

Fixes
-----

- The views copy sign-off's ``SS.spef``, ``TT.spef`` and ``FF.spef`` from
  ``VIEWS_SPEF_DIR``, which ``make signoff`` sets to its own run's folder.
  Without them make stops (``views: FAIL no sign-off parasitics
  .../SS.spef``). The SDC views and the models are written with them.
- After the writer, each model's clock-to-output and insertion delay tables
  are multiplied by the global derate, 1.05 on the late arcs and 0.95 on the
  early ones (``scripts/derate_model.py``). First the session holds the
  derated arrival at every output to exactly those factors, since a macro on
  an output's path would need its own 10%. All 644 outputs scaled exactly, at
  every corner.
- The model check times every clocked port of each group, late and early, at
  all three corners. The block side has sign-off's parasitics and all of the
  block's derates. The model side sets the chip's global derate and holds the
  block's instance at 1.0, as *dsv_guard chip integration* asks of the chip.
  Both sides get the false paths that start at ports alone, because the model
  keeps those (no hold check at ``rst_n`` and ``ring_rst_n``).

Results
-------

The views' session now reads 35.0, 137.5 and 176.2 ps of functional setup
slack at SS, TT and FF, against sign-off's 37.4, 138.7 and 176.4 ps. The
parasitics are the same now. Sign-off reads its own copies of the kit's
sequential libraries, whose clock-gate cells differ from the kit's, and the
remaining 2.4 ps at SS was not traced further.

The table gives the largest difference of model slack less block slack in
each group, for run J's models, for the writer's model before the scaling,
and for the models that ``make views`` now writes. Every model was read
against the same flat block with sign-off's parasitics. Early arcs of the
resets are untimed on both sides.

======  ==========  =====  ========  ========  ========  ==================================
Corner  Group       Arcs   Run J     Writer's  Now       Largest now at
                           (ps)      (ps)      (ps)
======  ==========  =====  ========  ========  ========  ==================================
SS      west data   592    3.32      0.08      0.08      ``s_axis_tdata[94]`` late
SS      west ready  2      26.12     26.43     -0.80     ``s_axis_tready`` early
SS      east        1192   39.02     31.98     1.85      ``pass_axis_tready`` late
SS      ring        132    33.12     28.18     1.98      ``ring_in_data[19]`` late
SS      timer       64     17.83     1.98      1.98      ``sec_time[31]`` late
SS      scan        64     38.55     34.85     1.98      ``scan_in[5]`` late
SS      reset       2      -2.04     0.42      0.42      ``ring_rst_n`` late
TT      west data   592    3.24      0.08      0.08      ``s_axis_tdata[94]`` late
TT      west ready  2      20.13     19.39     -0.56     ``s_axis_tready`` early
TT      east        1192   28.27     22.21     1.85      ``pass_axis_tready`` late
TT      ring        132    23.67     20.18     1.98      ``ring_in_data[7]`` late
TT      timer       64     17.81     1.98      1.98      ``sec_time[7]`` late
TT      scan        64     27.40     25.09     1.97      ``scan_in[5]`` late
TT      reset       2      -2.22     0.43      0.43      ``ring_rst_n`` late
FF      west data   592    2.92      0.08      0.08      ``s_axis_tdata[17]`` late
FF      west ready  2      16.47     15.34     -0.45     ``s_axis_tready`` early
FF      east        1192   22.44     17.32     1.86      ``pass_axis_tready`` late
FF      ring        132    17.76     15.57     1.99      ``ring_in_data[7]`` late
FF      timer       64     15.68     1.98      1.98      ``sec_time[7]`` late
FF      scan        64     20.43     20.08     1.98      ``scan_in[5]`` late
FF      reset       2      -2.16     0.43      0.43      ``ring_rst_n`` late
======  ==========  =====  ========  ========  ========  ==================================

The check allows 3 ps. The largest difference on the new models is 1.99 ps,
on input setup checks, and the smallest that a missing output derate gives is
13.3 ps at FF. The read-back ended::

    views check model ss: pass, 2050 arcs within 3.0 ps
    views check model tt: pass, 2050 arcs within 3.0 ps
    views check model ff: pass, 2050 arcs within 3.0 ps
    views check spef: 65 drivers without parasitics, 65 of them driving no load, 0 partly annotated

Checks seen to fail
-------------------

Each was run once on a bad input and failed:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Result
   * - SS model with the late arc of ``pass_axis_tvalid`` raised by 10 ps
       (``VIEWS_CHECKED`` on a copy)
     - ``views check model ss: FAIL pass_axis_tvalid late block 283.39 model
       273.40 difference -9.99``
   * - The writer's models before the scaling
     - 1,288 output arcs fail at each corner, by 22.4 to 34.9 ps at SS, 16.8
       to 25.1 at TT and 13.3 to 20.1 at FF
   * - FF model read without the instance's derate of 1.0 (a copy of the
       check script)
     - 1,288 output arcs fail, 12.7 to 21.1 ps too slow
   * - Functional constraints with a late derate of 1.2 on the buffer before
       ``pass_axis_tvalid``
     - ``views ss: FAIL derate ratio of pass_axis_tvalid max 1.0689``
   * - SS model without the early arc of ``pass_axis_tvalid``
     - ``derate model: FAIL 1 pins without both an early and a late arc``
   * - ``VIEWS_SPEF_DIR`` naming a missing folder
     - ``views: FAIL no sign-off parasitics .../SS.spef``

Open
----

- ``make signoff`` was not run with these changes, so the views were not
  built in a clean clone from its own sign-off output. The rule that passes
  its folder was only seen to fail on a missing one.
- The SDC views are written at SS with sign-off's parasitics but the kit's
  libraries, and they take the mean clock arrival from a different register
  (``u_reply_builder.pass_axis_tdata[62]``) than sign-off's constraints did
  (``u_verdict_ctrl.gen_entry[1].fields[114]``). The port budgets of the two
  were not compared.
- Only the functional mode has a model. Shift and capture are timed at the
  chip with the block flat.
