# Sardinella-GE gather engine

`gather_engine` is the hash-coalescing gather engine of a CXL memory-expansion controller, one
engine per DDR5 channel. The host streams lists of 32-bit indices in, the engine turns each index
into a 64-byte line read, merges indices that fall in a line already being fetched, and returns the
elements densely packed and in index order. It is one flat ASAP7 block with a memory clock (mclk), a
1.2 GHz fabric clock (fclk) and a 100 MHz register clock (rclk), ten SRAM macros, and an L-shaped
outline around the controller's command scheduler. The part serves DDR5-8000 channels with mclk at
1.0 GHz. The grade and its derivative serve DDR5-8800 channels with mclk at 1.1 GHz, in the same L
with the same pins.

![Routed layout of release 1.1, the base of release 1.3's metal-only change](runs/final_layout.png)

## Levels that ship

| level | block | release | commit | sign-off run | DEF MD5 | limits | sign-off configuration |
|---|---|---|---|---|---|---|---|
| part | `gather_engine` | 1.3 | 4154f00 | signoff-7, and again in signoff-8 with the same DEF | 656b1b5c4bbb741563308b12df035eb6 | [gather_engine.limits.toml](signoff/gather_engine.limits.toml) | [gather_engine_13.toml](signoff/gather_engine_13.toml) |
| grade | `gather_engine_8800` | 1.4 | 6ca47b9 | signoff-8 | 26fa6fff19349707641a982a9e90e773 | [gather_engine_8800.limits.toml](signoff/gather_engine_8800.limits.toml) | [gather_engine_8800.toml](signoff/gather_engine_8800.toml) |
| derivative | `gather_engine_8800_tp` | 1.5 | 0f49339 | signoff-9 | bdc08231cb1132802b3c770b7fe7b9df | [gather_engine_8800_tp.limits.toml](signoff/gather_engine_8800_tp.limits.toml) | [gather_engine_8800_tp.toml](signoff/gather_engine_8800_tp.toml) |

The part is release 1.1's routed database with a metal-only change. Release 1.1 added the read-only
bit `STATUS[6]` `idle` as an ECO of release 1.0's layout, and release 1.3 adds `STATUS[7]`
`miss_held` and `ID` revision `32'h5347_0003` (Gather engine interface, sections STATUS.idle and
STATUS.miss_held). Only M2 to M4 and the vias V1 to V3 differ from release 1.1. Run signoff-7 gave
SIGNOFF PASS for it with every own check passing, and run signoff-8 held its DEF to signoff-7's
digest and passed it again.

The grade is the part's function for DDR5-8800 channels (Gather engine specification, section Speed
grade DDR5-8800). mclk runs at 1,100 MHz (0.909 ns), fclk and rclk are unchanged, and 364 ps of each
memory port period is left to the controller. It keeps the part's L, pins, memories, offset groups
and scan, but has a layout of its own from synthesis of the release 1.4 RTL. That RTL is release
1.3's with power recovery: a clock gate on each of the 18 memory clock pins, a held probe that keeps
its read data, and register clock gates. Run signoff-8 gave SIGNOFF PASS for it at 57.7 mW against
the controller's 80 mW and a sustained rate of 706 against 700, with every own check passing.

The derivative is the grade with a two-port waiter memory in each pair. Each is the kit's 128x64
register file (`fakeregfile_128x64`), the macro of the tables and the reorder buffer, so all ten
memories are two-port and a walk reads on a port of its own. The grade's sustained rate is held near
706 by the single waiter port that the walk and both banks' appends share (Gather engine
specification, section Throughput). The derivative's limits are the grade's with the sustained rate
at 850 or more and 2.75 mW stated for each of its ten memories, and power stays at 80 mW or less.
Release 1.5 is declared at commit 0f49339, whose clean `make signoff` is run signoff-9
([run record signoff-9](runs/signoff-9.rst)). It held the DEFs of releases 1.0, 1.1, 1.3 and 1.4 to
their digests, gave SIGNOFF PASS for the part, the grade and the derivative, and every own check of
the part and the grade passed. The derivative sustains 945 elements per 1,000 cycles at 68.2 mW. One
of its own checks failed, the timing models within 1.0 ps of static timing, by up to 1.74 ps at two
output ports (row tp-liberty-arcs), so make exited with an error and the derivative is not fully
signed off. The cause is known and a fix was shown on a copy of its database (section What is open).

