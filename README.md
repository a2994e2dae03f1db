# MARCASITE-KFT track follower

The track follower is the core of a fiber-tracker trigger processor. It takes
the hits of one detector sector from two 32-bit link streams, bins them into
the hit maps of four identical engines, and follows seeded track segments
through eight detector layers with a linearized Kalman filter. Track records
leave on one 32-bit stream. The block is built for IHP SG13G2 in two grades,
`clk_core` at 137.5 MHz and at 150 MHz, from one RTL and one set of
constraints, in the same outline with the same pin positions. It has about
107,000 cells before the clock tree and 18 two-port SRAMs, and the same RTL
is synthesized for sky130 as a reference. A layer whose window constant is
0 is dead: candidates cross it without taking a hit or counting a miss, so a
failed fiber plane does not cost a track one of its two allowed misses.
Both levels carry groups of spare cells, so that a later change of function
can be made in metal only. From release 2.1 each track end word carries the
number of track records sent for its event, a change made in metal only on
the routed tops.

![Routed top of the 137.5 MHz grade (run N33): engine and memory outlines, top-level routing and the TopMetal2 supply straps (make picture-tracker)](runs/tracker_routed.png)

Release 2.0 is built anew in both grades at both levels from release 1.1's
RTL with the dead-layer change, in release 1.0's outline, die, pin
positions and macro places, with spare cell groups after global placement.
All four configurations (`engine`, `tracker`, `engine150`, `tracker150`)
give SIGNOFF PASS and pass the release bars (runs R11 to R14,
`runs/release.rst`). The project's own checks pass on every layout, except
the spare share at the top: the top's groups make 8.0% and 8.1% of its
placed cells against the plan's 4%, because its logic lies in narrow strips
and bands that a 150 um reach covers poorly (`signoff/pending`, and
`runs/release20.rst`). So release 2.0 is signed off by the command at both
levels in both grades, and one target of the plan stays open. `make
signoff` from a clean clone of 12db621 took 61 minutes and gave SIGNOFF
PASS at all four configurations; of its 36 steps, the four floorplan steps
of the tops failed on the spare share alone, and the two bad-case steps on
a fault of the check that commit 3660fb2 mends (`runs/release.rst`).

Release 2.0.1 corrects the track builder's assertion `one_open_event`,
which failed under long stalls of the track port although the order of
records at the port was kept (`runs/track_order.rst`), and extends the
testbench with the stall cases of release 2.0's open item. Only the
assertion changed in the RTL, so every netlist and routed DEF of both
levels and grades equals release 2.0's (`make check-release20-build`), and
release 2.0's layouts and figures stand. The four configurations pass the
release bars again on them (runs R15 to R18). `make signoff` from a clean
clone of 091ec8a took 59 minutes, gave SIGNOFF PASS at all four
configurations and the same netlists and DEFs as release 2.0; of its 38
steps, only the four floorplan steps of the tops failed, on the pending
spare share alone (`runs/release.rst`).

Release 2.1 adds the record count to bits 23:16 of the track end word
(ECO 2, `runs/eco2.rst`). It is made in metal only on release 2.0.1's
routed tops of both grades from 57 spare cells in 11 groups of the east
strip: no cell is added, removed, moved or resized, 82 nets are routed
again, and Via3 and every layer above it are release 2.0.1's, so the
change costs five masks. The RTL and testbench changes are patches in
`eco/eco2/`, and the engines keep release 2.0's layouts. Both ECO
configurations (`tracker_eco2`, `tracker150_eco2`) give SIGNOFF PASS and
pass the release bars (R19, R20), as do the four configurations of
release 2.0.1 on its layouts (R21 to R24). `make signoff` from a clean
clone of f8e148a took 122 minutes, gave SIGNOFF PASS at all six
configurations and the same ECO DEFs as the release runs; of its 60 steps,
only the six floorplan steps of the tops failed, on the pending spare share
alone, so the design is still not signed off by the project's own script
(`runs/release.rst`). The selects and two scan links of the change lie
beyond the plan's 150 um spare reach, with every path through them met
(`signoff/pending`).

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

