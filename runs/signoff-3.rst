signoff-3: closing run of a clean build
=======================================

Commit 93eeba4 was cloned into an empty folder beside the locked limits, and
``make signoff SIGNOFF_ARGS="-j 5 --record"`` built it from the RTL: synthesis, layout to GDS, the
ECO stage, the hand-off views, the whole sign-off run, the project's own checks, the four-state
reset check and the testbench at three miss-queue depths. ``runs/signoff.csv`` is the figure file
that this run wrote.

::

   SIGNOFF PASS gather_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Antenna is not applicable to this kit in sign-off, and record is not judged in a run that records.
The project's own checks are listed at the end.

What changed since signoff-2
----------------------------

* Shift mode. The fabric and register trees get a chain of buffers at their roots that brings
  their mean arrival to the memory clock's, and shift mode is repaired as a second mode (layout-3
  and layout-4). No offset group is tapped on a clock port's own net any more, which had delayed the
  whole memory clock tree and put the groups up to 50 ps early against their intent.
* Power grid. The rails under the edge pins get M3 links to the next rail of their net (ir-1).
* Miss queue. The oldest entry of a newly opened DRAM group goes out next (RTL 7d4b81f).
* Notch. The M9 straps and their pins are cut back to the notch after the grid is laid, the router
  is kept out of the notch from its edge wherever a layer has no pins or rails along it, and the
  GDS outline is the L. signoff-2's layout had its M9 straps across the notch.
* ECO. A stage on the routed database times both modes on extracted parasitics and mends what
  misses. In this run it found nothing under its margins (hold 3 ps, setup 0) and kept the database::

     slow       setup failing     0  worst 31.9 ps
     fast       hold  failing     0  worst 9.5 ps
     shift_fast hold  failing     0  worst 6.3 ps
     nothing to mend: the routed database is kept as it is

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - signoff-2 (6725955)
     - signoff-3 (93eeba4)
   * - verdict
     - FAIL
     - PASS
   * - cells after synthesis, placed
     - 50,541, 59,094
     - 51,282, 58,582
   * - setup slack, func SS / TT / FF
     - +87.1 / +191.0 / +232.1 ps
     - +44.2 / +175.0 / +222.8 ps
   * - hold slack, func SS / TT / FF
     - +28.4 / +18.9 / +8.1 ps
     - +17.0 / +14.8 / +6.7 ps
   * - hold slack, shift SS / TT / FF
     - -89.4 / -78.9 / -75.3 ps
     - +17.0 / +10.9 / +3.7 ps
   * - mean clock arrival at SS, mclk / fclk / rclk
     - 248 / 166 / 88 ps
     - 234.0 / 239.3 / 245.1 ps
   * - static drop, VDD / VSS
     - 1.80% / 3.60%
     - 1.80% / 1.82%
   * - router violations, DRC beyond stock, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - power at the workload, TT
     - 95.5 mW
     - 95.1 mW
   * - clock slew, typical
     - 27.7 ps
     - 33.4 ps
   * - mutants caught, all / control
     - 23 of 30 / 16 of 20
     - 29 of 30 / 17 of 20

Worst paths
-----------

From the timing reports of sign-off, one line per path group (start, end, slack):

::

   setup func SS  mclk        g_bank[0].u_bank_pipeline.chain_valid -> g_pair[0].u_chain_walker.remaining[6]     +44.2 ps
   setup func SS  fclk        fab_out_ready (port) -> u_reorder_buffer.skid_entry[255]                            +79.9 ps
   setup func SS  rclk        reg_req (port) -> u_register_port.held_wdata[4]                                   +4225.5 ps
   setup func SS  path delay  u_reorder_buffer.records[281] -> u_reorder_buffer.read_record[1]                   +257.3 ps
   setup shift SS scan_clk    mrst_n (port) -> mem_rsp_ready (port)                                             +1201.3 ps
   hold func FF   fclk        fab_idx_data[62] (port) -> u_index_fifo.in_beat[62]                                  +6.7 ps
   hold func FF   mclk        g_pair[0].u_chain_walker.g_line[0].stored[465] -> u_return_stage.held_data[45]      +9.4 ps
   hold func FF   rclk        reg_wdata[26] (port) -> u_register_port.held_wdata[26]                             +10.5 ps
   hold shift FF  scan_clk    reg_wdata[26] (port) -> u_register_port.held_wdata[26]                              +3.7 ps
   hold shift FF  removal     frst_n (port) -> u_fclk_reset.stage1                                               +11.7 ps

The thinnest margin is shift-mode hold at FF, 3.7 ps on a register port input whose budget counts
from the mean arrival. The memory paths are estimates, because the memories have typical views only.

Own checks
----------

``make checks``, ``make xcheck`` and ``make depths`` all passed in the same run (exit 0 of
``make signoff``):

.. list-table:: Own checks of signoff-3
   :header-rows: 1

   * - check
     - result
   * - mclk insertion, SS
     - 242.2 to 258.3 ps at 12,061 flops, 172.4 to 200.8 ps at the memories (limit 350 ps)
   * - skew
     - mclk flops 16.2 ps, fclk 5.4 ps, rclk 1.8 ps, offset groups 1.9 to 18.7 ps (limit 80 ps)
   * - offsets against intent, SS
     - -18.6 to +9.8 ps at all 18 memory clock pins (limit 25 ps)
   * - hold buffers
     - 2,123 cells, 174.1 um2 of 9,312.0 um2 = 1.87% (limit 8%)
   * - SLVT cells
     - 1,199 of 58,582 = 2.05% (limit 28%)
   * - utilization of the L
     - 55.1% routed, 51.9% at the floorplan
   * - clock-path slew
     - not applicable: neither mode's constraints set a clock-path limit, so nothing was read
   * - scan shift
     - all eight chains, 0 mismatches
   * - hand-off views
     - nothing of the block more than 22 nm inside the notch in the GDS or the abstract; every arc
       of both timing models within 1.0 ps of a timing session of the routed layout; stand-alone
       constraints of both modes within 5.0 ps of the committed ones at both corners (largest
       0.56 ps in func FF)
   * - four-state reset check
     - four seeds, 35 to 40 lists each, XCHECK PASS
   * - miss-queue depths
     - 36 of 36 runs pass at depths 16, 32 and 40
