Releases
========

Each release is named by its commit, and tagged as well. A clone may not
carry the tags, so the commit is the name to use.

============  ===============  =======  =====================================
Release       Commit           Tag      Grades signed off
============  ===============  =======  =====================================
1.0           a2e4e48          v1.0     137.5 MHz
1.1           c196da1          v1.1     137.5 MHz and 150 MHz
1.2           e2f9651          v1.2     both grades; ECO 1 engines only
2.0           12db621          v2.0     both grades, both levels
============  ===============  =======  =====================================

Release 1.0
-----------

Release 1.0 (commit a2e4e48, tag ``v1.0``) takes the layouts of engine run
S6 and top run T21, which the sign-off runs S7 and U6 passed. These are the
release runs.

Release bars
~~~~~~~~~~~~

``signoff run signoff/NAME.toml --release`` holds a level to the release
bars, in which nothing may be open. Both levels ran on the kept build,
with the layouts of S6 and T21, after the last change to the RTL, the
constraints and the layout flow (commit 016eb0b). Later commits change the
hand-off views, the picture, the project's own checks, documents, run
records and unit benches, none of which the layouts read.

=====  =======  ==========  =======  =======================================
Run    Level    Time        Checks   Verdict
=====  =======  ==========  =======  =======================================
R1     engine   9 minutes   30       SIGNOFF PASS (frozen, rebuilt, levels
                                     and faults not applicable)
R2     tracker  23 minutes  31       SIGNOFF PASS (frozen, rebuilt and faults
                                     not applicable)
=====  =======  ==========  =======  =======================================

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tracker: 31 passed; not applicable: frozen, rebuilt, faults

No ``[[fault]]`` of the project's own is listed, so the check ``faults``
has nothing to judge, and no committed view is listed under
``[[rebuilt]]``, because the views are built, not committed.

Whole sign-off from a clean clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran once from a clean clone of the release commit
(a2e4e48, tagged ``v1.0``), with an empty build folder, an empty home folder
and the machine's tools only. It rebuilt both levels from the RTL to GDS,
signed both off and ran every own check, in 45 minutes on 15 cores, and
ended ``SIGNED OFF: every step passed``. Both levels gave the figures of S7
and U6 to the last digit, and the check ``record`` found them within 2% of
``runs/signoff.csv``. The check ``lock`` has nothing to compare in a clone
without the lock and reads not applicable there.

==================  ==========  ==========================================
Step                Time        Result
==================  ==========  ==========================================
layout_engine       193 s       PASS
views_engine        18 s        PASS
layout_tracker      177 s       PASS
signoff_engine      546 s       SIGNOFF PASS, 29 checks
signoff_tracker     1,001 s     SIGNOFF PASS, 30 checks
floorplan_engine    106 s       PASS
floorplan_tracker   94 s        PASS
scan_engine         4 s         PASS, 5 of 5
scan_tracker        11 s        PASS, 21 of 21
floorplan_fails     1 s         PASS, both bad cases rejected
xstate              1 s         PASS, 6 of 6
gates_sky130        368 s       PASS
flat_timing         198 s       PASS, setup +0.492 ns, hold +0.070 ns
ir_budget           0 s         PASS, 0.164% on VDD
==================  ==========  ==========================================

The same commit passed the checks of every landing (``make test``) from
another clean clone: 15 of 15 in 14 minutes.


Release 1.1
-----------

Release 1.1 (commit c196da1, tag ``v1.1``) adds the 150 MHz grade
and rebuilds the 137.5 MHz grade with the same flow. Its layouts are those
of engine runs S8 (137.5 MHz) and G3 (150 MHz) and top runs T22 and G6,
built by the flow of commit 50c52bd from the RTL frozen at adfc11f.

Release bars
~~~~~~~~~~~~

All four configurations ran ``signoff run signoff/NAME.toml --release`` on
the kept build after the last change to the RTL, the constraints and the
layout flow (commit 50c52bd). The two engines ran side by side, then the two
tops. The check ``record`` compared each with ``runs/signoff.csv``.

