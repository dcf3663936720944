power-1.4: the DDR5-8800 grade's power, release 1.3 against release 1.4
=======================================================================

Release 1.4 must take the grade from 103.0 mW at the workload (typical corner) to 80 mW or less,
with the sustained rate kept at 700 elements per 1,000 mclk cycles or more. Before anything is
changed we measure release 1.3's grade as signed off in signoff-7 (commit 4154f00, grade DEF MD5
1f23a0fab5682039d353b36355a30d82), and set the figures beside the estimates of the architecture
plan, section Release 1.4.

How the figures were made
-------------------------

Run power-1.3 is sign-off's power check alone, run in a clone of 4154f00 whose ``build/`` is
signoff-7's fresh build of release 1.3, into a folder of its own::

   signoff run signoff/gather_engine_8800.toml -j 4 --only power --out build/signoff/power-1.3

   PASS  power        5 of 5 items passed, 320 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 1225 to 14621 ns of the run's 15195.3
           note: the power of fakeregfile_128x64, fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   SIGNOFF PARTIAL gather_engine_8800 (not signed off): 1 passed; not run: lock, design, bench, ...

The check needed no other check. It read the same DEF as signoff-7 (same SHA-256 in both reports),
gave every figure of signoff-7 to the last digit, and wrote a per-instance table equal byte for byte
to signoff-7's.

The tables below are summed from that per-instance table by ``checks/power_table.py``
(``make grade-power-table``, ``checks/power.mk``). Leakage at SS and the two shares come from the
project's existing rules, run from commit 179ea77 against release 1.3's grade
database, with their output in the branch's own build folder::

   make grade-vt-cost -o grade-final GRADE_DIR=build/power-1.3/grade \
        GRADE_SYNTH=<release 1.3 build>/gather_engine_8800/synth/gather_engine.v
   make check-hold-share check-slvt-share CHECKS_OUT=build/power-1.3/checks \
        DEF=<release 1.3 build>/gather_engine_8800/final/gather_engine.def

``GRADE_DIR`` held links to release 1.3's ``8800_eco`` database (``6_final.odb`` and ``.sdc``), and
``-o grade-final`` kept make from laying the grade out again.

Sign-off's figures
------------------

.. list-table:: Power at the workload, TT, run power-1.3 and signoff-7
   :header-rows: 1

   * - figure
     - power-1.3 (mW)
     - signoff-7 (mW)
   * - ``power_mw``
     - 102.957
     - 102.957
   * - internal
     - 69.205
     - 69.205
   * - switching
     - 6.032
     - 6.032
   * - leakage
     - 1.320
     - 1.320
   * - clock
     - 5.612
     - 5.612
   * - sequential
     - 12.453
     - 12.453
   * - combinational
     - 2.796
     - 2.796
   * - macro
     - 82.097
     - 82.097

Sign-off adds ``power.macro_mw`` (2.75 mW for each of the eight two-port memories and 2.2 mW for
each of the two single-port memories, 26.4 mW in all) to the macro group and to ``power_mw`` only.
The per-instance table sums to 76.557 mW, which is internal plus switching plus leakage, and that
plus 26.4 mW is ``power_mw``. The macro figure is the ten memories' own 55.697 mW plus the 26.4 mW.
The workload's window is 13,396 ns (1,379.2 nJ).

How each instance is classed
----------------------------

Every instance of the final DEF falls into exactly one kind. The script stops on a line of the
table that it cannot read, on an instance that the DEF and the table do not share, and on a cell
of no kind. It also stops unless its sums give sign-off's ``power_mw``, internal, switching,
leakage, clock, sequential, combinational and macro figures within 0.0005 mW.

