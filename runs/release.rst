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
