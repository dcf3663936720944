# Sardinella-GE gather engine

`gather_engine` is the hash-coalescing gather engine of a CXL memory-expansion controller, one
engine per DDR5-8000 channel. The host streams lists of 32-bit indices in, the engine turns each
index into a 64-byte line read, merges indices that fall in a line already being fetched, and
returns the elements densely packed and in index order. It is one flat ASAP7 block on a 1.0 GHz
memory clock (mclk), with a 1.2 GHz fabric clock (fclk) and a 100 MHz register clock (rclk), ten
SRAM macros, and an L-shaped outline around the controller's command scheduler.

![Routed layout of release 1.1](runs/final_layout.png)

Release 1.1 is **signed off**: run signoff-4, a clean build of commit f650655 by `make signoff`, gave
SIGNOFF PASS with the layout, pins, outline, placement and clock tree frozen against release 1.0,
and the project's own checks, the four-state reset check and the runs at three miss-queue depths
passed in the same run. Release 1.0 (commit 93eeba4, run signoff-3) is the base it was built on.

Release 1.2 adds `gather_engine_8800`, the release 1.1 function for DDR5-8800 channels with mclk at
0.909 ns, laid out in the same L with the same pins. Run signoff-6, a clean build of commit be04952
by `make signoff`, gave SIGNOFF PASS for it and for release 1.1, whose DEFs kept their digests. Two
of the grade's own checks missed in that run: its slow timing model, by 1.24 ps against 1 ps on
two output arcs, which stays open, and the comparison of own timing with sign-off's in shift
mode, mended after the run (section Release 1.2). Release 1.2 is therefore not fully signed off.

## Release 1.1

Release 1.1 adds a read-only bit, `STATUS[6]` `idle`, that is 1 when the engine holds no accepted
work and is not flushing, and changes `ID` to `32'h5347_0002`. A host could only infer an idle engine
from the counters, which say nothing about beats still in the reorder buffer (Gather engine
interface, section STATUS.idle). idle is formed from registers that release 1.0 already has, so the
change needs no new register and no new crossing.

The change was made as an ECO on release 1.0's routed database, not by a new layout. The RTL and
testbench change is `eco/release-1.1.patch`, which make applies to a copy of the sources. Two
later testbench patches follow it. `eco/bench-periods.patch` gives every clock a period setting of
its own and derives every bound of the testbench from the periods of the run, and
`eco/bench-compile.patch` lets the simulator flatten the testbench, which cuts each of its builds
from about 18 minutes to 2. At the nominal periods every run's log is unchanged by either
(`runs/bench-periods.rst`, and section Landing checks). The patched RTL is synthesized, and `eco/patch.tcl` copies the
new netlist's cones of the three changed read-data registers into the routed base, removes the 18
gates that the change leaves dead, places the new cells in free sites beside their loads with every
release 1.0 cell locked, and routes the nets that changed, where the router also moved some
neighbouring wires. The same step spreads 605 spare cells in 55 tied groups over the L, about 1% of
the standard cells, for later metal-only changes (Gather engine integration notes, section Spare
cells). The timing ECO of release 1.0 then runs on the result unchanged. `runs/eco-1.1.rst` records
what the patch did and how each clock's worst paths moved.

| figure | release 1.0 (signoff-3, 93eeba4) | release 1.1 (signoff-4, f650655) |
|---|---|---|
| setup slack, func SS / TT / FF | +44.2 / +175.0 / +222.8 ps | +44.2 / +175.0 / +222.7 ps |
| hold slack, func SS / TT / FF | +17.0 / +14.8 / +6.7 ps | +17.1 / +14.9 / +6.8 ps |
| hold slack, shift SS / TT / FF | +17.0 / +10.9 / +3.7 ps | +17.1 / +10.8 / +3.3 ps |
| static drop, VDD / VSS | 1.80% / 1.82% | 1.80% / 1.82% |
| hold buffers, share of standard-cell area | 1.87% (2,123) | 1.85% (the same 2,123) |
| SLVT cells | 2.05% | 2.06% |
| cells placed, standard-cell area | 58,582, 9,312.0 um2 | 59,431 (867 added, 18 removed), 9,396.5 um2 |
| utilization of the L, routed | 55.1% | 55.4% |
| power at the workload, TT | 95.1 mW | 95.2 mW |
| clock slew at the clock pins, TT | 33.4 ps | 33.4 ps |
| sustained elements per 1000 cycles | 656 | 697 |
| coverage, lines / branches | 99.1% / 99.0% | 99.1% / 99.0% |
| mutants caught, all / control | 29 of 30 / 17 of 20 | 29 of 30 / 17 of 20 |