What changed in each release, with the tables and pictures of each sign-off run, is in the
[Gather engine release notes](doc/release_notes.rst). RTL freeze was declared at commit 96cb74d, and
the changes after it are a miss-queue fix in release 1.0 and those of releases 1.1, 1.3 and 1.4.

![Routed layout of the DDR5-8800 grade in release 1.4](runs/final_8800.png)

## Targets and results

The limits are the specification's, and each level's limits file holds them for sign-off. The part's
and the grade's columns come from run signoff-8, and the part's figures equal signoff-7's, since its
DEF is the same. Run signoff-9 signed both off again on the same DEFs and recorded the same figures.
The derivative's column comes from run signoff-9.

| target (specification) | limit | part, release 1.3 (signoff-8) | grade, release 1.4 (signoff-8) | derivative, release 1.5 (signoff-9) |
|---|---|---|---|---|
| mclk period | 1.0 ns (part), 0.909 ns (grade, derivative) | 1.0 ns | 0.909 ns | 0.909 ns |
| setup, func mode, SS / TT / FF | no negative slack | +42.4 / +175.0 / +222.7 ps | +39.6 / +158.8 / +215.2 ps | +27.0 / +166.6 / +217.6 ps |
| hold, func mode, SS / TT / FF | no negative slack | +17.1 / +14.9 / +6.8 ps | +11.4 / +11.4 / +8.9 ps | +20.5 / +15.0 / +5.4 ps |
| hold, shift mode, SS / TT / FF | no negative slack | +17.1 / +10.8 / +3.3 ps | +11.4 / +11.4 / +8.9 ps | +20.5 / +15.0 / +5.4 ps |
| port budgets: memory, fabric, register (ps) | 400/400 (part) or 364/364 (grade, derivative), 420/380, 5000/4500 from the mean clock arrival | met (sdc and slack checks pass in both modes) | met | met |
| mclk insertion at every sink, SS | at most 350 ps | 242.2 to 258.4 ps at the flops, 172.5 to 200.9 ps at the memories | 259.3 to 301.6 ps at the flops, 215.6 to 242.5 ps at the memories (fclk reads 296.9 to 298.8 ps) | 250.2 to 301.8 ps at the flops, 208.4 to 261.0 ps at the memories (fclk reads 296.3 to 297.4 ps) |
| skew within a sink group | at most 80 ps | 16.2 ps (mclk flops), 18.7 ps at most in an offset group | 42.3 ps (mclk flops), 3.1 ps at most in an offset group | 51.6 ps (mclk flops), 2.6 ps at most in an offset group |
| clock offsets, achieved against intent at SS | within 25 ps | -18.7 to +9.7 ps at all 18 memory clock pins ([Measured clock offsets](doc/offsets.rst)) | -3.7 to +3.6 ps ([Measured clock offsets of the DDR5-8800 grade](doc/offsets_8800.rst)) | within 5.4 ps at all 20 memory clock pins ([Measured clock offsets of the derivative](doc/offsets_8800_tp.rst)) |
| hold buffers, share of standard-cell area | under 8% | 1.85% (2,123 buffers, 174.1 um2) | 2.50% (3,054 buffers, 240.1 um2) | 2.66% (3,295 buffers, 257.1 um2) |
| SLVT cells | at most 28% | 2.06% (1,222 of 59,431 cells) | 3.85% (2,327 of 60,468 cells) | 4.18% (2,532 of 60,533 cells) |
| static IR drop, worst rail | at most 3%, with 2.5 and 2.0 mW a memory (part), 2.75 and 2.2 mW (grade), 2.75 mW for each of ten (derivative) | 1.82% | 1.14% | 1.34% |
| routing layers | M1 to M7 | M1 to M7, routing check passes, the change uses M2 to M4 | the same | M1 to M7 |
| router violations, DRC beyond a stock block, LVS | none | 0, 0, clean | 0, 0, clean | 0, 0, clean |
| die area (outline goal) | at most 30,240 um2 | 30,046.8 um2, the 173.34 um square whose north-east quarter is the notch (the L itself is 22,535.1 um2) | the same L, frozen | the same L, frozen |
| starting utilization of the L | 52% | 51.9% at the floorplan of release 1.0, 55.4% routed | 56.3% routed | 56.0% routed |
| cells | about 50,000 placed | 59,431 placed (`MISS_DEPTH` 16), as release 1.1, of which 660 are spare and tie cells and 6 spares are in use, and 51,177 after synthesis of the 1.3 RTL, the change's reference | 50,504 after synthesis at 0.909 ns, 60,468 placed, of which 660 are spare and tie cells | 50,314 after synthesis at 0.909 ns, 60,533 placed, of which 660 are spare and tie cells |
| peak indices in, per 1000 mclk cycles | at least 2000 | 2000 | 2000 | 2000 |
| peak elements out, per 1000 mclk cycles | at least 2000 | 2000 | 2000 | 2000 |
| sustained elements, per 1000 mclk cycles | no limit (part), at least 700 (grade), at least 850 (derivative) | 697 | 706 | 945 |
| coverage, lines / branches | at least 90% | 99.1% / 99.0% | 99.1% / 99.0% | 99.6% / 99.2% |
| mutants caught, all modules / control | at least 26 of 30 / 14 of 20 | 29 of 30 / 17 of 20 | 28 of 30 / 16 of 20 (the new survivors are caught by own tests, section What is open) | 26 of 30 / 16 of 20 (five survivors are caught by own checks, section What is open) |
| power at the workload, TT | no limit (part), at most 80 mW (grade, derivative) | 95.2 mW, of which 76.0 mW is the memories' stated power | 57.7 mW, of which 26.4 mW is the memories' stated power and 16.3 mW their clock pins | 68.2 mW, of which 27.5 mW is the memories' stated power and 23.6 mW their clock pins |
| standard-cell leakage, SS | reported | 0.219 mW, as release 1.1, whose cells it keeps (`make release-vt-cost` on signoff-6's database) | 0.336 mW (`make grade-vt-cost` on the working tree's database, whose DEF equals signoff-8's, and 0.254 mW in release 1.3's grade) | 0.360 mW (`make tp-vt-cost` on the working tree's database, whose DEF equals signoff-9's) |

