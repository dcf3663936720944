# Sardinella-GE gather engine

`gather_engine` is the hash-coalescing gather engine of a CXL memory-expansion controller, one
engine per DDR5-8000 channel. The host streams lists of 32-bit indices in, the engine turns each
index into a 64-byte line read, merges indices that fall in a line already being fetched, and
returns the elements densely packed and in index order. It is one flat ASAP7 block on a 1.0 GHz
memory clock (mclk), with a 1.2 GHz fabric clock (fclk) and a 100 MHz register clock (rclk), ten
SRAM macros, and an L-shaped outline around the controller's command scheduler.

![Routed layout](runs/final_layout.png)

The block is **signed off**: run signoff-3, a clean build of commit 93eeba4 by `make signoff`, gave
SIGNOFF PASS, and the project's own checks, the four-state reset check and the runs at three
miss-queue depths passed in the same run.

## Targets and results

All figures come from run signoff-3: a clean checkout of commit 93eeba4, built and checked by
`make signoff` (record in `runs/signoff-3.rst`). Timing figures rest on the memories'
typical-only views with a 10% derate, so they are estimates.

| target (specification) | limit | measured |
|---|---|---|
| setup, func mode, SS / TT / FF | no negative slack | +44.2 / +175.0 / +222.8 ps |
| hold, func mode, SS / TT / FF | no negative slack | +17.0 / +14.8 / +6.7 ps |
| hold, shift mode, SS / TT / FF | no negative slack | +17.0 / +10.9 / +3.7 ps |
| port budgets (memory 400/400, fabric 420/380, register 5000/4500 ps) | met from the mean clock arrival | met (sdc and slack checks pass in both modes) |
| mclk insertion at every sink, SS | at most 350 ps | 242.2 to 258.3 ps at the flops, 172.4 to 200.8 ps at the memories |
| skew within a sink group | at most 80 ps | 16.2 ps (mclk flops), 18.7 ps at most in an offset group |
| clock offsets, achieved against intent at SS | within 25 ps | -18.6 to +9.8 ps at all 18 memory clock pins (table in `doc/offsets.rst`) |
| hold buffers, share of standard-cell area | under 8% | 1.87% (2,123 buffers, 174.1 um2) |
| SLVT cells | at most 28% | 2.05% (1,199 of 58,582 cells) |
| static IR drop per rail | at most 3% | 1.80% VDD, 1.82% VSS (12.6 and 12.7 mV, at the reorder memories) |
| routing layers | M1 to M7 | M1 to M7, routing check passes |
| router violations, DRC beyond a stock block, LVS | none | 0, 0, clean |
| die area (outline goal) | at most 30,240 um2 | 30,046.8 um2, the 173.34 um square whose north-east quarter is the notch (the L itself is 22,535.1 um2) |
| starting utilization of the L | 52% | 51.9% at the floorplan, 55.1% routed |
| cells | about 50,000 placed | 51,282 after synthesis, 58,582 placed (`MISS_DEPTH` 16) |
| peak indices in, per 1000 mclk cycles | at least 2000 | 2000 |
| peak elements out, per 1000 mclk cycles | at least 2000 | 2000 |
| sustained elements, per 1000 mclk cycles | near 1000 in the plan, no locked bound | 656 (short of the plan) |
| coverage, lines / branches | at least 90% | 99.1% / 99.0% |
| mutants caught, all modules / control | at least 26 of 30 / 14 of 20 | 29 of 30 / 17 of 20 |
| power at the workload, TT | reported | 95.1 mW, of which 76.0 mW is the memories' stated power |

The size is given as measured. Synthesis settings alone move the count by a large share, and
`MISS_DEPTH` is already 16, the smallest accepted depth, so nothing was cut or padded to reach the
first estimate. The sustained rate is short of the plan's near one element per cycle because walks
and appends share the single waiter port of each pair, and the bank queues are short of room in most
cycles (specification, section Throughput).

## Documents

