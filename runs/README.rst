Runs
====

Each layout run that decided something has a row here. The records beside
this file give the failing paths, the cause and the fix:
``engine_placement.rst`` (P runs), ``tracker_placement.rst`` (T runs),
``signoff_engine.rst`` (S runs, the engine's whole sign-off),
``signoff_tracker.rst`` (U runs, the top's) and ``release20.rst`` (N and K
runs, release 2.0's layouts and their sign-off). Timing is at the
slow corner with 5% derates and the clock uncertainty, with ideal clocks up
to placement and the built tree after it. Hold is the worst hold slack at the
stage reached. Overflow is that of global routing, DRC the router's count
after detailed routing. Area is the flow's design area, macros included.

=====  =======  ==========================  ===============  ========  ========  ========  ========  =====  ============
Run    Level    Netlist                     Stage reached    WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Area (um2)
=====  =======  ==========================  ===============  ========  ========  ========  ========  =====  ============
P1     engine   trial A                     placement        -0.750    -2,221    n/a       n/a       n/a    n/a
P2     engine   trial A                     placement        -0.109    -0.155    n/a       n/a       n/a    n/a
P3     engine   trial A                     route            +0.575    0         +0.100    0         0      n/a
P4     engine   trial B (313314d)           placement        +0.165    0         n/a       n/a       n/a    n/a
P5     engine   11f15b4                     placement        -0.527    -6.373    n/a       n/a       n/a    n/a
P6     engine   11f15b4                     placement        +0.493    0         n/a       n/a       n/a    861,210
P7     engine   11f15b4                     route            +0.532    0         +0.100    0         0      n/a
P8     engine   11f15b4                     placement        +0.556    0         n/a       n/a       n/a    n/a
P9     engine   cf18fe7                     GDS              +0.64     0         +0.04     1         0      884,774
P10    engine   cf18fe7 (flow f927bac)      GDS              +0.64     0         +0.05     0         0      n/a
S1     engine   P9                          sign-off         +0.581    0         +0.008    n/a       0      n/a
S2     engine   P10                         sign-off         +0.596    0         +0.012    n/a       0      n/a
S3     engine   P10                         sign-off PASS    +0.596    0         +0.012    n/a       0      n/a
S5     engine   P10                         sign-off PASS    +0.596    0         +0.012    n/a       0      n/a
T1     tracker  trial (313314d)             placement        -12.649   -3,695    n/a       n/a       n/a    n/a
T2     tracker  trial (313314d)             placement        -16.047   -7,273    n/a       n/a       n/a    n/a
T3     tracker  trial (313314d)             placement        -8.617    -3,198    n/a       n/a       n/a    n/a
T4     tracker  11f15b4                     placement        -1.934    -350.6    n/a       n/a       n/a    n/a
T5     tracker  11f15b4                     placement        +0.243    0         n/a       n/a       n/a    n/a
T6     tracker  11f15b4                     clock tree       +0.060    n/a       n/a       2.6%      n/a    n/a
T7     tracker  11f15b4                     clock tree       -0.936    n/a       n/a       5.1%      n/a    n/a
T8     tracker  11f15b4                     route            -2.144    n/a       n/a       0         0      n/a
T9     tracker  55bbdf5                     placement        +0.336    0         -0.191    n/a       n/a    7,578,571
T10    tracker  55bbdf5                     clock tree       -0.005    -0.005    +0.100    n/a       n/a    n/a
T11    tracker  55bbdf5                     route            +0.41     0         -0.10     0         0      n/a
T12    tracker  55bbdf5                     GDS              +0.12     0         +0.11     0         0      7,649,588
U1     tracker  T12                         sign-off         -0.041    -0.555    -0.180    n/a       0      n/a
T13    tracker  adfc11f                     GDS              +0.33     0         +0.14     1         0      7,645,978
U2     tracker  T13                         sign-off         n/a       n/a       -0.429    n/a       n/a    n/a
T14    tracker  adfc11f (flow 68a1beb)      GDS              +0.36     0         +0.09     4         0      7,658,724
U3     tracker  T14                         sign-off         +0.238    0         -0.151    n/a       0      n/a
T15    tracker  adfc11f (flow 8abbf00)      GDS              +0.63     0         +0.15     2         0      7,656,545
U4     tracker  T15                         sign-off         +0.559    0         -0.188    n/a       0      n/a
T16    tracker  adfc11f (flow draft)        GDS              -0.22     -6.85     n/a       n/a       n/a    7,665,239
T17    tracker  adfc11f (flow draft)        GDS              +0.07     0         n/a       n/a       n/a    n/a
T18    tracker  adfc11f (flow draft)        GDS              +0.74     0         n/a       n/a       n/a    n/a
T19    tracker  adfc11f (flow 0eff52a)      GDS              +0.59     0         +0.10     0         0      7,645,176
U5     tracker  T19                         sign-off PASS    +0.282    0         +0.122    n/a       0      n/a
S6     engine   adfc11f (flow 09783a2)      sign-off PASS    +0.585    0         +0.130    0         0      1,738,440
T20    tracker  adfc11f (flow 22a1310)      GDS              +0.61     0         +0.09     0         0      n/a
T21    tracker  adfc11f (flow 016eb0b)      GDS              +0.71     0         +0.01     0         0      7,641,386
U6     tracker  T21                         sign-off PASS    +0.492    0         +0.040    n/a       0      10,744,354
S7     engine   S6 layout                   sign-off PASS    +0.585    0         +0.130    n/a       0      1,738,440
R1     engine   S6 layout                   release PASS     +0.585    0         +0.130    n/a       0      1,738,440
R2     tracker  T21                         release PASS     +0.492    0         +0.040    n/a       0      10,744,354
S8     engine   adfc11f (flow fdd200d)      sign-off PASS    +0.541    0         +0.123    0         0      1,738,438
T22    tracker  adfc11f (flow 50c52bd)      GDS              +0.42     0         +0.14     0         0      n/a
U7     tracker  T22                         sign-off PASS    +0.376    0         +0.090    n/a       0      10,744,354
G1     engine   adfc11f, 150 MHz            GDS              +0.28     0         +0.13     0         0      n/a
G2     tracker  adfc11f, 150 MHz            GDS              +0.30     0         n/a       0         0      n/a
V1     engine   G1                          sign-off         +0.309    0         +0.130    n/a       0      1,743,900
G3     engine   150 MHz (flow fdd200d)      GDS              +0.23     0         +0.12     0         0      n/a
V2     engine   G3                          sign-off PASS    +0.305    0         +0.130    n/a       0      1,738,438
G4     tracker  150 MHz (flow draft)        GDS              -0.356    n/a       +0.14     0         0      n/a
G5     tracker  150 MHz (flow fdd200d)      GDS              +0.068    0         +0.135    0         0      n/a
V4     engine   G3                          sign-off PASS    +0.305    0         +0.130    n/a       0      1,738,438
V5     tracker  G5                          sign-off         -0.015    -0.015    +0.066    n/a       0      10,744,354
G6     tracker  150 MHz (flow 50c52bd)      GDS              +0.157    0         +0.135    0         0      n/a
V6     tracker  G6                          sign-off PASS    +0.115    0         +0.066    n/a       0      10,744,354
R3     engine   S8 layout                   release PASS     +0.541    0         +0.123    n/a       0      1,738,438
R4     engine   G3, 150 MHz                 release PASS     +0.305    0         +0.130    n/a       0      1,738,438
R5     tracker  T22                         release PASS     +0.376    0         +0.090    n/a       0      10,744,354
R6     tracker  G6, 150 MHz                 release PASS     +0.115    0         +0.066    n/a       0      10,744,354
E1     engine   S8, ECO 0d3ffd4             sign-off PASS    +0.541    0         +0.123    n/a       0      1,738,438
E2     tracker  U7 with E1                  sign-off OPEN    +0.376    0         +0.090    n/a       0      10,744,354
E3     engine   V4, ECO 0d3ffd4, 150 MHz    sign-off PASS    +0.306    0         +0.130    n/a       0      1,738,438
E4     tracker  V6 with E3, 150 MHz         sign-off OPEN    +0.115    0         +0.066    n/a       0      10,744,354
N1     engine   2.0 RTL, first spare pass   GDS              +0.56     0         +0.13     0         0      n/a
N2     tracker  2.0 RTL, first spare pass   GDS              +0.43     0         +0.13     0         0      n/a
N3     engine   2.0 RTL, 150 MHz            GDS              +0.31     0         +0.13     0         0      n/a
N4     tracker  2.0 RTL, 150 MHz            GDS              +0.17     0         +0.14     0         0      n/a
K1     engine   N1                          sign-off layout  +0.631    0         +0.128    n/a       0      1,738,440
K2     engine   N3, 150 MHz                 sign-off layout  +0.321    0         +0.129    n/a       0      1,738,440
N12    tracker  pins counted, 150 MHz       GDS              -0.493    n/a       +0.13     0         0      n/a
N17    tracker  boundary reset moved        GDS              +0.533    0         +0.15     0         0      n/a
N18    tracker  boundary reset moved, 150   GDS              +0.150    0         +0.14     0         0      n/a
K3     tracker  N17                         sign-off layout  n/a       n/a       n/a       n/a       n/a    10,744,354
N26    tracker  second pass before tree     GDS              +0.039    0         +0.12     0         0      n/a
N28    tracker  reset nets rebuffered       GDS              +0.224    0         +0.14     0         0      n/a
N32    tracker  grid over every row, 150    GDS              -0.518    n/a       +0.12     0         0      n/a
N29    engine   grid over every row         GDS              +0.45     0         +0.13     0         0      1,738,440
N31    engine   grid over every row, 150    GDS              +0.29     0         +0.13     0         0      1,738,440
N33    tracker  boundary registers at pins  GDS              +0.169    0         +0.14     0         0      n/a
N34    tracker  same, 150 MHz               GDS              +0.311    0         +0.13     0         0      n/a
K5     engine   N29                         sign-off layout  +0.531    0         +0.128    n/a       0      1,738,440
K6     engine   N31, 150 MHz                sign-off layout  +0.297    0         +0.125    n/a       0      1,738,440
K7     tracker  N33                         sign-off layout  +0.075    0         +0.119    n/a       0      10,744,354
K8     tracker  N34, 150 MHz                sign-off layout  +0.310    0         +0.112    n/a       0      10,744,354
N35    tracker  route setup margin 0.3 ns   GDS              +0.462    0         +0.14     0         0      n/a
K9     tracker  N35                         sign-off slack   +0.386    0         +0.119    n/a       n/a    10,744,354
N36    tracker  same, 150 MHz               GDS              +0.311    0         +0.13     0         0      n/a
K10    tracker  N36                         sign-off slack   +0.310    0         +0.112    n/a       n/a    10,744,354
R11    engine   N29                         release PASS     +0.531    0         +0.128    n/a       0      1,738,440
R12    engine   N31, 150 MHz                release PASS     +0.297    0         +0.125    n/a       0      1,738,440
R13    tracker  N35                         release PASS     +0.386    0         +0.119    n/a       0      10,744,354
R14    tracker  N36, 150 MHz                release PASS     +0.310    0         +0.112    n/a       0      10,744,354
R15    engine   N29, release 2.0.1          release PASS     +0.531    0         +0.128    n/a       0      1,738,440
R16    engine   N31, 150 MHz, 2.0.1         release PASS     +0.297    0         +0.125    n/a       0      1,738,440
R17    tracker  N35, release 2.0.1          release PASS     +0.386    0         +0.119    n/a       0      10,744,354
R18    tracker  N36, 150 MHz, 2.0.1         release PASS     +0.310    0         +0.112    n/a       0      10,744,354
W1     tracker  ECO 2 on N35 and N36        ECO route        n/a       n/a       n/a       0         4/6    n/a
W2     tracker  ECO 2 on N35 and N36        ECO route        n/a       n/a       n/a       0         10/8   n/a
W3     tracker  ECO 2 on N35 and N36        ECO route        n/a       n/a       n/a       0         8/5    n/a
W4     tracker  ECO 2 on N35 and N36        GDS              n/a       n/a       n/a       0         0/0    n/a
Y1     tracker  W4                          sign-off FAIL    +0.386    0         +0.119    n/a       0      10,744,354
Y2     tracker  W4, 150 MHz                 stopped          n/a       n/a       n/a       n/a       n/a    10,744,354
W5     tracker  ECO 2 on N35 and N36        GDS              n/a       n/a       n/a       0         0/0    n/a
W6     tracker  ECO 2 on N35 and N36        GDS              n/a       n/a       n/a       0         0/0    n/a
Y3     tracker  W6                          sign-off PASS    +0.387    0         +0.119    n/a       0      10,744,354
Y4     tracker  W6, 150 MHz                 sign-off PASS    +0.312    0         +0.112    n/a       0      10,744,354
R19    tracker  W6, release 2.1             release PASS     +0.387    0         +0.119    n/a       0      10,744,354
R20    tracker  W6, 150 MHz, 2.1            release PASS     +0.312    0         +0.112    n/a       0      10,744,354
R21    engine   N29, release 2.1            release PASS     +0.531    0         +0.128    n/a       0      1,738,440
R22    engine   N31, 150 MHz, 2.1           release PASS     +0.297    0         +0.125    n/a       0      1,738,440
R23    tracker  N35, release 2.1            release PASS     +0.386    0         +0.119    n/a       0      10,744,354
R24    tracker  N36, 150 MHz, 2.1           release PASS     +0.310    0         +0.112    n/a       0      10,744,354
Z1     engine   first build (0c57ead)       sign-off         +0.787    0         +0.113    n/a       0      1,738,438
Z2     engine   0c57ead, 150 MHz            sign-off         +0.302    0         +0.123    n/a       0      1,738,438
Z3     engine   1b66346                     sign-off         +0.688    0         +0.119    n/a       0      1,738,438
Z4     engine   1b66346, 150 MHz            sign-off         +0.291    0         +0.131    n/a       0      1,738,438
Z5     engine   Z3 layout                   sign-off PASS    +0.688    0         +0.119    n/a       0      1,738,438
Z6     engine   Z4 layout, 150 MHz          sign-off PASS    +0.291    0         +0.131    n/a       0      1,738,438
Z7     tracker  076d096 (run c)             sign-off         +0.243    0         +0.080    n/a       0      10,744,354
Z8     tracker  076d096, 150 MHz            sign-off         +0.156    0         +0.091    n/a       0      10,744,354
D1     engine   4ce292d (run d)             GDS              +0.592    0         +0.129    1         0      907,498
D2     tracker  4ce292d (run d)             GDS              +0.575    0         +0.137    2         0      7,609,829
D3     engine   4ce292d, 150 MHz            GDS              +0.192    0         +0.127    1         0      911,088
D4     tracker  4ce292d, 150 MHz            GDS              +0.175    0         +0.138    4         0      7,610,064
Z9     engine   D1                          sign-off PASS    +0.688    0         +0.119    n/a       0      1,738,438
Z10    engine   D3, 150 MHz                 sign-off PASS    +0.291    0         +0.131    n/a       0      1,738,438
Z11    tracker  D2                          sign-off PASS    +0.533    0         +0.095    n/a       0      10,744,354
Z12    tracker  D4, 150 MHz                 sign-off PASS    +0.175    0         +0.084    n/a       0      10,744,354
R25    engine   D1, release bars            sign-off PASS    +0.688    0         +0.119    n/a       0      1,738,438
R26    engine   D3, 150 MHz, release bars   sign-off PASS    +0.291    0         +0.131    n/a       0      1,738,438
R27    tracker  D2, release bars            sign-off PASS    +0.533    0         +0.095    n/a       0      10,744,354
R28    tracker  D4, 150 MHz, release bars   sign-off PASS    +0.175    0         +0.084    n/a       0      10,744,354
R29    engine   D1, 3.0.1 bench, release    sign-off PASS    +0.688    0         +0.119    n/a       0      1,738,438
R30    engine   D3, 150 MHz, 3.0.1 bench    sign-off PASS    +0.291    0         +0.131    n/a       0      1,738,438
R31    tracker  D2, 3.0.1 bench, release    sign-off PASS    +0.533    0         +0.095    n/a       0      10,744,354
R32    tracker  D4, 150 MHz, 3.0.1 bench    sign-off PASS    +0.175    0         +0.084    n/a       0      10,744,354
F1     tracker  bb3898e                     GDS              +0.651    0         +0.138    n/a       n/a    7,612,119
F2     tracker  bb3898e, 150 MHz            GDS              -1.162    n/a       +0.139    n/a       n/a    7,605,662
F3     tracker  bb3898e, reset nets         GDS              +0.651    0         +0.138    n/a       n/a    n/a
F4     tracker  same, 150 MHz               GDS              +0.290    0         +0.137    n/a       n/a    n/a
F5     tracker  e302ac0                     GDS              +0.468    0         +0.133    2         0      7,611,729
F6     tracker  e302ac0, 150 MHz            GDS              +0.158    0         +0.126    1         0      7,610,996
F7     tracker  adbcc62, 150 MHz            GDS              +0.052    0         -0.059    1         0      7,615,770
R33    engine   D1, 3.1 first bench         sign-off PASS    +0.688    0         +0.119    n/a       0      1,738,438
R34    engine   D3, 150 MHz, first bench    sign-off PASS    +0.291    0         +0.131    n/a       0      1,738,438
R35    tracker  F5, release bars            record failed    +0.336    0         +0.091    n/a       0      10,744,354
R36    tracker  F6, 150 MHz, release        record failed    +0.158    0         +0.040    n/a       0      10,744,354
R37    engine   D1, 3.1 bench, release      sign-off PASS    +0.688    0         +0.119    n/a       0      1,738,438
R38    engine   D3, 150 MHz, 3.1 bench      sign-off PASS    +0.291    0         +0.131    n/a       0      1,738,438
Z13    tracker  F5, --record                sign-off PASS    +0.336    0         +0.091    n/a       0      10,744,354
Z14    tracker  F7, 150 MHz, --record       mutants failed   +0.100    0         +0.103    n/a       0      10,744,354
R39    tracker  F5, 3.1 bench, release      sign-off PASS    +0.336    0         +0.091    n/a       0      10,744,354
R40    tracker  F7, 150 MHz, 3.1 bench      sign-off PASS    +0.100    0         +0.103    n/a       0      10,744,354
=====  =======  ==========================  ===============  ========  ========  ========  ========  =====  ============

P9 is the engine of ``make finish-engine`` at the RTL of commit cf18fe7,
taken to GDS with the figures of the flow's final report. T9 is the top of
``make place-tracker`` after two RTL changes that the T8 paths called for:
the end of each event now reaches the merge through a register of its own,
and each engine and its boundary registers are released by a reset
synchronizer of their own. Its worst path before repair was the scan enable
of the configuration stage (-2.841 ns), which repair took to +0.336 ns; the
hold miss is at the seed buffer's write data before the clock tree, which
hold repair after the tree is to mend. T10 to T12 build the top's reset and
scan enable trees by region, build the clock tree without timing and raise
the hold margin to 0.25 ns. T12 is taken to GDS by ``make finish-tracker``
with the figures of the flow's final report.

T13 is the top after the fixes that U1 called for: a reset synchronizer for
the east strip, a second antenna repair with a margin of 30% after global
routing, which added 5 diodes, and delay cells on the scan inputs. The
flow's final report gives +0.33 ns of setup slack and +0.14 ns of hold.

U2 was stopped once its timing, antenna and crossing checks had failed,
so that the flow could run again; ``runs/signoff_tracker.rst`` gives its
findings. T14 adds a diode beside each of the 1,020 engine inputs before
routing, and hold margins in the flow that stand for shift mode at the link
and scan inputs.

T16 to T19 take the top from U4 to a clean sign-off. The engine inputs get
a buffer beside each pin in place of a diode, the strip regions are released
once global placement is done, the reset pins' nets are rebuilt before
global routing, and the scan inputs' func budget drops to 0.5 ns, so that
the hold delay that shift needs at the link chain's head fits the crossing
bound. T16 to T18 ran with drafts of the flow scripts that commit 0eff52a
holds in their final form, as T19 does; ``runs/tracker_placement.rst`` gives
what each of them found. U5 is the whole sign-off of T19, run with
``--record``: SIGNOFF PASS in 28 minutes.

``make signoff`` then ran whole twice at commit 984b45f. On the kept build
it reused the layouts and ran both sign-offs and every own script in 52
minutes. From a clean clone, with an empty build folder, it rebuilt both
levels from RTL to GDS and took 54 minutes. Both ended with ``engine:
SIGNOFF PASS``, ``tracker: SIGNOFF PASS`` and ``SIGNED OFF: every step
passed``, and in the clean run the sign-off check ``record`` found every
main figure of both levels within 2% of ``runs/signoff.csv``.

S6 is the engine after the flow's hold margin was carried to sign-off: vias
at the technology LEF's resistance and a hold repair after detailed routing
on the routed extraction at sign-off's RC corners
(``runs/signoff_engine.rst``). T20 and T21 are the top on its second
outline, with bands sized from the nets that cross them and the buffer
memories upright in the strips. T20 was built on engine views from
placement and failed flat timing; T21 is built on the views of S6, and U6
signs it off, with ``--record`` (``runs/tracker_placement.rst`` and
``runs/signoff_tracker.rst``). For these rows the area column of the
sign-off runs is the die area.

S7 signs off the layout of S6 again with ``--record``, so that
``runs/signoff.csv`` holds its figures. R1 and R2 run both levels against
the release bars (``--release``), and ``make signoff`` then ran once from a
clean clone of the release commit ``v1.0`` and signed off in 45 minutes
(``runs/release.rst``).

S8, T22 and U7 rebuild the 137.5 MHz grade with the flow of release 1.1:
the engine's scan outputs get buffers of their own, the top keeps release
1.0's pin positions and repairs hold and setup on its routed extraction
(``runs/tracker_hold.rst``). The G and V runs build and sign off the 150 MHz
grade (``runs/grade150.rst``). For G and T runs the WNS and hold columns
give the flow's timing on the routed extraction at sign-off's RC corners,
after the repair after routing (before it for G4). V3, a slack run on G4,
is in ``runs/grade150.rst``. R3 to R6 run all four configurations against
the release bars of 1.1, and ``make signoff`` then ran once from a clean
clone of the release commit c196da1 and signed off both grades in 47
minutes (``runs/release.rst``).

E1 to E4 sign off ECO 1, dead layers, on the routed databases of release 1.1
in both grades (``runs/eco1.rst``), with ``--record``. The engines pass.
The tops are SIGNOFF OPEN only on the rows of ``signoff/pending``: the
frozen check stops because each top's DEF equals its start, release 1.1's,
and the goals ``cells_moved`` and ``cells_added`` that it measures have no
figure. R7 to R10 run the four ECO configurations
against the release bars of 1.2, and ``make signoff`` then ran once from a
clean clone of the release commit e2f9651 in 128 minutes
(``runs/release.rst``).

W1 to W6 make ECO 2, the record count, in metal only on the routed tops of
release 2.0.1 (N35 and N36) in both grades; their DRC column is the
router's faults on the new wiring, 137.5 MHz first (``runs/eco2.rst``). Y1
to Y4 sign off the ECO tops, Y3 and Y4 with ``--record``, and R19 and R20
run them against the release bars of 2.1. Their timing is the level's
worst, which the change did not move. R21 to R24 run release 2.0.1's four
configurations on its layouts against the same bars, with the same figures
as R15 to R18.

The Z and D runs build release 3.0, which lowers the power of both levels
with clock gates on the top's register banks and on the memories' read data,
spare clock gates and a gated spacing square in the engine, and adds the
scan ``capture`` mode (``runs/release30.rst``). Z1 and Z2 are the first
engines, which missed their power goals by 0.084 and 0.129 mW. Z3 and Z4
gate the spacing square's stages and meet the goals, but the gate-level runs
from a random start failed on the top's gated registers behind a closed gate
in reset. Z5 and Z6 sign off the same layouts once those gates open in
reset. Z7 and Z8 are the first tops. Sign-off read the link FIFO's storage
as a memory at both grades, and at 137.5 MHz a scan chain ended on a
synchronizer's first stage and two repeaters drove over 300 fF. D1 to D4
are the final layouts, rebuilt from RTL with the fixes, and their WNS and
hold columns give the flow's timing on the routed extraction after the
repair after routing (``Routed timing after`` in ``5_2_route.log``). Z9 to
Z12 sign them off with ``--record``, all four SIGNOFF PASS under their
power goals (31.19, 34.673, 147.87 and 163.95 mW). R25 to R28 run the four
configurations on D1 to D4 against the release bars of 3.0, and ``make
signoff`` then ran from a clean clone of 4008bfc in 67 minutes
(``runs/release.rst``). R29 to R32 run the same layouts at the release bars with
release 3.0.1's bench, which adds cases for the mutant survivors
(``runs/release301.rst``), and ``make signoff`` from a clean clone of
cdacfe8 rebuilt every netlist and DEF equal to the committed hashes in 58
minutes (``runs/release.rst``). ``runs/scanhold30.rst`` traces the hold
cells on the scan links of D2 and D4.

F1 to F7 are release 3.1's tops, laid out again for the ingest's new
numbering rule. F2 missed its reset bound, F4 left a scan output bare, and
F6 got a spare group that its list lacked; F5 and F7 are the release's
layouts, with release 3.0's engines D1 and D3 (``runs/release31.rst``).
R33 to R40 and Z13 and Z14 sign them off, and Z14's mutant check could not
start its bench (``Text file busy``). ``make signoff`` from a clean clone of
a992cff rebuilt every netlist and DEF equal to the committed hashes in 57
minutes (``runs/release.rst``).