### What sign-off closed

For release 1.3's part, signoff-8 closed what signoff-7 did:

- setup and hold in both modes at every corner, and the port budgets
- the layout checks (placement, grid, memories, routing, DRC, LVS, power, static drop, clocks)
- the frozen checks against release 1.1 (ports, pins, pin order, outline, base layers, clock tree,
  and the layers V4 to M9, V9 and Pad)
- the crossings, equivalence of the layout with the 1.3 netlist and RTL, and gate-level simulation
- the bench with its throughput goals, coverage and mutants
- the project's own checks: the digests of releases 1.0, 1.1 and 1.3, insertion, skew, offsets,
  hold-buffer share, SLVT share, utilization of the L, scan shift through all eight chains, the
  hand-off views (nothing of the block in the notch, timing models against the routed layout,
  stand-alone constraints, the spare list with its used spares), the four-state reset check, the
  testbench at miss-queue depths 16, 32 and 40 with the hold point of each, the broken copies of
  the held round, and the worst paths and changed masks against release 1.1

For the DDR5-8800 grade of release 1.4, signoff-8 closed the same sign-off checks, with its ports,
pins, pin order and outline frozen against release 1.1, `power_mw` at 57.7 against 80, the
sustained rate at 706 against 700, and equivalence of the final layout with the 1.4 RTL. Its own
checks passed too:

- the layout checks with its constraints and offset table, and both timing models within 1.0 ps of
  static timing of the routed layout on every arc
- its floorplan against release 1.0, and the constraints of its tree and global-route stages
- the four-state check, depth runs, broken idle copies (release 1.3 versions of the three locked
  copies that no longer apply) and fabric margin at its periods
- its worst paths against sign-off's in both modes (12 of 12 listed paths)
- the broken copies of the power RTL, the gates' workload duty, the reorder buffer's ring bench, the
  held-probe comparison and the power table
- the 18 memory clock pins' insertion, intents, table skew and enable paths

For the derivative of release 1.5, signoff-9 closed the same sign-off checks, with its ports,
pins, pin order and outline frozen against release 1.1, `power_mw` at 68.2 against 80, the
sustained rate at 945 against 850, and equivalence of the final layout with the 1.5 RTL. Its bench,
gate-level runs, coverage and mutants used the register file model that returns random data for a
row read as it is written. Its own checks passed but one:

