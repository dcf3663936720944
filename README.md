# Sardinella-GE gather engine

`gather_engine` is the hash-coalescing gather engine of a CXL memory-expansion controller, one
engine per DDR5 channel. The host streams lists of 32-bit indices in, the engine turns each index
into a 64-byte line read, merges indices that fall in a line already being fetched, and returns the
elements densely packed and in index order. It is one flat ASAP7 block with a memory clock (mclk), a
1.2 GHz fabric clock (fclk) and a 100 MHz register clock (rclk), ten SRAM macros, and an L-shaped
outline around the controller's command scheduler. The part serves DDR5-8000 channels with mclk at
1.0 GHz. The grade and its derivative serve DDR5-8800 channels with mclk at 1.1 GHz, in the same L
with the same pins.

![Routed layout of release 1.1, the base of the part's metal-only changes](runs/final_layout.png)

## Levels that ship

| level | block | release | commit | sign-off run | DEF MD5 | limits | sign-off configuration |
|---|---|---|---|---|---|---|---|
| part | `gather_engine` | 1.6 | 751c309 | signoff-10 | 7ceb629076db959d78393ad4e5b7317c | [gather_engine.limits.toml](signoff/gather_engine.limits.toml) | [gather_engine_16.toml](signoff/gather_engine_16.toml) |
| grade | `gather_engine_8800` | 1.6 | 751c309 | signoff-10 | 0aac0cf662545fd7e33e708f4f27d66b | [gather_engine_8800.limits.toml](signoff/gather_engine_8800.limits.toml) | [gather_engine_8800.toml](signoff/gather_engine_8800.toml) |
| derivative | `gather_engine_8800_tp` | 1.6 | 751c309 | signoff-10 | cb310cbcee4178dc9e5f4f8d17abc5f2 | [gather_engine_8800_tp.limits.toml](signoff/gather_engine_8800_tp.limits.toml) | [gather_engine_8800_tp.toml](signoff/gather_engine_8800_tp.toml) |

Release 1.6 mends three reset faults at all three levels (`eco/release-1.6.patch`). A second
`mrst_n` that comes while the index port is still dropping the list that an earlier one cut short no
longer counts that list again or leaves the port dropping new lists. The register port's read result
and its held request fields have no reset, so a reset can no longer pair a handshake with cleared
data (Gather engine interface, sections mrst_n alone and rrst_n alone). The testbench takes a round
with a second `mrst_n` (`eco/bench-1.6.patch`), and the register port has a crossing bench of its
own with the crossing paths apart. Each fails before the mends ([run record reset-1.6](runs/reset-1.6.rst),
[run record register-crossing-1.6](runs/register-crossing-1.6.rst)).

The part is release 1.3's routed database with a metal-only change through three spare cells and a
spare tie, routed on M2 to M5 ([run record metal-1.6](runs/metal-1.6.rst)). Its base layers, clock
tree, ports and pins are release 1.1's, on which release 1.3 was itself a metal-only change that
added `STATUS[7]` `miss_held` and `ID` revision `32'h5347_0003`, and release 1.1 an ECO of release
1.0's layout that added `STATUS[6]` `idle`. The `ID` revision stays 3.

The grade is the part's function for DDR5-8800 channels (Gather engine specification, section Speed
grade DDR5-8800). mclk runs at 1,100 MHz (0.909 ns), fclk and rclk are unchanged, and 364 ps of each
memory port period is left to the controller. It keeps the part's L, pins, memories, offset groups
and scan in a layout of its own, laid out again from synthesis of the release 1.6 RTL with the power
recovery of release 1.4: a clock gate on each of the 18 memory clock pins, a held probe that keeps
its read data, and register clock gates.

The derivative is the grade with a two-port waiter memory in each pair (release 1.5). Each is the
kit's 128x64 register file (`fakeregfile_128x64`), the macro of the tables and the reorder buffer, so
all ten memories are two-port and a walk reads on a port of its own. It is laid out again from
synthesis as well. Both layouts now drive the mclk reset synchronizer's scan bypass from a buffer of
its own on `scan_mode`, which brought the derivative's timing models within 1.0 ps of static timing
([run record layout-1.6](runs/layout-1.6.rst)).

