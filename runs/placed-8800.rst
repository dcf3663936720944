placed-8800: the DDR5-8800 grade through global routing
=======================================================

The DDR5-8800 grade, ``gather_engine_8800``, is the release 1.1 RTL with mclk at 909 ps and
364 ps memory port budgets, in release 1.0's L with its pins, memory places and scan. Run
placed-8800 at commit 82aa853 took it through synthesis, floorplan, global placement, scan
stitching, placement repair and global routing, to see how far it is from closure. No clock
tree was built, so the clocks are ideal, and each memory clock pin of an offset group takes its
group's intended offset from ``flow/clock_offsets.csv`` (-60 ps for both arms and the reorder
writes, 0 for the reorder reads) as ideal latency, against 0 at the flops. The port budgets then
count from that 0, as they count from the mean arrival once a tree exists. Setup is timed at SS
and hold at FF, with the grade's constraints, 5% variation and the 30, 25 and 300 ps setup
uncertainties. Memory timing rests on typical-only views with a 10% derate, so every figure
here is an estimate.

Settings
--------

- Synthesis: ``synth.tcl`` of release 1.0 with the grade's constraints, 16 miss-queue entries,
  8 threads.
- Layout: ``flow/config_8800.mk``, which is ``flow/config.mk`` with the grade's constraints and
  the die fixed at release 1.0's 173.34 um square. Flow variant ``8800``, 8 threads, placement
  density 0.64, timing- and routability-driven placement, layers M2 to M7.
- Global routing: the placed database, clocks routed as single nets on M4 to M7, no repair.
- ``make grade-synth grade-floorplan grade-place grade-route grade-timing grade-repair
  grade-checks grade-checks-bad grade-picture grade-early``, about 4 minutes in all. A second
  build of commit fde7b96 from release 1.0's and 1.1's databases gave every DEF, timing,
  class and repair table of this record byte for byte.

The floorplan and the routed database have release 1.0's die, all 2,119 rows, all 873 pins and
all ten memory places exactly (``checks/same_floorplan.py`` against the release 1.0 DEF, seen
failing on a copy with one memory turned and one pin moved). Sign-off's frozen check, run on
the global-route DEF with a probe configuration under ``build/``, finds no change of ports,
pins, pin order or outline against release 1.1.

Size and timing
---------------

.. list-table:: Release 1.0 and the grade, ideal clocks with the intended offsets
   :header-rows: 1

   * - figure
     - release 1.0, placed (1,000 ps)
     - grade, placed (909 ps)
     - grade, global route
   * - standard cells after synthesis (release 1.1 RTL)
     - 51,239 (at 1,000 ps)
     - 50,132
     - 
   * - standard cells placed, taps left out
     - 
     - 55,051 (9,018.5 um2)
     - 55,051
   * - utilization of the L, taps and memories included
     - 
     - 53.8%
     - 53.8%
   * - mclk WNS, failing endpoints
     - +36.8 ps, 0
     - +36.1 ps, 0
     - +42.0 ps, 0
   * - mclk endpoints under 91 ps
     - 31
     - 53
     - 53
   * - fclk WNS
     - +46.6 ps
     - +47.1 ps
     - +68.3 ps
   * - hold WNS at FF, unrepaired
     - +7.3 ps
     - +6.9 ps
     - +6.2 ps
   * - global routing overflow
     - 124 edges, 156 tracks (5_1_grt of release 1.0, with its tree)
     - 
     - 172 edges, 200 tracks, all with free tracks

Synthesis at 909 ps gave 1,107 fewer cells in nearly the same area (10,566 against 10,570 um2)
and more LVT (11.1% against 4.3% of cells), and estimated mclk 27 ps short with its own 5% and
50 ps margins. The grade therefore reaches the same placed slack at 909 ps as release 1.0 at
1,000 ps. No setup endpoint fails at placement or at global routing.

