ir-1: rails under the edge pins
===============================

signoff-2 read 3.60% of static drop on VSS (25.2 mV) at (169.6, 86.4 um), on the east end of the
south arm, where layout-2 had read 1.82% with the same grid. We read its drop files
(``ir/VSS.voltage.csv`` and ``ir/VSS.current.csv``) and drew the maps below with
``checks/drop_map.py``, from the pin voltages of every instance at 3 pixels per micron. The scale runs
from 0 to 25 mV, and the two marks on it are the block's 2% (14 mV) and the limit of 3% (21 mV).

Cause
-----

Along the VSS rail at y = 86.4 um the drop rose from 1.4 mV at x = 87 um to 25.2 mV at the east
edge, while the rails below it stayed under 1 mV. The current file has no via from that rail to M3 east of
x = 87 um, and none from the VDD rail at y = 86.67 um either. The return pins (``mem_rsp_*``, 523 of
them) stand every 0.16 um along the notch's south edge, on M5 and M7, 0.384 um deep, so they cover
the last two rails under the notch. The grid could not place the M5 and M7 parts of any stack there,
and it dropped those stacks without a message. Each of the two rails was then fed from its west end
alone, over 86 um of M1 and M2.

A rail of about 28 ohm/um, loaded with about 0.25 uA/um and fed from one end, drops
r i L² / 2 = 26 mV over 86 um, which matches the reading. The drop therefore follows the cells that
land in the two rows under the notch (the return register's ``held_data`` flops in signoff-2), and
it does not depend on the strap pitch. This is why layout-2 read half of it.

Where the drop of signoff-2 lies:

* VSS at (169.6, 86.4): 1.4 mV at the foot of the stack at x = 87 um, and 23.8 mV along the rail.
* VDD at the reorder memory 2 (27.1, 67.2): 12.6 mV in the memory's own feed. Each of its 44
  single-cut stacks from an M4 bar to M8 carries 0.28 mA through V4 to V7 (40 ohm), which makes
  11.1 mV, and the rest lies in the M8 straps and their vias to M9.
* The M9 straps add nothing in this check, because it feeds each net over the whole of its M9 pins.
* A typical cell reads 0.25 mV (median), and 99% of the cells read under 1.6 mV.

The same fault sat on the south edge, under the register port and scan pins (x = 2 to 62 um), where
the VSS rail at y = 0 and the VDD rail at y = 0.27 um had no stack. It read 10.5 mV at (0.7, 0.27)
on VDD in signoff-2, below the memories only because few cells sit there.

.. list-table:: Drop maps of signoff-2 (before)
   :header-rows: 1

   * - VSS
     - VDD
   * - .. image:: drop_signoff-2_vss.png
     - .. image:: drop_signoff-2_vdd.png

Fix
---

Each rail that edge pins cover now gets a short M3 link to the next rail of its net further in,
beside every strap of that net over the pins (``flow/pdn.tcl``, section LINKS UNDER EDGE PINS). The
links are 0.54 um long with one V2 cut at each end. They must be drawn before the grid and 0.2 um
outside the strap. A trial with the links inside the strap made the grid drop the stacks of the rails
below, so 14 of the 15 VSS stacks at y = 85.86 um were missing. The script finds the pins and the
notch by query, and it takes the strap positions from the same values that it gives the grid. The
flow placed 49 links: 29 under the notch and 20 under the south edge.

ir-1a had the links under the notch only. ir-1b has them on both edges, and ir-1c is ir-1b with the
placement density at 0.58 instead of 0.64 (and a seed of 7 given to the flow), which moved the median
cell by about 100 um (sum of x and y). Each run was built from a clone of commit 99b03ac with the changed grid
(``make final NUM_CORES=4``), and ``signoff run --only grid,ir,drc,routing`` then ran on it (only
grid and ir for ir-1c).

::

   ir-1b  PASS  ir  drop/VDD: 1.7991 % (at most 3), 12.6 mV at u_reorder_buffer.g_memory[2].u_sram.u_macro (27.109, 67.248)
                    drop/VSS: 1.8177 % (at most 3), 12.7 mV at u_reorder_buffer.g_memory[3].u_sram.u_macro (60.214, 66.864)
   ir-1c  PASS  ir  drop/VDD: 1.7991 % (at most 3), 12.6 mV at u_reorder_buffer.g_memory[2].u_sram.u_macro (27.109, 67.248)
                    drop/VSS: 1.8176 % (at most 3), 12.7 mV at u_reorder_buffer.g_memory[3].u_sram.u_macro (60.214, 66.864)

.. list-table:: Drop by run
   :header-rows: 1

   * - figure
     - signoff-2
     - ir-1a
     - ir-1b
     - ir-1c
   * - VDD, worst
     - 1.80%, 12.6 mV, reorder memory 2
     - 1.87%, 13.1 mV, (4.5, 0.27)
     - 1.80%, 12.6 mV, reorder memory 2
     - 1.80%, 12.6 mV, reorder memory 2
   * - VSS, worst
     - 3.60%, 25.2 mV, (169.6, 86.4)
     - 1.82%, 12.7 mV, reorder memory 3
     - 1.82%, 12.7 mV, reorder memory 3
     - 1.82%, 12.7 mV, reorder memory 3
   * - worst standard cell, VDD / VSS (mV)
     - 10.5 / 25.2
     - 13.1 / 6.3
     - 5.4 / 5.4
     - 9.0 / 5.7
   * - grid check
     - pass
     - pass
     - pass
     - pass
   * - routing check, router violations
     - pass, 0
     - pass, 0
     - pass, 0
     - not run
   * - drc, markers beyond stock
     - 0
     - 0
     - 0
     - not run

With the links in place, the worst point of each net is a memory, whose place and feed do not move
with the cells, and the two placements read the same figures. The worst standard cell is now a
clock buffer beside the reorder memories (9.0 mV on VDD in ir-1c), so it does change with placement,
but it stays below the memories. Both nets are inside the block's 2% (14 mV), with 1.3 mV to spare.
The memories' single-cut stacks are the next lever: a second cut on each would about halve their
11.1 mV.

.. list-table:: Drop maps of ir-1b (after)
   :header-rows: 1

   * - VSS
     - VDD
   * - .. image:: drop_ir-1b_vss.png
     - .. image:: drop_ir-1b_vdd.png

Not run
-------

* Timing, power and the project's own checks were not run on these layouts. The workload power in
  the ir check was 95.2 to 95.4 mW, against 95.5 mW in signoff-2.
* The drc check sampled 65 of the die's 324 windows, so not every link was read by the deck. The
  routing check, which reads the whole die by the technology LEF's rules, found no violation.
* ir-1c had no drc or routing check. Its router reported no violation.
* The links were not run against a die whose pins stand on other edges. The script handles only pins
  that touch the die's south edge or the notch's south edge.
