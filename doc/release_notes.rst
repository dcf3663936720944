Gather engine release notes
===========================

The gather engine is released as a part for DDR5-8000 channels, ``gather_engine``, as a grade for
DDR5-8800 channels, ``gather_engine_8800``, and as the grade's derivative with two-port waiter
memories, ``gather_engine_8800_tp``, all in the same L with the same pins. Release 1.0 is the
part's first layout. Releases 1.1, 1.3 and 1.6 change its function on the routed database of the
release before, release 1.1 by an ECO and releases 1.3 and 1.6 by metal-only changes. The grade was
first laid out in release 1.2 and laid out again from synthesis in releases 1.3, 1.4 and 1.6, and the
derivative in releases 1.5 and 1.6. Each release below gives what changed, the run that signed it
off and that run's figures, and each figure names its run.

.. list-table:: Releases
   :header-rows: 1
   :widths: 10 12 22 56

   * - release
     - commit
     - sign-off run
     - change
   * - 1.6
     - 751c309
     - signoff-10
     - reset mends at all three levels: a metal-only change of release 1.3 for the part, and the
       grade and the derivative laid out again
   * - 1.5
     - 0f49339
     - signoff-9
     - the derivative with two-port waiter memories, with the part kept at release 1.3 and the grade
       at release 1.4
   * - 1.4
     - 6ca47b9
     - signoff-8
     - power recovery of the DDR5-8800 grade, with the part kept at release 1.3
   * - 1.3
     - 4154f00
     - signoff-7
     - STATUS.miss_held and ID revision 3, a metal-only change of release 1.1 for the part, and the
       grade laid out again
   * - 1.2
     - be04952
     - signoff-6
     - the DDR5-8800 grade, not fully signed off
   * - 1.1
     - f650655
     - signoff-4, and signoff-5 at c0269fc
     - STATUS.idle and ID revision 2, an ECO of release 1.0's routed database
   * - 1.0
     - 93eeba4
     - signoff-3
     - the part

Release 1.6: reset mends at all three levels
--------------------------------------------

Release 1.6 is commit 751c309. It mends three reset faults in the part, the grade and the
derivative (``eco/release-1.6.patch``, ``tools/release16.mk``), and each level is changed once. Its
clean ``make signoff`` is run signoff-10 (runs/signoff-10.rst), with its figures in
``runs/signoff.csv``. That run held the DEFs of releases 1.0, 1.1 and 1.3 to their digests and gave
SIGNOFF PASS for all three levels. Every own check of the part passed. Those of the grade and the
derivative passed but the sustained rate over seeds 1 to 8, and for the derivative one broken copy
that passed one of its eight listed runs (row tp-copies-mreset). The part is signed off, and the
grade and the derivative are not fully signed off.

The faults, each in the code that releases 1.3 to 1.5 shared (design review, rows C1 to C3):

* A second ``mrst_n`` that came while the index port was still dropping the list that an earlier one
  cut short counted that list again, which sent a second abort end beat, and if the list's last beat
  was taken in the first fabric cycle of the second reset, the port kept dropping new lists. A reset
  now counts and drops only a list that no earlier reset is still dropping. The testbench's mreset
  run has a round for it (``eco/bench-1.6.patch``), which fails on release 1.3's index port at the
  part's and the grade's periods (``make bench16-before``, run record reset-1.6).
* A core reset cleared the register port's read result at the mclk edge at which it cleared the
  acknowledge, so with the two crossing paths apart a ``reg_ack`` could carry 0. The result has no
  reset now. The register port's crossing bench (``make register-crossing``) gave 134 wrong reads of
  4,320 on release 1.3 and none on release 1.6 (run record register-crossing-1.6).
* ``rrst_n`` cleared the held request fields at the edge at which it cleared the request, so the mclk
  side could perform a write with cleared data. The fields have no reset now. With the fields' paths
  apart the register port's reset bench gave 15 writes of 0 of 790 on the sources before this mend and
  none after it (``make register-held-late``).

The same bench showed that a ``reg_ack`` in ``mrst_n`` can rise up to 0.86 ns later than the
interface's 2 T_r + T_m, by the acknowledge's crossing path, and the interface now gives 2 T_r + T_m +
0.86 ns.

