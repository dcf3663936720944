signoff-10: release 1.6, reset mends at all three levels
========================================================

Commit 751c309 builds the part as a metal-only change of release 1.3's routed database, and lays
out the grade and the derivative again from their release 1.6 sources. It was cloned into an empty
folder beside the locked limits, with ``build/`` an empty cache folder, and built by ``make signoff
SIGNOFF_ARGS="-j 5 --record"``. After the builds and the three digest checks of the part's bases,
the part, the grade and the derivative were signed off side by side, each followed by its own
checks. make ran for about 160 minutes and exited with 2. The three digests held and the part's own
DEF digest was reproduced, all three sign-off runs gave SIGNOFF PASS, and every own check of the
part passed. The grade's and the derivative's own checks failed at the sustained rate over seeds 1
to 8 (rows grade-sustained-seeds and tp-sustained-seeds), and the derivative's also at one broken
copy (row tp-copies-mreset).

::

   build/gather_engine/final/gather_engine.def: OK                 (make base-check)
   build/release-1.1/final/gather_engine.def: OK                   (make release11-check)
   build/release-1.3/final/gather_engine.def: OK                   (make release13-check)
   SIGNOFF PASS gather_engine: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   build/release-1.6/final/gather_engine.def: OK                   (make release16-check)
   register_reset: 800 trials, write performed in 790, performed twice in 0, wrong data in 0
   SIGNOFF PASS gather_engine_8800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   12 of 12 listed paths judged against build/signoff/gather_engine_8800, 0 failures
   power table: 131579 instances in 11 kinds, sum 57.553 mW against sign-off's 57.553 mW: PASS
   lowest 607 (seed 3), highest 674 (seed 8), figures 622 620 607 642 617 649 669 674
   SUSTAINED FAIL lowest 607 under the limit 700
   SIGNOFF PASS gather_engine_8800_tp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   every arc of the slow model within 1.0 ps of the timing session (0 outside)  PASS   (derivative)
   every arc of the fast model within 1.0 ps of the timing session (0 outside)  PASS   (derivative)
   walker_uses_colliding_read_1.5 7/8     FAIL    passes mreset
   power table: 133567 instances in 11 kinds, sum 68.145 mW against sign-off's 68.145 mW: PASS
   lowest 754 (seed 3), highest 855 (seed 7), figures 788 761 754 825 766 849 855 848
   SUSTAINED FAIL lowest 754 under the limit 850

.. list-table:: What the run built and checked
   :header-rows: 1

   * - item
     - result
   * - release 1.0, 1.1 and 1.3 DEFs, MD5
     - 395d9f5a2ac61f763908287cb75b5be4, 0a11cfd92a682b5ddfed7ad5a15499db and
       656b1b5c4bbb741563308b12df035eb6, as in signoff-9
   * - part DEF, MD5
     - 7ceb629076db959d78393ad4e5b7317c, equal to run part16's (``make release16-check``)
   * - grade DEF, MD5
     - 0aac0cf662545fd7e33e708f4f27d66b, equal to run g16-b's
   * - derivative DEF, MD5
     - cb310cbcee4178dc9e5f4f8d17abc5f2, equal to run tp16-b's
   * - part sign-off
     - SIGNOFF PASS; frozen 16 of 16 against release 1.3 (V5 and up held); setup +42.4 ps (SS),
       hold +3.5 ps (shift FF); power 95.203 mW; coverage 99.1% / 99.2%; mutants 29 of 30 and 17 of
       20; sustained 697 on its single draw; the bench with the second-reset round
   * - part own checks
     - all passed: the DEF digest, the layout checks (insertion 258.4 ps at most, mclk flop skew
       16.2 ps, hold buffers 1.85%, SLVT 2.06%, scan shift, views, the spare list), the four-state
       check, depth runs with their hold points, the broken copies of the held round, the worst paths
       and masks against release 1.3, the proof of the final netlist against the 1.6 netlist, and the
       register port's crossing and reset benches
   * - grade sign-off
     - SIGNOFF PASS; frozen 4 of 4 against release 1.1; setup +27.5 ps (SS), hold +6.9 ps (shift FF);
       ``power_mw`` 57.553 (limit 80); sustained 706 on its single draw; coverage 99.1% / 99.2%;
       mutants 28 of 30 and 16 of 20
   * - grade own checks
     - all passed (both timing models within 1.0 ps on every arc, 12 of 12 listed paths, the power
       table, 18 memory clock pins at 289.4 ps at most) but the sustained rate over seeds 1 to 8,
       607 to 674 against 700
   * - derivative sign-off
     - SIGNOFF PASS; frozen 4 of 4 against release 1.1; setup +30.8 ps (SS), hold +9.3 ps (FF);
       ``power_mw`` 68.145 (limit 80); sustained 945 on its single draw; coverage 99.6% / 99.4%;
       mutants 26 of 30 and 17 of 20, with the register file model that returns random data for a
       row read as it is written
   * - derivative own checks
     - all passed (both timing models within 1.0 ps on every arc, 11 of 11 listed paths, the power
       table, 20 memory clock pins at 293.7 ps at most) but the sustained rate over seeds 1 to 8, 754
       to 855 against 850, and the broken copies of ``eco/copies_1.5.txt``:
       ``walker_uses_colliding_read_1.5`` failed 7 of its 8 listed runs and passed mreset

Failures
--------

The sustained rate is judged on the lowest of seeds 1 to 8 of the workload in the simulator, and
both levels miss their limits there (run record throughput-1.6). Sign-off's own single draw gives 706
and 945, above every simulator draw. No change of the RTL was made for them.

The broken copy ``walker_uses_colliding_read_1.5`` keeps a walk read that met a write to its row,
which the release assertion catches. Its list expects it to fail smoke, collide, missfull, window,
returns, mreset, rreset and workload at seed 1. The mreset run now starts with the second-reset
round of ``eco/bench-1.6.patch``, which shifts its later traffic, and no such read comes in that run.
The copy still fails the seven other runs. The run of the list in signoff-9 and in run tp16-b's own
checks came before the round was in the derivative's sources. The list was left as it is, and the
miss stands in signoff/pending as tp-copies-mreset.

Not run
-------

* A landing-check run beside this run was not made to judge time. Two dry runs at d5e46df ran beside
  it (17 passed in 1,737 s and 1,315 s), and one at 98fbb42 on the quiet machine afterwards gave 17
  passed in 1,321 s, over the 20-minute aim.
* Gate-level runs with the register port's crossing delays. The crossing benches run at RTL with a
  synchronizer model.

