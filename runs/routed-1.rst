routed-1: first routing, spacing faults at the R0 memories
===========================================================

RTL c3c2574 (MISS_DEPTH 16) was synthesized again and taken through the clock tree and routing for
the first time. Synthesis gave 50,065 cells and 13,122 registers. The floorplan hook sized the L at
172.80 um.

The clock tree was built with the ten memories taken off their clocks, with BUFx12 cells only and
no skew on purpose. It came out at 221 to 234 ps on mclk, 156 to 165 ps on fclk and 76 ps on rclk
by the builder's own estimate. Each offset group was then hung on its own buffer, tapped from the
tree at its intent. The first attempt put a BUFx4 on the group's centroid and gave the arm groups
350 to 388 ps, because the buffer alone took 180 ps into the 125 fF of five memory clock pins. With
BUFx12, taps down to the root, a choice of buffer size and three passes against the moving nominal
arrival, every group came within 20 ps of its intent at the estimate.

Global routing ended with 179 gcell edges over their adjusted capacity by 203 tracks, all of them
with free tracks, and the tightest area at 85%. Detailed routing stopped after five rounds with
1,223 violations that no longer fell: 700 metal spacing, 304 shorts and 196 end-of-line keep-outs
(the router's lines are in tools/logs/routed.txt).

Of these, 633 lay at x = 55.9 um and 566 at x = 62.1 um, which are the pin edges of the four
memories placed R0 at the corner (reorder memories 1 and 3, tables 0 and 1). Almost all were on M4,
half of them against VDD and VSS. The tables of banks 2 and 3, also R0, had none. The track grids
showed the difference: at the faulty memories an M3 track lay 3 to 4 nm and an M5 track 6 to 7 nm
inside the 24 nm pins, so the router dropped its vias right at the macro edge, 48 nm from the ends
of the M4 supply bars. At banks 2 and 3 the nearest tracks were 8 and 17 nm outside the pins, and the
pins were reached along M4.

The macro script now moves each memory by a few nanometres until no M3 or M5 track crosses its pins
(at most 43 nm here). The same RTL then routed with no violation left.

.. list-table:: Routing of RTL c3c2574
   :header-rows: 1

   * - figure
     - before
     - after
   * - router violations
     - 1,223
     - 0
   * - violations at the R0 memory edges
     - 1,199
     - 0
   * - gcell edges over adjusted capacity (tracks)
     - 179 (203)
     - 179 (200)

Not done on this run: sign-off and the project's checks. The final files of this run were
overwritten during a later build in the shared folder before its sign-off had read them, so that
sign-off run was stopped and its report is not used. Memory timing rests on typical-only views with
a 10% derate, so the figures are estimates.
