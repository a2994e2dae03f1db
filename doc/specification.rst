Track follower specification
============================

The track follower takes the hits of one detector sector from two link
streams and follows track segments through eight detector layers with a
linearized Kalman filter. It holds four identical engines. Each hit is
written into the hit maps of all four engines, each seed is sent to one
engine, and each engine steps its candidates layer by layer and emits a
track record when a candidate passes the last layer. The records of the four
engines are merged onto one output stream.

The block is built for IHP SG13G2 in two grades, at 137.5 MHz (``clk_core``,
7.27 ns) and at 150 MHz (6.667 ns), from one RTL and one set of constraints.
Both grades run the same cycle counts in the same outline with the same pin
positions, so either drops into the chip's floorplan. The same RTL is
synthesized for sky130_fd_sc_hd as a reference netlist, which runs the same
cycle counts at 80 MHz and must pass the same testbench.

The formats of every stream word, the ports and the outcome of every
contention are given in the interface description. This
document gives the function, the arithmetic, the timing of the step
pipeline, the resets, the floorplan and clocking, the clock gating and
power, and the spare cells.

Levels and units
----------------

==========  ====================  =============================================
Level       Module                Instances
==========  ====================  =============================================
top         ``tracker``           the die
engine      ``engine``            ``u_engine0`` to ``u_engine3``, hardened once
==========  ====================  =============================================

The top holds the two link receivers with their clock-crossing FIFOs, the
ingest (stream decode, binning and the write bus), event and configuration
control, the seed path with its seed buffer and the dispatcher, and the track
path with the merge, the track buffer and the output register. Each engine
holds four hit map banks, the context store, the configuration store, the
issue schedule, the step pipeline and the track builder.

Every SRAM, clock gate, clock mux and synchronizer is instantiated through a
wrapper of the kit layer (``rtl/kit/ihp`` or ``rtl/kit/sky130``). The RTL
above that layer is identical for both kits.

Normal operation
----------------

A source sends each event as hits on both links, each link closing the event
with an end-of-event word that carries the event number. The ingest bins each
hit by layer and position and writes it into the hit map buffer of that event
in all four engines. When both links have closed the event, its hit map is
handed to the dispatcher.

The seed finder sends the event's seeds on the seed stream, followed by an
end-of-event word with the same event number. The dispatcher pairs the seeds
with the hit map of the same event number, gives each seed to the engine with
the most free contexts, and tells every engine when the event's seeds are
complete. Each engine follows its candidates through layers 0 to 7. A
candidate that passes layer 7 becomes a three-word track record. When every
engine has finished the event, the merge emits the end-of-event word of that
event and releases its hit map buffer.

Events overlap. Each engine holds candidates of two events at once, and the
ingest fills the second buffer while the first is being followed.

Arithmetic of one step
----------------------

All quantities are integers. ``sat_u16`` clamps to 0 to 65535, ``sat_s16`` to
-32768 to 32767. ``>>`` on a signed value is an arithmetic shift (it rounds
towards minus infinity). Products are exact before the shift.

State of a candidate
~~~~~~~~~~~~~~~~~~~~

==========  ===========  ==================================================
Field       Format       Meaning
==========  ===========  ==================================================
``x``       signed 16    position, in position units (512 units a bin)
``t``       signed 16    slope: position change across a spacing of 256
``c00``     unsigned 16  variance of ``x``, in units squared
``c01``     signed 16    covariance of ``x`` and ``t``
``c11``     unsigned 16  variance of ``t``
``chi2``    unsigned 16  accumulated chi-square, in 1/256
``layer``   3 bits       the next layer to step to
``misses``  2 bits       layers passed without a hit
``mask``    8 bits       bit L set when layer L contributed a hit
==========  ===========  ==================================================

A seed word gives ``x`` (15 bits, zero-extended) and ``t``. The candidate
starts with ``c00`` = 4096, ``c01`` = 0, ``c11`` = 256, ``chi2`` = 0,
``layer`` = 0, ``misses`` = 0 and ``mask`` = 0.

Layer constants
~~~~~~~~~~~~~~~

Each layer L has five 16-bit constants, loaded by configuration words:

=====  =========  ====================================================
Index  Name       Use
=====  =========  ====================================================
0      ``d``      plane spacing from the previous plane to layer L
1      ``q``      scattering noise, added to ``c11``
2      ``r``      hit resolution (variance), in units squared
3      ``w``      window: largest accepted distance of a hit; 0 marks a dead layer
4      ``cut``    chi-square cut, in 1/256
=====  =========  ====================================================

When ``d`` is written, the engine also stores
``d2 = min(65535, (d * d) >> 8)``, so the step needs no second multiply by
the spacing.

Prediction to layer L
~~~~~~~~~~~~~~~~~~~~~

::

   xp   = sat_s16(x + ((d * t) >> 8))
   c01p = sat_s16(c01 + ((d * c11) >> 8))
   c00p = sat_u16(c00 + ((d * c01) >> 7) + ((d2 * c11) >> 8))
   c11p = sat_u16(c11 + q)

The sum for ``c00p`` is formed at full width before it is clamped.

Window and nearest hit
~~~~~~~~~~~~~~~~~~~~~~

The window is the four bins ``s`` to ``s + 3`` with
``s = ((xp + 256) >> 9) - 2``, so the predicted position lies in the middle
two bins. A bin outside 0 to 63 is empty and its bank is not read.

A bin word counts as a hit when its valid bit is set and its tag equals the
candidate's tag. Its residual is ``res = m - xp``, with ``m`` the hit
position. The hit is accepted when ``|res| <= w``. Of the accepted hits the
one with the smallest ``|res|`` is taken. When two accepted hits have the
same ``|res|``, the one in the lower bin is taken.

A layer whose window ``w`` is 0 is dead and accepts no hit, not even one at
a residual of 0. A failed fiber plane is configured so, and candidates then
cross it without spending one of their allowed misses (section Update with
a hit).

Update with a hit
~~~~~~~~~~~~~~~~~

The reciprocal of ``s_sum = c00p + r + 1`` (17 bits, never zero) is taken
from a table and one Newton step:

::

   p    = position of the leading one of s_sum         (0 to 16)
   n    = s_sum << (16 - p)                            (17 bits, 65536 to 131071)
   i    = n[15:10]                                     (table index, 0 to 63)
   y0   = T[i],  T[i] = (2**24 + (129 + 2*i)) / (2 * (129 + 2*i))   (integer division)
   e    = (n * y0) >> 16
   y1   = min(65535, (y0 * (131072 - e)) >> 16)

``y1 * 2**-(16 + p)`` is then the reciprocal of ``s_sum``. The gains and the
update are:

::

   k0    = min(65535, (c00p * y1) >> p)                 gain of x, 0 to 1 in 1/65536
   k1    = sat_s16((c01p * y1) >> (p + 1))              gain of t, -1 to 1 in 1/32768
   x'    = sat_s16(xp + ((k0 * res) >> 16))
   t'    = sat_s16(t + ((k1 * res) >> 15))
   c00'  = c00p - ((k0 * c00p) >> 16)
   c01'  = sat_s16(c01p - ((k0 * c01p) >> 16))
   c11'  = sat_u16(c11p - ((k1 * c01p) >> 15))
   chi2' = sat_u16(chi2 + min(65535, (res * res * y1) >> (p + 8)))
   mask' = mask with bit L set

Without an accepted hit the predicted state is kept: ``x' = xp``, ``t' = t``,
``c00' = c00p``, ``c01' = c01p``, ``c11' = c11p``, ``chi2' = chi2``, and
``misses`` counts up by one. On a dead layer the state is kept in the same
way, but ``misses`` stays as it was and bit L of ``mask`` stays clear.

Prune and finish
~~~~~~~~~~~~~~~~

A candidate is pruned when ``chi2' > cut`` of layer L (a chi-square equal to
the cut passes), or when ``misses`` reaches 3. The cut of a dead layer
applies as well. A pruned candidate emits
nothing. A candidate that is not pruned at layer 7 is finished and becomes a
track record with ``x'``, ``t'``, ``chi2'``, ``mask'``, its seed index and
the longest interval between two of its predictions.

The reference model in ``tb/kft_model_pkg.sv`` computes exactly these steps,
dead layers included, and serves as the testbench's scoreboard.

Hit maps
--------

A bin is 512 position units wide: bin = position bits 14 to 9. A hit with
position bit 15 set lies outside the detector and is dropped at the ingest.

Each engine has four two-port 256 x 32 banks. Bank ``b`` holds the bins with
``bin mod 4 = b``. The row address is ``{buffer, layer, bin / 4}``, so each
bank holds 2 buffers x 8 layers x 16 rows, and a window of four adjacent
bins reads one word from each bank in one cycle. Port A is the window read,
port B the write bus. Both ports are clocked by ``clk_core``.

A bin word holds a valid bit, a 4-bit tag and the hit position. The tag of a
buffer is the count of that buffer's uses, modulo 16, counted up each time
the ingest starts to fill it. Event numbers are not used as tags, because
they can repeat or jump while the buffer use count only counts up.

A bin keeps one hit of an event. A hit from link 1 replaces whatever the bin
holds. A hit from link 0 is written only if the bin does not yet hold a link
1 hit of this event. So the bin ends with the last link 1 hit if there is
one, and otherwise with the last link 0 hit. The ingest keeps one bit a bin
(512 bits) for the buffer that it fills.