=====  ============  ============  ==========  =======  ============================
Run    Config        Layout        Time        Checks   Verdict
=====  ============  ============  ==========  =======  ============================
R3     engine        S8            8 minutes   30       SIGNOFF PASS
R4     engine150     G3            7 minutes   30       SIGNOFF PASS
R5     tracker       T22           11 minutes  31       SIGNOFF PASS
R6     tracker150    G6            11 minutes  31       SIGNOFF PASS
=====  ============  ============  ==========  =======  ============================

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS engine150: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tracker: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tracker150: 31 passed; not applicable: frozen, rebuilt, faults

The drop budget on the same reports (``scripts/ir_budget.py``) passes for
both grades: 0.154% on VDD and 0.187% on VSS together at 137.5 MHz, 0.176%
and 0.187% at 150 MHz, against 2.5%.

Whole sign-off from a clean clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran once from a clean clone of the release commit
(c196da1, tagged ``v1.1``), with an empty build folder, an empty home folder
and the machine's tools only. It rebuilt both levels of both grades from the
RTL to GDS, signed off all four configurations and ran every own check on
each grade's layout, in 47 minutes on 15 cores, and ended ``SIGNED OFF:
every step passed``. All four runs gave the figures of R3 to R6 to the last
digit (setup, hold, power, drop and die area compared), and the check
``record`` passed in each.

::

    137.5 MHz engine: SIGNOFF PASS
    137.5 MHz tracker: SIGNOFF PASS
    150 MHz engine150: SIGNOFF PASS
    150 MHz tracker150: SIGNOFF PASS
    SIGNED OFF: every step passed

==================  ===================  ===================  ==============================
Step                137.5 MHz            150 MHz              Result
==================  ===================  ===================  ==============================
layout_engine       73 s                 71 s                 PASS
views_engine        8 s                  6 s                  PASS
layout_tracker      93 s                 90 s                 PASS
signoff_engine      306 s                309 s                SIGNOFF PASS, 29 checks
signoff_tracker     618 s                512 s                SIGNOFF PASS, 30 checks
floorplan_engine    57 s                 50 s                 PASS
floorplan_tracker   30 s                 25 s                 PASS
scan_engine         3 s                  2 s                  PASS, 5 of 5
scan_tracker        8 s                  7 s                  PASS, 21 of 21
flat_timing         138 s                129 s                PASS
floorplan_fails     2 s                  1 s                  PASS, four bad cases rejected
ir_budget           0 s                  0 s                  PASS
xstate              0 s                  not run              PASS, 6 of 6 (RTL, one grade)
gates_sky130        268 s                not run              PASS (one RTL for both grades)
==================  ===================  ===================  ==============================

Flat timing gave setup +0.323 ns and hold +0.121 ns at 137.5 MHz, and setup
+0.115 ns and hold +0.092 ns at 150 MHz. The check ``lock`` has nothing to
compare in a clone without the lock and reads not applicable there, so the
clean-clone runs count one check fewer than R3 to R6.

The same commit passed the checks of every landing (``make test``) from
another clean clone: 19 of 19 in 10 minutes.

Release 1.2
-----------

Release 1.2 (commit e2f9651, tag ``v1.2``) adds ECO 1, dead layers, to release 1.1's
layouts in both grades (``runs/eco1.rst``). The frozen RTL, testbench and
flow rebuild release 1.1's databases. The ECO stage edits the routed engines,
and the tops take the new engines' views and GDS.

Release bars
~~~~~~~~~~~~

The four ECO configurations ran ``signoff run signoff/NAME.toml --release``
on the kept build after the last change to the ECO stage (commit 0d3ffd4),
the engines and the 137.5 MHz top side by side, then the 150 MHz top, each
in a folder of its own. The check ``record`` compared each with
``runs/signoff.csv``. The four base configurations are those of release
1.1, whose layouts the ECO does not touch.

=====  ================  ===========  ==========  =======  ==================================
Run    Config            Layout       Time        Checks   Verdict
=====  ================  ===========  ==========  =======  ==================================
R7     engine_eco1       E1           12 minutes  32       SIGNOFF PASS
R8     engine150_eco1    E3           11 minutes  31       SIGNOFF PASS
R9     tracker_eco1      E2           15 minutes  30       SIGNOFF FAIL on frozen and goals
R10    tracker150_eco1   E4           9 minutes   30       SIGNOFF FAIL on frozen and goals
=====  ================  ===========  ==========  =======  ==================================

