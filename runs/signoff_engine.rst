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

Not run
-------

The engine's own flat timing under the top, scan shift through the routed
netlist, and the clocking of the banks ahead of their read capture
registers, which the plan allows, were not done.
