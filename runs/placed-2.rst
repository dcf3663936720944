placed-2: smaller miss queue, fclk over its margin
=================================================

RTL 2e7da4a keeps the miss queue in arrival order at half its size and takes the bypass select and
tag compare off the bank loop. Synthesis gave 55,024 cells and 13,837 registers (62,636 and 14,595
in placed-1). The floorplan hook shrank the L to 177.66 um (12,245 um2 at 51.7%), and placement
ended at 60,151 cells, 53.5% of the L, with eight chains stitched.

.. list-table:: Setup at SS after detailed placement
   :header-rows: 1

   * - group
     - placed-1 WNS / TNS (ps)
     - placed-2 WNS / TNS (ps)
   * - mclk
     - -36.2 / -284.5
     - 17.8 / 0
   * - fclk
     - -20.1 / -53.6
     - -44.8 / -197.4

The miss-queue rewrite cleared mclk. fclk now misses by more than the 42 ps allowed at this stage,
on the two reorder-buffer paths already reported after placed-1:

::

   u_reorder_buffer.lists_owed[9]$_SDFF_PP0_/D (SDFHx3_ASAP7_75t_SL)  782.22  827.05  -44.83 (VIOLATED)
   u_reorder_buffer.read_record[2]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  778.98  815.99  -37.01 (VIOLATED)

The first starts at ``fab_out_ready`` and runs through a ten-stage ripple of AO221 gates. Synthesis
had estimated both paths with 4 to 9 ps to spare, so the estimate was about 50 ps better than the
placed result on them. The RTL fix (count the list ends from a registered accept, and decode the
read record from a copy of the drain pointer) stays with the RTL. For the flow, synthesis now keeps a
margin over its estimate, which placed-3 tests on the same RTL.

Not done: no clock tree, routing or hold repair; no equivalence proof of this netlist, which
placed-3 replaced.
