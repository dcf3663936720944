layout-2: port buffers and denser M9 straps
============================================

Same RTL as signoff-1 (3fd3a6a). Two changes went into the flow after that sign-off:

* Every port that meets logic directly gets a buffer of its own before global routing. Ten ports
  were bare: scan_en, scan_mode, scan_in[0] to scan_in[7] and scan_out[0].
* The M9 straps stand 6 um apart instead of 8. The first try, at 0.8 um spacing, broke the M9
  spacing rule on all 36 strap pairs, and the second, at offset 2.0 um, put a via stack at 86 um,
  beside the request pins on the notch's west edge, and broke the M6 spacing to seven of them. At
  1.0 um spacing and offset 3.0 um the router closed with no violation.

The flow restarted from the power grid. Sign-off ran on the new layout with ``--only
slack,electrical,ir,drc,routing`` (build/signoff/layout-2), and the project's checks ran on it too.

.. list-table:: Before and after, RTL 3fd3a6a
   :header-rows: 1

   * - figure
     - signoff-1
     - layout-2
   * - electrical, ports without a buffer
     - 9
     - 0
   * - hold, shift, SS / TT / FF (ps)
     - -87.7 / -74.6 / -69.2
     - -89.8 / -76.9 / -71.5
   * - output hold, shift, SS / TT / FF (ps)
     - -26.1 / -28.1 / -30.5
     - -10.0 / -17.1 / -22.7
   * - removal, shift, TT / FF (ps)
     - -2.7 / -3.8
     - met / -0.02
   * - static drop, VDD / VSS
     - 2.53% / 1.89%
     - 2.83% / 1.82% (19.8 and 12.7 mV, from the check's voltage files)
   * - router violations
     - 0
     - 0
   * - hold buffers (project check)
     - 1,941 cells, 1.67%
     - 2,446 cells, 2.02%
   * - SLVT (project check)
     - 2.44%
     - 0.99%
   * - mclk flops at SS (project check)
     - 236.7 to 260.4 ps, mean 245.9 ps
     - 234.3 to 267.2 ps, mean 247.7 ps
   * - memory groups against intent (project check)
     - -8.4 to +7.4 ps
     - -16.7 to +7.7 ps
   * - utilization of the L (project check)
     - 55.1%
     - 55.3%

Electrical now passes, and the shift-mode output hold and removal misses shrank with the port
buffers. Routing and the drop check pass. The denser but narrower straps did not lower the drop:
VDD reads 2.83% against 2.53% at 8 um with 1.6 um straps, so the drop is not set by the distance
between straps, and the 3.4% that prompted the change was read on a run whose files were being
replaced under it. The drc check passes with no marker beyond the stock ones.

The shift-mode hold is unchanged in kind: the rclk and fclk trees reach the scan clock 160 and 80 ps
before the mclk tree, and nothing in the flow repairs hold against the shift constraints. It stays
pending. The functional mode meets setup by +86.3 / +192.3 / +237.5 ps at SS / TT / FF and hold by
+26.3 ps at SS and +7.9 ps at FF. The flow's own extraction gave mclk +67.9 ps and fclk +100.2 ps of
setup at SS.
