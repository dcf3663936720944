reset-1.6: a second core reset while the index port drops a list
=================================================================

When ``mrst_n`` cuts a list short at the index port, the fabric side counts the list as owed and sets
``drop``, so ``fab_idx_ready`` stays high and every beat up to the list's last one is taken and
dropped. Before release 1.6 the index FIFO did both in the first fclk cycle of every core reset in
which a list was in progress, whether or not an earlier reset was already dropping it. A second
``mrst_n`` that came before the host had sent the dropped list's last beat therefore counted the list
again, and sent a second abort end beat {keep ``0000``, last 1} for a list that was already closed
(case B). If the last beat was taken in that first cycle, the set of ``drop`` took priority over its
clear by that beat, so the port stayed open and dropped the next list whole (case A). Release 1.6
gates both terms with ``~drop`` (commit 503edab).

The testbench had no case of two core resets around one list. ``eco/bench-1.6.patch`` (commit 08dbae4)
adds a round at the start of ``test=mreset``, since the design file already holds the twelve runs that
sign-off takes. Release 1.6's sources apply it after the reset mends (commit b6081aa), and so do the
grade's and the derivative's, which build on them.

The round
---------

Each of eight points sends a list of 12 indices with its last beat held back and asserts ``mrst_n``
once the other five beats have been taken. After the list's abort end beat a second ``mrst_n`` falls
0.3 fclk cycles after an fclk edge, and the last beat is offered:

* at the first to sixth fclk edge after the second assertion (six points, the second reset 40 mclk
  cycles after the list's abort end beat, in the first one's table clear). An offer at the second
  edge is taken in the first cycle in which the fabric side sees the reset. The fabric side sees it
  through two fclk stages, so this holds at every mclk period;
* 30 mclk cycles after the second release, in its table clear;
* 200 mclk cycles after the second release, with the second reset asserted after the first one's table
  clear has ended.

A list of 16 indices follows. The round fails on any of these, each held to Gather engine interface,
sections Output stream and mrst_n alone:

* any closing beat after the first reset other than one abort end beat for the list;
* a last beat that is not taken within four fclk cycles of its offer;
* ``fab_idx_ready`` high at an fclk edge after the dropped list's last beat and more than 3 fclk cycles
  after the second assertion, up to 120 mclk cycles after the second release;
* any closing beat from the second reset, which owes nothing;
* a next list that does not come back whole with one closing beat, a new list taken while STATUS shows
  flushing, or counters that do not match the next list alone.

Section mrst_n alone counts one owed list for a list whose first beat was taken and whose last beat
was not, and does not say that a list closed by an earlier reset is left out. The round reads it with
section Output stream, which ends every list with exactly one closing beat.