Placement and routing alone are not sign-off, though. Release 1.0's own endpoints, timed by the
same script on its placed database and by the routed worst-path table of ``make release-paths``
(extracted, propagated clocks, 5% variation), moved by -9.1 ps at the median, -66.1 ps at the
5th percentile and -90.2 ps at worst (800 register and memory endpoints under 150 ps at
placement). Its 31 mclk endpoints under 91 ps at placement became 223 routed. We therefore
class every endpoint under 150 ps, and project each one by the change that the same endpoint
saw in release 1.0. Endpoints that release 1.0 did not have under 150 ps take the
5th-percentile change, and port paths keep their own slack, since the routed table counts their
budgets from another clock reference.

Classes
-------

``checks/setup_classes.py`` classes the endpoints of ``setup_paths.tsv``. It fails on a line it
cannot parse, an unknown column, or an endpoint of an unknown clock group or port, and was seen
to fail on a copy with one line cut short and on one with an unknown group.

.. list-table:: Setup endpoints at global route, SS
   :header-rows: 1

   * - class
     - under 0 ps
     - under 60 ps
     - under 150 ps
     - worst
     - projected under 0 ps
   * - bank loop
     - 0
     - 6
     - 218
     - +42.0
     - 5 (worst -27.3)
   * - walk loop
     - 0
     - 0
     - 70
     - +87.0
     - 0
   * - memory port input
     - 0
     - 0
     - 0
     - over +150
     - 0
   * - memory port output
     - 0
     - 0
     - 2
     - +141.7
     - 0
   * - across the L (between units)
     - 0
     - 1
     - 707
     - +57.8
     - 0
   * - fclk
     - 0
     - 0
     - 169
     - +68.3
     - 1 (worst -19.0)
   * - other
     - 0
     - 0
     - 103
     - +81.3
     - 0

The bank loop takes paths that start and end in one bank, and the bank's paths to and from its
pair's waiter store. The walk loop takes paths inside one waiter pair. The projection is of the
placed slacks.

.. list-table:: Worst path of each class at global route (ps)
   :header-rows: 1

   * - class
     - path
     - launch
     - cells
     - wire
     - setup, uncertainty, offset
   * - bank loop
     - ``g_bank[2]`` ``replay[167]`` to its table's ``raddr_in[3]``, 142 um
     - 68.4 (clock to output)
     - 634.6 (16)
     - 24.0
     - 50.0, 30, -60
   * - walk loop
     - waiter memory 1 ``rd_out[11]`` to walker 1 ``rob_write_data[10]``, 172 um
     - 239.8 (memory clock to output), launched 60 early
     - 546.2 (10)
     - 36.4
     - 29.6, 30
   * - memory port output
     - ``u_mclk_reset.stage2`` to ``mem_rsp_ready``, 79 um
     - 44.7
     - 318.9 (9)
     - 9.7
     - 364 output delay, 30
   * - across the L
     - ``g_bank[1]`` ``chain_count[6]`` to walker 0 ``remaining[8]``, 12 um
     - 104.7
     - 670.3 (17)
     - 3.7
     - 42.5, 30
   * - fclk
     - ``u_index_fifo.u_sync_open`` to ``u_reorder_buffer.record_low[13]``, 68 um
     - 111.3
     - 557.8 (12)
     - 6.5
     - 64.4, 25
   * - other
     - ``u_miss_queue.entry_match[0]`` to ``request_line[0]``, 78 um
     - 99.1
     - 639.0 (11)
     - 19.2
     - 40.4, 30

Wire delay is small everywhere, but a long wire shows as the delay of the cell that drives it.
The worst bank loop path ends on an AO332 that drives 17 fF at a 191 ps slew, and a BUFx2 that
repair put halfway:

::

   2   17.20  190.93   96.55  667.77 ^ _054345_/Y (AO332x1_ASAP7_75t_SL)
   1    6.76   45.03   57.46  725.24 ^ rebuffer4474/Y (BUFx2_ASAP7_75t_SL)
               33.93    1.80  727.04 ^ g_bank[2].u_bank_pipeline.u_table.u_macro/raddr_in[3] (fakeregfile_128x64)
                      -60.00  849.00   clock network delay (ideal)
                              41.96   slack (MET)

Cause and cure, class by class:

