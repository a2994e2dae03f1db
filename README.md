# MARCASITE-KFT track follower

The track follower is the core of a fiber-tracker trigger processor. It takes
the hits of one detector sector from two 32-bit link streams, bins them into
the hit maps of four identical engines, and follows seeded track segments
through eight detector layers with a linearized Kalman filter. Track records
leave on one 32-bit stream. The block is built for IHP SG13G2 in two grades,
`clk_core` at 137.5 MHz and at 150 MHz, from one RTL and one set of
constraints, in the same outline with the same pin positions. It has about
103,000 cells before the clock tree and 18 two-port SRAMs, and the same RTL
is synthesized for sky130 as a reference. A layer whose window constant is
0 is dead: candidates cross it without taking a hit or counting a miss, so a
failed fiber plane does not cost a track one of its two allowed misses.
Both levels carry groups of spare cells, so that a later change of function
can be made in metal only. Each track end word carries the number of track
records sent for its event.

![Routed top of the 137.5 MHz grade, release 3.1 (run F5): engine and memory outlines, top-level routing and the TopMetal2 supply straps (make picture-tracker)](runs/tracker_routed.png)

Release 3.1 (commit 0e6f7d8, tag `v3.1`) mends the ingest's handling of
event numbers that repeat or go back, which could lose an event or write one
event's hits into another's map. A link that takes an end word while at the
open hit map has passed that map, whatever number the word carries, and
numbers exactly 32768 apart make link 1 the older. The bench has five cases
on these rules, each of which fails on the ingest of release 3.0.1 or on the
mutant that survived the first draw, and the drain bound after a stall
allows for an event whose map waits for a buffer (specification, section
Verification figures). The engines are release 3.0's, byte for byte, and the
top was laid out again in both grades, with two fixes to its flow and one
more spare group in the 150 MHz top's list (`runs/release31.rst`). All four
configurations give SIGNOFF PASS at the release bars (R37 to R40). The tops
keep setup +0.336 and +0.100 ns and draw 148.3 and 164.9 mW against goals of
163.0 and 176.0 mW. `make signoff` from a clean clone rebuilt every netlist
and DEF equal to the committed hashes, gave SIGNOFF PASS at all four
configurations, and failed only the tops' floorplan steps, on the pending
spare share, now 9.54% and 9.58% (`runs/release.rst`). So release 3.1 is
signed off by the command at both levels in both grades, and the project's
own script still reads NOT SIGNED OFF on that one target of the plan.

Release 3.0 took back the power that release 2.0's spare cells added, with
clock-gated register banks, memory read data clocked only after a read and
spare flip-flops behind shut spare clock gates, and added the scan capture
mode. Release 3.0.1 added bench cases and proofs for release 3.0's mutant
survivors on the same layouts. Both are described below and in their
records.

## Releases

Releases are named by commit. The tags are given too, but a clone does not
always carry them.

| Release | Commit | Tag | Grades | Record |
|---|---|---|---|---|
| 1.0 | a2e4e48 | `v1.0` | 137.5 MHz | `runs/release.rst` |
| 1.1 | c196da1 | `v1.1` | 137.5 MHz and 150 MHz | `runs/release.rst` |
| 1.2 | e2f9651 | `v1.2` | 137.5 MHz and 150 MHz, with ECO 1 | `runs/release.rst`, `runs/eco1.rst` |
| 2.0 | 12db621 | `v2.0` | 137.5 MHz and 150 MHz, spare cells | `runs/release.rst`, `runs/release20.rst` |
| 2.0.1 | 091ec8a | `v2.0.1` | 137.5 MHz and 150 MHz, the same layouts as 2.0 | `runs/release.rst`, `runs/track_order.rst`, `runs/bench201.rst` |
| 2.1 | f8e148a | `v2.1` | 137.5 MHz and 150 MHz, ECO 2 in metal on the tops of 2.0.1 | `runs/release.rst`, `runs/eco2.rst` |
| 3.0 | 3b44d61 | `v3.0` | 137.5 MHz and 150 MHz, new base layers for power | `runs/release.rst`, `runs/release30.rst`, `runs/power.rst` |
| 3.0.1 | 1bd6c85 | `v3.0.1` | 137.5 MHz and 150 MHz, release 3.0's layouts, bench cases for the mutant survivors | `runs/release.rst`, `runs/release301.rst`, `runs/scanhold30.rst` |
| 3.1 | 0e6f7d8 | `v3.1` | 137.5 MHz and 150 MHz, release 3.0's engines, new tops with the ingest's numbering fixed | `runs/release.rst`, `runs/release31.rst` |

