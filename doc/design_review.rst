Gather engine design review
===========================

The plan was reviewed before any design work, on the requirements and the plan alone, by working
concrete cases through it. A second review covered the resets, the context queue and read ordering.
Every finding below has its failing case, and the plan now carries its fix. No target was eased.

The last column names what covers each finding: a testbench run (by its plusargs), an assertion in
the RTL, a check of the project or a recorded layout run. A testbench run is named only where it drives
the failing case, and what it leaves out is said with it. All twelve testbench runs passed in sign-off's
bench runs of signoff-3, a clean build of commit 93eeba4, whose RTL is unchanged since 7d4b81f. The
assertions in the RTL are compiled into every testbench run and stop the run when they fire. A finding
that rests on a layout run names the run, and its run record where one exists.

Sign-off's coverage and mutation checks pass. The mutation runs on RTL 7d4b81f (signoff-3) and on the
release 1.1 RTL (signoff-4) each caught 29 of 30 mutants over all modules, where 26 are needed, and
17 of 20 in the control logic. The four survivors are the same in both and change no output, as the
last table shows.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An old gap fills (beat 5 lands after beats 6 to 150), the complete-up-to pointer jumps, and a
       Gray code of it changes many bits at once, so fclk can sample a wrong count and drain stale beats.
     - Serious
     - Binary pointer in mclk. The count that crosses steps at most one beat per mclk cycle. List ends
       and keep travel as beat records read behind it.
     - test=returns holds the oldest outstanding line until it is the last one, so the pointer
       jumps when it lands. The assertion ``crossing_gray_step`` in the reorder buffer checks in every
       run that the crossing count changes in at most one bit per mclk cycle, outside reset and
       flush.
   * - R2
     - Padding words at a list end are never written (three 8-byte elements leave slot 3 empty), so
       completion stops and the engine hangs. One end marker cannot describe several lists in flight.
     - Serious
     - Dispatch writes a record {last, words} for each beat it closes and marks padding complete.
     - test=smoke, lists of every length from 0 to 9 of both sizes back to back. The first mutation
       run left a change of the padding condition and an inverted record bit uncaught.
   * - R3
     - Base and size written through the slow register port have no defined place in the index
       stream, so a list can be hashed with the previous list's base, and a walker cannot tell an
       element's size.
     - Serious
     - Four-entry context queue popped at each list's first beat, ingress held while empty, element
       size carried with every element.
     - test=contexts, eight overlapping lists of both sizes and different bases with returns after
       150 to 300 cycles, and staging writes between two pushes while they run
   * - R4
     - With ``mem_req_ready`` low the miss queue fills, an allocation writes its entry pending but
       loses its miss, its waiters never return and the window fills.
     - Serious
     - Four push ports and a registered hold flag at fewer than four free entries. Table, waiter and
       push change in the same cycle.
     - test=missfull, every index a new line with ``mem_req_ready`` low for 500 of every 700
       cycles. The run checks that ingress has stopped and a request is offered late in a stall, and
       that every list completes. Only ``MISS_DEPTH`` 16 is run.
   * - R5
     - The ``frst_n`` flush reopened while a long chain was still being walked and a replayed probe
       could allocate afterwards, and stale completion state and positions broke the next list.
     - Serious
     - The flush drops all that is not in a table, walks without writing, and reopens only when the
       core is empty. Completion state, records and positions restart at reopen.
     - test=freset, a probe in a replay queue and a 96-waiter chain in walk at the reset, then a list
       offered from the first fclk cycle after it. The reopen is bounded only by STATUS reads.
   * - R6
     - ``mrst_n`` alone cleared the held output beat and the configuration, so the rest of a half-sent
       list came out as a new list with a default base, and the host saw a wrong length with no sign.
     - Serious
     - fclk port state under ``frst_n``. Index beats dropped through the next last, an offered beat
       held until taken, the list closed by an abort end beat, STATUS.aborted set.
     - test=mreset, three rounds of ``mrst_n`` alone in the middle of both streams. A data beat
       after the reset is judged only from the fifth fclk edge.
   * - R7
     - The bank loop also ends at the pair's waiter memory, so different offsets on a table and its
       waiter memory take their difference out of the loop's 643 ps.
     - Serious
     - Each arm's two tables and its waiter memory form one offset group with one intended offset.
     - signoff-3. Sign-off's routed timing passes setup and hold in both modes at every corner (worst
       setup +44.2 ps, func SS). The pins of each arm group lie within 7.2 ps (west) and 18.7 ps
       (south) of each other, and the worst setup slack into and out of the arm groups is +55.6 and
       +101.3 ps (Measured clock offsets, section Cost of each offset).
   * - R8
     - A bank taken from the top of the fold is the same across an 8 KB block, so a gather over a small
       table uses one bank, one waiter memory and one walker.
     - Moderate
     - Waiter pair from fold[0], bank within the pair from fold[1], set from fold[8:2].
     - test=workload, sustained phase with dense, strided and random lists. It gives the throughput
       figure only, and no run checks the spread over the banks.
   * - R9
     - The two walkers' writes meet in one reorder memory one time in four, so the walk stalls, and
       4-byte pairs in one slot always meet.
     - Moderate
     - Two-entry write queue per memory that merges the halves of a slot. A walker stalls only on a
       full queue.
     - test=workload, peak_elements_per_kcycle of 2,000 with 8-byte elements. The merge of two 4-byte
       halves of one slot is exercised for data in every run with 4-byte lists, but its rate is not
       measured.
   * - R10
     - Two hits in banks of one pair need the one waiter memory in the same cycle, so "no bank
       collision" still gives one index per cycle.
     - Moderate
     - The peak conditions name different waiter pairs, free or pending sets and idle walkers for
       indices, and long chains without appends for elements.
     - test=workload, peak_indices_per_kcycle of 2,000, counted at the index port in 32-cycle windows
       from the first refused beat
   * - R11
     - A register behind a clock gate that is closed during reset never takes its synchronous reset and
       stays unknown in four-state simulation.
     - Moderate
     - Every clock gate opens while its domain is in reset.
     - the four-state check (``make xcheck``), which passed at four seeds in signoff-3. Each seed runs
       from unknown flops, memories and inputs through about 35 random lists of up to 40 indices, with
       a reset of each domain alone at its minimum length in mid-traffic. It fails when a watched
       output, or the data of an offered transfer, is unknown. Resets together, scan mode, a full
       miss queue, a full reorder window and long waiter chains are not run in four states, and the
       simulator takes an unknown branch condition as false. A probe that removed each of the 175
       register resets in turn found 114 that still pass at seed 1 and 13 that fail only by hanging
       (open item bench-two-state).
   * - R12
     - A handshake flop with synchronous reset stays high until the next edge after an asynchronous
       reset, so a beat can be accepted and lost, and a register write can land while the rclk side
       is in reset.
     - Moderate
     - Port handshakes and the register write enable are gated by the asynchronously asserted reset.
     - test=resets_min, each reset at its minimum length at offsets of up to seven cycles from an
       index beat, a line return and a register request, and the check in every run that each port
       handshake is low 10 ps after its reset falls. A register write cut by ``mrst_n`` is not aimed
       at.
   * - R13
     - A registered ``mem_rsp_ready`` that cannot see the tag must close whenever either walker has a
       staged line, which halves the return rate.
     - Moderate
     - The ready flop's next value uses the accepted beat's pair bit, ``mem_rsp_tag[8]``.
     - not aimed at. test=workload returns lines with no gap during its element peak, but no run
       measures the return rate while one walker is in a long chain.
   * - R14
     - Sizing the L from the netlist before the scan swap starts placement near 57%, because scan flops
       are larger.
     - Moderate
     - The L is sized from the scan-swapped flop area plus taps plus macros.
     - placed-1, placed-3 and placed-4, on which the floorplan and scan target check passed. The L
       was 53.4% to 53.6% full after placement in placed-1 to placed-4.
   * - R15
     - Hanging a table's clock pins on a built tree node slows that node by 25 to 65 ps and every sink
       below it.
     - Moderate
     - Each offset group has its own buffer beside it, tapped at the intended arrival less its delay,
       and the tree is timed again.
     - signoff-3, the clock check of ``make checks``. Every memory clock pin lies within 18.6 ps of its
       intent, the skew within each offset group is 1.9 to 18.7 ps, and the latest mclk flop arrives at
       258.3 ps at SS, under the 350 ps limit. Sign-off's clock check finds every port register within
       6.9 ps of its clock's mean at every corner.
   * - R16
     - The flow's drop analysis stops on M8 and M9, which have no resistance, and one via stack
       (40 ohm) to a macro's M4 bars is far above the path that 3.6 mA allows.
     - Moderate
     - A stack on every macro supply bar, layer RC for M8 and M9 set in the flow, ``-cut_pitch`` on
       upper connections, grid sized with sign-off's drop check.
     - signoff-3: sign-off's drop check reads 1.80% (12.6 mV) on VDD at reorder memory 2 and 1.82%
       (12.7 mV) on VSS at reorder memory 3, as on ir-1b and ir-1c, where 11.1 mV of it lay in the
       memories' single-cut stacks. signoff-2 read 3.60% on VSS before the rails under the edge pins
       got their links.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After ``frst_n`` alone, contexts queued for lists that were lost stay in the queue, so later
       lists take the wrong base and size.
     - Serious
     - The context queue is emptied at the end of the flush, STATUS.flushing shows the flush, and the
       host queues its contexts again once it clears.
     - test=freset, two contexts queued for lists that never come, then new lists after flushing
       clears. The run checks that no context survives the flush.
   * - S2
     - ``mrst_n`` closed only one output list, so with several lists in flight the host waited for the
       others forever.
     - Serious
     - An fclk count of lists owed, reset only by ``frst_n``, and one abort end beat for each owed list.
     - test=mreset, six lists queued and several in flight at each reset, each owed list closed by
       one abort end beat
   * - S3
     - Clearing the beat count on ``mrst_n`` changes many bits at once, and the fclk drain could read
       stale memory rows into the skid buffer before it saw the reset.
     - Serious
     - The count has one more fclk synchronizer stage than the mclk reset state, and the reset state
       stops drain reads and skid loads.
     - test=resets_min, ``mrst_n`` at its minimum length at offsets of 0 to 7 mclk cycles after a
       line return, while its beats cross to fclk
   * - S4
     - A list sent after a completed host write appends to a line that an earlier list is still
       fetching and returns the data from before the write.
     - Serious
     - ORDERED context flag, which holds the list until every earlier element is written. Without
       it, the older data is allowed and specified.
     - test=contexts, a list without and one with the flag behind an outstanding miss of a line that
       the host has written. The run checks that the ordered list requests the line again only after
       the earlier elements are written.
   * - S5
     - With an unaligned base an 8-byte element can cross a line boundary, and only one of its lines is
       fetched.
     - Moderate
     - The base is aligned to the element size when the context is queued.
     - test=contexts, eight lists of both sizes whose bases end in every byte offset from 0 to 7

