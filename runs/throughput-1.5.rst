throughput-1.5: the workload traced on the grade and the derivative
===================================================================

We traced the sustained phase of the workload run on three levels at the grade's periods (mclk
0.909 ns, fclk 0.8333 ns, rclk 10 ns): release 1.4's grade, the derivative with the second port
alone, and the derivative with the line register turn-around. The second port alone is the
derivative's patch with ``eco/second_port_only_1.5.patch`` after it, so it carries the repeated
read of a walk read that met a write to its row but not the turn-around. The counters sit in
``eco/throughput_trace.sv``, which is bound into ``gather_engine`` from outside the RTL. A first
run of the workload gives the sustained window (``FIGURE power_start_ns`` and ``power_end_ns``),
and a second run counts at every mclk edge inside it. Both runs must print the same FIGURE lines,
and the trace's own sustained figure must equal the workload's. All runs are from commit af71c98.

::

   make throughput-trace-levels
   make throughput-trace-levels TRACE_SEED=2 TRACE_ROOT=build/throughput-trace/seed2
   make throughput-trace-levels TRACE_SEED=3 TRACE_ROOT=build/throughput-trace/seed3

The simulator draws other random lists from a seed than Verilator, which sign-off's bench uses. Its
seed-1 draw has 54% of the sustained elements on lines with a single waiter, where the design review
(Gather engine design review, row T2) counts about 43% for sign-off's draw, so its rates are lower at
every level. The sign-off figures of
the same three levels come from run rtl-1.5 and are given beside the trace. The limit of 850 is
judged on sign-off's draw.

Counters at each step
---------------------

Seed 1. The specification's earlier trace (Gather engine specification, section Throughput) was
taken on RTL 3fd3a6a at the part's 1.0 ns period, and its sustained figure is sign-off's bench of
that RTL. A percentage is of the mclk cycles of the window, and a range covers the four banks.

=============================================  ===========  ===========  ===========  ===========
figure                                         spec. trace  grade 1.4    second port  turn-around
=============================================  ===========  ===========  ===========  ===========
the simulator's workload, sustained                         622          702          788
sign-off's bench, sustained                    649          706          853          945
cycles of the sustained phase                  16,359       17,977       15,939       14,192
walker claims its port, % (walker 0 / 1)       37           36.0 / 35.6  35.5 / 35.2  39.9 / 39.5
walker reads, % (walker 0 / 1)                              31.3 / 31.0  35.5 / 35.1  39.8 / 39.5
repeated walk reads                                         none         63           71
probe held for the waiter or write port, %     31 to 36     32.0-34.2    11.8-12.8    13.0-14.4
  of which the walker's claim, %                            22.3-24.1    0            0
  of which the other bank's grant, %                        9.7-10.1     11.8-12.8    13.0-14.4
  of which no free entry pre-selected, %                    0            0            0
probe held, replay slots full, %                            4.9-8.0      12.6-15.6    8.1-14.9
probe held, miss queue hold, %                              0.4-0.5      2.1-2.4      2.8-3.3
probe collided into the replay queue, %                     1.1-1.2      1.4-1.5      1.4-1.9
a bank queue without room for two probes, %    71           73.5         60.7         56.0
dispatch stopped for a steering credit, %      59           62.2         54.3         48.3
dispatch stopped by the reorder window, %      0            0            3.4          3.0
index FIFO empty, %                            2.5          1.1          0.9          2.2
return register waits for a full walker, %                  19.7         28.8         21.9
controller's return beat refused, %                         38.1         51.3         45.3
both line registers of a walker taken, %                    26.4 / 25.8  32.5 / 32.8  26.9 / 27.1
lines handed to the walkers per cycle                       0.380        0.410        0.462
elements in flight, mean                                    114          151          148
=============================================  ===========  ===========  ===========  ===========

Seeds 2 and 3 give 620 and 607 on the grade, 681 and 671
with the second port alone, and 761 and 754 with the turn-around, with 36 and 39, then 52 and 61
repeated reads.

Rates by list kind
------------------

The trace classifies every list from the indices that dispatch takes: a run of consecutive indices
is dense, any other constant step is a stride, indices within 256 of the first are a small table,
and the rest a large table. A stride of one therefore counts as dense. Lines are counted at their
return, each under the list whose probe allocated it, with the waiters on its chain.