Release 1.6 is declared at commit 751c309, whose clean `make signoff` is run signoff-10
([run record signoff-10](runs/signoff-10.rst)). It held the DEFs of releases 1.0, 1.1 and 1.3 to their digests, reproduced the part's
DEF digest, and gave SIGNOFF PASS for the part, the grade and the derivative. Every own check of the
part passed, so the part is signed off. Every own check of the grade passed but the sustained rate
over seeds 1 to 8 of the workload, which misses both levels' limits. The derivative's failed there
too, and one of its broken copies passed one of the eight runs that its list expects it to fail
(section What is open). make exited with an error, and the grade and the derivative are not fully
signed off.

What changed in each release, with the tables and pictures of each sign-off run, is in the
[Gather engine release notes](doc/release_notes.rst). RTL freeze was declared at commit 96cb74d, and
the changes after it are a miss-queue fix in release 1.0 and those of releases 1.1 and 1.3 to 1.6.

![Routed layout of the DDR5-8800 grade in release 1.6](runs/final_8800.png)

## Targets and results

The limits are the specification's, and each level's limits file holds them for sign-off. Every
column comes from run signoff-10 unless another run is named.

| target (specification) | limit | part | grade | derivative |
|---|---|---|---|---|
| mclk period | 1.0 ns (part), 0.909 ns (grade, derivative) | 1.0 ns | 0.909 ns | 0.909 ns |
| setup, func mode, SS / TT / FF | no negative slack | +42.4 / +174.4 / +222.8 ps | +27.5 / +170.8 / +219.9 ps | +30.8 / +173.3 / +224.5 ps |
| hold, func mode, SS / TT / FF | no negative slack | +17.1 / +14.9 / +6.8 ps | +25.2 / +17.6 / +9.4 ps | +22.8 / +15.7 / +9.3 ps |
| hold, shift mode, SS / TT / FF | no negative slack | +17.1 / +10.7 / +3.5 ps | +25.2 / +16.4 / +6.9 ps | +22.8 / +15.7 / +9.3 ps |
| port budgets: memory, fabric, register (ps) | 400/400 (part) or 364/364 (grade, derivative), 420/380, 5000/4500 from the mean clock arrival | met (sdc and slack checks pass in both modes) | met | met |
| mclk insertion at every sink, SS | at most 350 ps | 242.2 to 258.4 ps at the flops, 172.5 to 200.9 ps at the memories, release 1.1's tree | 256.1 to 309.6 ps at the flops, 205.2 to 235.3 ps at the memories (fclk reads 287.8 to 289.4 ps) | 262.1 to 309.9 ps at the flops, 204.9 to 263.2 ps at the memories (fclk reads 292.2 to 293.7 ps) |
| skew within a sink group | at most 80 ps | 16.2 ps (mclk flops), 18.7 ps at most in an offset group | 53.6 ps (mclk flops), 2.7 ps at most in an offset group | 47.8 ps (mclk flops), 2.9 ps at most in an offset group |
| clock offsets, achieved against intent at SS | within 25 ps | -18.7 to +9.7 ps at all 18 memory clock pins, release 1.1's tree ([Measured clock offsets](doc/offsets.rst)) | -4.9 to +2.4 ps at all 18 memory clock pins ([Measured clock offsets of the DDR5-8800 grade](doc/offsets_8800.rst)) | -7.2 to +4.0 ps at all 20 memory clock pins ([Measured clock offsets of the derivative](doc/offsets_8800_tp.rst)) |
| hold buffers, share of standard-cell area | under 8% | 1.85% (2,123 buffers, 174.1 um2) | 2.26% (2,737 buffers, 216.2 um2) | 2.80% (3,529 buffers, 269.3 um2) |
| SLVT cells | at most 28% | 2.06% (1,222 of 59,431 cells) | 2.65% (1,594 of 60,134 cells) | 4.06% (2,477 of 61,055 cells) |
| static IR drop, worst rail | at most 3%, with 2.5 and 2.0 mW a memory (part), 2.75 and 2.2 mW (grade), 2.75 mW for each of ten (derivative) | 1.82% | 1.05% | 1.34% |
| routing layers | M1 to M7 | M1 to M7, routing check passes, the change uses M2 to M5 | M1 to M7 | M1 to M7 |
| router violations, DRC beyond a stock block, LVS | none | 0, 0, clean | 0, 0, clean | 0, 0, clean |
| die area (outline goal) | at most 30,240 um2 | 30,046.8 um2, the 173.34 um square whose north-east quarter is the notch (the L itself is 22,535.1 um2) | the same L, frozen | the same L, frozen |
| starting utilization of the L | 52% | 51.9% at the floorplan of release 1.0, 55.4% routed | 56.1% routed | 55.9% routed |
| cells | about 50,000 placed | 59,431 placed (`MISS_DEPTH` 16), as release 1.1, of which 660 are spare and tie cells, 6 spares in use since release 1.3 and 3 more with a tie cell since release 1.6, and 51,236 after synthesis of the 1.6 RTL, the change's reference | 50,412 after synthesis at 0.909 ns, 60,134 placed, of which 660 are spare and tie cells | 50,646 after synthesis at 0.909 ns, 61,055 placed, of which 660 are spare and tie cells |
| peak indices in, per 1000 mclk cycles | at least 2000 | 2000 | 2000 | 2000 |
| peak elements out, per 1000 mclk cycles | at least 2000 | 2000 | 2000 | 2000 |
| sustained elements, per 1000 mclk cycles | no limit (part), at least 700 (grade), at least 850 (derivative), judged on the lowest over seeds 1 to 8 of the workload (Gather engine specification, section Throughput) | 697 on sign-off's single draw | **607** lowest, 674 highest over seeds 1 to 8 (`make sustained-seeds`), missed; 706 on sign-off's single draw | **754** lowest, 855 highest over seeds 1 to 8, missed; 945 on sign-off's single draw |
| coverage, lines / branches | at least 90% | 99.1% / 99.2% | 99.1% / 99.2% | 99.6% / 99.4% |
| mutants caught, all modules / control | at least 26 of 30 / 14 of 20 | 29 of 30 / 17 of 20 | 28 of 30 / 16 of 20 (the two survivors of the power RTL are caught by own tests, section What is open) | 26 of 30 / 17 of 20 (four survivors are caught by own checks, section What is open) |
| power at the workload, TT | no limit (part), at most 80 mW (grade, derivative) | 95.2 mW, of which 76.0 mW is the memories' stated power | 57.6 mW, of which 26.4 mW is the memories' stated power and 16.3 mW their clock pins | 68.1 mW, of which 27.5 mW is the memories' stated power and 23.6 mW their clock pins |
| standard-cell leakage, SS | reported | 0.219 mW, as release 1.1, whose cells it keeps (`make release-vt-cost` on signoff-6's database) | 0.270 mW (`make grade-vt-cost` on the database of run g16-b, whose DEF equals signoff-10's) | 0.345 mW (`make tp-vt-cost` on the database of run tp16-b, whose DEF equals signoff-10's) |

The sustained figures over seeds come from run throughput-1.6 ([run record throughput-1.6](runs/throughput-1.6.rst)),
in the simulator on the release 1.6 RTL, and the release run repeats them.

### What sign-off closed

For the part, signoff-10 closed:

- setup and hold in both modes at every corner, and the port budgets
- the layout checks (placement, grid, memories, routing, DRC, LVS, power, static drop, clocks)
- the frozen checks against release 1.3 (ports, pins, pin order, outline, base layers, clock tree,
  and the layers V5 to M9, V9 and Pad)
- the crossings, equivalence of the layout with the 1.6 netlist and RTL, and gate-level simulation
- the bench with the new reset round, its throughput goals, coverage and mutants
- the project's own checks: the digests of releases 1.0, 1.1 and 1.3 and of the change itself,
  insertion, skew, offsets, hold-buffer share, SLVT share, utilization of the L, scan shift through
  all eight chains, the hand-off views (nothing of the block in the notch, timing models against
  the routed layout, stand-alone constraints, the spare list with its used spares), the four-state
  reset check, the testbench at miss-queue depths 16, 32 and 40 with the hold point of each, the
  broken copies of the held round, the worst paths and changed masks against release 1.3, the proof
  of the final netlist against the 1.6 netlist, and the register port's crossing and reset benches

For the grade and the derivative, signoff-10 closed the same sign-off checks, with their ports,
pins, pin order and outline frozen against release 1.1, `power_mw` against 80, and equivalence of
each final layout with its 1.6 RTL. The derivative's bench, gate-level runs, coverage and mutants
used the register file model that returns random data for a row read as it is written. Their own
checks:

- the layout checks with each level's constraints and offset table, and both timing models within
  1.0 ps of static timing of the routed layout on every arc
- the floorplan against release 1.0, and the constraints of the tree and global-route stages
- the four-state check, depth runs with the hold point of each, broken idle copies and fabric margin
  at the grade's periods
- the worst paths against sign-off's in both modes
- the broken copies of the power RTL (and, for the derivative, of the waiter store and walker with
  both memory models), the gates' workload duty, the reorder buffer's ring bench, the held-probe
  comparisons, the walk-drop check and register port reset bench of the derivative, and the power
  table
- the memory clock pins' insertion, intents, skew, enable paths and loops
- the sustained rate over seeds 1 to 8 of the workload, which fails at both levels (section What is
  open)

Every one of these passed but the sustained rate, and at the derivative the broken copies, where one
copy passed one of its listed runs (row tp-copies-mreset).

## Building

Each level is built from a clean checkout with the tools below. `build/` may be a link to a cache
folder. A stage is redone when the content of its inputs changes, not their dates.

`make signoff` checks the DEF digests of releases 1.0, 1.1 and 1.3, from which the part is built,
and then signs off the three levels of release 1.6 side by side, each sign-off run followed by that
level's own checks in a log of its own under `build/signoff/logs/`. It fails at the end if any step
failed, and `SIGNOFF_ARGS` passes options to each sign-off run (default `-j 4`). The sign-off of
releases 1.3, 1.4 and 1.5 and the digest check of release 1.4's grade (`make release14-check`,
`eco/release-1.4.md5`) run at commit 15cc97d, where the grade and the derivative are built without
the reset mends.

