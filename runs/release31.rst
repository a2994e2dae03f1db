Release 3.1: event numbers that repeat or go back
=================================================

The ingest placed each link against the open hit map by comparing the
link's event number with the map's, and nothing else. The specification
lets numbers repeat or go back: an end word taken while a link is at the
map completes that link's part of it, whatever number the word carries. A
link whose end word gave it a number that was not newer than the map's
either stayed at the map and wrote the next event's hits into it (a
repeated number), or counted as behind and discarded whole events until its
number came back (a number that goes back), so events were lost, or took
another event's hits.

Cause and fix
-------------

In ``rtl/top/ingest.sv`` the signals ``link_at_map``, ``link_behind`` and
``link_passed`` came from the distance between the link's number and the
map's alone, and ``map_control.sv`` closes a map only once both links count
as past it. Each link now has a flag, ``ended``, set when it takes an end
word while at the map and cleared when the next map starts. A link with the
flag set is past the map, and neither at it nor behind it. The number
comparison still places a link that is behind, and a link that passes the
map while discarding counts as past it, as before. When the two links'
numbers are exactly 32768 apart, link 0's number opens the map, and link 1
now counts as older, so it discards its part of that one event and both
links meet at the next number. Before, link 1 counted as past the map, its
number then opened the map after, and link 0 would have discarded about
32767 events. The specification's section Ingest states both rules.

The testbench's ledger already ended a link's part of the map at an end
word taken at the map. It was corrected in three places where it did not
follow the specification: a link that passes the map while discarding now
waits for the next map (it took the next event's hits into the map, which
was then left unchecked), a commit applies from the map that was open when
it was taken rather than by number, and link 1 is older at exactly 32768.

Bench cases
-----------

Both events runs end with five cases (testbench notes, section Event
numbers). The fifth was added for a mutant of the first draw (section
Mutant draws) and was not run on the ingest before the fix. On that ingest,
events run seed 1 at 7.27 ns, with each of the first four cases run alone
after the cases before it in a scratch copy of the bench, gave:

=============  ===============================================================================
Case           First failure on the ingest before the fix
=============  ===============================================================================
Repeated       ``ERROR end word of event 42053 where event 42052 was expected``, then the
               watchdog with 2 events outstanding
Going back     ``ERROR end word 0004a443 of event 42051, 0008a443 expected for 8 records``
               (4 records seen, 7 missing, 3 extra)
