bench-1.3: the testbench of release 1.3
=======================================

Release 1.3 adds STATUS[7] miss_held, the miss queue's hold flag read live, and ID 32'h5347_0003. The
testbench part of ``eco/release-1.3.patch`` (commit 47e854e) teaches the reference model both values,
narrows the STATUS check of unused bits and adds a held round to ``test=missfull``. The design file
already has twelve runs, the most that sign-off takes, so the round is part of an existing run that
both sign-off and the depth runs run. The RTL hunks of the patch are unchanged.

The held round
--------------

The round opens ``test=missfull``, before the stall phases:

* ``mem_req_ready`` is held low, and distinct lines on free tags are allocated one at a time. Each line
  comes in a list of its own with two indices in that line, and the next list is sent only after
  dispatch has taken the last one and 30 mclk cycles have passed.
* After each line the round reads HIT_COUNT and STATUS. The second index of a list appends once its
  line is allocated, so a line that adds no hit is the first held allocation, seen at the registers
  without STATUS.
* miss_held must read 0 up to the line before the first held allocation and 1 from that line on. A
  bit that rises one line early or late, that never rises, or that falls again while the port is
  stopped fails the run.
* With miss_held at 1, a write of 32'hFFFF_FFFF to ID and a write of 32'h30 to STATUS (1 to bits 5:4)
  must both return ``reg_rdata`` = 0. A STATUS read must still show miss_held and ID must still read
  32'h5347_0003.
* ``mem_req_ready`` then rises. Once every line of the round has been requested the queue is empty
  below the hold point, and a STATUS read must show miss_held = 0.

The testbench cannot see the depth that it runs at, since it may not reach inside the design, and
the depth runs set it by a second top. It therefore checks the hold point against the first held
allocation, and it also fails when no allocation is held within 41 lines or the first one lies
outside the accepted depths 16 to 40. ``make release13-depths`` then holds each depth run's log to
the specification's number, line ``MISS_DEPTH`` - 1 (``make miss-held-points``).

The round comes first in the run, so that it runs to its end even on a copy whose earlier STATUS
reads fail, because the next wait for idle ends the run on any error. The stall phase after it waited
for ``next_context_list < 4``, which counted from the first list of the run. It now counts from its
own first list (``next_context_list < first_list + 4``), so it still waits for its own four contexts.
The round draws its lines from the same random stream as the phases after it, which therefore draw
other lines and groups than in release 1.1.

Changed check lines
-------------------