Release 1.1
-----------

Release 1.1 is a functional change made on the routed release 1.0 database. Its row follows the form
of the tables above.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A host cannot tell that the engine has finished. The counters say nothing about beats still in
       the reorder buffer or in the index FIFO, and ID does not tell release 1.0 from a changed block.
     - Moderate
     - STATUS.idle (bit 6), the AND of terms that release 1.0's registers already hold, formed in
       dispatch, and ID revision 2 (Gather engine interface, section STATUS.idle). No register is
       added. idle sees an output beat leave when the drain reads it, so up to three beats held by
       ``fab_out_ready`` are not seen. Seeing them would take a new synchronizer.
     - every testbench run through its status model, which judges each STATUS read; the index and
       last-beat sweeps in test=smoke, the directed reads in test=contexts and test=window, and the
       reset rounds of test=mreset, test=freset and test=resets_min. Ten broken RTL copies fail a run
       in the simulator (``make idle-copies``, one patch each in tests/cases): the 1.0 RTL, idle on
       bit 7, five copies each without one or two of idle's terms, idle also gated by INDEX_COUNT = 0,
       a flush without its table clear, and idle held at 0 after a flush in traffic. A copy without
       the FIFO-empty term alone passes, since the beat register covers all but one mclk cycle, and
       the target lists it as a known miss. The limits of these checks are the pending rows
       bench-idle-bounds and bench-idle-resets. The hash-stage and core terms are implied by the
       window term outside a flush, and idle is held at 0 during one, so leaving either out changes
       no output and no test can catch it.

