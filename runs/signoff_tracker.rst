Top-level sign-off
==================

U1 ran ``signoff run signoff/tracker.toml -j 10`` on the top of run T12
(RTL at commit 55bbdf5 with the end-of-event register, routed and streamed
by ``make finish-tracker ENGINE_VIEW_STAGE=6_final``), with the engine of
run P10 and its sign-off S3. It took 26 minutes and ended SIGNOFF FAIL with
27 checks passed and four failed.

=============  ==========================================================
Check          U1
=============  ==========================================================
slack          FAIL: recovery -0.041 ns (func, slow); hold -0.180 ns
               (shift, slow), -0.120 ns (typical), -0.091 ns (fast)
antenna        FAIL: 6 nets into the engines' pins, ratios up to 600
levels         FAIL: the engine's run is older than ``rtl/top/tracker.sv``
record         ERROR: no row for ``tracker`` in ``runs/signoff.csv``
drc, lvs       0 markers; LVS clean, engines and memories as black boxes
ir, power      0.924% drop (limit 1.0%) at 167.5 mW on the workload
clocks         latency 2.94 ns, skew 0.75 ns
gatesim        24 of 24 runs pass on both netlists from every start
mutants        passed, with the survivors listed below
crossings      8 of 8, with the schemes listed in ``signoff/tracker.toml``
goals          4.0 cycles a candidate, 16 cycles a step, 137 cycles seed to
               track
=============  ==========================================================

Causes and fixes
----------------

``slack``, recovery::

    fail recovery/func/slow_1p08V_125C: -0.040639 ns (at least 0),
      u_core_reset.u_release.u_second/Q to u_track_path.u_buffer.read_pointer[0]/RESET_B;
      23 of 469 endpoints miss, by 0.5547 ns in all

The core reset's synchronizer lies in the west strip and the track path in
the east strip, and the flow's final report had this path at only +0.12 ns.
The merge and the track path now have a reset synchronizer of their own,
placed in the east region. Nothing moves through them for 256 cycles after a
reset, so their release may differ from the core's by a cycle, and the bench
passes.

``slack``, hold in shift::

    fail hold/shift/slow_1p08V_125C: -0.18005 ns (at least 0),
      scan_in[19] to u_link1.pin_data[20]$_DFF_P_/SCD

In shift the link chain's first register is clocked by ``clk_core`` through
the clock mux and its tree. The flow repairs hold in ``func`` only, so the
scan input's own buffer was too fast. The top's scan input buffers are now
delay cells.

``antenna``: the router's own antenna check passed these nets, and
sign-off's check reads the engines' abstract with gate areas on their input
pins. The top now repairs antennas again after global routing with a margin
of 30%.

``levels``: the engine's bench files include the top's RTL, which changed
after S3, so the engine is signed off again on the same layout.

Second run
----------

U2 ran on the top of T13, with the engine signed off again (S5). Levels and
the recovery path passed. It was stopped after its timing, antenna and
crossing checks had reported, so that the flow could run again::

    fail nets: 11 nets break an antenna rule: engine_wbus_data[32] on Metal4
      at u_engine1/wbus_data[0] (ratio 407.22, at most 200.00) ...
    fail hold/shift/slow_1p08V_125C: -0.42917 ns (at least 0),
      scan_in[19] to u_link1.pin_data[17]$_DFF_P_/SCD; 23 of 8742 endpoints miss
    fail unlisted/func: u_link0.pin_data[14] (clk_link) to scan_out[19] (clk_core)

The antenna repair after global routing helped, but detailed routing made
new long runs into the engines' pins. A diode now sits beside each engine
input before routing (1,020 of them).

Repair had replaced the delay cell at ``scan_in[19]`` with two inverters,
and the link inputs missed hold in shift by up to 0.09 ns. The flow repairs
hold in func only, where the link registers are clocked by ``clk_link``; in
shift they are clocked by ``clk_core`` through the clock mux, about 0.8 ns
after the core's mean arrival. The flow now gives the link inputs a min
input delay of -0.4 ns and the scan inputs one of -1.0 ns (later -1.6 ns)
against ``clk_link``, so that hold repair adds that much delay. Sign-off still
times each mode with the committed constraints.

The stitching put another register at the end of the link chain, so the
crossing entry for the chain's end now names the link registers by prefix.

Third run
---------

U3 ran whole with ``--record`` on the top of T14 and ended SIGNOFF FAIL with
27 checks passed and three failed. Levels, DRC, LVS, crossings and the
recovery paths passed; setup slack was +0.238 ns, the drop 0.873% at
168.6 mW.