| command | what it does |
|---|---|
| `make` | release 1.0's database and views, release 1.1's (the patched sources, their synthesis, the patch, the timing ECO and the hand-off views under `build/release-1.1/final/`), release 1.3's metal-only change under `build/release-1.3/final/`, release 1.6's metal-only change and its views under `build/release-1.6/final/`, then the DDR5-8800 grade's layout and views under `build/gather_engine_8800/final/`, and the derivative's under `build/gather_engine_8800_tp/final/`. The views are the GDS, LEF, Liberty per corner, netlist with its scan chains, SPEF per corner, stand-alone SDC for both modes and the spare list with its picture |
| `make signoff` | the three digest checks, then the whole sign-off runs of the part, the grade and the derivative side by side, each with its own checks (`make signoff-part`, `signoff-grade`, `signoff-tp`) |
| `make signoff-1.1` | release 1.1's sign-off run of `signoff/gather_engine_eco.toml` with its own checks, as in signoff-4 to signoff-6 |
| `make signoff-1.0` | the release 1.0 sign-off run of `signoff/gather_engine.toml` with its own checks, on the base |
| `make model` | the two protocol models (outside CI) |
| `make bench` | the testbench's twelve runs on the release 1.6 sources through sign-off |
| `make register-crossing`, `make register-held-late` | the register port's read in a core reset with the acknowledge and result paths apart, and its write through `rrst_n` with the held fields' paths apart, on the release 1.6 sources. `register-crossing-bad`, `register-late-ack-bad` and `register-held-late-bad` must fail |
| `make bench16-before` | the testbench's mreset run with the release 1.6 round on release 1.3's sources, which must fail with the round's report |
| `make sustained-seeds` | the workload at seeds 1 to 8 for the grade and the derivative in the simulator, each level failing when its lowest sustained figure is under its limit (`sustained-seeds-bad` must fail) |
| `bash .ci/run` | the landing checks, which are the test command |

