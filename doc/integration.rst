Gather engine integration notes
===============================

The gather engine is delivered as one hard block, ``gather_engine``, for each DDR5 channel of the
memory-expansion controller. It is an L-shaped block, a square whose north-east quarter is left out as
a notch, where the channel's command scheduler is placed. The side of the square is sized from the
synthesized netlist (Gather engine specification, section Floorplan), and the hand-off views take the
side of the final layout. It was 173.34 um in signoff-3, the closing run at a miss-queue depth of 16,
whose figures these notes give. They give what the chip needs to place, connect, time and sign off the
block. The ports and their protocols are specified in Gather engine interface, and the design in
Gather engine specification.

Hand-off views
--------------

The hand-off is release 1.6, a metal-only change of release 1.3's routed database through spare cells.
It keeps release 1.3's STATUS.miss_held and ID revision 3, and it mends three reset faults. A second
``mrst_n`` that comes while the index port still drops a list cut short by an earlier one no longer
counts that list again or leaves the port dropping new lists, and the register port's read result and
held request fields have no reset (Gather engine specification, section Resets). Its base layers,
clock tree, ports and pins are those of release 1.3, which keeps them from release 1.1, and only M2 to
M5 and the vias V1 to V4 differ (``final/masks.txt``, section Spare cells below). ``make`` builds
every view of it from a clean checkout, and each file below can also be made on its own by its path.
The views are not kept in the repository. Paths are relative to the checkout, with ``final/`` standing
for ``build/release-1.6/final/``. The same rules write the views of its bases, release 1.3's to
``build/release-1.3/final/`` (targets ``metal13-final`` and ``metal13-views``), release 1.1's to
``build/release-1.1/final/`` (``release-final`` and ``release-views``) and release 1.0's to
``build/gather_engine/final/``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - view
     - file
     - make target
   * - routed database
     - ``final/gather_engine.def``, and the router's own database
       ``build/gather_engine/orfs/results/asap7/gather_engine/metal16/6_final.odb``
     - ``metal16-final`` (or ``metal16`` for the database alone)
   * - GDS
     - ``final/gather_engine.gds``, merged with the kit's cells and memories, with the L drawn as its
       outline on layer 235/0
     - ``metal16-final``
   * - abstract
     - ``final/gather_engine.lef``
     - ``metal16-views``
   * - timing models
     - ``final/gather_engine.slow.lib`` (SS, 0.63 V, 100 C) and ``final/gather_engine.fast.lib`` (FF)
     - ``metal16-views``
   * - netlist
     - ``final/gather_engine.v``, with the scan chains stitched
     - ``metal16-final``
   * - scan chain list
     - ``final/scan_chains.tsv``
     - ``metal16-final``
   * - spare cell list
     - ``final/spares.tsv``, each spare and tie cell with its group, cell, the unit it was placed for,
       its place in um and its function (``unused`` or what the change made of it)
     - ``metal16-final``
   * - parasitics
     - ``final/gather_engine.slow.spef`` and ``final/gather_engine.fast.spef``
     - ``metal16-final``
   * - constraints
     - ``final/gather_engine.func.sdc`` and ``final/gather_engine.shift.sdc``
     - ``metal16-views``
   * - changed masks
     - ``final/masks.txt``, every layer and datatype of the GDS against release 1.3's
     - ``metal16-masks``

The DDR5-8800 grade, ``gather_engine_8800``, has release 1.6's function in a layout of its own,
laid out from synthesis of release 1.6's sources with release 1.4's power patch (section DDR5-8800
grade: memory clock gates). It is handed off as a block of the same name ``gather_engine`` with the
same ports, pins, pin order and outline, built by ``make grade-views`` to
``build/gather_engine_8800/final/`` with the same file names: routed DEF and GDS, abstract, timing
models per corner, netlist with its chains and the chain list, SPEF per corner, constraints for both
modes (the functional ones at mclk 909 ps and 364 ps memory budgets) and the spare list of its own
660 spare and tie cells. The router's database is
``build/gather_engine_8800/orfs/results/asap7/gather_engine/8800_eco/6_final.odb``. Its measured
offsets are in Measured clock offsets of the DDR5-8800 grade.

