layout-3 and layout-4: shift-mode timing
========================================

signoff-2 failed hold in shift mode at every corner. We sorted its failing min-delay endpoints by
class with ``checks/endpoint_classes.py`` on that run's timing folder:

.. list-table:: Failing shift-mode endpoints of signoff-2 (count, worst slack)
   :header-rows: 1

   * - class
     - SS
     - TT
     - FF
   * - functional D pins of scan flops
     - 51, -89.4 ps
     - 114, -78.9 ps
     - 121, -75.3 ps
   * - scan inputs (chain hops)
     - 5, -19.5 ps
     - 5, -18.2 ps
     - 6, -19.5 ps
   * - output ports
     - 25, -9.4 ps
     - 33, -18.7 ps
     - 33, -24.1 ps
   * - reset pins (removal)
     - 0
     - 0
     - 1, -1.2 ps
   * - macro pins
     - 0
     - 0
     - 0

The worst path ran from ``u_register_port.held_wdata[16]`` (rclk tree) to
``u_register_port.access_wdata[16]`` (mclk tree). The functional D pins fail through the kit's scan
flop, whose D hold arc is checked whatever the scan enable holds, so no case value removes them.

Cause. In shift mode one scan clock drives mclk, fclk and rclk. The three trees were built apart and
reached their registers at about 248 ps (mclk), 166 ps (fclk) and 88 ps (rclk) at SS, so every path
from an early tree into a late one lost the difference. The output ports and the removal check lose
it against the mean arrival that their budgets count from. The flow repaired hold in the functional
mode only, where these clocks are asynchronous and the paths are not timed.

Fix (commit 2dc6b6f, then 52674fa and 34c0691):

* The clock stage puts a chain of buffers at the fclk and rclk roots until each tree's mean arrival
  meets mclk's, after the offset taps are in place, and trims the last buffer's size.
* Shift mode is a second mode with its own scenes at both corners (``flow/modes.tcl``), so repair
  after the tree and after global routing mends hold in both modes.
* The ECO stage times both modes on extracted parasitics and would buffer any hold miss that is
  left.

No timing exception was added.

.. list-table:: Before and after (sign-off slack slices)
   :header-rows: 1

   * - figure
     - signoff-2
     - layout-3
     - layout-4
   * - mean arrival at SS, mclk / fclk / rclk
     - 248 / 166 / 88 ps
     - 233.6 / 241.3 / 242.8 ps
     - not read
   * - hold, shift SS / TT / FF
     - -89.4 / -78.9 / -75.3 ps
     - +26.1 / +15.2 / +6.4 ps
     - +26.1 / +15.2 / +6.6 ps
   * - removal, shift FF
     - -1.2 ps
     - +14.4 ps
     - +17.9 ps
   * - output hold, shift FF
     - -24.1 ps
     - +57.7 ps
     - +56.7 ps
   * - setup, func SS
     - +87.1 ps
     - +51.9 ps
     - +40.0 ps
   * - hold, func FF
     - +8.1 ps
     - +6.4 ps
     - +6.6 ps

layout-3 is the RTL of commit 99b03ac with the balanced trees and shift-mode repair after the tree.
layout-4 adds shift mode to the repair after global routing. Both were checked with
``signoff run --only slack,electrical,clocks`` (layout-3) and ``--only slack`` (layout-4). Every
slack item passed, and electrical and clocks passed on layout-3. The flow inserted 1,791 hold
buffers after the tree on layout-3, against 1,461 on signoff-2's build. The setup figure fell by 35
to 47 ps and still passes. Its worst paths are fabric input paths (``fab_idx_last``,
``fab_out_ready``) into fclk registers. Their budgets count from the mean arrival, so the longer
fclk tree should cost them only the derate on its extra 75 ps (about 4 ps). We did not trace the
rest of the loss.

The ECO stage was run once on a later layout with a hold margin of 15 ps to see it mend. It
buffered 638 endpoints, routed 1,276 nets again and left no miss in either mode under the router's
extraction. That database was not signed off. With its default margin of 3 ps it found nothing to
mend on the same layout. The router's extraction read func FF hold 2 ps better and func SS setup
12 ps worse than sign-off on layout-4.
