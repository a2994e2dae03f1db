Release 3.0.1: tests for the mutant survivors
=============================================

Release 3.0's mutant draws 1 to 3 met the bars at both levels, but 26
survivors were explained from the RTL alone. Release 3.0.1 answers each of
them from its own run. Eight are now killed by new bench cases, and the
other 18 stay listed, each with the run or proof that shows why no input of
the specification changes a port through it. No new case found a fault, so
``rtl/`` is release 3.0's and so are all netlists and layouts, byte for
byte (section Layouts).

How the survivors were traced
-----------------------------

``tests/mutants/compare.sh`` runs the bench on the RTL and on one mutant
and prints every top output in every ``clk_core`` cycle on both sides. It
takes either sign-off's own mutated design of a draw (``draw FOLDER
NUMBER``) or a patch of the RTL (``patch NAME``, from
``tests/cases/mutant_NAME.patch``). Each survivor has a patch that rebuilds
it exactly. Each patch was matched against the mutated cell in that draw's
``mutated.v``, and it gives the same port trace and verdicts as the drawn
mutant in all 12 runs. Only the first cycles of the power-on reset differ,
where unreset pins start at random values. The patches keep inner names, so
probes (``tests/mutants/probe_*.sv``) can print the state that a mutant
changes. Proofs are SymbiYosys jobs of a miter of the original unit against
the mutated copy, from reset, under assumptions taken from the specification
(``tests/mutants/proofs``). Every proof script fails unless each job ends as
expected, and each was seen to fail on a bad input.

The draws were run again on the new bench, draw 1 with no seed as in every
sign-off run and draws 2 and 3 with ``--seed``, all with ``--only
lock,design,bench,coverage,mutants`` (``build/signoff/m301-*``)::

    signoff run signoff/engine.toml --only lock,design,bench,coverage,mutants --seed 2 --out build/signoff/m301-2-engine

New cases
---------

The bench keeps its 12 runs, and the workload run is unchanged. The testbench
notes (*Track follower testbench*, section Cases from the mutant draws) give
each case in full.

=====================================  ===========  ===============================================
Case                                   Run          Mutants killed
=====================================  ===========  ===============================================
Equal distances at layer 7, the        edges        engine 1:25, a tie compare of banks 0 and 2
lower bin in every bank, bit 3 of the
distance set and clear
Every bin written, read again 32       edges        tracker 1:16, bit 0 of engine 2's clear pointer
events later, releases of a buffer
an odd number of cycles apart
Every index of the reciprocal table    edges        engine 1:5, bit 2 of table entry 11
read out at p = 12 to 15
A burst of seven seeds into engine 0   events 1, 2  engine 2:1, 3:20, 3:93 and tracker 2:104,
beside three long candidates, held to               entries 5 and 6 of the waiting queue
the drain bound
A table and four events in the         resets 1 to  tracker 3:10, engine 3's boundary reset held
capture mode                           3            while ``test_mode`` is 1
Each constant of layer 7 changed       config 1, 2  none: it fails when the ledger misses a change
alone between events                                of the spacing, resolution, window or cut, and
                                                    passes when it misses the noise
=====================================  ===========  ===============================================

Before these cases no run loaded an engine's waiting queue at a depth of 5
or more (``probe_waiting_queue.sv`` over all 12 runs). The burst loads it at
depths 5 and 6, with and without an issue in the same cycle. The queue
mutants then issue one context twice and another never, and the run fails at
the drain bound about 580 cycles later, as in draw 3's run of engine
mutant 93 (``build/signoff/m301-3-engine/mutants/runs/93.log``)::

    [148493.39 ns] BENCH FAIL: 1 events still outstanding after 580 cycles, 0 link and 0 seed words queued

Tracker 3:10 passed every earlier run because the bench held ``test_mode``
low. In the capture mode engine 3 never leaves reset, so the capture case's
events never end::

    compare: mut3-tracker_10 test=resets,seed=1: RTL BENCH PASS; mutant [312610.00 ns] BENCH FAIL: watchdog: no track word for 20699 cycles with 1 events outstanding

All 12 runs take 16.6 s in Verilator at 137.5 MHz against 14.5 s before,
and 15.2 s at 150 MHz.

Survivors, before and after
---------------------------

A mutant is named by its level, draw and number. "Killed" means that the
draw on the new bench catches it.

=================  =========================================  ==========================================================
Survivor           Change                                     Answer
=================  =========================================  ==========================================================
engine 1:5         bit 2 of entry 11 of the reciprocal        killed (reciprocal read-out). It moves y1 by one for 93
                   table's correction                         of 131,071 values of s_sum.
engine 1:10        layer 7's noise register loads in every    listed. The noise reaches only ``c11`` of a result, and
                   cycle (gate held open)                     a layer 7 result is never issued again or sent
                                                              (``noise_cone.sh``; the second step read from the RTL).
                                                              The layer 7 case shows no record change.