The part is a metal-only change of release 1.3's routed database (``tools/metal16.mk``,
``eco/metal_1.6.tcl``, run record metal-1.6). An AO22 of group 28 gates the abort term with the drop
state, and a NOR2 and an inverter of group 31 take over the result's load terms without the core
reset. The request fields' reset net is tied to its inactive level through group 31's tie cell. The
change is routed on M2 to M5, since that net runs on M5, and V5 and up are held to release 1.3's.
No cell was added or moved, and 12 nets were routed again.

The grade and the derivative were laid out again from synthesis of their release 1.6 sources, with
their offsets as in releases 1.4 and 1.5 (run record layout-1.6). Both flows now place a BUFx2 of its
own on ``scan_mode`` beside the mclk reset synchronizer's bypass (``flow/bypass_select.tcl``). Static
timing had taken the slew of the whole ``scan_mode`` net into the bypass's disabled arc, the model
writer had not, and the derivative's models of ``mem_req_valid`` and ``mem_rsp_ready`` were up to
1.74 ps off static timing in release 1.5. With the buffer every arc of both levels' models is within
1.0 ps.

The specification now defines the workload's random phase, and each sustained limit is judged on the
lowest figure over seeds 1 to 8 (``make sustained-seeds``, run record throughput-1.6). The grade gives
607 to 674 against 700 and the derivative 754 to 855 against 850, so both limits are missed on that
measure, while sign-off's single draw gives 706 and 945.

.. figure:: ../runs/spares_1.6.png

   Release 1.6's spares on the part, in groups 28 and 31

Release 1.5: the derivative with two-port waiter memories
---------------------------------------------------------

Release 1.5 is commit 0f49339. It adds the derivative ``gather_engine_8800_tp``, and the part
and the grade stay releases 1.3 and 1.4 with the DEFs of signoff-7 and signoff-8. Its clean ``make
signoff`` is run signoff-9 (runs/signoff-9.rst), with its figures in ``runs/signoff.csv``.