Lists overlap in the engine, so a kind's rate depends on how its cycles are counted. The trace
counts them in two ways. At dispatch, a list owns the cycles from the previous list's last beat to
its own. At completion, a list owns the cycles from the completion of the lists before it to the
moment its own last element is written. Dispatch runs about 150 elements ahead of the walkers, which
evens the kinds out, while completion hands the time of a slow list to the fast list behind it, which
spreads them apart. The true rate lies between the two. Seeds 1 to 3 are pooled, 120 lists with
33,064 elements.

=============  ========  ==========  ==========  ============  ============  ============
kind           elements  elements    on one-     grade 1.4     second port   turn-around
                         per line    waiter      completion /  completion /  completion /
                                     lines       dispatch      dispatch      dispatch
=============  ========  ==========  ==========  ============  ============  ============
dense          23.8%     9.4         0.1%        887 / 646     1,260 / 855   1,286 / 962
stride         25.3%     1.19        74%         616 / 720     571 / 781     646 / 835
small table    16.5%     4.0 to 5.9  2 to 5%     1,013 / 667   1,382 / 889   1,629 / 982
large table    34.5%     1.00        100%        442 / 545     488 / 530     557 / 615
all                                  54%         616           684           768
=============  ========  ==========  ==========  ============  ============  ============

A small table's lines coalesce more in the derivative (5.9 elements per line against 4.0), because
lines stay pending longer while their returns wait.

What each step bought
---------------------

* The second port takes the walker's claim out of the banks' way. Probes held for the port fall
  from 32 to 34% of cycles to 12 to 13%, all of it now the other bank's grant. Dense and small-table
  lists gain about 40% at completion and 30% at dispatch. Lists of one-waiter lines hardly move: a
  large table reads 488 / 530 against 442 / 545, and strides 571 / 781 against 616 / 720. The
  walkers' line registers become the gate, as the design review's row T2 expected. Both registers of a
  walker are taken in 32.5% of cycles (26% in the grade), and the return register waits for a full
  walker in 28.8% (19.7%). The sustained rate rises by 61 to 80 on the simulator's draws and by
  147 on sign-off's (706 to 853).
* The turn-around frees a line register in the cycle of its last extraction. Both registers are
  taken in 27% of cycles again, the return register waits in 21.9%, and the lines handed over rise
  from 0.410 to 0.462 per cycle. Large-table lists gain 14% at completion and 16% at dispatch, and
  strides 13% and 7%. The sustained rate rises by 80 to 86 on the simulator's draws and by
  92 on sign-off's (853 to 945).

What limits the derivative
--------------------------

With the turn-around, each walker reads in only 40% of cycles, and the engine takes 0.46 lines per
cycle, half of the 1.0 that two line registers with the turn-around allow. The limit is the return
path:

* The controller offers a beat that is refused in 45% of cycles. The one-entry return register
  holds a beat for a walker with both registers taken in 22% of cycles, and the other walker gets
  no line meanwhile (the waits split evenly between the walkers).
* Lines then stay pending longer, so more probes meet another pending line in their set. Probes
  held for full replay slots rise from 5 to 8% of cycles in the grade to 8 to 15%, and the miss
  queue's hold from 0.5% to 3%.
* Dispatch still stops for a steering credit in 48% of cycles, behind those held probes, and the
  reorder window now stops it in 3%.

A third line register per walker would shorten the waits for a full walker, though not the
refusals that follow every hand-off. On sign-off's draw the derivative is at 945, over the limit of
850, so these figures do not call for it. They show that the margin shrinks with the share of
one-waiter lines, to 754 to 788 on a draw with 54% of the elements on such lines.

What was not run
----------------

* The trace on sign-off's draw. Bound into a Verilator build of the bench, the trace changed
  Verilator's draw on the grade (sustained 657 instead of 706, window 1225 to 16427 ns instead of
  1115 to 14438 ns), so it cannot count sign-off's lists. The make target runs the simulator alone.
* A third line register, and any change to the return register.
* The counts per kind are attributions, not rates of a workload of one kind, which the locked
  testbench cannot run.