The STATUS check in ``tb/gather_model.sv`` (status model, fields of one cycle):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - release 1.1
     - release 1.3
   * - ``if (value[31:7] !== '0) begin``
     - ``if (value[31:8] !== '0) begin``
   * - ``bench_error($sformatf("STATUS reads %h, unused bits 31:7 are not 0", value));``
     - ``bench_error($sformatf("STATUS reads %h, unused bits 31:8 are not 0", value));``
   * - (none)
     - ``if (idle && value[STATUS_HELD]) begin``
       ``bench_error($sformatf("STATUS reads %h, idle together with miss_held", value));``

``ENGINE_ID`` moved from the bench package to the reference model's package as 32'h5347_0003, and the
bench package names bit 7 ``STATUS_HELD``. No other check changed.

Runs
----

::

   signoff run signoff/gather_engine_13.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/r13-bench
   make release13-depths DEPTHS_JOBS=3
   make release13-xcheck
   make miss-held-copies
   make miss-held-points-bad
   make miss-held-copies-bad

.. list-table:: Release 1.3 sources with the patch of 47e854e
   :header-rows: 1
   :widths: 30 40 30

   * - run
     - result
     - release 1.1 (signoff-6)
   * - sign-off lock, design
     - PASS, 3 of 3 and 14 of 14 items
     - PASS
   * - sign-off bench (simulator of sign-off), 12 runs
     - PASS, 17 of 17 items, BENCH PASS in every run, 9.2 s of simulator wall time in all, 1.2 s of
       it in ``test=missfull``
     - PASS, 17 of 17
   * - workload figures
     - peaks 2000 / 2000, sustained 697, 15,157 cycles
     - the same
   * - coverage (bars 90% and 90%)
     - lines 99.09% (1,086 of 1,096), branches 98.98% (485 of 490)
     - the same
   * - mutants (bars 26 of 30 and 14 of 20)
     - 29 of 30 caught, control 17 of 20 (2 more proved equivalent)
     - the same
   * - depth runs at 16, 32 and 40 (simulator)
     - 36 of 36 PASS
     - 36 of 36 PASS
   * - four-state check, seeds 1 to 4
     - XCHECK PASS at each seed, 35 to 40 lists
     - XCHECK PASS

The release 1.1 column gives signoff-6's report for the sign-off rows and run bench-periods for the
depth runs and the four-state check. Coverage, mutants and the workload figures equal release 1.1's,
and the four mutants that survive are its own.

The held round in each depth run's log of ``test=missfull``, and the same line in sign-off's run:

::

   depth 16: missfull miss_held: set by line 15, allocation of line 16 held
   depth 32: missfull miss_held: set by line 31, allocation of line 32 held
   depth 40: missfull miss_held: set by line 39, allocation of line 40 held
   [7285000] missfull miss_held: set by line 15, allocation of line 16 held     (sign-off, depth 16)

The measured hold points, 15, 31 and 39, are the ones that Gather engine interface, section
STATUS.miss_held, derives and that the plan's review read from the RTL's count.

Broken copies
-------------

``make miss-held-copies`` runs every testbench run in the simulator on each copy of
``tests/cases/miss_held_copies.txt`` and on the unbroken 1.3 RTL. A copy listed to fail must fail the
held round itself (an error of the round in its log of ``test=missfull``).

::

   copy                 expect first fail   failed round verdict first failure
   release-1.3          pass   -            0/12   pass  PASS
   miss_held_stuck      fail   smoke        12/12  fail  PASS    STATUS reads 000000c0, idle together with miss_held
   miss_held_id_write   fail   smoke        2/12   fail  PASS    register write 00 returned reg_rdata 00000001, expected 0
   miss_held_early      fail   missfull     1/12   fail  PASS    missfull miss_held: miss_held first read 1 after line 14, expected after line 15, ...

The round's own errors on each copy, from its log of ``test=missfull`` at depth 16:

* ``miss_held_stuck`` (bit 7 stuck at 1): ``miss_held first read 1 after line 1, expected after line
  15`` and ``STATUS reads 00000080 after all 16 lines were requested, expected miss_held clear``.
  Every run also fails its first idle read.
* ``miss_held_id_write`` (bit 0 of the ID term set on a write, outside the write zero): ``a write to
  ID returned 00000001 with miss_held set``. The STATUS write returns 0 on this copy. The register
  driver's check of every write fails ``test=smoke`` too.
* ``miss_held_early`` (bit 7 from a flag set one entry before the hold flag): ``miss_held first read 1
  after line 14, expected after line 15``, and the same one line early at depths 32 and 40 (lines 30
  and 38) in a run of the copy by hand.

The two new checks were seen failing on bad inputs. ``make miss-held-copies-bad`` lists the stuck copy
as a known miss, which fails with ``expected to pass every run``, and the copy without the idle
window term (``idle_without_window``) as a copy to fail, which fails 3 of 12 runs but not the round
and is reported ``fails 3 runs but not the held round``. ``make miss-held-points-bad`` judges the
depth 16 log with the hold point edited to line 14, which fails.

Not checked
-----------

* No mutant of sign-off's draw lies in the new terms (register file read data bit 7 and ID bit 0).
  The four survivors are release 1.1's (``reset_sync.sv:28``, ``bank_pipeline.sv:264``,
  ``miss_queue.sv:145``, ``register_port.sv:168``). The broken copies stand in for the new logic.
* No copy sets the bit one line late. The round's comparison is the same in both directions, and a
  copy that never sets the bit fails it as the stuck copy does.
* We did not count how often a STATUS read in traffic meets miss_held at 1 outside the round.
* Gate-level runs, equivalence and the layout checks of release 1.3 are not part of this record.
