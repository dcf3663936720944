placed-3: synthesis margin over the layout estimate
===================================================

Same RTL as placed-2 (2e7da4a). Synthesis now aims 5% past the layout's derate between registers
(``derate 0.05`` in its layout estimate) and 50 ps past the budgets at the inputs, because placed-2
came out about 50 ps worse than the synthesis estimate on its fabric paths. Only the synthesis script
changed; floorplan, memories, pins, grid and placement settings are those of placed-2.

.. list-table:: Before and after, RTL 2e7da4a
   :header-rows: 1

   * - figure
     - placed-2
     - placed-3
   * - cells after synthesis
     - 55,024
     - 54,406
   * - side of the L (um)
     - 177.66
     - 177.66
   * - placed cells (taps and memories aside)
     - 60,151
     - 59,460
   * - standard-cell area (um2)
     - 9,565
     - 9,552
   * - utilization of the L
     - 53.5%
     - 53.4%
   * - mclk WNS / TNS (ps)
     - 17.8 / 0
     - 5.4 / 0
   * - fclk WNS / TNS (ps)
     - -44.8 / -197.4
     - 25.8 / 0
   * - SLVT share of cells
     - 5.0%
     - 3.8%

Setup is met at every clock after placement, at no cost in area. The closest endpoints:

::

   u_miss_queue.entry_passed[90]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  928.42  923.03    5.39 (MET)
   g_bank[3].u_bank_pipeline.bypass_tag_match$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  928.11  918.13    9.98 (MET)
   u_reorder_buffer.read_record[0]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  772.89  747.09   25.80 (MET)
   u_reorder_buffer.lists_owed[9]$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_R)  769.43  743.41   26.02 (MET)

The mclk path starts at the ``mem_req_ready`` port and ends in the miss queue's pass matrix; the
port should feed only its edge register, so the RTL change asked for after placed-2 still stands, as
do the reorder-buffer ones. The clock tree will take some of this slack.

Checks on this run:

* The synthesized and the placed netlist are proved equivalent to RTL 2e7da4a.
* The floorplan and scan target check passed (53.4%, eight chains), and refused its broken copy.
* The early sign-off run passed lock, placement, constrained, exceptions and sdc with the shift-mode
  port entries added in ``build/``; sign-off's placement, grid and macros checks passed on the DEF.
* The picture ``runs/placed_layout.png`` is drawn from this run's DEF by ``make layout-picture``.

Not done: no clock tree, hold repair or routing, so overflow, DRC and hold are open (hold above is
with ideal clocks). Memory timing rests on typical-only views with a 10% derate, so these are
estimates. The placed cell count is 19% over the 50,000 in the specification.
