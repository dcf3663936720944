throughput-1.6: the sustained rate over seeds 1 to 8
====================================================

The locked limits bound ``bench_sustained_elements_per_kcycle`` over the workload's random phase at
700 or more for the grade and 850 or more for the derivative. Sign-off reads it from a single run
of the workload at one seed, in Verilator, and gave 706 and 945 on that draw (signoff-8 and
signoff-9). The random lists were not defined anywhere but in the testbench, and in the simulator
the same generator gave 622, 620 and 607 for the grade and 788, 761 and 754 for the derivative at
seeds 1 to 3 (run throughput-1.5). A limit that one draw meets and three others miss is not met.

We wrote the workload's random phase into the specification (Gather engine specification, section
Throughput) as the testbench draws it, and judge each limit on the lowest figure over seeds 1 to 8
of that workload. Seed N is the simulator's seed and the testbench's ``+seed``, both N, because the
controller and index port models draw from generators that the simulator seeds: at ``+seed=1`` the
grade gives 622 with the simulator's seed 1 and 631 with seed 2.

The sources carry release 1.6's reset mends, which do not touch the rate. The grade is release 1.4
with the plain memory models, the derivative release 1.5 with ``eco/fakeregfile_128x64_collide.sv``,
both at the periods of their limits files (mclk 0.909 ns, simulated as 0.910 ns).

::

   make sustained-seeds         # commit a0ba9f3
   make sustained-seeds-bad
   make throughput-trace TRACE_LEVEL=grade TRACE_SEED=N TRACE_ROOT=build/throughput-trace/seedN
   make throughput-trace TRACE_LEVEL=turn-around TRACE_SEED=N TRACE_ROOT=build/throughput-trace/seedN

The traces ran at commit b776b44 for N = 1 to 8 at both levels, and every trace gave the same
sustained figure as ``make sustained-seeds`` at its seed, with the plain register file model in the
derivative's trace.

Figures
-------

==========  ======================  ==========================
seed        grade, release 1.4      derivative, release 1.5
==========  ======================  ==========================
1           622                     788
2           620                     761
3           607                     754
4           642                     825
5           617                     766
6           649                     849
7           669                     855
8           674                     848
lowest      607 (seed 3)            754 (seed 3)
highest     674 (seed 8)            855 (seed 7)
limit       700                     850
sign-off    706 (single draw)       945 (single draw)
==========  ======================  ==========================

::

   grade: lowest 607 (seed 3), highest 674 (seed 8), figures 622 620 607 642 617 649 669 674 SUSTAINED FAIL lowest 607 under the limit 700
   tp: lowest 754 (seed 3), highest 855 (seed 7), figures 788 761 754 825 766 849 855 848 SUSTAINED FAIL lowest 754 under the limit 850

The grade misses at every seed and the derivative at seven of eight. Every run passed its own
checks (BENCH PASS). ``make sustained-seeds-bad`` passed: the grade against a copy of its limits file
at 2001 gave ``SUSTAINED FAIL lowest 607 under the limit 2001`` with all eight runs passing, and
seven seeds against a limit of 100 gave ``SUSTAINED ERROR fewer than 8 seeds``.

What limits the rate
--------------------

The trace's counts at each seed, with the mean of the two walkers and the range over the four
banks. The share on one-waiter lines is summed over the list kinds from the elements of each kind
and the share of them on lines with a single waiter.

==========  ====  ======  ===========  =========  ========  ===============  ============  ===========  ===============
level       seed  figure  one-waiter   lines per  walker    probe held       replay slots  return beat  return register
                          elements, %  cycle      reads, %  for the port, %  full, %       refused, %   waits, %