What changed from 3.0.1 to 3.1:

* `rtl/top/ingest.sv`: each link keeps a flag, set when it takes an end word
  at the open map and cleared when the next map starts, that counts it as
  past the map. Link 1 is the older when the numbers are 32768 apart.
* The bench's events runs end with five numbering cases: a repeated number,
  numbers that go back on every stream, on one link, and on one link while
  the other is held, and numbers 32768 apart. The ledger follows the
  specification's rules where it did not, and the drain bound is
  D = W + 4S + 50E + 140(M + 1), which both stalls runs check on three
  events behind a stall (testbench notes, sections Event numbers and Drain
  after a stall).
* The top's flow takes the clock tree's hold delay cells off the reset nets
  with the repair's buffers before routing, and buffers each engine chain's
  scan output at the engine's pin. The 150 MHz top's spare list holds one
  group more, `spare_g152`, which the new placement needed for its reach.
* `make mutant-proofs` also proves that link 1's end flag without its reset
  changes nothing at the ingest's outputs (`tests/mutants/proofs/run_ended.sh`).
* The specification, interface and integration notes state the numbering
  rules, the drain bound, the release spacing of 17 cycles, the engine's
  rules on configuration writes and `evt_close`, the 150 MHz grade's split
  of hits between the links for 4.000 cycles a candidate, and the reset
  length in core periods of both grades.

What changed from 3.0 to 3.0.1:

* The bench has cases for release 3.0's mutant survivors within its 12
  runs: ties at layer 7 in every bank pair, every bin written and read
  again 32 events later, every index of the reciprocal table, a deep burst
  of seeds into engine 0 held to the drain bound, each constant of layer 7
  changed alone, and a table and four events in the capture mode
  (testbench notes, section Cases from the mutant draws). All 12 runs take
  16.6 s in Verilator against 14.5 s.
* `tests/mutants/compare.sh` traces every top output of the RTL and of one
  mutant in every cycle, and `tests/mutants/proofs` holds the proofs of the
  survivors that stay.