The derivative with two-port waiter memories, ``gather_engine_8800_tp``, also has release 1.6's
function, and the grade's ports, pins, pin order and outline, in a layout of its own. It is laid out
from synthesis of the grade's sources with release 1.5's patch, and built by ``make tp-views`` to
``build/gather_engine_8800_tp/final/`` with the same file names as the grade's. Its measured offsets
are in Measured clock offsets of the DDR5-8800 derivative with two-port waiter memories. It has ten
two-port 128x64 register files and 20 gated memory clock pins, each waiter memory's read and write
clock on a gate of its own. Of the register file it assumes, as the tables do:

* no read of a row that is written at the same edge is used, in either half. The walker drops such
  a read and reads the entry again in the next cycle, so a compiled memory may return any data for
  it;
* the read data holds on the outputs across cycles without a read, with the read clock stopped;
* the read and write clocks of each waiter memory arrive within 10 ps of each other (0.5 ps at SS in
  run tp16-b), because the walker's drop compares the written row with the row read at the same
  edge.

In both layouts a BUFx2 of its own drives ``scan_mode`` into the mclk reset synchronizer's bypass
(``u_mclk_reset.u_bypass``) from beside it, and repair leaves it alone (``flow/bypass_select.tcl``).
Static timing takes the slew of that constant net through the bypass's disabled arcs into the bypass's
output, and the timing model writer does not. With the whole net on one buffer, the models of
``mem_req_valid`` and ``mem_rsp_ready`` read early against static timing. In the development runs of
release 1.6, g16-b (grade) and tp16-b (derivative), ``check-liberty-arcs`` passes on both levels with
a largest gap of 0.59 ps (grade) and 0.55 ps (derivative), and of 0.21 and 0.23 ps at those two ports.
The release run signoff-10 reproduced both DEFs, and its check of the models again found no arc
outside 1.0 ps.

The platform has one set of extraction rules, so both SPEF files hold the same parasitics. Each timing
model is written in a session that loads its corner alone, from the functional constraints without
driving cells.

The committed constraints count the port budgets from the mean clock arrival at the block's registers,
which a helper of our sign-off tool finds on the layout. The hand-off constraints are the same files
with that helper's answer written in: each budget counts from the register nearest the mean arrival at
both corners, named by its clock pin, and the head of each file gives that register and the mean at
SS and FF. The hand-off files propagate the clocks themselves and read in any timer that takes
``-reference_pin``.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - port
     - period
     - source and use
   * - ``mclk``
     - 1000 ps
     - the controller's clock, a quarter of the DDR5 clock. It enters at the inner corner on the notch's
       west edge and carries about four in five of the block's sinks.
   * - ``fclk``
     - 833.3 ps
     - the fabric clock, on the west edge
   * - ``rclk``
     - 10000 ps
     - the sideband clock, on the south edge
   * - ``scan_clk``
     - 10000 ps
     - shift mode only, applied to ``mclk``, ``fclk`` and ``rclk`` together

mclk, fclk and rclk are asynchronous to each other. Every crossing goes through a synchronizer inside
the block, so the chip times no path between them. The block has no clock mux and no generated clock.

The block's mclk insertion is at most 350 ps at every sink at SS, offsets included, with a nominal
target of 250 ps. The controller's boundary flops that launch into and capture from the ``mem_*``
ports must be clocked at the mean arrival at the block's mclk port registers, because the 400 ps
budgets below count from it. The fclk and rclk trees are balanced to the mean of the mclk tree, so that
one scan clock reaches all three trees together. Port registers stay within 30 ps of their clock's
mean. The timing models carry each tree's delay as ``min_clock_tree_path`` and ``max_clock_tree_path``
on its clock pin.

