# MARCASITE-KFT track follower

The track follower is the core of a fiber-tracker trigger processor. It takes
the hits of one detector sector from two 32-bit link streams, bins them into
the hit maps of four identical engines, and follows seeded track segments
through eight detector layers with a linearized Kalman filter. Track records
leave on one 32-bit stream. The block is built for IHP SG13G2 in two grades,
`clk_core` at 137.5 MHz and at 150 MHz, from one RTL and one set of
constraints, in the same outline with the same pin positions. It has about
107,000 cells before the clock tree and 18 two-port SRAMs, and the same RTL
is synthesized for sky130 as a reference. From release 1.2 a layer whose
window constant is 0 is dead (ECO 1): candidates cross it without taking a
hit or counting a miss, so a failed fiber plane no longer costs a track one
of its two allowed misses.

![Routed top of the 137.5 MHz grade (run T22): engine and memory outlines, top-level routing and the TopMetal2 supply straps (make picture-tracker)](runs/tracker_routed.png)

Release 1.1 is signed off in both grades at both levels. The 137.5 MHz grade passes its
whole sign-off at the engine (SIGNOFF PASS, run S8) and the top (run U7),
and the 150 MHz grade at the engine (run V4) and the top (run V6). The
project's own checks pass on both grades' layouts: scan shift through every
chain, flat timing across the levels, the floorplan check with its bad
cases, which also holds each grade to release 1.0's engine outline, die and
pin positions, and the static drop budget, besides the four-state run and
the sky130 netlist on the testbench. The pending list in `signoff/pending`
was empty at release 1.1. The RTL is frozen at commit adfc11f (see the
specification, section RTL freeze) and did not change for the second grade.

Release 1.2 makes ECO 1 on release 1.1's routed databases in both grades.
Both ECO'd engines give SIGNOFF PASS (runs E1, E3). Both tops give SIGNOFF
OPEN (runs E2, E4), open only on rows of `signoff/pending` that start with
`tool:`: sign-off's frozen check stops with "frozen.start is the final
layout itself" because the top's DEF is release 1.1's unchanged, which is
what the ECO asks of the top, and the two goals that this check measures
have no figure. `make check-eco1-top` stands in and shows the top's DEF and
netlist equal to release 1.1's line for line. So release 1.2's tops are not
signed off by the command, and every other check of theirs passes.

## Releases

Releases are named by commit. The tags are given too, but a clone does not
always carry them.

| Release | Commit | Tag | Grades | Record |
|---|---|---|---|---|
| 1.0 | a2e4e48 | `v1.0` | 137.5 MHz | `runs/release.rst` |
| 1.1 | c196da1 | `v1.1` | 137.5 MHz and 150 MHz | `runs/release.rst` |
| 1.2 | e2f9651 | `v1.2` | 137.5 MHz and 150 MHz, with ECO 1 | `runs/release.rst`, `runs/eco1.rst` |

Release 1.1 adds the 150 MHz grade, which drops into the chip's floorplan of
1.0, and rebuilds the 137.5 MHz grade with the same flow: the top now
repairs hold and setup on its routed extraction, and its hold cells fell
from 4,102 to 603 (`runs/tracker_hold.rst`). Every configuration of both
grades passes `signoff run signoff/NAME.toml --release` (runs R3 to R6), and
`make signoff` ran whole from a clean clone of c196da1 in 47 minutes,
rebuilt both grades to GDS and ended with every step passed and all four
configurations at SIGNOFF PASS (`runs/release.rst`).

