=============
Design review
=============

The architecture of the guard was reviewed before design work by readers who
had no part in it, working concrete cases through it and recomputing its
budgets. Every fault below was shown with its failing case, and the
architecture was fixed before the RTL was written. Rows R1 to R15 come from
the first review, rows S1 to S5 from a second review of the fixed
architecture, and rows P1 to P11 from the review of release 3.0's power plan. *Haleakala-DSV guard* and *dsv_guard ports and registers* carry
each fix. A bench run is named by its ``+test=`` argument, and the case within
it by the name that the testbench gives it: a task, a note that the run prints,
or the message of a check. A row that no bench run can show names the flow or
sign-off check that covers it, and says so where nothing does.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With a fresh-cookie job issued beside every verification, four-beat
       valid-cookie queries every 4 cycles at 6 stages settle at one query
       per 8 cycles, which halves the rate and the virus activity.
     - serious
     - The fresh job goes beside the verification only on an idle ring with no
       job waiting, and a waiting first job always takes a free slot first.
     - ``+test=workload`` (``FIGURE hash_interval_cycles`` against its limit of
       4.0, and the check of ``hash_jobs`` against the number of queries),
       ``+test=latency`` (task ``isolated``, each failing server cookie such as
       "forged server cookie, T = now" within 34 cycles and with the hash jobs
       that the rules predict for an idle ring)
   * - R2
     - A flood of 98-byte queries with a forged server cookie in the window
       needs two jobs each, so 6 stages serve 132.8 Mpps against about
       212 Mpps offered.
     - serious
     - None in the ring. The throughput target names 96-byte queries, which
       need one job. The rate of each query class is stated, the west edge
       holds the classifier back, and the verification hash is reused where
       it equals the fresh one.
     - ``+test=forged`` (``FIGURE forged_interval_cycles`` against its limit of
       8.0, every frame checked in arrival order and delivered before the drain
       "forged flood" ends, counters "after the forged flood"),
       ``+test=latency`` ("forged server cookie, T = now", whose reused hash
       counts one job)
   * - R3
     - The kit's macro timing views charge 1.345 pJ per clock edge, and
       sign-off adds the stated macro power on top, so the virus run counts
       about 48 mW from the views plus 26.3 mW, where 26.3 mW is meant.
     - serious
     - The flow writes a run-time copy of each macro view without internal
       power, outside the repository, and sign-off uses it.
     - No bench test. ``make power-libs`` writes each macro's view for power
       and prints the internal power groups and leakage it removed, and
       sign-off's power of the virus run counts each macro at 2.5, 1.5 or
       1.2 mW.
   * - R4
     - BIST started while frames pass through the disabled guard, or during
       the post-reset clear, shares macro ports with frames and the sweep.
       After March C- every way reads as a live entry and every key is zero.
     - serious
     - BIST is accepted only while disabled, holds the west edge, drains,
       stops sweep and clear and then owns the macros. It ends with a clear,
       and the guard stays disabled until the keys are loaded again.
     - ``+test=bist`` ("BIST start while the guard is enabled" refused, "BIST
       start with a frame open", the refusals while BIST runs, "ingress took a
       beat while BIST was busy", "traffic after BIST" with the guard disabled,
       "cookie under the zero key", "core reset during BIST", "BIST right after
       a core reset" during its clear), both ``+test=bist_stuck`` runs (the fail
       bits of the banks and buffers, then of the secret table, exactly), which
       sign-off also runs on the final netlist
   * - R5
     - A core reset in beat 3 of a 6-beat frame lets beat 3 in, and after the
       clear the classifier's beat 4 is parsed as the start of a frame. An
       east frame stops without ``tlast``.
     - serious
     - ``s_axis_tready`` falls before the logic enters reset (see S3). After
       the clear the west edge drops beats up to the first ``tlast`` and
       counts them. East receivers share ``rst_n``, and the cut frame is
       stated.
     - ``+test=resets`` ("core reset in mid-frame", with the rest of "frame cut
       by the reset" counted in ``discarded_beats`` and a "host frame stalled at
       the east edge" cut, and "core reset at a frame boundary", where "first
       frame after the reset" is offered before ``s_axis_tready`` rises, taken
       in its first high cycle and discarded whole)
   * - R6
     - The ring has no ready. A request in the first ``ring_clk`` cycle after
       ``ring_rst_n`` rises is dropped while the synchronised reset holds,
       and a reset of one node drops flits passing to later slices.
     - serious
     - ``ring_rst_n`` is ring-wide. Nodes ignore flits for 3 cycles after
       release, the master sends nothing then and keeps a timeout, and the
       crossing survives a reset of either side alone.
     - ``+test=resets`` ("ring resets in mid-access" with ``ring_abandoned_access``
       on a read and a write, ``ring_window_check`` with a write in the quiet
       window dropped and a read in the next cycle answered, "ring accesses
       during a core reset", and a core reset that meets an access in its
       crossing). The ring-wide reset is wired outside the block and has no test.
   * - R7
     - After a seed write, an address that XORs to a live entry under the new
       seed matches that entry without proving anything.
     - serious
     - The seed is writable only while disabled, and its write runs the clear.
     - ``+test=registers`` ("seed writes", with "SEED write while the guard is
       enabled" refused and, after a seed change while disabled, "source listed
       before the seed change" no longer listed)
   * - R8
     - The post-reset clear took 512 cycles under the two-cycle access rule.
     - minor
     - The clear only writes, one row a cycle, 256 cycles.
     - Every run (the bench fails when ``s_axis_tready`` is high within 256
       cycles of ``rst_n`` rising, and "power-on clear" fails when it is still
       low 356 cycles after), ``+test=resets`` (the same after each core reset,
       "clear after a core reset")
   * - R9
     - The secret macro has no write mask, so loading one slot overwrote the
       other.
     - minor
     - Read, merge and write of the row in two free cycles.
     - ``+test=registers`` (task ``staged_key_check``, a ``KEY_WRITE`` into one
       slot of tenant 18 and then valid cookies of six tenants in both slots,
       "after a KEY_WRITE of tenant 18"), ``+test=resets`` (task
       ``key_writes_cut``, 48 ``KEY_WRITE`` accesses into slot 1 of tenant 18
       under back-to-back queries, then both slots of six tenants)
   * - R10
     - Reading the secret row at beat 0 made every waiting query hold 256
       bits, about 3,800 flops under a burst.
     - minor
     - The row is read when the last beat is accepted, and only the tenant
       waits.
     - ``+test=latency`` (every isolated query within 34 cycles with the row
       read at the last beat). The flops saved have no test.
   * - R11
     - The east edge needs 596 pins, not 594.
     - minor
     - Corrected.
     - No bench test. ``make ci-flow`` and ``make routed-check``, floorplan
       check "east edge holds 596 pins, planned 596"
   * - R12
     - The virus loads each bank with 1/16 access per cycle, not 0.25.
     - minor
     - Corrected, and the full-rate sweep fills the rest of each bank.
     - ``+test=workload`` (the interval of 4.0 met with ``SWEEP_INTERVAL`` 1,
       the full rate). The bank conflicts are printed and not checked, and
       the figure of 1/16 has no test of its own.
   * - R13
     - With 15 bumps VDD takes all four corners, and the VSS corners, 70 to
       80 um from a VSS bump, see about 1.65 times that rail's drop.
     - minor
     - The corner strips have their own line in the IR budget, with wider
       straps and no high-activity logic.
     - No bench test. Sign-off's static drop check of the virus run on each
       rail
   * - R14
     - M6 and M8 are both horizontal, so the meshes met only through via
       stacks.
     - minor
     - Sparse vertical M7 straps join M6 to M8 at legal cut pitches.
     - No bench test. Sign-off's DRC and its static drop check of the virus
       run
   * - R15
     - Hold into the macros at FF needs about 4,000 buffers over 1,936
       inputs, missing from the cell estimate.
     - minor
     - Budgeted in the floorplan, and macro clock pins hang on the register
       tree.
     - No bench test. Sign-off's hold check at FF in every mode
   * - S1
     - BIST started in the middle of an ingress frame holds ready low, so the
       frame never ends and the drain waits forever.
     - serious
     - On a BIST request the west edge accepts until the open frame's
       ``tlast`` and then holds and drains, or holds at once when no frame is
       open.
     - ``+test=bist`` ("BIST start with a frame open", whose rest must be taken
       within 100 cycles)
   * - S2
     - With accesses open at several nodes, one node's response can land on
       a flit that it is forwarding.
     - serious
     - One access outstanding on the whole ring, as a stated master rule, with
       a timeout longer than the slowest response of any node.
     - ``+test=registers`` (task ``ring_busy_check``, "request to a busy node",
       where the second of two back-to-back requests gets no response and has
       no effect). The rule binds the master outside the block, and neither it
       nor the timeout has a test.
   * - S3
     - Gating ``s_axis_tready`` with the raw asynchronous reset makes it fall
       inside the classifier's setup window.
     - serious
     - ``s_axis_tready`` comes straight from its flop, which the synchronised
       reset clears one cycle before the same reset reaches the logic behind
       the port.
     - Every run (the bench fails when ``s_axis_tready`` is still high 3
       cycles after ``rst_n`` falls), ``+test=resets`` ("core reset in
       mid-frame"), and sign-off's timing of ``s_axis_tready`` against its 65%
       budget, with no exception on the west edge
   * - S4
     - An insert still pending when the seed changes is written under the new
       seed and admits an address that proved nothing.
     - serious
     - A seed write holds the west edge at a frame boundary, drains every
       frame, verdict and pending insert, and only then takes the seed and
       runs the clear.
     - ``+test=registers`` ("seed change with frames in flight", where "query
       in flight at the seed change" is admitted and its source, "source
       admitted before the seed change", is no longer listed afterwards)
   * - S5
     - Reusing the verification hash as the fresh cookie returns an invalid
       cookie when the query's reserved bytes are not zero.
     - serious
     - The verification hash is reused only when ``T`` equals ``now``, the
       epoch is the current one and the reserved bytes are zero.
     - ``+test=cases`` (case ``basic``, "forged hash, T = now, reserved 00 00
       01"), ``+test=latency`` ("forged server cookie, T = now, reserved set",
       two hash jobs)
   * - P1
     - The levers of the power plan add up to 7.0 mW, while 73.1 to 65.8 mW needs 7.3 mW, and the plan said they reached it.
     - serious
     - The plan now gives the sum as short of the target, adds the repair of failing paths only (release 2.0's repair after global routing swapped 9,088 cells' threshold on paths that met), and names the clock tree and the hold buffers as where the rest is sought.
     - Sign-off's ``power_mw`` on the release's final layout against its goal of 65.8 mW, and the estimate of each lever in ``runs/power_recovery.rst``
   * - P2
     - The hash message lever counted 800 flops stopped, but at full rate the words must still load in 3, 7 and 11 of 20 slot passes, which stops 552 of them.
     - minor
     - The plan counts 552 stopped flops at their measured 1.95 uW with data moving, less the 15 new gates.
     - The estimate of the hash lever in ``runs/power_recovery.rst``
   * - P3
     - The estimates left out the new gates' own power, and a four-bit set or a counter's low half that counts in most cycles (``sweep_accesses``) gains nothing from a gate.
     - minor
     - A set gets a gate only where its stopped bits outweigh a running gate (about 2.1 uW), and the busy counters' low halves keep their mux.
     - The estimate of the gating lever in ``runs/power_recovery.rst``, from the gate count of the synthesized netlist
   * - P4
     - *dsv_guard ports and registers* gave every bank access two cycles of the port, while the specification holds a missing lookup for one, so the two give different sweep rates in the virus.
     - minor
     - *dsv_guard ports and registers* now gives the specification's port rule: the read and the write hold the port, a missing lookup one cycle, a hit or an insert two.
     - ``+test=workload`` (the accesses at each bank's pins against ``S``)
   * - P5
     - The plan did not say that release 3.0 keeps the ring reset view of release 2.1, which existed only as metal, so a new synthesis would bring back release 2.0's power-on fault.
     - serious
     - The view is folded into the RTL as a synchroniser out of the chains, and the test section gives how it stands in test mode.
     - ``make ring-reset`` (11 cases on the RTL, the synthesized and the final netlist), ``+test=resets``
   * - P6
     - A mutant that widens a data-gating enable changes no port and no register that is read, so no test can kill it.
     - minor
     - The testbench is locked for this release, so such a survivor is proved equivalent where the equivalence tool can, else listed as open with its reason.
     - Sign-off's mutants; ``make mutant-proofs``; the open items list
   * - P7
     - The register block's write enables decode the ring node's ``ring_clk`` fields, so a gate enable would carry an untimed crossing.
     - minor
     - Each such enable is the decode ANDed with the synchronised request, as the mux select was; the fields are steady two ``clk`` edges before that request rises.
     - Sign-off's crossings check, ``+test=registers``
   * - P8
     - The parser tables' lever gave no widths, so it could not be checked, and one beat of four gives less than the estimate.
     - minor
     - The plan gives 672 and 288 bits and about one beat of four, 0.6 mW.
     - The estimate in ``runs/power_recovery.rst``
   * - P9
     - The window, epoch and reuse checks might read the message at the ring's exit after the plan stops loading it.
     - serious
     - Nothing reads the message at the ring's exit: the plan says so, and the hash stage loads each word while any later step reads it.
     - ``+test=cases``, ``+test=latency`` (reuse of the verification hash, T one second old, reserved bytes set)
   * - P10
     - The mode table allowed ``scan_en`` high in functional mode, which with the feedback muxes removed reloads every gated register on each edge.
     - minor
     - ``scan_en`` must be 0 whenever ``test_mode`` is 0, as it already had to be for the scan flops; the mode table and the port notes say so.
     - Sign-off's func mode holds ``scan_en`` at 0 by case analysis; the testbench drives it 0
   * - P11
     - Nothing bounds how late the fall of ``scan_en`` reaches the gates' test enables against the OCC's launch pulse, two to three ``clk`` cycles later.
     - minor
     - The routed layout's latest ``scan_en`` arrival at any scan or test enable pin is reported against the OCC's two-cycle arming delay.
     - ``runs/power_recovery.rst`` (the ``scan_en`` arrival on the final layout)

Any later change to the architecture is reviewed in the same way, and its rows
are added here.