Clearing
~~~~~~~~

After every core reset each engine writes zero to all 256 rows of every bank
(256 cycles) before it raises ``evt_ready``. The top writes no hit until all
four engines are ready.

After each release of a buffer the engines clear the next 16 rows of that
buffer in every bank, in rotation over its 128 rows, in the 16 cycles after
``evt_release``. The top writes no hit in the cycle of the
release and the 16 after it, and spaces releases by at least 17 cycles, so
that no clear is cut short. After a core reset no buffer is released before
every engine is ready. Each row of a
buffer is so cleared at least once in 8 uses of that buffer, and a word left
from an older use carries a tag that differs from the current one, because
the tag repeats only after 16 uses.

Events, seeds and configuration
-------------------------------

Event numbers are 16 bits and are compared serially: ``a`` is older than
``b`` when ``(b - a) mod 65536`` lies in 1 to 32767.

Ingest
~~~~~~

Each link keeps the number of the event that its next words belong to. The
ingest fills one hit map at a time, for event ``E``. When both links have
passed the previous map, ``E`` is the newer of the two links' numbers.
Numbers exactly 32768 apart make link 0's number ``E``, and link 1 then
counts as older. A link is at the map while its number is ``E`` and it has
taken no end-of-event word there. An end-of-event word taken at the map
passes it, whatever number the word carries, and the link stays past the map
until the next map opens. A link whose number is older than ``E`` discards
whole events until its number is ``E``, and has passed ``E`` if its number
becomes newer on the way. A link drops every word of an event that it
discards, configuration words included. The map of ``E`` is complete when
both links have passed it. Every end-of-event word sets the link's number to
its own number plus one.

Maps alternate between the two buffers. A map opens when both links are
realigned and the next buffer is free, so the first map after a core reset
uses buffer 0 with tag 1.

After a reset, a link discards its words up to and including its next
end-of-event word, and takes its number from that word. So after any reset
both links resume on the same event, and the link that is behind drops the
events that the other has already passed.

A link reset alone also closes the open map, so the core never waits for an
end-of-event word that will not come. That map is followed with the hits that
it holds. The testbench checks events from the first one that both links
deliver whole after the reset.

An event takes the number that follows the last end word before it on its
link. The end word's own number then only sets the next one, so a jump in the
numbers renames one event. After a reset the events before the first one
that both links deliver whole may be missing, or carry records computed from
the hits that their map received.

Seeds and pairing
~~~~~~~~~~~~~~~~~

After a core reset the seed stream is discarded up to and including its next
end-of-event word. The seeds that follow belong to the event whose number is
one more than that word's. The dispatcher compares that number with the
oldest complete hit map:

* Equal: the seeds are dispatched with the map's buffer and tag.
* Seeds older: the seeds are dropped up to and including their end-of-event
  word.
* Map older: the map is released without output. Numbers that lie exactly
  32768 apart count as the map being older.

A seed's index is its position among its event's seeds, from 0, modulo 256.
After the event's end-of-event word the dispatcher sends ``evt_close`` for
the map's buffer to every engine. Each engine appends an end marker to its
track stream once it holds no candidate of that buffer. When all four
markers have reached the merge, it emits the event's end-of-event word and
the buffer is released.

Seeds are dispatched in order. Each goes to the engine with the most free
contexts, the lowest engine index on a tie, and only to an engine with at
least one free context.

Configuration
~~~~~~~~~~~~~

Configuration words name a layer, a constant and a 16-bit value. The ingest
stages them in a table of 40 entries, marking each with the link that wrote
it. A commit word applies the entries staged by its own link. A link reset
discards every staged entry. A configuration applies to the events that
follow the last end-of-event word before it on its link. The top takes a commit
only when its link is at the open map, every earlier event has been released
and the engines are ready. It then writes the whole table to all four
engines over the write bus, 40 words in 40 cycles, takes no link word
meanwhile, and then lets the link go on. A commit whose writes have started
finishes even if a link reset follows. The seeds of later events cannot be dispatched before their map
is complete, and that map needs the held link, so no later seed meets an old
constant.

The table is complete once each of the 40 constants has been committed since
the last core reset. While it is incomplete the dispatcher discards each
event's seeds and the event's end-of-event word is still emitted, with no
tracks. The link therefore always reaches the next configuration run.

Record count
~~~~~~~~~~~~

The merge writes the number of records that it has sent since the
previous end-of-event word into bits 23:16 of each end-of-event word. The
interface description gives the field and its cases in section Track
words. The count is 8 bits wide, wraps at 256 and is cleared by the core
reset.

The count follows the merge's output register, one cycle behind it. It
counts up after each cycle in which that register holds a valid word 0 and
clears after each cycle in which it holds a valid end-of-event word. While
the register holds an end-of-event word, the count takes the place of bits
23:16 of the word that the track buffer takes. Those bits are zero in every
end-of-event word, so a select on each of the eight bits changes no other
word. Being a cycle late loses no record, because no other word leaves
between the three words of a record. An end-of-event word therefore leaves
at least three cycles after the last word 0 before it, and the next word 0
at least one cycle after it. The count adds no cycle to the latency of
section Seed to track latency.

Engine
------

Contexts and slots
~~~~~~~~~~~~~~~~~~

The engine holds ``CONTEXTS`` candidate contexts. The step pipeline has eight
issue slots, one every two cycles, and a candidate in a slot issues a step
every 16 cycles. When a slot's candidate finishes or is pruned, the slot takes
the oldest loaded context at its next turn. A finished candidate whose record
cannot yet enter the track builder stays in its slot and tries again at its
next turn.

Each context stores its event buffer and tag, so the candidates of the next
event fill free slots while the last ones of the current event finish.

The engine returns a credit (``evt_free``) for each context that it frees.
The dispatcher starts with ``CONTEXTS`` credits for each engine after a
reset.

Step pipeline
~~~~~~~~~~~~~

Every 16 x 16 multiply takes two pipeline stages, because one takes 6.8 ns at
the slow corner against a period of 7.27 ns (6.667 ns at 150 MHz).

Each multiply of up to 17 x 17 bits takes two cycles: partial products in
registers, then their sum in the stage that uses the product. Because a
candidate issues at most every other cycle, a register holds its step for
two cycles, so each multiplier serves two products in adjacent cycles. The
step pipeline has nine multipliers.

========  ==============================================================
Cycle     Work
========  ==============================================================
1         read the context and the layer's constants
2         ``d*t`` and ``d2*c11`` start
3         ``d*c01`` and ``d*c11`` start; ``xp``, ``c11p``
4         ``c00p``, ``c01p``, ``s_sum``; window start and the four bank
          rows, registered for the banks
5         leading one of ``s_sum``, normalize, table ``y0``
6         ``n*y0`` starts; the banks read
7         ``e``; residuals, valid and tag checks, window test on the
          captured bin words
8         nearest-hit select; ``y0*(131072 - e)`` starts
9         ``y1``; ``res*res`` starts
10        ``c00p*y1`` and ``c01p*y1`` start
11        ``k0``; ``res*res*y1`` starts
12        ``res*res*y1`` and the signed residual
13        ``k1`` and the chi-square increment; ``k0*res``, ``k0*c00p``
          and ``k0*c01p`` start
14        ``k1*res`` and ``k1*c01p`` start; ``x'``, ``c00'``, ``c01'``,
          ``chi2'``
15        ``t'``, ``c11'``, misses, mask and prune into the result
          registers
16        the result returns to the issue slot, or forms the track record
========  ==============================================================

Because ``131072 - e`` always lies within 65536 plus or minus 512, the
Newton product uses only the low ten bits of ``e``. The result is the same
as the formula's.

The next prediction of the candidate reads its context in cycle 17, 16
cycles after the last one.

Number of contexts
~~~~~~~~~~~~~~~~~~

A slot that frees in cycle 16 issues again one cycle later, and a new seed
takes about 7 cycles to arrive after the credit leaves: the engine's output
register, the top's input register, the dispatcher, the top's output
register, the engine's input register and the context load. Slots can free
every two cycles, so covering a burst of frees needs 4 loaded contexts
waiting, 12 in all. In the sustained workload a slot frees every 16 cycles in
each engine, so by this count one waiting context, 9 in all, would cover the
round trip. The runs show that it does not. ``make bench-contexts`` ran the
sustained workload with ``CONTEXTS`` set to 8, 9 and 10 in a copy of the
package, over eight seeds in each of two simulators (run record *Hit
budget*, section Context count):

==========  ==================================  ===============  ============================
Contexts    ``candidate_interval_cycles``       ``step_cycles``  Runs in which release 2.0's
                                                                 ``one_open_event`` failed
==========  ==================================  ===============  ============================
8           4.388 to 4.436                      16               16 of 16
9           4.000 to 4.193 (4.000 in 1 of 16)   16               13 of 16
10          4.000 in all 16                     16               none
==========  ==================================  ===============  ============================

``CONTEXTS`` is set to 10, the smallest count at which the sustained workload
held 4 cycles a candidate in every run, and which costs a turn of one slot
only after a burst of prunes. Release 2.0's form of the track builder's
assertion ``one_open_event`` also failed below 10 contexts. Each failure was
a record of the older event accepted in the cycle in which that event's close
is still in the engine's pin register and the next event's first seed has
already loaded, with the order at the port kept (run record *Track order
under long stalls*). The corrected assertion's condition, evaluated in
those runs, held in every cycle.

