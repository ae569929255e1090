=============
Design review
=============

The architecture of the guard was reviewed before design work by readers who
had no part in it, working concrete cases through it and recomputing its
budgets. Every fault below was shown with its failing case, and the
architecture was fixed before the RTL was written. Rows R1 to R15 come from
the first review, rows S1 to S5 from a second review of the fixed
architecture. *Haleakala-DSV guard* and *dsv_guard ports and registers* carry
each fix. A bench run is named by its ``+test=`` argument, and the flow and
sign-off runs are recorded in ``runs/``.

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
     - ``+test=workload`` (``hash_interval_cycles`` 4.0), ``+test=latency``
       (isolated failing server cookie within 34 cycles)
   * - R2
     - A flood of 98-byte queries with a forged server cookie in the window
       needs two jobs each, so 6 stages serve 132.8 Mpps against about
       212 Mpps offered.
     - serious
     - None in the ring. The throughput target names 96-byte queries, which
       need one job. The rate of each query class is stated, the west edge
       holds the classifier back, and the verification hash is reused where
       it equals the fresh one.
     - ``+test=forged`` (interval as a figure, no frame lost)
   * - R3
     - The kit's macro timing views charge 1.345 pJ per clock edge, and
       sign-off adds the stated macro power on top, so the virus run counts
       about 48 mW from the views plus 26.3 mW, where 26.3 mW is meant.
     - serious
     - The flow writes a run-time copy of each macro view without internal
       power, outside the repository, and sign-off uses it.
     - power report of the virus IR run, each macro at 2.5, 1.5 or 1.2 mW
   * - R4
     - BIST started while frames pass through the disabled guard, or during
       the post-reset clear, shares macro ports with frames and the sweep.
       After March C- every way reads as a live entry and every key is zero.
     - serious
     - BIST is accepted only while disabled, holds the west edge, drains,
       stops sweep and clear and then owns the macros. It ends with a clear,
       and the guard stays disabled until the keys are loaded again.
     - ``+test=bist`` (in traffic, right after a core reset, traffic after
       BIST), BIST on the final netlist with a stuck bit in each macro kind
   * - R5
     - A core reset in beat 3 of a 6-beat frame lets beat 3 in, and after the
       clear the classifier's beat 4 is parsed as the start of a frame. An
       east frame stops without ``tlast``.
     - serious
     - ``s_axis_tready`` falls before the logic enters reset (see S3). After
       the clear the west edge drops beats up to the first ``tlast`` and
       counts them. East receivers share ``rst_n``, and the cut frame is
       stated.
     - ``+test=resets`` (core reset in mid-frame and at a frame boundary, a
       beat in the first cycle ``s_axis_tready`` is high)
   * - R6
     - The ring has no ready. A request in the first ``ring_clk`` cycle after
       ``ring_rst_n`` rises is dropped while the synchronised reset holds,
       and a reset of one node drops flits passing to later slices.
     - serious
     - ``ring_rst_n`` is ring-wide. Nodes ignore flits for 3 cycles after
       release, the master sends nothing then and keeps a timeout, and the
       crossing survives a reset of either side alone.
     - ``+test=resets`` (ring reset in mid-access, a flit in the window, an
       access just after it, core reset during a ring access)
   * - R7
     - After a seed write, an address that XORs to a live entry under the new
       seed matches that entry without proving anything.
     - serious
     - The seed is writable only while disabled, and its write runs the clear.
     - ``+test=seed`` (write refused while enabled, table cleared while
       disabled)
   * - R8
     - The post-reset clear took 512 cycles under the two-cycle access rule.
     - minor
     - The clear only writes, one row a cycle, 256 cycles.
     - ``+test=resets`` (cycle at which ready returns)
   * - R9
     - The secret macro has no write mask, so loading one slot overwrote the
       other.
     - minor
     - Read, merge and write of the row in two free cycles.
     - ``+test=keys`` (one slot written while queries read the other)
   * - R10
     - Reading the secret row at beat 0 made every waiting query hold 256
       bits, about 3,800 flops under a burst.
     - minor
     - The row is read when the last beat is accepted, and only the tenant
       waits.
     - ``+test=latency``
   * - R11
     - The east edge needs 596 pins, not 594.
     - minor
     - Corrected.
     - floorplan check in CI (pin sides)
   * - R12
     - The virus loads each bank with 1/16 access per cycle, not 0.25.
     - minor
     - Corrected, and the full-rate sweep fills the rest of each bank.
     - ``+test=workload`` (bank conflict and sweep counters)
   * - R13
     - With 15 bumps VDD takes all four corners, and the VSS corners, 70 to
       80 um from a VSS bump, see about 1.65 times that rail's drop.
     - minor
     - The corner strips have their own line in the IR budget, with wider
       straps and no high-activity logic.
     - drop maps of the virus IR run
   * - R14
     - M6 and M8 are both horizontal, so the meshes met only through via
       stacks.
     - minor
     - Sparse vertical M7 straps join M6 to M8 at legal cut pitches.
     - IR run and DRC in sign-off
   * - R15
     - Hold into the macros at FF needs about 4,000 buffers over 1,936
       inputs, missing from the cell estimate.
     - minor
     - Budgeted in the floorplan, and macro clock pins hang on the register
       tree.
     - hold at FF in sign-off
   * - S1
     - BIST started in the middle of an ingress frame holds ready low, so the
       frame never ends and the drain waits forever.
     - serious
     - On a BIST request the west edge accepts until the open frame's
       ``tlast`` and then holds and drains, or holds at once when no frame is
       open.
     - ``+test=bist`` (start in mid-frame under traffic)
   * - S2
     - With accesses open at several nodes, one node's response can land on
       a flit that it is forwarding.
     - serious
     - One access outstanding on the whole ring, as a stated master rule, with
       a timeout longer than the slowest response of any node.
     - ring rules in *dsv_guard ports and registers*, ``+test=resets`` (ring
       part)
   * - S3
     - Gating ``s_axis_tready`` with the raw asynchronous reset makes it fall
       inside the classifier's setup window.
     - serious
     - ``s_axis_tready`` comes straight from its flop, which the synchronised
       reset clears one cycle before the same reset reaches the logic behind
       the port.
     - ``+test=resets``, west-edge constraints with no exception
   * - S4
     - An insert still pending when the seed changes is written under the new
       seed and admits an address that proved nothing.
     - serious
     - A seed write holds the west edge at a frame boundary, drains every
       frame, verdict and pending insert, and only then takes the seed and
       runs the clear.
     - ``+test=seed`` (seed written with a query in flight)
   * - S5
     - Reusing the verification hash as the fresh cookie returns an invalid
       cookie when the query's reserved bytes are not zero.
     - serious
     - The verification hash is reused only when ``T`` equals ``now``, the
       epoch is the current one and the reserved bytes are zero.
     - ``+test=cases`` (basic case with reserved bytes 00 00 01)

Any later change to the architecture is reviewed in the same way, and its rows
are added here.