.. list-table:: Clock arrivals of signoff-4, release 1.1 (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - mclk
     - fclk
     - rclk
   * - mean at the port registers, SS
     - 234.0
     - 239.3
     - 245.1
   * - mean at the port registers, FF
     - 134.7
     - 136.9
     - 140.9
   * - farthest port register from the mean, SS
     - 5.7
     - 1.8
     - 0.8
   * - flops, SS with derate, lowest to highest
     - 242.2 to 258.4
     - 254.6 to 260.2
     - 260.7 to 262.4
   * - memory clock pins, SS with derate
     - 172.5 to 200.9
     - 260.6 to 264.6
     -

The first three rows come from sign-off's clock check. The last two come from the clock check of
``make release-checks``, which reads late arrivals with the constraints' derates, so they lie above
the sign-off means. Their latest sink, at 258.4 ps, is within the 350 ps. Release 1.0 (signoff-3)
read the same to within 0.1 ps.

Sign-off's clock check also gives the slew at the clock pins. In signoff-4 the worst is 33.4 ps at
TT, at ``g_pair[1].u_chain_walker.g_line[1].stored[157]``, against its limit of 60 ps, with none of
the 13,198 clock pins over it in either mode. The spare flops' clock pins are tied low and carry no
clock.

Resets
------

``mrst_n`` comes with mclk from the controller, and the controller's read path must be reset with it.
``frst_n`` belongs to the fabric and ``rrst_n`` to the sideband. All three are active low, asserted
asynchronously and released inside the block through its own synchronizers, so the chip needs no
reset synchronizer of its own for them.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - reset
     - minimum length
     - clears
   * - ``mrst_n``
     - 5.0 ns
     - the core, the memory ports and the mclk ends of every crossing but the register port's read
       data
   * - ``frst_n``
     - 7.0 ns
     - the fabric ports, and starts the flush of the core
   * - ``rrst_n``
     - 40 ns
     - the register handshake at both ends, and ``reg_rdata``
   * - all three together
     - 40 ns
     - everything, at power-on

The lengths are derived in Gather engine interface, section Minimum reset lengths. Every clock must
run while any reset is asserted, because each reset is also taken by the other domains through
synchronizers. The resets may be released in any order. After ``mrst_n`` the block clears its tables
for 128 mclk cycles and takes no index until then. After ``mrst_n`` or ``frst_n`` the host must wait
for STATUS.flushing to clear and then queue its contexts again.

The block's constraints bound each reset by 833 ps from its port to every register, ignoring clock
latency, and check no hold on it. The timing models cannot carry that bound and give each reset only a
setup arc against its clock, so the chip constrains the reset nets as asynchronous in its own
constraints.

Memory controller
-----------------

The controller's duties follow from the request and return protocol in Gather engine interface,
section Memory controller interface:

* Return every request exactly once, with its tag and the whole 64-byte line, in any order.
* Hold a return stable until ``mem_rsp_ready`` takes it.
* Accept up to 512 outstanding requests, or hold ``mem_req_ready`` low.
* Drop every outstanding request when ``mrst_n`` is asserted, so that no return for an old tag arrives
  after it.
* Serve a read issued after a completed host write with the new data, which the ORDERED context flag
  relies on.

Floorplan and pins
------------------

The notch is the north-east quarter, from half the side to the side in x and in y, with the origin at
the south-west corner. It is not part of the block and must hold no shape of ours on any layer, so the
command scheduler can fill it. The memory pins sit on its two inner edges, so the scheduler reaches
them without crossing the block. Like every edge of the block, the notch's edges carry the rails and
cell shapes of the rows that end on them, which reach up to 22 nm across, as between abutted cells of
the kit.

.. list-table::
   :header-rows: 1
   :widths: 34 36 15 15

   * - pins
     - edge
     - layers
     - count
   * - ``mem_rsp_*``
     - notch south edge
     - M5, M7
     - 523
   * - ``mem_req_*``, ``mclk``, ``mrst_n``
     - notch west edge, lower part near the inner corner
     - M4, M6
     - 47
   * - ``fab_*``, ``fclk``, ``frst_n``
     - west edge, south half
     - M4, M6
     - 206
   * - ``reg_*``, ``rclk``, ``rrst_n``, ``scan_*``
     - south edge, west part
     - M5, M7
     - 95

The abstract blocks every layer from M1 to M9 over the whole L, and the chip routes nothing over the L.
Signals of the block use M1 to M7. M8 and M9 carry the block's power grid, with M9 straps over the
whole L and M8 straps only over the memories.

Port timing
-----------

Every port is registered at the block's edge. The budgets are the delays outside the block, counted
from the mean clock arrival at the block's registers, at SS, 0.63 V, 100 C with 5% OCV. The block's
sign-off assumes a BUFx4 driver and a 4 fF load at every port.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - ports
     - clock
     - input delay
     - output delay
   * - ``mem_req_*``, ``mem_rsp_*``
     - mclk
     - 400 ps
     - 400 ps
   * - ``fab_idx_*``, ``fab_out_*``
     - fclk
     - 420 ps
     - 380 ps
   * - ``reg_*``
     - rclk
     - 5.0 ns
     - 4.5 ns
   * - ``scan_in``, ``scan_out``
     - scan_clk
     - 5.0 ns
     - 4.5 ns

Hold at the ports is checked with zero outside delay. ``scan_en`` and ``scan_mode`` are static in each
mode and carry no budget.

The timing models describe the functional mode. Their setup and hold arcs include the block's 5%
derate and leave out the clock uncertainty, which the chip adds. Their clock-to-output arcs are
written without the derate, because the chip's own derate applies to them. The capacitance of each
output pin is the port's net inside the block, which a timer adds to the load that it looks up. The
scan ports carry no data in the functional mode, and their arcs there are only bounds.

Power
-----

The block has one supply net and one ground net, with pins on the M9 straps, and the chip feeds both
nets there. Inside, M9 straps reach the M1 and M2 rails through via stacks, and M8 straps over each
memory reach every one of its supply bars. The static drop limit is 3% per rail, and the drops of the
chip grid and the block grid add. We size the block's grid for 2% (14 mV at 0.7 V) from its M9 pins,
which leaves 1% (7 mV) for the chip grid that feeds those pins, the drop along the M9 straps included.
The block's drop analysis counts each memory's own power plus 2.5 mW for each two-port and 2 mW for
each single-port macro, and the standard cells' power from the sustained workload of its testbench.
It reads the drop with the straps fed over their whole length.

.. list-table:: Static drop of signoff-3 (typical corner, 0.7 V)
   :header-rows: 1
   :widths: 14 18 18 50

   * - net
     - drop
     - left to the chip grid
     - worst point
   * - VDD
     - 1.80% (12.6 mV)
     - 1.20% (8.4 mV)
     - reorder memory 2 at (27.1, 67.2)
   * - VSS
     - 1.82% (12.7 mV)
     - 1.18% (8.3 mV)
     - reorder memory 3 at (60.2, 66.9)

The runs ir-1b and ir-1c read the same figures on other placements, because the worst point of each
net is a memory's own feed.

Scan
----

The block has full scan in eight chains, ``scan_in[i]`` to ``scan_out[i]``. Each chain stays within one
clock domain: six chains on mclk, one on fclk and one on rclk. The chains are stitched by location after
placement, so their order is known only from the layout. ``final/scan_chains.tsv`` lists each chain's
number, clock domain, length and first and last flop. The order between them is that of the final
netlist, in which each scan flop's scan input is driven, through buffers or inverters only, by the
previous flop of its chain. The scan flops have only an inverted output, so a chain may invert the
shifted data.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - mode
     - settings
     - clocks
   * - ``func``
     - ``scan_mode`` = 0, ``scan_en`` = 0
     - ``mclk``, ``fclk``, ``rclk``
   * - ``shift``
     - ``scan_mode`` = 1, ``scan_en`` = 1, resets held high
     - ``scan_clk`` on the three clock ports

In ``scan_mode`` the reset ports drive their domains directly, past the synchronizers. ``scan_en`` also
opens every clock gate.

Spare cells
-----------

Release 1.1 carries 605 spare cells, about 1% of the standard cells, for later metal-only changes. They
stand in 55 groups, each with its own tie cell, and every group holds the same mix.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - cell
     - per group
     - use
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - inversion, and the select of a mux built from the AO22
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - buffering or delay
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - logic
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - logic
   * - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     - 1 each
     - complex gates
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - two-input mux with one inverter, since the kit has no mux cell
   * - ``DFFHQNx1_ASAP7_75t_R``
     - 1
     - a register, without scan

Every input of a group, the flop's clock and data included, is tied low by the group's
``TIELOx1_ASAP7_75t_R``, and every output is left open. The spare flops' clocks are therefore off the
clock tree, and a change that uses one must connect its clock pin to a leaf of the mclk, fclk or rclk
tree. The spares are marked do-not-touch in the database, so repair leaves them alone.

25 groups sit on a 7 by 7 grid over the square, where a point falls neither in the notch nor on a
memory. Ten more stand 20 um around the cell centroid of each control unit, the register file,
dispatch and the miss queue, where small functional changes are likeliest. Each group was then moved
to the least crowded spot within 10 um of its point, to keep it off dense wiring.
``final/spares.tsv`` gives every spare's group, cell, the unit it was placed for (``grid`` or the
unit's instance name) and its lower-left corner in um. ``make metal16-checks`` holds the list to the
DEF.

The picture ``runs/spare_groups.png`` shows every group by its number over the L, coloured by the unit
it was placed for, and was drawn by ``make spare-picture``, which writes it beside the list as
``final/spares.png``, from a build of commit f650655, the sources of signoff-4.

Release 1.3 used six spares, all named with their new function in ``final/spares.tsv``:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - spare
     - cell
     - function
   * - ``spare_29_aoi_0``, ``spare_29_inv_0``
     - AOI21, INV
     - bit 0 of the read data, set on a read of ID (word 0)
   * - ``spare_29_nand_0``, ``spare_29_oai_0``, ``spare_29_inv_1``
     - NAND2, OAI21, INV
     - bit 7 of the read data, set on a read of STATUS while the miss queue holds
   * - ``spare_35_buf_0``
     - BUFx2
     - branch of ``miss_hold`` from its tree inverter nearest the register file

Both terms enter the read-data register's existing D gates behind its access enable and write zero.
Group 29 stands 20 um above the read-data register. The picture ``runs/spares_1.3.png`` shows the
used spares over the L.

Release 1.6 uses three more, in groups 28 and 31, routed on M2 to M5:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - spare
     - cell
     - function
   * - ``spare_28_ao_0``
     - AO22
     - the abort entry term of the index port's ``drop`` and ``list_owed_inc``, taken only while
       ``drop`` is low
   * - ``spare_31_nor_0``
     - NOR2
     - the load of the register port's read result without the core reset, into the keep term of its
       32 bits
   * - ``spare_31_inv_0``
     - INV
     - that load inverted, into the read-data term of the 32 bits

Group 31's tie also holds two inputs outside the spares low, the load gate of the register port's
held request fields and the inverter of their reset release, so those fields have no reset. The
list still calls that tie ``unused``. Group 28 stands 13 um from the index port's D gates and group
31 8 um from the read result's old load gates. The picture ``runs/spares_1.6.png``, drawn by ``make
metal16-picture``, shows release 1.6's spares over the L.

The DDR5-8800 grade has a spare mix of its own. Its flop in each group is ``SDFHx1_ASAP7_75t_R``, with
D, SI, SE and the clock on the group's tie, so that a later metal-only change that needs a register
keeps full scan by stitching it into a chain. The spares are placed after the clock tree, so the tree
builder never sees them, and a change that uses one must connect its clock to a leaf of the tree.

Clock offsets
-------------

The block's macros are clocked early on purpose. Each arm's two tables and waiter memory, and the four
reorder memories' write clocks, form offset groups planned 60 ps ahead of the nominal mclk arrival. The
table of every intended offset, with its reason, is in Gather engine specification, section Clock tree
and offsets, and the achieved arrivals in Measured clock offsets. None of these offsets reaches the
block's ports, so the chip sees only the port budgets above.

DDR5-8800 grade: memory clock gates
-----------------------------------

From release 1.4 the DDR5-8800 grade, ``gather_engine_8800``, gates every memory clock pin: an ICGx5
sits about 3 um from each of the 18 pins (each table's read and write clock apart, each waiter
memory's clock, each reorder memory's write clock on mclk and read clock on fclk). Its test enable is
``scan_en``, and it is open while its domain is in reset. The offset groups hang on the gates' clock
pins, so the intents and arrivals of Measured clock offsets of the DDR5-8800 grade stay those of the
memory pins. The gates change nothing at the ports, and the grade's port budgets and views are
built as before. The part's memory clocks stay ungated.

Two functions of the grade rely on the memory keeping its read data on its outputs across cycles in
which it does not read: a probe held for the waiter port keeps its table's read data with the table's
read clock gated, and a stalled walk keeps its next pointer with the waiter memory's clock gated (the
walk already relied on it with the enable low). The memory model does so; a compiled memory put in
its place must do the same with its clock stopped, and each table's read and write clocks must stay
within 10 ps of each other (0.7 ps at SS in run g16-b), since the decide stage's same-edge bypass
depends on it.