* Memories are the blocks of the memory LEF files. The Liberty in the power folder
  (``macro0.lib``, ``macro1.lib``) gives every clock pin (``rclk`` and ``wclk`` of the two-port
  memory, ``clk`` of the single-port one) 1.345 pJ on each rising and each falling edge, whatever
  the enables, and each single-bit input (enables) and each bus bit 0.013 pJ per transition. A
  clock pin's power is therefore 1.345 pJ times its edge rate in the workload's activity. The
  memory's internal power in the table equals its clock pins plus its single-bit inputs to 1e-5,
  which the script checks. The timer charges nothing for the address and data buses (a lone
  address bit toggling in a one-memory test session left the power unchanged), so the buses' share
  is given apart and is in no sum.
* Clock tree buffers drive a net that the DEF marks ``USE CLOCK``. The tree builder names them
  ``clkbuf_*`` (540 BUFx12), and the offset hooks ``west_arm_clock*``, ``south_arm_clock*``,
  ``reorder_write_clock*``, ``reorder_read_clock*``, ``fclk_delay*`` and ``rclk_delay*`` (15).
  These 555 and the 35 clock gates are exactly the cells of sign-off's clock group.
* Clock gates are ICG masters, flops are the scan and reset flop masters (SDFH, DFFASRHQN).
* Hold buffers are named ``hold<n>`` by the repair, the pattern that the hold-share check uses.
  The layout logs give 1,819 of them at the tree stage and 974 at global route, 2,793 in all.
* Repair buffers are ``rebuffer<n>`` and ``load_slew<n>``. Port and scan-control buffers are
  ``input<n>``, ``output<n>`` and the scan buffers of the stitch and test-control hooks. Spare
  cells are ``spare_*``, tie cells are TIEHI and TIELO (inserted at the floorplan), and fill,
  decap, taps and end caps are the physical masters.
* Logic is every other combinational cell.

Units are read from the names that synthesis keeps: ``g_bank[b].u_bank_pipeline``,
``g_pair[p].u_waiter_store``, ``g_pair[p].u_chain_walker`` and every other top-level instance.
Synthesis numbers most logic cells (``_123_``) and the DEF keeps no hierarchical net names, so such
a cell takes the unit of the named cells that its output reaches through other numbered logic and
the repair and hold buffers. Where that is more than one unit, it takes the unit that its inputs
also come from, or the only one that they come from. The 748 cells left (0.123 mW) sit between
units, 512 of them on the return line into both walkers. Flow-inserted cells are rows by kind.

Figures
-------

.. Generated by checks/power_table.py, with
   make grade-power-table POWER_SIGNOFF_DIR=<release 1.3 clone>/build/signoff/power-1.3
   POWER_CONFIG=<release 1.3 clone>/signoff/gather_engine_8800.toml
   POWER_DEF=<release 1.3 clone>/build/gather_engine_8800/final/gather_engine.def
   (run name power-1.3). Edit the script, not these lines.

Power by kind, run power-1.3 (mW)

============================================  ======  ========  =========  =======  =======  =====
kind                                           cells  internal  switching  leakage    total      %
============================================  ======  ========  =========  =======  =======  =====
memories (instance power)                         10    54.347      0.061    1.289   55.697   54.1
of which clock pins                                     54.287                       54.287   52.7
stated memory power                                                                  26.400   25.6
clock tree buffers                               555     1.850      3.737    0.003    5.590    5.4
clock gates (ICG)                                 35     0.019      0.002    0.000    0.022    0.0
flops                                          13198    12.124      0.322    0.007   12.453   12.1
logic                                          36319     0.577      1.070    0.015    1.663    1.6
hold buffers                                    2793     0.118      0.036    0.000    0.155    0.2
repair buffers                                  4518     0.106      0.738    0.006    0.850    0.8
port and scan-control buffers                    862     0.063      0.065    0.000    0.128    0.1
spare cells                                      660         0          0    0.000    0.000    0.0
tie cells                                        368         0          0    0.000    0.000    0.0
fill, decap, taps and end caps                 71551         0          0        0        0    0.0
total                                         130869    69.205      6.032    1.320  102.957  100.0
============================================  ======  ========  =========  =======  =======  =====

Memory clock pins, run power-1.3

