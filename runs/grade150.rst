150 MHz grade
=============

The 150 MHz grade runs ``clk_core`` at 6.667 ns with everything else as in
release 1.0. It is built by ``make GRADE=150`` into ``build/grade150/``
from the same RTL, constraints and flow as the 137.5 MHz grade, and signed
off by ``signoff/engine150.toml`` and ``signoff/tracker150.toml``. Timing
below is at the slow corner with scan, clock gates, 5% derates and the
clock uncertainty in. Up to placement the clocks are ideal.

First build (G1, G2)
--------------------

G1 and G2 are the engine and the top with only the grade's period changed,
on the flow of release 1.0. Synthesis gave 22,672 engine cells (22,342 at
137.5 MHz) and estimated the period met with 0.02 ns to spare.

=====================  ==============================================================  ========
Stage                  Worst path                                                      Slack
=====================  ==============================================================  ========
Engine, placement      ``u_covariance_multiplier`` register to ``u_stage4.q[56]``      -0.37 ns
Engine, clock tree     bank 2's read data register, from the macro                     +0.13 ns
Engine, global route   bank 2's read data register, from the macro                     +0.28 ns
Engine, routed         bank 2's read data register, from the macro                     +0.30 ns
Top, placement         ``done_q_valid`` to ``event_buffer`` (before repair)            -10.58 ns
Top, clock tree        ``u_engine2`` to ``scan_out[11]``                               -2.82 ns
Top, global route      ``scan_in[19]`` to ``u_link0.pin_data[17]``                     +0.05 ns
Top, routed            ``seed_ready`` register to its port                             +0.15 ns
=====================  ==============================================================  ========

The engine's worst paths at placement are the step pipeline's two-cycle
products. The flow's repair after the clock tree, which runs with the port
budgets following the tree, closed them (+0.13 ns after the tree), and the
engine then met the period with no change to its flow. The top's placement
figures are before its own repair. Its scan output path at the clock tree is
timed in func with the scan enable left free, as the flow does to repair
shift hold, and repair at global routing closed it.

The engine's sign-off on G1 (V1) passed slack (setup +0.309 ns, hold +0.130
ns) and failed two items that are not timing:

::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
    FAIL  goals        0 of 1 items passed
            fail die_area_um2: 1.7439e+06 (at most 1.74e+06)

The engine outline script sized the core from the grade's own synthesis,
which has 0.3% more cell area, so the outline grew by one row pair. The
grade must keep release 1.0's outline in any case, so the engine's core
height is now given (1,179.36 um) and the utilization at the floorplan is
reported, 52.1% at 150 MHz and 51.9% at 137.5 MHz. The bare scan outputs are
chain ends whose last register also drives logic. In 1.0 a repair buffer
happened to stand between. The stitching script now drives each scan output
through a buffer of its own, at both levels and in both grades.

A slack run on G2 passed slack, electrical and clocks (setup +0.291 ns, hold
+0.069 ns), but G2's pins came from its own placement, not from release 1.0.

Second build (G3, G4)
---------------------

G3 is the engine with the fixed outline and the scan output buffers, and G4
the top with release 1.0's pin positions (``flow/tracker/pins.tcl``) and the
changes of ``runs/tracker_hold.rst``. G3 signs off (V2, SIGNOFF PASS,
setup +0.305 ns, hold +0.130 ns, die 1,738,440 um2). G4's slack run failed:

::

    fail setup/func/slow_1p08V_125C: -0.37615 ns (at least 0), engine_wbus_data[104]$_DFF_P_/Q to
         u_engine3/wbus_data[8]; 4 of 8754 endpoints miss, by 0.6903 ns in all

The path crosses the south band to the far engine on three nets of about
1 mm each, driven by an ``sg13g2_buf_1``, an ``sg13g2_inv_2`` and an
``sg13g2_inv_1`` (1.68 ns of slew on the first). The repair at global
routing, which sizes every cell for slack and area and not only the failing
paths, had left them so by the global route's estimates, and the flow's
extraction after routing read -0.356 ns. The routed wires were as long as
the nets' bounding boxes, so no detour was to blame.

Fix: the repair after detailed routing now also repairs setup on the routed
extraction at sign-off's RC corners, where the worst slack is under 0.05 ns
(``ROUTE_SETUP_MARGIN``), changing only the failing paths' cells and
leaving the clock tree alone. In G5 it sized up 9 cells and the flow's
routed setup went from -0.356 ns to +0.068 ns. The engines and the
137.5 MHz top, whose routed setup is above the margin, came out unchanged
(the same DEF to the byte).

Third build (G5) and sign-off
-----------------------------

G5 is G4 with that repair, on G3's engine. The first whole sign-off of G5
and of the 137.5 MHz top failed LVS on bookkeeping: both engines' GDS had
been written again by a rerun of their route stage (the same DEF, a new
file), so the tops found no engine sign-off on that GDS, and the 150 MHz
top's merge had read the 137.5 MHz engine's GDS, whose path the top's
settings named for every grade (140 LEF pins without metal under them).
The top's settings now take the engine GDS from beside the engine views of
the same grade. The engines were signed off again (S8 and V4, with the
figures of their first runs) and both tops were rebuilt.

The whole sign-off of G5 (V5) then failed on one path:

::

    fail setup/func/slow_1p08V_125C: -0.015079 ns (at least 0), done_q_valid$_DFF_PP0_/Q to
         event_buffer$_DFFE_PP0P_/D; 1 of 8754 endpoints miss, by 0.01508 ns in all

The path runs from the register that carries each event's end from the
dispatcher, in the west strip, through the close and release logic, which
also reads the merge in the east strip, to the event buffer register: about
5.3 ns, most of it in repeaters on long wires. The flow's own extraction had
read +0.068 ns for the whole top, so on these wires it read about 0.08 ns
better than sign-off. Across the other layouts the flow was 0.045 ns
optimistic for the 137.5 MHz top and pessimistic for the engines. The top's
repair after routing therefore keeps 0.15 ns in hand
(``ROUTE_SETUP_MARGIN``) where the engine keeps 0.05 ns. G6 is the top
rebuilt so: 12 cells were sized up, the flow read +0.157 ns, and V6 signed
it off.

::

    PASS  slack        48 of 48 items passed, 77 s
    SIGNOFF PASS tracker150: 30 passed; not applicable: frozen, rebuilt, faults, record

==========================  ===============  ===============  ===============
Figure                      V4 (engine)      V5 (top, G5)     V6 (top, G6)
==========================  ===============  ===============  ===============
Setup slack                 +0.305 ns        -0.015 ns        +0.115 ns
Hold slack                  +0.130 ns        +0.066 ns        +0.066 ns
Die area                    1,738,438 um2    10,744,354 um2   10,744,354 um2
Clock latency               1.400 ns         2.795 ns         2.795 ns
Port skew                   0.083 ns         0.370 ns         0.370 ns
Static drop                 0.087%           0.120%           0.120%
Power                       33.6 mW          175.0 mW         175.0 mW
==========================  ===============  ===============  ===============

The next worst path of V6 is the write bus into ``u_engine2`` (+0.145 ns).
The 137.5 MHz top, whose routed setup stood above the new margin, came out
of the same flow with the same DEF. Not run on G6 alone: the views; the
project's own checks ran on it as part of the release
(``runs/release.rst``).