DDR5-8800 grade
---------------

A reading of the grade's plan, its probe (run placed-8800) and its flow settings against the
budgets found four faults before the grade was laid out. The specification's section Speed grade
DDR5-8800 carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The grade's flow settings changed only the constraints file, the die and the floorplan hook.
       The tree and pre-route hooks and the timing ECO read the part's functional constraints by
       name, and the offset scripts the part's offset table, so every repair after the tree would
       have aimed at mclk 1,000 ps and 400 ps memory budgets, leaving paths up to 91 ps short at
       sign-off.
     - Severe
     - Every hook reads the functional and shift constraints and the offset table through the flow
       settings (``FUNC_SDC``, ``SHIFT_SDC``, ``OFFSET_TABLE``), which the grade sets to its own
       files. Release 1.0 rebuilds with the same hooks to its recorded DEF digest.
     - ``make grade-stage-sdc`` holds the constraints saved at the grade's tree and global-route
       stages to mclk at 909 ps and 364 ps on every memory port, and ``make grade-stage-sdc-bad``
       sees the same check fail on the part's saved tree constraints. Run layout-8800.
   * - G2
     - An arm's offset only moves setup slack between the paths into and out of its memories, whose
       sum is fixed. Taken from release 1.1's figures less 91 ps, the probe's planned move of the
       south arm to about -40 ps would have left -3.1 ps into and -9.8 ps out of its memories. The
       plan also named ``u_bank_dispatch.flush_active`` as the west arm's worst input, which a bank
       region does not shorten.
     - Moderate
     - The grade's offsets are chosen on its own routed database so that each arm's worst setup into
       and out of its memories are about equal. In release 1.3's layout three routed runs took the
       west arm from -60 to -48 ps and the south arm from -50 to -23 ps
       (``flow/clock_offsets_8800.csv``). No path from ``flush_active`` into a table comes within
       150 ps of failing at global route. Its worst path, +73.9 ps, ends in a reorder write queue,
       so it needs neither placement of its drivers nor duplication.
     - The grade's measured offset table with its worst slack into and out of each group at SS
       (Measured clock offsets of the DDR5-8800 grade): west arm +71.6 and +78.0 ps, south arm +65.1
       and +70.5 ps on run g13-c's database. Release 1.2's release run read +55.9 and +25.4 ps in the
       south arm (run signoff-6). Run layout-8800-1.3.
   * - G3
     - The probe's five projected misses (worst -27.3 ps) were called paths into the south arm's
       tables. They end on the D pins of bank 3's ``current`` registers and start at the flop
       ``current[0]``, not at a table, after 180 um of wire from (90.8, 67.1) to (36.1, 63.8) um. The
       projection paired them with release 1.0's paths from ``current[53]`` (56 um), whose -71 ps
       change from placement to routing they took. An arm offset does not move them, and the paths
       that the table launches into the same registers had +106.6 ps at placement.
     - Moderate
     - The specification now describes them as flop-to-flop paths inside bank 3. The bank regions
       hold bank 3's registers at its table, which shortens exactly this wire.
     - Their own line in the grade's routed timing (run layout-8800, section Bank 3's current
       registers), and ``checks/unit_places.py`` on the placed grade.
   * - G4
     - The probe gave the memory clock pins the intended SS offset as ideal latency at FF too, while
       release 1.1's tree gives about 60% of each offset at FF (-42.0 against -69.8 ps in the west
       arm). Its memory-input hold figures were 24 ps too kind.
     - Minor
     - Run placed-8800's record carries the figures with the FF share (west arm +44.9, south arm
       +53.9, reorder writes +30.8 ps, none failing), and the grade's hold is judged after the tree.
     - The probe rebuilt at its commit with 0.6 of each offset at FF (run placed-8800, section Hold
       at FF), and sign-off's hold at FF on the routed grade.

