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
model, which returns the old row for a row read as it is written. With a model that returns random
data for such a read it fails smoke, collide, missfull, window, returns, rreset and workload, and the
unbroken copy passes all 12 (``eco/copies_random_1.5.txt``). That model was a local stand-in in the
build folder. The same list with the testbench's random-data model is in the own checks below.

The half select copy loads its register in every cycle. It fails only where the data stage stalls
long enough for the next address's half to differ, and no assertion catches it.

Own checks on the derivative
----------------------------

``make tp-signoff-checks`` runs the grade's own checks on the derivative (``TP_OWN_CHECKS``), each
on the release 1.5 source copy at the derivative's periods (mclk 0.909, fclk 0.8333, rclk 10.0 ns).
The checks that read release 1.4's sources or counted 18 gates now take their sources, monitor,
table, gate count and bad input as variables, with the grade's as defaults. In our build
``make grade-copies``, ``grade-duty-14`` and ``grade-duty-14-bad`` gave the same summaries, file
lists, duty counts and bound table as the grade's build. On the grade's final DEF of run signoff-8's
digest (26fa6fff, from the layout engineer's build) the gate picture came out byte for byte as
``runs/gates_8800.png``, the final floorplan passed with 2119 rows, and the bad inputs of the gate
picture, floorplan and memory clocks (intent 8 ps) failed as before. The grade's checks are
unchanged.

The RTL-level checks were run one after another at 2a8bd3a and d5ec39d (same source copy), each
with its bad input:

=========================  ===========================================  =======================================
check                      result                                       bad input, seen failing
=========================  ===========================================  =======================================
tp-xcheck                  4 seeds XCHECK PASS, at the derivative's     tp-xcheck-bad: a reset taken out of
                           periods                                      register_port and reorder_buffer
tp-depths                  36 of 36 runs pass at depths 16, 32, 40      tp-depths-bad: a run the testbench
                                                                        does not have
miss-held-points           set by lines 15, 31 and 39, allocation of    tp-miss-held-points-bad: depth 16 log
                           lines 16, 32 and 40 held                     edited to line 14
tp-idle                    unbroken passes 12; 10 copies fail as        tp-idle-bad: the three left-out copies
                           listed; idle_without_fifo_empty a known      do not apply, a left-out copy that is
                           miss, as in the grade                        in no list
tp-fabric-margin           control and 4 rate seeds PASS, peaks 2000    tp-fabric-margin-bad: 50% fabric and a
                           to 2125                                      cut FIGURE line
tp-copies                  unbroken 12/12; all four copies fail the     every copy is a bad input
                           runs of their rows
tp-copies-random           unbroken passes 7; the copy without the      tp-copies-random-bad: the same list
                           release assertion fails 7 of 7               with the plain model fails (0/7)
tp-duty-14                 20 gates within 0.00 points of               tp-duty-14-bad: both waiter write gates
                           ``eco/duty_1.5.txt``                         open, 100.00%, the only two FAIL rows
tp-reorder-wrap            3 seeds PASS, 800 beats each                 tp-reorder-wrap-bad: every seed fails
                                                                        at beat 272 (ring beat 16)
tp-bank-keep               8 seeds PASS, 0 differences, 807,886 held    tp-bank-keep-bad: both broken copies,
                           cycles, 650,200 kept                         unknown bits, always granted
tp-walk-drop               12 runs PASS, every dropped read met a       tp-walk-drop-bad: the inverted row
                           write and every read that met one dropped    compare (sign-off's mutant 106)
=========================  ===========================================  =======================================

The random-data copies run with the bench's colliding model ``eco/fakeregfile_128x64_collide.sv``
in place of every 128x64 register file. The unbroken copy passes smoke, collide, missfull, window,
returns, rreset and workload with it, and the copy fails each, five by stalls and two by wrong data
(``fab_out: list 0 beat 109 of 125``).

The duty table (``eco/duty_1.5.txt``, ``make tp-duty-table`` at 2a8bd3a) is taken from the seed-1
workload, whose sustained rate in the simulator is 788. Against the grade's table the table gates
run 6 to 16 points higher and the reorder gates 3 to 4 points higher, because the same work takes
14,192 cycles instead of 17,977. The waiter memory's read gate opens in 39.9% and 39.5% of cycles,
within 0.1 point of its reads. The write gate opens in 69.5% and 72.8%, where the memory writes in
39.6% and 39.2%, because its enable is either bank's grant and a granted probe that hits writes
nothing.

The walk-drop check (``eco/walk_drop_check.sv``, ``make tp-walk-drop``) counts the repeated reads:

============  ====================  ====================
run           pair 0 reads/met      pair 1 reads/met
============  ====================  ====================
smoke         971 / 1               971 / 0
collide       350 / 66              289 / 54
missfull      940 / 4               933 / 2
window        1181 / 4              1225 / 2
workload      5894 / 35             5842 / 36
============  ====================  ====================

In the workload 71 of 11,736 walk reads met a bank write to their row and were read again. The
other seven runs saw 0 to 2 each.

Held probe after the two-port waiter memory
-------------------------------------------

The held-probe comparison still applies, and runs on the derivative's bank pipeline. The patch
does not touch ``bank_pipeline.sv``, which is the same file as release 1.4's, and a bank probe is
still held when the pair's write port does not grant it: when the other bank of the pair takes the
contested cycle, or when no free entry is pre-selected. The walker no longer closes the port. In
the seed-1 workload the table reads of a probe that waits for the port fall from 15.2 to 16.6% of
cycles in the grade to 8.0 to 8.3% in the derivative (the duty monitor's ``held_probe_read`` rows),
so the held read is rarer but still exercised. ``eco/bank_keep_tb.sv`` drives the port's grant at
random, which covers both causes.

Coverage and mutants
--------------------

Sign-off on the derivative's RTL, run tp-rtl (``signoff run signoff/gather_engine_8800_tp.toml
--only lock,design,bench,coverage,mutants -j 4``, at 09b9022 with the release 1.5 source copy of
000d029): SIGNOFF PARTIAL, with lock, design, bench, coverage and mutants passing. The bench gives
peaks 2000 and 2000, sustained 945 and 10,938 cycles.

==========================  ============================  ===================
figure                      derivative (tp-rtl)           bar
==========================  ============================  ===================
lines                       99.57% (1162 of 1167)         90%
branches                    99.24% (524 of 528)           90%
mutants, all modules        26 of 30 (1 proved equal)     26 of 30
mutants, control            16 of 20 (1 proved equal)     14 of 20
==========================  ============================  ===================

No run reaches lines 157 to 159 of ``chain_walker.sv``, a line register loaded in the cycle in which
a chain arrives while both registers already wait in order. We did not check whether the derivative
can reach that case at all. The other misses are in ``bank_pipeline.sv`` (524) and
``register_port.sv`` (138 and the case default at 156).

Survivors 13 (``reset_sync.sv:28``), 90, 91 and 98 lie in release 1.1's logic, 16 is release 1.4's
beat-group clear value that ``make tp-reorder-wrap`` catches, 15 holds bank 1's table read gate open
inside the gate cell (power only) and 30 is a replay wake of bank 0. None of these files is changed
by the derivative. One survivor lies in the new logic:

* 106, control: ``chain_walker.sv:203``, the row compare of ``walk_drop`` inverted. The walker then
  drops every read made in a cycle after a write to another row and keeps the read that met a write
  to its own row. The plain memory model returns the old row, the walker's half of which is right,
  so every output stays correct and the extra repeats cost only time. The release assertion in the
  waiter store fails on it in our simulator runs, but sign-off's mutant runs leave assertions out.
  ``make tp-walk-drop`` holds ``walk_drop`` to the waiter memory's own pins in every run and fails on
  this change in smoke, collide and workload (``make tp-walk-drop-bad``, 3785 and 3811 drops in the
  workload where 30 and 54 reads met a write). The mutant stays a survivor in sign-off, which counts
  only the top's benches.

Layout-level own checks
-----------------------

Our build has no routed database, so the layout-level checks were exercised on the layout
engineer's run tp-b (final DEF c0f1263285bc95f8fd501ae9ae57a1be, routed from the first form of the
RTL, b137570, with the west arm at -18 ps), read from that build and written only to ours. Each was
run as its make target with the final folder and reference given on the command line and
``-o grade-final``, so that nothing was rebuilt, except the stage constraints, which were checked
by their command on tp-b's saved tree and global-route constraints. The memory clocks were judged
against the offset table that tp-b was built with (west arm -18 ps, on the layout branch).

========================  ======================================  =======================================
check                     result on tp-b                          bad input, seen failing
========================  ======================================  =======================================
grade-memory-clocks       PASS, 20 memory clock pins, insertion   west arm 40 ps later than built: 6
                          294.1 ps at most, waiter read-to-write  misses, each off its intent of 22 ps
                          skew 0.0 and -0.4 ps
grade-gate-picture        20 gates, each on its own memory's      bank 2's table write gate renamed (19
                          clock pin, 2.89 to 2.92 um away         of 20), bank 2's rclk pin cut off
grade-final-floorplan     PASS against release 1.0's final DEF    a memory turned, a pin moved and the
                          (see below)                             first row taken out
grade-stage-sdc           PASS, mclk 909 ps, 364 ps on 523 input  release 1.0's saved tree constraints:
                          and 45 output memory ports              1000 ps and 400 ps
grade-power-table         66.372 mW by kind and unit, 20 memory   instances.tsv cut off in a line:
                          clock pins 22.314 mW                    fails at line 74,775
grade-paths               11 of 11 listed paths judged, 0         all seven copies fail as they must
                          failures, own slack 11.5 ps below to
                          1.1 ps above sign-off's
========================  ======================================  =======================================

The power table and worst paths read the layout engineer's sign-off run tp-dev on the same DEF
(its sha256 matches the one tp-dev recorded). On that first RTL form the waiter memories' write
clocks run at 719.3 MHz and their read clocks at 540.6 MHz in sign-off's workload, where mclk runs
at 1100 MHz.

The final floorplan check failed at first on tp-b: 2057 rows against release 1.0's 2119. The
derivative's waiter memory is 33.6 um tall where the grade's was 42.0 um, at the same lower-left
corner, so the rows above it run through where release 1.0 cut them. The check now takes the
memory LEFs (``GRADE_FLOORPLAN_LEFS``), holds a memory of another master to its place, and leaves out
the row segments within 3 um of where the two outlines differ: 206 of release 1.0's and 144 of the
derivative's. The other 1913 rows, the die, 873 pins and 10 memory places match. The landing checks
of the floorplan and global route take the same option.

Weaknesses
----------

* The duty monitor counts each gate's ``enable`` port, not the enable pin of the gate cell, so a
  fault inside ``memory_clock_gate`` that holds the cell open (survivor 15) passes the duty bound.
* The waiter write gate opens on a grant, about 30 points more often than the memory writes.

What was not run
----------------

* Synthesis, timing of the walk loop and of the new hand-off path into the return stage (rob write
  ready, data stage, line open, stage free, line gate enable), and equivalence.
* ``grade-layout-checks`` (the layout checks of the views with the derivative's constraints and
  offset table), which needs the views of a final database in the build that runs it.
* Every layout-level check on the derivative's current RTL (000d029), which has not been laid out:
  the figures above are of run tp-b, from b137570.

Surviving mutants of run tp-mut
-------------------------------

Sign-off's mutation run on the derivative (``signoff run signoff/gather_engine_8800_tp.toml -j 4
--only lock,design,bench,coverage,mutants --out build/signoff/tp-mut``, bench with the colliding
register file model) left 26 of 30 and 16 of 20. We rebuilt each survivor as a patch on the
release 1.5 source copy (``eco/mutant_N_1.5.patch``, applied after ``eco/release-1.5.patch``), on
the instance that the run named, and held it to an own check. Survivor 16 is
``eco/word_done_stale_1.4.patch``, which applies to the derivative's ``reorder_buffer.sv`` at the
same line. The runs below were made in our build on the files of e4f4ea6 to 534e3c9, one make at a time or with
``-j`` inside one make.