What changed from 1.2 to 2.0:

* The dead-layer change of ECO 1 is in the RTL (`rtl/` equals the locked
  RTL of 2.0), and the dead layers are part of the function in the
  specification. ECO 1's patch, flow stage, four configurations and the hash
  check of release 1.1's DEFs left main; release 1.2's tag still builds
  them (below).
* The testbench runs every case of release 1.1 and every dead-layer case of
  ECO 1 within sign-off's 12 runs (`tb/README.rst`), and the dead-layer runs
  are faults of each engine configuration, seen to fail on release 1.1's
  step pipeline. Mutant draws 1, 2 and 3 meet both bars at both levels
  (`runs/bench20.rst`).
* Spare groups of 14 cells (two inverters, two NAND2, two NOR2, AOI21,
  OAI21, XOR2, mux, buffer, two scan flip-flops, a tie cell) stand on a
  staggered grid over the logic and every row, fixed, inputs tied, outputs
  open, flip-flops on the ungated clock before the tree (specification,
  section Spare cells). Every logic cell and every register has a group, or
  a spare flip-flop on its own clock, within 150 um. `make views` writes the
  spare cell list of each level.
* The top's boundary registers stand at their engine pins with their reset
  among them, every reset net is buffered once before routing, and the
  top keeps 0.3 ns of setup in its route repair (`runs/release20.rst`).
* The views that change are listed in the integration notes (LEF pins
  unchanged, Liberty, chain lengths, spare lists).

What changed from 2.0 to 2.0.1:

* A trace of the failing stall case showed that an event's close reaches
  an engine's track builder one cycle after the next event's first seed
  loads. In that cycle both map buffers are busy and no close is pending,
  and the old assertion failed on a record of the older event, which is in
  order. The assertion now states the order itself, and the sweep of 8 and
  9 contexts showed the same cycle in every one of its flags.
* The stalls runs hold the port low for 300 and 3000 cycles over two events
  of 48 seeds again, and the bench adds small events behind a full track
  buffer, the links stalled behind a held port, random ready stretches over
  events of 0 to 64 seeds, a core reset during a stall, a link reset inside
  a commit, maps dropped during a stall, an idle engine beside full ones,
  s_sum from 1 to 127, and a drain bound after every stall (specification,
  section Verification figures). A builder that takes a later event's
  record early is a fault of all four configurations (`runs/bench201.rst`).
* `make check-release20-build` compares the netlists and routed DEFs with
  hashes of a clean build of 12db621, and `make signoff` runs it.

What changed from 2.0.1 to 2.1:

* The end word's bits 23:16 hold the count of records sent since the
  previous end word, modulo 256, cleared by a core reset (interface
  description, section Track words). Records, their order and every cycle
  count are unchanged. `eco/eco2/rtl.patch` and `tb.patch` change a copy
  made by `make eco-sources`; `rtl/` and `tb/` stay release 2.0.1's, so
  `make check-release20-build` still holds.
* `make eco2-tracker` makes the change on the grade's routed top:
  `scripts/eco2_mapping.py` chose the spares (`eco/eco2/spares*.txt`,
  `connections*.txt`), the stage takes off only the wiring at the pins that
  left a net and routes the changed nets on Metal1 to Metal3 with every
  other net held (specification, section Release 2.1: record count in
  metal). The count's eight flip-flops lie on chain 16, now 1210 registers.
* The testbench checks the count in every end word of every run, with
  events of 0, 255, 256 and 257 records and core resets in mid-event; an
  unpatched merge and a count that misses a record right after an end word
  are faults of both ECO configurations. Mutant draws 1 to 3 meet both bars
  (29/16, 28/18, 29/17).
* The floorplan and scan checks take the used spares from the mapping
  (every other spare still held to every rule, 0 cells lost cover);
  `make equiv-eco2` proves each ECO top equal to the synthesized patched
  RTL under the committed register names; `make views-eco2` writes the ECO
  top's views; `make signoff` adds the ECO of both grades with its own
  verdict; CI adds the ECO configurations' lock, design and bench.

