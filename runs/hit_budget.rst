Hit budget
==========

Each engine holds two hit maps. The hits of event n + 2 can be written only
after event n is released, so they must arrive while the engines follow
event n + 1. An event with more hits than the links deliver in that time
makes the engines wait for their map, and the block falls below one
candidate every 4 cycles (design review, row R24). These runs measure how
many hits an event of 64 seeds can carry before that happens, and how many
contexts an engine needs for the sustained workload.

Noise run
---------

The bench run ``test=noise`` is the sustained workload (40 events of 8
straight tracks, 64 track hits and 64 seeds each) with ``+noise=N`` random
hits added to every event. Each noise hit takes a random link and layer, and
lies at least 1,024 units (two bins) from every track on its layer, so it
never shares a bin with a track's hit or falls within a window. Every seed
therefore still finishes, and the ledger checks every record against the
model as in the other runs. The run prints
``noise_candidate_interval_cycles``, measured as the workload's
``candidate_interval_cycles`` is, over whole 16-cycle turns from the second
event to the last.

Without ``+noise`` the run adds 166 hits an event, which fill the two links.
At 4 cycles a candidate an event takes 256 cycles of 7.27 ns, in which each
link carries 116 words of 16 ns. The two links' 232 words, less the two end
words and the 64 track hits, leave 166 noise hits.

Runs
----

``make bench-noise`` runs every noise count with bench seeds 1 to 8 in the
team's simulator, and ``make bench-noise BENCH_SIMULATOR=verilator`` in
Verilator, the simulator of sign-off. Each run takes about a second (0.56 s
in Verilator for the default 166 hits). All 208 runs passed their own
checks, and ``step_cycles`` was 16 in every one. The simulators draw the
random streams differently, so the same seed gives other events in each.

Hits an event are the 64 track hits plus the noise hits. Each row is over 16
runs, eight in each simulator.

===============  =============  ===========  =========  ========  =========
Hits an event    Noise hits     Runs at      Lowest     Mean      Highest
                                4.000
===============  =============  ===========  =========  ========  =========
64               0              16           4.000      4.000     4.000
72               8              15           4.000      4.000     4.002
80               16             8            4.000      4.004     4.021
84               20             11           4.000      4.004     4.015
88               24             8            4.000      4.010     4.039
92               28             6            4.000      4.029     4.092
96               32             6            4.000      4.032     4.099
104              40             0            4.013      4.057     4.145
112              48             0            4.041      4.119     4.204
128              64             0            4.250      4.289     4.350
160              96             0            4.480      4.525     4.559
192              128            0            4.697      4.776     4.829
230              166            0            5.105      5.147     5.211
===============  =============  ===========  =========  ========  =========

One line of a run at 72 hits, the only one of 16 above 4.000::

    [81674.82 ns] 2431 records in 9728 cycles
    FIGURE noise_candidate_interval_cycles 4.002

That is one record of 2,432 delayed by a turn. From 80 hits about half the
runs lose turns, and from 104 hits every run does. So an event of 64 seeds
can carry about 72 hits, 36 a link, at 4 cycles a candidate. At the links'
full rate the block takes 5.1 to 5.2 cycles a candidate, so the map buffers
and not the links limit the hits.

The throughput section of the specification estimated that about 120 cycles
of each event remain for the next map, or about 109 hits. The runs show a
smaller window: 72 hits put about 40 words on the busier link, which take
about 88 core cycles.

Context count
-------------

``make bench-contexts`` runs ``test=workload`` on copies of the package in
``build/h2/bench/contexts/`` with ``CONTEXTS`` set to 8, 9 and 10, the RTL
otherwise as committed, with bench seeds 1 to 8 in each simulator.

========  ==============  ==============  ==============  ===========  ============
Contexts  Interval,       Interval,       Runs at 4.000   step_cycles  Runs with a
          team's          Verilator                                    failed
          simulator                                                    assertion
========  ==============  ==============  ==============  ===========  ============
8         4.388 to 4.436  4.388 to 4.436  0 of 16         16           16 of 16
9         4.112 to 4.193  4.000 to 4.173  1 of 16         16           13 of 16
10        4.000           4.000           16 of 16        16           0 of 16
========  ==============  ==============  ==============  ===========  ============

At 8 and 9 contexts the engine's assertion ``one_open_event`` in the track
builder fails. It says that the track builder took a record while the
engine held candidates of both map buffers and no close was pending::

    %Error: track_builder.sv:151: Assertion failed in tracker_tb.dut.u_engine0.u_track_builder.one_open_event: 'assert' failed.

The runs still ended with every record checked, because the sweep raises
Verilator's error limit so that the figure is printed, and the team's
simulator goes on after a failed assertion. Both count as failed runs. So
10 is the smallest count at which the workload held 4 cycles a candidate in
every run, and below it the track builder's assumption does not hold either.

Checks of the checks
--------------------

The noise run was seen to fail on a bad design: a copy of the ingest's
``hit_binning`` in ``build/h2/bad/`` that drops the top bit of the layer from
the index of its link 1 bits, so that layers 0 to 3 and 4 to 7 share them.
All three seeds tried failed, for example::

    [81064.13 ns] BENCH FAIL: only 2376 records came out

The workload run fails on that copy too, so this shows that the noise run's
checks work, not that they catch more than the workload's.

The sweep script was seen to mark runs FAIL on a failed assertion (every run
at 8 contexts).

The noise run is not in the bench list of ``design.json``. That list holds
12 runs, and sign-off's design check allows no more: a trial copy with
``+test=noise`` added failed it with ``fail bench/runs: 13 runs (at most
12)``. ``make bench-noise`` runs it instead.

Not checked
-----------

No noise hit competes with a track's hit, because of the keep-out, so the
runs do not show how noise changes the tracks. The links were loaded at
random, never balanced or skewed on purpose, and only events of 64 seeds
were run. Neither sweep was run on a netlist.