==========  ====  ======  ===========  =========  ========  ===============  ============  ===========  ===============
grade       1     622     50.5         0.380      31.1      32.0-34.2        4.9-8.0       38.1         19.7
grade       2     620     53.3         0.373      31.0      27.8-31.6        5.0-6.7       40.0         21.2
grade       3     607     58.1         0.398      30.3      29.3-33.1        4.6-10.1      38.2         18.8
grade       4     642     43.7         0.343      32.1      29.5-33.5        3.3-7.3       34.6         18.0
grade       5     617     50.3         0.367      30.9      28.6-29.6        3.8-5.8       37.8         19.3
grade       6     649     41.4         0.322      32.4      29.0-31.9        3.6-6.1       31.8         18.1
grade       7     669     34.8         0.309      33.4      32.0-34.3        2.8-5.0       32.1         18.9
grade       8     674     38.1         0.342      33.7      34.0-38.7        2.5-5.5       33.3         19.4
derivative  1     788     49.5         0.462      39.7      13.0-14.4        8.1-14.9      45.3         21.9
derivative  2     761     53.3         0.457      38.3      11.4-12.8        10.6-14.5     42.1         20.1
derivative  3     754     57.7         0.486      37.9      12.3-13.5        9.8-13.8      40.9         18.0
derivative  4     825     43.2         0.429      41.4      11.4-12.1        9.6-13.5      42.8         22.2
derivative  5     766     49.9         0.445      38.5      9.7-10.1         6.9-10.2      42.4         21.4
derivative  6     849     40.9         0.404      42.7      10.9-12.2        6.3-14.5      40.9         22.9
derivative  7     855     34.2         0.379      43.0      11.4-13.2        6.7-15.2      43.2         25.7
derivative  8     848     37.0         0.399      42.6      12.2-14.4        3.5-13.5      45.9         26.7
==========  ====  ======  ===========  =========  ========  ===============  ============  ===========  ===============

At both levels the figure follows the share of elements on one-waiter lines, 34 to 58% over the
eight draws. Those lines come from large-table lists (all of their elements) and strides (64 to 86%
of theirs, as the trace classes the lists). The pattern of each of the 40 lists is drawn afresh, so
seeds 1 to 6 draw 11 to 16 large-table lists and seeds 7 and 8 only 5 and 6. A one-waiter line takes
a return, a line register and a walker start for one element.

* Grade. Probes are held for the single waiter port in 28 to 39% of cycles at every seed, 20 to 27%
  by the walker's claim, and dispatch stops for a steering credit in 58 to 63%. That sets the
  common level, and it is no higher on the low seeds than on the high ones. What sets the low seeds
  apart is the lines: they move 0.37 to 0.40 lines per cycle against 0.31 to 0.34, at 1.5 to 1.7
  elements a line against 1.9 to 2.2, the controller's beat is refused in 38 to 40% of cycles
  against 32 to 35%, and the walkers read in only 30 to 31% of cycles.
* Derivative. The port is out of the way (probes held 10 to 14%, all for the other bank's grant),
  and the return path limits the rate. On the low seeds (1, 2, 3 and 5) the engine moves 0.45 to
  0.49 lines per cycle, the controller's beat is refused in 41 to 45% of cycles, probes wait for
  full replay slots in 7 to 15% because lines stay pending longer, and dispatch stops for a credit
  in 43 to 54%. The walkers read in 38 to 40% of cycles there, against 41 to 43% on the high seeds.

Sign-off's single draw lies above every draw of the simulator at both levels. The design review
(row T2) counts about 43% of its elements on one-waiter lines, where seed 4 (43.7% and 43.2%) gives
642 and 825 here against sign-off's 706 and 945, so the share alone does not explain the gap. The
host models' other draws (return delays and order) also differ between the two simulators, and the
trace cannot count sign-off's draw (run throughput-1.5).

Both misses stand in signoff/pending (rows grade-sustained-seeds and tp-sustained-seeds). No RTL
was changed. A third line register per walker would shorten the waits for a full walker, about a
fifth of the derivative's cycles, but not the refusals that follow every hand-off, and it would
leave the grade's held probes as they are.

What was not run
----------------

* The workload at seeds 2 to 8 in Verilator. The testbench reads ``+seed`` itself, so an entry
  ``+test=workload +seed=N`` in the bench's plusargs would reach sign-off's simulator, with
  Verilator's own seed for the host models left as sign-off sets it. The bench's run list comes
  from the locked design file. One try with a copy of each level's configuration, whose design
  file listed the eight workload runs, stopped at elaboration in 5 s because no memory model was
  found (``Cannot find file containing module: 'fakeregfile_128x64'``), and was not pursued, nor
  was a Verilator build of the bench by hand.
* The part, which has no sustained limit, over seeds. Its 697 (signoff-8) is sign-off's single
  draw.
* Gate-level runs of the workload over seeds, and any change of the RTL or of the testbench.
* The trace with the colliding register file model. The figures at every seed equal those of
  ``make sustained-seeds``, which uses it.