- the layout checks with its constraints and offset table passed but the timing models, which are
  up to 1.74 ps off static timing at the late arcs of `mem_req_valid` and `mem_rsp_ready` against
  the check's 1.0 ps (row tp-liberty-arcs, section What is open)
- its floorplan against release 1.0 (memories held to their places with their own LEFs), and the
  constraints of its tree and global-route stages
- the four-state check, depth runs with the hold point of each, broken idle copies and fabric
  margin at its periods
- its worst paths against sign-off's in both modes (11 of 11 listed paths)
- the broken copies of the waiter store and walker, with the plain model and with the random-data
  model, the 20 gates' workload duty counted at the gate cells' pins, the walk-drop check, the
  reorder buffer's ring bench, the held-probe comparison of banks 1 and 0 with release 1.3's, the
  register port's reset bench and the power table
- the 20 memory clock pins' insertion, intents, read-to-write skew, enable paths and loops

## Building

Each level is built from a clean checkout with the tools below. `build/` may be a link to a cache
folder. A stage is redone when the content of its inputs changes, not their dates.

`make signoff` checks the DEF digests of releases 1.0, 1.1 and 1.3 and of the release 1.4 grade
(26fa6fff19349707641a982a9e90e773, signoff-8), and then signs off release 1.3's part, the release
1.4 grade and the release 1.5 derivative side by side, each sign-off run followed by that level's own
checks in a log of its own under `build/signoff/logs/`. `make signoff-1.4` signs off the part and the
grade alone, one after the other, as `make signoff` did in signoff-8. Both fail at the end if any step
failed, and `SIGNOFF_ARGS` passes options to each sign-off run (default `-j 4`).

| command | what it does |
|---|---|
| `make` | release 1.0's database and views, release 1.1's (the patched sources, their synthesis, the patch, the timing ECO and the hand-off views under `build/release-1.1/final/`), release 1.3's metal-only change and its views under `build/release-1.3/final/`, then the DDR5-8800 grade's layout and views under `build/gather_engine_8800/final/`, and the derivative's under `build/gather_engine_8800_tp/final/`. The views are the GDS, LEF, Liberty per corner, netlist with its scan chains, SPEF per corner, stand-alone SDC for both modes and the spare list with its picture |
| `make signoff` | the four digest checks, then the whole sign-off runs of the part, the grade and the derivative side by side, each with its own checks (`make signoff-part`, `signoff-grade`, `signoff-tp`) |
| `make signoff-1.4` | the digest checks of releases 1.0, 1.1 and 1.3, the whole sign-off run of release 1.3's part (`signoff/gather_engine_13.toml`) and its own checks on the layout (`make metal13-checks`, including the views and the spare list), the four-state reset check and the testbench at miss-queue depths 16, 32 and 40 on the 1.3 sources with the hold point of each depth, the broken copies of the held round, the worst paths against release 1.1 and the mask report, then the whole sign-off run of the DDR5-8800 grade (`signoff/gather_engine_8800.toml`) and its own checks (`make grade-signoff-checks`) |
| `make signoff-1.1` | release 1.1's sign-off run of `signoff/gather_engine_eco.toml` with its own checks, as in signoff-4 to signoff-6 |
| `make signoff-1.0` | the release 1.0 sign-off run of `signoff/gather_engine.toml` with its own checks, on the base |
| `make model` | the two protocol models (outside CI) |
| `make bench` | the testbench's twelve runs on the release 1.3 sources through sign-off |
| `bash .ci/run` | the landing checks, which are the test command |

### The part

The committed sources are release 1.0, and the part is built on them in three steps. `make final`
builds release 1.0's routed database under `build/gather_engine/final/`. Release 1.1 is built on it
under `build/release-1.1/`, and release 1.3's part on release 1.1's under `build/release-1.3/`.
`make base-check`, `make release11-check` and `make release13-check` hold the three DEFs to the
digests of signoff-3, signoff-4 and signoff-7 (`eco/base.md5`, `eco/release-1.1.md5`,
`eco/release-1.3.md5`). The hand-off views are described in Gather engine integration notes, section
Hand-off views.