================================================  =====  ====  ======  =====  ======
pin                                               clock  pins     MHz   each   total
================================================  =====  ====  ======  =====  ======
g_bank[*].u_bank_pipeline.u_table.u_macro.rclk     mclk     4  1098.9  2.956  11.824
g_bank[*].u_bank_pipeline.u_table.u_macro.wclk     mclk     4  1098.9  2.956  11.824
g_pair[*].u_waiter_store.u_memory.u_macro.clk      mclk     2  1098.9  2.956   5.912
u_reorder_buffer.g_memory[*].u_sram.u_macro.rclk   fclk     4  1199.0  3.225  12.902
u_reorder_buffer.g_memory[*].u_sram.u_macro.wclk   mclk     4  1098.9  2.956  11.824
total                                                      18                 54.287
================================================  =====  ====  ======  =====  ======

The memories' address and data buses, at their Liberty energy and activity, would add 1.372 mW, which sign-off does not charge.

Power by unit, run power-1.3 (mW)

============================================  ======  ========  =====  =====  =====  ==========  =======
unit                                           cells  memories  flops  gates  logic  flow cells    total
============================================  ======  ========  =====  =====  =====  ==========  =======
g_bank[0].u_bank_pipeline                       3052     8.799  0.947      0  0.096           0    9.842
g_bank[1].u_bank_pipeline                       3096     8.799  0.945      0  0.097           0    9.841
g_bank[2].u_bank_pipeline                       3135     8.798  0.947      0  0.097           0    9.842
g_bank[3].u_bank_pipeline                       3130     8.799  0.947      0  0.092           0    9.837
g_pair[0].u_chain_walker                        1938         0  0.396  0.001  0.115           0    0.513
g_pair[0].u_waiter_store                        1823     5.306  0.395      0  0.062           0    5.763
g_pair[1].u_chain_walker                        2002         0  0.385  0.001  0.110           0    0.496
g_pair[1].u_waiter_store                        1796     5.302  0.401      0  0.064           0    5.767
u_address_hash                                  1095         0  0.283      0  0.050           0    0.333
u_bank_dispatch                                 2281         0  0.971      0  0.070           0    1.041
u_fclk_reset                                       6         0  0.003      0  0.000           0    0.003
u_index_fifo                                    1321         0  0.342  0.005  0.055           0    0.402
u_mclk_reset                                       6         0  0.003      0  0.000           0    0.003
u_miss_queue                                    4457         0  0.423  0.009  0.123           0    0.555
u_rclk_reset                                       6         0  0.000      0  0.000           0    0.000
u_register_file                                 1707         0  0.318  0.001  0.010           0    0.329
u_register_port                                  605         0  0.120      0  0.002           0    0.122
u_reorder_buffer                               16268    36.295  4.276  0.004  0.414           0   40.990
u_return_stage                                  1084         0  0.345  0.001  0.081           0    0.427
u_sync_core_reset                                  3         0  0.003      0  0.000           0    0.003
u_sync_fabric_reset                                3         0  0.003      0  0.000           0    0.003
logic between units                              748         0      0      0  0.123           0    0.123
clock tree buffers                               555         0      0      0      0       5.590    5.590
hold buffers                                    2793         0      0      0      0       0.155    0.155
repair buffers                                  4518         0      0      0      0       0.850    0.850
port and scan-control buffers                    862         0      0      0      0       0.128    0.128
spare cells                                      660         0      0      0      0       0.000    0.000
tie cells                                        368         0      0      0      0       0.000    0.000
fill, decap, taps and end caps                 71551         0      0      0      0           0        0
total                                         130869                                             102.957
============================================  ======  ========  =====  =====  =====  ==========  =======

.. End of the generated lines.

In the unit table, memories hold each memory's own power and its stated power, and flow cells
the rows of the layout's own cells.

Leakage and shares
------------------