One link back  ``ERROR end word 0008a443 of event 42051, 0007a443 expected for 7 records``
               (1 extra record: the seed followed link 0's hits of the later event)
32768 apart    ``ERROR end word of event 42053 where event 42052 was expected``, then the
               watchdog with 4 events outstanding
=============  ===============================================================================

Events run seed 2 at 6.667 ns failed the same four ways. With the bench as
committed, both events runs fail on the first case on the old ingest and
the other 10 runs pass. On the fixed ingest all four pass; the 32768 case,
for example, ends with ``end words 42062 (12) 42063 (0) 42064 (10) 42065
(10) 42066 (12)``. A fixed ingest without the 32768 rule passes the first
three cases and fails the last (``ERROR end word of event 42052 where no
event was expected``). The link side's unit bench (``tests/unit/ingest``)
passes 10 of 10 runs on the fixed ingest.

Drain bound
-----------

The drain bound after a stall was D = W + 4S + 50E + 140, which allowed each
event 50 cycles at its start. An event whose map cannot enter a buffer
until the event two before it ends waits for that event's last candidate
too. The bound is now D = W + 4S + 50E + 140(M + 1), with M the outstanding
events after the two oldest (specification, section Verification figures).
Both stalls runs end with three events, A, B and C, sent behind a
353-cycle stall, with C's map waiting in the link FIFOs for A's buffer:

==========================  ============  =======================================
Bench                       Bound         Result, both stalls runs, both periods
==========================  ============  =======================================
former bound                307           ``BENCH FAIL: drain: 1 of 3 events still
                                          out after 308 cycles``
corrected bound             447           ``drain: 3 events, 9 words and 2 seeds
                                          out in 313 cycles, bound 447``
==========================  ============  =======================================

Every other drain of the 12 runs passes at both periods (36 at 7.27 ns and
35 at 6.667 ns), the nearest to its bound at 358 of 913 cycles. The simulator's
four-state runs (``make bench-four-state``) pass 12 of 12 at 7.27 ns, where
the A, B and C drain took 312 cycles.

Layouts
-------

The engine's RTL is unchanged, and both grades' engine netlists and DEFs
equal release 3.0's D1 and D3 byte for byte. The top was laid out again in
both grades from the same floorplan, pins, macro places and spare lists,
to which F7 adds one group.

=====  =======  ====================================  ==============  ========  ========  ========  ===========================
Run    Grade    Flow                                  Routed setup    Hold      Overflow  DRC       Result
=====  =======  ====================================  ==============  ========  ========  ========  ===========================
F1     137.5    release 3.0.1's                       +0.651          +0.138    n/a       n/a       not checked
F2     150      release 3.0.1's                       -1.162          +0.139    n/a       n/a       reset bound missed
F3     137.5    delay cells off the reset nets        +0.651          +0.138    n/a       n/a       partial sign-off
F4     150      delay cells off the reset nets        +0.290          +0.137    n/a       n/a       partial, 1 item failed
F5     137.5    and a buffer at each engine chain     +0.468          +0.133    2         0         released
F6     150      and a buffer at each engine chain     +0.158          +0.126    1         0         1 spare group unlisted
F7     150      and the group listed                  +0.052          -0.059    1         0         released
=====  =======  ====================================  ==============  ========  ========  ========  ===========================

Setup and hold are the flow's own figures on the routed extraction after
its last repair, at the slow and fast corner. F2's worst path was
``rst_core_n`` to engine 3's boundary reset, 1.09 ns outside its 6.4 ns
bound at the reset's bypass mux. The walk that takes the repair's buffers
off the reset nets before routing stopped at a hold delay cell that the
clock tree's repair had put on ``rst_core_n``, so a chain of buffers stayed
behind it. The walk now follows and removes delay cells too, and the
repair after global routing puts back the hold that it needs.

F3 and F4 ran sign-off's layout checks before the engines' sign-off, so the
checks that read the engine's report could not run on F4, and F3's run was
cut short by the next build. Of what ran, F4 failed one electrical item, at
setup +0.299 ns and hold +0.063 ns::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[12]

The stitch joined each engine's chain to its top scan output bare and left
the buffer to the repair, which buffered the other 15 for their load but
not this one. Each engine chain's output now has a buffer of its own beside
the engine's pin. F3 and F5 are the 137.5 MHz builds of the same scripts.
The overflow and DRC of F1 to F4 were not recorded, since each build
replaced the logs of the one before.

F5 and F6 passed sign-off at the release bars but for the record check,
which compares with the figures of release 3.0's layouts (R35 and R36
below). The floorplan check then failed F6 on one spare group more than its
list::

    check: FAIL  spare groups: 153 placed against 152 listed, 0 of them from the clock tree stage (0 missing, 1 unlisted: spare_g152)

The top-up that follows detailed placement had added ``spare_g152`` for a
logic cell that the listed groups no longer reached within the flow's
margin. The list of the 150 MHz top, written by ``make GRADE=150
spare-groups``, now holds it, and F7 places it with the other groups from
the start. The other 152 groups and every group of the 137.5 MHz top are at
their places of release 2.0.

F7's flow figures read worse than F6's, and sign-off does not share the
flow's hold miss. The flow's hold repair found -0.418 ns at the scan input
of ``u_link0.u_fifo.storage[81]``, the first register of chain 19 from
``scan_in[19]`` in this placement, put delay cells on that link and stopped
at -0.058 ns. Sign-off, with the specification's port budgets, gives that
link setup +0.100 ns, the worst of the top, and no hold path in ``func``
below +0.119 ns. The flow's own constraints for that port were not traced.

Sign-off runs
-------------

=====  ===============================  ==========================================================
Run    Configuration and layout         Verdict
=====  ===============================  ==========================================================
R33    engine, D1, ``--release``        SIGNOFF PASS, on the bench before the fifth numbering case
R34    engine150, D3, ``--release``     SIGNOFF PASS, on the same bench
R35    tracker, F5, ``--release``       SIGNOFF FAIL on the record check alone: setup +0.336 ns
                                        against release 3.0's +0.533 ns, endpoints excepted 234
                                        against 232
R36    tracker150, F6, ``--release``    SIGNOFF FAIL on the record check alone (endpoints excepted
                                        234 against 230)