- Bank loop. The placer put the registers of banks 2 and 3 around (64, 87) and (77, 66) um,
  80 um west of their tables at x = 153 um, where release 1.0's placement had them beside the
  tables (123, 36 and 127, 14). The paths into the south arm's tables carry that distance, and
  they also lose the group's 60 ps offset. Paths out of the arms' memories have +87 ps (waiter
  memory 1) to +108 ps (the tables). Both
  levers are in placement: keep each bank's logic at its table (a region per bank), and move
  the south arm's offset from -60 to about -40 ps, which gives the input side 20 ps from the
  output side and leaves +58 ps of ideal hold at the tables' inputs. Release 1.0's bank loop
  endpoints lost 28.8 ps at the median and 74.9 ps at worst to routing, so this class is the
  one at risk: the five projected misses are bank 3's ``current`` registers, whose own paths
  lost about 71 ps each in release 1.0 (``current[39]`` went from +127.0 to +55.0 ps).
  A later reading of the same tables corrected this. The five end on the D pins of
  ``current[36]`` to ``current[39]`` and ``current[45]`` and start at the flop ``current[0]``,
  after 180 um of wire from (90.8, 67.1) to (36.1, 63.8) um, while release 1.0's paths to the same
  registers start at ``current[53]`` and run 56 um. The projection paired them by endpoint and so
  gave them another path's loss. They are flop-to-flop paths inside bank 3, which no arm offset
  moves, and the paths that bank 3's table launches into the same registers had +106.6 ps at
  placement and +128.6 ps at global route.
- Across the L. The bank-to-walker hand-off of head and count runs through a ripple of six RVT
  OR gates and an XOR (about 300 ps) in 12 um. It is logic, not distance, so sizing and Vt
  close it; the trial repair below gained 77 ps on the whole clock. The architecture's worry
  that this path crosses the L does not hold in this placement, where walker 0's ``remaining``
  lies in the west arm. RTL (a count less one from the bank) stays in reserve.
- Walk loop. Walker 1 lies at (125, 69) um, beside the return register, and its waiter memory
  at (101, 18) um, so the read data crosses 172 um. At +87 ps it is no risk unless the south
  arm's offset moves, which takes 20 ps of it.
- Memory ports. Every input is registered at the pins, and the worst output has +141.7 ps, so
  the 364 ps budgets cost nothing yet.
- fclk. The grade does not change the fabric side, and release 1.0's same paths signed off at
  +79.9 ps. The one projected miss is an endpoint that release 1.0 did not have under 150 ps,
  given the 5th-percentile change, and is no cause of its own.
- Other. Miss-queue matching at +81.3 ps, within one unit.

No class needs RTL on this evidence.

Hold at FF
----------

.. list-table:: Hold endpoints under 150 ps at global route, FF, before any hold repair
   :header-rows: 1

   * - endpoints
     - count
     - failing
     - worst, SS offset at FF
     - worst, FF share of the offset
     - worst without the offset
   * - memory port inputs
     - 527
     - 0
     - +20.4
     - +20.4
     - 
   * - memory port outputs
     - 45
     - 0
     - +56.2
     - +56.2
     - 
   * - west arm memory inputs (offset -60)
     - 151
     - 0
     - +68.9
     - +44.9
     - +8.9
   * - south arm memory inputs (offset -60)
     - 111
     - 0
     - +77.9
     - +53.9
     - +17.9
   * - reorder write inputs (offset -60)
     - 381
     - 0
     - +54.8
     - +30.8
     - -5.2
   * - reorder read inputs (fclk, offset 0)
     - 32
     - 0
     - +6.2
     - +6.2
     - 
   * - registers
     - 26,014
     - 0
     - +12.0
     - +12.0
     - 

The first run gave each memory clock pin its group's intended SS offset (-60 ps) at FF as well,
while release 1.1's tree gives about 60% of each offset at FF (-42.0 against -69.8 ps in the west
arm). Those figures were 24 ps too kind. The column with the FF share comes from the probe rebuilt
at its commit, byte for byte as above, and timed again at global route with every memory clock pin
at 0.6 of its offset. The timer takes one latency for all corners, so that run's hold table is
used and its setup table is not. With the FF share no memory input fails hold either, and the
arms still keep +45 ps, so they can give up some offset for setup. The south arm's planned move to
-40 ps would leave it about +42 ps (worked out, not run). The figures carry no tree skew, which the
8 ps hold uncertainty stands in for. The grade's hold is judged after its tree (run layout-8800).

