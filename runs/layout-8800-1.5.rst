layout-8800-1.5: the DDR5-8800 derivative with two-port waiter memories
=======================================================================

The derivative ``gather_engine_8800_tp`` is the release 1.5 RTL (commit b137570, first form: the second
port alone) laid out from synthesis at 909 ps in the grade's L, with the grade's pins, memory places,
bank strips and offset groups. Each pair's waiter memory is now the two-port 128x64 register file, so
all ten memories are one macro, and each waiter memory has a read clock and a write clock, each on a
gate of its own: 20 memory clock pins and 20 gates where the grade has 18. Synthesis gives 50,490
cells by its own log (the grade 50,514). Two runs were made, tp-a and tp-b, each from the netlist on 8
threads, each about five minutes to the final database. The final database is tp-b (DEF MD5
c0f1263285bc95f8fd501ae9ae57a1be), built from the content of commit 06c7812.

Scripts for ten identical memories
----------------------------------

The grade's placement script told the waiter memories from the others by their macro and the tables
from the reorder memories by the clock of their read port. With one macro for all ten, it now finds
each memory by its instance name (``g_bank[b].u_bank_pipeline.u_table.u_macro``,
``u_reorder_buffer.g_memory[m].u_sram.u_macro``, ``g_pair[p].u_waiter_store.u_memory.u_macro``) and
stops if any is missing. Each waiter memory keeps the grade's lower-left corner and orientation
(mirrored, pins facing east toward its tables). The places are given for the 42.0 um single-port
memory, so the 33.6 um register file ends 8.4 um lower and the rows above it are free for cells.
The memory lines of the placed DEF are those of the grade, masters aside.

The macro grid names only the memory masters that the design holds, the ideal offsets and the memory
clock report take the pin count from the flow settings (20 for the derivative, 18 unless set), and
the report now holds every two-port memory whose read and write clocks share an offset group (each
table and each waiter memory) to 10 ps of read-to-write skew. It also gives the element path from each
waiter memory's read data to its walker's reorder write register. The clock preparation, the gate
placement and the offset script needed no change, since they find the gates by the driver of each
memory clock pin.

These scripts are shared with the part and the grade. ``make grade-final`` rebuilt the grade from its
floorplan with them and gave its DEF digest (26fa6fff19349707641a982a9e90e773, signoff-8).
``make base-check`` rebuilt release 1.0 from its floorplan and gave its digest
(``build/gather_engine/final/gather_engine.def: OK``). ``make release11-check release13-check``
passed on the DEFs of releases 1.1 and 1.3 as they stood (``OK`` for both), since make found none of
their inputs changed. Neither reads a script that changed, because both start from release 1.0's
routed database, but neither was rebuilt here.

Waiter pin edges
----------------

Each waiter memory's east edge now carries the register file's 212 pins on M4 where the grade's
memory carried 77. ``make tp-congestion-map`` reads the router's guides on the global-routed
database and counts, in each 0.57 um gcell, the wires that cross it in each direction against the raw
tracks of the horizontal (M2, M4, M6) and vertical (M3, M5, M7) layers, and adds the overflow of the
router's own congestion report. Bands two gcells wide run the memory's height outward from each pin
edge. The tables, which carry the same macro's 212 pins at their west edges beside their bank strips,
are the reference.

.. list-table:: Horizontal demand beside the pin edges at global route, share of the raw tracks (mean / max over each band; overflowed gcells in brackets)
   :header-rows: 1

   * - band from the edge (um)
     - waiter 0, tp-a
     - waiter 1, tp-a
     - waiter 0, tp-b
     - waiter 1, tp-b
     - table 0, tp-b
     - table 2, tp-b
   * - 0 to 1.14
     - 0.09 / 0.27 (0)
     - 0.09 / 0.25 (0)
     - 0.09 / 0.22 (0)
     - 0.09 / 0.22 (0)
     - 0.13 / 0.25 (0)
     - 0.24 / 0.52 (6)
   * - 1.14 to 2.28
     - 0.08 / 0.30 (0)
     - 0.08 / 0.19 (0)
     - 0.09 / 0.30 (0)
     - 0.08 / 0.22 (0)
     - 0.12 / 0.27 (0)
     - 0.23 / 0.46 (3)
   * - 2.28 to 4.56
     - 0.12 / 0.38 (0)
     - 0.10 / 0.38 (0)
     - 0.13 / 0.44 (0)
     - 0.10 / 0.44 (0)
     - 0.12 / 0.30 (0)
     - 0.23 / 0.52 (4)
   * - 4.56 to 9.12
     - 0.16 / 0.38 (0)
     - 0.17 / 0.52 (0)
     - 0.16 / 0.41 (0)
     - 0.16 / 0.38 (0)
     - 0.29 / 0.55 (0)
     - 0.28 / 0.52 (3)