Seed to track latency
~~~~~~~~~~~~~~~~~~~~~

Without contention a seed's first track word leaves at most 140 cycles after
the seed enters. Counted from the clock edge at which the seed pin register
takes the seed (edge 0), with both buffers bypassed:

=========  ==============================================================
Edge       Register
=========  ==============================================================
0          seed pin register at the top
1          dispatcher output register at the top
2          engine seed pin register
3          context store
4 or 5     cycle 1 of layer 0 (the slot turn can cost one cycle)
5 + 112    cycle 1 of layer 7, at the latest
5 + 127    cycle 16 of layer 7: the record is formed
133        engine track pin register
134        top track input register
135        merge register
136        output register: the first track word is on ``track_data``
137        the first track word moves (``track_valid`` and ``track_ready``)
=========  ==============================================================

The figure ``seed_to_track_cycles`` counts from edge 0 to the edge at which
the first track word moves, so its budget is 137 cycles, which leaves three
cycles of margin. The seed buffer and the track buffer
are bypassed when they are empty and the next stage can take the word, so
neither adds a cycle.

Throughput
~~~~~~~~~~

An engine completes one layer step every two cycles while it holds at least
eight candidates. An 8-layer candidate then takes 16 cycles of one engine, or
4 cycles of the block. The output carries at most 3 words a record plus one
end-of-event word an event, which stays below 75% of its capacity at one
record every 4 cycles.

The two links together carry at most 0.91 hits a core cycle (2 x 62.5 MHz
against 137.5 MHz, and 0.83 at 150 MHz), or 230 hits and the two end words in the 256 cycles that
an event of 64 seeds takes at 4 cycles a candidate. The two hit map buffers
limit the hits of an event far more than the links do. The hits of event
n + 2 can be written only once event n is released, which is about 130
cycles after its last seed was dispatched, so the map of n + 2 must be filled
while the engines work on event n + 1.

At 150 MHz a link brings 0.42 words a core cycle, so the split of an event's
hits between the links matters. In that grade the workload holds 4.000
cycles a candidate when at most 36 of an event's 64 hits come on either
link. The workload run puts each hit on a random link, and at 150 MHz such a
run can exceed 4.000 (4.0124 in 1 of 32 seeds).

The noise run (``test=noise``, ``make bench-noise``) adds noise hits on
random links, away from the tracks, to the 64 track hits of each event of
the sustained workload, and prints ``noise_candidate_interval_cycles``. Over
eight seeds in each of two simulators at 137.5 MHz (run record *Hit
budget*):

=============  ==============  ======================================
Hits an event  Runs at 4.000   ``noise_candidate_interval_cycles``
=============  ==============  ======================================
64             16 of 16        4.000
72             15 of 16        4.000 to 4.002
80 to 96       6 to 11 of 16   4.000 to 4.099
104            none            4.013 to 4.145
128            none            4.250 to 4.350
230            none            5.105 to 5.211
=============  ==============  ======================================

An event of 64 seeds can therefore carry about 72 hits (36 a link) at 4
cycles a candidate. Events with more hits slow the block below one candidate
every 4 cycles, by up to 2.5% at 96 hits and by about 29% when the hits fill
both links.

Clocks and modes
----------------

==============  ===================  ===========  =========  ===================================
Clock           Period               Setup unc.   Hold unc.  Drives
==============  ===================  ===========  =========  ===================================
``clk_core``    7.27 ns or 6.667 ns  0.22 ns      0.05 ns    engines, ingest, seeds, tracks, FIFO read sides
``clk_link``    16.0 ns              0.48 ns      0.05 ns    link receivers, FIFO write sides
==============  ===================  ===========  =========  ===================================

The period of ``clk_core`` is that of the grade, 7.27 ns at 137.5 MHz and
6.667 ns at 150 MHz. Nothing else differs between the grades: the link
clock, the uncertainties, the port budgets of the top in nanoseconds, the
scan modes at 25 MHz and every cycle count stay as they are.

Both levels are timed in three modes:

===========  ===========  =============  ======================  ==========================
Mode         ``scan_en``  ``test_mode``  Clocks                  Ports
===========  ===========  =============  ======================  ==========================
``func``     0            0              ``clk_core`` at the     the budgets of section
                                         grade, ``clk_link`` at  Constraints
                                         16 ns, asynchronous
``shift``    1            1              ``clk_core`` at 40 ns   every port 16 ns against
                                         on every register       ``clk_core``
``capture``  0            1              ``clk_core`` at 40 ns   every port 16 ns against
                                         on every register       ``clk_core``
===========  ===========  =============  ======================  ==========================

The link domain is clocked through a clock mux that selects ``clk_core``
while ``test_mode`` is 1, so one scan clock shifts every chain and clocks
the capture cycle. While ``test_mode`` is 1 every reset synchronizer passes
its pin through (section Resets), and the tester drives and samples every
port, the resets included, against ``clk_core``.

Each crossing is a Gray-coded FIFO pointer or a two-stage synchronizer, and
is bounded by ``set_max_delay`` below one core period (section
Constraints).

In ``capture`` the functional D paths are live and every clock gate
follows its functional enable, as in ``func``, but both domains run on
``clk_core``. So this mode alone times the paths between the domains on one
clock, for setup and for hold: the FIFO storage through its read mux into
the read side, and the Gray pointers into the first stage of their
synchronizers. ``func`` treats the two clocks as asynchronous, and
``shift`` cuts the functional D paths. Sign-off times ``capture`` at the
slow and fast corners at both levels, and ``make flat-timing`` times the
block flat in it and writes the worst setup and hold of the three groups of
paths between the domains (storage to the read side, write pointers and
read pointers to their synchronizers) to ``crossings.txt``.

Release 2.1's routed tops already meet capture timing. Sign-off's slack
check on them gives a worst capture hold at the fast corner of +0.119 ns at
137.5 MHz, from ``u_link0.u_fifo.write_gray[0]`` into the first stage of
its synchronizer, and of +0.112 ns at 150 MHz, from
``u_link1.u_fifo.read_running`` into the first stage of
``u_read_release``.

Constraints
-----------

One SDC file for each level and mode serves both grades. The functional
files read the grade's core period from ``constraints/core_clock.tcl``,
which picks it by the variable ``CORE_GRADE`` (137.5 or 150) and derives
every bound that follows the period. The variable has no default, so a run
without it stops. ``make`` sets it from ``GRADE``, and the sign-off
configurations of each grade set it for the functional mode.

====================  ================================  ==========  ==========
Bound                 Derivation                        137.5 MHz   150 MHz
====================  ================================  ==========  ==========
Core period                                             7.27 ns     6.667 ns
Crossings and resets  ``set_max_delay``: period less    7.0 ns      6.4 ns
                      0.22 ns, rounded down to 0.1 ns
Engine port delay     outside the engine: period less   4.0 ns      3.4 ns
                      0.22 ns and 3.0 ns, rounded down
Seed ports (top)                                        3.6 ns      3.6 ns
Track ports (top)                                       2.9 ns      2.9 ns
Link ports (top)      ``clk_link``                      7.2 ns      7.2 ns
====================  ================================  ==========  ==========

The scan modes have files of their own at both levels
(``engine_shift.sdc`` and ``tracker_shift.sdc``, ``engine_capture.sdc`` and
``tracker_capture.sdc``). They set the 40 ns clock and the 16 ns budgets of
every port, hold ``scan_en`` and ``test_mode`` by case analysis, and need no
grade.

The hand-off SDC (``make views``, and ``make GRADE=150 views``) writes the
same constraints with plain numbers, one file for each level, mode, corner
and grade, capture included.

Resets
------

``rst_core_n`` and ``rst_link_n`` are active low. Each is asserted
asynchronously and released through a synchronizer in each domain that it
resets, so every register that a reset clears is cleared at once and released
on its own clock. While ``test_mode`` is 1 every reset synchronizer and the
engine's reset pin register pass the pin's reset straight through.

=================  ===========================================================
Reset              Clears
=================  ===========================================================
``rst_core_n``     Every register of ``clk_core``: ingest, event and
                   configuration control with the committed table, seed path,
                   engines, merge and track path. Both ends of both link FIFOs,
                   the write ends through the reset's copy in ``clk_link``.
                   The engines then clear their hit maps (256 cycles).