### The part

The committed sources are release 1.0, and the part is built on them in four steps. `make final`
builds release 1.0's routed database under `build/gather_engine/final/`. Release 1.1 is built on it
under `build/release-1.1/`, release 1.3 on release 1.1's under `build/release-1.3/`, and release
1.6's part on release 1.3's under `build/release-1.6/`. `make base-check`, `make release11-check`,
`make release13-check` and `make release16-check` hold the four DEFs to the digests of signoff-3,
signoff-4, signoff-7 and signoff-10 (`eco/base.md5`, `eco/release-1.1.md5`, `eco/release-1.3.md5`,
`eco/release-1.6.md5`). The hand-off views are described in Gather engine integration notes, section
Hand-off views.

| command | what it does |
|---|---|
| `make release16-src`, `make release16-synth`, `make release16-equiv` | the 1.6 source copy, its synthesis, the reference of the metal-only change, and its proof against the RTL |
| `make metal16`, `make metal16-final`, `make metal16-views`, `make metal16-checks` | the metal-only change on release 1.3's database, its final folder, its views and its layout checks |
| `make metal16-paths`, `make metal16-masks`, `make metal16-equiv`, `make metal16-picture` | the worst paths of each clock and mode, release 1.3 against 1.6, the masks that differ between the two GDS files, the proof of the final netlist against the 1.6 netlist, and `runs/spares_1.6.png` |
| `make release16-depths`, `make release16-xcheck`, `make release16-held-copies` | the testbench at three miss-queue depths with each depth's hold point, the four-state check, and every run on each broken copy of the held round, on the 1.6 sources |
| `make release16-check` | release 1.6's part DEF against signoff-10's digest (`release16-check-bad` must fail on a moved spare) |
| `make release13-src`, `make release13-synth`, `make metal13`, `make metal13-final`, `make metal13-views` | release 1.3's sources, synthesis and metal-only change on release 1.1's database, the start of release 1.6 |
| `make metal13-paths`, `make metal13-masks`, `make metal13-terms`, `make release13-depths`, `make release13-xcheck`, `make miss-held-copies` | release 1.3's own checks as in signoff-7 and signoff-8 |
| `make patch`, `make release-eco` | release 1.1's functional patch alone, or with the timing ECO after it |
| `make release-paths` | the worst paths of each clock and mode, base against release 1.1 |
| `make release-offset-table RUN=NAME` | writes `doc/offsets.rst` from the release 1.1 database |
| `make idle-copies` | the testbench's twelve runs in the simulator on each broken copy of the release 1.1 RTL in `tests/cases/idle_copies.txt` and on the unbroken one. `PERIOD_NS`, `FCLK_PERIOD_NS` and `RCLK_PERIOD_NS` set the clock periods of every run |