The 212 wires leave each edge on M4 at about 3.6 a gcell row, a tenth of the raw horizontal
tracks. Both waiter edges read less demand than either table's edge and no overflow within 9 um, in
both runs, because the walker's and the waiter store's logic, which the pins serve, sits in the
channel beside the memory while the tables share theirs with a bank strip. So the channel beside each
waiter memory stays at the macro's halo (2.16 um), as in the grade, and no blockage was added.

Overflow at global route is where the grade has it: along the west edge of the west arm's bank strips
(x about 50 um), along the south arm's strips (x about 140 um) and over the M4 pin columns of the
R0 memories, 2,755 tracks in tp-a and 2,844 in tp-b against 2,451 in the grade's g14-e. The router
cleared it in both runs and ended with no violation. ``runs/congestion_tp-a.png`` (the first global
route) and ``runs/congestion_tp-b.png`` (the final one) are drawn by ``flow/congestion_map.py``: demand in
tenths of the raw tracks from dark blue to red, overflowed gcells magenta, memories outlined white,
waiter pin edges cyan, bank strips grey, north up.

Runs
----

.. list-table:: Runs of the derivative (ps)
   :header-rows: 1

   * - run
     - offsets (west, south, reorder write, read)
     - placed mclk WNS (ideal clocks)
     - global route mclk WNS, hold WNS
     - overflow (tracks)
     - routed worst setup SS, hold FF
     - DRC
   * - tp-a
     - -32, -38, -60, +20
     - -33.8
     - +21.6, +10.0
     - 2,755
     - +41.6, +8.5
     - 0
   * - tp-b
     - -18, -38, -60, +20
     - -110.1
     - +25.5, +10.3
     - 2,844
     - +39.8, +8.3
     - 0

The routed figures are the flow's ECO report, which found nothing to mend in either run. The placed
figures are before the tree and its repair. Both runs' worst placed paths lie inside bank pipelines
(bank 0's ``current`` registers in tp-a, bank 3's ``bypass_hit`` into its table's write data in tp-b,
17 cells and 50 um), which the repair after the tree mends: at global route the worst mclk path is
``g_bank[2].u_bank_pipeline.chain_valid`` into walker 1's ``remaining`` (+21.6 ps) in tp-a, the
grade's worst path of release 1.1 too.

Offsets
-------

Both arms started at the grade's offsets. On tp-a's routed database the west arm read +42.5 ps into
its memories (bank 0's ``queue_count`` to its table's read address) and +70.6 ps out of them, where the
worst path is now the element path from waiter memory 0's read data to its reorder write register. It
moved 14 ps later. The south arm read +53.6 and +60.1 ps and kept -38 ps.

.. list-table:: Worst setup into and out of each arm's memories at SS, from the offset table of each run (ps)
   :header-rows: 1

   * - run
     - west arm
     - into, out of
     - south arm
     - into, out of
   * - tp-a
     - -32
     - +42.5, +70.6
     - -38
     - +53.6, +60.1
   * - tp-b
     - -18
     - +63.5, +66.8
     - -38
     - +64.7, +56.3

