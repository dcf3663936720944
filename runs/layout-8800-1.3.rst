layout-8800-1.3: the DDR5-8800 grade laid out again for release 1.3
====================================================================

The grade ``gather_engine_8800`` now takes the release 1.3 RTL (release 1.1's patches and then
``eco/release-1.3.patch``, in the source copy of ``make release13-src``) and is laid out again from
synthesis at 909 ps in release 1.0's L, with the same pins, memory places and offset groups. Its
[frozen] table still holds ports, pins, pin order and outline to release 1.1's DEF. Three runs,
g13-a to g13-c, each ``make grade-final`` from the sources on 8 threads, took 2 to 5 minutes apiece.
The first try of g13-a stopped at global routing (ODB-0372), because the spare script took a flop off
its tie net while the net was still marked dont_touch.
The final database is g13-c, built from commit fc68245 (DEF MD5 1f23a0fab5682039d353b36355a30d82).
Building it a second time after its offset table's reason column changed gave the same digest.
Sign-off groups ran on it with ``--out build/signoff/g13-c``.

Sources
-------

``tools/grade.mk`` takes its design file, synthesis, four-state check and depth runs from
``RELEASE13_DIR``, ``RELEASE13_SRC`` and ``RELEASE13_RTL``. Synthesis gives 49,901 cells (50,142
for release 1.2's RTL, both by the synthesis log's own count). The broken idle copies stay on
release 1.1's sources, because three of their patches (``idle_bit_7``, ``idle_index_count``,
``idle_release_1_0``) do not apply to release 1.3's register file. ``make fabric-margin`` runs release
1.3's sources since commit 1a7977b, and passed there at seeds 1 to 4 (peaks 2000 to 2125).

Release 1.2 still builds at its own commit. In a clone checked out at be04952, ``make grade-synth``
wrote a netlist identical to signoff-6's (MD5 0c3e1ad847e3855b2cd19bccb8bb2cd1) in 17 s. Its
layout was not run again.

Bank strips
-----------

In release 1.2 each bank's cells were held in a 30 um strip along the west edge of its table, filled
to 26%. ``flow/region_fill.py`` (``make grade-region-fill``) counts the cells in each strip of a
DEF. On release 1.2's placed and final DEFs no cell from outside the bank lies in any strip:

::

   region        box_um                          area_um2  group_cells  group_um2  other_cells  other_um2  fill_pct
   bank2_region  (123.4, 41.0) to (153.4, 76.6)  1068.0    888          279.5      0            0.0        26.2

The regions are inclusive, but the detailed placer keeps every cell outside a region's group out of
it, so about 3,150 um2 of the L was lost to the rest of the block. Each strip is now sized from its
bank's cell area to 60% fill, below the placer's target density of 64%, and runs the height of its
table (``BANK_REGION_FILL`` in ``flow/config_8800.mk``). Each strip is 13 um wide and 461.4 um2 in
area, and the placer keeps the banks there:

.. list-table:: Bank strips, release 1.2 against g13-c (final DEF)
   :header-rows: 1

   * - bank
     - strip, 1.2 (um)
     - fill, 1.2
     - strip, g13-c (um)
     - fill, g13-c
     - other cells, both
   * - 0
     - (32.3, 131.1) to (62.3, 166.7)
     - 26.0%
     - (49.4, 131.1) to (62.3, 166.7)
     - 60.3%
     - 0
   * - 1
     - (32.3, 92.8) to (62.3, 128.4)
     - 26.1%
     - (49.4, 92.8) to (62.3, 128.4)
     - 60.2%
     - 0
   * - 2
     - (123.4, 41.0) to (153.4, 76.6)
     - 26.2%
     - (140.4, 41.0) to (153.4, 76.6)
     - 60.5%
     - 0
   * - 3
     - (123.4, 2.7) to (153.4, 38.3)
     - 26.3%
     - (140.4, 2.7) to (153.4, 38.3)
     - 60.7%
     - 0

The centre of each bank's registers lies 25.3 to 25.8 um from its table's corner (39.9 um at worst in
release 1.2), and ``make grade-checks`` now judges it against 35 um. ``runs/final_8800-1.2.png``
shows release 1.2's empty strips beside its tables. ``runs/placed_8800.png`` and
``runs/final_8800-1.3.png`` show g13-c with the strips filled.