- `doc/specification.rst`: the design, with its floorplan, clocking, sizes and margins
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/integration.rst`: the hand-off views and the chip team's duties
- `doc/offsets.rst`: every intended clock offset with its measured arrival and its cost (generated)
- `doc/design_review.rst`: review findings, their fixes and the runs that cover them
- `doc/models.rst`: the protocol models of the bank pipeline and the message flow
- `runs/`: the table of runs and a record of each run that decided something

## Tools

The project needs the `signoff` command (version 1.6d), whose whole run is the sign-off, and the
team's own synthesis, layout, simulation and equivalence tools, listed with their versions and
steps in `tools/README.rst`. It also uses OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (`FLOW_HOME`), Yosys, Verilator, KLayout with its Python module (`PYTHON_EXE`), Python 3
with NumPy and, for `make model` only, the Debian package rumur.

## Building

| command | what it does |
|---|---|
| `make` | synthesis, layout to GDS, the ECO stage and the hand-off views (GDS, LEF, Liberty per corner, netlist with its scan chains, SPEF per corner, stand-alone SDC for both modes) under `build/gather_engine/final/` |
| `make signoff` | the above, then the whole sign-off run, the project's own checks (`make checks`, including the views), the four-state reset check (`make xcheck`) and the testbench at miss-queue depths 16, 32 and 40 (`make depths`); fails if any of them fails. `SIGNOFF_ARGS` passes options to sign-off (default `-j 4`) |
| `make eco` | the ECO stage alone, on the routed database |
| `make offset-table RUN=NAME` | writes `doc/offsets.rst` from the final database |
| `make model` | the two protocol models (outside CI) |
| `make bench` | the testbench's twelve runs through sign-off |
| `bash .ci/run` | the landing checks; this is the test command |

`build/` may be a link to a cache folder. A stage is redone when the content of its inputs changes,
not their dates.

## Landing checks

`.ci/run` runs sign-off on the RTL (lock, design, bench, coverage and mutants), the flow through
global placement with its checks for unconstrained endpoints, constraints that match nothing,
illegal macros and open supply pins, the equivalence proof of the placed netlist against the RTL,
the early sign-off run on the placed DEF, and the floorplan and scan target check with its expected
failure on a broken copy. It ends with a line `ci: N passed, N failed`. At commit 93eeba4 it gave
5 passed, 0 failed.

## Status

Closed, each in signoff-3: setup and hold in both modes at every corner, the port budgets, the
layout checks (placement, grid, memories, routing, DRC, LVS, power, static drop, clocks), the
crossings, equivalence, gate-level simulation, the bench with its throughput goals, coverage and
mutants, and the project's own checks: insertion, skew, offsets, hold-buffer share, SLVT share,
utilization of the L, scan shift through all eight chains, the hand-off views
(nothing of the block in the notch, timing models against the routed layout, stand-alone
constraints), the four-state reset check (`make xcheck`) and the testbench at miss-queue depths 16,
32 and 40 (`make depths`). The clock-path slew check reports not applicable, because neither
mode's constraints set a clock-path limit.

RTL freeze was declared at commit 96cb74d. One change followed it: commit 7d4b81f made the miss
queue send the oldest entry of a newly opened DRAM group next, as the specification's grouping rule
requires, where it had sent entry 0 in the cycle after a group change. The testbench's group-order
rounds in `test=missfull` failed on the queue before it and pass after it. Bench, coverage, mutants
and equivalence were run again on that RTL.

Open items and weaknesses stand in `signoff/pending`, each with its reason. They are all testbench
limits (rows `bench-*`). Beyond them:

- The sustained rate of 656 elements per 1000 cycles is short of the plan (above).
- The four mutants that survive change no output. The design review gives the argument for each.
- The placed size is 58,582 cells against the first estimate of 50,000.

## Release 1.0

Release 1.0 is commit 93eeba4. It contains the RTL and testbench, the constraints of both modes,
the synthesis, scan, floorplan, grid, placement, clock, routing and ECO scripts, the sign-off
configuration, and the documents above. `make` builds the routed database, GDS, LEF, Liberty for
each corner, the netlist with its scan chains, SPEF for each corner and the SDC of both modes from
that commit. Its clean `make signoff` is run signoff-3 (`runs/signoff-3.rst`, `runs/signoff.csv`),
which gave SIGNOFF PASS with every own check passing, and the figures in the table above are that
run's. The listed misses are the testbench limits in `signoff/pending` and the sustained rate, both
under Status.