.. list-table:: Release 1.3's grade, leakage and cell shares
   :header-rows: 1

   * - figure
     - value
     - from
   * - standard-cell leakage at SS, as laid out
     - 0.254 mW (0.258 mW with the 6,539 cells whose Vt the flow changed put back)
     - ``make grade-vt-cost``
   * - standard-cell leakage at TT
     - 0.031 mW
     - run power-1.3, leakage less the memories'
   * - memory leakage
     - 1.289 mW (128.9 uW each, one Liberty for every corner)
     - run power-1.3
   * - SLVT share
     - 1,406 of 59,308 standard cells, 2.37% (the specification's limit 28%)
     - ``make check-slvt-share``
   * - hold-buffer share
     - 2,793 buffers, 223.6 of 9,466.1 um2, 2.36% (the specification's limit 8%), as signoff-7
     - ``make check-hold-share``

The plan's estimates against the measurement
--------------------------------------------

.. list-table:: The architecture plan, section Release 1.4, against run power-1.3 (mW)
   :header-rows: 1

   * - item
     - plan
     - power-1.3
   * - stated memory power
     - 26.4
     - 26.400
   * - reorder clock pins, 4 x (wclk on mclk + rclk on fclk)
     - 24.8
     - 24.726
   * - waiter clock pins, 2 x clk
     - 5.9
     - 5.912
   * - table clock pins, 4 x (rclk + wclk)
     - 23.7
     - 23.648
   * - memories' single-bit inputs, outputs and leakage
     - not estimated
     - 1.410
   * - standard cells (tree, gates, flops, logic, hold, repair and port buffers)
     - about 21
     - 20.860
   * - energy of a memory clock pin per edge
     - 1.345 pJ
     - 1.345 pJ (Liberty)
   * - one clock pin on mclk / on fclk
     - 2.96 / 3.23
     - 2.956 / 3.225

The plan's figures hold. The 18 memory clock pins draw 54.287 mW, 52.7% of the total, every one
at the full clock rate, so no memory clock is gated. The standard cells draw 20.860 mW, and the
flops (12.453 mW) and the clock tree (5.590 mW) are most of it. The reorder buffer's flops alone
draw 4.276 mW. Logic, hold buffers and repair buffers together draw 2.668 mW, so sizing and hold
buffers can give little.

The per-pin figures are 0.1% under the plan's because the workload on the final netlist runs mclk
at 0.910 ns and fclk at 0.834 ns (sign-off's period items pass, within 1%), and the plan used
909 ps and 833.3 ps.

Enable duty in the workload window
----------------------------------

``make grade-duty`` (release 1.3's sources, gate enables worked out from its signals as the
architecture plan, section Release 1.4, words them) and ``make grade-duty-14`` (release 1.4's
sources, each ``memory_clock_gate``'s own enable), both at commit 3a92d68: the workload in the
simulator at seed 1, mclk 0.909, fclk 0.8333 and rclk 10.0 ns, with ``eco/duty_monitor.sv`` as a
second top, counting at each edge of the memory's clock between the run's power start and end
(1,225 to 17,584 ns: 17,977 mclk and 19,615 fclk edges). No count was unknown, and no edge had a
memory enable at 1 with its gate's enable at 0. Duty in % of the clock's edges:

=====================================  ======  ======  ======  ======
enable                                  0       1       2       3
=====================================  ======  ======  ======  ======
table read, memory = gate, 1.3          69.46   65.44   69.09   67.22
held probes reading again, 1.3          34.18   32.02   32.85   33.06
table read, memory = gate, 1.4          51.84   48.62   51.93   50.08
held probes reading again, 1.4          16.55   15.20   15.68   15.91
table write, memory                     26.13   24.21   24.37   25.52
table write gate (1.3 planned, 1.4)     33.62   31.08   34.04   31.97
waiter memory enable                    62.51   61.92
waiter gate (1.3 planned, 1.4)          81.61   82.72
reorder write, memory = gate (mclk)     15.52   15.45   15.50   15.58
reorder read, memory = gate (fclk)      10.34   10.34   10.35   10.35
=====================================  ======  ======  ======  ======

About half of every table read in release 1.3 is a probe held for the waiter port reading its row
again. With the held probe keeping its read data, table reads fall by about 17.5 points in each
bank; the held probes that still read are those whose row was written at or after their last
read, or that a ready replay or return may displace. Every other gate enable is the same before
and after, since the other enables were already the plan's.

The simulator's random lists differ from Verilator's, which sign-off's bench and activity runs use:
this workload sustains 622 elements per 1,000 cycles, sign-off's bench 706. The same monitor built
once by hand in Verilator at seed 1 (not a make target) reproduced sign-off's bench window (1,115 to
14,438 ns, 706 elements per 1,000 cycles) and gave on release 1.3: table read 64.97 to 69.90%,
held probes reading again 34.09 to 37.19%, table write 24.54 to 25.90% (planned gate 28.31 to
30.79%), waiter memory 69.80 and 71.32% (planned gate 82.34 and 86.42%), reorder write 17.51 to
17.57% and reorder read 11.72 and 11.73%. ``eco/duty_1.4.txt``, generated by ``make
grade-duty-table``, holds the 1.4 gate duties, and ``make grade-duty-14`` fails when a gate's duty
moves by more than 1.0 point from it: with bank 3's table write gate held open (a power-only
change that the bench cannot see) it reads 100.00% and fails (``make grade-duty-14-bad``).

After: release 1.4's grade
--------------------------

Sign-off's power on release 1.4's grade in the release run signoff-8 (its report and per-instance
table, summed by ``make grade-power-table``), against run power-1.3 (mW, workload, TT):

============================================  ==========  ==========
kind                                           power-1.3   signoff-8
============================================  ==========  ==========
memory clock pins (18)                          54.287      16.283
memories' other pins and leakage                 1.410       1.419
stated memory power                             26.400      26.400
clock tree buffers                               5.590       3.669
clock gates                                      0.022       0.152
flops                                           12.453       6.867
logic                                            1.663       1.773
hold buffers                                     0.155       0.137
repair, port and scan buffers                    0.978       0.984
total (``power_mw``)                           102.957      57.685
============================================  ==========  ==========

Memory clock pins after, by pin: table read 4 x 1.220 mW (453.4 MHz of edges), table write 4 x
0.793 (294.9 MHz), waiter memory 2 x 2.339 (869.4 MHz), reorder read 4 x 0.382 (142.1 MHz, fclk),
reorder write 4 x 0.506 (188.1 MHz). Of the 45.272 mW saved, 38.004 mW (84%) is the memory clock
pins' and 7.268 mW the rest, nearly all standard cells: the flops behind the new register gates (5.59 mW) and the
tree branches that no longer toggle (1.92 mW). Standard-cell leakage at SS is 0.336 mW
(``make grade-vt-cost``; 0.254 mW before), with 2,327 SLVT cells of 60,468 (3.85%; 2.37% before)
and 3,054 hold buffers, 2.50% of standard-cell area (2.36% before).

The memory model charges each clock edge whatever the memory's enables, so most of the 38.0 mW is
the model's clock-pin energy. A compiled memory draws far less on a cycle with its enables low; what
a real gate saves there is the pin's load and the branch beyond it.

What was not checked
--------------------

* The workload on the final netlist, from which sign-off takes the activity, gives 690 sustained
  elements per 1,000 mclk cycles, while the RTL bench in signoff-7 gives 706. The locked limit of
  700 is judged on the bench figure. The cause of the difference was not looked for.
* The memories' address and data buses carry 1.372 mW of Liberty energy that sign-off does not
  charge. ``power_mw`` and the 80 mW limit are sign-off's figure, so they leave it out too.
* The clock tree is not split by branch, so the share of the tree that drives the memory clock
  pins (and that a gate at the pin also saves) is not yet known.
* The unit of numbered logic rests on its connections, not on the RTL. Glitch power is left out
  by sign-off.
* runs/runs.csv has no row for this run, which reached no layout stage.