The round adds 11.5 us of simulated time to ``test=mreset``, which took 11.6 us before (the simulator,
at the part's periods).

Before the mend
---------------

``make bench16-before`` builds release 1.3's sources with the round and without
``eco/release-1.6.patch`` (commit 6c484de). It passes only if ``test=mreset`` fails with the round's
own report of ``fab_idx_ready``, in the simulator at the part's periods and at the grade's. Both runs
fail at the point with the offer at the second edge (case A), with the same lines at both periods
apart from the times:

::

   [1779000] ERROR mreset second reset, last beat at fclk edge 2: fab_idx_ready high 3.09 ns after the second mrst_n fell, with the dropped list ended and the table clear not done
   [1781000] ERROR fab_out: unexpected beat keep 0000 last 1 data 00000000000000000000000000000000 (no list open)
   [2125000] ERROR mreset second reset, last beat at fclk edge 2: 1 closing beats after the second mrst_n, which owed nothing because list 2 was already closed
   [2206000] ERROR STATUS read taken at 1985311 reads 00000050, idle although list 3 started at 1797824 and 8 beats not yet sent
   BENCH FAIL mreset second reset, last beat at fclk edge 2: fab_idx_ready high 3.09 ns after the second mrst_n fell, with the dropped list ended and the table clear not done

List 3, the next list, was taken and dropped. Sign-off's bench, on a configuration made for this run
from ``signoff/gather_engine_13.toml`` with the design file of the same copy, reports the same first
line:

::

   FAIL  bench        16 of 17 items passed, 112 s
           fail run/test=mreset: BENCH FAIL mreset second reset, last beat at fclk edge 2: fab_idx_ready high 3.09 ns after the second mrst_n fell, ...

A run ends at its first failing point, so case B alone is not reached there. We ran two more copies of
the same sources by hand in the simulator at the part's periods, with the sweep started at the third
edge and at the point in the table clear. Both fail with a second abort end beat and nothing else:

::

   third edge:
   [396000] ERROR fab_out: unexpected beat keep 0000 last 1 data 00000000000000000000000000000000 (no list open)
   [755000] ERROR mreset second reset, last beat at fclk edge 3: 1 closing beats after the second mrst_n, which owed nothing because list 0 was already closed
   in the table clear:
   [416000] ERROR fab_out: unexpected beat keep 0000 last 1 data 00000000000000000000000000000000 (no list open)
   [735000] ERROR mreset second reset, last beat in the table clear: 1 closing beats after the second mrst_n, which owed nothing because list 0 was already closed

Runs
----

Every run is at seed 1. Sign-off ran ``--only lock,design,bench -j 4``, and again with coverage and
mutants added, as the landing checks run it. For the part it used a configuration made for this run
from ``signoff/gather_engine_13.toml`` with the design file of ``build/release-1.6``. The grade and the
derivative used their committed configurations.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - run
     - part, release 1.6 sources
     - grade, release 1.4 sources
     - derivative, release 1.5 sources
   * - mreset before the mend (simulator)
     - BENCH FAIL, case A
     - BENCH FAIL, case A, on release 1.3's RTL at the grade's periods
     - not run
   * - 12 runs in the simulator
     - 12 of 12 BENCH PASS
     - 12 of 12 PASS (``make release15-bench`` on the grade's copy)
     - 12 of 12 PASS (``make release15-bench``)
   * - sign-off lock, design, bench
     - PASS, 3, 14 and 17 of 17 items, bench 129 s
     - PASS, 3, 14 and 17 of 17 items, bench 131 s
     - PASS, 3, 14 and 17 of 17 items, bench 132 s
   * - sign-off workload figures (peaks, sustained, cycles)
     - 2000 / 2000, 697, 15,157
     - 2000 / 2000, 706, 14,640
     - 2000 / 2000, 945, 10,938
   * - sign-off coverage, lines / branches
     - PASS, 99.09% / 99.18%
     - PASS, 99.12% / 99.23%
     - PASS, 99.57% / 99.43%
   * - sign-off mutants, all / control
     - PASS, 29 of 30 / 17 of 20
     - PASS, 27 of 30 / 16 of 20
     - PASS, 26 of 30 / 17 of 20

In every passing ``test=mreset`` the dropped list ended 1.42, 2.25, 3.09, 3.92, 4.75 and 5.59 ns after
the second assertion at the six edges, each next list came back whole, and no second reset sent a
closing beat. The workload figures equal those of the earlier sign-off runs (bench-1.3 for the part,
signoff-8 for the grade, signoff-9 for the derivative), since the workload does not run the round.
Run by hand from the binary that sign-off built for the part, the 12 runs took 8.6 s together, 0.44 s
of it in ``test=mreset``.

The grade's mutants are drawn from RTL that now carries the mends, so its counts cannot be compared
one by one with signoff-8's 28 of 30 and 16 of 20. Its seven survivors are of kinds that earlier
records list: the reset synchronizer's scan select, ``reorder_buffer.sv:365``,
``bank_pipeline.sv:466`` and ``:305``, ``miss_queue.sv:145``, ``register_port.sv:168``, and bank 3's
table write gate held open (``clock_gate.sv:35``, run rtl-1.4). We did not check them one by one.

STATUS.aborted after a second reset
-----------------------------------

After a second reset that closed no list, STATUS.aborted reads 1 when the second reset falls in the
first one's table clear (7 of 7 such points at each level, in both simulators). The fabric side holds
its abort report (``lists_aborted_f``) until the core reopens, and the register file sets the bit from
it again once the second reset has been released. A probe on a copy of the bench read the flag at 1,
with the core not yet reopened, at all seven second assertions, and at 0 at the point after the table
clear. Gather engine interface, section mrst_n alone, now states that after an ``mrst_n`` that comes
before the previous one's abort end beats are sent and its table clear is done, STATUS.aborted may
read 0 or 1, and Gather engine specification, section Crossings, describes the flag without an echo.

The round holds STATUS.aborted to 0 only at the point after the first table clear, and counts the
others in its log line ``STATUS.aborted read 1 after 7 of 7 second resets in the first one's table
clear``.

Not run
-------

* Gate-level runs, the four-state check and the depth runs with the round, in this run. They run on
  release 1.6's sources in the release run's own checks of the part (``make release16-xcheck``,
  ``make release16-depths``), and sign-off's gate-level runs take the round there too.
* Sign-off before the mend at the grade's periods, and the derivative's sources before the mend.
* Seeds other than 1, and second resets placed at other distances from the first one's release.
