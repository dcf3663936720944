signoff-8: release 1.4, the DDR5-8800 grade's power recovery, with release 1.3's part
=====================================================================================

Commit 6ca47b9 keeps the part at release 1.3 and gives the DDR5-8800 grade the power RTL of
``eco/release-1.4.patch``, laid out again with its memory clock gates. It was cloned into an empty
folder beside the locked limits, with ``build/`` an empty cache folder, and built by
``make signoff SIGNOFF_ARGS="-j 5 --record"``. make ran for 130 minutes and exited with 0: the
three DEF digests held and every own check of both passed.

Two earlier attempts were stopped by hand and the run started again from an empty folder each time.
The first, from commit 385696b, was stopped in the part's sign-off once a run of the grade's own
checks on the working tree had shown that the power table stopped on 368 cells that the layout's
timing repair names ``remapN`` (fixed in a13d6c0). The second, from a13d6c0, was stopped during its
builds to try the arms' offsets again on the final RTL's layout (runs g14-e and g14-f in
``runs/layout-8800-1.4.rst``); the offsets stayed, and 6ca47b9 changes only their reasons.

::

   build/gather_engine/final/gather_engine.def: OK                 (make base-check)
   build/release-1.1/final/gather_engine.def: OK                   (make release11-check)
   build/release-1.3/final/gather_engine.def: OK                   (make release13-check)
   PASS  frozen       18 of 18 items passed                         (the part against release 1.1)
   SIGNOFF PASS gather_engine: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed                           (the grade against release 1.1)
   PASS  power        5 of 5 items passed                           (57.685 mW, limit 80)
   SIGNOFF PASS gather_engine_8800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   every arc of the slow model within 1.0 ps of the timing session (0 outside)  PASS   (grade)
   12 of 12 listed paths judged against build/signoff/gather_engine_8800, 0 failures
   table_write_without_return_1.4      12/12   PASS
   group_without_flush_1.4             12/12   PASS
   group_without_flush_assertion_1.4   2/2     PASS     freset resets_min
   power table: 132679 instances in 11 kinds, sum 57.685 mW against sign-off's 57.685 mW: PASS
   memory clock pins: 18, insertion 298.8 ps at most
   exit 0

.. list-table:: What the run built and checked
   :header-rows: 1

   * - item
     - result
   * - release 1.0 DEF, MD5
     - 395d9f5a2ac61f763908287cb75b5be4, as in signoff-3 to signoff-7
   * - release 1.1 DEF, MD5
     - 0a11cfd92a682b5ddfed7ad5a15499db, as in signoff-4 to signoff-7
   * - release 1.3 DEF, MD5
     - 656b1b5c4bbb741563308b12df035eb6, as in signoff-7 (``make release13-check``)
   * - grade DEF, MD5
     - 26fa6fff19349707641a982a9e90e773, equal to run g14-e's and to the working tree's build
   * - release 1.3 sign-off
     - SIGNOFF PASS; frozen 18 of 18 against release 1.1; every one of its 112 figures equal to
       signoff-7's but the simulator's time; 19 figures written to ``runs/signoff.csv``, unchanged
   * - release 1.3 own checks
     - pass, as in signoff-7: the layout checks and views, the four-state check and depth runs with
       the hold point of each depth, the broken copies of the held round, the worst paths against
       release 1.1 and the mask report (M2, V1, V2, M3, V3 and M4)
   * - grade sign-off
     - SIGNOFF PASS; frozen 4 of 4 (ports, pins, pin order, outline against release 1.1);
       ``power_mw`` 57.685 (limit 80), sustained 706 (limit 700); every figure equal to run
       grade14-final's on the same DEF but the simulator's time; 19 figures written to
       ``runs/signoff.csv``
   * - grade own checks
     - pass: the layout checks with the grade's constraints and offset table (insertion, skew 42.3 ps
       at the mclk flops, arrivals within 3.7 ps of intent, hold buffers 2.50%, SLVT 3.85%, scan
       shift, views, timing models within 1.0 ps), floorplan against release 1.0, stage
       constraints, four-state check and depth runs, the broken idle copies (eleven, with the three
       release 1.3 versions), the fabric margin runs, the worst paths against sign-off (12 of 12),
       the power RTL's broken copies, the 18 gates' workload duty within 1.0 point of
       ``eco/duty_1.4.txt``, the reorder ring bench, the held-probe comparison, the power table and
       the memory clock pins

Grade figures against release 1.3's grade (signoff-7)
-----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-7
     - signoff-8
   * - power at the workload, TT
     - 102.957 mW
     - 57.685 mW
   * - internal / switching / leakage
     - 69.205 / 6.032 / 1.320 mW
     - 25.385 / 4.565 / 1.335 mW
   * - clock / sequential / combinational / macro
     - 5.612 / 12.453 / 2.796 / 82.097 mW
     - 3.821 / 6.867 / 2.895 / 44.102 mW
   * - setup, func SS / TT / FF
     - +51.6 / +161.8 / +217.5 ps
     - +39.6 / +158.8 / +215.2 ps
   * - hold, func and shift, SS / TT / FF
     - +25.1 / +16.7 / +8.4 ps
     - +11.4 / +11.4 / +8.9 ps
   * - static drop, worst rail
     - 1.93%
     - 1.14%
   * - cells after synthesis, placed, standard-cell area
     - 49,891; 59,308; 9,466.1 um2
     - 50,504; 60,468; 9,595.7 um2
   * - wire length
     - 483,459 um
     - 527,716 um
   * - coverage, lines / branches
     - 99.1% / 99.0%
     - 99.1% / 99.0%
   * - mutants, all / control
     - 29 of 30 / 17 of 20
     - 28 of 30 / 16 of 20; survivors 14, 17, 90, 91, 98 and 110

Survivors 14, 90, 91 and 98 are release 1.1's (Design review, section Surviving mutants). Survivor
17, a beat group's clear value with bit 2 inverted, is caught by ``make grade-reorder-wrap``, and
survivor 110, bank 3's table write gate held open, by ``make grade-duty-14``; sign-off counts only
benches of the top at a release (``runs/rtl-1.4.rst``).

The worst setup path at SS runs from the port ``mem_req_ready`` to the miss queue's
``request_line[27]`` (+39.6 ps), inside the grade's 364 ps memory port budget, and the worst hold
path at FF, in both modes, from bank 3's ``queue_head[0]`` to the scan input of a bank-queue entry
behind its new register gate (+8.9 ps). By the project's own timing of the final layout at SS, the bank loop's worst table-to-table
path has +115.2 ps (release 1.3's grade +137.5) and table to waiter memory +171.0 (+194.3), and the
walk loop +421.9 (+370.2). The worst enable paths of the offset groups are +93.6 (west arm), +84.6
(south arm), +232.5 (reorder writes) and +141.9 ps (reorder reads) routed, and each table's read and
write clocks arrive within 0.6 ps.