Timing figures rest on the memories' typical-only views with a 10% derate, so they are estimates.
The worst setup path at SS is still release 1.0's, from a bank pipeline to a chain walker, at
+44.2 ps. The new idle path, from a walker's busy flag to the register file's read data, reads
+45.0 ps. Shift-mode hold at FF, the thinnest margin in both releases, went from +3.7 to +3.3 ps on
the same register port input. The sustained rate moved because the testbench's random lists changed
with its new reads, not because the design did.

## Release 1.2: the DDR5-8800 grade

![Routed layout of the DDR5-8800 grade](runs/final_8800.png)

`gather_engine_8800` is the release 1.1 function for DDR5-8800 channels: mclk at 1,100 MHz
(0.909 ns), fclk and rclk unchanged, 364 ps of each memory port period left to the controller, in
release 1.0's L with the same pins, memories, offset groups and scan (specification, section Speed
grade DDR5-8800). Its limits are `signoff/gather_engine_8800.limits.toml`, its configuration
`signoff/gather_engine_8800.toml`, and its functional constraints
`constraints/gather_engine_8800.func.sdc`. Shift mode keeps the part's constraints. The RTL is
release 1.1's, unchanged.

The grade runs release 1.0's layout scripts with its own settings (`flow/config_8800.mk`). Every
stage reads its constraints and offset table (`flow/clock_offsets_8800.csv`), and
`make grade-stage-sdc` shows mclk at 909 ps and 364 ps memory budgets in the constraints that its
tree and global-route stages saved. Release 1.0's floorplan script and the grade's share the notch,
row and keep-out steps (`flow/notch.tcl`), and release 1.0 and 1.1 still rebuild to their DEF
digests. Beyond release 1.0's flow the grade has a placement region for each bank beside its
table, an offset table chosen on its own routed database (south arm at -50 ps, with buffers up to
BUFx16f), a kept BUFx12 on the scan_mode net, a timing ECO that also repairs slew on the nets that
case analysis holds constant, and a keep-out along the notch's south edge. The runs that led there
are in `runs/layout-8800.rst`. No RTL change was needed.

Run signoff-6 (`runs/signoff-6.rst`) is a clean build of be04952 by `make signoff`. Sign-off gave
SIGNOFF PASS for the grade, with its ports, pins, pin order and outline frozen against release 1.1,
and for release 1.1 as before. Its figures are in the table below. Two of the grade's own checks
failed in the same run, and `make signoff` exited with an error:

- The slow timing model gives the clock-to-output arcs of `mem_req_valid` and `mem_rsp_ready` up
  to 1.24 ps earlier than the timing session of the routed layout, against the check's 1 ps.
  Three attempts missed it (row grade-liberty-arcs in `signoff/pending`), and the integration
  notes ask the chip to leave that much at those two outputs.
- The comparison of the own worst paths with sign-off's failed in shift mode, where the open timer
  of the own timing left every register behind a clock gate untimed. Commit 83c87af holds the
  gates' test enables at 0 in the own timing, and the comparison then passed on signoff-6's
  database and reports, but `make signoff` was not run again with it (row grade-paths-shift).

Release 1.2 is therefore not fully signed off. Every other own check of the grade passed.

The testbench is locked and unchanged. At the grade's periods it passes every run, the four-state
check and the depth runs, and the broken idle copies do as listed (runs bench-8800 and signoff-6).
With a fabric that idles 5% of fclk cycles on each stream both peaks stay at 2000 per 1,000 mclk
cycles (run fabric-margin).