### Building earlier releases

Build an earlier release in a clone of its own, checked out at its commit,
and run its own `make signoff`:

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
the three other ECO configurations sign it off. Sign-off's `lock` check
compares a clone with the lock folder beside it, which holds only the
current limits, while the locks of releases 1.0 to 2.0 held their RTL too,
so build an earlier release in a folder that has no lock beside it.

## Targets and results

Each figure names its run (`runs/README.rst`). The RTL is that of release
2.0 in every 2.0 run, and that of adfc11f (with the ECO patch in 1.2) in
the earlier ones. The layouts of release 2.0.1 are release 2.0's, and its
release runs R15 to R18 gave the same timing and drop figures as R11 to
R14, and power within 0.1%.

| Target | Specification | 137.5 MHz grade | 150 MHz grade |
|---|---|---|---|
| Clock `clk_core` | 7.27 ns or 6.667 ns | 7.27 ns | 6.667 ns |
| Engine timing at sign-off | setup and hold met | setup +0.531 ns, hold +0.128 ns (R11) | setup +0.297 ns, hold +0.125 ns (R12) |
| Top timing at sign-off | setup and hold met | setup +0.386 ns, hold +0.119 ns (R13) | setup +0.310 ns, hold +0.112 ns (R14) |
| Flat timing | both levels flat, both modes, slow and fast | setup +0.305 ns, hold +0.119 ns (`make flat-timing`) | setup +0.290 ns, hold +0.112 ns (`make GRADE=150 flat-timing`) |
| Crossing and reset bound | below one core period | 7.0 ns, met (R13) | 6.4 ns, met (R14) |
| Block throughput | at most 4.0 cycles a candidate | 4.000, also with a dead layer (bench `test=workload`, RTL) | same RTL and cycle counts |
| Per-layer step | at most 16 cycles | 16 (every bench run) | same |
| Seed to track | at most 140 cycles | 137, also with a dead layer (bench `test=latency`) | same |
| Hit budget (no target) | | about 72 hits for 64 seeds at 4.000 (`make bench-noise`, release 1.1) | same in cycles |
| Engine size | about 16,500 cells (first plan) | 22,349 cells synthesized, 672 spare of 29,227 placed (R11) | 22,725, 672 spare of 29,134 placed (R12) |
| Top's own size | about 12,000 cells (first plan) | 17,864 cells synthesized (R13) | 17,918 (R14) |
| Spare groups | every logic cell within 150 um of one | 48 engine (2.3%), 153 top (8.0%), worst reach 127.3 and 136.3 um (floorplan check) | 48 engine (2.3%), 152 top (8.1%), worst 127.0 and 139.4 um |
| Spare share | 1.5% to 4% of each level's cells | engine met; top 8.0%, open | engine met; top 8.1%, open |
| Engine outline | 52% at the floorplan, at most 1,740,000 um2 | 51.9% before spares, 1,738,438 um2 (floorplan check, R11) | same outline (R12) |
| Top outline | 1.5:1, channels at most 25 um, at most 11,000,000 um2 | 1.500, 20.16 um, 10,744,354 um2 (R13) | the same die and pins (R14, floorplan check) |
| Layers | Metal1 to Metal5 signals; TopMetal1 engine grid, TopMetal2 top grid | as specified (R11, R13) | as specified (R12, R14) |
| Static IR drop | 2.5% a rail: 1.5% engine, 1.0% top | 0.077% engine, 0.089% top (R11, R13) | 0.063% engine, 0.114% top (R12, R14) |
| Power on the workload | | 32.6 mW engine, 172.1 mW top with its engines (R11, R13) | 35.5 mW engine, 186.0 mW top (R12, R14) |
| sky130 netlist | passes the same testbench | 12 of 12 runs, same figures, 75,545 cells (`tests/gates/sky130`) | one RTL for both grades |
| Record count (2.1) | in metal only, no cell changed, Via3 and above unchanged | 57 spares, 82 nets rerouted, setup +0.387 ns, hold +0.119 ns, 0 cells added, removed, moved or resized (R19) | 57 spares, 82 nets, setup +0.312 ns, hold +0.112 ns (R20) |
| Sign-off | SIGNOFF PASS at both levels | engine PASS, top PASS, both at the release bars (R11, R13; 2.0.1: R15, R17; 2.1: R21, R23, ECO top R19) | engine PASS, top PASS, both at the release bars (R12, R14; 2.0.1: R16, R18; 2.1: R22, R24, ECO top R20) |

