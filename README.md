# Sardinella-GE gather engine

`gather_engine` is the hash-coalescing gather engine of a CXL memory-expansion controller, one
engine per DDR5-8000 channel. The host streams lists of 32-bit indices in, the engine turns each
index into a 64-byte line read, merges indices that fall in a line already being fetched, and
returns the elements densely packed and in index order. It is one flat ASAP7 block on a 1.0 GHz
memory clock (mclk), with a 1.2 GHz fabric clock (fclk) and a 100 MHz register clock (rclk), about
50,000 placed cells and ten SRAM macros, laid out as an L around the controller's command
scheduler.

![Routed layout](runs/final_layout.png)

The block is **not signed off**. The last whole sign-off run (signoff-2, a clean build of commit 6725955) ended in SIGNOFF FAIL. Every item that
failed is listed in `signoff/pending` with its figure and cause, and the table below gives the state
of each target.

## Targets and results

Timing figures rest on the memories' typical-only views with a 10% derate, so they are estimates.

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup, func mode, SS / TT / FF | no negative slack | +87.1 / +191.0 / +232.1 ps | signoff-2 |
| hold, func mode, SS / TT / FF | no negative slack | +28.4 / +18.9 / +8.1 ps | signoff-2 |
| hold, shift mode, SS / TT / FF | no negative slack | -89.4 / -78.9 / -75.3 ps (**open**) | signoff-2 |
| port budgets (memory 400/400, fabric 420/380, register 5000/4500 ps) | met from the mean clock arrival | met (sdc and slack checks pass in func mode) | signoff-2 |
| mclk insertion at every sink, SS | at most 350 ps | 234.3 to 267.2 ps at the flops | layout-2, make checks |
| skew within a sink group | at most 80 ps | 32.8 ps (mclk flops) | layout-2, make checks |
| clock offsets, achieved against intent | within 25 ps | -16.7 to +7.7 ps | layout-2, make checks |
| hold buffers, share of standard-cell area | under 8% | 2.02% | layout-2, make checks |
| SLVT cells | at most 28% | 0.99% | layout-2, make checks |
| static IR drop per rail | at most 3% | 3.60% VSS (**open**); 2.83% VDD, 1.82% VSS on layout-2 | signoff-2, layout-2 |
| routing layers | M1 to M7 | M1 to M7, routing check passes | signoff-2 |
| router violations, DRC beyond a stock block, LVS | none | 0, 0, clean | signoff-2 |
| placed cells | about 50,000 | 59,094 (MISS_DEPTH 16, the smallest accepted) | signoff-2 |
| starting utilization of the L | 52% | 51.7% at the floorplan, 55.3% routed | placed-1, layout-2 |
| peak indices in, per 1000 mclk cycles | at least 2000 | 2000 | bench, test=workload |
| peak elements out, per 1000 mclk cycles | at least 2000 | 2000 | bench, test=workload |
| sustained elements, per 1000 mclk cycles | near 1000 in the plan, no locked bound | 649 (**short of the plan**) | bench, test=workload |
| coverage, lines and branches | at least 90% | passes | sign-off at RTL |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 29 of 30 / 17 of 20 | verif_mut2 at 6e7914c |

## Documents

- `doc/specification.rst`: the design, with its floorplan, clocking, sizes and margins
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/integration.rst`: notes for the chip team that receives the block
- `doc/design_review.rst`: review findings, their fixes and the runs that cover them
- `doc/models.rst`: the protocol models of the bank pipeline and the message flow
- `runs/`: the table of layout runs and a record of each run that decided something

## Tools

The project needs the `signoff` command (version 1.6d), whose whole run is the sign-off, and the
team's own synthesis, layout, simulation and equivalence tools, listed with their versions and
steps in `tools/README.rst`. It also uses OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (`FLOW_HOME`), Yosys, Verilator, KLayout, Python 3 and, for `make model` only, the
Debian package rumur.

## Building

| command | what it does |
|---|---|
| `make` | synthesis, layout to GDS and the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC for both modes) under `build/gather_engine/final/` |
| `make signoff` | the above, then the whole sign-off run, the project's own target checks and the four-state reset check; fails if any of them fails |
| `make model` | the two protocol models (outside CI) |
| `make bench` | the testbench's twelve runs through sign-off |
| `bash .ci/run` | the landing checks; this is the test command |

`build/` may be a link to a cache folder. A stage is rebuilt when the content of its inputs changes.

## Landing checks

`.ci/run` runs sign-off on the RTL (lock, design, bench, coverage and mutants), the flow through
global placement with its checks for unconstrained endpoints, constraints that match nothing,
illegal macros and open supply pins, the equivalence proof of the placed netlist against the RTL,
the early sign-off run on the placed DEF, and the floorplan and scan target check with its expected
failure on a broken copy. It ends with a line `ci: N passed, N failed`.

## Status

RTL freeze was declared at commit 96cb74d on 2026-12-25, once the bench passed all twelve runs and
coverage passed. Any later RTL change names the report, review finding or failing test that calls
for it in its commit message.

Closed, each shown by the run named in the table or by signoff-2: the functional mode's setup and hold at every
corner, the layout checks (placement, grid, memories, routing, DRC, LVS, power, clocks), the crossings, the
project's own target checks (`make checks`: insertion, skew, offsets, hold-buffer share, SLVT share,
utilization of the L, scan shift through all eight chains, clock-path slew), the four-state reset
check (`make xcheck`), the two protocol models (`make model`), the bench with its throughput goals,
coverage, and mutants (29 of 30 over all modules and 17 of 20 in control logic at 6e7914c, after
the bench gained directed cases for the beat records, the waiter refill and the replay order).

Open, each with its figure in `signoff/pending`:

- Shift-mode hold. In shift mode the scan clock enters on all three clock ports, whose trees differ in
  insertion (rclk 88 ps, fclk 166 ps, mclk 248 ps), and the flow repairs hold only in the functional
  mode.
- Static drop on VSS: 3.60% at the east end of the south arm in signoff-2, not yet diagnosed.
- The sustained rate of about 0.65 elements per cycle, against the plan's near one element per
  cycle. Walks and appends share the single waiter port, and the bank queues are short of room in
  about 71% of cycles (see the specification, section Throughput).
- The miss queue sends its oldest entry in the cycle after it opens a new DRAM group, even while
  another entry of that group waits, where the specification, section Bank operation, sends the
  group first. A probe showed it; no run checks it yet (row `bench-group-switch`).
- The placed size is 59,094 cells against the roughly 50,000 aimed at, with `MISS_DEPTH` already at
  the smallest accepted depth.

The block is flat, so flat timing across a hierarchy does not apply. The locked limit plans 100,000
cells, twice the requirements' size of about 50,000 placed cells; the row `limits-cells` in
`signoff/pending` records it.
