Track order under long stalls
=============================

Release 2.0's bench found that the track builder's assertion
``one_open_event`` fails when the track port is held low for 300 cycles or
more while two events of 48 seeds are queued (record *Bench of release 2.0*,
section Finding in the RTL). These runs show that the order at the track port
is kept in those cases, and that the assertion, not the logic, was wrong.

Set-up
------

The runs used a scratch copy of release 2.0's ``rtl/`` and ``tb/`` (commit
f356afd) in ``build/order/``, built in Verilator as sign-off builds the bench.
The copy differs from the release in three ways:

* ``one_open_event`` reports with a ``$display`` instead of stopping the run;
* a probe in each engine evaluates the corrected assertion's condition,
  logs the track builder, the engine's pins and the top's close path every
  cycle, and keeps the engine's own order: the events
  in the order in which their first seed or their close reaches the engine,
  and for each accepted record and end word whether it belongs to the oldest
  event whose end word is not yet sent;
* the stalls run sends two events of 48 seeds (``lane_event(12, 4, ...)``
  twice) behind the port held low for ``+stall`` cycles, and an extra run
  sends two events behind 300 and 3000 cycles, spread over all engines and
  then with 48 good seeds into each engine in turn.

At the port, the bench's event ledger holds each record to the event whose end
word follows it. It compares the records of each event as a multiset with the
reference model's, so a record that leaves in another event's frame is both
missing and extra, and a record that leaves twice is extra.

Results
-------

=================================  ========  =====  =========  ==========  =============  ==========
Run                                Records   End    Flagged    Misordered  Drain after    Verdict
                                             words  by the     in an       the port went
                                                    assertion  engine      high (cycles)
=================================  ========  =====  =========  ==========  =============  ==========
stalls, seed 1, 300 cycles         764       140    1          0           342            BENCH PASS
stalls, seed 1, 3000 cycles        764       140    1          0           291            BENCH PASS
stalls, seed 2, 300 cycles         803       140    1          0           354            BENCH PASS
stalls, seed 2, 3000 cycles        803       140    1          0           291            BENCH PASS
stalls at 6.667 ns, seed 1, both   787       140    1 each     0           291, 352       BENCH PASS
stalls at 6.667 ns, seed 2, both   811       140    1 each     0           291, 366       BENCH PASS
two events, seed 1                 963       92     0          0           291 to 780     BENCH PASS
two events, seed 2                 961       92     1          0           291 to 769     BENCH PASS
=================================  ========  =====  =========  ==========  =============  ==========

The two-event runs hold the port low for 300 and 3000 cycles, once with
the seeds spread over all engines and once with 48 good seeds into each
engine in turn.

Every record came out once, under its own event, and every event closed
with its end word. The longest drains, 746 to 780 cycles, follow two events
of 192 seeds each with 48 good seeds into one engine. The stalls runs drain
their two events of 48 seeds in 291 to 366 cycles.

Trace
-----

Stalls run, seed 1, port held low for 300 cycles, engine 0, with the
probe's fields cut to those below. ``done`` is the dispatcher's end of event
(valid and buffer), ``done_q`` its register, ``event`` the event register,
``boundary`` the engine's boundary register and ``close`` the engine's pin
register (valid and buffer). ``dispatch`` is the dispatcher's seed register
for engine 0 (valid and buffer) and ``load`` the engine's seed pin register.
``seed`` and ``offer`` are the seed index and buffer of the record in its
slot's turn, ``pending`` is the builder's ``close_pending``, ``busy`` its
``buffer_busy``, and ``end`` the end word on the builder's output (valid and
buffer)::

   c14815 done=1/1 done_q=0 event=0 boundary=0 dispatch=0/1 seed=24 close=0/0 pending=00 busy=10 load=0/1 offer=0/1 accept=0 credits=2 end=0/0
   c14816 done=0/0 done_q=1 event=0 boundary=0 dispatch=0/1 seed=24 close=0/0 pending=00 busy=10 load=0/1 offer=0/1 accept=0 credits=2 end=0/0
   c14817 done=0/0 done_q=0 event=1 boundary=0 dispatch=1/0 seed=32 close=0/0 pending=00 busy=10 load=0/1 offer=0/1 accept=0 credits=2 end=0/0
   c14818 done=0/0 done_q=0 event=0 boundary=1 dispatch=0/0 seed=32 close=0/0 pending=00 busy=10 load=1/0 offer=0/1 accept=0 credits=3 end=0/0
   c14819 done=0/0 done_q=0 event=0 boundary=0 dispatch=0/0 seed=12 close=1/1 pending=00 busy=11 load=0/0 offer=1/1 accept=1 credits=4 end=0/1
   [107730.49 ns] REPORT one_open_event in tracker_tb.dut.u_engine0.u_track_builder.one_open_event
   c14820 done=0/0 done_q=0 event=0 boundary=0 dispatch=0/0 seed=12 close=0/1 pending=10 busy=11 load=0/0 offer=0/1 accept=0 credits=4 end=0/0
   ...
   c14947 done=0/0 done_q=0 event=0 boundary=0 dispatch=0/0 seed=44 close=0/1 pending=10 busy=11 load=0/0 offer=1/1 accept=1 credits=4 end=0/0
   c14950 done=0/0 done_q=0 event=0 boundary=0 dispatch=0/0 seed=12 close=0/1 pending=10 busy=01 load=0/0 offer=0/0 accept=0 credits=2 end=1/1
   c14959 done=0/0 done_q=0 event=0 boundary=0 dispatch=0/0 seed=0 close=0/1 pending=00 busy=01 load=0/0 offer=1/0 accept=1 credits=3 end=0/1