Release 1.2 adds dead layers as a functional ECO (specification, section
ECO 1: dead layers). A layer with `w` = 0 takes no hit, not even at a
residual of 0, keeps the predicted state and `chi2`, counts no miss and
leaves its mask bit clear, while its cut still applies. Up to release 1.1,
`w` = 0 accepted a hit at a residual of exactly 0: a configuration that
relied on that must now give the layer a window of 1 or more. Cycle counts,
ports, the configuration word format and the top's RTL are unchanged. The
RTL, testbench and layout scripts of release 1.1 stay frozen, so `make`
rebuilds its databases exactly. The change is a patch in `eco/eco1/` that
`make eco-sources` applies to a copy, and a flow stage
(`flow/scripts/eco1_dead_layers.tcl`) that edits the routed engine: 20
cells added, 8 (7 at 150 MHz) removed, no start cell moved. The engine's
LEF is unchanged, and the top keeps release 1.1's netlist, placement,
clock tree, pins and wiring, taking only the new engine's views and GDS.
`make signoff` ran whole from a clean clone of e2f9651 in 128 minutes: it
rebuilt release 1.1's layouts to the same DEFs as the clean build of
c196da1, made ECO 1 in both grades, and passed 51 of its 53 steps; the two
others are the tops of ECO 1 at SIGNOFF OPEN on exactly their pending rows
(`runs/release.rst`).

## Targets and results

Each figure names its run (`runs/README.rst`) and the commit whose flow
built the layout. The RTL is that of adfc11f in every run.

| Target | Specification | 137.5 MHz grade | 150 MHz grade |
|---|---|---|---|
| Clock `clk_core` | 7.27 ns or 6.667 ns | 7.27 ns | 6.667 ns |
| Engine timing at sign-off | setup and hold met | setup +0.541 ns, hold +0.123 ns (S8, fdd200d) | setup +0.305 ns, hold +0.130 ns (V4, fdd200d) |
| Top timing at sign-off | setup and hold met | setup +0.376 ns, hold +0.090 ns (U7, 50c52bd) | setup +0.115 ns, hold +0.066 ns (V6, 50c52bd) |
| Flat timing | both levels flat, both modes, slow and fast | setup +0.323 ns, hold +0.121 ns (`make flat-timing` on T22) | setup +0.115 ns, hold +0.092 ns (`make GRADE=150 flat-timing` on G6) |
| Crossing and reset bound | below one core period | 7.0 ns, met (U7) | 6.4 ns, met (V6) |
| Block throughput | at most 4.0 cycles a candidate | 4.000 (bench `test=workload`, RTL) | same RTL and cycle counts |
| Per-layer step | at most 16 cycles | 16 (every bench run) | same |
| Seed to track | at most 140 cycles | 137 (bench `test=latency`) | same |
| Hit budget (no target) | | about 72 hits for 64 seeds at 4.000 (`make bench-noise`) | same in cycles |
| Engine size | about 16,500 cells (first plan) | 22,338 cells (S8) | 22,668 cells (V4) |
| Top's own size | about 12,000 cells (first plan) | 17,864 cells (U7) | 17,918 cells (V6) |
| Engine outline | 52% at the floorplan, at most 1,740,000 um2 | 51.9%, 1,738,438 um2 (S8) | 52.1%, 1,738,438 um2, same outline (V4) |
| Top outline | 1.5:1, channels at most 25 um, at most 11,000,000 um2 | 1.500, 20.16 um, 10,744,354 um2 (U7) | the same die and pins (V6, floorplan check) |
| Layers | Metal1 to Metal5 signals; TopMetal1 engine grid, TopMetal2 top grid | as specified (S8, U7) | as specified (V4, V6) |
| Static IR drop | 2.5% a rail: 1.5% engine, 1.0% top | 0.065% engine, 0.122% top (S8, U7) | 0.087% engine, 0.120% top (V4, V6) |
| Power on the workload | | 31.0 mW engine, 162.6 mW top (S8, U7) | 33.6 mW engine, 175.0 mW top (V4, V6) |
| Top hold cells | | 603, was 4,102 in 1.0 (T22) | 626 (G6) |
| sky130 netlist | passes the same testbench | 12 of 12 runs, same figures (`tests/gates/sky130`) | one RTL for both grades |
| Sign-off | SIGNOFF PASS at both levels | engine PASS, top PASS (S8, U7) | engine PASS, top PASS (V4, V6) |
| ECO 1, engine timing | setup and hold met | setup +0.541 ns, hold +0.123 ns (E1, 0d3ffd4) | setup +0.306 ns, hold +0.130 ns (E3, 0d3ffd4) |
| ECO 1, top timing | setup and hold met | setup +0.376 ns, hold +0.090 ns (E2) | setup +0.115 ns, hold +0.066 ns (E4) |
| ECO 1, cells | none moved; engine at most 27 added and 100 nets rerouted; top none added | 20 added, 8 removed, 0 moved, 79 nets (E1); top unchanged (`make check-eco1-top`) | 20 added, 7 removed, 0 moved, 71 nets (E3); top unchanged |
| ECO 1, cycle counts | 4.0, 16 and 140 cycles | 4.000, 16, 137, also with a dead layer (bench, patched RTL) | same RTL |
| ECO 1, sign-off | SIGNOFF PASS at both levels | engine PASS (E1), top OPEN on `tool:` rows (E2) | engine PASS (E3), top OPEN on `tool:` rows (E4) |