| command | what it does |
|---|---|
| `make release13-src`, `make release13-synth` | the 1.3 source copy and its synthesis, the reference of the metal-only change |
| `make metal13`, `make metal13-final`, `make metal13-views` | the metal-only change on release 1.1's database, its final folder and its views |
| `make metal13-paths`, `make metal13-masks`, `make metal13-terms` | the worst paths of each clock and mode with `miss_hold`'s bank paths and the new read-data paths, release 1.1 against 1.3, the masks that differ between the two GDS files, and release 1.1's read-data terms on reads of ID and STATUS |
| `make release13-depths`, `make release13-xcheck`, `make miss-held-copies` | the testbench at three miss-queue depths with each depth's hold point, the four-state check, and every run on each broken copy of the held round in `tests/cases/miss_held_copies.txt` |
| `make release13-check` | release 1.3's part DEF against signoff-7's digest (`release13-check-bad` must fail on a moved spare) |
| `make patch`, `make release-eco` | release 1.1's functional patch alone, or with the timing ECO after it |
| `make release-paths` | the worst paths of each clock and mode, base against release 1.1 |
| `make release-offset-table RUN=NAME` | writes `doc/offsets.rst` from the release 1.1 database |
| `make idle-copies` | the testbench's twelve runs in the simulator on each broken copy of the release 1.1 RTL in `tests/cases/idle_copies.txt` and on the unbroken one. `PERIOD_NS`, `FCLK_PERIOD_NS` and `RCLK_PERIOD_NS` set the clock periods of every run |

### The grade

The release 1.4 sources are release 1.3's with `eco/release-1.4.patch`, made under
`build/release-1.4/src/` by `make release14-src`. The grade is laid out from them under
`build/gather_engine_8800/`.

| command | what it does |
|---|---|
| `make grade-final`, `make grade-views` | the DDR5-8800 grade: its design file, synthesis of the 1.4 RTL at 0.909 ns, release 1.0's floorplan with the bank regions, the memory clock gates fixed beside their pins, placement, scan, trees, spares, routing, timing ECO, GDS and the hand-off views under `build/gather_engine_8800/final/` |
| `make grade-signoff-checks` | the grade's own checks: the layout checks of release 1.0 with the grade's constraints and offset table, its floorplan against release 1.0, the constraints saved by its stages, the four-state check, depth runs and broken idle copies at its periods (`eco/idle_copies_1.3.txt` beside the locked list), the fabric margin run, the worst-path comparison with sign-off (12 of its 12 listed paths), the broken copies of the power RTL (`eco/copies_1.4.txt`), the gates' workload duty against `eco/duty_1.4.txt`, the reorder buffer's ring bench, the held-probe comparison of the bank pipeline with release 1.3's, the power table by unit and kind, and the memory clock pins' insertion, intents, table skew and enable paths |
| `make grade-duty`, `make grade-duty-14` | the duty of each memory clock pin's enables and of its gate's enable in the workload window, on release 1.3's sources (gates worked out from its signals) and on release 1.4's |
| `make grade-power-table` | sign-off's per-instance power of the grade summed by unit and kind, held to sign-off's figures |
| `make grade-memory-clocks-stages`, `make grade-memory-clocks-before` | the memory clock and enable-path report at placement and global route, and on release 1.3's grade |
| `make grade-gate-picture` | `runs/gates_8800.png`, the final grade with its 18 memory clock gates |
| `make grade-timing grade-checks grade-repair grade-vt-cost grade-early grade-region-fill` | the grade's endpoint tables at placement and global route with their classes and the bank places, the trial repair by sizing and Vt, the leakage cost of the final layout's Vt changes, early sign-off on the placed DEF, and the cells and fill of each bank strip |
| `make grade-offset-table RUN=NAME`, `make grade-final-picture grade-spare-picture` | writes `doc/offsets_8800.rst` from the grade's database, and its pictures |

Earlier levels of the grade build at their own commits (Gather engine release notes, sections
Release 1.3 and Release 1.2).

### The derivative

The release 1.5 sources are release 1.4's with `eco/release-1.5.patch`, made under
`build/release-1.5/src/` by `make release15-src`. The derivative is laid out from them under
`build/gather_engine_8800_tp/`. Each `make tp-NAME` runs the grade's `grade-NAME` with the
derivative's folder, limits, constraints, offset table, flow settings and sources.