## Targets and results

The limits are the specification's (`signoff/gather_engine.limits.toml` and
`signoff/gather_engine_8800.limits.toml`). Both columns come from run signoff-6, whose release 1.1
figures equal signoff-4's.

| target (specification) | limit | release 1.1 | DDR5-8800 grade |
|---|---|---|---|
| mclk period | 1.0 ns, grade 0.909 ns | 1.0 ns | 0.909 ns |
| setup, func mode, SS / TT / FF | no negative slack | +44.2 / +175.0 / +222.7 ps | +26.2 / +139.5 / +200.4 ps |
| hold, func mode, SS / TT / FF | no negative slack | +17.1 / +14.9 / +6.8 ps | +21.6 / +15.3 / +4.6 ps |
| hold, shift mode, SS / TT / FF | no negative slack | +17.1 / +10.8 / +3.3 ps | +21.6 / +15.3 / +4.6 ps |
| port budgets: memory, fabric, register (ps) | 400/400 (grade 364/364), 420/380, 5000/4500 from the mean clock arrival | met (sdc and slack checks pass in both modes) | met |
| mclk insertion at every sink, SS | at most 350 ps | 242.2 to 258.4 ps at the flops, 172.5 to 200.9 ps at the memories | 244.0 to 309.1 ps at the flops, 187.1 to 223.0 ps at the memories |
| skew within a sink group | at most 80 ps | 16.2 ps (mclk flops), 18.7 ps at most in an offset group | 65.1 ps (mclk flops), 25.3 ps at most in an offset group |
| clock offsets, achieved against intent at SS | within 25 ps | -18.7 to +9.7 ps at all 18 memory clock pins (`doc/offsets.rst`) | -14.1 to +11.9 ps (`doc/offsets_8800.rst`) |
| hold buffers, share of standard-cell area | under 8% | 1.85% (2,123 buffers, 174.1 um2) | 2.74% (3,202 buffers, 261.4 um2) |
| SLVT cells | at most 28% | 2.06% (1,222 of 59,431 cells) | 2.05% (1,226 of 59,850 cells) |
| static IR drop per rail | at most 3% | 1.80% VDD, 1.82% VSS (2.5 and 2.0 mW a memory) | 1.91% VDD, 1.93% VSS (2.75 and 2.2 mW a memory) |
| routing layers | M1 to M7 | M1 to M7, routing check passes | the same |
| router violations, DRC beyond a stock block, LVS | none | 0, 0, clean | 0, 0, clean |
| die area (outline goal) | at most 30,240 um2 | 30,046.8 um2, the 173.34 um square whose north-east quarter is the notch (the L itself is 22,535.1 um2) | the same L, frozen |
| starting utilization of the L | 52% | 51.9% at the floorplan of release 1.0, 55.4% routed | 56.0% routed |
| cells | about 50,000 placed | 51,239 after synthesis of the 1.1 RTL, 59,431 placed (`MISS_DEPTH` 16), of which 660 are spare and tie cells | 50,132 after synthesis at 0.909 ns, 59,850 placed, of which 660 are spare and tie cells |
| peak indices in, per 1000 mclk cycles | at least 2000 | 2000 | 2000 |
| peak elements out, per 1000 mclk cycles | at least 2000 | 2000 | 2000 |
| sustained elements, per 1000 mclk cycles | near 1000 in the plan, no locked bound | 697 (short of the plan) | 706 (short of the plan) |
| coverage, lines / branches | at least 90% | 99.1% / 99.0% | 99.1% / 99.0% (the same RTL and testbench) |
| mutants caught, all modules / control | at least 26 of 30 / 14 of 20 | 29 of 30 / 17 of 20 | 29 of 30 / 17 of 20 |
| power at the workload, TT | reported | 95.2 mW, of which 76.0 mW is the memories' stated power | 103.3 mW |
| standard-cell leakage, SS | reported | 0.219 mW (`make release-vt-cost` on signoff-6's database) | 0.235 mW (`make grade-vt-cost`) |

## Documents

- `doc/specification.rst`: the design, with its floorplan, clocking, sizes and margins
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/integration.rst`: the hand-off views, the spare cells and the chip team's duties
- `doc/offsets.rst`, `doc/offsets_8800.rst`: every intended clock offset of release 1.1 and of the
  DDR5-8800 grade with its measured arrival and its cost (generated)
- `doc/design_review.rst`: review findings, their fixes and the runs that cover them
- `doc/models.rst`: the protocol models of the bank pipeline and the message flow
- `runs/`: the table of runs and a record of each run that decided something

## Tools

The project needs the `signoff` command (version 1.6d), whose whole run is the sign-off, and the
team's own synthesis, layout, simulation and equivalence tools, listed with their versions and
steps in `tools/README.rst`. It also uses OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (`FLOW_HOME`), Yosys, Verilator, KLayout with its Python module (`PYTHON_EXE`), Python 3
with NumPy, `patch` and, for `make model` only, the Debian package rumur.

## Building

Each release is built from a clean checkout. Release 1.0 is the committed sources as they are:
`make final` builds its routed database under `build/gather_engine/final/`, and at commit 93eeba4
`make signoff` signs it off, as in signoff-3. In later commits the same sources stay release 1.0
and serve as the base stage of release 1.1, whose DEF `make base-check` holds to signoff-3's
digest (`eco/base.md5`). Release 1.1 is built on it under `build/release-1.1/`.

| command | what it does |
|---|---|
| `make` | release 1.0's database and views, then release 1.1: the patched sources, their synthesis, the patch, the timing ECO and the hand-off views (GDS, LEF, Liberty per corner, netlist with its scan chains, SPEF per corner, stand-alone SDC for both modes, spare list and its picture) under `build/release-1.1/final/`, then the DDR5-8800 grade's layout and views under `build/gather_engine_8800/final/` |
| `make signoff` | the above, then the base digest check, the whole sign-off run of release 1.1 (`signoff/gather_engine_eco.toml`), the project's own checks on its layout (`make release-checks`, including the views), the four-state reset check and the testbench at miss-queue depths 16, 32 and 40 on its sources, the worst-path comparison with the base, then the whole sign-off run of the DDR5-8800 grade (`signoff/gather_engine_8800.toml`) and its own checks (`make grade-signoff-checks`); fails if any of them fails. `SIGNOFF_ARGS` passes options to sign-off (default `-j 4`) |
| `make signoff-1.0` | the release 1.0 sign-off run of `signoff/gather_engine.toml` with its own checks, on the base |
| `make patch`, `make release-eco` | the functional patch alone, or with the timing ECO after it |
| `make release-paths` | the worst paths of each clock and mode, base against release 1.1 |
| `make release-offset-table RUN=NAME` | writes `doc/offsets.rst` from the release 1.1 database |
| `make idle-copies` | the testbench's twelve runs in the simulator on each broken copy of the release 1.1 RTL in `tests/cases` and on the unbroken one, with each copy's first failing run; `PERIOD_NS`, `FCLK_PERIOD_NS` and `RCLK_PERIOD_NS` set the clock periods of every run |
| `make grade-final`, `make grade-views` | the DDR5-8800 grade (release 1.2): its design file, synthesis at 0.909 ns, release 1.0's floorplan with the bank regions, placement, scan, trees, spares, routing, timing ECO, GDS and the hand-off views under `build/gather_engine_8800/final/` |
| `make grade-signoff-checks` | the grade's own checks: the layout checks of release 1.0 with the grade's constraints and offset table, its floorplan against release 1.0, the constraints saved by its stages, the four-state check, depth runs and broken idle copies at its periods, the fabric margin run and the worst-path comparison with sign-off |
| `make grade-timing grade-checks grade-repair grade-vt-cost grade-early` | the grade's endpoint tables at placement and global route with their classes and the bank places, the trial repair by sizing and Vt, the leakage cost of the final layout's Vt changes, and early sign-off on the placed DEF |
| `make grade-offset-table RUN=NAME`, `make grade-final-picture grade-spare-picture` | writes `doc/offsets_8800.rst` from the grade's database, and its pictures |
| `make model` | the two protocol models (outside CI) |
| `make bench` | the testbench's twelve runs on the release 1.1 sources through sign-off |
| `bash .ci/run` | the landing checks; this is the test command |

`build/` may be a link to a cache folder. A stage is redone when the content of its inputs changes,
not their dates.

## Landing checks

`.ci/run` is the test command. It makes the release 1.1 sources once and then runs two sides at
the same time:

- the RTL step, sign-off on the release 1.1 RTL (lock, design, bench, coverage and mutants) with 12
  cores;
- the flow steps, one after another at the flow's 8 threads: the release 1.1 synthesis with its
  equivalence proof and the patch cones, and on the base the flow through global placement with its
  checks for unconstrained endpoints, constraints that match nothing, illegal macros and open supply
  pins, the equivalence proof of the placed netlist against the RTL, the early sign-off run on the
  placed DEF, the floorplan and scan target check with its expected failure on a broken copy, and
  for the DDR5-8800 grade its synthesis, its flow through global placement with the same placement
  checks, the early sign-off run on its placed DEF, and its floorplan, scan and bank targets, with
  its floorplan held to release 1.0's placed DEF.

Each step prints its verdict and time, the RTL step also the time of each simulator build, and the
run ends with a table of step times and the line `ci: N passed, N failed in N s`. It fails if any
step fails. At commit c0269fc, on a fresh clone with an empty HOME and a one-minute load average
of 1.2 at the start, it gave 8 passed, 0 failed in 345 s. The RTL step took 344 s: three simulator
builds of about 2 minutes side by side, then coverage and about 4 minutes of mutant proofs and runs.
The flow steps ended after 257 s. Run again at commit d144dac, on a fresh clone with an empty HOME
on a 15-core machine with no other job running, it gave 8 passed, 0 failed in 280 s: the RTL step
took 280 s with simulator builds of 69 to 76 s, and the flow steps ended after 198 s. With the
grade's flow steps, at commit daab843 on a fresh clone with an empty HOME and no other job
running, it gave 11 passed, 0 failed in 335 s: the RTL step took 271 s with simulator builds of 61
to 70 s, and the flow steps ended after 334 s, of which the grade's took 159 s.

Before commits d99f93c and c508db1 each of the three builds took 18 to 21 minutes and CI took 22 to 26 minutes.
The compiler spent them optimizing the testbench's main process, one function of about 45 MB.
Sign-off compiles such a process without optimization only when the simulator has flattened the
testbench into its top class, and three forked register accesses that referred to their task's own
variables kept it from doing so. `eco/bench-compile.patch` gives those accesses testbench variables
instead, and every run log stayed the same.

## Status

Closed in signoff-4: setup and hold in both modes at every corner, the port budgets, the layout checks
(placement, grid, memories, routing, DRC, LVS, power, static drop, clocks), the frozen checks against
the rebuilt release 1.0 (ports, pins, pin order, outline, placement, clock tree), the crossings,
equivalence of the layout with the release 1.1 netlist and RTL, gate-level simulation, the bench with
its throughput goals, coverage and mutants, and the project's own checks: insertion, skew, offsets,
hold-buffer share, SLVT share, utilization of the L, scan shift through all eight chains, the
hand-off views (nothing of the block in the notch, timing models against the routed layout,
stand-alone constraints, the spare list), the four-state reset check and the testbench at miss-queue
depths 16, 32 and 40.

The frozen placement and clock-tree checks name their exceptions: the 18 gates of release 1.0's
read-data cones that the patch leaves dead, and the 55 spare flops, whose clock pins are tied low
and which the clock-tree check counts as added sinks.

RTL freeze was declared at commit 96cb74d. Two changes followed it. Commit 7d4b81f, in release 1.0,
made the miss queue send the oldest entry of a newly opened DRAM group next, as the specification's
grouping rule requires; the testbench's group-order rounds in `test=missfull` failed on the queue
before it and pass after it. The release 1.1 change is STATUS.idle and ID revision 2 (above), in
`eco/release-1.1.patch`, because a host had no exact way to see the engine finished. Bench, coverage,
mutants and equivalence were run again on each.

In signoff-6 the DDR5-8800 grade closed the same sign-off checks, with its ports, pins, pin order
and outline frozen against release 1.1, and every own check but two: its slow timing model and the
shift-mode comparison of own timing with sign-off's, of which the second was mended after the run
(section Release 1.2).

Open items and weaknesses stand in `signoff/pending`, each with its reason: the testbench limits
(rows `bench-*`) and the grade's two own misses (rows `grade-*`). Beyond them:

- idle sees an output beat leave when the drain reads it, so while `fab_out_ready` holds them back up
  to three beats can still wait with idle at 1. Seeing them would take a new synchronizer, which an
  ECO without new registers cannot add. The interface says so.
- The sustained rate is short of the plan's near one element per cycle, because walks and appends
  share the single waiter port of each pair (specification, section Throughput).
- The four mutants that survive change no output. The design review gives the argument for each.
- The placed size is 59,431 cells against the first estimate of 50,000, at the smallest accepted
  `MISS_DEPTH`.
- The grade's south arm reads +55.9 ps of setup into its memories and +25.4 ps out of them in
  signoff-6, against the about equal sides that its offset was chosen for on an earlier database;
  about 15 ps later would even them (`runs/signoff-6.rst`). Neither side limits the grade.
- In the grade walker 0 lies beside the return stage, far from its waiter memory in the west arm.
  Its paths meet timing (+36.3 ps at global route), but a later change of the walker may need a
  region (`runs/layout-8800.rst`).
- The grade's own worst-path comparison judges 5 of sign-off's 11 listed worst paths. The others are
  port paths, which own timing counts from another reference, or paths that the own table does not
  hold. On the paths judged own timing read from 4.3 ps below sign-off to 0.3 ps above it.
- The grade's make rules run release 1.0's layout rules in a second make. A fault of that scheme,
  mended in commit 4d2cc8a, let the makes of the grade's checks lay out the release 1.0 netlist in
  the grade's folder, and spoiled two of the development runs (`runs/layout-8800.rst`).
- 1,591 endpoints of release 1.0 lost more than 5 ps in release 1.1 by the project's own timing of
  both layouts, most of them behind a register whose output the new cones read. `runs/eco-1.1.rst`
  puts each down to its cause, and the least slack left among them is +27.0 ps.

## Releases

Release 1.0 is commit 93eeba4, signed off by run signoff-3 (`runs/signoff-3.rst`).

Release 1.2 is commit be04952: release 1.1 as before, and the DDR5-8800 grade with its layout
scripts, configuration, checks and make rules (`tools/grade.mk`). Its clean `make signoff` is run
signoff-6 (`runs/signoff-6.rst`), which gave SIGNOFF PASS for release 1.1 and the grade and passed
every own check but the grade's two listed misses, so the grade is not fully signed off. The grade's
figures above are that run's. The commits after be04952 change documents, run records, the
offset table's title, the spare picture's inset rows, the Vt cost rule and the own timing's clock
gates in the grade's worst-path comparison only.

Release 1.1 is commit f650655. It contains release 1.0's sources unchanged, the release patch and
the ECO scripts in `eco/`, the release rules in `tools/release.mk`, and the sign-off configuration
`signoff/gather_engine_eco.toml` with its frozen table. Its clean `make signoff` is run signoff-4
(`runs/signoff-4.rst`, `runs/signoff.csv`), which gave SIGNOFF PASS with every own check passing, and
the release 1.1 figures above are that run's. Later commits add the testbench patches and the DDR5-8800 grade. Run
signoff-5 (`runs/signoff-5.rst`), a clean `make signoff` of commit c0269fc, rebuilt both releases'
DEFs with the same digests as signoff-4, gave SIGNOFF PASS with the same 19 figures, and passed every
own check.
