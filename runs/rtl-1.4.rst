rtl-1.4: the DDR5-8800 grade's power RTL
=========================================

Release 1.4 changes the grade alone. Its RTL is ``eco/release-1.4.patch``, applied after release
1.3's patch to a copy of the sources (``make release14-src``); the part's sources and every file that
releases 1.0, 1.1 and 1.3 read are unchanged. The patch was built in four commits (a9efd35, 0c899f3, 1720854,
71a7c97), each checked with the twelve bench runs at the grade's periods.

What the patch changes
----------------------

* ``memory_clock_gate`` (``rtl/clock_gate.sv``): an ICGx5 with test enable and an enable ORed with
  its domain's reset, one on each of the 18 memory clock pins. Enables, from registers or a few gates
  behind them:

  - table write (each bank): the clearing, a return in the decide stage, or a probe or replay in the
    stage with the waiter port granted and no flush;
  - table read: the table's read enable, which no longer reads for a probe or replay held for the
    waiter port while its last read is still good (below);
  - waiter memory: the walker's claim, which covers its direct-start read, or either bank's grant;
  - reorder write: the memory's write queue not empty;
  - reorder read (fclk): the drain's read of the memory.

* Held probes keep their read data. A probe or replay in the stage without the waiter port, with no
  return and no other ready replay, is chosen again at the next edge with the same set. While the
  table has not been written at or after its last read edge (``read_kept``), the memory's read data
  still holds that row and the table is not read again. A write at the read edge itself returns the
  old row and the decide takes the bypass; ``read_kept`` is then 0 and the row is read again.
  ``make grade-bank-keep`` runs release 1.3's and 1.4's bank pipelines side by side on random pushes,
  grants, miss holds, returns, flushes and resets (``eco/bank_keep_tb.sv``, eight seeds of 250,000
  cycles) and compares outputs, the decided operation, its data and the table write in every cycle:
  no difference in 2,000,000 cycles with 807,886 held cycles, 650,200 kept reads and 23,193 held
  cycles after a bypass; table reads fall from 1,903,951 to 1,253,751. Copies whose kept read
  survives a table write, or that keep it when another operation comes next, each fail every seed
  (``make grade-bank-keep-bad``). It is a unit bench of bank 1 with random grants and holds, not the
  arbiter's or the miss queue's.
* Register clock gates (``clock_gate``, ICGx1): one per bank-queue entry (32 gates of 47 bits),
  per replay slot (16 of 47 bits), and per group of 16 beats of the reorder buffer's completion state
  and records (16 gates of 160 bits: ``word_done``, ``closed``, ``head_beat``, ``records``). The
  group gate opens on a flush, with the head in the group or on the beat before it, or on a landing
  write or record write in the group, so every synchronous clear of its registers opens it.
* Assertions beside each gate: a memory's enable at an edge implies its gate's enable; a replay slot
  loads only with its gate open; a beat group's gate is open on a flush, on an advance that clears
  the group, and on every word or closed update.

Gating coverage
---------------

Flops of the RTL by unit (open-source Yosys ``read_slang``, ``proc; flatten; opt_dff``, clock gates,
memories and kit cells as black boxes, MISS_DEPTH 16): gated is a flop clocked by a ``clock_gate`` or
``memory_clock_gate``; enable is an ungated flop with a load enable; every is an ungated flop loaded
in every cycle. Counted once by hand for this record, not a make target.

==============================================  ===========  =================  ==================  ================
unit                                            flops        gated 1.3 / 1.4    enable 1.3 / 1.4    every 1.3 / 1.4
==============================================  ===========  =================  ==================  ================
bank_pipeline (4)                               3164 / 3168  0 / 2256           2588 / 336          576 / 576
reorder_buffer                                  3555         600 / 3160         399 / 143           2556 / 252
chain_walker (2)                                2286         2048               232                 6
return_stage                                    534          512                9                   13
index_fifo                                      697          536                138                 23
miss_queue                                      923          688                228                 7
register_file                                   443          208                34                  201
bank_dispatch                                   732          0                  205                 527
waiter_store (2)                                588          0                  568                 20
address_hash, register_port, syncs             489          0                  415                 74
total                                           13411/13415  4592 / 9408        4816 / 2308         4003 / 1699
==============================================  ===========  =================  ==================  ================

Registers behind a gate rise from 34.2% to 70.1%. An ICGx1's clock pin loads the clock like five to
six flops' (2.19 fF against 0.47 fF for a DFFHQNx1 at TT), so only groups of 47 bits or more that
load rarely were gated. Left ungated: the waiter store's free bitmap (512 bits, whose per-group
enable would come from the free-entry search), dispatch's steering entries (400), the bank's
``current`` (232) and ``bypass_entry`` (256), both in the bank loop, and the skid entries, behind
``fab_out_ready``'s input budget.

Bench
-----

Every run log of the twelve bench runs at the grade's periods (sign-off's bench on the grade
configuration) is identical to release 1.3's grade in signoff-7, wall-time lines aside: peaks 2000
and 2000, sustained 706 elements per 1,000 mclk cycles, 14,640 cycles, power window 1,115 to 14,438
ns. The gate assertions ran in all twelve runs.

Broken copies (``make grade-copies``, ``eco/copies_1.4.txt``, at the grade's periods):

* table write gate without the return term: fails all 12 runs, on the gate assertion and by stalls;
* beat-group gate without the flush term: fails all 12 runs, on its assertion in 10 and by stalls in
  freset and resets_min;
* the same without its assertion: fails freset and resets_min, which stall with lists open ("no
  output for 10.0 us with 1 lists open"); the other ten runs pass. The review expected wrong data,
  keep and last from the stale completion state; the bench sees the stall first.

Coverage and mutants
--------------------

Sign-off on the grade in the release run signoff-8: lines 99.12% and branches 99.04% (the same five
misses as release 1.3's grade), mutants 28 of 30 and 16 of 20 (bars 26 of 30 and 14 of 20), one
below release 1.3's grade on each draw. Survivors 14, 90, 91 and 98 are release 1.1's. The two that
survive in the new logic, and the tests that catch them:

* a beat-group clear value of ``4'b0100`` in group 1, so that word 2 of beats 16 to 31 reads as done
  once the ring wraps: the locked bench never lets word 2 of such a beat land last after a wrap. The
  reorder buffer's unit bench (``make grade-reorder-wrap``, three seeds, 800 beats of 4-byte elements
  with word 2 of ring beats 16 to 31 held back after the first turn) passes on release 1.4 and fails
  on this change at ring beat 16 (``make grade-reorder-wrap-bad``). Sign-off counts only benches of
  the top at a release, so the mutant stays a survivor there.
* bank 3's table write gate held open: power only. ``make grade-duty-14`` holds each gate's workload
  duty within 1.0 point of ``eco/duty_1.4.txt`` and fails on it (31.97% to 100.00%,
  ``make grade-duty-14-bad``).