### The grade

The grade's sources are release 1.6's with release 1.4's power patch, `eco/release-1.4.patch`, made
under `build/release-1.4/src/` by `make release14-src`. The grade is laid out from them under
`build/gather_engine_8800/`.

| command | what it does |
|---|---|
| `make grade-final`, `make grade-views` | the DDR5-8800 grade: its design file, synthesis of its RTL at 0.909 ns, release 1.0's floorplan with the bank regions, the memory clock gates fixed beside their pins, placement, scan, trees, spares, routing, timing ECO, GDS and the hand-off views under `build/gather_engine_8800/final/` |
| `make grade-signoff-checks` | the grade's own checks: the layout checks of release 1.0 with the grade's constraints and offset table, its floorplan against release 1.0, the constraints saved by its stages, the four-state check, depth runs and broken idle copies at its periods (`eco/idle_copies_1.3.txt` beside the locked list), the fabric margin run, the worst-path comparison with sign-off (12 of its 12 listed paths), the broken copies of the power RTL (`eco/copies_1.4.txt`), the gates' workload duty against `eco/duty_1.4.txt`, the reorder buffer's ring bench, the held-probe comparison of the bank pipeline with release 1.3's, the power table by unit and kind, and the memory clock pins' insertion, intents, table skew and enable paths |
| `make grade-duty`, `make grade-duty-14` | the duty of each memory clock pin's enables and of its gate's enable in the workload window, on release 1.3's sources (gates worked out from its signals) and on release 1.4's |
| `make grade-power-table` | sign-off's per-instance power of the grade summed by unit and kind, held to sign-off's figures |
| `make grade-memory-clocks-stages`, `make grade-memory-clocks-before` | the memory clock and enable-path report at placement and global route, and on release 1.3's grade |
| `make grade-gate-picture` | `runs/gates_8800.png`, the final grade with its 18 memory clock gates |
| `make grade-timing grade-checks grade-repair grade-vt-cost grade-early grade-region-fill` | the grade's endpoint tables at placement and global route with their classes and the bank places, the trial repair by sizing and Vt, the leakage cost of the final layout's Vt changes, early sign-off on the placed DEF, and the cells and fill of each bank strip |
| `make grade-offset-table RUN=NAME`, `make grade-final-picture grade-spare-picture` | writes `doc/offsets_8800.rst` from the grade's database, and its pictures |

