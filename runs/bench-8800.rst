bench-8800: the testbench at the DDR5-8800 grade's periods
==========================================================

The DDR5-8800 grade runs the release 1.1 RTL with mclk at 0.909 ns and fclk and rclk unchanged
(0.8333 and 10 ns). We ran every testbench run, the four-state check, the depth runs and the broken
idle copies at those periods, on commit dad8848, whose release sources take
``eco/release-1.1.patch``, ``eco/bench-periods.patch`` and ``eco/bench-compile.patch`` in that
order. Every run passed. The grade's design file comes from its make rule and gives every run
``+fclk_period_ns=0.8333 +rclk_period_ns=10.0``, and sign-off adds ``+period_ns=0.909``. A first
round of the same runs on commit 720a794 with the clock period patch alone gave the same logs, line
for line, in every run.

::

   make build/gather_engine_8800/design.json
   signoff run signoff/gather_engine_8800.toml -j 4 --only lock,design,bench --out build/signoff/bench-8800
   make -C build/release-1.1/src xcheck BUILD=$PWD/build/probe-8800 XCHECK_MCLK_NS=0.909
   make -C build/release-1.1/src depths BUILD=$PWD/build/probe-8800 DEPTHS_MCLK_NS=0.909
   make idle-copies PERIOD_NS=0.909 IDLE_DIR=build/probe-8800/idle

The simulator rounds each half period to 1 ps. mclk ran at 0.910 ns and fclk at 0.834 ns, as
sign-off's clock probe reports (``SIGNOFF clock mclk 0.910000``, ``SIGNOFF clock fclk 0.834000``).
The testbench takes mclk's period as simulated, so the figures below are per 1,000 cycles of a
0.910 ns mclk.

Results
-------

.. list-table:: Runs at mclk 0.909 ns, fclk 0.8333 ns, rclk 10 ns (seed 1 unless given)
   :header-rows: 1

   * - run
     - verdict
     - peak indices / elements per 1,000 mclk cycles
     - sustained elements per 1,000 mclk cycles
   * - sign-off bench, 12 runs
     - PASS, 17 of 17 items in 98 s, BENCH PASS in every run
     - 2000 / 2000
     - 706 (14,640 cycles)
   * - four-state check, seeds 1 to 4
     - XCHECK PASS at each seed, 35 to 38 lists
     - not measured
     - not measured
   * - depth runs at 16, 32 and 40 (simulator)
     - 36 of 36 PASS
     - 2000 / 2000 at each depth
     - 622, 625, 628
   * - broken idle copies (simulator)
     - PASS: each of the ten copies fails a run, the copy without the FIFO-empty term passes
       every run as its listed miss, and the unbroken RTL passes all 12 runs
     - not measured
     - not measured

.. list-table:: Workload figures at the nominal and the grade's periods
   :header-rows: 1

   * - run
     - nominal (mclk 1.0 ns)
     - grade (mclk 0.909 ns)
   * - sign-off bench, workload
     - 2000 / 2000, sustained 697, 15,157 cycles
     - 2000 / 2000, sustained 706, 14,640 cycles
   * - depth runs, workload at 16 / 32 / 40
     - 2000 / 2000, sustained 623 / 626 / 629
     - 2000 / 2000, sustained 622 / 625 / 628

The sign-off bench draws other random lists at the grade's periods, because the draws depend on
timing (11,043 elements in 4,442 requests at 1.0 ns, 10,811 in 4,543 at 0.909 ns), so its two
sustained figures are not a comparison. The depth runs draw the same lists at both periods (11,665
elements in 6,894 requests at depth 16), and their sustained rate per mclk cycle moves by one in
a thousand.

The peak goals hold. The fabric offers one 64-bit beat, two indices, per fclk cycle (2.40 per ns
at 0.834 ns) and dispatch takes two per mclk cycle (2.20 per ns at 0.910 ns), so the index FIFO
fills. In the workload's peak phase the index port first pushed back and the 480 indices were taken
467.9 ns after it (489.6 ns at 1.0 ns), and the busiest 32-cycle window holds 64 indices. On the
output side the drain passes at most one beat per mclk cycle, and the output port can take one per
fclk cycle, so the port follows the drain and the busiest window holds 32 beats of two 8-byte
elements. Both peaks need fclk to be no slower than mclk. With 0.834 against 0.910 ns, a fabric
that leaves more than about one fclk cycle in twelve without a beat (1 - 0.834 / 0.910) would fall
short of the peak in. The workload offers a beat in every cycle, so no run shows that margin.

What each run held at the grade's periods:

* STATUS.idle bounds from the periods: index beat hidden before R = t + 3.56 ns and shown after
  t + 4.55 ns (5 T_m), last beat hidden before t + 1.06 ns and shown after t + 2.73 ns (3 T_m).
  In ``test=smoke`` 410 STATUS reads were judged, 76 held to idle and 326 to busy, and both idle
  sweeps held reads on both sides of each bound.
* Minimum reset lengths: mrst_n 4.55 ns (5 mclk cycles), frst_n 6.37 ns (7 mclk cycles), rrst_n
  40 ns, in ``test=resets_min`` (185 lists, 27 closed by abort beats) and in the four-state check.
* The broken idle copies are caught by the same runs as at 1.0 ns, except that ``test=coalesce``
  no longer fails on the copy without the window term. ``test=smoke`` and ``test=window`` still do.

No run failed, so there is no failure to put down to the design or the testbench.

Not run
-------

* Coverage, mutants and gate-level runs at the grade's periods. ``--only lock,design,bench``
  leaves the goals check out, so the peak goals above are read from the FIGURE lines, not judged
  by sign-off.
* The scan shift testbench, which needs the grade's final netlist. The scan clock stays at 10 ns.
* Other seeds of the sign-off bench: every run used seed 1.
* ``runs/runs.csv`` gets no line: its columns are layout figures (stage, slack, overflow, DRC,
  cells, area), and this record has none of them.