::

    SIGNOFF PASS engine_eco1: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS engine150_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL tracker_eco1 (not signed off): 30 passed; failed: frozen, goals; not applicable: rebuilt, faults
    SIGNOFF FAIL tracker150_eco1 (not signed off): 30 passed; failed: frozen, goals; not applicable: rebuilt, faults

At the release bars nothing may be open, so the tops' pending rows count
as failures there: the frozen check stops with "frozen.start is the final
layout itself" because each top's DEF equals release 1.1's, and the goals
``cells_moved`` and ``cells_added`` have no figure without it. Both rows
start with ``tool:`` in ``signoff/pending``, and ``make check-eco1-top``
stands in (the DEF and the netlist are equal line for line). Every other
check of the tops passes, ``record`` included. The engine runs took longer
than release 1.1's because the four faults of ``engine_eco1`` run the bench
again, and because a check of every landing ran on the machine at the same
time.

The drop budget on the ECO reports passes for both grades with the figures
of release 1.1: 0.154% on VDD and 0.187% on VSS at 137.5 MHz, and 0.176%
and 0.187% at 150 MHz, against 2.5%.

Whole sign-off from a clean clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran once from a clean clone of the release commit
(e2f9651, tagged ``v1.2``), with an empty build folder, an empty home folder
and the machine's tools only. It rebuilt both levels of both grades from the
RTL to GDS, made ECO 1 on both grades' routed engines, signed off all eight
configurations and ran every own check on each layout, in 128 minutes on 15
cores. It ended ``NOT SIGNED OFF: 2 of 53 steps failed``: the two failed
steps are the sign-off of ``tracker_eco1`` and ``tracker150_eco1``, each
SIGNOFF OPEN on exactly its rows of ``signoff/pending``, and every other
step passed.

::

    137.5 MHz engine: SIGNOFF PASS
    137.5 MHz tracker: SIGNOFF PASS
    137.5 MHz engine_eco1: SIGNOFF PASS
    137.5 MHz tracker_eco1: SIGNOFF OPEN, so it is not signed off
        pending: tracker_eco1:frozen  tool: the check stops with "frozen.start is the final layout itself" ...
        pending: tracker_eco1:goals:cells_moved  tool: the figure comes from the frozen check ...
        pending: tracker_eco1:goals:cells_added  tool: the figure comes from the frozen check ...
    150 MHz engine150: SIGNOFF PASS
    150 MHz tracker150: SIGNOFF PASS
    150 MHz engine150_eco1: SIGNOFF PASS
    150 MHz tracker150_eco1: SIGNOFF OPEN, so it is not signed off
        pending: tracker150_eco1:frozen  tool: ...
        pending: tracker150_eco1:goals:cells_moved  tool: ...
        pending: tracker150_eco1:goals:cells_added  tool: ...
    NOT SIGNED OFF: 2 of 53 steps failed

The clean build's routed DEFs of release 1.1 are those of the clean build of
c196da1 in both grades and at both levels (``make check-release11-layouts``),
and its ECO DEFs are those of the kept build, so ECO 1 starts from release
1.1's databases and repeats exactly. All eight sign-off runs gave the
figures of E1 to E4 and of release 1.1's runs (setup, hold, power and drop
compared), and the check ``record`` passed in each.

==========================  ==========  ==========  ==================================
Step                        137.5 MHz   150 MHz     Result
==========================  ==========  ==========  ==================================
layout_engine               67 s        78 s        PASS
views_engine                7 s         8 s         PASS
layout_tracker              80 s        92 s        PASS
signoff_engine              310 s       343 s       PASS
signoff_tracker             558 s       626 s       PASS
floorplan_engine            68 s        65 s        PASS
floorplan_tracker           39 s        41 s        PASS
scan_engine                 3 s         3 s         PASS
scan_tracker                8 s         9 s         PASS
flat_timing                 131 s       168 s       PASS
floorplan_fails             1 s         1 s         PASS
ir_budget                   0 s         0 s         PASS
xstate                      0 s         not run     PASS
gates_sky130                272 s       not run     PASS
layout_engine_eco1          38 s        48 s        PASS
layout_tracker_eco1         15 s        20 s        PASS
signoff_engine_eco1         385 s       342 s       PASS
signoff_tracker_eco1        623 s       616 s       FAIL: SIGNOFF OPEN on tool rows
top_unchanged_eco1          1 s         1 s         PASS
top_unchanged_fails_eco1    1 s         1 s         PASS
floorplan_eco1              958 s       888 s       PASS
scan_engine_eco1            4 s         3 s         PASS
scan_tracker_eco1           24 s        21 s        PASS
flat_timing_eco1            169 s       137 s       PASS
hold_census_eco1            1 s         1 s         PASS
ir_budget_eco1              0 s         0 s         PASS
unit_eco1                   6 s         not run     PASS
xstate_eco1                 1 s         not run     PASS
gates_sky130_eco1           393 s       not run     PASS
==========================  ==========  ==========  ==================================

