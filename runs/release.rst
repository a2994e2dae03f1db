Release 1.0
===========

Release 1.0 takes the layouts of engine run S6 and top run T21, which the
sign-off runs S7 and U6 passed. These are the release runs.

Release bars
------------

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
---------------------------------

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

