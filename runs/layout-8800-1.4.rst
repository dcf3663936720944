layout-8800-1.4: the DDR5-8800 grade laid out with its memory clock gates
==========================================================================

Release 1.4's first RTL puts a gate (``memory_clock_gate``, an ICGx5) on each of the grade's 18
memory clock pins. The grade was laid out again from synthesis at 909 ps in release 1.0's L, with
the same pins, memory places, bank strips and offset groups, and its [frozen] table still holds
ports, pins, pin order and outline to release 1.1's DEF. Four runs, g14-a to g14-d, each from
the netlist on 8 threads, took 2 to 4 minutes apiece to the final database (g14-c stopped at global
routing). The final database is g14-d, built from commit 327c171 (DEF MD5
cf50d47b83a80f05313dd7a9dbe93dba), and sign-off ran on it with ``--out build/signoff/grade14``.
Built again after two comments of the placement script and the flow settings changed, it gave
the same digest. Synthesis gives 50,199 cells by its own log.

Clock hooks with gates
----------------------

The clock preparation took every memory clock pin off its net before the tree, and the offset
script hung each group's pins on a buffer of its own. With a gate on each pin, the net of a memory
pin is the gate's output, so the hooks now work on the gates:

* Before global placement, ``flow/memory_gates.tcl`` fixes each gate on the free sites nearest its
  memory's clock pin, in the first row segment outside the memory's halo. The 18 gates stand 2.9 to
  3.2 um from their pins, and the placer then draws each enable's logic to its gate. The gate and
  its output net are kept from repair.
* Before the tree, the gates' clock pins (not the memory pins) leave their clocks. The memory pins
  stay on their gates.
* Ideal latency before the tree is the intent at the memory pins and the intent less 75 ps at the
  gates' clock pins (``MEMORY_GATE_DELAY``). The ICGx5 takes 69 to 80 ps at SS into the memory
  pin's 25 fF with a 40 to 80 ps clock slew, and the routed gates took 73.2 to 86.9 ps.
* After the tree, each group's buffer drives its gates' clock pins. The tap is chosen as before,
  by the arrivals at the memory pins, which include the gate's delay, so the tap comes earlier by
  that delay.

Memories without a gate take the same path as before. ``make base-check`` rebuilt release 1.0
from its macro placement with the new hooks and gave its digest
(``build/gather_engine/final/gather_engine.def: OK``). Release 1.1's DEF was then moved aside and
``make release11-check`` rebuilt it on that base, also to its digest, and it compared equal to
the copy that was moved aside.

On the final database each memory clock pin's net holds exactly its gate's output and the pin, and
each gate's clock pin lies on its group's buffer.

Runs
----

Every run was judged at placement and at global routing before detailed routing.

.. list-table:: Runs of the grade with memory clock gates (ps; overflow in tracks over the adjusted capacity at global route)
   :header-rows: 1

   * - run
     - offsets (west, south, reorder write, read)
     - global route mclk WNS, hold WNS
     - overflow
     - routed worst setup SS, hold FF
     - DRC
   * - g13-c (release 1.3)
     - -48, -23, -60, 0
     - not read
     - 2,403
     - +52.5, +8.4 (sign-off)
     - 0
   * - g14-a
     - -48, -23, -60, 0
     - +16.0, +10.2
     - 2,419
     - +21.2, +9.8
     - 0
   * - g14-b
     - -32, -23, -60, 0
     - +56.4, +10.8
     - 2,598
     - +68.1, +10.0
     - 0
   * - g14-c
     - -32, -38, -60, 0
     - +47.6, +10.6
     - 2,310
     - not routed
     - not routed
   * - g14-d
     - -32, -38, -60, +20
     - +37.7, +10.0
     - 2,494
     - +47.9, +8.4
     - 0

The routed figures of g14-a to g14-d are those of the flow's ECO report, which mended nothing in
g14-a and g14-d and resized one inverter in g14-b. Overflow is where it was in release 1.3, on the
west arm's bank strips (x = 40 to 60 um, y = 100 to 160 um) and the south arm's (x = 140 to 160
um). Only bank 2's two gates lie within 5 um of a congested edge, and release 1.3 had congested
edges at the same places. It grew by 8% in g14-b and 4% in g14-d. Both were
routed anyway, because the router had cleared the same edges in release 1.3 and in g14-a, and it
ended both with no violation.

Offsets
-------