The floorplan check reads the final DEFs of the ECO layouts, whose chains it
traces register by register through the routed netlist, and takes about 15
minutes for each grade against under two minutes on the placed DEFs. The
check ``lock`` reads not applicable in a clone without the lock.

The commit after the release commit (d21b6c4) passed the checks of every
landing (``make test``) from another clean clone: 25 of 25 in 12 minutes.

Release 2.0
-----------

Release 2.0 (commit 12db621, tag ``v2.0``) builds both levels of both
grades anew from the RTL with the dead-layer change, with spare cell groups
at both levels (``runs/release20.rst``).

Release bars
~~~~~~~~~~~~

The four configurations first ran with ``--record`` on the kept build after
the last change to the RTL, the testbench, the constraints and the layout
flow (commit 76458e6), the engines side by side and then the tops: SIGNOFF
PASS at all four. They then ran ``signoff run signoff/NAME.toml --release``
on the same build, each in a folder of its own. Later commits change
documents, run records and the sign-off script's summary, none of which the
layouts read.

=====  ==========  ======  =======  ==================================
Run    Config      Layout  Checks   Verdict
=====  ==========  ======  =======  ==================================
R11    engine      N29     31       SIGNOFF PASS
R12    engine150   N31     31       SIGNOFF PASS
R13    tracker     N35     31       SIGNOFF PASS
R14    tracker150  N36     31       SIGNOFF PASS
=====  ==========  ======  =======  ==================================

::

    SIGNOFF PASS engine: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS engine150: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tracker: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tracker150: 31 passed; not applicable: frozen, rebuilt, faults

The top's spare share (8.0% and 8.1% against 4%) is a target of the
project's own floorplan check, listed in ``signoff/pending`` under a key
without a colon, and sign-off does not judge it.

Whole sign-off from a clean clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran once from a clean clone of the release commit
(12db621, tagged ``v2.0``), with an empty build folder and an empty home
folder, in 61 minutes on 15 cores. It rebuilt both levels of both grades
from the RTL to GDS, signed off all four configurations at SIGNOFF PASS and
ran every own check, and ended ``NOT SIGNED OFF: 6 of 36 steps failed``:

* ``floorplan_tracker`` and ``floorplan_final_tracker`` of each grade fail
  only on the spare share (8.0% to 8.6% against 4%), which is listed in
  ``signoff/pending``, and pass every other line.
* ``floorplan_fails`` of each grade failed because the check stopped on
  the bad case's DEF, which holds no register, in the per-clock reach of
  the spare flip-flops. Commit 3660fb2 mends that, and the bad cases then
  fail on their own lines as they must; the clean clone was not run again
  with it.

::

    137.5 MHz engine: SIGNOFF PASS
    137.5 MHz tracker: SIGNOFF PASS
    150 MHz engine150: SIGNOFF PASS
    150 MHz tracker150: SIGNOFF PASS
    pending, own check: spare_share_tracker  8.0% of the 137.5 MHz top's placed cells are spare cells ...
    pending, own check: spare_share_tracker150  8.1% of the 150 MHz top's placed cells are spare cells ...
    NOT SIGNED OFF: 6 of 36 steps failed


Release 2.0.1
-------------

