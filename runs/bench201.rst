Bench of release 2.0.1
======================

Release 2.0's bench cut the long stall of the stalls runs to one event of 96
seeds, because with two events of 48 seeds queued behind a port held low the
track builder's assertion ``one_open_event`` failed. The order at the port
was right (run record *Track order under long stalls*). The close of event n reaches an engine's track builder one cycle
after the first seed of event n + 1 loads, so in that cycle both map buffers
are busy and no close is pending while a record of event n enters. Commit
7f60bb8 states the property itself, that a record belongs to the oldest event
whose end word is not sent, and the RTL is otherwise that of release 2.0.
This bench puts the two events back, adds cases for long stalls and a bound
on the drain after a stall, and adds a test for each of the two mutant
survivors that release 2.0 left open (top draw 2, mutant 106, and top draw 3,
mutant 0). Nothing under ``rtl/`` changed.

New cases
---------

All cases run within the 12 sign-off runs, and each prints its name as it
starts. The testbench notes (*Track follower testbench*, section Sign-off
runs) list every case of every run.

=====================  ======================  =====================================================
Case                   Run                     What it does
=====================  ======================  =====================================================
two events of 48       stalls, seeds 1 and 2   the port held low for 300 and for 3000 cycles over
                                               two events of 48 seeds, in place of one event of 96,
                                               so that records of both events wait in the engines
                                               behind a full track buffer
small events           stalls, seeds 1 and 2   12 rounds of an event of 96 seeds, two of 4, 12 or
                                               20 seeds and one of 16, with the port low for 1500 +
                                               200 x round cycles, so that a builder holds a record
                                               of the full event while a later event's record is
                                               offered
links stalled          stalls, seeds 1 and 2   the port held low until both map buffers are in use
                                               and both links have refused a word for 64 link
                                               cycles, then released
random stretches       stalls, seeds 1 and 2   long (150 to 1200 cycles) and short (1 to 16)
                                               stretches of ready over 40 events of no seed, of
                                               fewer seeds than engines and of up to 64 seeds
reset in a stall       resets, seeds 1 to 3    a core reset while the port is held low behind a
                                               full track buffer, with words on every port and
                                               ready high when the reset ends
reset in a commit      config, seeds 1 and 2   a link reset 3 to 4.5 cycles into a commit's walk
                                               over the table, twice on each link, so that the
                                               commit must finish after the reset has dropped the
                                               link's staged entries
maps dropped           events, seeds 1 and 2   maps dropped while the port is held low behind a
                                               full track buffer, which wait in the merge behind
                                               an end word that the port holds
one engine idle        events, seeds 1 and 2   an event with no seed in one engine and 10 in each
                                               of the others, each engine in turn
=====================  ======================  =====================================================

The last case relies on the dispatch rule. The first event's 40 seeds reach
the engines in turn, those of the chosen engine run all eight layers and the
others are pruned after three, so the next event's 30 seeds find free
contexts only in the other three engines. A scratch copy of the bench that
counted the dispatcher's choices showed 0 seeds in the chosen engine and 10
in each other engine, for every engine, in both events runs at 7.27 ns and
6.667 ns. The same copy showed both map buffers busy from the third event of
the links case until the port was released, with both links' ready low, and a
map dropped while ``track_ready`` was low in the events case.

Drain after a stall
-------------------

When ``track_ready`` rises after 100 or more cycles low, the events
outstanding at that edge must end within D = W + 4S + 50E + 140 cycles while
ready stays high (W words owed, S seeds, E events), and the port must not
idle for longer than 4S + 190 cycles for the oldest of them. The testbench
notes, section Drain after a stall, derive each term. On the committed RTL
every drain after a long stall took exactly W cycles. The slowest came after
the 300-cycle stalls, 342 to 358 cycles for 289 words at both periods,
against a bound of 913 (``test=stalls,seed=1`` at 7.27 ns):

::

   [106683.62 ns] drain: 2 events, 289 words and 96 seeds out in 342 cycles, bound 913, longest gap 35
   [467784.52 ns] drains after a stall: 17, the longest 362 cycles, the longest gap 35 cycles

The check was seen to fail twice on bad inputs, each in a scratch copy. With
the drain bound cut to the owed words alone (D = W), both stalls runs failed
at the first drain that the engines had not finished. With a merge that keeps
engine 0's credit for a word taken in the first cycle in which the track
buffer has space again, engine 0 ran out of credits in both stalls runs. The
gap bound ended each run 575 cycles after its last word. Without the drain
check only the watchdog stopped such a run, after 20,000 cycles. The ten other runs passed on
that merge.