Trial repair
------------

``flow/trial_repair.tcl`` repairs setup at placement by sizing and Vt swaps alone, aiming at a
66 ps margin (release 1.0's 5th-percentile change to routing), on the grade and on release
1.0's placed database with its own constraints. Cell counts leave out taps and tie cells;
leakage is that of the standard cells at SS.

.. list-table:: Sizing and Vt only, at placement
   :header-rows: 1

   * - figure
     - grade, placed
     - grade, repaired
     - release 1.0, placed
     - release 1.0, repaired
   * - mclk WNS
     - +36.1 ps
     - +113.2 ps
     - +36.8 ps
     - +133.9 ps
   * - mclk endpoints under 66 ps
     - 25
     - 0
     - 13
     - 0
   * - cells resized (up, down, Vt)
     - 
     - 11,619 (2,009, 690, 8,920)
     - 
     - 9,804 (1,544, 539, 7,721)
   * - SLVT share of 54,683 and 55,610 cells
     - 4.07%
     - 8.18%
     - 2.41%
     - 7.01%
   * - cell area
     - 9,002.4 um2
     - 9,043.5 um2
     - 8,992.3 um2
     - 9,029.9 um2
   * - standard-cell leakage, SS
     - 0.291 mW
     - 0.439 mW
     - 0.210 mW
     - 0.385 mW

Sizing and Vt alone take the grade 77 ps past its placed slack at 8.2% SLVT, well inside the
28% limit, for half as much leakage again. The repairer sizes the whole netlist together, so it
overshoots the margin, and release 1.0 gains as much. Leakage is the price to watch, not the
SLVT limit.

Congestion
----------

Global routing ended with 172 gcell edges over the adjusted capacity by 200 tracks, all with
free tracks, 199 of them on M6. The tightest spot (89% of what detailed routing can fill) lies
at the pins of waiter memory 1, and the congested edges cluster in the corner between the
reorder memories (97) and in the south arm round waiter memory 1 (71). Release 1.0 routed with
124 such edges after its tree. The grade's clocks are routed as single unbuffered nets here, so
the figure is only a guide. The picture ``runs/placed_8800.png`` is the placed grade.

Early sign-off
--------------

``signoff run signoff/gather_engine_8800.toml --early`` on the placed DEF gave SIGNOFF PARTIAL
with placement, constrained, exceptions and sdc passing (55,046 timed endpoints, 18
exceptions). The lock check was not applicable, because the clone has no shared lock folder
beside it.

Not run, and weaknesses
-----------------------

- No clock tree, hold repair, repair after global routing, detailed routing or sign-off timing.
  The port buffers that ``flow/route_prepare.tcl`` adds before global routing are not in.
- The grade's synthesized and placed netlists were not proved equal to the RTL, and the
  testbench was not run at the grade's periods.
- The projection is a guide only: it transfers release 1.0's change endpoint by endpoint,
  gives unpaired endpoints the 5th-percentile change (the projected fclk miss is one), leaves
  port paths unprojected, and rests on own timing of the routed base, not on sign-off's.
- Ideal clocks leave out skew within each group and the 25 ps by which an achieved offset may
  miss its intent.
- The sign-off frozen check cannot run on the committed configuration until a routed DEF
  exists: with none it stops with "the configuration has no files.odb".
- ``flow/floorplan_8800.tcl`` repeats the notch, row and keep-out steps of
  ``flow/floorplan.tcl``, which sizes the L from the netlist and could not change without
  rebuilding release 1.0. A change to one must be made in the other.

Plan for closure
----------------

1. Placement: a region for each bank's logic at its table, and a grade offset table with the
   south arm at about -40 ps and the west arm at about -45 ps. Judge at global route with this
   script.
2. Clock tree and routing in the grade's variant, with the flow's hold and setup repair, then
   sign-off timing. The bank loop is the class to watch.
3. Sizing and Vt in the flow's repair for what remains, chiefly the bank-to-walker hand-off,
   with leakage reported.
4. RTL only if a routed report shows a path that these cannot close: the hand-off's count less
   one would move into the bank, with both loops kept at one cycle.