``rst_link_n``     The link receivers and both ends of both link FIFOs (the
                   read ends through the reset's copy in ``clk_core``), the
                   ingest's state of both links, and every staged
                   configuration entry. It closes the open hit map. Committed
                   constants, seeds, engines and the track path are not reset.
=================  ===========================================================

Both resets must be held for at least 4 periods of ``clk_link`` (64 ns),
which is 8.8 periods of ``clk_core`` at 137.5 MHz and 9.6 at 150 MHz. That
covers two synchronizer stages in either domain with margin. No port takes a
transfer while the logic behind it is in reset: ``link0_ready`` and
``link1_ready`` are low until both ends of their FIFO are out of reset,
``seed_ready`` and ``track_valid`` are low during the core reset.

Size
----

The first synthesis (``make synth-engine`` and ``make synth-tracker`` at the
RTL of commit 11f15b4, ``CONTEXTS`` = 10) put both levels well above the
planned counts. The engine's count does not come near 16,500 for any
``CONTEXTS`` from 10 to 12, so ``CONTEXTS`` stays at 10, the smallest count
that held the throughput in the runs of section Number of contexts, and the
planned sizes are corrected to the measured ones.

=================================================  ========  ==========
Unit                                               First     Measured
                                                   plan
=================================================  ========  ==========
engine: step pipeline                              9,000     16,576
engine: context store                              3,100     2,265
engine: configuration store                        1,200     1,377
engine: issue schedule and track builder           1,800     1,588
engine: hit map                                    1,000     374
engine: boundary registers                         1,000     574
engine, whole                                      16,500    22,387
top: ingest with event and configuration control   4,300     7,106
top: merge                                         (1,800)   5,463
top, own cells, whole                              12,000    17,713
=================================================  ========  ==========

The unit figures come from a build that keeps every module
(``make synth-units``), and the whole-level figures from the netlists that
the layout uses. The step pipeline's nine multipliers of up to 17 x 17 bits
take about 10,500 cells. The merge holds an input buffer of 8 words for each
engine (1,024 registers), and the ingest holds the 512-bit bin map and the
640 bits of staged constants. The planned sizes are now about 22,500 cells
an engine and 17,700 cells of the top's own, about 108,000 cells in all
before the clock tree and repair buffers.

Floorplan and clocking
----------------------

Data flows west to east at both levels. The outlines below are derived from
the first synthesis and are held as targets by the floorplan check
(``make check-floorplan-engine`` and ``make check-floorplan-tracker``).

Engine
~~~~~~

The engine is sized from its cell area after the scan swap, because scan
registers are swapped in after the floorplan:

====================================================  ================
Quantity                                              Value
====================================================  ================
Standard cells after the scan swap (4,361 registers)  488,640 um2
Four banks of 702.83 x 136.97 um                      385,067 um2
Core at 52% utilization                               1,680,206 um2
Core width: two banks side by side with a 20 um gap   1,426.08 um
Core height: area over width, on the row grid         1,179.36 um
Core outline (51.95% at the floorplan)                1,426.08 x 1,179.36 um
Die outline, 10 um beyond the core on each side       1,446.24 x 1,202.04 um
====================================================  ================

Banks 0 and 1 lie flush with the north edge of the core in R0, their pins
facing south. Banks 2 and 3 lie flush with the south edge in MX, their pins
facing north. The step pipeline fills the band of about 885 um between the
bank rows, which is wider than the first estimate of 680 um because the
engine has 36% more cells. The ports lie on the west edge of that band, at
least 5 um apart, so that the top can fan out the write bus, seeds and
tracks. Signals use Metal2 to Metal5. The grid has Metal1 rails, Metal5
straps across the banks to reach their Metal4 supply pins, and TopMetal1
straps that are the engine's supply pins.

Top level
~~~~~~~~~

The four engines form a 2 x 2 array with channels of 20.16 um, below the
limit of 25 um. ``u_engine0`` (north-west) and ``u_engine1`` (south-west)
are placed R0, so their ports face the west strip. ``u_engine2`` and
``u_engine3`` are placed MY, so their ports face the east strip. The west
strip holds the link receivers, ingest, event control, dispatcher and seed
path, and the east strip the merge and track path. No top-level signal
crosses an engine, and the channels stay empty.

The bands along the north and south edges hold no logic of their own. Each
carries the nets between the west strip and the engine on the far side, the
tracks of its west engine, and the east strip's clock, reset and test nets,
so its height is set by those nets. The counts of the north band below come
from the engine's 143 signal pins. The south band carries the same for
``u_engine3`` and ``u_engine1``.

==================================================  ====
Nets across the north band                          Nets
==================================================  ====
Write bus, west strip to ``u_engine2``                45
Seeds, west strip to ``u_engine2``                    46
Event controls, west strip to ``u_engine2``            3
Ready and free contexts, ``u_engine2`` to the west     2
Tracks, ``u_engine0`` to the merge                    34
Track credit, the merge to ``u_engine0``               1
Reset, test controls and scan of ``u_engine2``        11
Clock of ``u_engine2``                                 1
Clock, reset and test controls of the east strip       4
Scan chain through the east strip, in and out          2
Total                                                148
==================================================  ====

Metal3 and Metal5 run east to west on the 0.42 um pitch of the cells' rows,
which the flow's own track script sets in place of the platform's 0.48 um.
Global routing keeps 70% of Metal3 and 85% of Metal5, which gives 3.69
tracks a micrometre. Filled to half, so that nets can turn into the strips
and pass the grid's via stacks, the nets need 80 um. The engines' keep-out
of 10 um and rows for the repeaters bring the least band to 100 um
(``OUTLINE_BAND``). The longest of these nets, from the far corner of the
west strip to the pins of ``u_engine3``, is about 7 mm, or 1.7 ns of
repeated wire against the top's 4.0 ns. The strips then take up the rest of
the 1.5:1 outline.

A band of 100 um cannot hold a buffer memory, which is 136.97 um deep
before its keep-outs. Each memory therefore stands upright on the outer
edge of its own strip, beside its own path. The seed buffer lies at the
north end of the west strip in R90, so that its pins face east, and the
track buffer at the south end of the east strip in R270, so that its pins
face west. The memory's signal pins are Metal2 squares under a Metal3
blockage, so upright they are reached by Metal2 running east to west. Run
T20 routed every pin of both memories with no violation. The ports of each
edge lie beside the logic of their strip and off the stretch of edge behind
a memory, which blocks Metal1 to Metal4.

===============================================  ======================
Quantity                                         Value
===============================================  ======================
Engine array, two engines and a channel each     2,912.64 x 2,424.24 um
Least height, bands of 100 um, margins 22.68 um  2,669.60 um
Die outline on the row grid, 1.500:1             4,014.72 x 2,676.24 um
Die area (goal at most 11,000,000 um2)           10,744,354 um2
Core outline                                     3,974.40 x 2,630.88 um
Bands                                            103.32 um
Strips                                           530.88 um
Logic beside a memory in a strip                 373.91 um
===============================================  ======================

The top's own cells take 381,300 um2 after the scan swap, 11.9% of the
strips and bands outside the memories. Global placement packs them to 55%, so that the paths
that meet in a unit stay short in the narrower strips.

The top adds TopMetal2 straps, which are its supply pins, joined to the
engines' TopMetal1 by a macro grid. The memories' Metal4 supply bars run
east to west once the memories stand upright, so Metal5 cannot cross them.
TopMetal1 straps at a pitch of 15.12 um cross each memory instead, with via
stacks down to the bars. Signals use Metal2 to Metal5.

Engine port budgets
~~~~~~~~~~~~~~~~~~~

Every engine port is a register at the pin on both sides of the boundary,
so the period less the setup uncertainty is shared between the top's wires
and the engine's own paths from a pin to its register. The engine keeps
3.0 ns of it in both grades. Its port paths use at most 1.2 ns of that at
the slow corner (inputs; 0.8 ns at the outputs, 150 MHz run V4), so the
share has room and stays as it is. The top's wires get the rest, rounded
down to 0.1 ns:

==========  ============  ==============  ================  ==============
Grade       Period        Less 0.22 ns    Engine's share    Top's share
==========  ============  ==============  ================  ==============
137.5 MHz   7.27 ns       7.05 ns         3.0 ns            4.0 ns
150 MHz     6.667 ns      6.447 ns        3.0 ns            3.4 ns
==========  ============  ==============  ================  ==============

The top's longest paths to the engines are the write bus across a band,
from the west strip's boundary registers through a buffer beside each
engine pin. At 150 MHz the worst of them, into ``u_engine2``, keeps
+0.145 ns at sign-off (run V6), and at 137.5 MHz every such path has more
than +0.37 ns (run U7).

Clocks and static drop
~~~~~~~~~~~~~~~~~~~~~~

``clk_core`` enters at the west edge. The engine's tree reaches its
registers 1.43 ns after its clock pin at the slow corner at 137.5 MHz and
1.40 ns at 150 MHz, with 0.15 and 0.14 ns of skew (sign-off runs S8 and V4,
``runs/signoff_engine.rst`` and ``runs/grade150.rst``). The top's tree is
balanced against that latency from the engine's timing views, which must
therefore be written from the routed engine. The top's registers are
reached 2.83 ns after ``clk_core`` at the slow corner (run U7) and 2.80 ns
in the 150 MHz grade (run V6). The static drop limit of 2.5% a rail is
shared as 1.0% at the top and 1.5% in the engine.

==========  ======================  ======================
Grade       Engine                  Top
==========  ======================  ======================
137.5 MHz   0.065% at 31.0 mW (S8)  0.122% at 162.6 mW (U7)
150 MHz     0.087% at 33.6 mW (V4)  0.120% at 175.0 mW (V6)
==========  ======================  ======================

Clock gating
------------

Registers that load in few cycles are clocked through a clock gate, the
``clock_gate`` wrapper of the kit layer (``sg13g2_slgcp_1`` in IHP SG13G2).
Every gate takes ``scan_en`` as its test enable, so it is open in
``shift`` and follows its functional enable in ``func`` and ``capture``. In
the engines the context store, the configuration store, the issue schedule
and the step pipeline's registers are gated. Release 3.0 adds gates to the
top's register banks and to the read data of every memory.

Register banks of the top
~~~~~~~~~~~~~~~~~~~~~~~~~

A register bank of the top of 8 bits or more whose enable is asserted in
under half of the cycles of the workload run is a candidate for a gate in
place of its hold mux. The gate takes the enable earlier than the hold mux
did, because the enable must reach the gate before the gate's clock edge,
and that edge comes earlier than the registers' own edge by the delay of
the tree below the gate. An enable therefore loses that tree delay from its
setup slack once it is gated. A FIFO entry's enable with 0.9 ns at 150 MHz,
for example, keeps about 0.55 ns.

The choice is made on the enable's setup slack as a hold mux select, at the
slow corner at 150 MHz, against the tree delay T below the gate and the
top's slack for a metal-only change, 1.1 ns (section Slack for a metal-only
change):