engine 1:25        tie compare of banks 0 and 2, bit 3        killed (layer 7 ties)
engine 1:101       waiting entry 9 loads without a load       listed, proved equal from reset with no assumption
                                                              (``waiting_proof.sh entry9_load``)
engine 1:109       spacing square's valid bit inverted        listed, proof undecided
tracker 1:10       ``evt_close_q`` without reset              listed, proved (``run_reset_pins.sh``, job close)
tracker 1:16       engine 2's clear pointer bit 0 inverted    killed (every bin written). A proof shows row groups
                                                              left uncleared.
tracker 1:101      ``evt_release_q`` without reset            listed, proved (job release)
engine 2:1         waiting entry 5 compares with 4            killed (burst)
engine 2:7         bank 3's read port on the falling edge     listed. A bank is never read in two cycles in a row
                                                              (617,544 reads in the 12 runs), so the captured word is
                                                              the same in zero-delay simulation. The memory wrapper's
                                                              unit bench fails on it (``ERROR at 2620 ns``).
engine 2:20        entry 9 loads an odd context at an issue   listed, proved under "no load into a full queue", which
                                                              the credits give
engine 2:29        entry 7 bit 2 inverted                     listed, proved under "at most 7 waiting"; that bound
                                                              comes from a model (``queue_depth.py``), and the proof
                                                              fails at 8
engine 2:90        ``evt_ready`` without reset                listed, proved at the top's register (job status)
tracker 2:12       engine 0's square load inverted            listed, proof undecided
tracker 2:21       write select of engine 3's clear pointers  listed, proved to clear every row group within 8 uses of
                                                              its buffer (``run_clear_age.sh``); a stale bin then
                                                              never matches a live tag
tracker 2:104      engine 0's waiting entry 6 compare         killed (burst)
tracker 2:105      ``evt_free`` without reset                 listed, proved at the top's register (job status)
tracker 2:109      engine 3's spacing address compare         listed, proof undecided
                   stuck at 1 in the square load
engine 3:20        entry 5 loads an odd context at an issue   killed (burst)
engine 3:90        square multiply valid inverted             listed, proof undecided
engine 3:93        waiting entry 6 compare inverted           killed (burst)
engine 3:97        square load on every write                 listed, proof undecided
tracker 3:10       engine 3's boundary reset held in test     killed (capture case)
                   mode
tracker 3:90       ``square_multiply`` without reset          listed, proved (``run_config_store.sh``)
tracker 3:98       ``wbus_valid_q`` without reset             listed, proved (``run_config_store.sh``)
tracker 3:108      layer 7's entry enables inverted, which    listed, as engine 1:10
                   change only its noise register
=================  =========================================  ==========================================================

Draws on the new bench
----------------------

=====  =======  =====================  =====================  ================================
Draw   Level    All, 3.0 / 3.0.1       Control, 3.0 / 3.0.1   Survivors of 3.0.1
=====  =======  =====================  =====================  ================================
1      engine   27 / 29 of 30          18 / 18 of 20          10; 101, 109
1      tracker  28 / 29 of 30          19 / 19 of 20          10; 101
2      engine   26 / 27 of 30          19 / 19 of 20          7, 20, 29; 90
2      tracker  28 / 28 of 30          17 / 18 of 20          12, 21; 105, 109
3      engine   29 / 30 of 30          17 / 18 of 20          ; 90, 97
3      tracker  29 / 30 of 30          17 / 17 of 20          ; 90, 98, 108
=====  =======  =====================  =====================  ================================

Every draw meets both bars (26 of 30 and 14 of 20). The survivors of 3.0.1
are exactly the 18 listed above. Each draw holds the same mutants, number
for number, as release 3.0's, since ``rtl/`` did not change.

Proofs
------

================================  ====================================  ==============================================
Run                               Jobs                                  Result
================================  ====================================  ==============================================
``waiting_proof.sh``              entry 9 load; entry 9 issue bit 0;    pass; pass; pass; fail (the killable entry 5
                                  entry 7 bit 2 (at most 7 waiting);    mutant); fail (the bound decides it)
                                  entry 5 compare; entry 7 bit 2 at 8
``run_reset_pins.sh``             release, close, status, each with a   each passes, and each bad case fails
                                  bad case (a wrong buffer, the pin
                                  free in reset, the input free in
                                  reset)
``run_clear_age.sh``              clear pointer select; bit 0           pass (unbounded); fail with a counterexample
``run_config_store.sh``           ``wbus_valid_q`` and                  pass
                                  ``square_multiply`` without reset
``run_config_store.sh``           the five spacing square mutants       undecided (see below)
``noise_cone.sh``                 noise; resolution                     noise reaches the result's ``c11`` alone;
                                                                        resolution reaches 98 bits and fails