Release 1.3
-----------

A reading of the release 1.3 plan against the register file, the register port and the miss queue
RTL, release 1.1's patch, spare list and ECO record found four faults before the change was made.
The specification's register map and the metal-only stage carry the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - ``access_rdata`` loads only on an access and loads 0 on a write, and its D pins carry that
       enable and that zero. Terms ORed at the D pins would set bit 0 whenever ``access_word`` is
       0, its value after reset and after every ID access, so a write to ID would return 1 and a
       clearing write to STATUS would return 0x80 while the queue is held. An RTL written as the
       spares build it would make equivalence prove the mistake.
     - Severe
     - The RTL states the register map (``ID_VALUE`` and bit 7 in STATUS's read item). The spares
       build both terms behind the access enable and the write zero, and equivalence holds the
       layout to the RTL.
     - The held round of ``+test=missfull`` writes ID and writes 1 to STATUS[5:4] while
       ``miss_held`` is 1, and both must return 0. The broken copy ``miss_held_id_write`` fails it
       (``make miss-held-copies``, run bench-1.3). Sign-off's equiv and rtl checks of the final
       layout against the 1.3 RTL (run eco-1.3).
   * - M2
     - ``miss_hold`` decides every bank's hold (into the table write, the waiter write and the queue
       pop). A new wire from its flop to the register-file spares would load those paths, as long
       loads on flop outputs cost seven setup paths in release 1.1 before buffer taps fixed them.
     - Moderate
     - The new branch is taken from the output of ``miss_hold``'s tree inverter nearest the
       register file (``rebuffer2604``) through a spare BUFx2 4.9 um from it, so the flop's own
       output net keeps its loads.
     - ``make metal13-paths``: ``miss_hold``'s paths into the four banks at SS and FF, before and
       after the change. Banks 0 and 1 are unchanged, and banks 2 and 3 lose 3.9 and 4.0 ps of
       setup with +132 ps or more left (run eco-1.3).
   * - M3
     - Release 1.1's STATUS check fails any read with bits 31:7 set, and traffic that allocates on
       both lanes holds the queue within about 13 cycles, so existing reads could meet bit 7 set.
       The planned round kept ``mem_req_ready`` low to its end, so a bit stuck at 1 would pass.
     - Moderate
     - The unused-bit check narrows to 31:8, bit 7 must read 0 in every read that shows idle, and
       the round raises ``mem_req_ready`` at its end and must then read 0.
     - The held round at miss-queue depths 16, 32 and 40 (``make release13-depths``, 36 of 36
       runs, hold points 15, 31 and 39), and the stuck-at-1 copy ``miss_held_stuck`` failing every
       run (run bench-1.3).
   * - M4
     - Make held only release 1.0's DEF to its digest. Release 1.1's stood only in run records,
       and its spare list is also read by the grade's layout, so giving the grade scan spares there
       would rebuild release 1.1 with other spares while ``frozen`` still passed.
     - Moderate
     - Release 1.1's DEF digest is committed and checked by make before the metal change. The grade
       has a spare mix of its own, and no script that release 1.1's layout reads changes.
     - ``make release11-check``, and ``make release11-check-bad`` failing on a release 1.1 DEF with
       one spare given another master or moved.