In tp-b the west arm's two sides lie 3.3 ps apart and the south arm's 8.4 ps, and the smallest of the
four rose from +42.5 to +56.3 ps. The south arm's is the element path from waiter memory 1, so a later
south offset would take from that path what it gives the tables' address paths, and one relayout
moves these figures by more than the 8 ps between them (the south arm's paths moved by 11 and 4 ps
from tp-a to tp-b at the same offset). No further run was made. The achieved offsets at SS are -22.7
ps (west) and -38.0 ps (south), -19.2 and -23.3 ps at FF, and hold into the arms is +28.8 and +20.4 ps
at FF. ``doc/offsets_8800_tp.rst`` (``make tp-offset-table RUN=tp-b``) gives the measured table.

Memory clock pins
-----------------

``make tp-memory-clocks`` on tp-b, late arrivals at SS with sign-off's 5% derates (nominal mclk
268.4 ps, fclk 274.6 ps):

.. list-table:: Memory clock pins of tp-b at SS (ps)
   :header-rows: 1

   * - group
     - pins
     - intent
     - arrivals
     - off intent
     - gates' clock pins
     - gate delay
   * - west_arm
     - 6
     - -18
     - 244.5 to 246.4
     - -5.9 to -4.0
     - 165.5 to 167.2
     - 78.9 to 79.1
   * - south_arm
     - 6
     - -38
     - 228.8 to 232.0
     - -1.6 to +1.7
     - 155.4 to 157.3
     - 73.3 to 74.7
   * - reorder_write
     - 4
     - -60
     - 205.3 to 207.9
     - -3.0 to -0.5
     - 120.1 to 121.3
     - 85.3 to 86.6
   * - reorder_read
     - 4
     - +20
     - 292.7 to 294.1
     - -1.9 to -0.6
     - 218.6 to 219.6
     - 74.1 to 74.5

Every achieved arrival lies within 5.9 ps of its intent. Insertion at the sinks of tp-b at SS
(``build/gather_engine_8800_tp/checks/clock_sinks.tsv``): mclk flops 256.0 to 294.1 ps (12,067), memory
pins 205.3 to 294.1 ps (20), fclk flops 271.2 to 278.2 ps (996), rclk flops 267.9 to 269.7 ps (141),
so 294.1 ps at most against 350 ps.

.. list-table:: Read-to-write clock skew of each two-port memory whose clocks share a group, SS (ps)
   :header-rows: 1

   * - memory
     - global route, tp-b
     - routed, tp-a
     - routed, tp-b
   * - table 0 / 1
     - -0.0 / 0.0
     - -0.0 / 0.1
     - -0.0 / 0.1
   * - table 2 / 3
     - 0.2 / -0.3
     - -0.8 / -0.6
     - -0.9 / -0.6
   * - waiter memory 0
     - 0.0
     - 0.0
     - 0.0
   * - waiter memory 1
     - -0.3
     - -0.5
     - -0.4

Both clocks of each waiter memory hang on one group buffer through gates that stand side by side
(0.27 um apart), so their arrivals differ by under 1 ps, well within the 10 ps held.

Loops, element path and enable paths
------------------------------------

