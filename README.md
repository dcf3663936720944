# Sardinella-GE gather engine

`gather_engine` is the hash-coalescing gather engine of a CXL memory-expansion controller, one
engine per DDR5-8000 channel. The host streams lists of 32-bit indices in, the engine turns each
index into a 64-byte line read, merges indices that fall in a line already being fetched, and
returns the elements densely packed and in index order. It is one flat ASAP7 block on a 1.0 GHz
memory clock (mclk), with a 1.2 GHz fabric clock (fclk) and a 100 MHz register clock (rclk), ten
SRAM macros, and an L-shaped outline around the controller's command scheduler.

![Routed layout of release 1.1, the base of release 1.3's metal-only change](runs/final_layout.png)

Release 1.4 is **signed off**: run signoff-8, a clean build of commit 6ca47b9 by `make signoff`,
gave SIGNOFF PASS for the part, which stays release 1.3 and keeps signoff-7's DEF, and SIGNOFF PASS
for the DDR5-8800 grade of release 1.4, which draws 57.7 mW at the workload against the 80 mW of the
controller's power plan with its sustained rate at 706 elements per 1,000 cycles, and every own
check of both passed in the same run (`runs/signoff-8.rst`). The DEFs of releases 1.0, 1.1 and 1.3
kept their digests in that run. Release 1.3 (commit 4154f00, run signoff-7) is the part, with its
metal-only change of release 1.1 (f650655, signoff-4), whose base is release 1.0 (93eeba4,
signoff-3). Release 1.2 (be04952, signoff-6) laid out the grade first.

## Release 1.4: power recovery of the DDR5-8800 grade

The controller's power plan gives the gather engine 80 mW at the workload at the typical corner.
Release 1.3's grade drew 103.0 mW there, so release 1.4 changes the grade alone: its locked limits
now bound `power_mw` at 80 and the sustained rate at 700 elements per 1,000 mclk cycles, so that
power is not bought with throughput. The part stays release 1.3 and changes in nothing.

Run power-1.3 (`runs/power-1.4.rst`) first measured release 1.3's grade: of its 102.96 mW, the 18
memory clock pins took 54.29 mW, the memories' stated power 26.4 mW and the standard cells 20.86 mW.
The memory models charge 1.345 pJ on every clock edge whatever their enables, and no memory clock
was gated. The power RTL is `eco/release-1.4.patch`, applied after release 1.3's patch for the grade
only (`runs/rtl-1.4.rst`):

- an ICGx5 on each of the 18 memory clock pins (`memory_clock_gate`), sized for the 25 fF pin, with
  `scan_en` as test enable, open while its domain is in reset, and an enable from registers or a few
  gates behind them that covers the memory's own enables: table write on the clearing, a return, or
  a probe or replay with the waiter port granted; waiter memory on the walker's claim or a grant;
  reorder write while its queue holds an entry; reorder read on the drain's read;
- a probe or replay held for the waiter port keeps the data of its last read instead of reading its
  row again, while the table has not been written since; in the simulator's workload run this takes
  each table's reads from 65 to 69% of cycles down to 49 to 52%;
- register clock gates on the bank-queue entries, the replay slots and the reorder buffer's
  completion state and records, whose enables include every synchronous clear of their registers,
  taking the flops behind a gate from 34.2% to 70.1%;
- assertions beside each gate, run in all twelve bench runs.

Every bench log at the grade's periods equals release 1.3's grade (peaks 2000 and 2000, sustained
706). The clock preparation and offset hooks now take the gates' clock pins off the clock before the
tree, give them the intent less the gate's 75 ps as ideal latency, and hang each offset group on its
gates, with every arrival still judged at the 18 memory pins; releases 1.0 and 1.1 take the same
path as before and keep their DEF digests. The grade was laid out again from synthesis in the same
L, pins, memory places, bank strips and offset groups, and its offsets chosen again on its routed
database: west arm -32 ps, south arm -38 ps, reorder writes -60 ps, reorder reads +20 ps
(`runs/layout-8800-1.4.rst`). On the final layout the arms' worst setup into and out of their
memories are +67.3 and +97.4 ps (west) and +54.0 and +93.2 ps (south); a trial that moved both arms
later evened them but lost slack on both sides, so the offsets stayed (runs g14-e and g14-f).

![The DDR5-8800 grade of release 1.4 with its 18 memory clock gates](runs/gates_8800.png)

![Routed layout of the DDR5-8800 grade in release 1.4](runs/final_8800.png)

| figure, DDR5-8800 grade at the workload, TT | release 1.3 (signoff-7) | release 1.4 (signoff-8) |
|---|---|---|
| power | 102.96 mW | 57.68 mW |
| memory clock pins (18) | 54.29 mW | 16.28 mW |
| memories' stated power | 26.40 mW | 26.40 mW |
| memories' other pins and leakage | 1.41 mW | 1.42 mW |
| clock tree buffers | 5.59 mW | 3.67 mW |
| clock gates | 0.02 mW (35) | 0.15 mW (117) |
| flops | 12.45 mW | 6.87 mW |
| logic | 1.66 mW | 1.77 mW |
| hold buffers | 0.16 mW | 0.14 mW |
| repair, port and scan buffers | 0.98 mW | 0.98 mW |
| static drop, worst rail | 1.93% | 1.14% |
| sustained elements per 1000 cycles | 706 | 706 |

Of the 45.28 mW saved, 38.0 mW is the memory clock pins' (84%) and 7.3 mW the standard cells'.
The memory model charges every clock edge whatever the memory's enables, where a compiled memory
draws far less on a cycle with its enables low, so most of that 38.0 mW is the model's clock-pin
energy; a real gate still saves the pin load, and the tree branch beyond it. The memories' address
and data buses carry 1.37 mW of Liberty energy that sign-off does not charge, in release 1.3's
figure as in this one.

Both loops stay one cycle, with each gate's 5% derate now inside them. By the project's own timing
at SS (`make grade-memory-clocks` and `grade-memory-clocks-before`), the bank loop's worst table to
table path went from +137.5 to +115.2 ps, table to waiter memory from +194.3 to +171.0 ps, and the
walk loop's from +370.2 to +421.9 ps. Each gate's enable meets setup at the gate's clock pin, earlier
than the memory's: the worst enable path of the west arm, south arm, reorder writes and reorder reads
reads +77.1, +56.6, +281.9 and +234.7 ps at placement with ideal clocks and +93.6, +84.6, +232.5 and
+141.9 ps routed. Each table's read and write clocks, now on two gates, arrive within 0.6 ps of each
other, which the same-edge bypass needs. The register gates spread the mclk flops' arrivals: skew
42.3 ps against release 1.3's 27.9, within the 80 ps limit. Standard-cell leakage at SS rose from
0.254 to 0.336 mW, with 3.85% SLVT cells (2.37%) and a hold-buffer share of 2.50% (2.36%).

## Release 1.3

Release 1.3 adds a read-only bit, `STATUS[7]` `miss_held`, which is 1 while the miss queue holds the
banks' allocations, and changes `ID` to `32'h5347_0003`. The bit is the miss queue's hold register
read live at the access edge. With `mem_req_ready` held low it first reads 1 after the 15th, 31st or
39th unsent line is allocated at miss-queue depths 16, 32 and 40 (Gather engine interface, section
STATUS.miss_held). A host could not see that point before. The RTL and testbench change is
`eco/release-1.3.patch`, applied after release 1.1's three patches to a copy of the sources. The
testbench's STATUS check of unused bits narrows from 31:7 to 31:8, bit 7 must read 0 in every read
that shows idle, and `test=missfull` opens with a held round that finds the hold point, writes ID
and STATUS while the bit is 1 and sees both return 0, and sees the bit clear once the queue drains
(`runs/bench-1.3.rst`).

The part takes the change as a metal-only change of release 1.1's routed database, whose base
layers are treated as taped out. `make release11-check` first holds release 1.1's DEF to signoff-4's
digest. Six spare cells then build the two terms: five in the register file's group 29 and a BUFx2
in group 35 that branches `miss_hold` from its tree inverter nearest the register file, so that the
flop's own output net gains no load. Both terms enter the read-data register's existing D gates
behind its access enable and write zero, as synthesis of the 1.3 RTL builds them, and equivalence
holds the layout to that RTL. No cell was added, removed, resized or moved. The change is routed on
M2 to M4 in a session that holds every other net near it as fixed wiring, and its wiring is spliced
into release 1.1's DEF. The masks that change, read from the two GDS files, are M2, M3, M4 and the
vias V1, V2 and V3. Sign-off's frozen check holds ports, pins, pin order, outline, base layers and
the clock tree to release 1.1, and every layer from V4 to M9 with V9 and the pad layer
(`runs/eco-1.3.rst`, picture `runs/spares_1.3.png`).

![Used spares of release 1.3](runs/spares_1.3.png)

The DDR5-8800 grade takes the same patch and was laid out again from synthesis, in the same L with
the same pins, memory places and offset groups (`runs/layout-8800-1.3.rst`). Its bank regions are
sized to 60% fill from each bank's cell area, where release 1.2's strips stood at 26% and the placer
kept every other cell out of them. That also took walker 1's clock branch root back from the edge of
bank 2's strip, which had made its 512 stored-line flops late, and the grade's mclk flop skew fell
from 65.1 to 27.9 ps. Its spare flops are scan flops (SDFHx1) with D, SI, SE and clock tied, in a
spare mix of its own. The offsets were chosen again on its routed database (west arm -48 ps, south
arm -23 ps), so that each arm's worst setup into and out of its memories are within 6.4 ps of each
other.

![Routed layout of the DDR5-8800 grade in release 1.3](runs/final_8800-1.3.png)

| figure | release 1.1 (signoff-4, f650655) | release 1.3 (signoff-7) |
|---|---|---|
| setup slack, func SS / TT / FF | +44.2 / +175.0 / +222.7 ps | +42.4 / +175.0 / +222.7 ps |
| hold slack, func SS / TT / FF | +17.1 / +14.9 / +6.8 ps | +17.1 / +14.9 / +6.8 ps |
| hold slack, shift SS / TT / FF | +17.1 / +10.8 / +3.3 ps | +17.1 / +10.8 / +3.3 ps |
| cells placed, standard-cell area | 59,431, 9,396.5 um2 | the same; 0 added, removed, resized or moved, 15 nets rerouted, 6 spares used |
| static drop, worst rail | 1.82% | 1.82% |
| mclk insertion at the flops, skew | 242.2 to 258.4 ps, 16.2 ps | the same |
| offsets achieved against intent, SS | -18.7 to +9.7 ps | -18.7 to +9.7 ps |
| hold buffers, SLVT cells | 1.85%, 2.06% | 1.85%, 2.06% |
| power at the workload, TT | 95.2 mW | 95.2 mW |
| cells after synthesis of the RTL | 51,239 | 51,177 (reference of the change, not laid out) |
| coverage, lines / branches; mutants, all / control | 99.1% / 99.0%; 29 of 30 / 17 of 20 | the same |
| sustained elements per 1000 cycles | 697 | 697 |

The worst setup path at SS is now the read-data path into `access_rdata[6]`, which carries none of
the changed nets and lost 1.9 ps, by our reading of the parasitics' totals to coupling with the new
wires. `miss_hold`'s paths into banks 0 and 1 are unchanged and those into banks 2 and 3 lost 3.9
and 4.0 ps, with +132 ps or more left. The new bits' paths have +272.3 and +294.3 ps. Shift-mode
hold at FF near the register port stays at +3.3 ps, because the terms were placed in group 29 above
the register rather than in group 32 on the south edge, whose branch took 0.6 ps there.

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

![Routed layout of the DDR5-8800 grade in release 1.2](runs/final_8800-1.2.png)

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
  Three attempts missed it (row grade-liberty-arcs in `signoff/pending`, closed by the revised
  grade of release 1.3).
- The comparison of the own worst paths with sign-off's failed in shift mode, where the open timer
  of the own timing left every register behind a clock gate untimed. Commit 83c87af holds the
  gates' test enables at 0 in the own timing, and the comparison then passed on signoff-6's
  database and reports, but `make signoff` was not run again with it (row grade-paths-shift,
  closed by release 1.3's run).

Release 1.2 is therefore not fully signed off. Every other own check of the grade passed.

The testbench is locked and unchanged. At the grade's periods it passes every run, the four-state
check and the depth runs, and the broken idle copies do as listed (runs bench-8800 and signoff-6).
With a fabric that idles 5% of fclk cycles on each stream both peaks stay at 2000 per 1,000 mclk
cycles (run fabric-margin).

## Targets and results

The limits are the specification's (`signoff/gather_engine.limits.toml` and
`signoff/gather_engine_8800.limits.toml`). Both columns come from run signoff-8; the part's figures
equal signoff-7's, since its DEF is the same.

| target (specification) | limit | release 1.3 (the part) | release 1.4 (DDR5-8800 grade) |
|---|---|---|---|
| mclk period | 1.0 ns, grade 0.909 ns | 1.0 ns | 0.909 ns |
| setup, func mode, SS / TT / FF | no negative slack | +42.4 / +175.0 / +222.7 ps | +39.6 / +158.8 / +215.2 ps |
| hold, func mode, SS / TT / FF | no negative slack | +17.1 / +14.9 / +6.8 ps | +11.4 / +11.4 / +8.9 ps |
| hold, shift mode, SS / TT / FF | no negative slack | +17.1 / +10.8 / +3.3 ps | +11.4 / +11.4 / +8.9 ps |
| port budgets: memory, fabric, register (ps) | 400/400 (grade 364/364), 420/380, 5000/4500 from the mean clock arrival | met (sdc and slack checks pass in both modes) | met |
| mclk insertion at every sink, SS | at most 350 ps | 242.2 to 258.4 ps at the flops, 172.5 to 200.9 ps at the memories | 259.3 to 301.6 ps at the flops, 215.6 to 242.5 ps at the memories (fclk reads 296.9 to 298.8 ps) |
| skew within a sink group | at most 80 ps | 16.2 ps (mclk flops), 18.7 ps at most in an offset group | 42.3 ps (mclk flops), 3.1 ps at most in an offset group |
| clock offsets, achieved against intent at SS | within 25 ps | -18.7 to +9.7 ps at all 18 memory clock pins (`doc/offsets.rst`) | -3.7 to +3.6 ps (`doc/offsets_8800.rst`) |
| hold buffers, share of standard-cell area | under 8% | 1.85% (2,123 buffers, 174.1 um2) | 2.50% (3,054 buffers, 240.1 um2) |
| SLVT cells | at most 28% | 2.06% (1,222 of 59,431 cells) | 3.85% (2,327 of 60,468 cells) |
| static IR drop, worst rail | at most 3% | 1.82% (2.5 and 2.0 mW a memory) | 1.14% (2.75 and 2.2 mW a memory) |
| routing layers | M1 to M7 | M1 to M7, routing check passes; the change uses M2 to M4 | the same |
| router violations, DRC beyond a stock block, LVS | none | 0, 0, clean | 0, 0, clean |
| die area (outline goal) | at most 30,240 um2 | 30,046.8 um2, the 173.34 um square whose north-east quarter is the notch (the L itself is 22,535.1 um2) | the same L, frozen |
| starting utilization of the L | 52% | 51.9% at the floorplan of release 1.0, 55.4% routed | 56.3% routed |
| cells | about 50,000 placed | 59,431 placed (`MISS_DEPTH` 16), as release 1.1, of which 660 are spare and tie cells and 6 spares are in use; 51,177 after synthesis of the 1.3 RTL, the change's reference | 50,504 after synthesis at 0.909 ns, 60,468 placed, of which 660 are spare and tie cells |
| peak indices in, per 1000 mclk cycles | at least 2000 | 2000 | 2000 |
| peak elements out, per 1000 mclk cycles | at least 2000 | 2000 | 2000 |
| sustained elements, per 1000 mclk cycles | the grade: at least 700 | 697 | 706 |
| coverage, lines / branches | at least 90% | 99.1% / 99.0% | 99.1% / 99.0% |
| mutants caught, all modules / control | at least 26 of 30 / 14 of 20 | 29 of 30 / 17 of 20 | 28 of 30 / 16 of 20 (the new survivors are caught by own tests, section Status) |
| power at the workload, TT | the grade: at most 80 mW | 95.2 mW, of which 76.0 mW is the memories' stated power | 57.7 mW, of which 26.4 mW is the memories' stated power and 16.3 mW their clock pins |
| standard-cell leakage, SS | reported | 0.219 mW, as release 1.1, whose cells it keeps (`make release-vt-cost` on signoff-6's database) | 0.336 mW (`make grade-vt-cost`, on the working tree's database, whose DEF equals signoff-8's; 0.254 mW in release 1.3's grade) |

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
and serve as the base of release 1.1, whose DEF `make base-check` holds to signoff-3's digest
(`eco/base.md5`). Release 1.1 is built on it under `build/release-1.1/`, and `make release11-check`
holds its DEF to signoff-4's digest (`eco/release-1.1.md5`). Release 1.3's part is built on that
under `build/release-1.3/`, and `make release13-check` holds its DEF to signoff-7's digest
(`eco/release-1.3.md5`). The release 1.4 sources are release 1.3's with `eco/release-1.4.patch`
under `build/release-1.4/src/`, and the DDR5-8800 grade of release 1.4 is laid out from them under
`build/gather_engine_8800/`. Release 1.3's grade builds at its own commit: in a clone checked out
at 4154f00, `make grade-views` lays it out, and `make signoff` there builds and signs off release
1.3's part and grade as in signoff-7; run power-1.3 read that build of signoff-7. Release 1.2
builds at be04952 in the same way: `make signoff` there builds and signs off release 1.1 and
release 1.2's grade as in signoff-6. There `make grade-synth` gave signoff-6's grade netlist again
(run layout-8800-1.3), and the rest of that build was not repeated.

| command | what it does |
|---|---|
| `make` | release 1.0's database and views, release 1.1's (the patched sources, their synthesis, the patch, the timing ECO and the hand-off views under `build/release-1.1/final/`), release 1.3's metal-only change and its views under `build/release-1.3/final/`, then the DDR5-8800 grade's layout and views under `build/gather_engine_8800/final/`. The views are the GDS, LEF, Liberty per corner, netlist with its scan chains, SPEF per corner, stand-alone SDC for both modes and the spare list with its picture |
| `make signoff` | the above, then the digest checks of releases 1.0, 1.1 and 1.3, the whole sign-off run of release 1.3's part (`signoff/gather_engine_13.toml`), its own checks on the layout (`make metal13-checks`, including the views and the spare list), the four-state reset check and the testbench at miss-queue depths 16, 32 and 40 on the 1.3 sources with the hold point of each depth, the broken copies of the held round, the worst paths against release 1.1 and the mask report, then the whole sign-off run of the DDR5-8800 grade (`signoff/gather_engine_8800.toml`) and its own checks (`make grade-signoff-checks`); fails if any of them fails. `SIGNOFF_ARGS` passes options to sign-off (default `-j 4`) |
| `make signoff-1.1` | release 1.1's sign-off run of `signoff/gather_engine_eco.toml` with its own checks, as in signoff-4 to signoff-6 |
| `make signoff-1.0` | the release 1.0 sign-off run of `signoff/gather_engine.toml` with its own checks, on the base |
| `make release13-src`, `make release13-synth` | the 1.3 source copy and its synthesis, the reference of the metal-only change |
| `make metal13`, `make metal13-final`, `make metal13-views` | the metal-only change on release 1.1's database, its final folder and its views |
| `make metal13-paths`, `make metal13-masks`, `make metal13-terms` | the worst paths of each clock and mode with `miss_hold`'s bank paths and the new read-data paths, release 1.1 against 1.3; the masks that differ between the two GDS files; release 1.1's read-data terms on reads of ID and STATUS |
| `make release13-depths`, `make release13-xcheck`, `make miss-held-copies` | the testbench at three miss-queue depths with each depth's hold point, the four-state check, and every run on each broken copy of the held round in `tests/cases/miss_held_copies.txt` |
| `make patch`, `make release-eco` | release 1.1's functional patch alone, or with the timing ECO after it |
| `make release-paths` | the worst paths of each clock and mode, base against release 1.1 |
| `make release-offset-table RUN=NAME` | writes `doc/offsets.rst` from the release 1.1 database |
| `make idle-copies` | the testbench's twelve runs in the simulator on each broken copy of the release 1.1 RTL in `tests/cases/idle_copies.txt` and on the unbroken one; `PERIOD_NS`, `FCLK_PERIOD_NS` and `RCLK_PERIOD_NS` set the clock periods of every run |
| `make release14-src`, `make release13-check` | the 1.4 source copy of the grade; release 1.3's part DEF against signoff-7's digest (`release13-check-bad` must fail on a moved spare) |
| `make grade-final`, `make grade-views` | the DDR5-8800 grade: its design file, synthesis of the 1.4 RTL at 0.909 ns, release 1.0's floorplan with the bank regions, the memory clock gates fixed beside their pins, placement, scan, trees, spares, routing, timing ECO, GDS and the hand-off views under `build/gather_engine_8800/final/` |
| `make grade-signoff-checks` | the grade's own checks: the layout checks of release 1.0 with the grade's constraints and offset table, its floorplan against release 1.0, the constraints saved by its stages, the four-state check, depth runs and broken idle copies at its periods (`eco/idle_copies_1.3.txt` beside the locked list), the fabric margin run, the worst-path comparison with sign-off (12 of its 12 listed paths), the broken copies of the power RTL (`eco/copies_1.4.txt`), the gates' workload duty against `eco/duty_1.4.txt`, the reorder buffer's ring bench, the held-probe comparison of the bank pipeline with release 1.3's, the power table by unit and kind, and the memory clock pins' insertion, intents, table skew and enable paths |
| `make grade-duty`, `make grade-duty-14` | the duty of each memory clock pin's enables and of its gate's enable in the workload window, on release 1.3's sources (gates worked out from its signals) and on release 1.4's |
| `make grade-power-table` | sign-off's per-instance power of the grade summed by unit and kind, held to sign-off's figures |
| `make grade-memory-clocks-stages`, `make grade-memory-clocks-before` | the memory clock and enable-path report at placement and global route, and on release 1.3's grade |
| `make grade-gate-picture` | `runs/gates_8800.png`, the final grade with its 18 memory clock gates |
| `make grade-timing grade-checks grade-repair grade-vt-cost grade-early grade-region-fill` | the grade's endpoint tables at placement and global route with their classes and the bank places, the trial repair by sizing and Vt, the leakage cost of the final layout's Vt changes, early sign-off on the placed DEF, and the cells and fill of each bank strip |
| `make grade-offset-table RUN=NAME`, `make grade-final-picture grade-spare-picture` | writes `doc/offsets_8800.rst` from the grade's database, and its pictures |
| `make model` | the two protocol models (outside CI) |
| `make bench` | the testbench's twelve runs on the release 1.3 sources through sign-off |
| `bash .ci/run` | the landing checks; this is the test command |

`build/` may be a link to a cache folder. A stage is redone when the content of its inputs changes,
not their dates.

## Landing checks

`.ci/run` is the test command. It makes the release 1.1, 1.3 and 1.4 sources once and then runs two
sides at the same time:

- the RTL step with 12 cores: sign-off on release 1.3's RTL of the part and then on the release 1.4
  RTL of the DDR5-8800 grade at the grade's periods (lock, design, bench, coverage and mutants), so
  the gate assertions of the power RTL run in all twelve bench runs;
- the flow steps, one after another at the flow's 8 threads: the release 1.3 synthesis with its
  equivalence proof; on the base the flow through global placement with its checks for
  unconstrained endpoints, constraints that match nothing, illegal macros and open supply pins, the
  equivalence proof of the placed netlist against the RTL, the early sign-off run on the placed DEF,
  and the floorplan and scan target check with its expected failure on a broken copy; release 1.1's
  DEF rebuilt from release 1.0 through its patch and timing ECO and held to its digest; and for the
  DDR5-8800 grade the synthesis of the 1.4 RTL, its flow through global placement with the same
  placement checks, the early sign-off run on its placed DEF, and its floorplan, scan and bank
  targets, with its floorplan held to release 1.0's placed DEF.

Each step prints its verdict and time, the RTL step also the time of each simulator build, and the
run ends with a table of step times and the line `ci: N passed, N failed in N s`. It fails if any
step fails. At commit 864f954, which adds only records and documents to signoff-8's commit, on a
fresh clone with an empty HOME, it gave 12 passed, 0 failed in 606 s: the RTL step took 605 s with
the grade's RTL added, and ran beside the flow steps (610 s at 385696b). Nothing
was dropped to fit. The metal-only change itself, the layouts past global placement and the whole
sign-off runs are left to `make signoff`. Earlier figures: 570 s at 01192b3 (release 1.3), 8
passed in 280 to 345 s at commits c0269fc and d144dac, and 11 passed in 335 s at daab843 with the
grade's flow steps.

Before commits d99f93c and c508db1 each of the three builds took 18 to 21 minutes and CI took 22 to 26 minutes.
The compiler spent them optimizing the testbench's main process, one function of about 45 MB.
Sign-off compiles such a process without optimization only when the simulator has flattened the
testbench into its top class, and three forked register accesses that referred to their task's own
variables kept it from doing so. `eco/bench-compile.patch` gives those accesses testbench variables
instead, and every run log stayed the same.

## Status

Closed in signoff-8 for release 1.3's part, as in signoff-7: setup and hold in both modes at every
corner, the port budgets, the layout checks (placement, grid, memories, routing, DRC, LVS, power,
static drop, clocks), the frozen checks against release 1.1 (ports, pins, pin order, outline, base
layers, clock tree, and the layers V4 to M9, V9 and Pad), the crossings, equivalence of the layout
with the 1.3 netlist and RTL, gate-level simulation, the bench with its throughput goals, coverage
and mutants, and the project's own checks: the digests of releases 1.0, 1.1 and 1.3, insertion,
skew, offsets, hold-buffer share, SLVT share, utilization of the L, scan shift through all eight
chains, the hand-off views (nothing of the block in the notch, timing models against the routed
layout, stand-alone constraints, the spare list with its used spares), the four-state reset check,
the testbench at miss-queue depths 16, 32 and 40 with the hold point of each, the broken copies of
the held round, and the worst paths and changed masks against release 1.1. The masks that the
change touched are M2, M3, M4, V1, V2 and V3.

Closed in signoff-8 for the DDR5-8800 grade of release 1.4: the same sign-off checks, with its ports,
pins, pin order and outline frozen against release 1.1, `power_mw` at 57.7 against 80 and the
sustained rate at 706 against 700, equivalence of the final layout with the 1.4 RTL, and its own
checks: the layout checks with its constraints and offset table, both timing models within 1.0 ps of
the timing session on every arc, its floorplan against release 1.0, the constraints of its tree and
global-route stages, the four-state check, depth runs, broken idle copies (release 1.3 versions of
the three locked copies that no longer apply) and fabric margin at its periods, its worst paths
against sign-off's in both modes (12 of 12 listed paths), the broken copies of the power RTL, the
gates' workload duty, the reorder buffer's ring bench, the held-probe comparison, the power table,
and the 18 memory clock pins' insertion, intents, table skew and enable paths.

RTL freeze was declared at commit 96cb74d. Three changes followed it. Commit 7d4b81f, in release 1.0,
made the miss queue send the oldest entry of a newly opened DRAM group next, as the specification's
grouping rule requires; the testbench's group-order rounds in `test=missfull` failed on the queue
before it and pass after it. The release 1.1 change is STATUS.idle and ID revision 2, in
`eco/release-1.1.patch`, and the release 1.3 change is STATUS.miss_held and ID revision 3, in
`eco/release-1.3.patch`. Bench, coverage, mutants and equivalence were run again on each. The
release 1.4 power RTL of the grade, `eco/release-1.4.patch`, leaves every run log of the bench at
the grade's periods as it was.

Open items and weaknesses stand in `signoff/pending`, each with its reason: the testbench limits
(rows `bench-*`). Beyond them:

- idle sees an output beat leave when the drain reads it, so while `fab_out_ready` holds them back up
  to three beats can still wait with idle at 1. Seeing them would take a new synchronizer, which an
  ECO without new registers cannot add. The interface says so.
- miss_held is live, not sticky, because the spare flops of release 1.1 have no scan input and no
  reset, and a flop outside the chains would break full scan. The grade's spares are scan flops.
- The sign-off bench checks miss_held against the first held allocation of its own run, and only
  the depth runs, in the simulator at one seed, hold the line that sets it to 15, 31 and 39.
- The sustained rate is short of the plan's near one element per cycle, because walks and appends
  share the single waiter port of each pair (specification, section Throughput).
- The four mutants of the part that survive change no output; the design review gives the argument
  for each. On the grade's 1.4 RTL two more survive, both in the new logic: a beat group's clear
  value with bit 2 inverted, caught by the reorder buffer's ring bench (`make grade-reorder-wrap`),
  and bank 3's table write gate held open, which costs power only and is caught by the gates' duty
  bound (`make grade-duty-14`). Sign-off counts neither, since it takes only benches of the top at a
  release, so the grade reads 28 of 30 and 16 of 20.
- The memory model charges each clock edge whatever the enables, so most of the grade's saving is
  the model's clock-pin energy; a compiled memory draws far less on a cycle with its enables low.
  The memories' bus pins carry 1.37 mW of Liberty energy that sign-off does not charge.
- Sign-off takes the power activity from a workload on the final netlist that sustains 690
  elements per 1,000 cycles; the sustained limit is judged on the RTL bench's 706. The duty runs go
  in the simulator, whose random lists sustain 622; a hand-built Verilator copy of the duty run
  gave sign-off's window and 706, with duties within about 8 points of the simulator's
  (`runs/power-1.4.rst`). The duty bound holds one seed and one window to 1.0 point, a judgement.
- A held probe keeps its read data while its table's read clock is gated, and a walk keeps its next
  pointer while the waiter memory's is: both rely on a memory that holds its read data across
  cycles without a read, as the memory model does (Gather engine integration notes).
- The held-probe comparison is a unit bench of one bank with random grants and holds, not the
  arbiter's or the miss queue's. The copy without the flush term and without its assertion makes
  freset and resets_min stall, where the review expected wrong data first.
- The reorder reads' offset is +20 ps, not 0: behind their gates the earliest fclk tap below the
  root reaches them about 25 ps late (`runs/layout-8800-1.4.rst`).
- The register gates spread the mclk flops' arrivals to 42.3 ps of skew (27.9 in release 1.3's
  grade), within the 80 ps limit.
- The offset hooks find a memory's gate as the ICG that drives its clock pin's net; a gate with a
  clock buffer after it would not be recognised.
- The placed size is 59,431 cells for the part and 60,468 for the grade against the first estimate
  of 50,000, at the smallest accepted `MISS_DEPTH`.
- Release 1.3's worst setup path lost 1.9 ps to coupling with the new wires, by the parasitics'
  totals and not wire by wire (`runs/eco-1.3.rst`).
- Sign-off's drc samples 65 of the die's 324 windows, and nothing made sure that the windows of the
  part's change were among them.
- The grade's global routing found 2,451 tracks of overflow along the bank strips, all on edges with
  free tracks, and detailed routing and DRC are clean.
- The own worst-path comparison only fails where own timing reads optimistic; it read up to 8.7 ps
  below sign-off on signoff-7's grade (`runs/grade-paths-7.rst`).
- The grade's make rules run release 1.0's layout rules in a second make. A fault of that scheme,
  mended in commit 4d2cc8a, let the makes of the grade's checks lay out the release 1.0 netlist in
  the grade's folder, and spoiled two of the development runs (`runs/layout-8800.rst`).
- 1,591 endpoints of release 1.0 lost more than 5 ps in release 1.1 by the project's own timing of
  both layouts, most of them behind a register whose output the new cones read. `runs/eco-1.1.rst`
  puts each down to its cause, and the least slack left among them is +27.0 ps.

## Releases

Release 1.4 is commit 6ca47b9: release 1.3's part unchanged, and the DDR5-8800 grade with the power
RTL of `eco/release-1.4.patch` (`tools/release14.mk`), its memory clock gate hooks in the layout
scripts (`flow/memory_gates.tcl`, `flow/clock_prepare.tcl`, `flow/ideal_offsets.tcl`,
`flow/clock_offsets.tcl`) and its offset table. Its clean `make signoff` is run signoff-8
(`runs/signoff-8.rst`, `runs/signoff.csv`), which held the DEFs of releases 1.0, 1.1 and 1.3 to
their digests and gave SIGNOFF PASS for release 1.3's part and the release 1.4 grade with every own
check passing; the figures above are that run's. Release 1.3's grade builds at 4154f00 (section
Building).

Release 1.3 is commit 4154f00: release 1.1's layout with the metal-only change of
`eco/release-1.3.patch` (`tools/metal13.mk`, `eco/metal_1.3.tcl`, `eco/splice_1.3.py`), its
sign-off configuration `signoff/gather_engine_13.toml`, and the DDR5-8800 grade laid out again from
the same RTL. Its clean `make signoff` is run signoff-7 (`runs/signoff-7.rst`, `runs/signoff.csv`),
which gave SIGNOFF PASS for both with every own check passing, and the figures above are that
run's. `make signoff-1.1` and `make signoff-1.0` keep the earlier releases' sign-offs.

Release 1.0 is commit 93eeba4, signed off by run signoff-3 (`runs/signoff-3.rst`).

Release 1.2 is commit be04952: release 1.1 as before, and the DDR5-8800 grade with its layout
scripts, configuration, checks and make rules (`tools/grade.mk`). Its clean `make signoff` is run
signoff-6 (`runs/signoff-6.rst`), which gave SIGNOFF PASS for release 1.1 and the grade and passed
every own check but the grade's two listed misses, so that grade is not fully signed off. Its figures
are in section Release 1.2. It builds at its own commit (section Building). The commits after
be04952 and before release 1.3 change documents, run records, the offset table's title, the spare picture's inset rows, the Vt cost rule and the own timing's clock
gates in the grade's worst-path comparison only.

Release 1.1 is commit f650655. It contains release 1.0's sources unchanged, the release patch and
the ECO scripts in `eco/`, the release rules in `tools/release.mk`, and the sign-off configuration
`signoff/gather_engine_eco.toml` with its frozen table. Its clean `make signoff` is run signoff-4
(`runs/signoff-4.rst`, `runs/signoff.csv`), which gave SIGNOFF PASS with every own check passing, and
the release 1.1 figures above are that run's. Later commits add the testbench patches and the DDR5-8800 grade. Run
signoff-5 (`runs/signoff-5.rst`), a clean `make signoff` of commit c0269fc, rebuilt both releases'
DEFs with the same digests as signoff-4, gave SIGNOFF PASS with the same 19 figures, and passed every
own check.