=======  ==========================================  =============================================
mutant   check, without the mutant                   with the mutant
=======  ==========================================  =============================================
13       none: no output changes (below)             not run
15       ``tp-duty-14``, 20 of 20 gates +0.00        ``tp-mutant-15-bad``: bank1.table_read_gate
                                                     54.82 to 100.00%, the only FAIL, bench passes
16       ``tp-reorder-wrap``, 3 seeds PASS           ``tp-reorder-wrap-bad``: 3 of 3 seeds fail at
                                                     beat 272 (ring beat 16, word 2 held)
30       ``tp-bank-keep-0``, 8 seeds, 0 differences  ``tp-mutant-30-bad``: 8 of 8 seeds fail on an
                                                     output difference at cycles 135 to 167
90       ``tp-duty-14``, as above                    ``tp-mutant-90-bad``: bank2.table_read_gate
                                                     62.23 to 93.83%, the only FAIL, bench passes
91       none: no output changes (below)             not run
98       ``tp-register-reset``, 145 of 160 trials    ``tp-mutant-98-bad``: 17 writes of 0 where the
         write, all with the host's data             host held 1b433097
=======  ==========================================  =============================================

15. The gate cell of bank 1's table read clock is held open at its ``ENA`` pin. The memory's read
enable is unchanged, so only power moves. The duty monitor counted the gate module's ``enable``
port, which the fault leaves alone, and ``tp-duty-14`` passed it with the committed monitor (run
``head15``, 54.82%). ``eco/duty_monitor_1.5.sv`` now counts each gate row at the gate cell's
``ENA`` and ``SE`` pins. Outside reset these equal the enable port, so the unbroken run gives the
table's figures exactly and ``eco/duty_1.5.txt`` stands. ``tp-duty-14-bad`` (both waiter write
gates open) still fails on its two gates alone.

