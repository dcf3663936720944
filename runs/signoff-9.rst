signoff-9: release 1.5, the derivative with two-port waiter memories
====================================================================

Commit 0f49339 keeps the part at release 1.3 and the grade at release 1.4, and adds the derivative
``gather_engine_8800_tp``. It was cloned into an empty folder beside the locked limits, with
``build/`` an empty cache folder, and built by ``make signoff SIGNOFF_ARGS="-j 5 --record"``. After
the builds and the four digest checks, the part, the grade and the derivative were signed off side
by side, each followed by its own checks. make ran for 108 minutes and exited with
2: the four DEF digests held, all three sign-off runs gave SIGNOFF PASS, and every own check
passed but one of the derivative's, the timing models within 1.0 ps (row tp-liberty-arcs).

::

   build/gather_engine/final/gather_engine.def: OK                 (make base-check)
   build/release-1.1/final/gather_engine.def: OK                   (make release11-check)
   build/release-1.3/final/gather_engine.def: OK                   (make release13-check)
   build/gather_engine_8800/final/gather_engine.def: OK            (make release14-check)
   SIGNOFF PASS gather_engine: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gather_engine_8800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed                           (the derivative against release 1.1)
   PASS  power        5 of 5 items passed                           (68.245 mW, limit 80)
   SIGNOFF PASS gather_engine_8800_tp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   every arc of the slow model within 1.0 ps of the timing session (4 outside)  FAIL   (derivative)
   every arc of the fast model within 1.0 ps of the timing session (2 outside)  FAIL   (derivative)
   11 of 11 listed paths judged against build/signoff/gather_engine_8800_tp, 0 failures
   power table: 132805 instances in 11 kinds, sum 68.245 mW against sign-off's 68.245 mW: PASS
   memory clock pins: 20, insertion 297.5 ps at most

.. list-table:: What the run built and checked
   :header-rows: 1

   * - item
     - result
   * - release 1.0, 1.1 and 1.3 DEFs, MD5
     - 395d9f5a2ac61f763908287cb75b5be4, 0a11cfd92a682b5ddfed7ad5a15499db and
       656b1b5c4bbb741563308b12df035eb6, as in signoff-8
   * - grade DEF, MD5
     - 26fa6fff19349707641a982a9e90e773, as in signoff-8 (``make release14-check``)
   * - derivative DEF, MD5
     - bdc08231cb1132802b3c770b7fe7b9df, equal to run tp-d's and to the working tree's build
   * - part and grade sign-off and own checks
     - SIGNOFF PASS for both, their 19 recorded figures each equal to signoff-8's, and every own check of
       both passed, as in signoff-8
   * - derivative sign-off
     - SIGNOFF PASS; frozen 4 of 4 (ports, pins, pin order, outline against release 1.1);
       ``power_mw`` 68.245 (limit 80), sustained 945 (limit 850); bench, gate-level runs, coverage
       and mutants with the register file model that returns random data for a row read as it is
       written; 19 figures written to ``runs/signoff.csv``
   * - derivative own checks
     - pass but the timing models: the layout checks with its constraints and offset table
       (insertion 301.8 ps, mclk flop skew 51.6 ps, arrivals within 5.4 ps of intent, hold buffers
       2.66%, SLVT 4.18%, scan shift, views), floorplan against release 1.0, stage constraints,
       four-state check and depth runs with their hold points, the broken idle copies, the fabric
       margin runs, the worst paths against sign-off (11 of 11), the broken copies with the plain
       and the random-data model, the 20 gates' workload duty, the walk-drop check, the reorder
       ring bench, the held-probe comparisons of banks 1 and 0, the register port's reset bench,
       the power table and the memory clock pins

Derivative figures against the grade (signoff-8)
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - grade, signoff-8
     - derivative, signoff-9
   * - power at the workload, TT
     - 57.685 mW
     - 68.245 mW
   * - internal / switching / leakage
     - 25.385 / 4.565 / 1.335 mW
     - 33.760 / 5.649 / 1.336 mW
   * - clock / sequential / combinational / macro
     - 3.821 / 6.867 / 2.895 / 44.102 mW
     - 4.059 / 7.701 / 3.970 / 52.515 mW
   * - sustained elements per 1,000 mclk cycles, peaks
     - 706, 2000 / 2000
     - 945, 2000 / 2000
   * - setup, func SS / TT / FF
     - +39.6 / +158.8 / +215.2 ps
     - +27.0 / +166.6 / +217.6 ps
   * - hold, func and shift, SS / TT / FF
     - +11.4 / +11.4 / +8.9 ps
     - +20.5 / +15.0 / +5.4 ps
   * - static drop, worst rail
     - 1.14%
     - 1.34%
   * - cells after synthesis, placed, standard-cell area
     - 50,504; 60,468; 9,595.7 um2
     - 50,314; 60,533; 9,662.0 um2
   * - wire length
     - 527,716 um
     - 532,776 um
   * - coverage, lines / branches
     - 99.1% / 99.0%
     - 99.6% / 99.2%
   * - mutants, all / control
     - 28 of 30 / 16 of 20
     - 26 of 30 / 16 of 20; survivors 13, 15, 16, 30, 90, 91 and 98

Survivors 13, 90 and 91 change no output, and 15, 16, 30, 90 and 98 are caught by own checks of the
derivative (Design review, section Surviving mutants of the derivative). Sign-off counts only
benches of the top.

By the project's own timing of the final layout at SS, the bank loop's worst table-to-table path
has +133.8 ps (the grade's +115.2) and table to waiter memory +209.3 (+171.0), the walk loop +521.2 (+421.9), and the
element path from each waiter memory's read data to its walker's reorder write register +34.3 and
+35.0 ps (the grade's +97.4 and +93.2). Each waiter memory's read and write clocks arrive within
0.5 ps of each other, and every memory clock pin within 5.4 ps of its intent
(doc/offsets_8800_tp.rst, regenerated from this run's database).

What failed
-----------

The derivative's slow and fast timing models are within 1.0 ps of static timing of the routed
layout on every arc but the late clock-to-output arcs of ``mem_req_valid`` and ``mem_rsp_ready``
(up to 1.74 ps at SS and 1.27 ps at FF). Static timing takes the slew of the constant ``scan_mode``
net into a disabled arc of the mclk reset synchronizer's bypass, which the model writer does not
(run record liberty-arcs-1.5). A buffer on that net closed the gap on a copy of the database, but
it is not in the derivative's flow, so the row stays on the pending list and make exited with an
error.

Not run
-------

* Sign-off's drc samples 65 of the die's 324 windows.
* The landing checks ran at 0cc0072 (16 passed in 883 s) and at 3682239 (16 passed in 873 s),
  not at 0f49339 itself. 3682239 adds only records, documents and the pending row tp-liberty-arcs
  to it.