=============  ==========================================================
Check          U3
=============  ==========================================================
antenna        FAIL: 8 nets into the engines' pins, ratios up to 400
electrical     FAIL: one repeater at 380 fF against 300 (slow corner)
slack          FAIL: hold in shift -0.151 ns (fast) at ``scan_in[19]``;
               removal in shift -0.012 ns (fast) at the core reset's
               synchronizer
=============  ==========================================================

The diodes protect the nets that reach an engine pin from below, but some
routes still come down to the pins on Metal4 from Metal5, and that Metal4
piece sees no diode while it is etched. The repeater at 380 fF drives nets
whose diodes were added after repair. The margin of -1.0 ns at the scan
inputs was not enough for ``scan_in[19]``. T15 widens that margin to
-1.6 ns and repairs the loads after the diodes go in; the antenna and
removal misses have no fix yet.

Fourth run
----------

U4 ran whole with ``--record`` on the top of T15 and ended SIGNOFF FAIL in
27 minutes. The repair after the diodes cleared the capacitance miss, and
the shift removal miss at the core reset's synchronizer was gone too. Setup
slack was +0.559 ns and the drop 0.793% at 168.6 mW. Two items stay open:

* antenna: 5 nets into the engines' pins, ratios up to 264 against 200.
* slack: hold in shift -0.188 ns (slow corner) from ``scan_in[19]`` to the
  link chain's first register. The wider margin did not reach this path:
  the flow's hold repair left it at two inverters, and why it did so was not
  found in this round.

Its two other failures were pending rows for the capacitance and removal
misses that it no longer found; those rows are removed.

Fifth run
---------

U5 ran whole with ``--record`` on the top of T19 and ended SIGNOFF PASS in
28 minutes, 30 checks passed and none failed::

    PASS  antenna      1 of 1 items passed, 186 s
    PASS  slack        48 of 48 items passed, 267 s
    PASS  clocks       13 of 13 items passed, 354 s
    PASS  lvs          11 of 11 items passed, 1365 s
    PASS  drc          3 of 3 items passed, 1640 s
    SIGNOFF PASS tracker: 30 passed; not applicable: frozen, rebuilt, faults, record

=====================  ===============  ===============
Figure                 U4               U5
=====================  ===============  ===============
Setup slack            +0.559 ns        +0.282 ns
Hold slack             -0.188 ns        +0.122 ns
Antenna                5 nets           0
Port skew              within limit     0.113 ns
Static drop            0.793%           0.094%
Power                  168.6 mW         162.9 mW
=====================  ===============  ===============

The antenna misses went with a buffer beside each engine input, which
leaves a short driven net at the pin. Shift hold at ``scan_in[19]`` is met
since the scan inputs' func budget fell to 0.5 ns, which left room within
the 7.0 ns crossing bound for the delay that shift needs. The worst setup
path is now the core reset's bound into the east strip. The drop was read
by the same check as in U4, with the same sources; why it fell from 0.793%
to 0.094% was not analysed.

Sixth run
---------

U6 signs off the top of run T21: the second outline of 4,014.72 x
2,676.24 um (10,744,354 um2 against the goal of 11,000,000 um2) with the
buffer memories upright in the strips, on the engine views of run S6. It ran
with ``--record``, took 19 minutes and ended **SIGNOFF PASS** with 30 checks
passed, the die area goal among them. A run on T20 had been stopped after
its slack and electrical checks failed on views written from the engine's
placement (``runs/tracker_placement.rst``).

::

    PASS  slack        48 of 48 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS tracker: 30 passed; not applicable: frozen, rebuilt, faults, record

=====================  ===============  ===============
Figure                 U5               U6
=====================  ===============  ===============
Die area               13,444,600 um2   10,744,354 um2
Setup slack            +0.282 ns        +0.492 ns
Hold slack             +0.122 ns        +0.040 ns
Port skew              0.113 ns         0.146 ns
Clock latency          n/a              2.742 ns
Static drop            0.094%           0.098%
Power                  162.9 mW         162.2 mW
Wire length            n/a              3,390,460 um
=====================  ===============  ===============

The worst hold is in shift at the fast corner (+0.040 ns), func has
+0.133 ns. The project's own scripts passed on this layout: flat timing
across both levels (setup +0.492 ns, hold +0.070 ns, against +0.358 ns and
+0.024 ns on T19), the scan shift of the top (21 of 21 runs), the floorplan
check and its two bad cases, and the drop budget (0.164% on VDD, engine and
top together).

Surviving mutants
-----------------