=================================  ========================================
Enable slack at 150 MHz            Bank
=================================  ========================================
T + 1.1 ns or more                 gated
T or more, below T + 1.1 ns        may be gated, and its enable then joins
                                   the paths that cannot take a spare
below T                            keeps its hold mux
=================================  ========================================

The 150 MHz grade has the least slack, and both grades are built from one
RTL, so both gate the same banks. Duty is the share of the workload run's
cycles in which the enable is asserted. The banks that the rule considers,
with similar banks in one row and their count:

======================================================  =====  ===========================================  ==============  =======================
Unit                                                    Width  Enable                                       Duty            Enable slack at 150 MHz
======================================================  =====  ===========================================  ==============  =======================
``u_dispatcher.index``                                  8      ``!align_valid && head_take``                0.237           +2.201 ns
``u_dispatcher.queued_*`` x2                            21     ``map_valid``, ``queue_pop``, by entry       0.000 to 0.007  +0.966 to +1.976 ns
``u_dispatcher.seed_*`` x4                              45     ``dispatch && choice == n``                  0.058           +1.183 to +1.323 ns
``u_dispatcher.seed_event``                             16     ``align_valid || head_take && head_end``     0.047           +1.100 ns
``u_ingest.link_event`` x2                              16     ``fifo_read[n] && head_end[n]``              0.004           +0.650 to +1.089 ns
``u_ingest.stage_word``, ``link``                       28     ``take``                                     0.231           +0.849 ns
``u_ingest.u_config_stage.value`` x40                   16     ``stage_known`` at its layer and constant    0.000           +2.088 to +3.303 ns
``u_ingest.u_map_control.map_event``                    16     ``map_start``                                0.004           +1.847 ns
``u_link*.u_fifo.read_pointer``, ``read_gray`` x2       8      ``read_enable``                              0.115 to 0.116  +0.690 to +0.754 ns
``u_link*.u_fifo.storage`` x16                          32     ``write_enable && write_pointer[2:0] == n``  0.034 to 0.035  +11.011 to +12.117 ns
``u_link*.u_fifo.write_pointer``, ``write_gray`` x2     8      ``write_enable``                             0.276 to 0.280  +11.572 to +12.058 ns
``u_merge.g_input[*].u_buffer.pin_data`` x4             32     ``track_valid``                              0.179           +1.166 to +2.999 ns
``u_merge.g_input[*].u_buffer.u_queue.data[0..5]`` x24  32     ``write_here[n] || pop``                     0.164 to 0.229  +0.550 to +1.395 ns
``u_merge.g_input[*].u_buffer.u_queue.data[6]`` x4      32     ``write_here[6]``                            0.004           +0.954 to +1.417 ns
``u_merge.out_data``                                    32     ``word_go || end_go``                        0.703           +1.152 ns
``u_merge.record_count``                                8      ``out_end || out_record``                    0.237           +1.696 ns
``u_merge.u_events.data`` x2                            18     ``write_here[n]``, ``|| pop`` for entry 0    0.000 to 0.007  +1.441 ns
``u_seed_path.u_buffer.read_address``                   8      ``issue``                                    0.237           +3.657 ns
``u_seed_path.u_buffer.read_pointer``                   8      ``issue || bypass_take``                     0.237           +1.649 ns
``u_seed_path.u_buffer.stored``                         8      ``stored_up || stored_down``                 0.307           +1.205 ns
``u_seed_path.u_buffer.u_ahead.data`` x4                32     ``write_here[n] || pop``, ``write_here[3]``  0.034 to 0.291  +1.310 to +1.679 ns
``u_seed_path.u_buffer.write_pointer``                  8      ``in_valid``                                 0.239           +2.902 ns
``u_track_path.track_data``                             32     ``output_load``                              1.000           +0.672 ns
``u_track_path.u_buffer.read_address``                  8      ``issue``                                    0.000           +1.064 ns
``u_track_path.u_buffer.read_pointer``                  8      ``issue || bypass_take``                     0.703           +0.393 ns
``u_track_path.u_buffer.stored``                        8      ``stored_up || stored_down``                 0.000           +0.564 ns
``u_track_path.u_buffer.u_ahead.data`` x4               32     ``write_here[n] || pop``, ``write_here[3]``  0.000           +0.550 to +0.890 ns
``u_track_path.u_buffer.write_pointer``                 8      ``in_valid``                                 0.703           +3.307 ns
======================================================  =====  ===========================================  ==============  =======================

The duty and the slack come from release 2.1's 150 MHz netlist, where the
choice was made, with the enable as the select of the hold mux
(``scripts/enable_duty.py``). The choice took T as 0.35 ns, so the bound
for a gated bank was 1.45 ns. Of the 125 banks, 121 are gated. 71 of them
keep 1.45 ns or more, and the enables of the other 50 join the paths that
cannot take a spare. Four banks keep their hold mux, because their enables
are asserted in 70% of the cycles or more: ``u_merge.out_data``,
``u_track_path.track_data`` and the track buffer's read and write pointers.
Synthesis kept 27 of the 32 bits of each link FIFO entry. The slack that the
gated enables keep in release 3.0 is given in section Slack for a
metal-only change.

Read data of the memories
~~~~~~~~~~~~~~~~~~~~~~~~~

Each memory wrapper of both kits clocks its read data register only in the
cycle after a read. A register of the wrapper marks that cycle, and a clock
gate inside the wrapper opens for it, with ``scan_en`` as its test enable.
The read data still arrive in the register two cycles after the address, so
the latency of both kits is unchanged, and between reads the register holds
the last data read. This covers the 18 memories: the four banks of each
engine and the top's seed and track buffers. The unit bench
``tests/unit/sram_wrapper/`` runs both wrappers against a reference array
and fails on a gate that opens a cycle early
(``tests/cases/sram_wrapper_early_gate.patch``).

Power
~~~~~

Power is taken over the whole length of the workload run. Release 3.0 is
held to these goals at sign-off:

=================================  ==========  ==============  ===========
Configuration                      Grade       Release 2.1     Goal
=================================  ==========  ==============  ===========
engine                             137.5 MHz   32.65 mW        32.0 mW
engine                             150 MHz     35.47 mW        34.75 mW
top with its four engines          137.5 MHz   172.15 mW       163.0 mW
top with its four engines          150 MHz     186.02 mW       176.0 mW
=================================  ==========  ==============  ===========

The engine's goals lie 2% below release 2.1's figures. The top's own part,
the top less its four engines, was 41.6 mW at 137.5 MHz (172.15 less
4 x 32.65) and 44.1 mW at 150 MHz, and its goals are 35.0 and 37.0 mW, so
the top's goals are 4 x 32.0 + 35.0 = 163.0 mW and 4 x 34.75 + 37.0 =
176.0 mW.

A scan register's clock side takes about 3.5 uW at 137.5 MHz, and about
3.8 uW at 150 MHz. Each engine's goal is therefore worth the clock of about
190 registers in every cycle (0.65 mW), and the goal of the top's own part
that of about 1,900 (6.6 mW), in both grades. The engine can stop its 96
spare flip-flops (48 groups in release 2.0) and the 128 read data registers
of its four banks, 224 in all, so its goal needs most of both measures. The top's spare
flip-flops, two in each of about 150 groups, leave most of its part to the
gated banks. The gain of each measure is estimated from a breakdown of
release 2.1's power by unit before it is built. The estimates and the
measured figures of release 3.0 (sign-off runs Z9 to Z12, ``runs/power.rst``,
section After the rebuild) are these, in mW:

=================================  ==========  ==============  ==============
Configuration                      Grade       Estimate        Release 3.0
=================================  ==========  ==============  ==============
engine                             137.5 MHz   31.67           31.19
engine                             150 MHz     34.43           34.67
top with its four engines          137.5 MHz   152             147.87
top with its four engines          150 MHz     165             163.95
top's own part                     137.5 MHz   25.4            23.11
top's own part                     150 MHz     27.4            25.26
=================================  ==========  ==============  ==============

The engine's estimates hold the read data and spare gates alone. The gating
of the spacing square's stages, found on the first engine of release 3.0,
gained 0.93 mW at 137.5 MHz. At the top the bank gates gained about
16.3 mW where 13.7 and 14.1 mW were estimated, and the spare gates 2.4 and
2.7 mW where 2.1 and 2.4 mW were estimated. Every configuration meets its
goal. Release 3.1's new tops draw 148.30 and 164.85 mW (sign-off runs
R39 and R40), with release 3.0's engines.

Test
----