Release 1.4
-----------

A reading of the release 1.4 plan against the bank pipeline, waiter store, chain walker, reorder
buffer and clock gate RTL, the memory wrappers, the clock preparation and offset hooks, the grade's
offset table and latest records, and the memory and ICG Liberty found four faults before the power
RTL was written. The plan's release 1.4 section carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - An ICGx1 (``clock_gate``) on a 25 fF memory clock pin gives about 190 ps and 385 ps of slew at
       SS. The memory pins would arrive at about 390 to 430 ps, over the 350 ps insertion limit and
       far from their intents, and 5% derate on two such gates in the bank loop costs about 19 ps.
     - Serious
     - ``memory_clock_gate``, one ICGx5 on each of the 18 pins; each group tapped earlier by the
       gate's delay; the gates' derate counted in the loop.
     - After the tree: insertion, arrivals against intent and each table's read-to-write skew at the
       18 memory pins (make grade-memory-clocks), sign-off's clocks and electrical checks, and both
       loops' setup slack at SS against release 1.3's grade (runs/layout-8800-1.4.rst).
   * - P2
     - The reorder and waiter gates give about 23 mW, the whole gap, and a probe held for the waiter
       port reads its row again in every cycle, so both table clocks would run through a walk.
     - Serious
     - Table write gate from the clearing, a return, or a probe or replay with the waiter port
       granted; waiter gate from the walker's claim or a grant; a held probe keeps the data of its
       last read while the table is not written.
     - make grade-duty and grade-duty-14: the duty of every memory enable and gate enable in the
       workload window before and after, and the power of the 18 pins and their gates from
       sign-off's per-instance table (make grade-power-table; runs/power-1.4.rst). The bank
       pipeline beside release 1.3's on random traffic gives the same outputs and decide data in
       every cycle, kept reads after a bypass included (make grade-bank-keep).
   * - P3
     - A register gate built from load terms stays shut through a flush, so completion state
       (``word_done``, ``closed``, ``head_beat``) survives ``frst_n`` alone and a beat closed before
       the flush advances with its old record.
     - Serious
     - Every register gate's enable includes each synchronous clear of its registers, or that state
       stays ungated.
     - The assertion beside each new register gate that it is open whenever its registers' clear is
       1, and the broken copies without the flush term (make grade-copies): with the assertion every
       run fails, without it freset and resets_min fail.
   * - P4
     - The clock preparation takes the memory pins off their nets and the offset hook hangs them on
       the group buffers, which would leave the gates driving nothing; ideal latency on the memory
       pins alone times every gate enable up to 252 ps late before the tree.
     - Serious
     - Groups hang on the gates' clock pins at the intent less the gate's delay; ideal latency on the
       gates' clock pins; the 25 ps check stays on the memory pins.
     - Sign-off's equivalence of the final layout with the 1.4 RTL, the offset check, and the worst
       enable path of each group at placement against routed (make grade-memory-clocks).

