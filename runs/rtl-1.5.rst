rtl-1.5: the derivative's waiter store and walkers
==================================================

The derivative ``gather_engine_8800_tp`` changes the grade alone. Its RTL is
``eco/release-1.5.patch``, applied after release 1.4's patch to a copy of the sources
(``make release15-src``, ``tools/release15.mk``). The part's sources and the patches of releases
1.1, 1.3 and 1.4 are unchanged. The patch was built in three commits, each checked with the twelve
bench runs at the grade's periods: the second port alone (b137570), the repeated read (8c0d74c) and
the line register turn-around (000d029).

What the patch changes
----------------------

* ``waiter_store``: the pair's memory is ``sram_2p_128x64`` (instance ``u_memory``, so the macro is
  ``g_pair[p].u_waiter_store.u_memory.u_macro``). The walker's claim and direct-start read use the
  read port alone. Both banks write through the write port, one grant per cycle with the alternating
  priority, granted while a free entry is pre-selected, and the walker's claim no longer closes it.
  Waiter k is in row k[7:1], bits 31:0 for even k and 63:32 for odd k, written with the waiter in
  both halves through the mask of its own half. The half select of the read data is bit 0 of the
  read's address, in a register that loads only with a read.
* Two memory clock gates per pair: ``u_memory_read_gate`` (enable: the walker's claim) and
  ``u_memory_write_gate`` (enable: either bank's grant), where the grade had one ``u_memory_gate``.
* Repeated read (``chain_walker``): the walker registers the written row and the write enable beside
  its read address. When they matched, the next cycle drops that read (``walk_drop``): no element,
  no release of its entry in the free bitmap or the live count, the walk and the data stage hold,
  and the address mux reads the same entry again.
* The walker's claim is the walk, a chain due in three cycles, or a repeat. The grade's term for read
  data stalled behind the reorder write register is gone, because no bank write touches the read
  data now.
* Turn-around (``chain_walker``): a line register is open for the next line in the cycle in which
  the element of its last waiter moves into the reorder write register (``line_done``), from the data
  stage's valid, last and register bits and the write register's handshake. ``stage_free`` and the
  load target use it, so the return stage and its ready flop see the register as free in that cycle.
* ``design.json`` of the copy drops ``rtl/sram_1p_256x32.sv`` and the ``fakeram7_256x32`` macro.

Assertions added: each memory enable implies its gate's enable (read and write); at most one grant
and one write per pair and cycle; no entry released by a read that met a write to its row; no walk
read of the entry written at the same edge; no repeat dropped again. The miss queue's push assertions
are unchanged.

Figures
-------

Sign-off's bench on a configuration with the derivative's limits and the patched sources
(``signoff run --only lock,design,bench`` under a folder of our own, not committed; the grade's
column from the same runner on the release 1.4 sources). All twelve runs passed in every column.

==================================  =========  ==================  ==============  ===============
figure                              grade 1.4  second port alone   repeated read   turn-around
                                               (b137570)           (8c0d74c)       (000d029)
==================================  =========  ==================  ==============  ===============
peak_indices_per_kcycle             2000       2000                2000            2000
peak_elements_per_kcycle            2000       2000                2000            2000
sustained_elements_per_kcycle       706        862                 853             945
cycles                              14640      11989               12107           10938
power_start_ns                      1115       1115                1115            1115
power_end_ns                        14438      12025               12133           11069
line requests (log)                 4543       4175                4228            4195
==================================  =========  ==================  ==============  ===============

The peaks and the power window's start are the grade's. ``cycles`` and ``power_end_ns`` follow the
sustained phase, which is shorter at the higher rate. Every column runs the same 41 lists (10,811
elements), and the line requests differ only in how many indices coalesce.

The simulator of the make targets (``make release15-bench``, seed 1) draws other lists from the same
seed, about 6,600 line requests for 11,665 elements, so more of its lines have one waiter:

==================================  =========  ==================  ==============  ===============
workload, seed 1                    grade 1.4  second port alone   repeated read   turn-around
==================================  =========  ==================  ==============  ===============
sustained_elements_per_kcycle       622        708                 702             788
cycles                              17977      15804               15938           14192
==================================  =========  ==================  ==============  ===============

Seeds 2 and 3 of the same simulator give 681 and 671 with the repeated read and 761 and 754 with the
turn-around. The second port alone gains 156 on sign-off's draw and 86 on this one, and the
turn-around gains 92 and 86. On sign-off's draw the derivative is at 945, over 850, so we did not
add a third line register. On the draws of the other simulator it stays between 754 and 788, and
whether those call for one is left to the throughput trace, which counts the rates by list kind.

A probe counting ``walk_drop`` in the seed-1 workload (not kept) saw 71 repeated reads in 11,736
walk reads with the turn-around, and 63 in 11,728 without it.

Broken copies
-------------

``make grade-copies COPIES_SRC=build/release-1.5/src COPIES_SOURCES=build/release-1.5/design.json
COPIES_LIST=eco/copies_1.5.txt``, plain memory model, at the grade's periods: the unbroken copy
passes all 12 runs and every copy fails exactly the runs of its row.

=========================================  ==========================================================
copy                                       failing runs
=========================================  ==========================================================
write_mask_whole_row_1.5                   all 12, by stalls ("no output for 10.0 us") and window
half_select_from_next_address_1.5          returns, rreset, window, workload, by stalls
walker_uses_colliding_read_1.5             smoke, collide, missfull, window, returns, mreset,
                                           rreset, workload, on the release assertion
walker_uses_colliding_read_assertion_1.5   none with the plain model
write_gate_without_bank_grant_1.5          all 12, on the write gate's assertion, by stalls and
                                           wrong data
=========================================  ==========================================================

The copy that keeps a colliding read and has no release assertion passes every run with the plain
model, which returns the old row for a row read as it is written. With the colliding model
(``eco/fakeregfile_128x64_collide.sv``, random data for a row read at the edge at which it is
written) it fails smoke, collide, missfull, window, returns, rreset and workload, the row of
``eco/copies_random_1.5.txt``, and the unbroken derivative passes all 12 runs with the same
workload figures as with the plain model. ``make grade-copies`` takes the memory model from the
sources, so that row was run with ``make release15-bench BENCH15_MODEL=...`` on the patched copy.

The half select copy loads its register in every cycle. It fails only where the data stage stalls
long enough for the next address's half to differ, and no assertion catches it.

Coverage and mutants
--------------------

Sign-off's coverage and mutants on the same configuration (final patch, plain memory model): lines
99.57% (1162 of 1167) and branches 99.24% (524 of 528), mutants 26 of 30 and 16 of 20 (bars 26 of
30 and 14 of 20). Survivors 13, 15, 16, 30, 90, 91 and 98 are in logic that the patch does not touch.
Survivor 106 is new logic: the row compare of ``walk_drop`` inverted, so that reads which met a write
are kept and reads which did not are repeated. With the plain model a kept colliding read still
returns the right half, and the extra repeats only cost rate (616 against 788 in the simulator's
seed-1 workload), so every run passes. With the colliding model the same change fails smoke,
collide, missfull, window, returns, mreset, rreset and workload. The better test is therefore
the random-data model in the derivative's bench, and the mutant stays a survivor wherever the bench
runs with the plain model.

What was not run
----------------

* Synthesis, timing of the walk loop and of the new hand-off path into the return stage (rob write
  ready, data stage, line open, stage free, line gate enable), and equivalence.
* The four-state check, depth runs, idle copies and fabric margin at the derivative's rate.
* Sign-off's bench, coverage and mutants with the colliding model. Our runs with it used the
  simulator of the make targets.