::

   D = W, test=stalls,seed=1  [106305.57 ns] BENCH FAIL: drain: 1 of 2 events still out after 290 cycles, bound 289 for 289 words and 96 seeds
   merge, test=stalls,seed=1  [311879.36 ns] BENCH FAIL: drain: no track word for 575 cycles with 3 events outstanding, bound 574

Faults and mutants
------------------

``tests/cases/early_record.patch`` removes the event-order term from the
track builder's ``offer_ready``, so that a builder takes a later event's
record while an earlier event is closed. All four sign-off configurations
name ``test=stalls,seed=1`` as the run that catches it. Built with the
patch, both stalls runs failed in round 0 of the small-events case, after
both cases of two events of 48 seeds had passed, and the ten other runs
passed. With the assertions left out, as the mutant benches have them, the
event ledger caught it in the same round:

::

   test=stalls,seed=1  [141594.00 ns] %Error: track_builder.sv:154: Assertion failed in tracker_tb.dut.u_engine2.u_track_builder.one_open_event
   test=stalls,seed=2  [139311.00 ns] %Error: track_builder.sv:154: Assertion failed in tracker_tb.dut.u_engine1.u_track_builder.one_open_event
   +verilator+noassert [143862.39 ns] ERROR event 40349: 96 records expected, 107 seen, 0 missing, 11 extra
                       [467871.76 ns] BENCH FAIL: 36 errors

Release 1.1's step pipeline (``tests/cases/release11_step_pipeline.patch``)
still fails the six runs that hold a dead layer, and passes the six others:

::

   test=workload       BENCH FAIL: only 3928 records came out
   test=latency        BENCH FAIL: 5 errors
   test=config,seed=1  BENCH FAIL: 20 errors
   test=config,seed=2  BENCH FAIL: 24 errors
   test=events,seed=1  BENCH FAIL: 32 errors
   test=events,seed=2  BENCH FAIL: 27 errors

The two survivors were applied by hand to scratch copies of the RTL and run
with the assertions left out. Mutant 106 of top draw 2 holds
``close_pending_next == 2'b00`` at 1 in the offer check of
``u_engine2.u_track_builder``. It was also tried in ``u_engine0``, where the
engine's draws place their mutants. Mutant 0 of top draw 3 holds
``committing`` at 0 for link 0, layer 2, constant 0 in the configuration
stage.

=====================  ========================================  ===================
Mutant                 Runs that fail                            Runs that pass
=====================  ========================================  ===================
106 in ``u_engine2``   stalls 1 (26 errors), stalls 2 (20)       the ten others
106 in ``u_engine0``   stalls 1 (10 errors), stalls 2 (4)        the ten others
0                      config 1 and config 2 (6 errors each)     the ten others
=====================  ========================================  ===================

::

   mutant 106, u_engine2  [143731.54 ns] ERROR event 40349: 96 records expected, 101 seen, 0 missing, 5 extra
   mutant 0               [43885.36 ns] config: a link reset 63.3 ns after a commit on link 0
                          [46764.28 ns] ERROR event 40347: 12 records expected, 12 seen, 10 missing, 10 extra

Both mutants also fail the same runs at 6.667 ns. The timing of the commit
case was set from a sweep of the reset's delay on ``test=config``, seeds 1
and 2. The committed RTL passed from 3.5 to 4 core cycles after the commit
word's link cycle on, and lost the commit earlier. Mutant 0 was caught up to
about 11 cycles, at 7.27 ns and at 6.667 ns alike. The case uses 6.5 to 8
cycles, and with it the committed RTL passed and mutant 0 failed on seeds 1
to 8 at 7.27 ns, 6.667 ns and 12.5 ns.

Figures and times
-----------------

Every run passes on the committed RTL at 7.27 ns and at 6.667 ns, and with
the sky130 period of 12.5 ns on the RTL. The figures are those of release
2.0: ``candidate_interval_cycles`` 4.000 (``test=workload``),
``seed_to_track_cycles`` 137 (``test=latency``) and ``step_cycles`` 16 in
every run, at both periods. The stalls, events, resets and configuration runs
also passed on seeds 3 to 8 at both periods.

Times are Verilator's wall time at 7.27 ns, the best of three sequential
runs of each, with the simulated time in brackets:

=============================  =====================  =====================
Run                            Release 2.0            Release 2.0.1
=============================  =====================  =====================
``test=workload``              0.72 s (160 us)        0.57 s (160 us)
``test=latency``               0.10 s (26 us)         0.10 s (26 us)
``test=resets``, seeds 1 to 3  1.64 s (405 us)        1.68 s (436 us)
``test=config``, seeds 1, 2    0.78 s (188 us)        0.63 s (229 us)
``test=stalls``, seeds 1, 2    1.08 s (265 us)        2.52 s (923 us)
``test=edges``                 1.01 s (276 us)        0.76 s (276 us)
``test=events``, seeds 1, 2    0.36 s (123 us)        0.48 s (177 us)
all 12 runs                    5.7 s (1443 us)        6.7 s (2227 us)
=============================  =====================  =====================

Wall times moved by up to 0.2 s between repeats of the same run, so only the
simulated times compare exactly. The sign-off bench checks below measured
7.6 to 8.6 s of RTL simulation.

Sign-off
--------

Each check ran on this bench and the RTL of 7f60bb8, with ``--only
lock,design,bench`` or ``--only faults``:

==============================  ========================================================
Configuration and check         Result
==============================  ========================================================
tracker, bench                  PASS, 16 of 16 items, 38 s, 8.6 s of RTL simulation
engine, bench                   PASS, 15 of 15 items, 32 s, 8.0 s of RTL simulation
tracker150, bench               PASS, 16 of 16 items at 6.667 ns, 33 s, 7.6 s
engine150, bench                PASS, 15 of 15 items at 6.667 ns, 31 s, 7.6 s
engine, faults                  PASS, 7 of 7 faults caught, 118 s
tracker, faults                 PASS, 1 of 1, 68 s
==============================  ========================================================

Every bench check reported the figures 4, 16 and 137. Both fault checks
caught ``early_record_stalls_1`` on the assertion:

::

   caught by bench:run/test=stalls,seed=1: %Error: track_builder.sv:154: Assertion failed in
   tracker_tb.dut.u_engine2.u_track_builder.one_open_event: 'assert' failed.

Mutant draws
------------

Each draw ran at both levels with ``--only
lock,design,bench,coverage,mutants --seed N``. The first engine draws ran on
the bench above. Engine draw 2 then missed the bar of 26 of 30 with 25, on a
new survivor: mutant 6 inverts a constant bit of the leading-one encoder of
``reciprocal_seed`` (``if (variance_sum[position])``). A scratch copy of the
encoder that flipped bit 0 of ``leading_one`` or of ``shift`` at one position
at a time showed that no run reached s_sum from 4 to 7 or from 64 to 127,
while every other position from 1 to 16 was caught. The flip at position 0
(an s_sum of 0 or 1, the encoder's default) survives every run, also the new
one; whether any run reaches an s_sum of 1 was not checked. The edges run gained s_sum from 1 to 127 at layer 1 (commit 754b513),
on which the mutant bench that sign-off left fails with mutant 6
(``BENCH FAIL: 4 errors``) and passes without a mutant. All six draws then
ran on the committed bench:

===========  ====================  ====================  ====================
Draw         Release 2.0           First run, 2.0.1      Final bench, 2.0.1
===========  ====================  ====================  ====================
engine, 1    30 of 30, 17 of 20    30 of 30, 17 of 20    30 of 30, 17 of 20
engine, 2    26 of 30, 19 of 20    25 of 30, 19 of 20    26 of 30, 19 of 20
engine, 3    29 of 30, 19 of 20    29 of 30, 19 of 20    29 of 30, 19 of 20
top, 1       29 of 30, 16 of 20    29 of 30, 16 of 20    29 of 30, 16 of 20
top, 2       27 of 30, 17 of 20    28 of 30, 18 of 20    28 of 30, 18 of 20
top, 3       28 of 30, 17 of 20    29 of 30, 17 of 20    29 of 30, 17 of 20
===========  ====================  ====================  ====================

The bars are 26 of 30 and 14 of 20. Coverage stayed at 100% of lines at both
levels, and at 99.34% (engine) and 99.44% (top) of branches. The first top
draws ran on the bench before the s_sum case. The survivors left are those
of release 2.0's record (*Bench of release 2.0*, section Survivors), less
the two that this bench kills.

Not run or not checked
----------------------

* The faults of ``signoff/engine150.toml`` and ``signoff/tracker150.toml``
  ran only in their release runs.
* The drain bound is argued from the figures of the specification and was
  not proved.
* The sky130 gate run and the four-state run ran in ``make signoff`` only.