Release 1.5
-----------

A reading of the release 1.5 plan against the waiter store, chain walker and bank pipeline RTL, the
two-port memory's wrapper and model, the register file's Liberty and LEF, the specification's
sections on the waiter port, miss queue, return stage and throughput, and release 1.4's record found
two serious faults before the derivative's RTL was written. The plan's release 1.5 section carries
the fixes. Its recomputed budgets held: pin count, both loops, insertion and offsets, power and the
static drop.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Banks 0 and 1 of a pair append to lines L and M in turn, and the lowest-first pre-selection
       puts L's waiters in entries 0, 2, 4, 6 and M's in 1, 3, 5, 7. L returns and its walk frees
       its entries, the refill pre-selects 0 and 2 again, and M's walk reads 7, 5, 3, 1 while a bank
       appends into entry 2. Row 1 is then read (entry 3) and written through the mask (entry 2) at
       one edge, and the walker takes its next pointer, offset and position from that read. The
       register file's view does not define such a read, and the tables never use one. A memory
       that returns unknown data there sends the walker down a wrong chain.
     - Serious
     - The walker registers the written row beside its read address and, when they matched, drops
       that read (no element written, no entry released) and reads the same entry again in the next
       cycle. The repeat cannot meet a write, since both halves of the row are then live.
     - Assertions in the waiter store (no entry released by a read that met a write to its row, no
       read of the entry being written, one write per pair and cycle). The repeated reads counted by
       the throughput trace (run throughput-1.5). The derivative's bench with the register file
       model that returns random data for such a read (make tp-collide-bench, and sign-off's bench,
       coverage and mutants use that model), and the walker that keeps the colliding read without
       its assertion failing seven runs with it (make tp-collide-bench-bad, runs/rtl-1.5.rst).
   * - T2
     - A list of 400 random indices in a large table puts one waiter on each of 400 lines. A
       one-waiter line holds its walker's line register for five cycles, so two registers per walker
       finish at most 0.8 such lines per cycle for both walkers, in the grade and the derivative
       alike. Such lines carry about 43% of the workload's elements, so the second port alone leaves
       them as they are, and the rest would have to rise by 38 to 52% for a sustained 850.
     - Serious
     - The walker loads a line register in the cycle in which the element of its last waiter is
       extracted, taken from registered terms. A third line register per walker stays the fallback.
     - Rates by list kind, walker duties and return register waits on the grade, with the second
       port alone and with the turn-around (make throughput-trace-levels, run throughput-1.5), and
       sign-off's sustained figure at each step (runs/rtl-1.5.rst).

Release 1.6
-----------

