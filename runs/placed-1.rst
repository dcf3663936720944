placed-1: first placement at full size
======================================

The first synthesis of the whole design (RTL 7606ef4, ``MISS_DEPTH`` 32) was placed at the slow
corner with 5% OCV and ideal clocks. It decided the size of the L and gave the first list of long
RTL paths. Tool log lines are kept in ``tools/logs/placed-1.txt``.

Size
----

Synthesis gave 62,636 cells and 14,595 registers, where the specification planned 35,000 to 40,000
cells and 13,184 flops. Most of the excess is in two units. The cells below are counted in a second
synthesis that kept the hierarchy (63,121 cells in all), the registers in the flat one:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - ``miss_queue``
     - 17,781
     - 2,347
   * - ``reorder_buffer``
     - 14,772
     - 3,541
   * - four ``bank_pipeline``
     - 12,495
     - 3,108
   * - two ``chain_walker``
     - 5,612
     - 2,296
   * - the rest
     - 12,344
     - 3,303

The floorplan hook sized the L from this netlist, with every flop at SDFHx1 area, taps and memories:
13,310 um2 at 51.7% gives a side of 185.22 um (the first estimate was 167.4 um), and the memory
places scaled with it. After placement the L holds 68,304 cells and 5,192 taps, 53.6% of its area.
All 14,589 flops but the six reset synchronizer stages were swapped to scan flops and stitched into
eight chains: six on mclk of about 2,250 flops, one on fclk of 966 and one on rclk of 109. SLVT cells
are 6% of the total.

Timing
------

.. list-table:: Setup at SS after detailed placement (``placed/timing/slack.tsv``)
   :header-rows: 1

   * - group
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - mclk
     - -36.2
     - -284.5
     - 17
   * - fclk
     - -20.1
     - -53.6
     - 4
   * - rclk
     - 4,363.9
     - 0
     - 0
   * - crossing bounds
     - 381.7
     - 0
     - 0
   * - reset recovery
     - 728.1
     - 0
     - 0

Both clocks are inside the 5% allowed at this stage (-50 ps on mclk, -42 ps on fclk). The worst
paths are in the RTL and go back to its writers:

* mclk: ``u_miss_queue.free_read[2]`` through 26 levels (free-slot choice, then the line compare)
  to ``u_miss_queue.entry_match[20]``, -36.2 ps; 17 of the 32 ``entry_match`` bits fail.
* fclk: ``u_reorder_buffer.drain_ptr[2]``, whose output has a 200 ps slew under its fan-out, through
  the record decode to ``u_reorder_buffer.read_record[3]``, -20.1 ps.
* fclk: ``fab_out_ready`` to ``u_reorder_buffer.lists_owed[9]``, -1.6 ps, although the port should
  drive only flop enables.

::

   u_miss_queue.entry_match[20]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  927.12  963.34  -36.22 (VIOLATED)
   u_reorder_buffer.read_record[3]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  778.53  798.61  -20.08 (VIOLATED)

Constraints
-----------

Timing the first synthesis showed the reset ports reaching ``reg_ack`` and the other port
handshakes through the ``scan_mode`` bypass of ``reset_sync``. Synthesis merges that mux into
larger gates, so case analysis on ``scan_mode`` does not cut it, and the 833 ps bound on the resets
was counted against the 4,500 ps output budget (-3,921 ps on ``rrst_n`` to ``reg_ack``). The bound
now ends at the registers, and the shift mode gives its functional ports 40% of the period on each
side so that the same feed-through fits there.

Checks
------

* The synthesized netlist and the placed one, with its scan flops, chains and placement buffers,
  were both proved equivalent to RTL 7606ef4, with ``scan_en`` held at 0 and the scan outputs
  removed.
* The floorplan and scan target check passed on the placed DEF, and refused the broken copy for
  both of its faults (a memory turned to R180 and ``mem_req_valid`` moved to the north edge).
* Sign-off's placement, grid and macros checks passed on the placed DEF (legal placement and taps,
  every supply pin on the grid, memories inside the die and on grid), run from a configuration in
  ``build/`` that points at the placed DEF.
* The early sign-off run on the placed DEF passed lock, placement (taps), constrained, exceptions
  and sdc, but only with two shift-mode port entries added to a configuration in ``build/``; the
  committed configuration lacks them, and its sdc check fails on every port in shift mode.

Picture
-------

The picture ``runs/placed_layout.png`` is drawn from this run's placed DEF by ``make layout-picture``
(``flow/picture.tcl``).

Not done
--------

No clock tree, hold repair, global or detailed route: overflow, DRC and routed timing are open, and
the hold figure above is with ideal clocks. Memory timing rests on the typical-only views with a
10% derate, so every figure here is an estimate. The cell count is about 37% over the 50,000 placed
cells that the specification aims at.
