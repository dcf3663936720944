placed-4: request pins back on their tracks
===========================================

The pin check, extended to hold every pin on a track of its own layer, failed on placed-3: the 47
pins on the notch's west edge (``mem_req_*``, ``mclk``, ``mrst_n``) were snapped to the x grid of M4
and M6 instead of their y tracks, because the pin script took the notch's west edge for a
horizontal one.

::

   FAIL  mclk sits on a M4 track (found at 88.446, 90.393)
   FAIL  mem_req_addr[0] sits on a M6 track (found at 88.446, 98.300)

The pin script now treats both west edges alike, and the flow was run again from the floorplan on
the same RTL (2e7da4a) and synthesis as placed-3. The check passes with all 871 ports on their edges,
layers and tracks.

.. list-table:: Before and after, RTL 2e7da4a
   :header-rows: 1

   * - figure
     - placed-3
     - placed-4
   * - pins off their tracks
     - 47
     - 0
   * - placed cells
     - 59,460
     - 59,452
   * - utilization of the L
     - 53.4%
     - 53.4%
   * - mclk WNS (ps)
     - 5.4
     - 0.1
   * - fclk WNS (ps)
     - 25.8
     - 21.6
   * - SLVT share of cells
     - 3.8%
     - 4.3%

Setup still holds at every clock; the mclk margin of placed-3 was within the placer's noise. The
closest endpoint is again in the miss queue's pass matrix, behind the ``mem_req_ready`` port:

::

   u_miss_queue.entry_passed[34]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  928.22  928.12    0.10 (MET)
   g_bank[0].u_bank_pipeline.bypass_tag_match$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  929.61  923.67    5.94 (MET)

The placed netlist is proved equivalent to RTL 2e7da4a. The early sign-off run (with the shift-mode
port entries added in ``build/``) and sign-off's placement, grid and macros checks pass on the placed
DEF, and the floorplan check still refuses its broken copy. The picture ``runs/placed_layout.png``
is drawn from this run by ``make layout-picture``.

Not done: clock tree, hold repair and routing; overflow, DRC and hold with a built tree are open.
Memory timing rests on typical-only views with a 10% derate, so the figures are estimates.
