eco-1.1: functional ECO of release 1.1 on the release 1.0 layout
================================================================

Release 1.1 adds STATUS.idle and ID revision 2 (Gather engine interface, section STATUS.idle) to the
routed release 1.0 database, and spreads spare cells over the L. The figures below come from the
build of run signoff-4 (commit f650655): the patch report, the timing ECO's report and the
worst-path comparison that ``make signoff`` writes, and sign-off's own report of that run.

Base
----

The base is release 1.0 as ``make final`` builds it from the committed sources. Its DEF has the digest
of signoff-3's DEF (``eco/base.md5``, ``make base-check``), so every figure of the base is
signoff-3's. ``base-check`` was seen to fail on a copy with one component moved.

Patch
-----

Synthesis of the 1.1 RTL with the project's script gave the netlist that sign-off's equivalence
check holds the layout to. The 1.1 netlist was proved equal to the 1.0 RTL with the data inputs of
``access_rdata[0]``, ``[1]`` and ``[6]`` of the register file tied off on both sides, and bits 0 and
1 were shown to differ without that, so only those three registers change. Bit 6 differs by
construction, since release 1.0 reads it as 0; the checker did not decide it within an hour. ``eco/cones.py`` took their fan-in cones from the netlist back
to registers, memories, hand-placed cells and ports, which keep their names in the layout, and
``eco/patch.tcl`` put them into the base::

   gates copied from the new netlist: 164
   registers given a new data cone: 3
   dead gates removed: 18
   leaf pins taken from a nearer buffered copy: 14 of 206
   leaf nets tapped by a buffer beside their driver: 43
   spare groups: 55, 605 spare cells and 55 ties
   cells added: 867 (164 copied gates, 43 tap buffers, 660 spare cells and ties)
   largest legalization move of a copied gate: 6.49 um
   cells of the routed database moved or resized: 0
   nets routed again or for the first time: 442
   router violations after the patch: 0

The 18 removed gates are release 1.0's read-data cones of the three registers, which the patch
leaves without a load. A leaf whose driver lies more than 10 um from the copied gate that reads it
gets a BUFx4 beside the driver, so that the long wire loads no release 1.0 path. Where a leaf has
buffered copies, the copy nearest the gate is read instead of the register itself. The spare groups
are described in Gather engine integration notes, section Spare cells.

The timing ECO of release 1.0 (``flow/eco.tcl``) then ran on the patched database with its release
1.0 margins, and found nothing to mend::

   slow       setup failing     0  worst 31.1 ps
   fast       hold  failing     0  worst 9.5 ps
   shift_fast hold  failing     0  worst 6.4 ps
   nothing to mend: the routed database is kept as it is

Its base run read 31.9, 9.5 and 6.3 ps.

How the patch was arrived at
----------------------------

The first patch placed the copied gates at the mean of what they connect to and tied the spares in
groups on a plain grid. Its own timing with 5% variation (``eco/worst_paths.tcl``) showed two causes
of lost slack, which the committed patch addresses:

* Long wires from far leaves onto weak flop outputs. Seven setup paths at SS missed after the
  patch (worst -49.3 ps by the router's extraction), and the timing ECO resized two chain walker
  flops to a faster threshold voltage to mend them. Taps beside the drivers removed every miss.
* Spare groups in crowded spots, where the router moved existing wires round them. With groups 12 um
  from the control units' centroids, the fabric clock's worst path, in the reorder buffer's skid
  logic, lost 36.7 ps, and 1,903 endpoints of release 1.0 lost more than 5 ps. Groups 20 um out,
  each moved to the least crowded spot within 10 um, left that path at its release 1.0 slack.

Driving the taps with BUFx4 in place of BUFx2, at the same input load, gained 14 ps on the new idle
path.

Worst paths
-----------

``make release-paths`` times the base and release 1.1 in one session for each mode and corner, with
both layouts' extracted parasitics and 5% variation, in OpenROAD. Port paths are left out, because
sign-off times them against its port budgets, which this timing does not apply, so these slacks lie
near sign-off's but are not its figures.

.. list-table:: Worst path of each clock, release 1.0 and release 1.1 (ps)
   :header-rows: 1
   :widths: 14 10 14 14 48

   * - mode, corner
     - clock
     - 1.0
     - 1.1
     - worst path of 1.1
   * - func SS setup
     - mclk
     - +37.2
     - +31.2
     - ``g_pair[0].u_chain_walker.line_busy[1]`` to ``u_register_file.access_rdata[6]``, the new idle
       path. Release 1.0's worst, ``g_bank[2].u_bank_pipeline.chain_valid`` to
       ``g_pair[1].u_chain_walker.remaining[6]``, reads +37.0.
   * - func SS setup
     - fclk
     - +91.8
     - +91.8
     - ``u_reorder_buffer.record_high[4]`` to ``u_reorder_buffer.read_record[1]``, as in 1.0
   * - func FF hold
     - mclk
     - +9.5
     - +9.5
     - ``u_return_stage.held_data[103]`` to a chain walker's scan input, as in 1.0
   * - func FF hold
     - fclk
     - +10.1
     - +10.1
     - ``u_index_fifo.u_sync_read_ptr.q[0]`` to the next flop's scan input, as in 1.0
   * - func FF hold
     - rclk
     - +17.1
     - +17.1
     - ``u_register_port.result_samples[43]`` to a scan input, as in 1.0
   * - shift SS setup
     - scan_clk
     - +8785.6
     - +8785.2
     - ``u_bank_dispatch.flush_active`` to a bank table's read address, as in 1.0
   * - shift FF hold
     - scan_clk
     - +10.1
     - +10.1
     - ``u_index_fifo.u_sync_read_ptr.q[0]`` to the next flop's scan input

1,591 endpoints of release 1.0 lost more than 5 ps. Each is put down to the net of its worst path
whose extracted capacitance grew most between the two layouts. The smallest slack left among them is
+27.0 ps (hold at FF into ``u_register_file.base_hi[5]``'s scan input, from +32.5).

.. list-table:: Endpoints that lost more than 5 ps, by cause
   :header-rows: 1
   :widths: 40 12 12 36

   * - cause
     - endpoints
     - largest loss (ps)
     - worst slack after (ps)
   * - a net on the path takes a pin of a copied gate or tap, on the output of a register that the
       new cones read (for example ``g_bank[1].u_bank_pipeline.miss_push``, 770 endpoints, and
       ``u_bank_dispatch.cursor[5]``, 413)
     - 1,375
     - 20.8
     - +63.5
   * - a net on the path was routed again round new cells (largest group: 61 skid-buffer endpoints
       of the reorder buffer behind one rerouted net)
     - 174
     - 30.2
     - +100.8
   * - no data net of the path grew by 0.1 fF. These are hold paths at FF into scan inputs; the
       capture clock's path, where the cause then lies, is not traced.
     - 42
     - 11.0
     - +27.0

The loaded registers are SDFHx1 flops, whose output slows by about 10 ps for each femtofarad. A
copied gate's input adds about 0.5 fF, so the loss at the first stage cannot be avoided without
resizing the flop, which the frozen placement allows but the slack does not ask for.
``build/release-1.1/paths/compare.txt`` lists every cause with its endpoints.

Sign-off of the patched layout
------------------------------

signoff-4 gave SIGNOFF PASS with ``frozen`` passing against the rebuilt release 1.0 DEF, and sign-off's
own figures of the change::

   figures: cells_added=867 cells_removed=18 cells_resized=0 cells_moved=0 nets_rerouted=620

Sign-off counts 620 nets rerouted, against the 442 whose wires the patch removed, because the
router also moved neighbouring wires out of the way of the new cells. Against signoff-3, its worst
setup slack at SS is unchanged at +44.2 ps on the same path, and the new idle path reads +45.0 ps
there. Hold in shift mode at FF went from +3.7 to +3.3 ps on the same port path, and every other worst
slack moved by 0.1 ps or less. The drop stayed at 1.80% on VDD and 1.82% on VSS, and the hold buffers
are the same 2,123, now 1.85% of the larger cell area (1.87%). ``runs/signoff-4.rst`` gives the
whole comparison.

The own timing above reads the idle path 14 ps lower than sign-off does, and release 1.0's worst path
7 ps lower, so its figures serve to compare the two layouts, not as sign-off figures.

Not checked
-----------

* The worst-path comparison leaves out port paths, and times without sign-off's port budgets.
* The 42 hold losses with no grown data net were not traced into their clock paths.
* The patch was not run at another thread count. The flow repeats exactly at its pinned count of 8.
