signoff-1: first whole sign-off of the routed block
====================================================

RTL 3fd3a6a (MISS_DEPTH 16) was synthesized and taken through the whole flow to GDS by
``make final views``: 49,328 synthesized cells and 13,199 registers, an L of 172.80 um, and the
routing of routed-1 with the memories moved off the tracks. ``signoff run`` then ran whole, in
both modes and at every corner, on that layout (build/signoff/full, 42 minutes with four cores).

::

   SIGNOFF FAIL gather_engine (not signed off): 23 passed; failed: mutants, gatesim, crossings,
   slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The layout checks pass: placement, grid, macros, routing (no router marker), drc (no marker beyond
the stock ones), lvs, parasitics, ir (2.53% on VDD, 1.89% on VSS), clocks and power. The functional
mode meets setup and hold at every corner. What fails in the layout is the shift mode:

::

   fail hold/shift/SS: -0.087678 ns (at least 0), u_register_port.held_wdata[6]$_DFFE_PP_/QN to
        u_register_port.access_wdata[6]$_SDFFE_PP0P_/D; 69 of 27298 endpoints miss
   fail output_hold/shift/FF: -0.030455 ns (at least 0), u_register_port.reg_rdata[31]$_DFFE_PP_/QN
        to scan_out[0]; 33 of 221 endpoints miss
   fail removal/shift/FF: -0.003798 ns (at least 0), mrst_n to u_mclk_reset.stage1$_DFF_PN0_/RESETN
   fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], ...

In shift mode the scan clock enters on all three clock ports, so the three trees become one clock
whose branches differ by their insertion: 88 ps on rclk, 166 ps on fclk and 248 ps on mclk. Every
path from an rclk or fclk register into an mclk register then needs the difference as hold, and the
flow repairs hold only against the functional constraints. An attempt to repair shift-mode hold in
the clock tree stage, with the shift constraints read as a second mode, added 3,339 hold buffers
but left these endpoints as they were, so the repair evidently kept to the functional mode, and the
attempt was taken out. The
scan ports had no buffer because the scan inputs carry no budget in the functional mode. The flow
now buffers every port that meets logic directly before global routing.

.. list-table:: Layout figures of RTL 3fd3a6a at sign-off (signoff-1) and in the project's checks
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +114.6 / +195.3 / +236.3 ps (fab_out_ready to the skid entry)
   * - hold slack, func, SS / TT / FF
     - +17.1 / +14.2 / +9.4 ps
   * - hold slack, shift, SS / TT / FF
     - -87.7 / -74.6 / -69.2 ps
   * - router violations, drc markers beyond stock
     - 0, 0
   * - global routing
     - 135 gcell edges over their adjusted capacity by 135 tracks, all with free tracks
   * - placed cells, cell area
     - 56,556 cells, 9,249 um2
   * - utilization of the L (project check)
     - 55.1%
   * - mclk insertion at the flops, SS (project check)
     - mean 245.9 ps, 236.7 to 260.4 ps, skew 23.7 ps
   * - fclk and rclk at the flops, SS
     - 166.1 to 170.9 ps, 88.6 to 90.4 ps
   * - memory groups, SS, against intent
     - west arm -8.4 to +1.6 ps, south arm -7.9 to +0.0 ps, reorder write +6.9 to +7.4 ps,
       reorder read +1.6 to +3.9 ps
   * - port registers from the mean arrival
     - at most 3.7 ps (mclk), 1.4 ps (fclk) at SS
   * - hold buffers (project check)
     - 1,941 cells, 154.1 um2, 1.67% of standard-cell area
   * - SLVT (project check)
     - 1,380 of 56,556 cells, 2.44%
   * - static drop
     - 2.53% VDD, 1.89% VSS
   * - power (workload)
     - 94.9 mW, 76.0 mW of it in the memories

The project's checks (``make checks``) pass on the same final database: clock insertion, skew and
offsets, hold share, SLVT share, utilization, the scan chains against scan_chains.tsv and the scan
shift simulation of all eight chains. The clock slew check reports N/A, because neither set of
constraints sets a clock-path slew limit.

The other failures are outside the layout. The mutants could not run, because the bench does not
build for them (tb/gather_engine_tb.sv line 1084). The gate-level run of the synthesized netlist
fails the resets_min test on every seed. The crossings check finds 13,807 crossings with no entry
in the configuration. runs/signoff.csv has no recorded row. Each stands in signoff/pending.

Not done: the shift-mode hold, which needs hold repair against the shift constraints (an ECO on the
routed database, or a stage of its own) or trees of equal insertion in shift mode. Memory timing
rests on typical-only views with a 10% derate, so the figures are estimates.
