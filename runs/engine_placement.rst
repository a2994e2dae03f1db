Engine placement and scan stitching
===================================

These runs placed the engine with ``make place-engine`` and the functional
constraints (``constraints/engine_func.sdc``) at the slow corner, with scan
registers, clock gates, 5% derates and the clock uncertainty in, and ideal
clocks. Until the synthesis target had a file list, the runs used trial
netlists that the synthesis tool made from the engine RTL in its plain mode,
with the scan and delay cells barred as in the project's script.

========  ====================================================  ======  =========
netlist   source                                                cells   registers
========  ====================================================  ======  =========
A         trial, working tree before 89ff8bf                    22,539  4,041
B         trial, RTL at 313314d                                 23,185  4,341
C         ``make synth-engine``, RTL at 11f15b4                 22,387  4,361
========  ====================================================  ======  =========

The outline hook sized netlist C at 488,640 um2 of cells after the scan swap
and 385,067 um2 of banks, which gives a core of 1,426.08 x 1,179.36 um at
51.9% and a band of 885 um between the bank rows (die 1,446.24 x 1,202.04
um). The band is wider than the planned 680 um because the engine has 36%
more cells than the estimate of 16,500.

Scan enable as the worst path (P1)
----------------------------------

The flow frees ``scan_en`` from the functional case analysis, so that the
scan data inputs are timed and the shift paths get hold repair. With the
ports' input delay of 4.0 ns, its buffer tree became every failing path::

    4.010 ^ scan_en (in)
    4.898 ^ input4907/X (sg13g2_buf_1)        slew 1.275, 0.202 pF
    7.424 ^ ...q[41]$_DFF_P_/SCE              five buffers
   -0.750   slack (VIOLATED)

In shift the enable settles over a 40 ns cycle, and sign-off times it there.
The flow now gives it an input delay of 0.0 ns (``SCAN_ENABLE_DELAY``).

Long chain links on functional nets (P2)
----------------------------------------

The chains were stitched by nearest neighbour after the placement without
pins. The final placement then pulled the port registers west, and the tour
had left long jumps at its end. The worst path started at a multiplier
register whose output also fed the scan input of ``wbus_data_q[22]``,
1,100 um away::

    1.155 ^ u_step_pipeline.u_gain0_multiplier.u_register.q[38]$_DFF_P_/Q
            fanout 3, 0.210 pF, slew 1.308
   -0.109   slack (VIOLATED)

Stitching moved to the hook after the final global placement, before repair
and legalization, and each chain now runs as a snake through strips across
its band (strip height from the register density, an even strip count so
that the chain ends on the west side). The same register's next link is
19 um long.

Weak drivers on long nets (P5)
------------------------------

The synthesized netlist placed at -0.527 ns with 19 failing endpoints, all
in the step pipeline's stages 3 and 4. The worst path was 30 cells deep, and
one of them lost a nanosecond on a net that the placement had stretched::

    0.431 v u_step_pipeline.u_covariance_multiplier.u_register.q[33]$_DFF_P_/Q
    1.923 ^ _21042_/X (sg13g2_xor2_1)        fanout 5, 0.092 pF, slew 1.202
    7.197 v u_step_pipeline.u_stage4.q[62]$_DFF_P_/D
   -0.527   slack (VIOLATED)

The placement stage mends only slew and load, so the placement hook now
repairs setup after detailed placement and legalizes again. The repair
resized 2,644 cells (828 up, 1,816 down), removed 849 buffers and inserted
710, and the design area fell from 874,820 to 861,210 um2.

Results
-------

=====  =======  ================================  ========  ========  ==============================
run    netlist  flow                              WNS (ns)  TNS (ns)  worst endpoint
=====  =======  ================================  ========  ========  ==============================
P1     A        scan_en at 4.0 ns, nearest        -0.750    -2,221    ``...newton_multiplier...q[41]/SCE``
P2     A        scan_en at 0.0 ns, nearest        -0.109    -0.155    ``u_stage12.q[79]/D``
P3     A        snake after final placement       +0.143    0         ``u_stage4.q[55]/D``
P4     B        as P3                             +0.165    0         ``u_stage15.q[41]/D``
P5     C        as P3                             -0.527    -6.373    ``u_stage4.q[62]/D``
P6     C        setup repair after placement      +0.493    0         ``u_state_multiplier...q[25]/D``
P7     C        pins at least 5 um apart          +0.648    0
P8     C        placed reset tree                 +0.556    0
=====  =======  ================================  ========  ========  ==============================

In P6 the read captures of bank 0 follow the multipliers at +0.53 ns, as
expected from the banks' 5.32 ns clock to read data. Global placement ended
at an overflow of 0.100, and the floorplan check passed (51.95% at the
floorplan, four chains of 1,088 to 1,091 registers, 639 scan enable buffers
in four levels). The picture (``engine_placed.png``) shows P7's placement
density: the logic fills the west two thirds of the band, towards the ports.

Pins spread for the top (P7)
----------------------------

The pin placer had put 112 of the 143 ports within 100 um at the north end
of the band, beside the write bus registers. At the top that is the edge
that the write bus, seeds and tracks must fan out from, and global routing
there showed up to 416% of the capacity at the west engines' edges. With
``-min_distance 5`` the ports spread over 300 to 1,050 um of the band, with
about 20 in every 100 um, and the engine placed at +0.648 ns.

The reset and scan enable trees
-------------------------------

The scan enable tree grew into a builder for any large net
(``fanout_trees.tcl``): every net that resets more than 64 registers,
through buffers or not, has its buffers taken out and gets a tree placed by
location like the scan enable's. On the engine that gave the core reset 25
buffers in two levels (P8, +0.556 ns). Equivalence of P8's netlist to the
RTL was proved (``make equiv-engine``), with the chains stitched and
``scan_en`` held at 0.

Clock tree and routing
----------------------

Netlist C was also taken through routing (``make route-engine``). The
first clock tree had 4,369 sinks and 1,930 buffers, most of whose leaves
drove one to three registers (fanout 1: 162, 2: 621, 3: 394), because a
cluster could span at most 60 um while the gated registers lie apart. With
a cluster diameter of 120 um the tree took 1,305 buffers (fanout mostly 3
to 5), 8 levels, 1.39 to 1.53 ns of latency and 135.5 ps of skew, and setup
slack after its repair rose from +0.400 to +0.408 ns, hold +0.100 ns. After
global routing setup slack was +0.532 ns and hold +0.100 ns. Global routing
used 18.6% of the derated tracks with no overflow, and detailed routing
ended with no violations and 1,379,277 um of wire. On P7 the tree took
1,230 buffers with 131.6 ps of skew, and setup slack after its repair was
+0.521 ns.

Not checked
-----------

The top's runs are in ``tracker_placement.rst``. Of the sign-off checks only
the early run read P8 (``make early-engine``), which ended SIGNOFF PARTIAL
with lock, sdc, exceptions and constrained passed. Hold was judged only by
the flow's own estimate, and the routed engine was not extracted.
