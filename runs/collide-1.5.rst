collide-1.5: the derivative's bench with a register file that returns random data on a collision
================================================================================================

The kit's view of the two-port register file says nothing of a row that is read at the edge at
which it is written, and the plain bench model returns the old row. The derivative must never use
such a read (Gather engine design review, row T1). ``eco/fakeregfile_128x64_collide.sv`` is a bench
model with the macro's module name and ports that returns random data for it instead. Both clocks
come from gates on the same mclk, so a collision is a rising edge of both clocks at one simulation
time with the read enabled and the write enabled to the read's row. The model sees it in either
order of the two clock events, counts it, and draws the data from a generator of its own, so the
testbench's random lists stay as they are. With ``+collide_report`` each of the ten memories prints
its count after the run's verdict.

``make tp-collide-bench`` runs the 12 testbench runs in the simulator at the grade's periods with
this model for all ten memories, and fails unless every run passes and some waiter memory saw a
collision. All runs are from commit af71c98.

Results
-------

Reads that met a write to their row, in the two waiter memories and in all ten memories.

=============  ===============  ============  ===============  ============
run            derivative       derivative    second port      second port
               waiter memories  all ten       waiter memories  all ten
=============  ===============  ============  ===============  ============
smoke          1                146           1                146
coalesce       0                957           0                957
collide        120              638           120              638
missfull       6                27            2                23
window         6                1,519         7                1,524
contexts       0                29            0                29
returns        2                367           2                367
mreset         1                403           3                405
freset         0                171           0                171
rreset         1                198           1                198
resets_min     0                1,091         1                1,143
workload       71               3,612         63               3,593
total          208              9,158         200              9,194
=============  ===============  ============  ===============  ============

Every run passed in both columns, and the workload's FIGURE lines are the plain model's. The
second-port column is the measurement copy with ``eco/second_port_only_1.5.patch``
(``COLLIDE_SRC=build/throughput-trace/second-port/src``). The waiter memories' collisions in the
workload equal the walks' repeated reads that the throughput trace counts (run throughput-1.5), so
every colliding walk read was dropped and read again. The other collisions are the tables' (the
reorder memories saw none), whose bank takes the bypass register whenever the set read is the set
written.

Bad input
---------

``make tp-collide-bench-bad`` takes the derivative whose walker keeps a read that met a write to its
row, without the assertion that would catch it (``walker_uses_colliding_read_assertion_1.5``). With
the plain model it passes all 12 runs. With this model it fails exactly the runs that its row of
``eco/copies_random_1.5.txt`` lists:

=============  =======================================================================
run            result with the colliding model
=============  =======================================================================
smoke          FAIL no output for 10.0 us with 9 lists open
collide        FAIL no output for 10.0 us with 1 lists open
missfull       FAIL no output for 10.0 us with 6 lists open
window         FAIL fab_out: list 0 beat 109 of 125, wrong data
returns        FAIL no output for 10.0 us with 2 lists open
rreset         FAIL no output for 10.0 us with 5 lists open
workload       FAIL no output for 10.0 us with 40 lists open
others         PASS (coalesce, contexts, mreset, freset, resets_min)
=============  =======================================================================

The copy that keeps the colliding read with the assertion in place
(``walker_uses_colliding_read_1.5``) fails the same eight runs with this model as with the plain one
(its row of ``eco/copies_1.5.txt``). The release assertion fires in each, and the random data then
also stalls the output or corrupts it, which the testbench reports as the run's verdict.

What was not run
----------------

* The broken copies of ``eco/copies_random_1.5.txt`` through ``make grade-copies``, whose file list
  takes the plain models from the sources. ``tp-collide-bench-bad`` stands in for its one row.
* Seeds other than 1, and sign-off's bench with this model (sign-off takes the kit's model).