The sign-off runs are recorded in `runs/signoff_engine.rst`,
`runs/signoff_tracker.rst` and `runs/grade150.rst`, the top's hold in
`runs/tracker_hold.rst`.

What is closed and what is open:

* Closed: the 150 MHz grade at both levels in release 1.0's outline and pin
  positions, with no RTL change; the top's hold, where nine in ten hold
  cells of 1.0 sat on scan chain links because the top's hold margin of
  0.25 ns applied everywhere, and the worst hold (core reset removal in
  shift) was never timed by the flow; the top's repair after routing in
  both grades.
* Closed in 1.2: ECO 1, dead layers, in both grades, with the dead-layer
  runs seen to fail on the frozen RTL (faults of `engine_eco1`), the
  patched sky130 netlist at 12 of 12 runs with the same figures, the
  four-state run on the patched RTL, scan shift of every chain and flat
  timing on the ECO layouts.
* Open in 1.2: the tops' frozen check and its two goals (`tool:` rows in
  `signoff/pending`). The ECO configurations run 12 bench runs, the most
  that sign-off takes, so four seeds of the base bench (`resets` 3,
  `config` 2, `stalls` 2, `events` 2) run only in the base configurations.
  With another mutant draw (`--seed 2`) the bench catches 25 of 30 mutants
  in release 1.1 and 1.2 alike, below the bar of 26; the survivors are in
  the top's and the engine's control logic.
* Open: events with more than about 72 hits for 64 seeds slow the block
  below one candidate every 4 cycles (review row R24, no change in this
  version). The mutant survivors that remain are listed with their reasons
  in `runs/signoff_tracker.rst`. The smallest margin of the 150 MHz grade
  is the top's path from `done_q_valid` across the die to `event_buffer`
  (+0.115 ns). Engine synthesis lists every RTL file as an input, so any
  RTL change synthesizes it again.

## Kit port

The wrappers in `rtl/kit/` are the only files that differ between the kits.

| Wrapper | sky130 reference | IHP SG13G2 |
|---|---|---|
| `sram_2port_256x32` | `sky130_sram_1kbyte_1rw1r_32x256_8` | `RM_IHPSG13_2P_256x32_c2_bm_bist` |
| `clock_gate` | `sky130_fd_sc_hd__sdlclkp_1` | `sg13g2_slgcp_1` |
| `clock_mux` | `sky130_fd_sc_hd__mux2_1` | `sg13g2_mux2_1` |
| `synchronizer` | two `sky130_fd_sc_hd__dfrtp_1` | two `sg13g2_dfrbp_1` |

| Netlist | Cells |
|---|---|
| sky130, whole block synthesized flat | 74,823 (21,575 registers) |
| sky130, each level synthesized alone, summed | 74,467 |
| IHP, engine (each of four) | 22,338 |
| IHP, top's own | 17,864 |
| IHP, both levels summed | 107,234 |

