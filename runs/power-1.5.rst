power-1.5: the derivative's power against release 1.4's grade
==============================================================

The derivative must stay within the grade's 80 mW at the workload (typical corner) while it
sustains 850 elements per 1,000 mclk cycles or more, where the grade sustains 706. Its ten memories
are all two-port register files, each stated at 2.75 mW, and each waiter memory's read and write
clocks have a gate of their own, 20 memory clock gates in all.

The figures come from sign-off's power check in the release run signoff-9, whose per-instance
table ``make tp-power-table`` sums by kind and unit and holds to sign-off's figures
(``checks/power_table.py``), from the duty run of ``eco/duty_1.5.txt``, and from the layout checks and
``make tp-vt-cost`` on the same database. The grade's column is signoff-8's (runs/power-1.4.rst).

Power by kind
-------------

============================================  ==========  ==========
kind (mW, workload, TT)                        signoff-8   signoff-9
============================================  ==========  ==========
memory clock pins (18 / 20)                     16.283      23.564
memories' other pins and leakage                 1.419       1.451
stated memory power                             26.400      27.500
clock tree buffers                               3.669       3.858
clock gates                                      0.152       0.202
flops                                            6.867       7.701
logic                                            1.773       2.337
hold buffers                                     0.137       0.226
repair, port and scan buffers                    0.984       1.407
total (``power_mw``)                            57.685      68.245
============================================  ==========  ==========

Power rose by 10.6 mW for a sustained rate a third higher (945 against 706 on sign-off's bench),
and 7.3 mW of it is the memory clock pins. The memory model charges each clock edge whatever the
memory's enables, so a pin's power follows its gate's duty:

==================================  =====  =======  =======
memory clock pins                   pins   MHz      mW each
==================================  =====  =======  =======
table read                          4      595.5    1.602
table write                         4      472.6    1.271
waiter read                         2      544.9    1.466
waiter write                        2      758.9    2.041
reorder read (fclk)                 4      202.3    0.544
reorder write                       4      267.7    0.720
==================================  =====  =======  =======

The grade's one waiter clock ran at 869.4 MHz of edges (2.339 mW). The derivative's two run at
544.9 and 758.9 MHz, so the waiter memories draw 7.015 mW against 4.678. The tables read and write
more often at the higher rate (6.407 and 5.086 mW against 4.880 and 3.172), and so do the reorder
memories. The stated power is 1.1 mW higher, since the two waiter memories are now stated at 2.75
mW where the grade's were 2.2.

Gate duty at the workload
-------------------------

``eco/duty_1.5.txt`` (``make tp-duty-table``, the simulator's workload at seed 1, window 1225 to
14140 ns) gives each of the 20 gates' open share of its clock's cycles, and ``make tp-duty-14``
holds each gate, counted at its cell's enable and test pins, within 1.0 point of it:

==========================  =====  =======
gate                        clock  duty %
==========================  =====  =======
bank 0 table read / write   mclk   62.08 / 50.16
bank 1 table read / write   mclk   54.82 / 42.45
bank 2 table read / write   mclk   62.23 / 50.35
bank 3 table read / write   mclk   57.87 / 45.61
pair 0 waiter read / write  mclk   39.89 / 69.53
pair 1 waiter read / write  mclk   39.54 / 72.82
reorder 0 to 3 write        mclk   19.55 to 19.72
reorder 0 to 3 read         fclk   13.10 to 13.11
==========================  =====  =======

The waiter write gate opens on either bank's grant, which is given whenever a bank asks and a free
entry is pre-selected, so it is open about 30 points more often than the memory writes. The
simulator's workload sustains 788, below sign-off's 945, so these duties are lower than those of
sign-off's activity.

Leakage, shares and drop
------------------------

* Standard-cell leakage at SS is 0.360 mW (``make tp-vt-cost``), 0.313 mW with the 8,184 cells
  whose Vt the flow changed put back, against 0.336 mW in the grade.
* SLVT cells are 2,532 of 60,533, 4.18% (limit 28%), against 3.85% in the grade.
* Hold buffers are 3,295 cells, 257.1 um2 of 9,662.0 um2 of standard cells, 2.66% (limit 8%),
  against 2.50% in the grade.
* The static drop with ten memories at 2.75 mW is 1.34% of VDD (limit 3%), against 1.14% in the
  grade.

Not run
-------

* The duty runs go in the simulator at one seed, whose lists differ from sign-off's (Gather engine
  specification, section Throughput of the derivative).
* The memories' address and data buses carry 2.608 mW of Liberty energy at their activity, which
  sign-off does not charge, so neither does ``power_mw``.
