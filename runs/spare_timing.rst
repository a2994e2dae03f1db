Spare timing
============

The spare timing run puts one spare NAND2 into a register path of the
routed engine of each grade and times the path before and after the change
at the slow corner. It checks the delay that the specification derives for
a spare gate at the reach of 150 um (section Spare cells). The run works on
a copy of the database in ``build/spare_timing/``, and no release layout
carries the change.

``make spare-timing`` (``make GRADE=150 spare-timing`` for the 150 MHz
grade) copies the routed engine's database and the flow's extraction at the
slow corner into ``build/spare_timing/grade137.5/`` or ``grade150/`` and
runs ``scripts/spare_timing.tcl`` on the copy. The engines were the first
routed engines of release 2.0, with 44 spare groups at 137.5 MHz and 45 at
150 MHz.

Method
------

The script times the engine with the slow libraries, the functional
constraints and propagated clocks. Every routing layer takes the project's
layer values with sign-off's 12% more capacitance at the slow corner.

Among the endpoints with at least 1.0 ns of setup slack on placement
estimates, it takes the first register-to-register path, in order of slack,
that has a stage whose driver stands within 10 um of its load and has a
spare ``spare_gNNN_nand_0`` between 140 and 150 um away. Every path through
that driver must also have 1.0 ns, since the new wire loads the driver for
all of its fanout.

The spare goes in as an inverter, with both inputs on the driver's net and
the load moved onto the spare's output. Every input of a group is tied low,
so no NAND2 input can be held high without a second spare. The spare and
its tie net are dont_touch, and the database refuses to rewire either, so
the marks are taken off the copy first. The path is then timed in three
ways:

==================  ==========================================================
Parasitics          Before and after the change
==================  ==========================================================
Placement           estimates with Metal3 across and Metal2 up, the wires of
                    the derivation
Global routes       the two nets routed again globally (incremental), and
                    estimates on the layers that the router gives them
Extraction          before, the flow's own extraction at the slow corner;
                    after, the two nets routed in detail and the engine
                    extracted with the platform's rules, capacitance x1.12
==================  ==========================================================

Results
-------

Both runs found an ``sg13g2_o21ai_1`` driving an ``sg13g2_a21oi_1`` in the
step pipeline:

==============================  ===============================  ===============================
Item                            137.5 MHz                        150 MHz
==============================  ===============================  ===============================
Path                            ``u_stage4.q[40]`` to            bank 0 ``read_data[1]`` to
                                ``u_stage5.q[9]``                ``u_stage7.q[7]``
Stage                           ``_32649_`` A2 to ``_32651_``    ``_19048_`` A2 to ``_19051_``
                                A1, 3.8 um apart                 A1, 4.7 um apart
Spare                           ``spare_g030_nand_0``            ``spare_g020_nand_0``
Driver to spare, spare to load  143.0 and 139.2 um               140.9 and 138.1 um
==============================  ===============================  ===============================

Setup slack of the path, and the arrival that the spare adds:

=============  =============  =============  =========  =============  =============  =========
Parasitics     137.5 before   137.5 after    Added      150 before     150 after      Added
=============  =============  =============  =========  =============  =============  =========
Placement      +1.058 ns      +0.263 ns      0.796 ns   +1.017 ns      +0.265 ns      0.747 ns
Global routes  +1.023 ns      +0.434 ns      0.591 ns   +1.194 ns      +0.565 ns      0.623 ns
Extraction     +0.974 ns      +0.456 ns      0.518 ns   +1.217 ns      +0.722 ns      0.489 ns
=============  =============  =============  =========  =============  =============  =========

The derivation's method, with these cells, distances, input slews (0.102
and 0.081 ns) and both NAND2 inputs on the net, gives 0.848 ns at
137.5 MHz and 0.839 ns at 150 MHz. On placement estimates, whose wires are
the derivation's, the changed stage itself, from the driver's input to the
load's output, takes 0.911 and 0.898 ns longer, about 0.06 ns more than the
derivation. The driver agrees within 5 ps, and the spare's own delay is
0.07 ns larger. The gates after the load see the other edge once the NAND2
inverts and take 0.12 and 0.15 ns back, so the whole path adds 0.05 to
0.09 ns less than the derivation. The stage at 137.5 MHz on placement
estimates and extracted:

::

    placement:   0.039    0.612    0.550    3.299 ^ _32649_/Y (sg13g2_o21ai_1)
                          0.612    0.009    3.308 ^ spare_g030_nand_0/B (sg13g2_nand2_2)
                 0.030    0.279    0.442    3.750 v spare_g030_nand_0/Y (sg13g2_nand2_2)
    extraction:  0.027    0.443    0.420    2.991 ^ _32649_/Y (sg13g2_o21ai_1)
                          0.443    0.005    2.996 ^ spare_g030_nand_0/B (sg13g2_nand2_2)
                 0.021    0.191    0.325    3.321 v spare_g030_nand_0/Y (sg13g2_nand2_2)

Routed, the spare costs 0.3 ns less. The router took Metal4 and Metal5 for
81% to 95% of each new wire, and the extraction reads 27 to 28 fF on the
driver's net and 19 to 21 fF on the spare's output, where the estimates on
Metal2 and Metal3 give 38 to 39 and 29 to 30 fF:

============================  ================================  ================================
Net                           137.5 MHz                         150 MHz
============================  ================================  ================================
Driver to spare               146 um: Metal2 2, Metal3 23,      145 um: Metal2 5, Metal3 24,
                              Metal4 107, Metal5 14             Metal4 117
Spare to load                 141 um: Metal2 9, Metal3 2,       138 um: Metal2 2, Metal3 5,
                              Metal4 97, Metal5 33              Metal4 116, Metal5 15
============================  ================================  ================================

The derivation therefore holds for a change routed on Metal2 and Metal3,
and one routed higher costs less. The detailed route of the two nets left
no violation in either grade. The worst setup of the engine did not change
on the estimates. On the extraction it fell from +0.480 to +0.355 ns at
137.5 MHz, at ``u_stage5.q[11]``, which the same stage feeds, and stayed at
+0.295 ns at 150 MHz.

What failed on the way
----------------------

* The first version checked only the path that it had picked. Another path
  through the same driver had less slack, and the worst setup of the
  engine fell from +0.070 to -0.410 ns on placement estimates. Every path
  through the driver must now have the slack floor.
* Estimates made after an extraction in the same session did not repeat the
  estimates made before it: the path seemed to gain only 0.14 ns. The
  extraction now comes last, and the flow's own extraction at the slow
  corner stands for the engine before the change.
* On the release 1.1 engine, which has no spare, the script stops with
  ``spare timing: FAIL, no spare NAND2 (spare_g*_nand_0)``.

Not checked
-----------

The run changes one stage in each grade and times only the slow corner in
``func``. Hold at the fast corner, antenna rules on the new wires and the
top were not looked at. The change inverts the signal, so the copy's
function is wrong, and only its timing counts.
