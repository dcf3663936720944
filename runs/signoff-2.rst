signoff-2: whole sign-off of a clean build
==========================================

Commit 6725955 was cloned into an empty folder and built by ``make views`` (synthesis, layout to
GDS and the hand-off views), then ``signoff run signoff/gather_engine.toml --record`` ran whole with
six jobs. It is the first run on the RTL with the kept reset bypass (commit 96cb74d) and with the
crossing entries in the configuration. ``runs/signoff.csv`` is the figure file that this run wrote
with ``--record``.

::

   SIGNOFF FAIL gather_engine (not signed off): 22 passed; failed: mutants, gatesim, crossings, ir,
   record; open: slack

The failures of gatesim, crossings and record were all stale pending rows ("nothing fails under the
pending row"), which have been removed: every crossing is now listed and has its structure, and the
synthesized netlist passes resets_min from every start. What still fails:

::

   fail drop/VSS: 3.6009 % (at most 3), 25.2 mV at hold10653 (169.587, 86.4)
   fail all: 76.667 % (at least 85), 23 of 30 caught
   fail hold/shift/SS: -0.089424 ns, u_register_port.held_wdata[16] to u_register_port.access_wdata[16]

.. list-table:: Figures of signoff-2
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells, placed cells
     - 50,541, 59,094
   * - setup slack, func SS / TT / FF
     - +87.1 / +191.0 / +232.1 ps
   * - hold slack, func SS / TT / FF
     - +28.4 / +18.9 / +8.1 ps
   * - hold slack, shift SS / TT / FF
     - -89.4 / -78.9 / -75.3 ps
   * - router violations, DRC markers beyond stock
     - 0, 0
   * - static drop
     - 3.60% (VSS)
   * - power at the workload
     - 95.5 mW, of which 76.0 mW is the memories' stated power
   * - clock slew at the flops, typical
     - 27.7 ps

The drop on VSS was 1.82% on the layout of layout-2 and has not been diagnosed. The project's own
checks (``make checks``) were not run on this build.