The comparison of each level and grade with release 1.2 (timing, cells,
utilization, power, drop, hold cells, wire length and routing) is in
`runs/release20.rst`.

What is closed and what is open:

* Closed in 2.0: the dead layers in the RTL of both grades; every bench
  case of 1.1 and ECO 1 within 12 runs; mutant draws 1 to 3 at both levels;
  spare groups at both levels and grades with the reach, mix, ties, clocks
  and chains held by the floorplan check (seen to fail on a removed group
  and on a floating input); the 150 MHz top's smallest margin, +0.115 ns in
  1.2, is now +0.310 ns.
* Closed in 2.0.1: the failing assertion under long stalls, which was the
  assertion's fault and not the logic's (`runs/track_order.rst`); the
  stall runs with two events queued; tests for the two top mutant
  survivors that release 2.0 left (top draw 2, 106, and top draw 3, 0) and
  for a new survivor of engine draw 2 (`runs/bench201.rst`).
* Closed in 2.1: the record count in the end word, made in metal only in
  both grades and signed off at the release bars (R19, R20).
* Open: the reach of ECO 2's selects and scan links (up to 886 um against
  150 um, every path through them met; `signoff/pending`). The top's spare share (8.0% and 8.1% against 4%, rows of
  `signoff/pending`, three attempts in `runs/release20.rst`). A bound of
  five waiting contexts is argued, not proved (`runs/bench20.rst`), and so
  is the drain bound after a stall, which lies about 2.5 times above the
  longest drain measured. A spare gate at the reach needs 0.7 to 1.3 ns of
  slack, so paths below that, the
  150 MHz engine's step recursion and the top's paths across the die among
  them, cannot take a spare (specification, section Spare cells). The
  spares add about 5% of power, because their flip-flops are clocked every
  cycle.
* Carried over: events with more than about 72 hits for 64 seeds slow the
  block below one candidate every 4 cycles (review row R24). Engine
  equivalence leaves 404 of 14,363 points to random cycles. Engine
  synthesis lists every RTL file as an input. The frozen check's `tool:`
  rows of release 1.2 left with ECO 1; sign-off 1.6d still stops the same
  way on them (tried again on release 1.2's build).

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
| sky130, whole block synthesized flat | 75,545 (release 2.0; 74,823 in 1.1) |
| sky130, each level synthesized alone, summed | 74,467 (release 1.1) |
| IHP, engine (each of four) | 22,349 |
| IHP, top's own | 17,864 |
| IHP, both levels summed | 107,260 |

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
it, and which views change between 1.2 and 2.0.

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
    make check-release20-build  # netlists and routed DEFs against release 2.0's (also GRADE=150)
    make signoff         # both levels of both grades from RTL to sign-off, with every check

Every layout target builds the 137.5 MHz grade in `build/`. Add
`GRADE=150` for the 150 MHz grade, which builds in `build/grade150/` and is
signed off by `signoff/engine150.toml` and `signoff/tracker150.toml`. The
grade sets the variable `CORE_GRADE`, from which the constraints take the
core period and the bounds derived from it (`constraints/core_clock.tcl`).

`make test` runs the unit benches, the sign-off command's function checks
with coverage and mutants for both levels of both grades, the engine
through global placement with its spare groups, its equivalence check, the
floorplan check and its bad cases (also those of the spare groups), and the
early sign-off of both levels of both grades. It ends with a line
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