Estimates
---------

The memories have a typical view only, which the block's constraints derate by 10% at SS and FF.
Every figure that passes through a memory is an estimate: the block's internal setup and hold slacks,
the arrivals of the memory offset groups, and the minimum period in the timing models. The port arcs
of the models start or end at flops at the edge and pass through no memory, but the clock tree that
they include also drives the memories' clock pins, whose load comes from the typical view.

Checks of the views
-------------------

The checks below test the views as the chip receives them. ``make metal16-checks`` runs them on the
hand-off, and ``make grade-layout-checks`` and ``make tp-layout-checks`` on the grade's and the
derivative's views. ``make check-views-bad`` shows each check failing on a damaged copy of release
1.0's views.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - check
     - passes when
   * - ``check-lef-outline``
     - no obstruction or pin of the abstract lies more than 22 nm inside the notch on any layer, and the
       obstructions and pins close M1 to M7 over the whole L
   * - ``check-gds-notch``
     - no shape of the GDS lies more than 22 nm inside the notch on any layer, the notch being the
       north-east quarter of the outline's bounding box
   * - ``check-liberty-arcs``
     - at each corner, every setup, hold and clock-to-output arc of the data ports lies within 1 ps of
       a timing session of the routed layout at that corner alone, with zero slew at the ports and a
       4 fF output load
   * - ``check-sdc-standalone``
     - for each mode at each corner, the hand-off constraints load in a plain session, name no missing
       object, and give every port the same delay as the committed constraints read with their helper,
       within 5 ps

The 22 nm is the most that the kit's standard cells reach past their own outline (GCut). The model is
read at its first slew index and interpolated only along the load, which is off by a few tenths of a
ps, and 1 ps still shows an output arc that leaves out a port net of 0.3 fF. The committed constraints
pick a reference register at each corner alone, and the hand-off copy one for both corners, so the two
differ by the gap between those registers' arrivals. That gap is a few ps where the arrivals are
spread, and 5 ps is about 1% of the smallest budget.