Every register of the design is a scan register. The scan registers are
swapped in after the floorplan and stitched after a first global placement.
Each engine has four chains and the top four of its own, with the link
domain on its own chain, so ``scan_in`` and ``scan_out`` are 20 bits wide.
No chain ends on a synchronizer's first stage, and no unused spare
flip-flop is on a chain. The stitching step prints the lengths:

==========  ===========================  ===========================
Grade       Engine chains 0 to 3         Top chains 16 to 19
==========  ===========================  ===========================
137.5 MHz   1092, 1092, 1092, 1089       1202, 1202, 1201, 530
150 MHz     1092, 1092, 1092, 1089       1202, 1202, 1201, 530
==========  ===========================  ===========================

The table gives release 2.0's lengths. The record count's eight registers
are now ordinary registers of the merge, stitched by place like the rest,
and each new layout is stitched again. The chain lengths of release 3.1
are the same in both grades: 1093, 1093, 1093 and 1090 in each engine
(layouts D1 and D3, ``runs/release30.rst``), and 1206, 1206, 1205 and 530
in the top's chains 16 to 19 (layouts F5 and F7, ``runs/release31.rst``).

In ``shift`` every clock gate is open, because its test enable is
``scan_en``, so every register on a chain shifts. The spare clock gates are
the exception: both their enables are tied low, and their flip-flops are on
no chain (section Spare cells).

Spare cells
-----------

Both levels carry groups of spare cells, so that a later change can be made
in metal only. Such a change connects spare cells by wires, and every cell
keeps its place. Every logic cell of either level has a group within 150 um,
measured as the Manhattan distance to the group's nearest cell.

From release 3.0 the spare flip-flops are clocked through spare clock gates
that stay shut until a change uses one of their flip-flops. The floorplan
check holds both levels to these rules:

* Every logic cell lies within 150 um of a group, and every register within
  150 um of a spare flip-flop on its own clock.
* Every input of an unused cell of a group is on the group's tie net and
  every output is open.
* Every spare flip-flop is on a gated leaf of its own clock, below a spare
  clock gate, and on no scan chain.
* Every spare clock gate is on the clock tree with both enables on a tie
  net, and clocks spare flip-flops of one clock alone.
* The spare clock gates are spare cells, so they count with the groups'
  cells in the number of spare cells and in the share of section
  Placement.

Group
~~~~~

A group stands on two rows and is 36.48 um wide. Its cells are named
``spare_gNNN_ROLE`` with the group's number, and its tie net
``spare_gNNN_low``:

====================  =====  ====================  ======================================
Cell                  Count  Roles                 Connection
====================  =====  ====================  ======================================
``sg13g2_inv_2``      2      ``inv_0``, ``inv_1``  inputs tied low, output open
``sg13g2_nand2_2``    2      ``nand_0``,           inputs tied low, output open
                             ``nand_1``
``sg13g2_nor2_2``     2      ``nor_0``, ``nor_1``  inputs tied low, output open
``sg13g2_a21oi_2``    1      ``aoi``               inputs tied low, output open
``sg13g2_o21ai_1``    1      ``oai``               inputs tied low, output open
``sg13g2_xor2_1``     1      ``xor``               inputs tied low, output open
``sg13g2_mux2_2``     1      ``mux``               inputs tied low, output open
``sg13g2_buf_2``      1      ``buf``               input tied low, output open
``sg13g2_sdfrbpq_1``  2      ``flop_0``,           D, SCD, SCE and RESET_B tied low,
                             ``flop_1``            CLK on the cluster's spare clock gate
``sg13g2_tielo``      1      ``tie``               drives the tie net
Total                 14
====================  =====  ====================  ======================================

The gates have drive 2 where the kit offers it, and the kit has no OAI21 or
XOR2 of drive 2. The gates, the tie cell and the tie net are dont_touch, so
that repair neither sizes nor removes them, and they stay off the clock
tree.

The flip-flops are of the design's scan register type. Each one takes the
ungated clock of the registers around it, found from their clock pins back
through their clock gates: ``clk_core``, or at the top the link clock from
the clock mux, which drives the link receivers' write side. Where registers
of both clocks lie within 150 um of a group, one flip-flop takes each
clock, so that a change in either domain finds a spare on its own clock.
The flip-flop's ``CLK`` pin is on the output of the spare clock gate of its
cluster, and the gate's own clock pin is on that clock (section Spare clock
gates). The flip-flops are on no scan chain and are not dont_touch, so the
tree builder treats them as it treats every sink.

Spare clock gates
~~~~~~~~~~~~~~~~~

A scan flip-flop's clock side takes about 3.5 uW at 137.5 MHz, and a clock
gate's clock pin about as much. A gate for each group's two flip-flops
would therefore save only about 0.17 mW an engine, while the tree still
reached every group. Instead, the spare flip-flops of neighbouring groups
of one clock form a cluster, and one ``sg13g2_slgcp_1`` heads a gated
sub-tree over it. A cluster of n groups then costs one clock pin where it
cost 2n, and the tree ends at the gate. A cluster holds up to four groups
(``SPARE_CLUSTER_GROUPS``), so a gate clocks up to eight flip-flops, within
the kit's fanout limit of 8 with no buffer behind it. Each engine has 12
gates of eight flip-flops, and the top has 43 at 137.5 MHz and 42 at
150 MHz, which clock up to 8 flip-flops each. The gates are named
``spare_cNNN_gate`` and their output nets ``spare_cNNN_clk``, numbered from
``spare_c000`` in each level.

========  ===============================================================
Pin       Connection
========  ===============================================================
``CLK``   the ungated clock of the cluster's flip-flops
``GATE``  the tie net of a group of the cluster
``SCE``   the tie net of a group of the cluster
``GCLK``  the ``CLK`` pins of the cluster's spare flip-flops, and nothing
          else
========  ===============================================================

With both enables low the gate's output stays low, so its flip-flops are
not clocked in any mode (``func``, ``shift`` or ``capture``). Each gate
stands on the free row nearest the centre of its cluster's flip-flops and
is connected before clock tree synthesis, so that the tree builder balances
it with the other sinks. A spare clock gate joined after the tree would
hang on a leaf with a skew that no metal-only change can mend.

A gate serves one clock only. A gate that joined ``clk_link`` groups with
``clk_core`` ones would give a later change on one of its flip-flops the
wrong clock, and so an unsynchronized crossing.

Changes that use a spare flip-flop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change that uses a spare flip-flop first opens its cluster's gate in
metal. It moves the gate's ``GATE`` pin from the tie net to a spare
inverter of a group whose input stays on the tie net, which gives a
constant 1. ``SCE`` stays on the tie net. Every flip-flop of that cluster is
then clocked again in every cycle, and the unused ones hold 0, because
their ``D`` and ``RESET_B`` stay tied low. A spare clock gate that clocks no
used flip-flop keeps both enables on the tie net.

The used flip-flop's ``RESET_B`` is tied low, which holds it at 0, so the
change also moves ``RESET_B`` to the reset net of the registers around it, or to a
spare inverter whose input stays on the tie net, which gives a constant 1.

A change that needs a gated register still builds the enable with the
group's mux as a hold mux: ``Q`` back to one input, the new data on the
other and the enable on the select, because a clock gate cannot be added
in metal, and the spare clock gate, once open, clocks its flip-flops in
every cycle.

Placement
~~~~~~~~~

The groups are added after global placement: in the engine once the scan
chains are stitched, and in the top once the strips' regions are released.
They lie on a staggered grid over the area that the logic occupies and over
every row of the core, the top's write-bus bands included, because the
clock tree, the repair and the hold cells of later stages can put cells
wherever a row is free. They keep clear of each macro's halo by a further
20 um, which holds the banks' pin rows and the channels between engines.
Each group takes the free pair of rows nearest its grid site and is fixed
there (``FIRM``), so that legalization and repair move no spare. The hook
tries 36 phases of the grid and keeps the one with the fewest sites. It then
adds a group beside any logic cell that is still more than 140 um from
every group. After detailed placement, before the clock tree, it runs again
and adds a group beside any cell that legalization and repair have put out
of that reach. Cells that global placement leaves over a macro are counted
only then, where legalization puts them. Once every group is placed, still
before the clock tree, the hook divides the spare flip-flops of each clock
into clusters of neighbouring groups and places each cluster's spare clock
gate.

====================  ======  =================================================
Setting               Value   Use
====================  ======  =================================================
``SPARE_REACH``       150 um  largest distance from a logic cell to its group
``SPARE_MARGIN``      10 um   kept below the reach for cells added later
``SPARE_PITCH``       135 um  row step ``s`` of the grid
``SPARE_CLEARANCE``   20 um   beyond each macro's halo
====================  ======  =================================================

Spare cells must make between 1.5% and 4% of each level's cells, the spare
clock gates included. They count in the cell ceilings (33,000 an engine and
24,000 at the top) and in the final utilization. Release 3.0 adds the spare
clock gates and takes the hold muxes of the gated banks out of the top
(section Clock gating), so the share is counted again on release 3.0's
cells. The floorplan check gives 2.56% and 2.55% for the placed engines of
137.5 and 150 MHz (684 spare cells of 26,676 and 26,862), and 9.67% and
9.60% for the routed tops (2,186 of 22,597 and 2,170 of 22,606), against
8.02% and 8.12% in release 2.1. The engines meet the bound and the tops do
not, a row of ``signoff/pending``. The engine's outline keeps the 52% of
section Floorplan and clocking, which is measured from the cell area after
the scan swap plus the banks, before any spare.