Worst setup slack at SS with 5% derates, placed (ideal clocks with the offset table's latencies),
at global route and routed, for the grade (release 1.4, rebuilt by ``make grade-final``, the DEF of
signoff-8) and the derivative's final run tp-b. The grade's placed and global-route figures are
``make grade-memory-clocks-stages`` on that build, its routed figures ``make grade-memory-clocks``.

.. list-table:: Loops and the element path at SS, grade / derivative (ps)
   :header-rows: 1

   * - path
     - placed
     - global route
     - routed
   * - bank 0, table to table / to waiter memory 0
     - 213.0 / 110.0, 234.1 / 278.3
     - 178.9 / 203.3, 236.4 / 269.5
     - 187.9 / 232.0, 243.8 / 279.0
   * - bank 1
     - 178.1 / 112.5, 198.1 / 324.6
     - 106.5 / 184.9, 253.5 / 300.8
     - 115.2 / 195.6, 257.2 / 302.9
   * - bank 2, to waiter memory 1
     - 171.8 / 139.4, 196.1 / 228.3
     - 160.4 / 176.4, 148.3 / 229.1
     - 160.3 / 188.0, 171.0 / 234.7
   * - bank 3
     - 157.0 / 118.7, 192.5 / 236.3
     - 199.2 / 193.1, 178.3 / 226.3
     - 211.3 / 193.2, 197.4 / 231.6
   * - walk, waiter memory 0 / 1
     - 414.7 / 500.8, 411.8 / 489.7
     - 422.9 / 520.6, 420.2 / 499.2
     - 423.6 / 521.5, 421.9 / 503.6
   * - element, waiter memory 0 / 1 to the reorder write register
     - 106.3 / 65.3, 93.8 / 102.5
     - 73.6 / 81.2, 70.2 / 56.0
     - 97.4 / 66.8, 93.2 / 56.3

The walk loop gains about 80 to 100 ps in every stage: the walker alone owns the read port, so the
grade's mux between the walk and the bank addresses left the loop, and the half select that replaced
it lies after the read data, on the element path. That path is the one that lost, 30 to 37 ps routed
(14 ps of it in the west arm is the later offset), and it is now the worst path out of either arm.
It keeps +56.3 ps. The bank loops into the waiter memory gain because the
write port takes only the banks' address and data, without the walk's mux in front. The table-to-table
loops move with the placement of each bank's strip from run to run, as they did in the grade.

.. list-table:: Worst setup into each group's gate enables at SS, tp-b (ps)
   :header-rows: 1

   * - group
     - placed (ideal clocks)
     - global route
     - routed
     - routed start point
   * - west_arm
     - +83.7
     - +65.3
     - +80.2
     - ``g_bank[1].u_bank_pipeline.current[49]``
   * - south_arm
     - +85.5
     - +69.6
     - +70.0
     - ``g_bank[2].u_bank_pipeline.g_replay_slot[2].stored[28]``
   * - reorder_write
     - +63.3
     - +192.6
     - +201.4
     - ``u_mclk_reset.stage2``
   * - reorder_read
     - +177.5
     - +66.4
     - +85.4
     - ``u_reorder_buffer.drain_ptr[6]``

The grade's routed enable paths on signoff-8's DEF read +93.6 (west arm), +84.6 (south arm), +232.5
(reorder write) and +141.9 ps (reorder read).

SIGNOFF_SECTION

Open
----

* The layout carries the first form of the release 1.5 RTL, the second port alone (b137570). The
  same-edge repeat of a walk read (review row T1) and the line register turn-around (review row T2)
  were not in it. A later RTL needs a run of its own: its offsets, the element path and the walk loop
  may move, and the waiter store's read-address mux gains the repeat's input.
* Global routing ended with overflow against the router's adjusted capacity in both runs (2,755 and
  2,844 tracks), at the same bank strips as in the grade, none within 9 um of either waiter pin edge.
  Detailed routing was started with it, as in the grade, and ended clean, so the rule of starting only
  with no overflow was not met literally.
* The congestion map counts the router's guides against the raw tracks of each direction. It leaves
  out the router's layer adjustment, the supply straps and the pins' own access, so its shares are
  lower than the router's usage. Only the overflow in it is the router's own figure.
* The element path, now the worst path out of both arms (+56.3 ps south, +66.8 ps west), lost 30 to
  37 ps against the grade's. It is the lever for a later offset change of the south arm.
* Placed timing with ideal clocks missed in both runs inside bank pipelines (-33.8 and -110.1 ps),
  which the repair after the tree mended. The placed figure is therefore no guide to the routed one.
* Releases 1.1 and 1.3 were checked on their DEFs as they stood, not rebuilt.
* The grade's own checks that read the release 1.4 sources or the grade's 18 gates directly (the
  duty bound, the broken copies, the power table, the gate picture, the worst-path comparison, the
  reorder wrap and the held-probe comparison) were not run on the derivative here. Of the derivative's
  own checks, the floorplan against release 1.0 (``make tp-final-floorplan``, with
  ``tp-floorplan-rows-bad``), the stage constraints (``make tp-stage-sdc``) and the memory clock pins
  (``make tp-memory-clocks``) passed.
* Power by kind against the grade, the duty of the 20 gates, leakage with the SLVT share, the
  hold-buffer share and the layout picture with the gates marked are not in this record.
