Bench of release 2.0
====================

Release 2.0 takes the dead layers of ECO 1 into the RTL itself, and the
separate ECO configurations go away. Their dead-layer runs were folded into
the 12 runs of the sign-off bench, which is the same at all four levels
(engine and top, both grades). The runs keep their names of release 1.1, and
the notes *Track follower testbench*, section Sign-off runs, list which case
runs in which run.

What was folded where
---------------------

==========================================  ==========================================
Case of release 1.1 or of ECO 1             Run of release 2.0
==========================================  ==========================================
workload, and workload with layer 4 dead    ``test=workload``, two phases
latency, and latency with layer 7 dead      ``test=latency``, two phases
resets, seeds 1 to 3                        ``test=resets``, seeds 1 to 3
configuration, seeds 1 and 2                ``test=config``, seeds 1 and 2, each drawn
                                            table with one dead layer
``test=dead``, seeds 1 and 2                the end of ``test=config``, seeds 1 and 2
stalls, seeds 1 and 2                       ``test=stalls``, seeds 1 and 2
edges                                       ``test=edges``
events, seeds 1 and 2                       ``test=events``, seeds 1 and 2, one layer
                                            dead throughout
==========================================  ==========================================

The workload figure is the worse of its two phases and the latency figure the
longest over both. With the bench as committed, every run passes at both
periods, and all runs together take 6.3 s of simulation in Verilator at
7.27 ns (the sign-off bench check reported about 5 s of its own):

::

   test=workload   FIGURE candidate_interval_cycles 4.000  FIGURE step_cycles 16  BENCH PASS
   test=latency    FIGURE seed_to_track_cycles 137         FIGURE step_cycles 16  BENCH PASS

Every other run prints ``step_cycles 16``.

Release 1.1's step pipeline
---------------------------

``tests/cases/release11_step_pipeline.patch`` puts back release 1.1's
``rtl/engine/step_pipeline.sv`` (commit e2f9651). The committed bench was
built on it in a scratch copy, and the six runs that hold a dead layer failed
while the six others passed:

::

   test=workload       BENCH FAIL: only 3924 records came out
   test=latency        BENCH FAIL: 5 errors
   test=config,seed=1  BENCH FAIL: 25 errors
   test=config,seed=2  BENCH FAIL: 24 errors
   test=events,seed=1  BENCH FAIL: 21 errors
   test=events,seed=2  BENCH FAIL: 20 errors

The engine's two configurations name these six runs as faults.

Mutants
-------

Each draw was run at both levels with ``--only
lock,design,bench,coverage,mutants --seed N``. The first draws ran on the
bench with the dead-layer cases folded in and nothing more. Engine seed 2 and
top seed 2 then missed the bar of 26 of 30. Each survivor was run again by
hand with the mutant benches that sign-off leaves, and the bench gained these
cases, each seen to catch its mutant:

* small variances (edges): tiny spacings and resolutions bring s_sum below 64,
  where the leading-one encoder had three survivors;
* a saturated square of the spacing (edges): a spacing of 4096 or more at
  layer 1, reached with c11 between 129 and about 210, the only state in which
  the saturated ``d2`` changes c00p without c00p saturating;
* s_sum in every band of the reciprocal table (edges): with spacings of 0,
  c00p at layer 1 is the same for every seed, so its resolution sets s_sum,
  and a hit at about a third of the clamp shows a change of y1;
* seed words of the dropped kind among the seeds (edges);
* a bin of each map buffer left empty for 40 events, with a seed into every
  engine (edges);
* a burst of seeds into each engine, so that up to 4 contexts wait at once,
  and uneven engines, each in turn (events);
* the track port held low for 3000 cycles on one event of 96 seeds (stalls);
* the bench's own checks of the bounds: a step interval above 16 and a
  workload interval above 4.0 fail the run, and so does a lone seed whose
  first track word moves after edge 137 of the latency table.

===========  ====================  ====================  ====================
Draw         First run             Final bench, all      Final bench, control
===========  ====================  ====================  ====================
engine, 1    28 of 30, 16 of 20    30 of 30              17 of 20
engine, 2    24 of 30, 19 of 20    26 of 30              19 of 20
engine, 3    29 of 30, 19 of 20    29 of 30              19 of 20
top, 1       27 of 30, 15 of 20    29 of 30              16 of 20
top, 2       25 of 30, 16 of 20    27 of 30              17 of 20
top, 3       27 of 30, 16 of 20    28 of 30              17 of 20
===========  ====================  ====================  ====================

The first runs of engine draws 1 and 2 and top draw 1 used the bench with
the dead-layer cases folded in and nothing more. The others ran while cases
were being added, on benches between that one and the final one. The
first try of top draw 2 stopped without a verdict and was run again. All
six final runs used the committed bench.

The bars are 26 of 30 and 14 of 20. Coverage stayed at 100% of lines at both
levels, and at 99.34% (engine) and 99.44% (top) of branches. The branches
left are the ``test_mode`` arms of the engine's reset select and of the
boundary reset synchronizer.

Survivors
---------

These remain with the final bench. Engine draw 2 meets its bar with no
survivor to spare.