The sky130 netlist has fewer cells because sky130_fd_sc_hd has full and half
adders, majority gates, enable flip-flops and many compound gates that IHP
SG13G2 lacks, not because flat synthesis shares logic: built level by level,
sky130 gives 74,467 cells against 74,823 flat. Limited to the IHP library's
gate functions it gives 104,217, within 3% of the IHP levels
(`make synth-counts`, run record `runs/synthesis_counts.rst`).

## Hand-off views

`make views` builds every view of both levels of the 137.5 MHz grade into
`build/views/`, and `make GRADE=150 views` those of the 150 MHz grade into
`build/grade150/views/`, from the signed-off layouts: GDS, LEF, Liberty for
the slow, typical and fast corners, the routed netlist, DEF and database,
sign-off's SPEF, and plain SDC for each mode and corner with the grade's
numbers. It also times each level with the plain SDC and with the committed
constraints and fails where their slacks differ by more than 1 ps. The
same targets then build the views of release 1.2 (ECO 1) into
`build/views_eco1/` and `build/grade150/views_eco1/`; the integration notes
say which of them change between 1.1 and 1.2.
`make views-tables` writes the pin and clock tables of the integration
notes (`make GRADE=150 views-tables` the 150 MHz clock table), and
`make picture-tracker` draws the picture above. The integration notes
(`doc/integration.rst`) list each file and how to use it.

## Using the repository

You need the `signoff` command, which is the project's sign-off, together
with OpenROAD and the OpenROAD flow scripts, Yosys, Verilator, KLayout, the
IHP SG13G2 and sky130 kits, and the team's synthesis, place-and-route,
simulation and equivalence tools. `tools/README.rst` names those tools,
their versions and the step that each one runs.

    make test            # the checks that run on every landing
    make synth-engine    # synthesis of one level (also synth-tracker, synth-sky130)
    make place-engine    # the engine through global placement (also place-tracker)
    make finish-engine   # the engine to GDS (also finish-tracker)
    make scan-engine     # scan shift through every chain (also scan-tracker)
    make xstate          # four-state simulation from an unknown start
    make flat-timing     # the top and its four engines timed flat
    make views           # hand-off views of both levels in build/views/
    make bench-noise     # the hit budget runs (also bench-contexts)
    make synth-counts    # cell counts of each level for both kits
    make eco-sources     # the RTL and testbench of ECO 1, patched in build/eco1/src
    make eco1-tracker    # ECO 1 on the routed engine, and the top with its GDS
    make signoff         # both levels of both grades, and their ECO 1, from RTL to sign-off, with every check

Every layout target builds the 137.5 MHz grade in `build/`. Add
`GRADE=150` for the 150 MHz grade, which builds in `build/grade150/` and is
signed off by `signoff/engine150.toml` and `signoff/tracker150.toml`. The
grade sets the variable `CORE_GRADE`, from which the constraints take the
core period and the bounds derived from it (`constraints/core_clock.tcl`).

`make test` runs the unit benches, the sign-off command's function checks
with coverage and mutants at both levels, the engine through global
placement with its equivalence check and floorplan check, the early
sign-off of both levels, and the configuration checks and early sign-off of
both levels of the 150 MHz grade, and for ECO 1 the patched copy, its
unit bench, the bench of both ECO levels and the configuration checks of
the 150 MHz ECO levels. It ends with a line `N passed, M failed`. Every
result goes into `build/`.

`bash tests/gates/sky130/run.sh` runs the testbench on the sky130 netlist
and compares its figures with the RTL's.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `engine/`, `top/`, and the kit layer `kit/ihp/` and `kit/sky130/` |
| `tb/` | the reference model and the self-checking top-level testbench |
| `tests/` | unit benches, simulation models of kit cells, test cases and the check scripts |
| `constraints/` | IHP constraints of both levels, by mode, and each grade's core clock |
| `flow/` | layout settings by level and the flow's hook scripts |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run records, the runs table and the layout picture |