Earlier levels of the grade build at their own commits (Gather engine release notes).

### The derivative

The derivative's sources are the grade's with `eco/release-1.5.patch`, made under
`build/release-1.5/src/` by `make release15-src`. The derivative is laid out from them under
`build/gather_engine_8800_tp/`. Each `make tp-NAME` runs the grade's `grade-NAME` with the
derivative's folder, limits, constraints, offset table, flow settings and sources.

| command | what it does |
|---|---|
| `make tp-final`, `make tp-views` | the derivative: its design file, synthesis of its RTL at 0.909 ns, the grade's floorplan with each memory found by its instance name, placement, scan, trees, spares, routing, timing ECO, GDS and the hand-off views under `build/gather_engine_8800_tp/final/` |
| `make tp-signoff` | the derivative's whole sign-off run (`signoff/gather_engine_8800_tp.toml`), whose bench, gate-level runs, coverage and mutants take the register file model that returns random data for a row read as it is written |
| `make tp-signoff-checks` | the derivative's own checks: the grade's (`TP_OWN_CHECKS`) on its sources and layout, with its broken copies (`eco/copies_1.5.txt`, and `eco/copies_random_1.5.txt` with the random-data model), the 20 gates' duty against `eco/duty_1.5.txt` counted at the gate cells' pins, the walk-drop check, bank 0's held-probe comparison and the register port's reset bench |
| `make throughput-trace-levels` | the workload traced on the grade, the derivative with the second port alone and with the turn-around, in the simulator at the grade's periods |
| `make tp-collide-bench`, `make tp-collide-bench-bad` | the derivative's twelve testbench runs with the random-data register file model, and the walker that keeps a colliding read failing with it |
| `make tp-memory-clocks`, `make tp-gate-picture`, `make tp-congestion-map CONGESTION_RUN=NAME` | the 20 memory clock pins' insertion, intents, read-to-write skew, enable paths, loops and element paths, the picture of the 20 gates, and the global route's congestion picture |
| `make tp-offset-table RUN=NAME` | writes `doc/offsets_8800_tp.rst` from the derivative's database |

## Tools

The project needs the sign-off command, `signoff` (version 1.6d), whose whole run is the sign-off,
and the team's own synthesis, layout, simulation and equivalence tools. Those are listed with their
versions and the step each runs in the notes of the tools folder, [Tools](tools/README.rst). The
project also uses OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys,
Verilator, KLayout with its Python module (`PYTHON_EXE`), Python 3 with NumPy, `patch` and, for
`make model` only, the Debian package rumur.

## Landing checks

`.ci/run` is the test command. It makes the release 1.1, 1.3 and 1.6 sources and the grade's and the
derivative's once and then runs two sides at the same time:

- the RTL step with 12 cores: sign-off on release 1.6's RTL of the part, then on the grade's and the
  derivative's release 1.6 RTL at the grade's periods (lock, design, bench, coverage and mutants),
  so the reset round, the assertions of the gates and of the waiter store run in all twelve bench
  runs of each
