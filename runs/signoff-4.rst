signoff-4: closing run of release 1.1
=====================================

Commit f650655 was cloned into an empty folder beside the locked limits, and
``make signoff SIGNOFF_ARGS="-j 5 --record"`` built it: release 1.0 from the committed sources, its
DEF held to signoff-3's digest, the patched release 1.1 sources, their synthesis, the functional
patch, the timing ECO and the hand-off views, then the whole sign-off run of
``signoff/gather_engine_eco.toml``, the project's own checks on the release 1.1 layout, the
four-state reset check and the testbench at three miss-queue depths on the 1.1 sources, and the
worst-path comparison with the base. ``runs/signoff.csv`` is the figure file that this run wrote.
make exited 0 after 129 minutes.

::

   SIGNOFF PASS gather_engine: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   PASS  frozen       7 of 7 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
           pass clock_tree: 0 changes
           pass listed: 0 frozen.except names that match no change
   figures: cells_added=867 cells_removed=18 cells_resized=0 cells_moved=0 nets_rerouted=620

The frozen table keeps ports, pins, pin order, outline, placement and clock tree against the
rebuilt release 1.0 DEF. Its exceptions are the 18 gates that the patch leaves dead, which the
placement check counts as removed, and the 55 spare flops, which the clock-tree check counts as
added sinks although their clock pins are tied low. equiv proved the layout against the release 1.1
netlist and rtl against the release 1.1 RTL. Antenna is not applicable to this kit in sign-off, and
record is not judged in a run that records.

.. list-table:: Release 1.0 and release 1.1
   :header-rows: 1

   * - figure
     - signoff-3 (93eeba4, release 1.0)
     - signoff-4 (f650655, release 1.1)
   * - verdict
     - PASS, frozen not applicable
     - PASS, frozen passing
   * - cells after synthesis, placed
     - 51,282, 58,582
     - 51,239 (1.1 netlist), 59,431 (58,582 + 867 - 18)
   * - standard-cell area
     - 9,312.0 um2
     - 9,396.5 um2
   * - setup slack, func SS / TT / FF
     - +44.2 / +175.0 / +222.8 ps
     - +44.2 / +175.0 / +222.7 ps
   * - hold slack, func SS / TT / FF
     - +17.0 / +14.8 / +6.7 ps
     - +17.1 / +14.9 / +6.8 ps
   * - hold slack, shift SS / TT / FF
     - +17.0 / +10.9 / +3.7 ps
     - +17.1 / +10.8 / +3.3 ps
   * - mean clock arrival at SS, mclk / fclk / rclk
     - 234.0 / 239.3 / 245.1 ps
     - 234.0 / 239.3 / 245.1 ps
   * - clock slew at the clock pins, TT
     - 33.4 ps
     - 33.4 ps (limit 60)
   * - static drop, VDD / VSS
     - 1.80% / 1.82%
     - 1.80% / 1.82%
   * - hold buffers, share of standard-cell area
     - 1.87%
     - 1.85% (the same 2,123 buffers)
   * - SLVT cells
     - 2.05%
     - 2.06%
   * - utilization of the L, routed
     - 55.1%
     - 55.4%
   * - router violations, DRC beyond stock, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - power at the workload, TT
     - 95.1 mW
     - 95.2 mW
   * - sustained elements per 1000 cycles
     - 656
     - 697 (the testbench's random lists changed)
   * - coverage, lines / branches
     - 99.1% / 99.0%
     - 99.1% / 99.0%
   * - mutants caught, all / control
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20

Worst paths
-----------

From the timing reports of sign-off (start, end, slack):

::

   setup func SS  mclk        g_bank[0].u_bank_pipeline.chain_valid -> g_pair[0].u_chain_walker.remaining[6]     +44.2 ps
   setup func SS  mclk        g_pair[0].u_chain_walker.line_busy[1] -> u_register_file.access_rdata[6]           +45.0 ps
   setup func SS  fclk        fab_out_ready (port) -> u_reorder_buffer.skid_entry[255]                            +79.9 ps
   setup func SS  path delay  u_reorder_buffer.records[281] -> u_reorder_buffer.read_record[1]                   +257.3 ps
   hold func FF   fclk        fab_idx_data[62] (port) -> u_index_fifo.in_beat[62]                                  +6.8 ps
   hold func FF   mclk        g_pair[0].u_chain_walker.g_line[0].stored[465] -> u_return_stage.held_data[45]      +9.4 ps
   hold shift FF  scan_clk    reg_wdata[26] (port) -> u_register_port.held_wdata[26]                              +3.3 ps
   hold shift FF  removal     frst_n (port) -> u_fclk_reset.stage1                                               +11.3 ps

The second line is the new idle path of STATUS[6], 0.8 ps above release 1.0's worst path, which is
unchanged. The thinnest margin is still shift-mode hold at FF on a register port input, 0.4 ps
below release 1.0's. The memory paths are estimates, because the memories have typical views only.
How each clock's worst paths and the release 1.0 endpoints moved is in ``runs/eco-1.1.rst``.

Own checks
----------

``make release-checks``, ``make release-xcheck``, ``make release-depths`` and
``make release-paths`` all passed in the same run, and ``make base-check`` matched signoff-3's DEF:

.. list-table:: Own checks of signoff-4
   :header-rows: 1

   * - check
     - result
   * - base DEF digest
     - equal to signoff-3's (``eco/base.md5``)
   * - mclk insertion, SS
     - 242.2 to 258.4 ps at 12,061 flops, 172.5 to 200.9 ps at the memories (limit 350 ps)
   * - skew
     - mclk flops 16.2 ps, fclk 5.5 ps, rclk 1.8 ps, offset groups 1.9 to 18.7 ps (limit 80 ps)
   * - offsets against intent, SS
     - -18.7 to +9.7 ps at all 18 memory clock pins (limit 25 ps, ``doc/offsets.rst``)
   * - hold buffers
     - 2,123 cells, 174.1 um2 of 9,396.5 um2 = 1.85% (limit 8%)
   * - SLVT cells
     - 1,222 of 59,431 = 2.06% (limit 28%)
   * - utilization of the L
     - 55.4% routed, 52% at the floorplan
   * - scan shift
     - all eight chains, 0 mismatches
   * - hand-off views
     - nothing of the block more than 22 nm inside the notch in the GDS or the abstract; every arc of
       both timing models within 1.0 ps of a timing session of the routed layout; stand-alone
       constraints of both modes within 5.0 ps of the committed ones; the spare list: 660 spare and
       tie cells placed as listed, none unlisted, every input on its group's tie, every output open,
       605 spares = 1.03% of the other standard cells
   * - four-state reset check
     - four seeds, 35 to 40 lists each, XCHECK PASS
   * - miss-queue depths
     - 36 of 36 runs pass at depths 16, 32 and 40
