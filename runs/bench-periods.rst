bench-periods: the testbench at the periods of each run
=======================================================

Up to commit 1ab468f the testbench ran mclk at ``+period_ns`` and derived fclk as 0.8333 and rclk as
10 times that period, and it scaled the STATUS.idle bounds with it. A speed grade with a faster mclk
and the same fabric clock could not be run. ``eco/bench-periods.patch``, applied after the release
patch, gives fclk and rclk settings of their own (``+fclk_period_ns``, ``+rclk_period_ns``, today's
0.8333 and 10.0 ns by default) and computes every bound, window, reset length, offset and time-out
from the periods of the run, as Gather engine interface states them in T_m, T_f and T_r. The
four-state testbench takes the same settings through ``XCHECK_MCLK_NS``, ``XCHECK_FCLK_NS`` and
``XCHECK_RCLK_NS``, and the depth runs through ``DEPTHS_MCLK_NS``, ``DEPTHS_FCLK_NS`` and
``DEPTHS_RCLK_NS``. The scan shift testbench takes ``+scan_period_ns`` (10 ns by default).

We ran the old testbench (1ab468f, whose testbench files equal those of 720a794) and the new one
on the release 1.1 RTL at today's periods with the same seeds:

::

   signoff run signoff/gather_engine_eco.toml -j 4 --only lock,design,bench --out build/signoff/bench-old
   signoff run signoff/gather_engine_eco.toml -j 4 --only lock,design,bench --out build/signoff/bench-final2
   make release-xcheck
   make release-depths

Every run log of the new testbench equals the old one line by line, sign-off's clock and reset
probes included, except that each log gains one line after the first, ``periods mclk 1.0000 fclk
0.8333 rclk 10.0000 ns``, and that the source lines named in the simulator's closing report and in
its compile warnings have moved.

.. list-table:: Sign-off's bench runs at today's periods (seed 1)
   :header-rows: 1

   * - run
     - old testbench
     - new testbench
   * - smoke, coalesce, collide, missfull, window, contexts, returns, mreset, freset, rreset,
       resets_min
     - BENCH PASS each
     - BENCH PASS each, logs equal
   * - workload
     - BENCH PASS, peak 2000 / 2000, sustained 697, 15,157 cycles, power window 1,215 to 16,373 ns
     - the same figures, log equal
   * - bench check
     - PASS, 17 of 17 items, 1,122 s
     - PASS, 17 of 17 items, 992 s

The workload figures equal signoff-4's in ``runs/signoff.csv``.

.. list-table:: Four-state check and depth runs at today's periods
   :header-rows: 1

   * - check
     - old testbench
     - new testbench
   * - four-state check, seeds 1 to 4
     - XCHECK PASS at each seed, 35 to 40 lists
     - XCHECK PASS at each seed, logs equal
   * - depth runs at 16, 32 and 40
     - 36 of 36 PASS
     - 36 of 36 PASS, logs equal

Two things were needed for equal logs. The last-beat sweep of ``test=smoke`` aimed its transfer with
1.25 ns, which is one and a half fclk cycles (1.24995 ns). We checked that the rounding of the sweep's
delay gives the same cycle count for every return latency that is a whole number of fclk cycles. The
four-state testbench keeps one process per clock, as before. A first version with one process for
all three clocks drew other traffic at every seed, although each seed still passed.

The simulator rounds each delay to 1 ps. At 0.909 ns the half period of mclk would be 0.4545 ns,
and the status model, which places the access edges on the mclk grid, would drift by about 100 ns
over a 100 us run. The testbench therefore rounds mclk's half period itself and takes mclk's period
as simulated (0.910 ns for a setting of 0.909). fclk runs at 0.834 ns in every run, as it did
before, and its bounds use 0.8333.

The checks that the make rules add were seen to fail once: with release 1.0's testbench, which does
not take the settings, ``make depths DEPTHS=16 DEPTHS_RUNS=smoke DEPTHS_MCLK_NS=0.909`` reports
``FAIL not run at periods mclk 0.9090 fclk 0.8333 rclk 10.0000 ns``, and ``make xcheck
XCHECK_SEEDS=1 XCHECK_MCLK_NS=0.909`` exits 2 with no periods line in the log, although the run
itself printed XCHECK PASS. ``make xcheck-bad`` and ``make depths-bad`` still fail as intended.

Not run: the scan shift testbench on the final netlist, since no layout was built for this record.
It was compiled against the RTL and shifted 257 cycles in 2,570 ns at the default and in 5,140 ns
with ``+scan_period_ns=20``. Coverage, mutants and gate-level runs were not repeated.