Release 2.0.1 (tag ``v2.0.1``) corrects the track builder's assertion
``one_open_event`` and extends the testbench (run records *Track order under
long stalls* and *Bench of release 2.0.1*). Its layouts are release 2.0's:
after the synthesis of the changed RTL and a rebuild of both tops from
placement (the top's pin positions had joined its placement hash), ``make
check-release20-build`` found every netlist and routed DEF equal to those of
the clean build of 12db621, and it failed on a hash changed by one digit:

::

    release 2.0 build: 137.5 MHz engine equal
    release 2.0 build: 137.5 MHz tracker equal
    release 2.0 build: 137.5 MHz engine_def equal
    release 2.0 build: 137.5 MHz tracker_def equal
    release 2.0 build: 137.5 MHz sky130 equal
    release 2.0 build: 150 MHz engine equal
    release 2.0 build: 150 MHz tracker equal
    release 2.0 build: 150 MHz engine_def equal
    release 2.0 build: 150 MHz tracker_def equal
    release 2.0 build: 137.5 MHz tracker_def FAILED (46df8f03...ef25 against 56df8f03...ef25)

Release bars
~~~~~~~~~~~~

The four configurations ran ``signoff run signoff/NAME.toml --release`` on
the kept build at commit 754b513, the last change to the testbench, the
engines side by side and then the tops, each into the folder that ``make
signoff`` uses. The record check compares each run with the figures that
release 2.0 recorded, so ``--record`` was not run again.

=====  ==========  ======  =======  ==================================
Run    Config      Layout  Checks   Verdict
=====  ==========  ======  =======  ==================================
R15    engine      N29     31       SIGNOFF PASS
R16    engine150   N31     31       SIGNOFF PASS
R17    tracker     N35     32       SIGNOFF PASS
R18    tracker150  N36     32       SIGNOFF PASS
=====  ==========  ======  =======  ==================================

::

    SIGNOFF PASS engine: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS engine150: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tracker: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS tracker150: 32 passed; not applicable: frozen, rebuilt

The tops now run the fault ``early_record_stalls_1`` (caught on
``test=stalls,seed=1`` in 78 s), which is why they count 32 checks. Every
timing and drop figure equals that of R11 to R14. The power figures differ
by under 0.1% (172.04 against 172.15 mW at the 137.5 MHz top), because the
workload run that gives the activity ran in a different bench build. The
four-state run passed 6 of 6 and the sky130 netlist 12 of 12 runs with the
RTL's figures, on the same commit.

Whole sign-off from a clean clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran once from a clean clone of the release commit (091ec8a,
tagged ``v2.0.1``), with an empty build folder and an empty home folder, in
59 minutes on 15 cores. It rebuilt both levels of both grades from the RTL
to GDS, signed off all four configurations at SIGNOFF PASS, found every
netlist and routed DEF equal to release 2.0's (step ``release20_build`` of
each grade), and ended ``NOT SIGNED OFF: 4 of 38 steps failed``. The four
failed steps are ``floorplan_tracker`` and ``floorplan_final_tracker`` of
each grade, which fail only on the spare share that ``signoff/pending``
lists (8.1% to 8.6% of the tops' placed cells against 4%). The bad-case
steps mended after release 2.0 now pass.

::

    137.5 MHz engine: SIGNOFF PASS
    137.5 MHz tracker: SIGNOFF PASS
    150 MHz engine150: SIGNOFF PASS
    150 MHz tracker150: SIGNOFF PASS
    pending, own check: spare_share_tracker  8.0% of the 137.5 MHz top's placed cells are spare cells ...
    pending, own check: spare_share_tracker150  8.1% of the 150 MHz top's placed cells are spare cells ...
    NOT SIGNED OFF: 4 of 38 steps failed

The checks of every landing (``.ci/run``) passed 20 of 20 in 10 minutes on
another clean clone of the same commit.

Release 2.1
-----------

Release 2.1 is commit f8e148a, tagged ``v2.1``. It adds ECO 2, the record
count in the track end word, in metal only on release 2.0.1's routed tops of
both grades (``runs/eco2.rst``). Later commits add only this record, the run
record of the ECO, the runs table and a picture target.

Release runs
~~~~~~~~~~~~

R19 to R24 run the six configurations with ``--release``, each into a
folder of its own, on the layouts that ``make signoff`` builds again below:

::

    SIGNOFF PASS tracker_eco2: 33 passed; not applicable: rebuilt
    SIGNOFF PASS tracker150_eco2: 33 passed; not applicable: rebuilt
    SIGNOFF PASS engine: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS engine150: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tracker: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS tracker150: 32 passed; not applicable: frozen, rebuilt

The four configurations of release 2.0.1 give the figures of R15 to R18 to
the last digit of timing and drop. The ECO tops give setup +0.387 and
+0.312 ns and hold +0.119 and +0.112 ns, with 82 nets rerouted and no cell
added, removed, moved or resized.

Whole sign-off from a clean clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran once from a clean clone of f8e148a, with an empty build
folder and an empty home folder, in 122 minutes on 15 cores. It rebuilt both
levels of both grades from the RTL to GDS, found every netlist and routed
DEF of release 2.0.1 equal to release 2.0's (``release20_build``), made ECO 2
on both tops, and signed off all six configurations. Each ECO top's DEF is
byte for byte the one that Y3 and Y4 signed off. Of its 60 steps, the six
floorplan steps of the tops failed, each only on the spare share that
``signoff/pending`` lists; every ECO step passed (stage, synthesis,
sign-off, scan, flat timing, hold census, equivalence, drop budget, the
bad cases of used spares, the four-state run and the sky130 gates).

::

    137.5 MHz engine: SIGNOFF PASS
    137.5 MHz tracker: SIGNOFF PASS
    137.5 MHz tracker_eco2: SIGNOFF PASS
    150 MHz engine150: SIGNOFF PASS
    150 MHz tracker150: SIGNOFF PASS
    150 MHz tracker150_eco2: SIGNOFF PASS
    NOT SIGNED OFF: 6 of 60 steps failed

The checks of every landing (``.ci/run``) passed 23 of 23 in 11 minutes on
another clean clone (cc7c5ee, records only after f8e148a), the lock, design
and bench checks of both ECO configurations among them.

Release 3.0
-----------

Release 3.0 is commit 3b44d61, tagged ``v3.0``. It builds both levels of
both grades again from the RTL with the power measures and the record count
in it, and adds the scan capture mode (``runs/release30.rst``,
``runs/power.rst``). The layouts are those of D1 to D4.

Release runs
~~~~~~~~~~~~

R25 to R28 run the four configurations with ``--release``, each into a
folder of its own, on the layouts D1 to D4, which the clean clone below
built again byte for byte:

::

    SIGNOFF PASS engine: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS engine150: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tracker: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS tracker150: 32 passed; not applicable: frozen, rebuilt

Their figures are those of Z9 to Z12: setup +0.688, +0.291, +0.533 and
+0.175 ns, hold +0.119, +0.131, +0.095 and +0.084 ns, and power 31.19,
34.67, 147.87 and 163.95 mW against goals of 32.0, 34.75, 163.0 and
176.0 mW.

Whole sign-off from a clean clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran from a clean clone of 4008bfc, with an empty build
folder and an empty home folder, on 15 cores. The release commit 3b44d61
differs from it only in records, documents, a script of the records and the
memory wrapper bench's two scripts, none of which ``make signoff`` reads.
The two grades ran side by side, as ``GRADES=137.5 make signoff`` and
``GRADES=150 make signoff``, and both had ended 67 minutes after the start,
while the release runs above and the checks of every landing ran beside
them. They rebuilt both levels of both grades from the RTL to GDS, and every
routed DEF equals D1 to D4 byte for byte, the writer's comment line left
out. Of the 36 steps (19 and 17), the four floorplan steps of the tops
failed, each only on the spare share that ``signoff/pending`` lists. The
four-state run passed 6 of 6, and the sky130 netlist (74,690 cells) 12 of
12 runs with the RTL's figures.

::

    137.5 MHz engine: SIGNOFF PASS
    137.5 MHz tracker: SIGNOFF PASS
    NOT SIGNED OFF: 2 of 19 steps failed
    150 MHz engine150: SIGNOFF PASS
    150 MHz tracker150: SIGNOFF PASS
    NOT SIGNED OFF: 2 of 17 steps failed

The checks of every landing (``.ci/run``) passed 22 of 22 in 11 minutes on
another clean clone of 3b44d61. A first CI run on 4008bfc had failed one
check, the memory wrapper bench's bad case, whose script ended early under
``pipefail`` once it had printed the first errors of the killed wrapper;
3b44d61 mends the script.

Release 3.0.1
-------------

Release 3.0.1 adds bench cases for release 3.0's mutant survivors and the
proofs of those that stay (``runs/release301.rst``). Its RTL, netlists and
layouts are release 3.0's, byte for byte, so its layouts are D1 to D4.

Release runs
~~~~~~~~~~~~

R29 to R32 run the four configurations with ``--release`` on the new
bench, each into its default folder::

    SIGNOFF PASS engine: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS engine150: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tracker: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS tracker150: 32 passed; not applicable: frozen, rebuilt

Their figures are those of R25 to R28: setup +0.688, +0.291, +0.533 and
+0.175 ns, hold +0.119, +0.131, +0.095 and +0.084 ns, and power 31.19,
34.67, 147.87 and 163.95 mW against goals of 32.0, 34.75, 163.0 and
176.0 mW. The mutant draw of each run is draw 1 of the new bench.

Whole sign-off from a clean clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran from a clean clone of cdacfe8, with an empty build
folder and an empty home folder, on 15 cores, as ``GRADES=137.5 make
signoff`` and ``GRADES=150 make signoff`` side by side. The release commit
differs from cdacfe8 only in records, documents and a make target of the
proofs, none of which ``make signoff`` reads. Both grades had ended 58
minutes after the start. They rebuilt both levels of both grades from the
RTL to GDS, and the new step ``layout_hashes`` found every synthesized
netlist and routed DEF equal to ``runs/layout_hashes.txt``, that is to
release 3.0's. Of the 39 steps (21 and 18), the four floorplan steps of the
tops failed, each only on the spare share that ``signoff/pending`` lists.
The four-state run passed 6 of 6, and the sky130 netlist 12 of 12 runs with
the RTL's figures.

::

    137.5 MHz engine: SIGNOFF PASS
    137.5 MHz tracker: SIGNOFF PASS
    NOT SIGNED OFF: 2 of 21 steps failed
    150 MHz engine150: SIGNOFF PASS
    150 MHz tracker150: SIGNOFF PASS
    NOT SIGNED OFF: 2 of 18 steps failed

The checks of every landing (``.ci/run``) passed 22 of 22 in 13 minutes on
a clean clone of ef6b3f6, whose build inputs and bench equal the release
commit's.

Release 3.1
-----------

Release 3.1 mends the ingest's placement of a link against the open map,
which went by the link's event number alone (``runs/release31.rst``). The
engines' netlists and layouts are release 3.0's D1 and D3 byte for byte,
and the tops are new layouts of both grades, F5 and F7. Their hashes are in
``runs/layout_hashes.txt``.

Release runs
~~~~~~~~~~~~

The engines ran ``--release`` on the final bench (R37 and R38), the tops
``--record`` (Z13 and Z14) and then ``--release`` (R39 and R40), each top
after its engine's run had ended::

    SIGNOFF PASS engine: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS engine150: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tracker: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS tracker150: 32 passed; not applicable: frozen, rebuilt

Setup +0.688, +0.291, +0.336 and +0.100 ns, hold +0.119, +0.131, +0.091
and +0.103 ns, and power 31.19, 34.67, 148.30 and 164.85 mW against goals
of 32.0, 34.75, 163.0 and 176.0 mW.

Whole sign-off from a clean clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran from a clean clone of a992cff, with an empty build
folder and an empty home folder, on 15 cores, as ``GRADES=137.5 make
signoff`` and ``GRADES=150 make signoff`` side by side. The release commit
differs from a992cff only in records, documents, a proof script and its
make target, none of which ``make signoff`` reads. The 150 MHz grade ended
after 51 minutes and the 137.5 MHz grade after 57 minutes. Both levels
of both grades were rebuilt from the RTL to GDS, and the step
``layout_hashes`` found every synthesized netlist and routed DEF equal to
``runs/layout_hashes.txt``. Of the 39 steps (21 and 18), the four floorplan
steps of the tops failed, each only on the spare share that
``signoff/pending`` lists. The four-state run passed 6 of 6, and the sky130
netlist (75,131 cells) passed 12 of 12 runs with the RTL's figures.

::

    137.5 MHz engine: SIGNOFF PASS
    137.5 MHz tracker: SIGNOFF PASS
    NOT SIGNED OFF: 2 of 21 steps failed
    150 MHz engine150: SIGNOFF PASS
    150 MHz tracker150: SIGNOFF PASS
    NOT SIGNED OFF: 2 of 18 steps failed

The checks of every landing (``.ci/run``) passed 22 of 22 in 17 minutes on
a clean clone of a992cff, whose build inputs and bench equal the release
commit's.
They passed 22 of 22 again on clean clones of 1007e70 and 763cbc1, which
adds the earlier ECOs' files in ``eco/`` and ``tools/eco/`` outside the
build, in 18 minutes each, side by side.
