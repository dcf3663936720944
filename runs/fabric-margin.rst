fabric-margin: the peak goals with a fabric that leaves cycles idle
====================================================================

At the DDR5-8800 grade fclk is only 9% faster than mclk, so both peak goals rely on the fabric
keeping nearly every fclk cycle busy. The testbench's workload run offers an index beat in every
fclk cycle and takes every output beat at once. We ran the same workload at the grade's periods with
a fabric that leaves 5% of its cycles idle on both streams, at commit 8469ee7 with the make rules
and the fabric module of the commit that adds this record. Both peaks stayed at or above 2000 per
1,000 mclk cycles at each of the four seeds.

::

   make release-src
   make fabric-margin
   make fabric-margin-bad

How the fabric was set
----------------------

The testbench and its patches are locked, so none of them was changed. ``tests/cases/fabric_margin.sv``
is a second top, built beside the release 1.1 testbench. At time zero it sets the index driver's
``gap_percent`` to 5 and the output monitor's ``ready_percent`` to 95 by hierarchical reference.
The workload run never sets either, so the rates hold for the whole run. The module fails the run
if anything changes them afterwards, which we saw once in a probe that set ``gap_percent`` to 7
at 2 us (simulator exit 1).

* Index stream. At each fclk edge where the port is free (no beat offered, or the offered beat
  taken) and beats are queued, the driver offers the next beat with a probability of 95%. A
  refused beat stays offered, as the handshake requires, so fab_idx_valid is high in more than 95%
  of cycles while the index FIFO is full.
* Output stream. fab_out_ready is drawn high with a probability of 95% in every fclk cycle.

The module counts, while the testbench records each peak phase, the free cycles and the beats
offered in them, the cycles with fab_idx_valid, and the cycles with fab_out_ready, and prints them
as ``FABRIC`` lines. The make target holds each measured rate to within 5 points of the one set.
With the rates left alone it only counts, and that control run gives the same log as the
testbench built alone, line for line apart from the FABRIC lines and the simulator's warnings.

Every run is the workload at ``+period_ns=0.909 +fclk_period_ns=0.8333 +rclk_period_ns=10.0``, in
the simulator, at the RTL's miss-queue depth of 16, with ``+seed=N`` and the simulator's own seed
both set to N. The testbench rounds mclk's half period to 1 ps and counts per cycle of the mclk it
simulates (0.910 ns). fclk is 0.834 ns as simulated. Each run took about two seconds.

Results
-------

``in ns`` is the time from the first refused index beat to the last index taken in the peak-in
phase. ``out cycles`` is the length of the peak-out phase in mclk cycles. Both are printed by the
testbench.

.. list-table:: Workload at mclk 0.909 ns, fclk 0.8333 ns, rclk 10 ns (run fabric-margin, commit 8469ee7)
   :header-rows: 1

   * - run
     - seed
     - index beats offered in free cycles
     - fab_out_ready cycles
     - in ns
     - out cycles
     - peak indices
     - peak elements
   * - control (rates left alone)
     - 1
     - 100.0%
     - 100.0%
     - 497.9
     - 362
     - 2000
     - 2000
   * - 95% / 95%
     - 1
     - 93.9%
     - 94.9%
     - 500.4
     - 362
     - 2062
     - 2000
   * - 95% / 95%
     - 2
     - 96.2%
     - 94.9%
     - 499.6
     - 362
     - 2000
     - 2125
   * - 95% / 95%
     - 3
     - 95.4%
     - 95.2%
     - 500.4
     - 362
     - 2000
     - 2000
   * - 95% / 95%
     - 4
     - 93.9%
     - 95.7%
     - 500.4
     - 362
     - 2000
     - 2062

The control gives the figures that the run record bench-8800 gives for the depth run at 16 in the
simulator: both peaks 2000 and a sustained rate of 622 elements per 1,000 mclk cycles. At seed 1
the 95% fabric ran the same lists (11,665 elements, 6,894 requests) and also reached 622 sustained.
The other seeds draw other lists, so their sustained figures (607 to 642) are not a comparison.

The lines of seed 1 show the fabric at work during the peak phases:

::

   FABRIC peak in, from the first refused beat: 600 fclk cycles with a beat to send, fab_idx_valid in 585 (97.5%), beats taken 231, beats offered in 230 of 245 free cycles (93.9%)
   FABRIC peak out: 396 fclk cycles, fab_out_ready in 376 (94.9%), fab_out_valid in 251, beats taken 240, beats held back 11

