Static drop of the top
======================

The top's grid has Metal1 rails under every row, TopMetal1 straps at a pitch
of 75.6 um joined to the rails by via stacks, and TopMetal2 straps across
the die as the block's supply pins. The engines' own TopMetal1 straps are
their supply pins. They are joined to the TopMetal2 straps above them by
TopVia2 cuts, and the memories are reached through Metal5. Sign-off feeds
each net over its 39 TopMetal2 pin shapes as ideal sources, and counts each
engine at the 30.88 mW of the engine's own sign-off. The top's share of the
drop budget is 1.0%.

Two whole sign-off runs of the top read very different figures: 0.793% at
168.6 mW in U4 (layout T15) and 0.094% at 162.9 mW in U5 (layout T19).
Both figures are true of their layouts. The grid, the sources and the
engines' connections are the same in both. T15 had its clock buffers lined
up on four rows, and T19 does not.

Runs
----

T15 was rebuilt from commit 6d2019b with the engine's current build, and only
the drop check was run on it (U4r). The same layout was then built once more
with the strip regions released after global placement, as T19's flow does,
and checked again (U4x). Each check ran as
``signoff run signoff/tracker.toml --only ir``.

=====  =====================  ========  ========  ========  =======================================
Run    Layout                 Power     VDD       VSS       Worst point
=====  =====================  ========  ========  ========  =======================================
U4     T15                    168.6 mW  n/a       0.793%    not kept
U4r    T15 rebuilt            167.1 mW  0.608%    0.760%    VSS 9.12 mV at ``clkbuf_leaf_364_clk_core``
                                                            (755.40, 2359.10)
U4x    T15, regions released  163.0 mW  0.077%    0.074%    VDD 0.92 mV at ``clkbuf_14_4_0_clk_core``
                                                            (3751.92, 781.95)
U5     T19                    162.9 mW  0.089%    0.094%    VSS 1.13 mV at ``clkbuf_12_1_0_clk_core``
                                                            (759.60, 543.93)
=====  =====================  ========  ========  ========  =======================================

U4 kept only its worst figure, so U4r stands in for its details. The rebuild
is close to T15 but not identical (7,651,880 um2 against 7,656,545 um2, and
a setup slack of +0.44 ns in the flow's final report against +0.63 ns),
because it read the engine views of the routed engine. With the engine's own
drop (0.057% on VDD, 0.066% on VSS), the budget script gives a sum of 0.160%
for U5 and 0.825% for U4r, both within 2.5%.

What was compared
-----------------

The grid is the same in both layouts. The floorplan database after the grid
step has the same checksum in the rebuilt T15 and in T19, and the routed
layouts carry the same number of supply vias of every kind. On VDD, 1,178 TopVia2 cuts join the engines' straps (285
or 304 an engine) and 1,053 join the TopMetal1 straps outside them. The
engines' current enters the top's grid in the same way in both. Each
engine's node reads the same voltage in U4r and U5 (0.85 to 0.88 mV below
VDD, 0.87 to 0.89 mV above VSS), and the sources are the same 39 pin shapes on each net.

The difference is in the current map. In U4r, 748 of the 888 clock buffers
stand on four rails, each just outside an edge of a strip region (rows at
y = 635.04 and 2358.72 um in the west strip, 914.76 and 2079.00 um in the
east strip). Each of those half rails draws 2.3 to 4.7 mW, where no half
rail of U5 draws more than 0.26 mW::

    U4r  rail 2358.72 west  231 clock buffers  3712.7 uW  worst 9.12 mV
    U4r  rail 635.04 west   241 clock buffers  4677.6 uW  worst 8.22 mV
    U5   rail 272.16 west     5 clock buffers   257.3 uW  worst 0.61 mV

A half rail is fed by ten via stacks from Metal1 to TopMetal1. With the
kit's via resistances each stack is about 18 ohm (four levels of five cuts
at 20 ohm, and two TopVia1 cuts at 4 ohm). At 3 to 4 mA a rail, each stack
carries 0.3 to 0.4 mA, and the drop reaches 7 to 9 mV at the rail's end
near the engines. The stack at x = 33.76 um on the rail at y = 2358.72 um
carried 0.185 mA, which accounts for most of the 3.5 mV read at the rail's
west end.

Maps of the VSS voltage of U4r and U5, drawn with the regions outlined and
not committed, show these four rails as the only warm rows in U4r and
nothing like them in U5.

Cause and fix
-------------

Legalization kept every cell that was added after global placement out of
the strip regions, so the clock tree's buffers were pushed onto the first
free row at each region edge. That is the same effect that had moved a
clock leaf 790 um in T18 and failed port skew. T19's flow releases the
regions after global placement (``tracker_global_place.tcl``), and that
change alone takes the rebuilt T15 from 0.760% to 0.077%. The fix is
therefore already in the flow.

No change is proposed to ``flow/scripts/tracker_pdn.tcl``, to the analysis
settings or to the power sources in ``signoff/tracker.toml``. The grid is
not the cause, and the default sources are the block's own supply pins,
as its grid script declares them. U5's 0.094% stands as the top's
figure.

Not checked
-----------

* U4's own report was not kept, so its worst point and its VDD figure
  are not known. U4r stands in for them.
* To rebuild T15, the diode step of its routing preparation had to be
  changed. The router refused to connect a diode to a net marked don't-touch
  (the scan enable tree), so the rebuild clears that mark for the
  connection and restores it. The rebuild placed 1,020 diodes, as T15 did.
* The margin still depends on placement. One row of clock buffers used
  76% of the top's share. A denser set of Metal1 to TopMetal1 connections
  would lower that, but was not tried.
* The pins are ideal sources along their whole length, so the drop along
  the TopMetal2 straps is not counted. A strap is about 18 ohm from end to
  end.
* Dynamic drop and current density were not analysed.