| command | what it does |
|---|---|
| `make tp-final`, `make tp-views` | the derivative: its design file, synthesis of the 1.5 RTL at 0.909 ns, the grade's floorplan with each memory found by its instance name, placement, scan, trees, spares, routing, timing ECO, GDS and the hand-off views under `build/gather_engine_8800_tp/final/` |
| `make tp-signoff` | the derivative's whole sign-off run (`signoff/gather_engine_8800_tp.toml`), whose bench, gate-level runs, coverage and mutants take the register file model that returns random data for a row read as it is written |
| `make tp-signoff-checks` | the derivative's own checks: the grade's (`TP_OWN_CHECKS`) on its sources and layout, with its broken copies (`eco/copies_1.5.txt`, and `eco/copies_random_1.5.txt` with the random-data model), the 20 gates' duty against `eco/duty_1.5.txt` counted at the gate cells' pins, the walk-drop check, bank 0's held-probe comparison and the register port's reset bench |
| `make throughput-trace-levels` | the workload traced on the grade, the derivative with the second port alone and with the turn-around, in the simulator at the grade's periods |
| `make tp-collide-bench`, `make tp-collide-bench-bad` | the derivative's twelve testbench runs with the random-data register file model, and the walker that keeps a colliding read failing with it |
| `make tp-memory-clocks`, `make tp-gate-picture`, `make tp-congestion-map CONGESTION_RUN=NAME` | the 20 memory clock pins' insertion, intents, read-to-write skew, enable paths, loops and element paths, the picture of the 20 gates, and the global route's congestion picture |
| `make tp-offset-table RUN=NAME` | writes `doc/offsets_8800_tp.rst` from the derivative's database |
| `make release14-check` | the grade's DEF against signoff-8's digest (`release14-check-bad` must fail on a moved gate) |

## Tools

The project needs the sign-off command, `signoff` (version 1.6d), whose whole run is the sign-off,
and the team's own synthesis, layout, simulation and equivalence tools. Those are listed with their
versions and the step each runs in the notes of the tools folder, [Tools](tools/README.rst). The
project also uses OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys,
Verilator, KLayout with its Python module (`PYTHON_EXE`), Python 3 with NumPy, `patch` and, for
`make model` only, the Debian package rumur.

## Landing checks

`.ci/run` is the test command. It makes the release 1.1, 1.3, 1.4 and 1.5 sources once and then
runs two sides at the same time:

- the RTL step with 12 cores: sign-off on release 1.3's RTL of the part, then on the release 1.4
  RTL of the DDR5-8800 grade and on the release 1.5 RTL of the derivative at the grade's periods
  (lock, design, bench, coverage and mutants), so the assertions of the gates and of the waiter
  store run in all twelve bench runs of each
- the flow steps, one after another at the flow's 8 threads:
  - the release 1.3 synthesis with its equivalence proof
  - on the base, the flow through global placement with its checks for unconstrained endpoints,
    constraints that match nothing, illegal macros and open supply pins, the equivalence proof of
    the placed netlist against the RTL, the early sign-off run on the placed DEF, and the floorplan
    and scan target check with its expected failure on a broken copy
  - release 1.1's DEF rebuilt from release 1.0 through its patch and timing ECO and held to its
    digest
  - for the DDR5-8800 grade, the synthesis of the 1.4 RTL, its flow through global placement with
    the same placement checks, the early sign-off run on its placed DEF, and its floorplan, scan and
    bank targets, with its floorplan held to release 1.0's placed DEF
  - the same four steps for the derivative on the release 1.5 RTL

Each step prints its verdict and time, the RTL step also the time of each simulator build, and the
run ends with a table of step times and the line `ci: N passed, N failed in N s`. It fails if any
step fails. At commit 3682239, which adds only records, documents and one pending row to signoff-9's commit, on a
fresh clone with an empty HOME, it gave 16 passed, 0 failed in 873 s. The RTL step took 871 s with
the derivative's RTL added, and the flow steps beside it ended after 737 s (16 passed in 883 s at
0cc0072). Nothing was dropped to fit.
The metal-only change itself, the layouts past global placement and the whole sign-off runs are left
to `make signoff`. The landing checks' figures at earlier releases are in the release notes.

## What is open

The open rows stand in [signoff/pending](signoff/pending), each with its reason. One is an own
check of the derivative:

| row | what is open |
|---|---|
| tp-liberty-arcs | the derivative's timing models are up to 1.74 ps (SS) and 1.27 ps (FF) off static timing at the late arcs of `mem_req_valid` and `mem_rsp_ready`, against the check's 1.0 ps. Static timing takes the slew of the constant `scan_mode` net into a disabled arc of the mclk reset synchronizer's bypass, and the model writer does not. A buffer on that net closed it on a copy of the database ([run record liberty-arcs-1.5](runs/liberty-arcs-1.5.rst)), but the derivative's flow does not place it yet |