Number of groups
~~~~~~~~~~~~~~~~

In Manhattan distance the points within ``s`` of a site form a diamond of
area ``2 s^2``. The grid's rows are ``s`` apart, with a site every ``2 s``
along each row and alternate rows shifted by ``s``, so these diamonds tile
the plane and no point lies farther than ``s`` from a site. With ``s`` =
135 um each group covers 36,450 um2. The 15 um left of the reach are 10 um
for the cells that the clock tree and repair add after placement and about
5 um for the group's own extent, because a group stands on the free rows
nearest its site.

Two logic cells more than 300 um apart can share a group only where the
group itself spans the rest of the gap, so a set of cells that lie pairwise
more than 300 um apart needs about one group each. A sweep over release
1.1's routed DEFs of the 137.5 MHz grade, from west to east, that keeps
every cell farther than 300 um from all cells kept before it finds 28 such
cells in the engine and 71 in the top (29 and 74 when swept from east to
west). With 344 um, which adds the group's whole extent of 36.48 plus
7.56 um, the same sweep still finds 25 and 57, a strict lower bound.

==============================================  ==============  ==============
Figure                                          Engine          Top
==============================================  ==============  ==============
Area that the logic occupies                    1.23 mm2        2.8 mm2
Groups by area, 36,450 um2 each                 34              77
Lower bound, cells pairwise over 300 um apart   28              71
Groups placed, 137.5 and 150 MHz                48 and 48       153 and 152
==============================================  ==============  ==============

The engine's logic fills the core less the four banks and their halos.
Diamonds that the outline and the bank rows cut are only partly used, so
the first layouts of release 2.0 placed 44 and 45 groups in the engine,
about 2.1% of its 28,800 to 29,200 cells.

The top's logic lies in the two strips, about 530 um and 450 um wide and
2.1 mm tall, and in the two bands, under 130 um tall and about 2.9 mm long.
A strip is narrower than two diamonds, and a band is far thinner than one,
so most of each diamond along them covers no logic. Along a band the grid
puts a group every 135 um, alternately from the site rows on either side,
which gives about 43 groups for the two bands where their area would need
21, for about 1,100 cells. In the first layouts of release 2.0 the bands
took 40 and 42 groups and the top 114 and 127 in all, 1,596 and 1,778
spare cells, or 6.2% and 6.7% of the top's cells. The top's share above 4%
stands as an open item.

Delay of a spare gate
~~~~~~~~~~~~~~~~~~~~~

A spare gate put into a path adds its own delay and that of the wires to it
and back. At the reach, the old driver drives 150 um of wire and the
spare's input in place of a load beside it, and the spare drives 150 um of
wire back to that load.

The delays below were computed with OpenSTA on a netlist of one stage with
explicit parasitics, at the slow corner
(``sg13g2_stdcell_slow_1p08V_125C.lib``). The stage is the driver, a spare
``sg13g2_nand2_2`` with its other input held high, and an
``sg13g2_nand2_1`` as the load with 6 fF behind it. The driver's input slew
is 0.1 ns, and the constraints' 5% late derate applies. Each wire runs half
on Metal2 and half on Metal3 with the project's layer values (2.54 and
1.54 ohm/um, 0.169 and 0.183 fF/um), 12% more capacitance as sign-off takes
at the slow corner, and 20 ohm for each of five via cuts. So 150 um of wire
is about 410 ohm and 30 fF. The added delay is the worst arrival at the
load's output less the one with the driver and the load 5 um apart:

==================  ==============  ========  ========
Driver              Beside (5 um)   75 um     150 um
==================  ==============  ========  ========
``sg13g2_buf_2``    0.05 ns         0.18 ns   0.33 ns
``sg13g2_inv_1``    0.06 ns         0.25 ns   0.45 ns
``sg13g2_nand2_1``  0.10 ns         0.31 ns   0.55 ns
``sg13g2_nor2_1``   0.07 ns         0.36 ns   0.67 ns
``sg13g2_a21oi_1``  0.07 ns         0.36 ns   0.67 ns
``sg13g2_o21ai_1``  0.08 ns         0.39 ns   0.74 ns
==================  ==============  ========  ========

The wire's own delay is about 10 ps each way. The rest is load: at 150 um
the driver sees 35 fF in place of 4 fF, and the spare drives 32 fF from a
slow input edge. Drive-1 gates with two transistors in series in their
pull-up (NOR2, AOI and OAI gates) rise slowly into that load. They make up
45% of the engine's logic cells and 40% of the top's in release 1.1's
layouts, so they set the delay that a change must allow. A NAND2 used as an inverter, with both
inputs on the net, loads the driver twice and adds 0.03 to 0.11 ns more,
so an inversion should take the group's inverter.

The run record *Spare timing* puts a spare NAND2, as such an inverter, into
a routed path of each grade's engine, with an ``sg13g2_o21ai_1`` driver and
the spare about 140 um away. On placement estimates with the same layer
values the spare adds 0.80 and 0.75 ns, where this method gives 0.85 and
0.84 ns for the same cells, distances and connection. Routed and extracted,
it adds 0.52 and 0.49 ns, because the router took Metal4 and Metal5 for most
of both wires. The table therefore holds for a change routed on Metal2 and
Metal3 and leaves room for one routed higher.

Slack for a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table above puts a NAND2 into the path. The other spare gates load the
driver and drive the wire back differently, so each has its own delay. The
figures below are for the same stage with the slowest driver of the table,
an ``sg13g2_o21ai_1``, and each spare 150 um away, taken over the spare's
inputs (``make spare-delay`` prints them). A stage can take a spare at the
reach when every path through it keeps that delay plus the flow's setup
margin after routing (``ROUTE_SETUP_MARGIN``: 0.05 ns in the engine and
0.3 ns at the top). Each figure needed is the added delay plus the level's
margin, rounded up to 0.1 ns. For the NAND2 that is 0.744 + 0.05 =
0.794 ns, so 0.8 ns, in the engine and 0.744 + 0.3 = 1.044 ns, so 1.1 ns,
at the top. A metal-only change needs this setup slack at the slow corner:

==========================  ==========  ==============  ==============
Spare gate                  Added       Engine needs    Top needs
==========================  ==========  ==============  ==============
``sg13g2_inv_2``            0.648 ns    0.7 ns          1.0 ns
``sg13g2_buf_2``            0.691 ns    0.8 ns          1.0 ns
``sg13g2_nor2_2``           0.696 ns    0.8 ns          1.0 ns
``sg13g2_nand2_2``          0.744 ns    0.8 ns          1.1 ns
``sg13g2_a21oi_2``          0.770 ns    0.9 ns          1.1 ns
``sg13g2_mux2_2``           0.804 ns    0.9 ns          1.2 ns
``sg13g2_o21ai_1``          0.904 ns    1.0 ns          1.3 ns
``sg13g2_xor2_1``           1.065 ns    1.2 ns          1.4 ns
==========================  ==========  ==============  ==============

Release 2.0 gave the top's column with a margin of 0.15 ns, half of what
the top's flow keeps. The extra 0.15 ns raises every figure of that column
by 0.1 or 0.2 ns after rounding. For the inverter, 0.648 + 0.15 = 0.798 ns
had given 0.8 ns, where 0.648 + 0.3 = 0.948 ns gives 1.0 ns.

The NAND2's row, 0.8 ns in the engine and 1.1 ns at the top, is the figure
used below. A change that needs the AOI21, the mux, the OAI21 or the XOR2
at the reach needs up to 0.4 ns more in the engine and up to 0.3 ns more at
the top, and the XOR2 is best kept for paths with that slack or taken from a
nearer group.

A change with a nearer spare or a stronger driver needs less, as the table
of delays gives. Paths with less slack cannot take a spare at the reach, and
a change on them needs a new layout. Release 1.1's sign-offs show which
paths these are. Release 2.0 is built from nearly the same logic, so the
same kinds of path are expected to stay critical. The worst setup slack of
each level in release 2.0 is far below the slack needed:

=====================================================  =====  ===============
Path                                                   Grade  Release 1.1
=====================================================  =====  ===============
Engine, step recursion: stage 1 to the covariance      150    +0.306 ns (V4)
multiplier, and the other two-cycle products
Engine: bank 2's read data into its register           150    +0.305 ns (V4)
Engine, step recursion: spacing multiplier to stage 3  137.5  +0.541 ns (S8)
Top: ``done_q_valid`` across the die to                150    +0.115 ns (V6)
``event_buffer``
Top: seeds into ``u_engine3``                          150    +0.138 ns (V6)
Top: write bus into ``u_engine2``                      150    +0.145 ns (V6)
Top: tracks of ``u_engine0`` into the merge            150    +0.214 ns (V6)
Top: tracks of ``u_engine0`` into the merge            137.5  +0.376 ns (U7)
=====================================================  =====  ===============

=========  =====================  =====================
Level      137.5 MHz, 2.0         150 MHz, 2.0
=========  =====================  =====================
engine     +0.531 ns (R11)        +0.297 ns (R12)
top        +0.386 ns (R13)        +0.310 ns (R14)
=========  =====================  =====================