Global routing reports more congested edges than before, along the strips' new west edges at
x = 140 um. The router's last pass left 2,403 tracks over the adjusted capacity on 1,663 edges, all
with free tracks (1,100 on 965 in release 1.2, along the old edges at x = 123 um). Detailed routing
and the ECO ended with no violation, and sign-off's placement, routing and DRC checks passed
(the DRC deck on 65 of the die's 324 windows, as sign-off draws them).

mclk flop skew
--------------

In signoff-6 the mclk flops' arrivals spread over 65.1 ps (244.0 to 309.1 ps). The 512 latest
flops were all of walker 1's first line (``g_pair[1].u_chain_walker.g_line[0].stored``), at 298.2
to 309.1 ps. The other three stored lines of the two walkers arrived at 263.6 to 271.3 ps. Their
clock runs through the line's clock gate, an ICGx1, and the tree that the router builds below it.
In release 1.2's database the gate stood at (122.4, 55.4) um and the root buffer of its branch at
(137.4, 40.8) um, one row below bank 2's strip (y from 41.0 um). The branch's sinks are centred at
(127.0, 60.7) um, inside that strip, and the legalizer moved the buffer out of it. The gate then
drove about 30 um of wire:

::

   release 1.2   g_line[0].u_gate.u_icg/GCLK   4.2 fF   slew 68.6 ps   58.5 ps   insertion 266.8 ps at stored[323]
   release 1.2   g_line[1].u_gate.u_icg/GCLK   1.0 fF   slew 21.3 ps   38.6 ps   insertion 232.1 ps at stored[323]
   g13-c         g_line[0].u_gate.u_icg/GCLK   1.2 fF   slew 23.4 ps   35.6 ps   insertion 221.8 ps at stored[323]

This was not intended. It was a side effect of the wide strips, and narrowing them removed it.
In g13-c the four gates stand at x = 130.6 to 133.6 um, west of bank 2's strip, and the four
lines arrive within 250.5 to 266.8 ps. The mclk flops now spread over 27.9 ps (246.6 to 274.5 ps),
and the latest are the register file's ``contexts`` and the reorder buffer's write queues. In
release 1.2, with walker 1's first line set aside, the flops spread over 27.3 ps (244.0 to 271.3
ps), so what remains is the tree's usual spread. At the memories mclk arrives at 203.7 to 238.5 ps.

Hold at FF follows at +8.4 ps in both modes (+4.6 ps in release 1.2). The worst hold path is a scan
hop from ``u_reorder_buffer.g_queue[2].data_stored[91]`` to ``g_queue[3].data_stored[91]``.

Spare scan flops
----------------

