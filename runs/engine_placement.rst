Engine placement and scan stitching
===================================

These runs placed the engine with ``make place-engine`` and the functional
constraints (``constraints/engine_func.sdc``) at the slow corner, with scan
registers, clock gates, 5% derates and the clock uncertainty in, and ideal
clocks. The synthesis target had no file list yet, so both netlists are
trial netlists that the synthesis tool made from the engine RTL in its plain
mode, with the scan and delay cells barred as in the project's script. They
are not committed.

========  ====================================================  ======  =========
netlist   RTL                                                   cells   registers
========  ====================================================  ======  =========
A         working tree before 89ff8bf (ring of issue slots)     22,539  4,041
B         313314d                                               23,185  4,341
========  ====================================================  ======  =========

The outline hook sized netlist B at 494,981 um2 of cells after the scan swap
and 385,067 um2 of banks, which gives a core of 1,426.08 x 1,186.92 um at
52.0% and a band of 893 um between the bank rows (die 1,446.24 x 1,209.60
um). The band is wider than the planned 680 um because the engine has 40%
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

Results
-------

=====  =======  ================================  ========  ========  ==============================
run    netlist  flow                              WNS (ns)  TNS (ns)  worst endpoint
=====  =======  ================================  ========  ========  ==============================
P1     A        scan_en at 4.0 ns, nearest        -0.750    -2,221    ``...newton_multiplier...q[41]/SCE``
P2     A        scan_en at 0.0 ns, nearest        -0.109    -0.155    ``u_stage12.q[79]/D``
P3     A        snake after final placement       +0.143    0         ``u_stage4.q[55]/D``
P4     B        as P3                             +0.165    0         ``u_stage15.q[41]/D``
=====  =======  ================================  ========  ========  ==============================

In P4 the next paths after the pipeline are the read captures of bank 0
(+0.34 ns), as expected from the banks' 5.32 ns clock to read data. Global
placement ended at an overflow of 0.099, and the floorplan check passed
(52.0%, four chains of 1,083 to 1,086 registers, 636 scan enable buffers in
four levels).

Netlist A was also taken through routing. The clock tree had 4,049 sinks,
1,739 buffers, 8 levels, 1.43 to 1.56 ns of latency and 135 ps of skew.
After global routing setup slack was +0.575 ns and hold +0.100 ns, routing
used 18% of the derated tracks with no overflow, and detailed routing ended
with no violations.

Not checked
-----------

The synthesized netlist of ``make synth-engine`` was not placed, because it
did not exist yet. The top level was placed only with stub netlists. The
clock tree's buffer count and latency have not been examined, no sign-off
check ran on these layouts, and hold was not judged at the fast corner.