Below the slack needed lie 266 of the 9,022 setup endpoints of the 150 MHz
engine (V4): 182 in the step pipeline, every multiplier and the stages that
take its products among them, and the read data of all four banks. The
137.5 MHz engine has 57 (S8). At the top, 206 of 8,835 lie below it at
150 MHz (V6), among them the seeds, write bus and tracks between the strips
and the engines, the merge's input buffers and the read data of both buffer
memories, and 68 at 137.5 MHz (U7). The top's two counts were taken
against release 2.0's figure of 0.9 ns and have not been taken again, so
more of the top's endpoints lie below the 1.1 ns that it now needs.

From release 3.0 the enables of the top's gated register banks join these
paths where gating left them only the tree delay below their gate and not
the 1.1 ns as well (section Clock gating). A change on such an enable
cannot take a spare at the reach either. The choice listed 50 such
enables from release 2.1's netlist (section Clock gating). In release 3.1's
150 MHz top (layout F7) the setup slack at each gate's ``GATE`` pin, at the
slow corner, leaves five enables below 1.1 ns
(``scripts/gate_enable_slack.tcl``, ``runs/release31.rst``, section Gated
enables at 150 MHz):

=========================================================  =================================  =============
Gate                                                       Enable                             Slack at GATE
=========================================================  =================================  =============
``u_track_path.u_buffer.u_ahead.g_entry[2].u_gate``        track buffer read-ahead entry 2    +0.734 ns
``u_track_path.u_buffer.u_ahead.g_entry[1].u_gate``        track buffer read-ahead entry 1    +0.868 ns
``u_merge.g_input[2].u_buffer.u_queue.g_entry[3].u_gate``  merge input 2, entry 3             +0.957 ns
``u_track_path.u_buffer.u_stored_gate``                    ``stored_up || stored_down``       +0.962 ns
``u_seed_path.u_buffer.u_ahead.g_entry[1].u_gate``         seed buffer read-ahead entry 1     +1.003 ns
=========================================================  =================================  =============

Merge input 1's entry 2 keeps +1.175 ns, the nearest above the bound, and
every other gate keeps more. The first two and the fourth are led by
``track_ready``, whose input budget leaves the east strip little time. The
set differs from release 3.0's four (D4), because each layout places the
strips' registers anew, so a metal-only change must take these figures from
the layout that it changes.

Used spare cells
~~~~~~~~~~~~~~~~

A spare cell that a change uses stays in its group, placed and fixed where
it stood, and keeps its name. The change's mapping lists every cell that it
uses, and the floorplan check reads that list and exempts each listed cell
from every spare rule (inputs on the tie net, output open, flip-flop off the
chains). It checks instead that a used cell has no input left on the tie
net or open and that its output drives a load. A used flip-flop must be on a
scan chain like any other register, with its reset from the core reset
synchronizer (``u_east_reset`` at the top) and its scan enable from
``scan_en``. Its spare clock gate must have ``GATE`` held high by an
inverter whose input is on a tie net, and ``SCE`` still on the tie net.
The tie cell and the group's unused cells stay as they are.

A used cell no longer counts as cover for the reach rules, which are then
measured over the unused spares alone, and a used flip-flop no longer
covers the registers of its clock. A metal-only change cannot add a spare,
so a cell or register that only a used spare covered does not fail the
check. The check lists each one with its distance to the nearest spare
before and after the change, and the ECO's run record keeps that list.

Verification figures
--------------------

The testbench prints these figures, which the sign-off limits hold:

==================================  ===================================================  =======
Figure                              Measured                                             Bound
==================================  ===================================================  =======
``candidate_interval_cycles``       workload run, cycles per completed candidate over    4.0
                                    a whole number of 16-cycle turns in steady state
``step_cycles``                     every run, the longest step interval in any record   16
``seed_to_track_cycles``            latency run only, seed in to first track word        140
==================================  ===================================================  =======

An event is outstanding when its map's words and its seed end word have
moved at the ports and its end word has not come out. After the track port
has been held low for 100 cycles or more, the events outstanding when ready
rises must all end within

.. math::

   D = W + 4S + 50E + 140(M + 1)

cycles while ready stays high, where W is the words that they still owe (3 a
record and 1 end word an event), S their seeds, E their number and M the
outstanding events after the two oldest (0 when two or fewer are
outstanding). A word takes one cycle at the port, and a candidate 4 cycles
of the block (section Throughput). The last candidate takes at most 140
cycles from seed to track word. Each event can wait up to 50 cycles at its
start: 16 waiting on the spacing of releases, 16 after a release in which
no hit is written (section Clearing), and 18 for the words of its map still
in the two link FIFOs, which hold 8 words behind a pin register each. An
event whose map cannot yet enter a buffer waits for the end of the event two
before it, whose last candidate can take up to 140 cycles more. Such an
event has two older outstanding events holding both buffers, so M counts at
least every such event and can be read at the ports. Three events that owe
9 words and 2 seeds, the third waiting for a buffer, give M = 1 and
D = 447. Meanwhile the port must not idle for longer than 4S + 190 cycles,
with S the seeds of the oldest outstanding event. The block holds at most
416 words when the port opens: 256 in the track buffer, 8 in each of the
four merge buffers and 32 in each engine (a record of 3 words in each of its
10 contexts and 2 in the builder). After a long stall they leave at one word
a cycle, so the bound is loose, and it is argued from these figures, not
proved.

RTL freeze
----------

The RTL of release 2.0 is release 1.1's with the dead-layer change of
release 1.2 applied, and it is locked for the release. Its testbench is
release 1.1's with the dead-layer tests and the cases that the mutant draws
called for (the testbench notes). Both grades and both levels are built
from them. A later change of function is made in metal only, through the
spare cells, where the slack allows it.

Release 2.0.1 changes the track builder's assertion ``one_open_event`` and
nothing else in the RTL. Release 2.0's form failed under long stalls in the
one cycle in which an event's close is still in the engine's pin register,
while the order of records at the port was kept (run record *Track order
under long stalls*). Assertions are not synthesized, so every netlist of both
levels and grades, the sky130 netlist and every routed DEF equal release
2.0's, which ``make check-release20-build`` checked at that release
against the hashes of a clean build of release 2.0. The layouts and their
sign-off stood, and the testbench gained the stall cases of the testbench
notes.

Releases 1.0 and 1.1 were built from the RTL and testbench frozen at commit
adfc11f, on which both levels signed off (engine run S5, top run U5) with
100% of lines and 99.4% of branches covered. Since that freeze, an RTL
change needs a reason from a report, a review or a failing test, and its
commit must state that reason. Changes to the layout scripts, constraints
and documents are not affected.

Release 2.1 added the record count in metal only and left ``rtl/`` as it
was (section Release 2.1: record count in metal). Release 3.0 is built on
new base layers from a changed RTL, for the power goals of section Power:
the record count is part of the merge, and the top's register banks and the
memories' read data take clock gates (section Clock gating). A later change
of function after release 3.0 is again made in metal only, where the slack
allows it.

Release 2.1: record count in metal
----------------------------------

Release 2.1 added the record count of section Record count to release
2.0.1's routed tops of both grades in metal only (ECO 2), from 57 spare
cells of the east strip, with 82 nets routed again and no cell added,
removed, moved or resized. The engines kept release 2.0's layouts. Release
3.0 builds the count from the RTL instead. The change's patches, spare
mapping, flow stage and checks stay with release 2.1, and its tag ``v2.1``
(commit f8e148a) still builds them. The run record *ECO 2: record count*
gives its runs and figures.

Release 1.2: dead layers by ECO
-------------------------------

Release 1.2 brought the dead layers to the signed-off layouts of release 1.1
as a functional ECO, in both grades, while the RTL, testbench and layout
scripts of release 1.1 stayed frozen. Up to release 1.1, a window of 0
accepted a hit at a residual of exactly 0, and a candidate crossing a failed
plane spent one of its two allowed misses there.

The change was a patch of the step pipeline, its unit bench and the
testbench, which ``make eco-sources`` applied to a copy of the sources. In
the RTL the stage 8 register took a flag ``dead``, set when the stage 7
window is 0, which cleared the stage 8 hit and travelled beside it to stage
14, where the miss count took ``hit or dead`` in place of ``hit``. A flow
stage made the same change on release 1.1's routed engine: a zero detector
on the window, a hit gate, the four flag registers on their neighbours'
gated clocks and scan links, and copies of the gates from the stage 14 hit
to the miss count, with every start cell locked and the touched nets routed
again. The top kept release 1.1's layout and took the new engine's views
and GDS. The patch, the flow stage and the four ECO configurations stay
with release 1.2, and its tag ``v1.2`` (commit e2f9651) still builds it.

The ECO was bounded at 27 cells added, 100 nets routed again and no cell
moved. Both ECO engines signed off (runs E1 and E3), and the two tops were
open only on sign-off's frozen check, which cannot measure a top that equals
its start (E2 and E4). Its figures:

=============================  ======================  ======================
Figure                         137.5 MHz               150 MHz
=============================  ======================  ======================
Cells added                    20                      20
Cells removed                  8                       7
Cells moved                    0                       0
Nets routed again              79                      71
Delay cells on new scan links  0                       1
Engine chains, release 1.1     1091, 1091, 1091, 1088  1091, 1091, 1091, 1088
Engine chains, release 1.2     1093, 1093, 1091, 1088  1091, 1093, 1091, 1090
=============================  ======================  ======================
