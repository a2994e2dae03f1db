Engine sign-off
===============

S1 ran ``signoff run signoff/engine.toml -j 8`` on the engine of run P9 (RTL
at commit cf18fe7, routed and streamed by ``make finish-engine``). It took 28
minutes, most of them in the DRC deck's extra rules, which run on one core,
and ended SIGNOFF FAIL with 25 checks passed and four failed.

=============  ==========================================================
Check          S1
=============  ==========================================================
slack          setup +0.581 ns (slow, func), hold +0.008 ns (fast, func)
clocks         latency 1.494 ns, skew 0.171 ns, clock slew 53.7 ps
drc, lvs       0 markers; LVS clean, the memories as black boxes
routing        0 violations, 1,361,068 um of wire
ir, power      0.065% drop at 30.8 mW on the workload
equiv, rtl     proved; 406 of 14,351 points of the RTL comparison rest on
               20,000 random cycles (the covariance multiplier's stage)
mutants        90% of all, 95% of control
coverage       100% of lines, 99.3% of branches
structure      FAIL: ``seed_data[31]`` is never read
electrical     FAIL: ``scan_in[3]`` meets its first scan register bare
gatesim        FAIL: every run, from every start
record         ERROR: no row in ``runs/signoff.csv`` yet
=============  ==========================================================

Causes and fixes
----------------

``structure``: bit 31 of a seed word tells a seed from an end word, and the
dispatcher sends an engine only seeds, so the engine's pin register never
reads it. The bit is listed under ``[[allow]]`` with that reason, and the
port stays as the interface gives it.

``electrical``::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[3]

Placement buffers the ports that drive logic when it runs, which is before
the chains are stitched. Chains 0 to 2 happened to get hold buffers at
their heads, chain 3 did not. The stitching script now puts a buffer on
every scan input port once the chains exist.

``gatesim``::

    [4.00 ns] %Error: dispatcher.sv:182: Assertion failed in tracker_tb.dut.u_dispatcher.g_engine[0].credits_in_range

The gate-level runs start every register at random or at one, and the bench
sent random traffic before its first reset, so the design's assertions
judged credit counters that no reset had set. The bench now holds both
resets low for the minimum length at time zero. The assertions themselves
are disabled while the reset is not known to be high.

``record``: the first run with ``--record`` writes ``runs/signoff.csv``.

Second and third runs
---------------------

S2 ran with ``-j 4 --record`` on the engine of ``make finish-engine`` after
the stitching fix, with the main DRC rules only (``[decks] extra_rules =
false``, as a release of a block of this size runs them). Structure and
electrical passed, DRC took 14 minutes instead of 28, and only gatesim
failed, in the runs from two of the three random starts::

    [3.63 ns] ERROR seed_ready 0 and track_valid 1 during the core reset

A reset that is already low at time zero has no falling edge, so the
simulation applied it at the first clock edge, where the bench saw the
random value of ``track_valid``. The bench now checks ready and valid during
a reset from the second clock edge on. S2 also wrote ``runs/signoff.csv``.

S3 ran with ``-j 8`` on the same layout and the corrected bench, into
``build/signoff/engine``, where the top's check of its levels finds it. It
took 9 minutes and ended **SIGNOFF PASS** with 29 checks passed.

==================  ==============  ==============
Figure              S1              S3
==================  ==============  ==============
setup slack         +0.581 ns       +0.596 ns
hold slack          +0.008 ns       +0.012 ns
clock latency       1.494 ns        1.422 ns
clock skew          0.171 ns        0.130 ns
power               30.8 mW         30.9 mW
static drop         0.065%          0.066%
wire length         1,361,068 um    1,363,846 um
checks failed       4               0
==================  ==============  ==============

Fourth and fifth runs
---------------------

The engine's bench is the top's bench, so its sign-off reads the top's RTL
too, and the top's check of its levels found S3 older than a change of
``rtl/top/tracker.sv``. S4 ran again on the same layout, but the top's flow
synthesized the engine anew at the same time (its inputs list every RTL
file), and S4 found no synthesized netlist for size, equiv and gatesim. The
new netlist equals the old one. S5 ran alone on the same layout and ended
**SIGNOFF PASS** with 29 checks passed, in 9 minutes.

Sixth run: hold margin
----------------------

The flow repairs hold to a margin of 0.1 ns, but S5 found +0.012 ns at the
fast corner. Its worst paths were of two kinds:

::

    shift fast  +0.0116  rst_core_n -> u_reset_sync.u_first (removal)
    func  fast  +0.0237  u_step_pipeline.u_stage4.q[27] -> u_hit_map.g_bank[3].u_bank.u_macro/A_ADDR[3]

The removal check from ``rst_core_n`` exists only in shift, where the tester
drives the reset against the scan clock. The flow times func alone, in which
the reset has a false hold path, so it repaired nothing there.

The bank address path was timed again on the routed engine in three ways:

=======================================================  ============
Parasitics                                               Hold (fast)
=======================================================  ============
Global routing's estimate, after the flow's last repair  +0.100 ns
The flow's own extraction of the routed engine           +0.045 ns
The same, capacitance times 0.88                         +0.026 ns
Sign-off's extraction at the fast corner                 +0.024 ns
=======================================================  ============

Two causes remain. First, the flow repairs hold for the last time on global
routing's estimates, and detailed routing takes 0.055 ns of it. Second,
sign-off times the fast corner at minimum RC, the nominal capacitance times
0.88 on this kit (its ``corners`` check says so), while the flow used the
nominal values at both corners, which took 0.019 ns more. The platform's
parasitics file also sets every via to a tenth of the technology LEF's
resistance, in the flow's estimates and, through the database, in its own
extraction, where sign-off takes the LEF's.

The engine's flow now:

* keeps the platform's wire values but sets each via back to the technology
  LEF's resistance (``flow/scripts/layer_rc.tcl``, both levels),
* repairs hold once more after detailed routing, on the routed extraction
  with sign-off's capacitance scale at each corner (1.12 slow, 0.88 fast),
  then places and routes the new cells (``flow/scripts/route_repair.tcl``),
* times the core reset's release at both synchronizer stages in the flow, as
  shift does (``flow/scripts/engine_scan_timing.tcl``).

The repair after routing found the fast corner at +0.049 ns, added 647 hold
buffers (0.5% of the cell area, mostly on scan paths between neighbouring
registers) and left +0.130 ns; setup stayed at +0.481 ns on its slow-corner
extraction. Detailed routing ended with no violation.

S6 signed off this layout in 8 minutes with **SIGNOFF PASS**, 30 checks
passed. Hold at the fast corner is now +0.130 ns in both modes, and the
reset's removal at the synchronizer +0.147 ns.

==================  ==============  ==============
Figure              S5              S6
==================  ==============  ==============
setup slack         +0.596 ns       +0.585 ns
hold slack          +0.012 ns       +0.130 ns
clock latency       n/a             1.443 ns
clock skew          n/a             0.127 ns
power               30.9 mW         30.9 mW
static drop         0.066%          0.066%
die area            1,738,440 um2   1,738,440 um2
checks failed       0               0
==================  ==============  ==============

Not run
-------

Flat timing of the engine under the top ran on the top's layout (see the
top's runs). The banks are clocked with the other registers; the plan allows
them to run up to 0.4 ns ahead of their read capture registers, which was
not needed.

Eighth run
----------

S8 signs off the engine of release 1.1 at 137.5 MHz. The flow of commit
fdd200d drives each scan chain's output port through a buffer of its own,
because the 150 MHz engine's first sign-off (V1 in ``runs/grade150.rst``)
found two scan outputs that met their last register's logic bare, and it
gives the core height of release 1.0 (1,179.36 um) in place of sizing it
from synthesis, so that both grades keep one outline. The new buffers moved
the placement a little. S8 ended **SIGNOFF PASS** with 29 checks passed; an
earlier run on the same DEF, before the route stage wrote its GDS again,
gave the same figures.

==================  ==============  ==============
Figure              S6              S8
==================  ==============  ==============
setup slack         +0.585 ns       +0.541 ns
hold slack          +0.130 ns       +0.123 ns
clock latency       1.443 ns        1.426 ns
clock skew          0.127 ns        0.149 ns
power               30.9 mW         31.0 mW
static drop         0.066%          0.065%
die area            1,738,440 um2   1,738,438 um2
checks failed       0               0
==================  ==============  ==============
