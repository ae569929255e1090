Release run
===========

Release 3.0, layout of 4796648
------------------------------

The release run of ``62d9771``, ``make signoff SIGNOFF_FLAGS=--release
THREADS=8`` from a clean checkout, has the same layout and RTL. It adds the
key write test on the port tests' bench and two corrected sentences of
*dsv_guard ports and registers*. It rebuilt the same final DEF (md5
``f374c1770d763afe...``) and ended::

    PASS  lock         3 of 3 items passed, 0 s
    FAIL  mutants      1 of 2 items passed, 250 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL dsv_guard (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check that followed passed on the same build, as listed below for
``4a69109``, with the key write test's lines now::

    key write reset: PASS, 6 case runs with the verdict wanted (rtl, synth, final)
    key write reset mutant slot0: FAIL, 31 trials, 1 with the request in the first core cycle out of reset, failed trials 0, 1 errors, first: trial 0: tenant 45's slot 1 lost its key (reply), holds tenant 0's key
    key write reset: PASS, 2 case runs with the verdict wanted (mutant)

The earlier release run of this layout:

The release run of the layout with the port mends is ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` from a clean checkout of commit
``4a69109``, whose layout is that of ``4796648`` (the later commits add the
record run's ``runs/signoff.csv``, its record and documents). It rebuilt the
record build's final DEF (md5 ``f374c1770d763afe...``) and ended::

    PASS  lock         3 of 3 items passed, 0 s
    FAIL  mutants      1 of 2 items passed, 202 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL dsv_guard (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The goals held (65.50 mW, 35.9 ps at SS in func and capture, the worst
rail's drop 1.17%). All own checks that followed passed on the same build,
the four port tests of the mends among them::

    scan flush: pass, 16 chains, 17280 bits compared
    xcheck: pass, 686 clk and 166 ring_clk cycles without an unknown output
    check_floorplan: 0 failed
    spare check: pass: 1875 spares and 375 tie cells in 71 clusters
    views check lef: pass
    views check model ss: pass, 2050 arcs within 3.0 ps   (and tt, ff)
    views check sdc func: pass   (and shift, capture)
    views check spef: pass   (at SS, TT and FF)
    ring reset: PASS, 33 case runs passed (rtl, synth, final)
    bench refusal final: PASS (7 writes refused, 7 accepted)   (and rtl, synth)
    clear assertions: PASS, 12 runs
    bench requests: PASS, 12 runs
    ring answer: PASS, 12 case runs passed (rtl, synth, final)
    bist status: PASS, 6 case runs passed (rtl, synth, final)
    epoch wrap: PASS, 18 case runs passed (rtl, synth, final)
    key write reset: PASS, 6 case runs with the verdict wanted (rtl, synth, final)
    key write reset: PASS, 2 case runs with the verdict wanted (mutant)
    signoff: the sign-off run failed

Release 3.0 is therefore not signed off, on the mutant bar alone, and
release 2.1 (``ec4293c``) stays the last release signed off.

Release 3.0, layout of fc22031
------------------------------

The release run of the layout that closes VDD's drop is ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` from a clean checkout of commit
``bcdab63`` (its layout is that of ``fc22031``; ``bcdab63`` adds the record
run's ``runs/signoff.csv``, pictures and rows). It rebuilt the record
build's final DEF (md5 ``164ee37e598356f3...``) and ended::

    PASS  lock         3 of 3 items passed, 0 s
    FAIL  mutants      1 of 2 items passed, 204 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL dsv_guard (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The goals held (65.49 mW, 32.3 ps at SS in func and capture, the worst
rail's drop 1.04%). All own checks that followed passed on the same build::

    scan flush: pass, 16 chains, 17280 bits compared
    xcheck: pass, 686 clk and 166 ring_clk cycles without an unknown output
    check_floorplan: 0 failed
    spare check: pass: 1750 spares and 350 tie cells in 67 clusters
    views check lef: pass
    views check model ss: pass, 2050 arcs within 3.0 ps   (and tt, ff)
    views check sdc func: pass   (and shift, capture)
    views check spef: pass   (at SS, TT and FF)
    ring reset: PASS, 33 case runs passed (rtl, synth, final)
    bench refusal final: PASS (7 writes refused, 7 accepted)
    clear assertions: PASS, 12 runs
    bench requests: PASS, 12 runs
    signoff: the sign-off run failed

Release 3.0 is therefore still not signed off, on the mutant bar alone, and
release 2.1 (``ec4293c``) stays the last release signed off.

Release 3.0, layout of 52f261e
------------------------------

The release run of the layout whose routed round brings every logic cell
within the spare reach is ``make signoff SIGNOFF_FLAGS=--release THREADS=8``
from a clean checkout of commit ``dcd7254`` (its layout is that of
``52f261e``; the later commits mend the layout macro and change documents and
records). It rebuilt the record build's final DEF (md5
``74753ceb9fcae9f5...``) and ended::

    PASS  lock         3 of 3 items passed, 0 s
    FAIL  mutants      1 of 2 items passed, 208 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL dsv_guard (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars allow no open item, so the mutant row of ``tb/pending``
counts as a failure there; every other group, the lock, the record check and
the goals (65.3 mW, 34.3 ps at SS) passed. All own checks that followed
passed on the same build::

    scan flush: pass, 16 chains, 17280 bits compared
    xcheck: pass, 686 clk and 166 ring_clk cycles without an unknown output
    check_floorplan: 0 failed
    spare check: pass: 1725 spares and 345 tie cells in 66 clusters
    views check lef: pass
    views check model ss: pass, 2050 arcs within 3.0 ps   (and tt, ff)
    views check sdc func: pass   (and shift, capture)
    views check spef: pass   (at SS, TT and FF)
    ring reset: PASS, 33 case runs passed (rtl, synth, final)
    bench refusal final: PASS (7 writes refused, 7 accepted)
    clear assertions: PASS, 12 runs
    bench requests: PASS, 12 runs
    signoff: the sign-off run failed

Release 3.0 is therefore not signed off, on the mutant bar alone, and
release 2.1 (``ec4293c``) stays the last release signed off. The release
run of ``10d4a70`` before it, on the same layout, gave the same sign-off
result, and its own checks stopped at the first views constraint file
because the layout macro of ``4765957`` passed a rule's variables (here
``VIEWS_MODE``) to the removal of the stage's target and not to the tool;
``dcd7254`` mends that.

Release 3.0, layout of 6064c67
------------------------------

Release 3.0's first release run is ``make signoff SIGNOFF_FLAGS=--release
THREADS=8`` from a clean checkout of commit ``b850a51`` (its layout is that
of ``6064c67``; the later commits change documents and records only). It
rebuilt the record build's final DEF (``sha256sum`` ``c5b499213d464ce0...``)
and ended::

    FAIL  mutants      1 of 2 items passed, 193 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL dsv_guard (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars allow no open item, so the mutant row of ``tb/pending``
counts as a failure there; every other group, the record check and the
goals (65.3 mW, 34.2 ps at SS) passed. The own checks that followed stopped
at the spare check::

    scan flush: pass, 16 chains, 17280 bits compared
    xcheck: pass, 686 clk and 166 ring_clk cycles without an unknown output
    check_floorplan: 0 failed
    spare check: spares: 1725 of 84770 logic cells (2.03%), 218.3 of 12418.4 um2 (1.76%)
    spare check: FAIL 3 logic cells lie beyond the reach of 25 um from a spare of type ao21, the farthest hold12138 at 40.8, 2.3 um, 26.4 um away
    spare check: FAIL 3 logic cells lie beyond the reach of 25 um from a spare of type oa21, the farthest hold12138 at 40.8, 2.3 um, 27.1 um away

Three hold buffers at the south edge near (40.8, 2.3) um lie 26.4 to
27.1 um from the nearest AND-OR and OR-AND spares, beyond the 25 um reach;
the clusters follow the placement and this one has no cluster close enough.
The views, their read-back checks, the ring reset test on the final netlist,
the refusal check and the clear and request assertions did not run in the
release run, because the own checks stop at the first failure. They were
started again with ``make -k`` on the same build, and their result is not in
this record. Release 3.0 is therefore not signed off, and release 2.1
(``ec4293c``) stays the last release signed off.

Release 2.1
-----------

Release 2.1 is commit ``ec4293c``, judged by ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` from a clean checkout (80 minutes). The
target built release 2.0's layout from synthesis, ECO 2 on its final
database, ran both sign-off configurations with the release bars one after
the other, and then the own checks of each layout. The base's final DEF is
release 2.0's (``sha256sum`` ``930820cbf7fa01b1...``), and ECO 2's equals the
build whose ``--record`` run wrote its rows of ``runs/signoff.csv`` at
``3461d7b`` (``1f77bc4c587e3da2...``)::

    eco2: start layout is release 2.0's, sha256 930820cbf7fa01b13c5abcf8572d43a1f66303d3a176f6a8885564bb9df0e905
    SIGNOFF PASS dsv_guard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsv_guard_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both record checks compared their figures with ``runs/signoff.csv`` (23
items each) and passed. The equivalence groups noted 21 of 48,764 and 23 of
48,770 compare points resting on 20,000 random cycles, as the bars allow.
The own checks of release 2.0's layout::

    scan flush: pass, 16 chains, 17280 bits compared
    xcheck: pass, 686 clk and 166 ring_clk cycles without an unknown output
    check_floorplan: 0 failed
    spare check: pass: 1800 spares and 360 tie cells in 68 clusters
    views check lef: pass
    views check model ss: pass, 2050 arcs within 3.0 ps   (and tt, ff)
    views check sdc func: pass   (and shift, capture)
    views check spef: pass   (SS, TT and FF)
    ring reset: PASS, 33 case runs as expected   (ring-reset-release2: the three late cases fail on both netlists, as held)
    bench refusal rtl: PASS (7 writes refused, 7 accepted)   (and synth, final)
    clear assertions: PASS, 12 runs

and of ECO 2's layout, whose views are the hand-off views of release 2.1::

    scan flush: pass, 16 chains, 17280 bits compared
    xcheck: pass, 686 clk and 166 ring_clk cycles without an unknown output
    check_floorplan: 0 failed
    spare check: pass: 1794 spares, 6 in use, and 360 tie cells in 68 clusters
    views check lef: pass
    views check model ss: pass, 2050 arcs within 3.0 ps   (and tt, ff)
    views check sdc func: pass   (and shift, capture)
    views check spef: pass   (SS, TT and FF)
    ring reset: PASS, 33 case runs as expected   (all eleven cases on the patched RTL, its synthesis and the final netlist)
    bench refusal rtl: PASS (7 writes refused, 7 accepted)   (and synth, final)
    clear assertions: PASS, 12 runs
    bench requests: PASS, 12 runs

The target exited 0. CI passed 7 of 7 steps on a fresh clone of
``ec4293c`` with an empty ``HOME``, ECO 2's design and bench step among them.

Main now builds ``dsv_guard`` alone, so ``runs/signoff.csv`` keeps only its
rows. The ECO configurations' rows stay in that file at the releases'
commits: release 1.3's ``dsv_guard_eco1`` rows at ``bab9870`` and release
2.1's ``dsv_guard_eco2`` rows at ``ec4293c``. The run records *ECO 1: sweep
counters and the ring reset* and *ECO 2: the ring reset order* give the main
figures of each.

Release 2.0
-----------

Release 2.0 is commit ``8719c0f``, judged by ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` from a clean checkout (39 minutes). The
target built the block to GDS from synthesis, with its spare cells, judged it
with the release bars and then ran the own checks on the same build. Its
final DEF equals that of run P, whose ``--record`` run wrote
``runs/signoff.csv`` (``sha256sum`` ``930820cbf7fa01b1...``)::

    SIGNOFF PASS dsv_guard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the figures with ``runs/signoff.csv`` and passed.
ECO 1 has no configuration of its own any more, so there is one verdict.
The own checks, whose views (with the spare list ``dsv_guard.spares.csv``)
are the hand-off views of release 2.0::

    scan flush: pass, 16 chains, 17280 bits compared
    xcheck: pass, 686 clk and 166 ring_clk cycles without an unknown output
    check_floorplan: 0 failed
    spare check: pass: 1800 spares and 360 tie cells in 68 clusters
    views check lef: pass
    views check model ss: pass, 2050 arcs within 3.0 ps
    views check model tt: pass, 2050 arcs within 3.0 ps
    views check model ff: pass, 2050 arcs within 3.0 ps
    views check sdc func: pass
    views check sdc shift: pass
    views check sdc capture: pass
    views check spef: pass   (SS, TT and FF)
    ring reset rtl: PASS
    ring reset synth: PASS
    ring reset final: PASS
    bench refusal rtl: PASS (7 writes refused, 7 accepted)
    bench refusal synth: PASS (7 writes refused, 7 accepted)
    bench refusal final: PASS (7 writes refused, 7 accepted)

The target exited 0. The equivalence group noted that 21 of 48,764 compare
points rest on 20,000 random cycles rather than a proof, as the release bars
allow. CI passed 6 of 6 steps on a fresh clone of ``8719c0f`` with an empty
``HOME``.

Release 1.3
-----------

Release 1.3 is commit ``bab9870``, judged by ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` from a clean checkout. The target built
the release to GDS from synthesis and ECO 1, remade with every release cell
held, on its routed database, ran both sign-off configurations with the
release bars, and then the own checks of each layout. The release's final
DEF equals run K's (``sha256sum`` ``da1174ea...``), and the ECO's equals the
build whose ``--record`` run wrote ``runs/signoff.csv`` at ``3f9d1ab``
(``744655be...``)::

    SIGNOFF PASS dsv_guard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsv_guard_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both record checks compared their figures with ``runs/signoff.csv`` (21 and
23 items passed). The ECO's frozen check and goals::

    PASS  frozen       6 of 6 items passed, 438 s
    PASS  goals        11 of 11 items passed, 0 s

The own checks of the ECO's layout, whose views are the hand-off views of
release 1.3::

    scan flush: pass, 16 chains, 17280 bits compared
    xcheck: pass, 686 clk and 166 ring_clk cycles without an unknown output
    check_floorplan: 0 failed
    views check lef: pass
    views check model ss: pass, 2050 arcs within 3.0 ps
    views check model tt: pass, 2050 arcs within 3.0 ps
    views check model ff: pass, 2050 arcs within 3.0 ps
    views check sdc func: pass
    views check sdc shift: pass
    views check sdc capture: pass
    views check spef: pass   (SS, TT and FF)
    ring reset rtl: PASS
    ring reset synth: PASS
    ring reset final: PASS
    ring refusal rtl: PASS
    ring refusal synth: PASS
    ring refusal final: PASS

The release's own checks in the same target gave the lines of release 1.1
again (scan flush of 17,184 bits, four-state check, routed floorplan check and
the views' read-back), and ``ring refusal`` passed on its RTL, synthesis and
final netlist. The target exited 0.

Release 1.2
-----------

Release 1.2 is commit ``ed29c15``, judged by ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` from a clean checkout. The target built the
release to GDS from synthesis and ECO 1 on its routed database, ran both
sign-off configurations, and then the own checks of each layout. The
release's final DEF equals run K's, and the ECO's equals the one in
*ECO 1: sweep counters and the ring reset* (``sha256sum``)::

    SIGNOFF PASS dsv_guard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dsv_guard_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record; the run
wrote both configurations' figures into ``runs/signoff.csv``, which is
committed. The release bars (``--release``) were not run on this commit.
The own checks of the ECO's layout, whose views are the hand-off views of
release 1.2::

    scan flush: pass, 16 chains, 17280 bits compared
    xcheck: pass, 686 clk and 166 ring_clk cycles without an unknown output
    check_floorplan: 0 failed
    views check lef: pass
    views check model ss: pass, 2050 arcs within 3.0 ps
    views check model tt: pass, 2050 arcs within 3.0 ps
    views check model ff: pass, 2050 arcs within 3.0 ps
    views check sdc func: pass
    views check sdc shift: pass
    views check sdc capture: pass
    views check spef: pass   (SS, TT and FF)
    ring reset rtl: PASS
    ring reset synth: PASS
    ring reset final: PASS

The release's own checks in the same target gave the lines of release 1.1
again (scan flush of 17,184 bits, four-state check, routed floorplan check and
the views' read-back), and the target exited 0.

Release 1.1
-----------

The release run of 1.1 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8``
at commit ``7c23cdd``. It cloned the committed tree outside the repository,
built it to GDS from synthesis in an empty folder, ran ``signoff run
signoff/dsv_guard.toml --release`` on that build, and then the project's own
checks on the same database. The build reproduced run K: its final DEF is
byte for byte that of run K (``cmp``), and its GDS differs only in the date
stamps of the library and structure records (1,692 bytes, same length).

``SIGNOFF PASS dsv_guard: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, with the release bars (signoff 1.6d). The record
check compared 21 figures with ``runs/signoff.csv`` (run K's) and passed.
``signoff/pending`` is empty. The own checks that followed all passed, and the
target exited 0::

    scan flush: pass, 16 chains, 17184 bits compared
    xcheck: pass, 686 clk and 166 ring_clk cycles without an unknown output
    check_floorplan: 0 failed
    views check lef: pass
    views check model ss: pass, 2050 arcs within 3.0 ps
    views check model tt: pass, 2050 arcs within 3.0 ps
    views check model ff: pass, 2050 arcs within 3.0 ps
    views check sdc func: pass
    views check sdc shift: pass
    views check sdc capture: pass
    views check spef: pass   (SS, TT and FF)

The models were written from the run's own parasitics with the block's
derates. The largest model-minus-block difference of each group was at most
1.99 ps at every corner (``timer`` at SS); the full table for run J is in
*Timing models with the block's derates*. The gate-level BIST runs on the
final netlist printed the same status as in release 1.0::

    [bist cycle 6045] BIST_STATUS 0x00010000: done, 13 macros tested, fail bits 0x0000

CI (``.ci/run``) then passed 6 of 6 steps on a fresh clone of ``7c23cdd``
with an empty ``HOME``.

``make ring-reset`` is not part of the own checks: it is a listed miss of the
released RTL (*Ring hang from unknown register states*).

Release 1.0
-----------

The release run is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` at
commit ``45b507b``. It clones the committed tree outside the repository,
builds it to GDS from synthesis in an empty folder, runs ``signoff run
signoff/dsv_guard.toml --release`` on that build, and then the project's own
checks on the same database: the scan flush of the final netlist, the
four-state check, the routed floorplan check, and the hand-off views with
their read-back. The build reproduced run J exactly: its final DEF and
netlist are byte for byte those of run J (``cmp``).

Verdict
~~~~~~~

``SIGNOFF PASS dsv_guard: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, with the release bars (signoff 1.6d). The record
check compared 21 figures with ``runs/signoff.csv`` (run J's) and passed;
``signoff/pending`` is empty. The own checks that followed all passed, and the
target exited 0::

    scan flush: pass, 16 chains, 17184 bits compared
    xcheck: pass, 686 clk and 166 ring_clk cycles without an unknown output
    check_floorplan: 0 failed
    views check lef: pass
    views check model: pass, 22 arcs within 3.0 ps
    views check sdc func: pass
    views check sdc shift: pass
    views check sdc capture: pass
    views check spef: pass

The views of the release are those of this build (``make views``); none is
committed. Its figures equal run J's, which the README gives. Since then the
models are written from sign-off's parasitics with the block's derates on
every arc, and checked at all three corners (*Timing models with the block's
derates*).

A first release run at commit ``8d83e2e`` gave the same verdict and the same
own checks. CI then failed on that commit, because the flow mode of the
placement checks counted the pins that only ``scan_en`` drives as
unconstrained once the flow constraints cut its paths. Commit ``90215a2``
fixed the check, and the release was run again at ``45b507b``, on which CI
passed all six steps from a fresh clone with an empty ``HOME``. The layout is
the same in both runs.

Memory BIST on the final netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off runs every testbench run on the synthesized and on the final
netlist, each from three random starts and from all ones. The BIST runs
print ``BIST_STATUS`` after each pass: bit 16 is done, and bits 0 to 12 are
the fail bits of the eight banks (bits 0 to 7), the secret table (bit 8) and
the four stream buffer macros (bits 9 to 12). From the release run's logs of
the final netlist (``gatesim/final``), seed 1 of each run::

    run.test=bist.seed1.log
    [bist cycle 6045] BIST_STATUS 0x00010000: done, 13 macros tested, fail bits 0x0000
    [bist cycle 9939] BIST_STATUS 0x00010000: done, 13 macros tested, fail bits 0x0000
    BENCH PASS

    run.test=bist_stuck,stuck_fakeram_256x128=77,stuck_fakeregfile_64x64=13.seed1.log
    [bist_stuck cycle 0] macros with a stuck bit: 0x1eff
    [bist_stuck cycle 2938] BIST_STATUS 0x00011eff: done, fail bits 0x1eff, expected 0x1eff
    BENCH PASS

    run.test=bist_stuck,stuck_fakeram7_64x256=200.seed1.log
    [bist_stuck cycle 0] macros with a stuck bit: 0x0100
    [bist_stuck cycle 2938] BIST_STATUS 0x00010100: done, fail bits 0x0100, expected 0x0100
    BENCH PASS

The first run finds all 13 macros good after a BIST started with a frame
open and again after a core reset. The second plants bit 77 stuck in every
bank and bit 13 in every buffer macro, and BIST fails exactly those twelve;
the third plants bit 200 in the secret table, and BIST fails it alone. The
same lines stand in the logs of the other two seeds and of the all-ones
start, and all twelve logs end with ``BENCH PASS``.

Read-back checks seen to fail
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each read-back check of ``make views-check`` was run once on a damaged copy
of its view (``VIEWS_CHECKED`` pointing at the copy), on an earlier routed
build at this outline, and failed::

    truncated LEF      [ERROR ODB-0292] LEF data from .../dsv_guard.lef is discarded due to errors
    model arc +10 ps   views check model: FAIL 1 of 22 arcs off by more than 3.0 ps or without a path
    SDC, extra port    [WARNING STA-0366] port 's_axis_tstrb[0]' not found.
    SPEF, net removed  views check spef: FAIL u_reply_builder.reply_axis_tuser\[0\]$_SDFF_PP0_/QN drives a load
                       and has no parasitics

A LEF with a wrong size, a pin removed and no obstructions, an SDC that
sources a file, and an activity run whose window ends after the simulation
failed as well. Checking the SS model as if it were the FF one failed all 22
arcs, by 34 to 290 ps.
