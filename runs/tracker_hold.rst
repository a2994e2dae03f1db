Hold at the top
===============

Release 1.0's top (run T21, signed off in U6) carried 4,102 hold cells,
3,813 of them from the repair after the clock tree, and signed off with
+0.040 ns of hold in shift at the fast corner. The flow's margin of 0.25 ns
stood for the hold that routing took from the input ports, since the top
had no repair after detailed routing.

Where the hold cells were
-------------------------

``scripts/hold_census.tcl`` (``make hold-census-tracker``) counts the hold
cells of a routed top by the first pin that they delay. On the routed top
of release 1.0 (the DEF of commit a2e4e48, rebuilt in this checkout):

::

    hold census: 4102 hold cells in 6_final.def
    hold census: 3658 before register scan data (SCD)
    hold census: 233 before register D
    hold census: 225 before logic and buffers
    hold census: 39 before memory input
    hold census: 13 before output port
    hold census: 1 before register RESET_B

Nine in ten delayed a scan chain's link from one register's output to the
next one's scan input. Those paths have no logic, so at the fast corner
they meet hold by roughly the register's clock-to-output less the skew
between neighbours. The flow times them in func with the scan enable left
free, and the margin of 0.25 ns, meant for the input ports, asked a delay
cell of nearly every link. The clock tree's skew at the engines' boundary
was not the cause: only 233 cells sat before functional data inputs.

The worst hold of U6 was elsewhere, in a path that the flow never timed:

::

    Startpoint: rst_core_n (input port clocked by clk_core)
    Endpoint: u_core_reset.u_release.u_first
              (removal check against rising-edge clock clk_core)
                                            0.0402   slack (MET)

In shift the tester drives ``rst_core_n`` against the scan clock and
sign-off checks removal at the core reset's synchronizer. Func has a false
hold path from the reset pins, so the flow repaired nothing there. The
engine's flow had the same gap and closed it in S6.

Fix
---

* The top's hold margin is the engine's 0.1 ns, and the route stage repairs
  hold again on the routed extraction at sign-off's RC corners (1.12 and
  0.88 of nominal capacitance), as the engine's flow does
  (``flow/scripts/route_repair.tcl``).
* The flow times the removal of ``rst_core_n`` at the top's synchronizers as
  shift does (``flow/scripts/tracker_scan_timing.tcl``).

Before and after
----------------

The 137.5 MHz grade's top was rebuilt with these changes (run T22) and the
150 MHz grade's top was built with them from its second build on (G4 to
G6).

=============================  ==============  ==============  ==============
Figure                         T21 (1.0)       T22             G6 (150 MHz)
=============================  ==============  ==============  ==============
Hold cells at placement        n/a             11              9
Hold cells after the tree      3,813           236             219
Hold cells at global routing   277             231             204
Hold cells after routing       none            125             194
Hold cells in the routed top   4,102           603             626
Of these, before scan inputs   3,658           74              93
Fast hold before last repair   n/a             -0.088          -0.059
Fast hold after last repair    n/a             +0.140          +0.135
Sign-off hold, worst           +0.040 (U6)     +0.090 (U7)     +0.066 (V6)
Sign-off hold, shift fast      +0.040 (U6)     +0.093 (U7)     +0.066 (V6)
=============================  ==============  ==============  ==============

The counts are the flow's own (``RSZ-0032``) and the census of each routed
top. The fast hold lines are the flow's, on the routed extraction at 0.88 of
nominal capacitance, before and after the repair after routing; the 1.0 figures after the tree and at global routing come from the
logs of a rebuild of release 1.0 from its commit. The worst hold of U7 is
in func at the fast corner, and shift has +0.093 ns there now.