- the flow steps, one after another at the flow's 8 threads:
  - the release 1.6 synthesis of the part with its equivalence proof, and the register port's
    crossing and reset benches
  - on the base, the flow through global placement with its checks for unconstrained endpoints,
    constraints that match nothing, illegal macros and open supply pins, the equivalence proof of
    the placed netlist against the RTL, the early sign-off run on the placed DEF, and the floorplan
    and scan target check with its expected failure on a broken copy
  - release 1.1's DEF rebuilt from release 1.0 through its patch and timing ECO and held to its
    digest
  - for the DDR5-8800 grade, the synthesis of its RTL, its flow through global placement with the
    same placement checks, the early sign-off run on its placed DEF, and its floorplan, scan and
    bank targets, with its floorplan held to release 1.0's placed DEF
  - the same four steps for the derivative

Each step prints its verdict and time, the RTL step also the time of each simulator build, and the
run ends with a table of step times and the line `ci: N passed, N failed in N s`. It fails if any
step fails. At commit 98fbb42, on a fresh clone with an empty HOME and a machine that ran nothing
else, it gave 17 passed, 0 failed in 1,321 s, over the 20 minutes that the landing checks aim at.
The RTL step took 1,297 s, against 871 s for release 1.5, and the flow steps beside it ended sooner.
Why the RTL step grew was not looked into. Two earlier dry runs at d5e46df, beside the release run,
gave 17 passed in 1,737 s and 1,315 s. Nothing was dropped to fit. The metal-only changes, the
layouts past global placement and the whole sign-off runs are left to `make signoff`. The landing checks' figures at
earlier releases are in the release notes.

## What is open

The open rows stand in [signoff/pending](signoff/pending), each with its reason. Two are the sustained
limits of the grade and the derivative, whose own checks fail in `make signoff`:

| row | what is open |
|---|---|
| grade-sustained-seeds | the grade's sustained rate over seeds 1 to 8 of the workload is 607 at its lowest and 674 at its highest, under the limit of 700 at every seed (706 on sign-off's single draw). Probes held for the single waiter port set the level, and the draws with most elements on one-waiter lines fall lowest ([run record throughput-1.6](runs/throughput-1.6.rst)) |
| tp-sustained-seeds | the derivative's is 754 at its lowest and 855 at its highest, under the limit of 850 at seven seeds of eight (945 on sign-off's single draw). The return path limits it: on the lowest draws the controller's return beat is refused in 41 to 45% of cycles and the return register waits for a walker in 18 to 22% |

Neither limit is met on that measure, so the grade and the derivative are not fully signed off. No
change of the RTL was made for them in release 1.6. A third row is an own check of the derivative:

| row | what is open |
|---|---|
| tp-copies-mreset | the broken copy `walker_uses_colliding_read_1.5` must fail each of its eight listed runs and failed seven in signoff-10. It passes mreset, which now starts with the second-reset round, so at seed 1 no walk read meets a write to its row in that run. The copy is still caught by the release assertion in the seven other runs |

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
- The part's and the grade's sustained rate is short of the plan's near one element per cycle,
  because walks and appends share the single waiter port of each pair (Gather engine
  specification, section Throughput). Sign-off's single draw of the workload lies above every
  simulator draw at both levels, by more than the share of one-waiter lines explains, and the
  cause was not looked for ([run record throughput-1.6](runs/throughput-1.6.rst)). A third line
  register per walker was not added to the derivative.
- The derivative's own checks catch four of its seven surviving mutants (the design review,
  section Surviving mutants of the derivative), but sign-off counts only benches of the top, so it
  reads 26 of 30 and 17 of 20. Mutant 98 changes no output since the register port's held fields
  keep their data through `rrst_n`, and its bad input now runs on release 1.3's port.
- The derivative's element path from the waiter read data to the reorder write register keeps
  +45.4 and +49.1 ps in run tp16-b. The grade's own timing at global route read +12.5 ps of setup
  at SS, where sign-off reads +27.5 ps, and its shift hold at FF is +6.9 ps
  ([run record layout-1.6](runs/layout-1.6.rst)).