A per-cycle trace of the ports (a probe module, not kept) shows the shape of the peak-in phase.
The port takes about nine beats, refuses for about 400 fclk cycles, and then takes the remaining
231 beats in a burst at one beat per mclk cycle (11 of every 12 fclk cycles) with the eight-beat
index FIFO full. The busiest window lies in that burst. A fabric gap there is covered from the FIFO,
which the fabric refills in the spare fclk cycle of each twelve. The phase took at most 2.5 ns
longer than the control's. The peak-out phase lasted 362 mclk cycles at both rates, so the
held-back output beats cost no cycle of the drain.

Figures above 2000 are counted at the ports. After a gap, the index FIFO and the output path let
the port catch up at one beat per fclk cycle, so a window of 32 mclk cycles can hold about 35 beats.
They do not mean that the engine ran faster than two indices or two elements per cycle.

Seen failing
------------

``make fabric-margin-bad`` runs the same rules where they must fail, and passes only if they do.

.. list-table::
   :header-rows: 1

   * - input
     - what the target printed
   * - both rates at 50%, seed 1
     - ``peak_indices_per_kcycle 1437 below 2000; peak_elements_per_kcycle 1437 below 2000``
   * - the control's log without its ``FIGURE peak_elements_per_kcycle`` line
     - ``FIGURE peak_elements_per_kcycle missing``

At 50% both peaks fall short. The index side is starved by the fabric: beats are offered in 230 of
457 free cycles, fab_idx_valid is high in 71.3% of the cycles with a beat to send, and the 480
indices take 660.5 ns after the first refusal. The output side is held back by the fabric:
fab_out_ready is high in 51.3% of cycles, a beat is held back in 217 of them, and the peak-out
phase takes 549 mclk cycles instead of 362. The control beside it passed.

The target also fails a run on a repeated or unparsed FIGURE line, a run at other periods, rates
or seed, a measured rate off by more than 5 points, a simulator exit other than 0 and a last line
other than ``BENCH PASS``. Of these only a simulator exit other than 0 was seen failing, in every
run while the rules were being written (a wrong seed option). The others were not tried on a broken
log.

Probes at lower rates
---------------------

We also ran the target with other rates and seeds. These runs are not part of ``fabric-margin``.

.. list-table:: Probes (same periods and rules, seeds 1 to 4 unless given)
   :header-rows: 1

   * - rates (index / output)
     - peak indices
     - peak elements
     - in ns
     - out cycles
   * - 95% / 95%, seeds 5 to 20
     - 2000 to 2062
     - 2000 to 2125
     - 496.2 to 501.2
     - 362
   * - 92% / 92%
     - 2000 to 2062
     - 2000 to 2062
     - 499.6 to 502.9
     - 362 to 373
   * - 90% / 90%
     - 2000 to 2062
     - 2000 to 2125
     - 502.9 to 504.6
     - 373
   * - 85% / 85%
     - 1937 at seed 4, else 2000
     - 2000 to 2125
     - 510.4 to 518.7
     - 384

The probes show a weakness of the peak figures as a test of the margin. At 90% the fabric offers
2.16 indices per ns against the 2.20 that dispatch takes, yet both peaks reach 2000 at every seed,
and at 85% the peak in falls short at one seed of four. Each peak is the busiest 32-cycle window,
so it needs only one stretch of about 35 fclk cycles with few gaps, and the burst starts with the
FIFO full. Only the phase lengths move steadily with the rate. The peaks at 95% therefore
show that such a fabric reaches the goals, not how much margin is left below it.

Not run
-------

* The 95% fabric in Verilator, in sign-off's bench, gate-level runs, coverage or mutants. The
  module stands outside the sign-off testbench, and this record's figures come from the simulator
  alone.
* The other eleven testbench runs with the 95% fabric, and the DDR5-8000 part's periods.
* Fabric gaps in bursts. Both rates draw each cycle on its own, so no run leaves the fabric idle
  for several cycles in a row.
* A check of dispatch at two indices per cycle through the burst. The testbench counts at the
  ports, and the module reads no signal inside the engine.
* ``runs/runs.csv`` gets no line, because this record has no layout figures.