The others are the testbench's limits:

| row | what the testbench leaves open |
|---|---|
| bench-peak-at-ports | the peaks are counted at `fab_idx` and `fab_out`, not at dispatch and the reorder writes, in 32-cycle windows anchored at a transfer with the index FIFO full |
| bench-same-cycle-cases | a `CTX_PUSH` that meets a pop, and a STATUS clear in the cycle its bit is set again, cannot be aimed at from the ports, so those outcomes are unchecked |
| bench-counters-in-traffic | counters read while lists run are held only to their earlier reads and to the traffic sent so far, with no lower bound, and `COLLISION_COUNT` is never compared with a model |
| bench-reset-margins | the index port's reopening after a flush is bounded only by STATUS reads, a data beat after `mrst_n` is judged from the fifth fclk edge, and a `reg_ack` rise in `mrst_n` from the fourth rclk edge |
| bench-two-state | the bench runs in two states, and the four-state check never runs resets together, scan mode, a full miss queue, a full reorder window or long waiter chains |
| bench-miss-depth | the depth runs at 32 and 40 go only in the simulator at one seed, their grouping rounds never fill or hold the queue, and the sign-off bench checks miss_held against the first held allocation, not the number |
| bench-idle-bounds | an idle that changes up to about 1 ns outside its bound can pass |
| bench-idle-resets | STATUS reads within three rclk cycles of a reset edge are held only to the fields of their own cycle |
| bench-fixed-offsets | the bench's clock phases, reset offsets and the controller model's return delay are fixed, so they stay valid only while each is shorter than its clock's cycle |
| bench-clock-rounding | the simulator rounds each half period to 1 ps, so the grade's mclk runs at 0.910 ns |
| bench-grade-fabric-margin | only the fabric-margin run sees a fabric that idles, and no run shows the fabric rate at which the peaks are lost |

Beyond them, these weaknesses are known:

- idle sees an output beat leave when the drain reads it, so while `fab_out_ready` holds them back up
  to three beats can still wait with idle at 1. Seeing them would take a new synchronizer, which an
  ECO without new registers cannot add. The interface says so.
- miss_held is live, not sticky, because the spare flops of release 1.1 have no scan input and no
  reset, and a flop outside the chains would break full scan. The grade's spares are scan flops.
- The sign-off bench checks miss_held against the first held allocation of its own run, and only
  the depth runs, in the simulator at one seed, hold the line that sets it to 15, 31 and 39.
- The sustained rate of the part and the grade is short of the plan's near one element per cycle,
  because walks and appends share the single waiter port of each pair (Gather engine
  specification, section Throughput). The derivative sustains 945 on sign-off's workload, but the
  simulator's draws of the same workload, with 54% of their elements on one-waiter lines against
  about 43%, give it only 754 to 788 at seeds 1 to 3 ([run record throughput-1.5](runs/throughput-1.5.rst)).
  The return path limits it there, and a third line register per walker was not added.
- The derivative's own checks catch five of its seven surviving mutants (the design review,
  section Surviving mutants of the derivative), but sign-off counts only benches of the top, so it
  reads 26 of 30 and 16 of 20. Mutant 98, which the review had taken to change no output, does
  change one when a write waits through a core reset and `rrst_n` falls soon after. The register
  port's reset bench that catches it runs among the derivative's own checks only, though the
  register port is the same at every level.
- The derivative's element path from the waiter read data to the reorder write register keeps
  +34.3 and +35.0 ps routed in the development run tp-d, the least of any path out of the arms,
  and the south arm's sides lie 12.8 ps apart ([run record layout-8800-1.5](runs/layout-8800-1.5.rst)).
  Its worst hold is +5.4 ps at FF.
- The derivative's waiter write gate opens on a bank's grant, about 30 points of the cycles more
  often than the memory writes.
- Global routing of the derivative ended with 2,424 to 2,844 tracks of overflow on the bank strips,
  as the grade's did, and detailed routing was started with it and ended clean.
- The source copies of releases 1.4 and 1.5 take `signoff/` with the rest, so an edit of
  `signoff/pending` makes them again at the next make of a grade or derivative target. No such make
  may run in a build folder while a sign-off run reads it.