Both levels pass the mutant bars, and these survivors remain in the
sign-off's own runs, which use the top-level bench alone. Three of the
engine's survivors are now killed by unit benches (numbers from the
engine's latest ``mutants.csv``). Each such bench was run on the RTL, where
it passes, and by a script beside it (``mutant.sh``, or ``gate_mutant.sh``
for the engine) on a mutated copy of the file, where it fails. The unit
benches are not part of the sign-off's mutant check, so its own count is
unchanged.

=====================================================  ========================================================
Survivor                                               What sees it, or why nothing does
=====================================================  ========================================================
``evt_close_q`` and ``evt_release_q`` of an engine     The pin registers have no reset, but the top's copies
lose no reset they have                                are reset, so they load 0 in the 9 cycles of a minimum
                                                       reset. A release right after reset also meets the hit
                                                       map's full clear, which ignores it.
``clear_pointer[0]`` inverted                          The rotating clear then visits the 8 groups of rows in
                                                       another order, still once in 8 uses of a buffer, so no
                                                       stale tag can match.
Clock mux input for ``test_mode`` stuck at 0           Seen only in shift, where the scan shift simulation
                                                       covers it, and the bench holds ``test_mode`` at 0.
Clock gate test enable stuck at 1 (engine, 10)         Killed by the engine unit bench, which counts the edges
                                                       of all 96 gated clocks in functional mode: none in a
                                                       cycle with the enable low, one with it high. Each gate
                                                       was seen both ways. With ``SCE`` tied high in a copy of
                                                       ``clock_gate.sv`` (``gate_mutant.sh``, every gate at
                                                       once) the check reports edges of disabled gates from
                                                       the first cycle, and the bench fails.
A bit of the reciprocal table's offsets (engine, 5)    Bit 2 of entry 11 (``9396`` becomes ``9392``). Not
                                                       equivalent, because y1 comes out one too high for 93
                                                       of the 131,071 values of s_sum. Killed by the
                                                       reciprocal unit bench, which checks the 64 seeds and
                                                       offsets and sends every s_sum through the step
                                                       pipeline against the model's y1 and p.
Bit 3 of one magnitude comparison's equality           Bit 3 of bank 0 in its equality with bank 2. Not
(engine, 25)                                           equivalent. On a tie of the two with bit 3 of the
                                                       distance clear, bank 2 wins where bank 0 holds the
                                                       lower bin, so the residual takes the other sign. Killed
                                                       by the nearest hit unit bench, whose 594,597 ties
                                                       cover every pair of bins that can tie at every window
                                                       offset, against the model's choice.
``load_valid`` in the waiting count (engine, 101)      Entry 9 without an issue. Equivalent at the engine's
                                                       pins by argument, not proved. It writes entry 9 only
                                                       while the count is 9, so the entry is empty, and an
                                                       entry at or above the count is written before it is
                                                       issued. ``issue_context`` then differs only outside an
                                                       issue, and the step pipeline's first register ignores
                                                       it there. ``make mutant-proof-waiting`` ends with no
                                                       answer (exit 2, no relation between the registers
                                                       found in its 600 s). A whole-engine attempt also ended
                                                       with no answer after 27 minutes.
=====================================================  ========================================================

Not run
-------

The scan shift of the engine ran on its placed netlist of S6 (4 chains and
the flush, passed); its routed netlist differs only by hold buffers after
routing.

Seventh run
-----------

U7 signs off the top of release 1.1 at 137.5 MHz (run T22), built by the
flow of commit 50c52bd on the engine of S8. The pins stand at release 1.0's
positions (``flow/tracker/pins.tcl``), and the flow repairs hold with the
engine's margin of 0.1 ns and again on the routed extraction, times the
core reset's removal as shift does, and repairs setup on the routed
extraction where a path misses by 0.15 ns (``runs/tracker_hold.rst``).
U7 ended **SIGNOFF PASS** with 30 checks passed. A first run on this layout
had stopped in LVS, because the engine's GDS had been written again since
the engine's sign-off (``runs/grade150.rst``).

=====================  ===============  ===============
Figure                 U6               U7
=====================  ===============  ===============
Setup slack            +0.492 ns        +0.376 ns
Hold slack             +0.040 ns        +0.090 ns
Hold cells             4,102            603
Port skew              0.146 ns         0.149 ns
Clock latency          2.742 ns         2.832 ns
Static drop            0.098%           0.122%
Power                  162.2 mW         162.6 mW
Wire length            3,390,460 um     3,150,077 um
=====================  ===============  ===============

The worst setup path now runs from a track output of ``u_engine0`` across the
north band to the merge's input buffer in the east strip. The worst hold is
in func at the fast corner; shift has +0.093 ns.