Event n uses map buffer 1 and event n+1 buffer 0. In cycle 14815 the
dispatcher takes event n's end word. The close passes ``done_q`` (edge 1),
the event register (edge 2), the boundary register (edge 3) and the engine's
pin register (edge 4), and sets ``close_pending`` at edge 5. The dispatcher
sends event n+1's first seed to engine 0 in the cycle after the end word, so
it reaches the engine's seed pin register at edge 3 and loads a context at
edge 4. In cycle 14819, edge 4's cycle, ``buffer_busy`` is 11 and
``close_pending`` is 00, and the record in its slot's turn (seed 12 of
event n, buffer 1) is accepted. The port is still held low, but the credits
come back in a burst as the merge moves words into the track buffer, which
makes an acceptance in that cycle likely. That record belongs to event n,
the only event that can have a finished record, and the close in the same
cycle names buffer 1. Event n's last record enters at cycle 14947, its end
word at 14950 once buffer 1 is idle, and event n+1's first record at 14959.

The order at the port is correct. The assertion tested the builder's state
one cycle too early: it took "both buffers busy and no close pending" as
"two events open", but for one cycle the close is still in the pin register.
The corrected assertion's condition (section Correction), which the probe
also evaluated, flagged none of these cycles.

Contexts below 10
-----------------

The specification's section Number of contexts reported that the assertion
failed in the sustained workload at 8 and 9 contexts. The same probe ran the
workload with ``CONTEXTS`` set to 8 and to 9 over seeds 1 to 8:

========  ========  ========================  ======================  ==========
Contexts  Records   Flagged by the assertion  Flagged by the          Misordered
                    of release 2.0            corrected assertion
========  ========  ========================  ======================  ==========
8         40,960    16 (2 in each run)        0                       0
9         40,960    14 (1 or 2 in each run)   0                       0
========  ========  ========================  ======================  ==========

Every flag was the same cycle as above, with the close in the engine's pin
register. The runs still fail, but only on their workload figure (4.112 to
4.436 cycles a candidate), so 10 contexts stay as planned.

Correction
----------

``one_open_event`` now states the order property: an accepted record must
belong to the oldest event whose end word is not yet sent. That event is
``close_first`` while a close is pending, the buffer of ``close_valid`` in
the cycle that the close reaches the builder, and otherwise the only busy
buffer. Only the assertion changed, so every netlist and routed DEF equals
release 2.0's (``make check-release20-build``).

A builder that accepts a later event's record early was built in the scratch
copy by removing ``close_pending_next == 2'b00 || next_buffer ==
close_first_next`` from its offer check. The two-event stall runs did not see
it, because a refused record holds its issue slot, so the later event's
candidates wait behind the earlier event's records. Small events queued
behind an event that fills the track buffer did, in each of three seeds::

   [19923.44 ns] ERROR event 40315: 96 records expected, 98 seen, 0 missing, 2 extra
   [19974.33 ns] ERROR event 40316: 4 records expected, 2 seen, 2 missing, 0 extra
   ORDER engine 2: corrected assertion flags cycle 2455
   [271908.91 ns] BENCH FAIL: 28 errors

The corrected condition in the probe flagged the same cycles as its order
check.
That case went into the sign-off bench with the fault (record *Bench of
release 2.0.1*).

Not run
-------

The scratch runs used the RTL in Verilator only. No netlist was simulated
with the probe, and the probe itself is not part of the bench.