- The four mutants of the part that survive change no output, and the design review gives the
  argument for each. On the grade's 1.4 RTL two more survive, both in the new logic. A beat group's
  clear value with bit 2 inverted is caught by the reorder buffer's ring bench
  (`make grade-reorder-wrap`). Bank 3's table write gate held open costs power only and is caught
  by the gates' duty bound (`make grade-duty-14`). Sign-off counts neither, since it takes only
  benches of the top at a release, so the grade reads 28 of 30 and 16 of 20.
- The memory model charges each clock edge whatever the enables, so most of the grade's saving is
  the model's clock-pin energy. A compiled memory draws far less on a cycle with its enables low.
  The memories' bus pins carry 1.37 mW of Liberty energy that sign-off does not charge.
- Sign-off takes the power activity from a workload on the final netlist that sustains 690
  elements per 1,000 cycles, and the sustained limit is judged on the RTL bench's 706. The duty runs
  go in the simulator, whose random lists sustain 622. A hand-built Verilator copy of the duty run
  gave sign-off's window and 706, with duties within about 8 points of the simulator's
  ([run record power-1.4](runs/power-1.4.rst)). The duty bound holds one seed and one window to 1.0 point,
  a judgement.
- A held probe keeps its read data while its table's read clock is gated, and a walk keeps its next
  pointer while the waiter memory's is. Both rely on a memory that holds its read data across
  cycles without a read, as the memory model does (Gather engine integration notes).
- The held-probe comparison is a unit bench of one bank with random grants and holds, not the
  arbiter's or the miss queue's. The copy without the flush term and without its assertion makes
  freset and resets_min stall, where the review expected wrong data first.
- The reorder reads' offset is +20 ps, not 0. Behind their gates the earliest fclk tap below the
  root reaches them about 25 ps late ([run record layout-8800-1.4](runs/layout-8800-1.4.rst)).
- The register gates spread the mclk flops' arrivals to 42.3 ps of skew (27.9 in release 1.3's
  grade), within the 80 ps limit.
- The offset hooks find a memory's gate as the ICG that drives its clock pin's net. A gate with a
  clock buffer after it would not be recognised.
- The placed size is 59,431 cells for the part and 60,468 for the grade against the first estimate
  of 50,000, at the smallest accepted `MISS_DEPTH`.
- Release 1.3's worst setup path lost 1.9 ps to coupling with the new wires, by the parasitics'
  totals and not wire by wire ([run record eco-1.3](runs/eco-1.3.rst)).
- Sign-off's drc samples 65 of the die's 324 windows, and nothing made sure that the windows of the
  part's change were among them.
- The grade's global routing found 2,451 tracks of overflow along the bank strips, all on edges with
  free tracks, and detailed routing and DRC are clean.
- The own worst-path comparison only fails where own timing reads optimistic. It read up to 8.7 ps
  below sign-off on signoff-7's grade ([run record grade-paths-7](runs/grade-paths-7.rst)).
- The grade's make rules run release 1.0's layout rules in a second make. A fault of that scheme,
  mended in commit 4d2cc8a, let the makes of the grade's checks lay out the release 1.0 netlist in
  the grade's folder, and spoiled two of the development runs ([run record layout-8800](runs/layout-8800.rst)).
- 1,591 endpoints of release 1.0 lost more than 5 ps in release 1.1 by the project's own timing of
  both layouts, most of them behind a register whose output the new cones read.
  [Run record eco-1.1](runs/eco-1.1.rst) puts each down to its cause, and the least slack left among them
  is +27.0 ps.

## Documents

- `doc/specification.rst`: the design, with its floorplan, clocking, sizes and margins
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/integration.rst`: the hand-off views, the spare cells and the chip team's duties
- `doc/release_notes.rst`: each release with what changed, its sign-off run and that run's figures
- `doc/offsets.rst`, `doc/offsets_8800.rst`: every intended clock offset of release 1.1 and of the
  DDR5-8800 grade with its measured arrival and its cost (generated)
- `doc/design_review.rst`: review findings, their fixes and the runs that cover them
- `doc/models.rst`: the protocol models of the bank pipeline and the message flow
- `runs/`: the table of runs and a record of each run that decided something
- `tools/README.rst`: the team's tools, their versions and the step each runs