16. ``tp-reorder-wrap`` catches it as it caught release 1.4's survivor 17: seeds 1 to 3 pass with
800 beats each, and the copy fails every seed at beat 272.

30. Bank 0's replay slot 2 becomes ready one cycle after it is written, and is then replayed every
second or third cycle until the return of its set, colliding each time. The data is still right,
because every replay reads its set again. What changes is the decide stage's use, the timing of
bank 0's line requests and ``COLLISION_COUNT``. The locked bench reaches slot 2 of bank 0 only in
the collide run's replay-order rounds, and there it waits for ``COLLISION_COUNT`` to reach at least a
number and checks only that the counter never falls. Our collide run of the copy passed with the
same 460 requests and returns, and its bank 0 rounds ended up to 12 cycles apart from the unbroken
ones. ``tp-bank-keep`` compares release 1.3's bank pipeline with the derivative's in every cycle, but
on bank 1's parameter, and the mutant lies in bank 0. The bench now takes the bank from
``KEEP_BANK`` (the grade's default stays 1), and ``tp-bank-keep-0`` runs it on bank 0 among the own
checks: 8 seeds, 0 differences, the same counts as bank 1.

90. Bank 2 reads its table in every cycle without work. The argument for release 1.1 still holds on
the derivative: no output changes. In such a cycle the next operation is idle, and ``read_kept`` is
set again by the read that precedes every new probe, so a kept read never uses the extra one. The
read gate's enable is ``table_read``, so ``tp-duty-14`` fails on it with either monitor.

98. The register port reloads ``access_wdata`` whenever the request is seen. The design review's
argument (an access comes within about 6 ns of the request, before the next rclk edge can change
the held data) holds outside resets only. A write may wait through a core reset, and its access
then starts a few mclk cycles after the core's release. If ``rrst_n`` is asserted just before an
rclk edge in that window, the port clears its held data at that edge, while the core still sees
the request for two mclk cycles. The mutant then loads 0 and performs the write with it, where the
design performs it with the host's data. The interface allows both resets in any order and a
request pending through ``mrst_n``, so this is an output change, not a proof. The new unit testbench
``eco/register_reset_tb.sv`` (``tp-register-reset``) sweeps the release's phase against rclk in
0.25 ns steps with four leads of ``rrst_n``.

13 and 91. Neither ``reset_sync.sv`` nor ``miss_queue.sv`` is touched by any patch, and the
instances of ``u_fclk_reset`` and ``u_miss_queue`` are unchanged, so the review's arguments hold as
written. For 13, ``stage2`` is cleared asynchronously whenever the port reset is low, so the bypass
output equals the port reset in scan mode. For 91, an invalid entry 3 has an invalid entry 4 above
it with its match bit clear, and a push that makes entry 3 valid writes every field.

Not done: sign-off's mutation run was not repeated, and it still counts 26 of 30 and 16 of 20,
because the unit benches and the duty bound are not benches of the top. The grade's duty monitor
(``eco/duty_monitor.sv``) still counts enable ports, and the grade's ``grade-bank-keep`` still runs
bank 1 only. We did not check whether the same reset window reaches ``access_write`` and
``access_word``, which the mutant leaves alone, nor the review's argument for 98 on the part.