R37    engine, D1, ``--release``        SIGNOFF PASS, 31 checks, final bench
R38    engine150, D3, ``--release``     SIGNOFF PASS, 31 checks, final bench
Z13    tracker, F5, ``--record``        SIGNOFF PASS (record not applicable), final bench
Z14    tracker150, F7, ``--record``     SIGNOFF FAIL on the mutant check alone, which did not start
                                        (``prlimit: failed to execute ... Text file busy``); its
                                        figures were recorded
R39    tracker, F5, ``--release``       SIGNOFF PASS, 32 checks
R40    tracker150, F7, ``--release``    SIGNOFF PASS, 32 checks
=====  ===============================  ==========================================================

The record check holds a run's main figures within 2% of
``runs/signoff.csv``, which held release 3.0's figures until Z13 and Z14
wrote the new tops'. Five ``--record`` runs were stopped and are not in the
table: two whose bench changed under them when the fifth numbering case was
added, one of F6 once F7 was to replace it, and two that began while R37 and
R38 had emptied the engines' folders, so that the top's LVS, power and IR
checks found no engine report. A top is signed off only after its engine's
run has ended.

=============  ===============  ==================  ==================
Figure         Configuration    Release 3.0         Release 3.1
=============  ===============  ==================  ==================
Setup          tracker          +0.533 ns           +0.336 ns
Hold           tracker          +0.095 ns           +0.091 ns
Power          tracker          147.87 mW           148.30 mW
Setup          tracker150       +0.175 ns           +0.100 ns
Hold           tracker150       +0.084 ns           +0.103 ns
Power          tracker150       163.95 mW           164.85 mW
Synthesized    tracker          12,385 cells        12,396 cells
Synthesized    tracker150       12,396 cells        12,364 cells
=============  ===============  ==================  ==================

The engines' figures are release 3.0's. The 137.5 MHz top lost 197 ps of
setup. Its worst path is now ``u_engine0/track_data[20]`` to the merge's
input register ``u_merge.g_input[0].u_buffer.pin_data[20]``, the long wire
from the north-west engine to the east strip, which the new placement
repeats differently. The 150 MHz top lost 75 ps, on the scan link into
``u_link0.u_fifo.storage[81]`` described above. Both keep positive slack, so
no fix was made. The worst hold of both tops is the path from
``u_link1.u_fifo.read_running`` into its read release synchronizer in
``shift`` and ``capture``, traced in the release 3.0 record: +0.091 ns and
+0.103 ns. F6 had +0.040 ns there, with the capture clock 183 ps after the
launch clock. Power rose by 0.43 and 0.90 mW, within the goals of 163.0
and 176.0 mW.

Mutant draws
------------

Draw 1 is that of every sign-off run (R37 to R40), and draws 2 and 3 ran
with ``--seed`` and ``--only lock,design,bench,coverage,mutants`` on the
final bench (``build/signoff/m31-*``). The engine's RTL is release 3.0's,
so its draws hold the same mutants as release 3.0.1's.

=====  =======  =============  ==============  ==================================
Draw   Level    All, 3.0.1     Control, 3.0.1  Survivors of 3.1
                / 3.1          / 3.1
=====  =======  =============  ==============  ==================================
1      engine   29 / 29 of 30  18 / 18 of 20   10; 101, 109
1      tracker  29 / 29 of 30  19 / 19 of 20   10; 101
2      engine   27 / 27 of 30  19 / 19 of 20   7, 20, 29; 90
2      tracker  28 / 28 of 30  18 / 19 of 20   12, 21; 106
3      engine   30 / 30 of 30  18 / 18 of 20   ; 90, 97
3      tracker  30 / 30 of 30  17 / 16 of 20   ; 90, 98, 105, 109
=====  =======  =============  ==============  ==================================