.. list-table:: Worst setup into and out of each arm at SS, from the offset table of each run (ps)
   :header-rows: 1

   * - run
     - west arm
     - into, out of
     - south arm
     - into, out of
   * - g14-a
     - -48
     - +70.9, +102.2
     - -23
     - +72.1, +70.2
   * - g14-b
     - -32
     - +90.1, +90.0
     - -23
     - +103.7, +74.3
   * - g14-d
     - -32
     - +111.4, +90.8
     - -38
     - +98.5, +114.6

The west arm moved 16 ps later after g14-a. With the south arm unchanged at -23 ps, its sides
moved from 1.9 ps apart in g14-a to 29.4 ps in g14-b, so one relayout moves them by about as much
as the imbalance being corrected. The south arm then moved 15 ps earlier. In g14-d the arms are
20.6 and 16.1 ps from even, within that spread, and no further run was made.

g14-c was stopped at global routing. Its reorder reads arrived 24.1 to 30.4 ps after the nominal
fclk arrival against an intent of 0. The tree step already read 25.0 to 27.2 ps: the group was
tapped from the first net of the fclk tree with the largest buffer, and no earlier net exists below
the root. The reorder reads now take +20 ps. Their paths had over 200 ps of setup slack both ways
in g14-b, and hold into them is +16.5 ps at FF in g14-d.

Memory clock pins
-----------------

``make grade-memory-clocks`` on g14-d, late arrivals at SS with sign-off's 5% derates (nominal
mclk 255.5 ps, fclk 256.3 ps):

.. list-table:: Memory clock pins of g14-d at SS (ps)
   :header-rows: 1

   * - group
     - intent
     - arrivals
     - off intent
     - gates' clock pins
     - gate delay
   * - west_arm
     - -32
     - 229.3 to 229.7
     - +5.8 to +6.2
     - 156.0 to 156.1
     - 73.2 to 73.6
   * - south_arm
     - -38
     - 217.7 to 218.9
     - +0.3 to +1.5
     - 131.4 to 132.1
     - 85.8 to 86.9
   * - reorder_write
     - -60
     - 188.9 to 191.6
     - -6.6 to -3.9
     - 110.9 to 112.0
     - 78.0 to 79.5
   * - reorder_read
     - +20
     - 271.7 to 273.0
     - -4.6 to -3.3
     - 191.7 to 192.7
     - 80.0 to 80.3

Insertion is 273.0 ps at most, under 350 ps, and every arrival lies within 6.6 ps of its intent.
Each table's read and write clocks arrive within 0.9 ps of each other at SS and 0.7 ps at FF.
``make grade-memory-clocks-bad`` judges the same database against a table whose west arm is 40 ps
later, and the check fails at the five west-arm pins (``FAIL  ... is -34.2 ps off its intent of 8 ps``).

Enable paths and loops
----------------------

.. list-table:: Worst setup into each group's gate enables at SS, g14-d (ps)
   :header-rows: 1

   * - group
     - placed (ideal clocks)
     - global route
     - routed
     - routed start point
   * - west_arm
     - +85.9
     - +106.8
     - +112.3
     - ``g_bank[1].u_bank_pipeline.replay[29]``
   * - south_arm
     - +67.1
     - +99.1
     - +115.4
     - ``g_bank[2].u_bank_pipeline.current[53]``
   * - reorder_write
     - +296.9
     - +219.7
     - +219.2
     - ``u_mclk_reset.stage2``
   * - reorder_read
     - +120.3
     - +161.8
     - +180.1
     - ``u_reorder_buffer.drain_gray[3]``