- The derivative's waiter write gate opens on a bank's grant, about 30 points of the cycles more
  often than the memory writes.
- Global routing ended with 2,238 (grade) and 2,019 (derivative) tracks of overflow along the bank
  strips in runs g16-b and tp16-b, and detailed routing was started with it and ended clean.
- The source copies of the grade and the derivative take `signoff/` with the rest, so an edit of
  `signoff/pending` makes them again at the next make of a grade or derivative target. No such make
  may run in a build folder while a sign-off run reads it.
- The four mutants of the part that survive change no output, and the design review gives the
  argument for each. On the grade's RTL two more survive, both in the power logic (17 and 110 in
  release 1.6's draw). A beat group's clear value with bit 2 inverted is caught by the reorder
  buffer's ring bench (`make grade-reorder-wrap`). Bank 3's table write gate held open costs power
  only and is caught by the gates' duty bound (`make grade-duty-14`). Sign-off counts neither,
  since it takes only benches of the top, so the grade reads 28 of 30 and 16 of 20.
- The memory model charges each clock edge whatever the enables, so most of the grade's saving is
  the model's clock-pin energy. A compiled memory draws far less on a cycle with its enables low.
  The memories' bus pins carry 1.37 mW of Liberty energy that sign-off does not charge.
- Sign-off takes the grade's power activity from a workload on the final netlist that sustains 690
  elements per 1,000 cycles, against 706 on the RTL bench's draw and 607 at the lowest of the
  simulator's seeds 1 to 8. The duty runs go in the simulator at seed 1, whose lists sustain 622. A hand-built Verilator copy of the duty run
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
- The register gates spread the grade's mclk flop arrivals to 53.6 ps of skew in run g16-b, within
  the 80 ps limit.
- The offset hooks find a memory's gate as the ICG that drives its clock pin's net. A gate with a
  clock buffer after it would not be recognised.
- The placed size is 59,431 cells for the part, 60,134 for the grade and 61,055 for the derivative
  against the first estimate of 50,000, at the smallest accepted `MISS_DEPTH`.
- Release 1.3's worst setup path lost 1.9 ps to coupling with the new wires, by the parasitics'
  totals and not wire by wire ([run record eco-1.3](runs/eco-1.3.rst)).
- The part's spare list calls group 31's tie cell unused, though release 1.6 ties two inputs of
  the request fields' logic to it. The spare check does not look for other loads on a tie net, and
  only the equivalence proofs hold those two pins ([run record metal-1.6](runs/metal-1.6.rst)).
- A proof of the part's final netlist straight against the 1.6 RTL ended undecided after 814 s, so
  `make metal16-equiv` proves the 1.6 netlist against the RTL and the final netlist against that
  netlist, and sign-off's own equivalence passes.
- `ID` keeps revision 3 in release 1.6, so software cannot tell a release 1.6 block from release
  1.3 by its registers.
- Under `frst_n` the index FIFO's entries and write pointer are cleared at the same fclk edge, so
  the core may load cleared or half-cleared beats for up to about 4 ns. They belong to lists that
  `frst_n` loses, and no value that the specification defines was found to change, but this was
  reasoned from the RTL and not simulated ([run record register-crossing-1.6](runs/register-crossing-1.6.rst)).
- The register port's benches run in the simulator at one seed, with the synchronizer's first stage
  as the only element that settles either way.
- Sign-off's drc samples 65 of the die's 324 windows, and nothing made sure that the windows of the
  part's changes were among them.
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
- `doc/offsets.rst`, `doc/offsets_8800.rst`, `doc/offsets_8800_tp.rst`: every intended clock offset
  of release 1.1, the DDR5-8800 grade and the derivative with its measured arrival and its cost
  (generated)
- `doc/design_review.rst`: review findings, their fixes and the runs that cover them
- `doc/models.rst`: the protocol models of the bank pipeline and the message flow
- `runs/`: the table of runs and a record of each run that decided something
- `tools/README.rst`: the team's tools, their versions and the step each runs