Every draw meets both bars (26 of 30 and 14 of 20). The top's draws are new
draws, since its RTL changed. Draw 1 of the top on the bench before the
fifth numbering case (R35) left mutant 15 alive, which drops the ``ended``
term from link 0's ``link_behind``; the fifth case kills it in both events
runs at both periods (testbench notes, section Cases from the mutant draws),
and R39 and R40 catch it. Of the top's other survivors, 10 and 101
(``evt_close_q`` and ``evt_release_q`` without reset), 106 (``evt_free``
without reset), 90 and 98 (``square_multiply`` and ``wbus_valid_q`` without
reset), 21 (the write select of engine 3's clear pointers), 12 (engine 0's
spacing square load inverted) and 109 (the address compare of a layer 7
entry enable of engine 0) are the changes of release 3.0.1's survivors
tracker 1:10, 1:101, 2:105, 3:90, 3:98, 2:21, 2:12 and 3:108, which its
record answers with a proof, a run or an undecided proof. They were matched
by their change and unit, not traced again on the new bench. Draw 3's mutant 105 is new: link 1's ``ended`` without its reset.
A proof answers it (``tests/mutants/proofs/run_ended.sh``, in ``make
mutant-proofs``): a miter of the ingest against a copy whose link 1 flag
has no reset and may power up at either value, with every input free but
``scan_en`` low and each reset held at least 8 cycles, which the
specification's 64 ns gives in both grades (section Resets). A k-induction
of depth 8 proves every output equal, with every other register equal and
the two flags apart only in the first 3 cycles of a link 1 reset while a
map is open. Its three bad inputs fail: the flags compared directly (depth
4), the flag kept over a map start (``fifo_read`` apart at step 13) and
resets held one cycle (``fifo_read`` apart at step 9). The script took 58 s.
With resets held 3 cycles the induction fails and a bounded run reached step
17 in 600 s without a difference, so that case is undecided. Three earlier
attempts with abc's PDR did not end within 9 to 15 minutes and were stopped.

Gated enables at 150 MHz
------------------------

Each of the top's 123 functional clock gates was timed in F7 at the slow
corner in ``func``, as in release 3.0's record, with R40's extraction::

   CORE_GRADE=150 FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk \
   GATE_NETLIST=build/grade150/flow/tracker/results/ihp-sg13g2/tracker/base/6_final.v \
   GATE_SPEF=build/grade150/signoff/tracker150/parasitics/slow_1p08V_125C.spef \
   GATE_ENGINE_LIB=build/grade150/flow/engine/views/engine_slow.lib \
   GATE_TABLE=build/records31/gate_enables150.txt \
     sta -no_init -exit scripts/gate_enable_slack.tcl

::

   gate enable slack: worst setup 0.101 ns
   gate enable slack: 123 gates, 5 below the 1.1 ns that a spare needs, table in build/records31/gate_enables150.txt

Five enables lie below 1.1 ns, against four in D4, and the set changed: the
track buffer's read-ahead entries 1 and 2 (+0.734 and +0.868 ns), merge
input 2's entry 3 (+0.957 ns), the track buffer's stored word (+0.962 ns)
and the seed buffer's read-ahead entry 1 (+1.003 ns). The specification's
section Spare cells lists them. The 137.5 MHz top's gates were not timed.

Other checks
------------

On release 3.1's build (F5, F7, D1 and D3):

* ``make signoff`` from a clean clone of a992cff: SIGNOFF PASS at all four
  configurations, every netlist and DEF equal to ``runs/layout_hashes.txt``,
  and of 39 steps only the tops' four floorplan steps failed, on the spare
  share (9.54% and 9.58%) alone (``runs/release.rst``).
* Scan shift through every chain (``make scan-tracker``), flat timing of
  both levels in every mode (``make flat-timing``: setup +0.299 and
  +0.136 ns, hold +0.091 and +0.103 ns), the hold census and the four-state
  run (6 of 6) passed in both grades, in that clean clone as well.
* The sky130 netlist (75,131 cells) passed 12 of 12 runs with the RTL's
  figures.
* ``make views`` and ``make GRADE=150 views`` wrote the 42 files of each
  grade, and the hand-off SDC gave the committed slacks in all 18 runs.
* ``make bench-four-state`` passed 12 of 12 runs in the simulator's four
  states at 7.27 ns on the final bench.
* ``.ci/run`` passed 22 of 22 in 17 minutes on a clean clone of a992cff.
* ``make mutant-proofs`` passed: every proof of release 3.0.1's survivors,
  the new proof of the ingest's flag, and every bad case failing, in 12
  minutes.

Not run: the noise run (``make bench-noise``) and the engine's power
breakdown, which the ingest does not touch; the gated enables' slack of the
137.5 MHz top; a trace of the top's survivors of earlier kinds on the new
bench.