The grade's spare groups keep release 1.1's mix and places (``eco/spares.tcl``, which is not
changed), but ``flow/spare_cells.tcl`` replaces each group's DFFHQNx1 with an SDFHx1 of the same
name (``SPARE_FLOP``). Its D, SI and SE pins and its clock are on the group's tie, like every other
spare input. A metal-only change that needs a register can then take a spare flop's SI and SE from
a chain and keep full scan. The spares are made in the pre-route hook, after the tree is built, so
the tree builder never sees them. Their clocks stay tied low and off the tree, as in release 1.1,
and a change that uses one must connect its clock to a nearby mclk leaf net.
``final/spares.tsv`` lists 660 cells in 55 groups, among them 55 SDFHx1. ``make grade-layout-checks``
passes every spare item (each input on its group's tie, each output open).

The scan chain check (``checks/scan_chains.py``) counted the 55 spare flops as scan flops on no chain.
It now takes the part's spare list and counts its scan flops apart, as long as SI and SE lie on a spare
tie. ``make grade-spare-scan-bad`` gives one spare an enable on ``scan_en``, and the check then fails:

::

   spare scan flops off the chains: 55, SI and SE on a spare tie (1 not: spare_0_flop_0)  FAIL

The grade's [frozen] table keeps ports, pins, pin order and outline, and none of them counts cells,
so it needs no except list for the new spares. Sign-off's ``frozen`` passed 4 of 4.

Offsets
-------

Each arm's offset was chosen on the revised grade's routed database, run by run, so that its worst
setup into and out of its memories at SS would be about equal. Each layout is built again from the
floorplan, because the table's intents are also the ideal latencies of placement, and so the sum of
the two sides differs from run to run.

.. list-table:: Worst setup into and out of each arm at SS, from the offset table of each run (ps)
   :header-rows: 1

   * - run
     - west arm
     - into, out of
     - south arm
     - into, out of
   * - signoff-6 (release 1.2)
     - -60
     - +58.3, +58.7
     - -50
     - +55.9, +25.4
   * - g13-a
     - -60
     - +75.4, +82.7
     - -50
     - +45.1, +71.5
   * - g13-b
     - -56
     - +80.4, +96.5
     - -37
     - +58.1, +87.0
   * - g13-c
     - -48
     - +71.6, +78.0
     - -23
     - +65.1, +70.5

In g13-c both arms are within 6.4 ps of even. Both offsets lie well within 120 ps of nominal, and
every memory clock pin arrives within 12.7 ps of its intent (Measured clock offsets of the DDR5-8800
grade, regenerated from g13-c).

Walkers
-------

Each walker has three groups of registers, and the placer puts each group beside what it works with:

.. list-table:: Centres of each walker's registers, placed g13-c (um)
   :header-rows: 1

   * - walker
     - stored lines (1,024)
     - reorder writes (76)
     - control (43)
     - waiter memory corner
   * - 0
     - (129.1, 64.7)
     - (92.6, 60.4)
     - (70.1, 134.1)
     - (11.4, 108.9)
   * - 1
     - (129.1, 64.7)
     - (94.9, 56.2)
     - (116.9, 38.5)
     - (100.8, 18.4)

The stored lines take the 512-bit return bus, so they sit with the return stage (centre (130.1, 71.2)
um) at the notch's inner corner, where the return pins are. The reorder write registers lie towards
the reorder memories in the south-west, and the control registers, which hold the walk's next
pointer and count, lie towards each walker's waiter memory. The 156 um from walker 0 to its memory
in release 1.2 (154.8 um now) is the centre of all 1,145 registers, and the stored lines decide it.
Walker 0's control registers are 84 um from its memory. Walker 0's walk loop at global route reads
+67.5 ps at worst (+36.3 ps in release 1.2), on the same path from waiter memory 0's ``rd_out[9]``
to ``rob_write_data[11]`` with 298 um of wire. Walker 1's reads +54.1 ps. No walker region was
added, since no walk loop path comes near failing.

Before and after
----------------

.. list-table:: Release 1.2 (signoff-6) against release 1.3 (g13-c)
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup, func, SS / TT / FF (ps)
     - +26.2 / +139.5 / +200.4
     - +51.6 / +161.8 / +217.5
   * - hold, func and shift, SS / TT / FF (ps)
     - +21.6 / +15.3 / +4.6
     - +25.1 / +16.7 / +8.4
   * - worst setup path, func SS
     - ``fab_out_ready`` to ``u_reorder_buffer.skid_entry[130]`` (fclk port path)
     - ``fab_idx_valid`` to ``u_index_fifo.in_beat[43]`` (fclk port path), mclk +52.5 at
       ``u_return_stage.held_tag[6]``
   * - mclk flop skew, insertion at the flops (ps)
     - 65.1, 244.0 to 309.1
     - 27.9, 246.6 to 274.5
   * - bank strips
     - 1,068 um2 each, 26% filled
     - 461.4 um2 each, 60% filled
   * - offsets, west / south (ps)
     - -60 / -50
     - -48 / -23
   * - setup into and out of, west arm / south arm (ps)
     - +58.3, +58.7 / +55.9, +25.4
     - +71.6, +78.0 / +65.1, +70.5
   * - offsets achieved against intent, SS (ps)
     - -14.1 to +11.9
     - -12.7 to +12.6
   * - hold buffers
     - 3,202, 261.4 um2, 2.74%
     - 2,793, 223.6 um2, 2.36%
   * - SLVT share
     - 2.05% (1,226 of 59,850)
     - 2.37% (1,406 of 59,308)
   * - standard cells, area, utilization of the L
     - 59,850, 9,526.4 um2, 56.0%
     - 59,308, 9,466.1 um2, 55.7%
   * - spare flops
     - 55 DFFHQNx1
     - 55 SDFHx1

Checks
------

On g13-c:

- ``signoff run signoff/gather_engine_8800.toml --only timing,frozen,equiv,rtl,structure -j 6``:
  12 passed (structure, frozen, equiv, electrical, parasitics, slack, corners, rtl, constrained,
  clocks, exceptions, sdc), SIGNOFF PARTIAL. ``--only placement,routing,drc -j 4 --out
  build/signoff/g13-c-layout``: 3 passed.
- ``make grade-signoff-checks`` without grade-paths (run below with this run's reports): the final
  floorplan, stage constraints, four-state check (4 seeds), depth runs (36 of 36), idle copies (all
  as listed) and fabric margin passed. The layout checks failed on the abstract, because another
  make in the same checkout wrote the grade's views at the same time. ``make grade-layout-checks``,
  run again alone, passed.
- ``make grade-paths GRADE_SIGNOFF_DIR=build/signoff/g13-c``: 5 of 12 worst paths judged, no failure,
  and the shift-mode hold at FF reads +8.4 ps in sign-off and +8.9 ps in own timing. Row grade-paths-shift
  no longer fails on this database.
- The slow and fast timing models are within 1.0 ps of the timing session on every arc (0 outside),
  so row grade-liberty-arcs no longer fails either. Both rows have left the pending list, and the
  release run checks both again.
- ``ci-grade``, ``ci-grade-place``, ``ci-grade-floorplan``, ``ci-grade-early`` (5 passed, PARTIAL) and
  ``grade-checks-bad`` passed. Release 1.0's DEF keeps digest 395d9f5a2ac61f763908287cb75b5be4
  (``make base-check``), and release 1.1's keeps 0a11cfd92a682b5ddfed7ad5a15499db.

Not run
-------

- Sign-off's power, IR, macros, grid, antenna, LVS, bench, coverage, mutants, gatesim and crossings
  were not run on g13-c. The release run does the whole sign-off.
- The idle copies ran release 1.1's RTL (above), and the fabric margin in this run did too.
- The walk loop and bank loop figures are from global route. Routed figures per class were not read.