* The testbench is no longer locked. The lock holds the four limits alone.
* `runs/scanhold30.rst` traces the top's scan-link hold cells (`make
  scan-hold-trace-tracker`), for the next layout release.
* `make bench-four-state` runs every bench run in four states, and `make
  signoff` checks both grades' netlists and DEFs against the committed
  hashes.

What changed from 2.1 to 3.0:

* The top's register banks of 8 bits or more whose enable is active in
  under half of the workload's cycles load through the `clock_gate`
  wrapper, with `scan_en` as test enable, in place of a hold mux: 121 banks
  and about 2,800 registers in both clock domains. Four banks whose enables
  are active about 70% of the time keep their muxes. An enable that keeps
  less than the tree's delay plus 1.1 ns of slack at 150 MHz is listed among
  the paths that cannot take a spare (specification, section Clock gating).
  The top's own part fell from 41.6 to 23.1 mW at 137.5 MHz and from 44.1
  to 25.3 mW at 150 MHz, and its synthesized cells from 17,864 to 12,385.
* Each memory wrapper of both kits clocks its read data only in the cycle
  after a read, with the same latency; `tests/unit/sram_wrapper/` checks
  both kits' wrappers against a reference array.
* Spare flip-flops are clocked through spare clock gates (`spare_cNNN_gate`)
  whose enables sit on a group's tie net, one for each cluster of up to four
  groups of one clock. A change that uses a spare flip-flop opens its
  cluster's gate in metal (specification, section Spare cells). The groups
  stay at release 2.0's places, read from the committed lists.
* The engine's spacing square loads only when a spacing write passes it,
  which the power breakdown of the first build showed loading the write bus
  every cycle (`runs/release30.rst`).
* The record count is in `rtl/` and its checks in `tb/`, which equalled the
  locked testbench at that release. A merge without the count and a count that misses a
  record after an end word are faults of both top configurations.
* Mode `capture` (`test_mode` 1, `scan_en` 0, 25 MHz) has its own SDC at
  both levels and is signed off at every corner. `make flat-timing` reports
  the paths between the link and core domains in it.
* `make power-breakdown` splits a sign-off's power by group, unit and
  register bank, within 2% of sign-off's figure (`runs/power.rst`).
* ECO 2's stage, configurations, patches, lists and checks, and the hash
  check of release 2.0's DEFs, left main. Tag `v2.1` builds them.

Releases 2.0 to 2.1 are described in their records and, with the make
targets that they had, in the README of their tags: release 2.0 rebuilt
both levels with the dead layers in the RTL and spare cell groups
(`runs/release20.rst`), release 2.0.1 corrected the track builder's
assertion `one_open_event` on the same layouts (`runs/track_order.rst`),
and release 2.1 made the record count in metal only on the routed tops
(`runs/eco2.rst`).

### Building earlier releases

The scripts, patches and configurations of ECO 1 and ECO 2 are kept in
`eco/` and `tools/eco/`, outside the build and CI, as they were at the
commits that ran them (`eco/README.rst`). Build an earlier release in a
clone of its own, checked out at its commit, and run its own `make
signoff`:

    git clone REPOSITORY kft-1.2
    cd kft-1.2
    git checkout --detach e2f9651
    make signoff

Release 1.0 has the 137.5 MHz grade alone; from 1.1 on, `GRADE=150` builds
the second grade in `build/grade150/`. At release 1.2, `make eco1-engine
eco1-tracker` (and the same with `GRADE=150`) makes ECO 1 on the layouts of
release 1.1, which `make finish-engine`, `make views-engine
ENGINE_VIEW_STAGE=6_final` and `make finish-tracker
ENGINE_VIEW_STAGE=6_final` build first, and `signoff/engine_eco1.toml` and
the three other ECO configurations sign it off. At release 2.1, `make
eco2-tracker` (and `GRADE=150`) makes ECO 2 on the routed tops of 2.0.1, and
`signoff/tracker_eco2.toml` and `tracker150_eco2.toml` sign it off. Sign-off's `lock` check
compares a clone with the lock folder beside it, which holds only the
current limits, while the locks of releases 1.0 to 2.1 held their RTL or
testbench too, so build an earlier release in a folder that has no lock
beside it.

## Targets and results

Each figure names its run (`runs/README.rst`). Every figure below is
release 3.1's: the engines are release 3.0's D1 and D3, signed off at the
release bars in R37 and R38, and the tops are F5 and F7, recorded in Z13
and Z14 and signed off at the release bars in R39 and R40. Release 3.0's
figures are given where they moved, and release 2.1's where a target is new
or moved.

| Target | Specification | 137.5 MHz grade | 150 MHz grade |
|---|---|---|---|
| Clock `clk_core` | 7.27 ns or 6.667 ns | 7.27 ns | 6.667 ns |
| Engine timing at sign-off | setup and hold met in every mode | setup +0.688 ns, hold +0.119 ns | setup +0.291 ns, hold +0.131 ns |
| Top timing at sign-off | setup and hold met in every mode | setup +0.336 ns, hold +0.091 ns (3.0: +0.533, +0.095) | setup +0.100 ns, hold +0.103 ns (3.0: +0.175, +0.084) |
| Scan capture mode | setup and hold met at both corners, both levels | top hold +0.091 ns (a link FIFO's read release into its synchronizer), engine +0.119 ns | top +0.103 ns, engine +0.131 ns |
| Flat timing | both levels flat, every mode, slow and fast | setup +0.299 ns, hold +0.091 ns, capture between the domains +0.106 ns (`make flat-timing`) | setup +0.136 ns, hold +0.103 ns (`make GRADE=150 flat-timing`) |
| Crossing and reset bound | below one core period | 7.0 ns, met | 6.4 ns, met |
| Power on the workload | engine 32.0 and 34.75 mW, top with engines 163.0 and 176.0 mW | engine 31.19 mW, top 148.30 mW (3.0: 147.87; 2.1: 32.65, 172.15) | engine 34.67 mW, top 164.85 mW (3.0: 163.95; 2.1: 35.47, 186.02) |
| Block throughput | at most 4.0 cycles a candidate | 4.000, also with a dead layer (bench `test=workload`, RTL) | 4.000 in the same run at 6.667 ns; it holds with at most 36 of an event's 64 hits on either link (specification, section Throughput) |
| Per-layer step | at most 16 cycles | 16 (every bench run) | same |
| Seed to track | at most 140 cycles | 137, also with a dead layer (bench `test=latency`) | same |
| Hit budget (no target) | | about 72 hits for 64 seeds at 4.000 (`make bench-noise`, release 1.1) | not run: no noise run was made at 150 MHz |
| Engine size | about 16,500 cells (first plan) | 22,559 cells synthesized, 29,307 placed with 684 spare cells | 22,756, 29,629 placed |
| Top's own size | about 12,000 cells (first plan) | 12,396 cells synthesized (17,864 in 2.1) | 12,364 |
| Spare groups | every logic cell within 150 um of one | 48 engine, 153 top, worst reach 126.5 and 137.5 um (floorplan check) | 48 engine, 153 top, worst 126.9 and 137.2 um |
| Spare share | 1.5% to 4% of each level's cells | engine 2.33%; top 9.54%, open | engine 2.31%; top 9.58%, open |
| Engine outline | 52% at the floorplan, at most 1,740,000 um2 | 1,738,438 um2, release 2.0's outline | same outline |
| Top outline | 1.5:1, channels at most 25 um, at most 11,000,000 um2 | 10,744,354 um2, release 2.0's die, pins and macro places | the same die and pins |
| Layers | Metal1 to Metal5 signals; TopMetal1 engine grid, TopMetal2 top grid | as specified | as specified |
| Static IR drop | 2.5% a rail: 1.5% engine, 1.0% top | 0.067% engine, 0.099% top | 0.074% engine, 0.097% top |
| sky130 netlist | passes the same testbench | 12 of 12 runs, same figures, 75,131 cells (`tests/gates/sky130`, clean clone of release 3.1) | one RTL for both grades |
| Sign-off | SIGNOFF PASS at both levels | engine PASS, top PASS, both at the release bars | engine PASS, top PASS, both at the release bars |

The comparison of each level and grade with release 2.1 (timing, power,
cells, hold cells, wire length and spare share), with the cause of each
loss of more than 20 ps of setup or 10 ps of hold, is in
`runs/release30.rst`, and the power of each level by group, unit and
measure, before and after, in `runs/power.rst`.

What is closed and what is open:

* Closed in 3.0: the power that the spares added, with every level under
  its goal; the top's clock gates; the record count in the RTL; the
  capture mode at both levels and grades.
* Closed in 3.0.1: every survivor of release 3.0's draws is answered.
  Draws 1 to 3 on the new bench give engine 29/18, 27/19, 30/18 and top
  29/19, 28/18, 30/17 of 30/20, against bars of 26 and 14 (release 3.0:
  engine 27/18, 26/19, 29/17, top 28/19, 28/17, 29/17).
* Closed in 3.1: event numbers that repeat or go back, and numbers 32768
  apart, at the ingest, with the bench's five cases; the drain bound for an
  event whose map waits for a buffer. Draws 1 to 3 of the top on the new
  RTL give 29/19, 28/19 and 30/16 of 30/20 (engine 29/18, 27/19, 30/18, as in 3.0.1).
  Draw 1's survivor on the new flag of the ingest is killed by the fifth
  case. Draw 3's survivor, that flag of link 1 without its reset,
  changes nothing at the ingest's outputs, by a k-induction of depth 8 with
  each reset held at least 8 cycles (`tests/mutants/proofs/run_ended.sh`, in
  `make mutant-proofs`). The other survivors are of the kinds that
  `runs/release301.rst` answers.
* Closed after 3.1: the engine's bench checks that `evt_ready`,
  `evt_free`, `track_valid` and `track_end` are low in every cycle of a
  core reset, with three resets in mid-traffic, and that the hit map is
  cleared again after each. `make test` sees it fail on each of these
  registers without its reset (testbench notes, section Engine unit bench).
  At the top's pins, `evt_ready` held through the reset shows in none of
  the 12 runs.
* Open: the top's spare share (9.54% and 9.58% against 4%, rows of
  `signoff/pending`, three attempts in `runs/release20.rst`); gated banks
  took hold muxes out of the logic, so the share rose from 8.0%. The bound
  of five waiting contexts that release 2.0 argued (`runs/bench20.rst`) is
  wrong: the new burst fills an engine's queue to 7, which a model of the
  credits and slot turns gives as the most, and the queue holds 10. The
  drain bound after a stall (specification, section Verification figures)
  is argued, not proved. A spare gate at the reach needs 0.7 to
  1.3 ns of slack, so paths below that cannot take a spare; release 3.0's
  gated enables that keep less than the tree's delay plus 1.1 ns join that
  list (specification, sections Clock gating and Spare cells).
  The 18 mutant survivors that stay are listed in `runs/release301.rst`
  with their runs: queue entries 7 and 9, which no run reaches (proved from
  reset, two under the credits and a depth bound of 7 that comes from a
  model); layer 7's noise, which reaches no record; bank 3's read clock on
  the falling edge, which a zero-delay run cannot show and the memory
  wrapper's bench fails on; six registers without their reset, each proved
  equal behind it; a clear pointer select that still clears every
  row within 8 uses (proved); and five gates of the spacing square, whose
  proofs did not decide.
* Open from 3.1: the tops' setup fell from +0.533 and +0.175 ns to +0.336
  and +0.100 ns with the new placement, both traced and met
  (`runs/release31.rst`); the 150 MHz top's flow leaves a hold miss of
  -0.058 ns on the scan link from `scan_in[19]`, which its own constraints
  time against `clk_core` and sign-off meets; the top's survivors of the
  kinds that release 3.0.1 answered were matched by their change, not
  traced again; the testbench's ledger still compares event numbers to
  settle a commit and to pass over end words from before the links resumed,
  which no case depends on; the gated enables' slack for a spare was taken
  again only on the 150 MHz top.
* Traced for the next release: most of the top's new hold cells sit on scan
  links between clock gates that already met the margin
  (`runs/scanhold30.rst`).
* Carried over: events with more than about 72 hits for 64 seeds slow the
  block below one candidate every 4 cycles (review row R24). Engine
  equivalence leaves 413 of 14,375 points to random cycles. Engine
  synthesis lists every RTL file as an input. The frozen check's `tool:`
  rows of release 1.2 left with ECO 1.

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
| sky130, whole block synthesized flat | 75,131 (release 3.1; 74,690 in 3.0) |
| sky130, each level synthesized alone, summed | 74,467 (release 1.1) |
| IHP, engine (each of four) | 22,559 (release 3.0, 137.5 MHz) |
| IHP, top's own | 12,396 (release 3.1, 137.5 MHz) |
| IHP, both levels summed | 102,632 |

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
sign-off's SPEF, plain SDC for each mode and corner with the grade's
numbers, and the spare cell list of each level (`spares_engine.csv`,
`spares_tracker.csv`: instance, cell and place). It also times each level
with the plain SDC and with the committed constraints and fails where their
slacks differ by more than 1 ps. `make views-tables` writes the pin and
clock tables of the integration notes (`make GRADE=150 views-tables` the
150 MHz clock table), and `make picture-tracker` draws the picture above.
The integration notes (`doc/integration.rst`) list each file, how to use
it, and which views change between 2.1 and 3.0.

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
    make spare-groups    # the committed list of spare groups, from the placed levels
    make check-spares-fails  # the floorplan check on a removed group and a floating spare input
    make spare-delay     # the delay tables of a spare gate at the reach
    make spare-timing    # a spare NAND2 put into a path of a copy of the routed engine
    make power-breakdown LEVEL=engine  # power by group, unit and bank from the last sign-off (then LEVEL=tracker)
    make signoff         # both levels of both grades from RTL to sign-off, with every check

Every layout target builds the 137.5 MHz grade in `build/`. Add
`GRADE=150` for the 150 MHz grade, which builds in `build/grade150/` and is
signed off by `signoff/engine150.toml` and `signoff/tracker150.toml`. The
grade sets the variable `CORE_GRADE`, from which the constraints take the
core period and the bounds derived from it (`constraints/core_clock.tcl`).

`make test` runs the unit benches, the sign-off command's function checks
with coverage and mutants for both levels of both grades, the engine
through global placement with its spare groups, its equivalence check, the
floorplan check and its bad cases (also those of the spare groups and
their clock gates, on a placed engine and top), the memory wrappers' bench
and its bad case, the engine bench's bad cases of output registers that
miss the core reset, and the early sign-off of both levels of both grades. It ends with a line
`N passed, M failed`. Every result goes into `build/`.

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