Two faults of the core reset were found after release 1.5, and release 1.6 mends both in the RTL. Their
rows follow the form of the tables above.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A second ``mrst_n`` comes while the index port is still dropping the list that the first one cut
       short. The fabric side counts that list as owed again, so one abort end beat too many is sent.
       If the list's last beat is taken in the first fclk cycle in which the fabric side sees the
       second reset, the drop state stays set, and the next list that the host sends is taken and
       dropped with no output.
     - Serious
     - A reset counts the list in progress and sets the drop state only if no earlier reset is still
       dropping that list. The dropped list keeps ``fab_idx_ready`` high up to its last beat, and new
       lists wait for the second reset's table clear.
     - The reset round of the testbench (run record reset-1.6).
   * - C2
     - A core reset clears the register port's read result at the same mclk edge as its acknowledge.
       An rclk edge close to that mclk edge can catch the falling acknowledge in the synchronizer's
       first stage, which settles at 1, together with the cleared result in its sample, so
       ``reg_ack`` rises for a read with ``reg_rdata`` 0.
     - Serious
     - The read result has no reset. It is loaded only at the end of an access and read only behind
       the acknowledge, so a late acknowledge carries the read data from before the reset.
     - The register port crossing bench (run record register-crossing-1.6).
   * - C3
     - ``rrst_n`` clears the register port's request and its held write flag, word and data at one
       rclk edge. With the fields' crossing paths apart inside the crossing bound, the mclk side can
       capture the host's write flag and word with cleared data while it still sees the request
       high, and performs a write of 0 (or, with the word's bits apart, a write to another word).
     - Serious
     - The held fields have no reset. They change only when a request is raised, so a capture
       behind a request seen high always takes the host's fields.
     - The register port reset bench with late field paths (run record register-crossing-1.6).

Cases from the protocol models
------------------------------

Each failing variant of the protocol models gave a counterexample (Protocol models, section Checks seen
failing). The testbench must drive each of these cases against the RTL. Two variants of the pipeline
model fail on the same case, so they share a row.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Without the bypass, a second probe of a line appends in the cycle in which the line's return is
       selected. The return reads the row from before the append, so the walker gets count 1 and the
       new waiter is lost (no_bypass).
     - Serious
     - One bypass register of the entry written at each edge, used by returns as well as probes.
     - not aimed at. No run times a return against an append of its line. test=coalesce and
       test=collide make such meetings likely, but no run counts them.
   * - M2
     - An allocation that does not push its miss leaves a pending entry with no request, or a hold flag
       that never clears holds every allocation, and the list never ends (no_miss_push, hold_stuck).
     - Serious
     - The table, the waiter and the miss push are written by one decision, and the flag is
       recomputed every cycle from the count.
     - test=missfull. Every list must complete, the controller model fails a line requested again
       before its return, and MISS_COUNT must equal the requests seen.
   * - M3
     - A walker that takes the wrong line register gives wrong elements from the first chain of a
       second line (wrong_line).
     - Serious
     - The oldest waiting line register owns an arriving chain, and the walk moves to the next chain
       without a gap.
     - test=workload, element peak, in which both walkers go from one 8-waiter chain into the next
       with no gap, with every element checked
   * - M4
     - Dispatch that takes one index beyond the window gives two indices one position (window_overrun).
     - Serious
     - Dispatch holds the index stream once 255 of the 256 beats of the window are in use.
     - test=window fills the window with the output held and checks that 1,024 to 1,032 indices are
       taken. The model's trace, with the oldest line returned last, is not run as such.
   * - M5
     - A return that does not wake the replays of its set leaves a colliding probe waiting forever
       (no_wake).
     - Serious
     - The return in the decide stage marks every replay of its set ready in the same cycle.
     - test=collide, five lines on one set of bank 1 and two on a set of bank 2, first with returns
       held and then with returns in random order. The run checks that COLLISION_COUNT is not zero.
       The first mutation run left a change of the replay age order uncaught.

Surviving mutants
-----------------

Sign-off's mutation run on RTL 7d4b81f caught 29 of 30 mutants over all modules and 17 of 20 in the
control logic. We worked each survivor through the RTL and found that none can change an output, so
no test can catch them.

.. list-table::
   :header-rows: 1
   :widths: 8 37 55

   * - mutant
     - change
     - why no output changes
   * - 13
     - ``scan_mode`` stuck at 0 at the input of the fclk reset bypass's inverter
     - With ``scan_mode`` low the inverter gives 1 either way. With it high the domain reset becomes
       the port reset OR ``stage2``, which differs from the port reset only while the port is low and
       ``stage2`` is high, and the port reset clears ``stage2`` asynchronously.
   * - 90
     - the bank 2 table read enable held on while the bank is not clearing
     - The enable is low only with no return, no ready replay and an empty bank queue, so nothing is
       selected and the decide stage holds no operation. The extra read data then reaches only the
       read-address mux, whose inputs are equal, write-data pins whose enables are off, and the bypass
       entry, which is used only after a write.
   * - 91
     - the take-above at miss queue entry 3 ignores ``entry_valid[3]``
     - Entries stay contiguous from entry 0, so an invalid entry 3 has an invalid entry 4 above it.
       The mutant only copies an invalid entry into it, and the push that makes entry 3 valid again
       overwrites every field.
   * - 98
     - the register port loads ``access_wdata`` whenever the request is seen, not only in IDLE
     - The held write data changes only at an rclk edge. From the edge that raises a request to the
       mclk edge that starts the access is at most about 6 ns, and the next rclk edge comes 10 ns
       later, while a new capture needs the request low for two rclk edges. At the specified clocks
       the data loaded before an access therefore always equals the data captured in IDLE. Since
       release 1.6 the held fields have no reset, so this holds through ``rrst_n`` too. Up to
       release 1.5 it held only outside resets (section Surviving mutants of the derivative below).

Surviving mutants of the derivative
-----------------------------------

Sign-off's mutation run on the derivative's release 1.6 RTL (run tp16-b, with the register file
model that returns random data for a row read as it is written) caught 26 of 30 mutants over all
modules and 17 of 20 in the control logic. The survivors are those of release 1.5 (run tp-rtl-collide),
with bank 0's replay slot drawn as mutant 31 where it was 30. Three change no output. The other four
are caught by own checks of the derivative, which sign-off does not count because it takes only
testbenches of the top. Each survivor is kept as a patch (``eco/mutant_N_1.5.patch``, and
``eco/word_done_stale_1.4.patch`` for 16) that the check's bad target applies (runs/rtl-1.5.rst,
section Surviving mutants of run tp-mut).

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - mutant
     - change
     - why no output changes, or the check that catches it
   * - 13
     - ``scan_mode`` stuck at 0 at the input of the fclk reset bypass's inverter
     - No output changes, as for mutant 13 above, since ``reset_sync.sv`` and its instance are
       unchanged.
   * - 15
     - bank 1's table read gate held open at the gate cell's enable pin
     - Power only. ``make tp-duty-14`` counts each gate at its cell's enable and test pins and fails
       on this gate alone, 54.82% to 100.00% (``make tp-mutant-15-bad``).
   * - 16
     - group 1's beat clear value with bit 2 inverted, so word 2 of ring beats 16 to 31 reads as done
       after a wrap
     - ``make tp-reorder-wrap`` fails every seed at ring beat 16 (``make tp-reorder-wrap-bad``).
   * - 31
     - bank 0's replay slot 2 made ready in every cycle, not by the return of its set
     - The replay retries and collides until its set returns. The data stays right, but
       ``COLLISION_COUNT`` and the timing change, and the locked testbench holds the counter only to
       a floor. ``make tp-bank-keep-0`` compares bank 0's pipeline with release 1.3's in every cycle
       and fails all 8 seeds (``make tp-mutant-30-bad``, named by its number in release 1.5).
   * - 90
     - the bank 2 table read enable held on while the bank is not clearing
     - No output changes, as for mutant 90 above. The extra reads never serve a kept read, because
       the read before each new probe sets ``read_kept`` again. The read gate opens with them, so
       ``make tp-duty-14`` fails on bank 2's read gate, 62.23% to 93.83% (``make tp-mutant-90-bad``).
   * - 91
     - the take-above at miss queue entry 3 ignores ``entry_valid[3]``
     - No output changes, as for mutant 91 above, since ``miss_queue.sv`` is unchanged.
   * - 98
     - the register port loads ``access_wdata`` whenever the request is seen, not only in IDLE
     - No output changes since release 1.6, as for mutant 98 above. Up to release 1.5 ``rrst_n``
       cleared the held data while the core could still see the request, and the mutant wrote 0
       when a write waited through a core reset and ``rrst_n`` was asserted just before an rclk edge
       soon after the release. ``make tp-register-reset`` sweeps that window. It passes the mutant on
       release 1.6 and fails it with writes of 0 on release 1.3's port (``make tp-mutant-98-bad``).