==================================================  ===================================================
Survivor (draw, number)                             Why no run of the bench sees it
==================================================  ===================================================
Waiting queue entries 5 to 9 (engine 1: 100;        The engine loads at most one seed a cycle, the top
engine 2: 1, 20, 29; engine 3: 20, 92;              delivers at most four in five cycles, and a free
top 1: 105; top 2: 104)                             slot issues every other cycle. With 10 contexts no
                                                    more than 5 wait at once, and 4 did in the burst
                                                    case (seen in a scratch copy that read the count).
                                                    Each of these mutants acts only on an entry at or
                                                    above 5 while it holds a waiting context, or at a
                                                    count of 10, where no free context is left to load.
``close_first`` held or inverted while nothing is   Seen only on the engine's ``track_data`` bit 0 in
closed (engine 1: 102; top 1: 101)                  cycles without ``track_valid``. The merge buffer
                                                    loads the word only with ``track_valid``.
Registers that lose their reset (engine 2: 90;      Each still loads its input at every edge, and the
top 1: 92; top 2: 105; top 3: 90, 98)               clock runs through the 9 or more cycles of a
                                                    reset, while the registers that drive the input
                                                    are held at 0 by that reset. Each is 0 before the
                                                    reset ends.
``test_mode`` selects of resets (engine 1: 95;      The bench holds ``test_mode`` at 0. The scan shift
top 1: 98; top 3: 9)                                check runs that mode.
``value < 0`` becomes ``value < 1`` in a clamp      Redundant: for a value of 0 both return 0.
(top 1: 14)
Layer 7 noise (top 2: 2; top 3: 107)                Its staging or its store entry. The noise of the
                                                    last layer enters only c11 after the last step,
                                                    which no record carries.
Clear pointer of one buffer advanced by the other   Releases alternate between the two buffers, so
buffer's release (top 2: 19)                        each buffer's rows are still cleared once in 8
                                                    uses.
``read_running`` of link 1 not reset (top 2: 27)    Link ready can rise a cycle earlier after a reset,
                                                    while both FIFO pointers still start from 0, so no
                                                    word is lost or reordered.
Port A clock of one hit map bank inverted           The bank reads half a cycle early. The row and
(engine 2: 7)                                       enable are held for the whole cycle, and no row is
                                                    written while it is read.
``close_pending_next == 0`` stuck at 1 in the       Not closed. It needs one engine to hold a finished
offer check (top 2: 106)                            record of one event while the next event's record
                                                    is offered. A long stall with two events queued,
                                                    which would reach it, breaks the track builder's
                                                    assertion ``one_open_event`` on the unmutated RTL.
``committing`` stuck at 0 for one entry (top 3: 0)  Not closed. A link reset within the first 11
                                                    cycles of that link's commit then drops the entry,
                                                    which the commit must still write. No run times a
                                                    link reset inside a commit.
==================================================  ===================================================

Finding in the RTL
------------------

With the track port held low and two events of 48 seeds queued behind it, the
assertion ``one_open_event`` of the track builder failed in engine 0, in both
stalls seeds, for stalls of 300 and 3000 cycles. The first try held the port
for 3000 cycles over four events::

   [105789.40 ns] stalls: the track port held low
   [107730.00 ns] %Error: track_builder.sv:151: Assertion failed in
   tracker_tb.dut.u_engine0.u_track_builder.one_open_event: 'assert' failed.

Two events of 16 seeds, and three of 16 behind 500 cycles, passed. Release
1.1's step pipeline in a scratch copy fails at the same time, so the cause
lies in logic that ECO 1 did not touch. The specification names the same
assertion for runs with fewer than 10 contexts (section Number of contexts).
The RTL is locked, so the committed stall case sends one event of 96 seeds,
and the cause is left open.

Other checks
------------

==============================================  ================================================
Check                                           Result
==============================================  ================================================
``signoff run signoff/engine.toml --only        PASS, 6 of 6 faults caught (228 s)
faults``
the same on ``signoff/engine150.toml``          PASS, 6 of 6 (the workload run on the assertion
                                                ``one_open_event``, the others on record errors)
``--only lock,design,bench`` on                 PASS at 6.667 ns, figures 4.000, 16 and 137
``engine150`` and ``tracker150``
every ``tests/unit/*/run.sh``                   7 of 7 passed
``tests/unit/step_pipeline/run.sh`` on release  fails (``BENCH FAIL``, exit 1), as it must
1.1's step pipeline in a scratch copy
``tests/gates/sky130/run.sh``                   12 passed, 0 failed, 305 s; 75,545 cells and 18
                                                memories, netlist figures equal to the RTL's
four-state reset check (``make xstate``)        6 passed, 0 failed
==============================================  ================================================

The sky130 netlist was synthesized from the current RTL into the tb20 build
folder. Its figures on every run were those of the RTL: 4.000 cycles a
candidate, 137 cycles from seed to track and steps of 16 cycles. The
four-state check now passes its traffic check, which its notes record as
failing on an older main branch.

Not run or not checked
----------------------

* The layout checks, gate-level simulation in sign-off (``gatesim``) and the
  rest of sign-off were not run. Only lock, design, bench, coverage, mutants
  and faults were.
* Draws other than 1 to 3 were not run. Engine draw 2 meets its bar of 26
  with nothing to spare, and two survivors (top 2: 106, top 3: 0) have a
  test that could reach them but none was written.
* The bound of at most 5 waiting contexts is argued from the rates and seen
  as 4 in one run. It was not proved.
* The model run (``tests/unit/model/run.sh``) writes its four-state log into
  ``build/unit/model`` through ``make sim-model``.