================================  ====================================  ==============================================

The proofs rest on these assumptions, each from the specification: resets
are held for at least two cycles; a pin register's input is low while its
reset is low, because the top's boundary registers are reset with the
engine; releases alternate between the map buffers from buffer 0, at least
16 cycles apart, only when an engine is ready, and no hit is written during
a clear; a load needs a credit, so none meets a full queue. The
configuration store proofs compare the constants only from 5 cycles after
the last configuration write. The specification gives no such gap in
cycles, but the dispatcher reads no constant until the commit has walked
the whole table.

The five spacing square mutants (engine 1:109, 3:90, 3:97, tracker 2:12
and 2:109) open a gate of a square stage in other cycles, or a cycle late.
In the bench no stored square differed from the RTL's for more than one
cycle, and no port differed. Their miter fails as it should when the quiet
window is cut to 3 cycles, and at 5 cycles it did not decide within 40
minutes, nor within an hour in a second run of each
(``run_config_store.sh``, ``LIMIT=3600``, each ending with "no status").

Scan-link hold cells
--------------------

*Hold cells on the top's scan links, release 3.0* gives the trace. Most of
the top's new hold cells sit on links between two clock gates whose skew is
0.03 to 0.06 ns, and the repair after routing put 414 and 509 of them on
links that already met its 0.1 ns margin. Stitching within each gate's
subtree is estimated to save 481 and 579 cells and under 0.1% of the top's
power. No layout changed.

Layouts
-------

``runs/layout_hashes.txt`` holds the SHA-256 of both grades' synthesized
netlists and routed DEFs, written from release 3.0's build
(``scripts/layout_hashes.sh write``). ``make check-layout-hashes`` compares
a grade's files with it, and ``scripts/layout_hashes.sh fails`` changes one
byte of the engine's DEF and expects the check to fail::

    layout hashes: build/flow/engine/results/ihp-sg13g2/engine/base/6_final.def differs from the list (a8d7cc97..., listed 29d4435e...)
    layout hashes fails: the check rejects the changed DEF

``make signoff`` runs both as steps. In the clean clone of release 3.0.1
(``runs/release.rst``) every file of both grades equals the list.

Sign-off
--------

R29 to R32 run the four configurations with ``--release`` on release
3.0's layouts and the new bench, each into its default folder, so that the
top reads the engine's verdict from the same run. All four give SIGNOFF
PASS, with the figures of release 3.0 (R25 to R28):

==========  ======  ===========  ==========  ==========  =================================
Run         Level   Grade (MHz)  Setup (ns)  Hold (ns)   Power (mW), goal
==========  ======  ===========  ==========  ==========  =================================
R29         engine  137.5        +0.688      +0.119      31.19, 32.0
R30         engine  150          +0.291      +0.131      34.673, 34.75
R31         top     137.5        +0.533      +0.095      147.87, 163.0
R32         top     150          +0.175      +0.084      163.95, 176.0
==========  ======  ===========  ==========  ==========  =================================

::

    SIGNOFF PASS engine: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS engine150: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tracker: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS tracker150: 32 passed; not applicable: frozen, rebuilt

A first pair of engine runs failed the ``faults`` check, because the disk
filled while sign-off copied the project for each fault (``No space left on
device``). Scratch folders of the survivor traces were removed and both runs
were repeated, with the results above.

Other checks on the new bench
-----------------------------

* ``make bench-four-state`` ran every run of the design file in four states:
  12 of 12 passed in 67 s. It fails on a run cut short by its watchdog
  (``+cycles=2000``).
* ``tests/gates/sky130/run.sh``: the sky130 netlist (74,672 cells and 18
  memories) passed 12 of 12 runs with the RTL's figures.
* ``make xstate`` passed 6 of 6.
* ``make mutant-proofs`` runs every proof that passes above with its bad
  cases, and the killable entry 5 mutant, which must fail. It passed.

What was not checked
--------------------

* The five spacing square mutants are not proved, and stay listed.
* The depth bound of 7 that engine 2:29 needs comes from a model of the
  credits and slot turns, not from a proof on the engine. The layer 7 noise
  argument proves only its first step by a tool.
* The scan shift simulations run on netlists, so they cannot see a mutant of
  the RTL.
* A run with ``--seed 1``, which is not one of the three draws, was made by
  mistake on the bench before the capture case. Its survivors, engine 95
  (``test_mode`` inverted at the engine's reset select), 100 (a waiting
  entry compare stuck at 1) and 102 (``close_first`` stuck at 0 in the
  track builder), were not traced.
* In a resets run at 150 MHz from random start state 2, the issue schedule's
  assertion on result timing fires before the first clock edge. It fails
  the same way on release 3.0's bench. Sign-off's bench starts from state 1
  and passes. The cause was not traced.