Both loops were timed at SS with 5% derates on the final databases of release 1.3's grade
(signoff-7's g13-c, ``make grade-memory-clocks-before``) and of g14-d. The bank loop now runs from
a table's read clock through its read gate, and to its write port and the waiter memory through two
other gates, with no common path below the group's buffer.

.. list-table:: Worst setup slack of each loop at SS (ps)
   :header-rows: 1

   * - loop
     - g13-c
     - g14-d
   * - bank 0, table to table / to waiter memory 0
     - +167.4 / +204.3
     - +141.8 / +232.9
   * - bank 1
     - +137.5 / +200.2
     - +201.1 / +229.6
   * - bank 2, to waiter memory 1
     - +228.0 / +223.2
     - +143.5 / +187.0
   * - bank 3
     - +192.7 / +194.3
     - +174.3 / +206.3
   * - walk, waiter memory 0 / 1
     - +370.2 / +439.7
     - +456.7 / +435.9

The worst bank loop goes from +137.5 to +141.8 ps. The changes between banks follow the placement of
each run more than the gates' derate, which is about 8 ps on two gates of 75 to 87 ps.

Sign-off
--------

``signoff run signoff/gather_engine_8800.toml -j 4 --out build/signoff/grade14`` took 32 minutes:

::

   SIGNOFF FAIL gather_engine_8800 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   fail power_mw: 65.156, recorded as 102.96 (within 2.06)
   fail wire_length_um: 4.9565e+05, recorded as 4.8346e+05 (within 9.67e+03)

Every check of the design passed, timing, clocks, electrical, routing, DRC, LVS, equivalence,
gate-level runs, bench, coverage, mutants, power and IR drop among them. Only ``record`` failed,
because ``runs/signoff.csv`` still holds signoff-7's figures of release 1.3's grade. The power
drop is the release's aim, and the wire is 2.5% longer with the gates' enables and the new
placement. The row is not recorded here, since the release's own sign-off run will record it.

.. list-table:: Sign-off figures, release 1.3's grade (signoff-7) against g14-d
   :header-rows: 1

   * - figure
     - signoff-7
     - g14-d
   * - worst setup, func SS (ps)
     - +52.5
     - +52.2 (mclk; +78.3 fclk)
   * - worst hold, func FF (ps)
     - +8.4
     - +8.5
   * - power at the workload, TT (mW)
     - 102.96
     - 65.16
   * - macro power (mW)
     - 82.10
     - 44.10
   * - clock, sequential, combinational (mW)
     - 5.61, 12.45, 2.80
     - 5.74, 12.48, 2.84
   * - leakage (mW)
     - 1.32
     - 1.32
   * - sustained elements per 1,000 mclk cycles
     - 706
     - 706
   * - peak indices, elements per 1,000 mclk cycles
     - 2000, 2000
     - 2000, 2000
   * - wire length (um)
     - 483,459
     - 495,645

Of the 37.8 mW saved, 38.0 mW is the memories' clock-pin power, and the standard cells draw
0.2 mW more. The per-instance table gives the 18 gates 0.10 mW together.
``make grade-layout-checks`` passed on g14-d: mclk flop skew 21.8 ps (27.9 ps in g13-c), the
offset groups within 2.7 ps, hold buffers 2.02% of standard-cell area and SLVT 2.69% of cells.

The final RTL: runs g14-e and g14-f
-----------------------------------

Runs g14-a to g14-d laid out the first cut of the power RTL, with the memory clock gates alone.
The final RTL (commit 71a7c97) adds the register clock gates, and was laid out with the same hooks
and offsets as run g14-e, in the working tree at a13d6c0's content, whose DEF (MD5
26fa6fff19349707641a982a9e90e773) sign-off judged in run grade14-final with every check passing but
``record`` (power 57.685 mW, setup +39.6 ps at SS, hold +8.9 ps at FF). Its offset table read, into
and out of each arm's memories at SS:

============  ======  ==============  ===============
run           offset  west arm        south arm
============  ======  ==============  ===============
g14-e         -32/-38 +67.3 / +97.4   +54.0 / +93.2
g14-f         -17/-18 +49.4 / +52.9   +36.1 / +42.5
============  ======  ==============  ===============

Behind the register gates the queue entries and replay slots, which start the worst paths into the
tables, are clocked up to 301.6 ps (the mclk flops' skew rose to 42.3 ps), so the paths into the
arms lost slack. Run g14-f moved each arm later by about half the difference. It evened the two
sides, but its layout lost 18 to 44 ps on both, beyond what the offset moves, the spread of one
relayout; the nominal mclk arrival fell from 275.1 to 264.8 ps. The offsets therefore stay at -32 and
-38 ps, where both sides keep more slack, and the table's reasons say so. The grade was built again
at those offsets (the DEF came out the same) and is the layout of the release run.

Open
----

* The south and west arms are 16.1 and 20.6 ps from even, which is within the spread that one
  relayout gives at the same offsets.
* Overflow at global route grew by 4% against release 1.3 in the final run, at the same bank strips.
* The ideal latency before the tree takes one gate delay (75 ps, SS) at both corners, as the
  offsets do, so placement's hold figures at FF are estimates (-17.4 ps at the reorder read
  addresses before repair, +16.5 ps after the tree).
* The runs g14-a to g14-d carry the memory gates alone; the final RTL's layout is g14-e. The hooks
  find memory gates by the driver of each memory clock pin, so they take no list of names.
* On the final layout the arms are 30.1 (west) and 39.2 ps (south) from even, in favour of the
  paths out of the memories; the trial that evened them lost slack on both sides (g14-f).