The grade sustains 607 elements per 1,000 mclk cycles on the workload, the lowest over seeds 1 to 8
(run throughput-1.6, and 706 on sign-off's single draw), because the walk and both banks' appends
share each pair's single-port waiter memory. In the derivative each pair's waiter memory is the
two-port 128x64 register file of the tables and the reorder buffer (``eco/release-1.5.patch``, run
record rtl-1.5):

* the walker alone reads, on the read port, and the two banks write on the write port, one grant per
  pair and cycle, with waiter k in row k[7:1] written through the mask of its half;
* a walk read that meets a write to its row at the same edge is dropped and read again in the next
  cycle, since the register file does not define such a read (design review, row T1);
* a line register is freed in the cycle in which the element of its last waiter is extracted
  (design review, row T2);
* each waiter memory's read and write clocks have a gate of their own, 20 memory clock gates in all.

The throughput trace (run throughput-1.5) showed what each step bought on the workload: the second
port took sign-off's sustained figure from 706 to 862, the repeated read cost 9, and the turn-around
added 92, to 945. The derivative was laid out from synthesis in the grade's L, pins, memory places,
bank strips and offset groups, with each memory found by its instance name, and its offsets chosen
on its own routed database: west arm -4 ps, south arm -38 ps, reorder writes -60 ps and reorder
reads +20 ps (run record layout-8800-1.5). Its power at the workload is 68.2 mW against the grade's
57.7 mW (run record power-1.5).

.. figure:: ../runs/gates_8800_tp.png

   The derivative with its 20 memory clock gates

.. figure:: ../runs/congestion_tp-a.png

   Global-route congestion of the derivative's first layout, run tp-a

.. figure:: ../runs/congestion_tp-d.png

   Global-route congestion of the derivative's final layout, run tp-d

Release 1.4: power recovery of the DDR5-8800 grade
--------------------------------------------------

Release 1.4 is commit 6ca47b9. It changes the grade alone, and the part stays release 1.3 with
signoff-7's DEF. Its clean ``make signoff`` is run signoff-8, with its figures in
``runs/signoff.csv``. That run held the DEFs of releases 1.0, 1.1 and 1.3 to their digests and gave
SIGNOFF PASS for release 1.3's part and for the release 1.4 grade, and every own check of both
passed. The grade draws 57.7 mW at the workload against the 80 mW of the controller's power plan,
with its sustained rate at 706 elements per 1,000 cycles on sign-off's single draw. The figures of
this section are signoff-8's unless another run is named.

The release contains the power RTL of ``eco/release-1.4.patch`` (``tools/release14.mk``), the memory
clock gate hooks in the layout scripts (``flow/memory_gates.tcl``, ``flow/clock_prepare.tcl``,
``flow/ideal_offsets.tcl``, ``flow/clock_offsets.tcl``) and the grade's new offset table.

The controller's power plan gives the gather engine 80 mW at the workload at the typical corner.
Release 1.3's grade drew 103.0 mW there, so the grade's locked limits now bound ``power_mw`` at 80
and the sustained rate at 700 elements per 1,000 mclk cycles, so that power is not bought with
throughput.

Run power-1.3 (run record power-1.4) first measured release 1.3's grade. Of its 102.96 mW, the 18
memory clock pins took 54.29 mW, the memories' stated power 26.4 mW and the standard cells 20.86 mW.
The memory models charge 1.345 pJ on every clock edge whatever their enables, and no memory clock
was gated. The power RTL, ``eco/release-1.4.patch``, is applied after release 1.3's patch for the
grade only (run record rtl-1.4). It adds:

* an ICGx5 on each of the 18 memory clock pins (``memory_clock_gate``), sized for the 25 fF pin,
  with ``scan_en`` as test enable and open while its domain is in reset. Its enable comes from
  registers or a few gates behind them and covers the memory's own enables:

  * table write on the clearing, a return, or a probe or replay with the waiter port granted
  * waiter memory on the walker's claim or a grant
  * reorder write while its queue holds an entry
  * reorder read on the drain's read

* a probe or replay held for the waiter port keeps the data of its last read instead of reading its
  row again, while the table has not been written since. In the simulator's workload run this takes
  each table's reads from 65 to 69% of cycles down to 49 to 52%.
* register clock gates on the bank-queue entries, the replay slots and the reorder buffer's
  completion state and records, whose enables include every synchronous clear of their registers.
  They take the flops behind a gate from 34.2% to 70.1%.
* assertions beside each gate, run in all twelve bench runs.

Every bench log at the grade's periods equals release 1.3's grade (peaks 2000 and 2000, sustained
706 on sign-off's single draw). The clock preparation and offset hooks now take the gates' clock
pins off the clock before the tree, give them the intent less the gate's 75 ps as ideal latency, and
hang each offset group on its gates. Every arrival is still judged at the 18 memory pins. Releases
1.0 and 1.1 take the same path as before and keep their DEF digests.

The grade was laid out again from synthesis in the same L, pins, memory places, bank strips and
offset groups, and its offsets were chosen again on its routed database (run record
layout-8800-1.4). They are -32 ps for the west arm, -38 ps for the south arm, -60 ps for the reorder
writes and +20 ps for the reorder reads. On the final layout the arms' worst setup into and out of
their memories are +67.3 and +97.4 ps (west) and +54.0 and +93.2 ps (south). A trial that moved both
arms later evened them but lost slack on both sides, so the offsets stayed (runs g14-e and g14-f).

.. figure:: ../runs/gates_8800.png

   The DDR5-8800 grade of release 1.4 with its 18 memory clock gates

.. figure:: ../runs/final_8800.png

   Routed layout of the DDR5-8800 grade in release 1.4

.. list-table:: The DDR5-8800 grade at the workload, TT
   :header-rows: 1

   * - figure
     - release 1.3 (signoff-7)
     - release 1.4 (signoff-8)
   * - power
     - 102.96 mW
     - 57.68 mW
   * - memory clock pins (18)
     - 54.29 mW
     - 16.28 mW
   * - memories' stated power
     - 26.40 mW
     - 26.40 mW
   * - memories' other pins and leakage
     - 1.41 mW
     - 1.42 mW
   * - clock tree buffers
     - 5.59 mW
     - 3.67 mW
   * - clock gates
     - 0.02 mW (35)
     - 0.15 mW (117)
   * - flops
     - 12.45 mW
     - 6.87 mW
   * - logic
     - 1.66 mW
     - 1.77 mW
   * - hold buffers
     - 0.16 mW
     - 0.14 mW
   * - repair, port and scan buffers
     - 0.98 mW
     - 0.98 mW
   * - static drop, worst rail
     - 1.93%
     - 1.14%
   * - sustained elements per 1000 cycles, sign-off's single draw
     - 706
     - 706

Of the 45.28 mW saved, 38.0 mW is the memory clock pins' (84%) and 7.3 mW the standard cells'. The
memory model charges every clock edge whatever the memory's enables, where a compiled memory draws
far less on a cycle with its enables low, so most of that 38.0 mW is the model's clock-pin energy. A
real gate still saves the pin load and the tree branch beyond it. The memories' address and data
buses carry 1.37 mW of Liberty energy that sign-off does not charge, in release 1.3's figure as in
this one.

Both loops stay one cycle, with each gate's 5% derate now inside them. By the project's own timing at
SS (``make grade-memory-clocks`` and ``grade-memory-clocks-before``), the bank loop's worst table to
table path went from +137.5 to +115.2 ps, table to waiter memory from +194.3 to +171.0 ps, and the
walk loop's from +370.2 to +421.9 ps. Each gate's enable meets setup at the gate's clock pin, which
is earlier than the memory's.

.. list-table:: Worst enable path of each gate group, SS
   :header-rows: 1

   * - group
     - placement, ideal clocks
     - routed
   * - west arm
     - +77.1 ps
     - +93.6 ps
   * - south arm
     - +56.6 ps
     - +84.6 ps
   * - reorder writes
     - +281.9 ps
     - +232.5 ps
   * - reorder reads
     - +234.7 ps
     - +141.9 ps

Each table's read and write clocks, now on two gates, arrive within 0.6 ps of each other, which the
same-edge bypass needs. The register gates spread the mclk flops' arrivals to 42.3 ps of skew against
release 1.3's 27.9, within the 80 ps limit. Standard-cell leakage at SS rose from 0.254 to 0.336 mW,
with 3.85% SLVT cells and a hold-buffer share of 2.50%, against 2.37% and 2.36% in release 1.3's
grade.

Release 1.3: STATUS.miss_held
-----------------------------

Release 1.3 is commit 4154f00. It contains release 1.1's layout with the metal-only change of
``eco/release-1.3.patch`` (``tools/metal13.mk``, ``eco/metal_1.3.tcl``, ``eco/splice_1.3.py``), its
sign-off configuration ``signoff/gather_engine_13.toml``, and the DDR5-8800 grade laid out again from
the same RTL. Its clean ``make signoff`` is run signoff-7, with its figures in ``runs/signoff.csv``,
which gave SIGNOFF PASS for both with every own check passing. The figures of this section are that
run's unless another run is named. ``make signoff-1.1`` and ``make signoff-1.0`` keep the earlier
releases' sign-offs.

Release 1.3 adds a read-only bit, ``STATUS[7]`` ``miss_held``, which is 1 while the miss queue holds
the banks' allocations, and changes ``ID`` to ``32'h5347_0003``. The bit is the miss queue's hold
register read live at the access edge. With ``mem_req_ready`` held low it first reads 1 after the
15th, 31st or 39th unsent line is allocated at miss-queue depths 16, 32 and 40 (Gather engine
interface, section STATUS.miss_held). A host could not see that point before.

The RTL and testbench change is ``eco/release-1.3.patch``, applied after release 1.1's three patches
to a copy of the sources. The testbench's STATUS check of unused bits narrows from 31:7 to 31:8, and
bit 7 must read 0 in every read that shows idle. ``test=missfull`` opens with a held round that finds
the hold point, writes ID and STATUS while the bit is 1 and sees both return 0, and sees the bit
clear once the queue drains (run bench-1.3). Bench, coverage, mutants and equivalence were run again
on the change.

The part takes the change as a metal-only change of release 1.1's routed database, whose base layers
are treated as taped out. ``make release11-check`` first holds release 1.1's DEF to signoff-4's
digest. Six spare cells then build the two terms. Five are in the register file's group 29, and a
BUFx2 in group 35 branches ``miss_hold`` from its tree inverter nearest the register file, so that
the flop's own output net gains no load. Both terms enter the read-data register's existing D gates
behind its access enable and write zero, as synthesis of the 1.3 RTL builds them, and equivalence
holds the layout to that RTL. No cell was added, removed, resized or moved.

The change is routed on M2 to M4 in a router run that holds every other net near it as fixed wiring,
and its wiring is spliced into release 1.1's DEF. The masks that change, read from the two GDS files,
are M2, M3, M4 and the vias V1, V2 and V3. Sign-off's frozen check holds ports, pins, pin order,
outline, base layers and the clock tree to release 1.1, and every layer from V4 to M9 with V9 and the
pad layer (run record eco-1.3).

.. figure:: ../runs/spares_1.3.png

   Used spares of release 1.3

.. list-table:: The part in release 1.1 and release 1.3
   :header-rows: 1

   * - figure
     - release 1.1 (signoff-4, f650655)
     - release 1.3 (signoff-7)
   * - setup slack, func SS / TT / FF
     - +44.2 / +175.0 / +222.7 ps
     - +42.4 / +175.0 / +222.7 ps
   * - hold slack, func SS / TT / FF
     - +17.1 / +14.9 / +6.8 ps
     - +17.1 / +14.9 / +6.8 ps
   * - hold slack, shift SS / TT / FF
     - +17.1 / +10.8 / +3.3 ps
     - +17.1 / +10.8 / +3.3 ps
   * - cells placed, standard-cell area
     - 59,431, 9,396.5 um2
     - the same, with 0 added, removed, resized or moved, 15 nets rerouted and 6 spares used
   * - static drop, worst rail
     - 1.82%
     - 1.82%
   * - mclk insertion at the flops, skew
     - 242.2 to 258.4 ps, 16.2 ps
     - the same
   * - offsets achieved against intent, SS
     - -18.7 to +9.7 ps
     - -18.7 to +9.7 ps
   * - hold buffers, SLVT cells
     - 1.85%, 2.06%
     - 1.85%, 2.06%
   * - power at the workload, TT
     - 95.2 mW
     - 95.2 mW
   * - cells after synthesis of the RTL
     - 51,239
     - 51,177 (reference of the change, not laid out)
   * - coverage, lines / branches
     - 99.1% / 99.0%
     - the same
   * - mutants caught, all / control
     - 29 of 30 / 17 of 20
     - the same
   * - sustained elements per 1000 cycles, sign-off's single draw
     - 697
     - 697

The worst setup path at SS is now the read-data path into ``access_rdata[6]``, which carries none of
the changed nets and lost 1.9 ps, by our reading of the parasitics' totals to coupling with the new
wires. ``miss_hold``'s paths into banks 0 and 1 are unchanged, and those into banks 2 and 3 lost 3.9
and 4.0 ps with +132 ps or more left. The new bits' paths have +272.3 and +294.3 ps. Shift-mode hold
at FF near the register port stays at +3.3 ps, because the terms were placed in group 29 above the
register rather than in group 32 on the south edge, whose branch took 0.6 ps there.

The DDR5-8800 grade takes the same patch and was laid out again from synthesis, in the same L with the
same pins, memory places and offset groups (run record layout-8800-1.3). Its bank regions are sized
to 60% fill from each bank's cell area, where release 1.2's strips stood at 26% and the placer kept
every other cell out of them. That also took walker 1's clock branch root back from the edge of bank
2's strip, which had made its 512 stored-line flops late, and the grade's mclk flop skew fell from
65.1 to 27.9 ps. Its spare flops are scan flops (SDFHx1) with D, SI, SE and clock tied, in a spare
mix of its own. The offsets were chosen again on its routed database (west arm -48 ps, south arm
-23 ps), so that each arm's worst setup into and out of its memories are within 6.4 ps of each other.

.. figure:: ../runs/final_8800-1.3.png

   Routed layout of the DDR5-8800 grade in release 1.3

.. list-table:: The DDR5-8800 grade in release 1.2 and release 1.3
   :header-rows: 1

   * - figure
     - release 1.2 (signoff-6)
     - release 1.3 (signoff-7)
   * - setup slack, func SS / TT / FF
     - +26.2 / +139.5 / +200.4 ps
     - +51.6 / +161.8 / +217.5 ps
   * - hold slack, func and shift, SS / TT / FF
     - +21.6 / +15.3 / +4.6 ps
     - +25.1 / +16.7 / +8.4 ps
   * - mclk insertion at the flops, at the memories, SS
     - 244.0 to 309.1 ps, 187.1 to 223.0 ps
     - 246.6 to 274.5 ps, 203.7 to 238.5 ps
   * - skew, mclk flops and most in an offset group
     - 65.1 ps, 25.3 ps
     - 27.9 ps, 20.7 ps
   * - offsets achieved against intent, SS
     - -14.1 to +11.9 ps
     - -12.7 to +12.6 ps
   * - hold buffers, share of standard-cell area
     - 2.74% (3,202 buffers, 261.4 um2)
     - 2.36% (2,793 buffers, 223.6 um2)
   * - SLVT cells
     - 2.05% (1,226 of 59,850 cells)
     - 2.37% (1,406 of 59,308 cells)
   * - static drop
     - 1.91% VDD, 1.93% VSS
     - 1.93%, worst rail
   * - utilization of the L, routed
     - 56.0%
     - 55.7%
   * - cells after synthesis at 0.909 ns, placed
     - 50,132, 59,850
     - 49,891, 59,308
   * - router violations, DRC beyond a stock block, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - peaks, indices in and elements out per 1000 cycles
     - 2000, 2000
     - 2000, 2000
   * - sustained elements per 1000 cycles, sign-off's single draw
     - 706
     - 706
   * - coverage, lines / branches
     - 99.1% / 99.0%
     - 99.1% / 99.0%
   * - mutants caught, all / control
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
   * - power at the workload, TT
     - 103.3 mW
     - 103.0 mW
   * - standard-cell leakage, SS
     - 0.235 mW
     - 0.254 mW (``make grade-vt-cost`` on a database whose DEF equals signoff-7's)

In both releases 660 of the grade's placed cells are spare and tie cells, and its L is the part's,
frozen. The grade runs the part's RTL and testbench of the same release, so its coverage and mutants
are the part's.

Release 1.3's grade builds at its own commit. In a clone checked out at 4154f00, ``make grade-views``
lays it out, and ``make signoff`` there builds and signs off release 1.3's part and grade as in
signoff-7. Run power-1.3 read that build of signoff-7.

The landing checks took 570 s at 01192b3, the commit of signoff-7's record.

Release 1.2: the DDR5-8800 grade
--------------------------------

Release 1.2 is commit be04952. It contains release 1.1 as before, and the DDR5-8800 grade with its
layout scripts, configuration, checks and make rules (``tools/grade.mk``). Its clean ``make signoff``
is run signoff-6, which gave SIGNOFF PASS for release 1.1 and the grade and passed every own check
but the grade's two listed misses, so that grade is not fully signed off. Its figures stand beside
release 1.3's in section Release 1.3. The commits after be04952 and before release 1.3 change
documents, run records, the offset table's title, the spare picture's inset rows, the Vt cost rule
and the own timing's clock gates in the grade's worst-path comparison only.

``gather_engine_8800`` is the release 1.1 function for DDR5-8800 channels. mclk runs at 1,100 MHz
(0.909 ns), fclk and rclk are unchanged, and 364 ps of each memory port period is left to the
controller. It keeps release 1.0's L with the same pins, memories, offset groups and scan (Gather
engine specification, section Speed grade DDR5-8800). Its limits are
``signoff/gather_engine_8800.limits.toml``, its configuration ``signoff/gather_engine_8800.toml``,
and its functional constraints ``constraints/gather_engine_8800.func.sdc``. Shift mode keeps the
part's constraints. The RTL is release 1.1's, unchanged.

The grade runs release 1.0's layout scripts with its own settings (``flow/config_8800.mk``). Every
stage reads its constraints and offset table (``flow/clock_offsets_8800.csv``), and
``make grade-stage-sdc`` shows mclk at 909 ps and 364 ps memory budgets in the constraints that its
tree and global-route stages saved. Release 1.0's floorplan script and the grade's share the notch,
row and keep-out steps (``flow/notch.tcl``), and releases 1.0 and 1.1 still rebuild to their DEF
digests. Beyond release 1.0's flow the grade has:

* a placement region for each bank beside its table
* an offset table chosen on its own routed database (south arm at -50 ps, with buffers up to
  BUFx16f)
* a kept BUFx12 on the scan_mode net
* a timing ECO that also repairs slew on the nets that case analysis holds constant
* a keep-out along the notch's south edge

The runs that led there are in run record layout-8800. No RTL change was needed.

.. figure:: ../runs/final_8800-1.2.png

   Routed layout of the DDR5-8800 grade in release 1.2

Run signoff-6 is a clean build of be04952 by ``make signoff``. Sign-off gave SIGNOFF PASS for the
grade, with its ports, pins, pin order and outline frozen against release 1.1, and for release 1.1
as before. Two of the grade's own checks failed in the same run, and ``make signoff`` exited with an
error:

* The slow timing model gives the clock-to-output arcs of ``mem_req_valid`` and ``mem_rsp_ready`` up
  to 1.24 ps earlier than static timing of the routed layout, against the check's 1 ps. Three
  attempts missed it (row grade-liberty-arcs of the pending list, closed by the revised grade of
  release 1.3).
* The comparison of the own worst paths with sign-off's failed in shift mode, where the open timer
  of the own timing left every register behind a clock gate untimed. Commit 83c87af holds the gates'
  test enables at 0 in the own timing, and the comparison then passed on signoff-6's database and
  reports, but ``make signoff`` was not run again with it (row grade-paths-shift, closed by release
  1.3's run).

Release 1.2 is therefore not fully signed off. Every other own check of the grade passed.

The testbench is locked and unchanged. At the grade's periods it passes every run, the four-state
check and the depth runs, and the broken idle copies do as listed (runs bench-8800 and signoff-6).
With a fabric that idles 5% of fclk cycles on each stream both peaks stay at 2000 per 1,000 mclk
cycles (run fabric-margin).

Release 1.2 builds at be04952 in the same way as release 1.3's grade. ``make signoff`` there builds
and signs off release 1.1 and release 1.2's grade as in signoff-6. There ``make grade-synth`` gave
signoff-6's grade netlist again (run layout-8800-1.3), and the rest of that build was not repeated.

With the grade's flow steps the landing checks gave 11 passed in 335 s at daab843.

Release 1.1: STATUS.idle
------------------------

Release 1.1 is commit f650655. It contains release 1.0's sources unchanged, the release patch and the
ECO scripts in ``eco/``, the release rules in ``tools/release.mk``, and the sign-off configuration
``signoff/gather_engine_eco.toml`` with its frozen table. Its clean ``make signoff`` is run
signoff-4, with its figures in ``runs/signoff.csv``, which gave SIGNOFF PASS with every own check
passing. The release 1.1 figures of this section are that run's. Later commits add the testbench
patches and the DDR5-8800 grade. Run signoff-5, a clean ``make signoff`` of commit c0269fc, rebuilt
both releases' DEFs with the same digests as signoff-4, gave SIGNOFF PASS with the same 19 figures,
and passed every own check.

Release 1.1 adds a read-only bit, ``STATUS[6]`` ``idle``, that is 1 when the engine holds no accepted
work and is not flushing, and changes ``ID`` to ``32'h5347_0002``. A host could only infer an idle
engine from the counters, which say nothing about beats still in the reorder buffer (Gather engine
interface, section STATUS.idle). idle is formed from registers that release 1.0 already has, so the
change needs no new register and no new crossing. Bench, coverage, mutants and equivalence were run
again on the change.

The change was made as an ECO on release 1.0's routed database, not by a new layout. The RTL and
testbench change is ``eco/release-1.1.patch``, which make applies to a copy of the sources. Two later
testbench patches follow it. ``eco/bench-periods.patch`` gives every clock a period setting of its
own and derives every bound of the testbench from the periods of the run, and
``eco/bench-compile.patch`` lets the simulator flatten the testbench, which cuts each of its builds
from about 18 minutes to 2. At the nominal periods every run's log is unchanged by either (run
bench-periods, and the landing checks below).

The patched RTL is synthesized, and ``eco/patch.tcl`` copies the new netlist's cones of the three
changed read-data registers into the routed base. It removes the 18 gates that the change leaves
dead, places the new cells in free sites beside their loads with every release 1.0 cell locked, and
routes the nets that changed, where the router also moved some neighbouring wires. The same step
spreads 605 spare cells in 55 tied groups over the L, about 1% of the standard cells, for later
metal-only changes (Gather engine integration notes, section Spare cells). The timing ECO of release
1.0 then runs on the result unchanged. Run record eco-1.1 gives what the patch did and how each
clock's worst paths moved.

.. figure:: ../runs/final_layout.png

   Routed layout of release 1.1, the base of release 1.3's metal-only change

.. list-table:: Release 1.0 and release 1.1
   :header-rows: 1

   * - figure
     - release 1.0 (signoff-3, 93eeba4)
     - release 1.1 (signoff-4, f650655)
   * - setup slack, func SS / TT / FF
     - +44.2 / +175.0 / +222.8 ps
     - +44.2 / +175.0 / +222.7 ps
   * - hold slack, func SS / TT / FF
     - +17.0 / +14.8 / +6.7 ps
     - +17.1 / +14.9 / +6.8 ps
   * - hold slack, shift SS / TT / FF
     - +17.0 / +10.9 / +3.7 ps
     - +17.1 / +10.8 / +3.3 ps
   * - static drop, VDD / VSS
     - 1.80% / 1.82%
     - 1.80% / 1.82%
   * - hold buffers, share of standard-cell area
     - 1.87% (2,123)
     - 1.85% (the same 2,123)
   * - SLVT cells
     - 2.05%
     - 2.06%
   * - cells placed, standard-cell area
     - 58,582, 9,312.0 um2
     - 59,431 (867 added, 18 removed), 9,396.5 um2
   * - utilization of the L, routed
     - 55.1%
     - 55.4%
   * - power at the workload, TT
     - 95.1 mW
     - 95.2 mW
   * - clock slew at the clock pins, TT
     - 33.4 ps
     - 33.4 ps
   * - sustained elements per 1000 cycles, sign-off's single draw
     - 656
     - 697
   * - coverage, lines / branches
     - 99.1% / 99.0%
     - 99.1% / 99.0%
   * - mutants caught, all / control
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20

Timing figures rest on the memories' typical-only views with a 10% derate, so they are estimates.
The worst setup path at SS is still release 1.0's, from a bank pipeline to a chain walker, at
+44.2 ps. The new idle path, from a walker's busy flag to the register file's read data, reads
+45.0 ps. Shift-mode hold at FF, the thinnest margin in both releases, went from +3.7 to +3.3 ps on
the same register port input. The sustained rate moved because the testbench's random lists changed
with its new reads, not because the design did.

The landing checks gave 8 passed in 280 to 345 s at commits c0269fc and d144dac. Before commits
d99f93c and c508db1 each of the three simulator builds took 18 to 21 minutes and the landing checks
took 22 to 26 minutes. The compiler spent them optimizing the testbench's main process, one function
of about 45 MB. Sign-off compiles such a process without optimization only when the simulator has
flattened the testbench into its top class, and three forked register accesses that referred to
their task's own variables kept it from doing so. ``eco/bench-compile.patch`` gives those accesses
testbench variables instead, and every run log stayed the same.

Release 1.0
-----------

Release 1.0 is commit 93eeba4, signed off by run signoff-3. Its figures stand beside release 1.1's
in section Release 1.1. The committed sources are release 1.0 as they are. ``make final`` builds its
routed database under ``build/gather_engine/final/``, and at commit 93eeba4 ``make signoff`` signs it
off as in signoff-3. In later commits the same sources stay release 1.0 and serve as the base of
release 1.1, whose DEF ``make base-check`` holds to signoff-3's digest (``eco/base.md5``).

RTL freeze was declared at commit 96cb74d. Commit 7d4b81f, in release 1.0, then made the miss queue
send the oldest entry of a newly opened DRAM group next, as the specification's grouping rule
requires. The testbench's group-order rounds in ``test=missfull`` failed on the queue before it and
pass after it. The later changes to the RTL are those of releases 1.1, 1.3 and 1.4 above.
