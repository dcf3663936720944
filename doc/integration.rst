Gather engine integration notes
===============================

The gather engine is delivered as one hard block, ``gather_engine``, for each DDR5 channel of the
memory-expansion controller. It is an L-shaped block, a square whose north-east quarter is left out as
a notch, where the channel's command scheduler is placed. The side of the square is sized from the
synthesized netlist (Gather engine specification, section Floorplan). It was 177.66 um in the placed
runs at a miss-queue depth of 32 and 172.80 um in routed-1, the first run at the depth of 16 that is
built. The side of the hand-off views is that of the final layout. These notes give what the
chip needs to place, connect, time and sign off the block. The ports and their protocols are specified
in Gather engine interface, and the design in Gather engine specification.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - port
     - period
     - source and use
   * - ``mclk``
     - 1000 ps
     - the controller's clock, a quarter of the DDR5 clock. It enters at the inner corner on the notch's
       west edge and carries about four in five of the block's sinks.
   * - ``fclk``
     - 833.3 ps
     - the fabric clock, asynchronous to mclk, on the west edge
   * - ``rclk``
     - 10000 ps
     - the sideband clock, asynchronous to both, on the south edge
   * - ``scan_clk``
     - 10000 ps
     - shift mode only, applied to ``mclk``, ``fclk`` and ``rclk`` together

The block's mclk insertion delay is at most 350 ps at every sink at SS, offsets included, and its
nominal is 250 ps, so that it matches the controller's boundary flops. Port registers stay within 30 ps
of the mean arrival. The block has no clock mux and no generated clock.

Resets
------

``mrst_n`` comes with mclk from the controller, and the controller's read path must be reset with it.
``frst_n`` belongs to the fabric and ``rrst_n`` to the sideband. All three are active low, asserted
asynchronously and released inside the block through its own synchronizers, so the chip needs no
reset synchronizer of its own for them.

* At power-on, assert all three together for at least 40 ns and release them in any order.
* Every clock must run while any reset is asserted, because each reset is also taken by the other
  domains through synchronizers.
* Each reset alone has its own minimum length (5.0 ns, 7.0 ns and 40 ns for ``mrst_n``, ``frst_n``
  and ``rrst_n``), derived in Gather engine interface, section Minimum reset lengths.
* After ``mrst_n`` the block clears its tables for 128 mclk cycles and takes no index until then. After
  ``mrst_n`` or ``frst_n`` the host must wait for STATUS.flushing to clear and then queue its contexts
  again.

Memory controller
-----------------

The controller's duties follow from the request and return protocol in Gather engine interface,
section Memory controller interface:

* Return every request exactly once, with its tag and the whole 64-byte line, in any order.
* Hold a return stable until ``mem_rsp_ready`` takes it.
* Accept up to 512 outstanding requests, or hold ``mem_req_ready`` low.
* Drop every outstanding request when ``mrst_n`` is asserted, so that no return for an old tag arrives
  after it.
* Serve a read issued after a completed host write with the new data, which the ORDERED context flag
  relies on.

Floorplan and pins
------------------

The notch (the north-east quarter, from half the side to the side in x and in y, with the origin at the
south-west corner) is not part of the block. It has no rows, cells or wires of ours on any layer, and the command
scheduler fills it. The memory pins sit on its two inner edges, so the scheduler reaches them without
crossing the block.

.. list-table::
   :header-rows: 1
   :widths: 34 36 15 15

   * - pins
     - edge
     - layers
     - count
   * - ``mem_rsp_*``
     - notch south edge
     - M5, M7
     - 523
   * - ``mem_req_*``, ``mclk``, ``mrst_n``
     - notch west edge, lower part near the inner corner
     - M4, M6
     - 47
   * - ``fab_*``, ``fclk``, ``frst_n``
     - west edge, south half
     - M4, M6
     - 206
   * - ``reg_*``, ``rclk``, ``rrst_n``, ``scan_*``
     - south edge, west part
     - M5, M7
     - 95

Signals of the block use M1 to M7. The chip must not route over the block on those layers. M8 and M9
carry the block's power grid, with M9 straps over the whole L and M8 straps only over the memories.

Port timing
-----------

Every port is registered at the block's edge. The budgets are the delays outside the block, counted
from the mean clock arrival at the block's port registers, at SS, 0.63 V, 100 C with 5% OCV. The
block's sign-off assumes a BUFx4 driver and a 4 fF load at every port.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - ports
     - clock
     - input delay
     - output delay
   * - ``mem_req_*``, ``mem_rsp_*``
     - mclk
     - 400 ps
     - 400 ps
   * - ``fab_idx_*``, ``fab_out_*``
     - fclk
     - 420 ps
     - 380 ps
   * - ``reg_*``
     - rclk
     - 5.0 ns
     - 4.5 ns
   * - ``scan_in``, ``scan_out``
     - scan_clk
     - 5.0 ns
     - 4.5 ns

Hold at the ports is checked with zero outside delay. ``scan_en`` and ``scan_mode`` are static in each
mode and carry no budget.

Power
-----

The block has one supply net and one ground net, with pins on M9. Inside, M9 straps reach the M1 and
M2 rails through via stacks, and M8 straps over each memory reach every one of its supply bars. The
static drop limit is 3% per rail, and the drops of the chip grid and the block grid add. We size the
block's grid for 2% (14 mV at 0.7 V) from its M9 pins, which leaves 1% (7 mV) for the chip grid that
feeds those pins, the drop along the M9 straps included. The block's drop analysis counts each
memory's own power plus 2.5 mW for each two-port and 2 mW for each single-port macro, and the
standard cells' power from the sustained workload of its testbench. It reads 1.80% on VDD and 1.82%
on VSS (runs ir-1b and ir-1c), both at the reorder memories, with the straps fed over their whole
length.

Scan
----

The block has full scan in eight chains, ``scan_in[i]`` to ``scan_out[i]``. Each chain stays within one
clock domain: six chains on mclk, one on fclk and one on rclk. The chains are stitched by location after
placement, so their lengths are known only from the layout. The scan flops have only an inverted output,
so a chain may invert the shifted data.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - mode
     - settings
     - clocks
   * - ``func``
     - ``scan_mode`` = 0, ``scan_en`` = 0
     - ``mclk``, ``fclk``, ``rclk``
   * - ``shift``
     - ``scan_mode`` = 1, ``scan_en`` = 1, resets held high
     - ``scan_clk`` on the three clock ports

In ``scan_mode`` the reset ports drive their domains directly, past the synchronizers. ``scan_en`` also
opens every clock gate.

Clock offsets
-------------

The block's macros are clocked early on purpose. Each arm's two tables and waiter memory, and the four
reorder memories' write clocks, form offset groups planned 60 ps ahead of the nominal mclk arrival. The
table of every intended offset, with its reason and the achieved arrival at SS, is in Gather engine
specification, section Clock tree and offsets. The achieved arrivals are filled in by a script from the
routed database, which must find each within 25 ps of its intent. No recorded run has made that check
yet. None of these offsets reaches the block's
ports, so the chip sees only the port budgets above.

Hand-off
--------

``make views`` builds the hand-off views from a clean checkout. None of them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - view
     - content
   * - routed database
     - the final OpenROAD database of the block
   * - GDS
     - the block merged with the standard cells and macros of the kit
   * - LEF
     - abstract with the L outline, pins, and obstructions on M1 to M7 over the L, with the notch left
       open
   * - Liberty
     - timing model of the block, one file for each corner, each written in a session that loads that
       corner alone
   * - netlist
     - the final Verilog netlist, with the scan chains
   * - SPEF
     - extracted parasitics for each corner
   * - SDC
     - constraints for ``func`` and for ``shift``

The Liberty models are written from constraints without a driving cell on the clock ports, so the
clock-to-output of each arc does not count the port driver twice.
