Gather engine specification
===========================

The gather engine sits beside one DDR5-8000 channel of the CXL memory-expansion controller. The host
streams lists of 32-bit indices in. The engine turns each index into a 64-byte line read, merges
indices that fall in a line already being fetched, and streams the elements back densely packed and in
index order. It is one flat level, ``gather_engine``, in ASAP7 at 1.0 GHz, with ten SRAM macros. It
was planned at about 50,000 placed cells and holds 58,582 after routing in signoff-3. We keep it flat
because both single-cycle loops start and end at macros and the return bus serves both arms of the L,
so any partition boundary would cut one of them.

What is seen at the ports and registers, including every reset, is specified in the document Gather
engine interface. This document is the design behind it.

Data flow
---------

An index beat enters through an asynchronous FIFO from fclk to mclk. Dispatch takes it with its list's
context and gives every element its output position. The hash stage forms two byte addresses per cycle
and folds each line address to a waiter pair, a bank and a set, and dispatch then steers the two probes
into the four bank queues.

Each bank owns a pending-line table of 128 sets and performs one operation per cycle. A probe that
finds its line pending appends a waiter to the line's chain. A probe that finds its set free allocates
the line and pushes a miss. A probe that finds another line in its set waits in the bank's replay
queue. Waiters live in two single-port waiter memories, one per pair of banks.

The miss queue sends line requests to the controller, grouped by DRAM bank and row. A return is
registered at the pins and handed to the walker of its pair, while its bank frees the table entry and
passes the chain head and count to the walker. The walker follows the chain at one waiter per cycle
and writes each element into the reorder buffer at its output position. The reorder buffer drains
complete beats in order to the fabric on fclk.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - unit
     - clock
     - function
   * - ``index_fifo``
     - fclk to mclk
     - 8 beats of {data 64, keep 2, last 1}, Gray pointers through ``sync_2ff``
   * - ``address_hash``
     - mclk
     - two lanes of address, line, fold, tag and word offset, two register stages
   * - ``bank_dispatch``
     - mclk
     - context pop at each list's first beat, output positions, beat records and padding, reorder
       window limit, ORDERED hold, steering queue of five beats into the bank queues, flush and
       table-clear control, engine idle status
   * - ``bank_pipeline`` x4
     - mclk
     - bank queue (8 entries, two push ports), replay queue (4 entries with their age order), bypass
       register, one table operation per cycle
   * - ``waiter_store`` x2
     - mclk
     - one single-port waiter memory shared by two banks and one walker, port arbitration, free bitmap
       of 256 bits with two pre-selected free entries
   * - ``miss_queue``
     - mclk
     - ``MISS_DEPTH`` entries of {line, tag} in arrival order, one push lane per waiter pair, hold
       flag, DRAM grouping with a limit on overtaking, ``mem_req_*`` from a port register with a second
       request register behind it
   * - ``return_stage``
     - mclk
     - one-entry return register at the pins, hand-off to a free line register of the walker and, as
       a return operation, to the bank, ``mem_rsp_ready`` register
   * - ``chain_walker`` x2
     - mclk
     - two 512-bit line registers that swap roles, walk of one waiter per cycle, element extraction
       into the reorder write register
   * - ``reorder_buffer``
     - mclk write, fclk read
     - four two-port memories behind two-entry write queues, word completion, complete-up-to pointer,
       beat count to fclk, beat records, drain, two-beat output skid, lists-owed count and abort beats
   * - ``register_port``
     - rclk
     - four-phase handshake and its crossing to mclk
   * - ``register_file``
     - mclk
     - registers, context queue of 4, status and counters
   * - wrappers
     -
     - ``sram_2p_128x64``, ``sram_1p_256x32``, ``clock_gate``, ``sync_2ff``, ``reset_sync``

Pipeline
--------

The mclk core carries two indices per cycle from the FIFO to the bank queues.

#. FIFO read into the beat register.
#. Dispatch: context, positions, beat record, window check. A beat is issued while fewer than five
   beats are in the hash stage and the steering queue.
#. Address: a = base + (index << 2 or 3), 40 bits.
#. Hash: fold, set, bank, tag, word offset.
#. Steering queue of five beats. The head is pushed into the bank queues when every target bank shows
   ``probe_space``.
#. Bank cycle: the selected operation reads its set. In the next cycle the bank loop decides and writes
   the table, the waiter memory and the miss push register, and reads the set of the next operation.
#. Miss queue, then the ``mem_req`` port register.
#. Return register, then a free line register of the walker. The return operation reaches the bank in
   the same cycle, and the chain reaches the walker three cycles after the line.
#. Walk loop, then the element straight from the waiter read data into the reorder write register,
   then the reorder write queue.
#. Reorder memory write and word completion, complete-up-to pointer, beat count.
#. In fclk: beat count through three stages, record and row read, skid buffer, ``fab_out`` register.

Data formats
------------

The probe entry travels from dispatch through the bank queue and the replay queue. The element size
travels with every element, because lists of both sizes overlap in the engine.

.. list-table:: Probe entry (47 bits)
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 46
     - esize
     - 0 for 4 bytes, 1 for 8 bytes
   * - 45:36
     - pos
     - output position in 32-bit words of the reorder window
   * - 35:32
     - offset
     - word of the element in its line, a[5:2]
   * - 31:25
     - set
     - fold[8:2]
   * - 24:0
     - tag
     - line[33:9]

.. list-table:: Pending-line entry (64 bits, one table row)
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 24:0
     - tag
     - line[33:9]
   * - 26:25
     - state
     - 00 free, 01 pending, other codes unused
   * - 34:27
     - head
     - newest waiter of the chain, an index into the pair's waiter memory
   * - 43:35
     - count
     - waiters on the chain, 1 to 256
   * - 63:44
     - spare
     - zero

The count fits in 9 bits because a line belongs to one waiter pair and a pair has 256 waiter entries.
The miss tag {bank, set} names the entry directly, so a return needs no search.

.. list-table:: Waiter entry (32 bits)
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 7:0
     - next
     - the previous head of the chain (not read after the last waiter)
   * - 11:8
     - offset
     - word of the element in its line
   * - 21:12
     - pos
     - output position in words
   * - 22
     - esize
     - element size
   * - 31:23
     - spare
     - zero

The walker stops after count waiters, so the chain needs no end marker.

.. list-table:: Beat record (4 bits, one per output beat)
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 3
     - last
     - the beat ends a list
   * - 2:0
     - words
     - valid words, 0 to 4, and ``fab_out_keep`` is the thermometer code of this number

Three bits would not do in a plain encoding, because an empty list ends on a beat with no valid word.
The records of the 256 beats are 1,024 flops without reset. A core reset would otherwise change a
record that the drain can still read in the cycles before the fabric side sees that reset. A record
that is never written is never read, because no beat is drained before dispatch has closed it and
written its record.

Reorder window. An output position pos[9:0] is a word of the 4 KB window (1024 words, 512 slots of
8 bytes, 256 beats of 16 bytes). Slot s = pos[9:1] lives in memory
m = s[1:0] ^ s[3:2] ^ s[5:4] ^ s[7:6] ^ {0, s[8]} at row s[8:2], and pos[0] selects the half of the
row (write mask bits 31:0 or 63:32). The two slots of one beat differ only in s[0], so they always lie
in different memories, and the drain reads a beat from two memories in one cycle. The fold also spreads
the two walkers' writes, which meet in one memory one time in four.

Miss queue entry: {line[33:0], tag[8:0]}, a valid bit, a match bit against the DRAM group and a
five-bit count of the younger entries issued before it.

Bank operation
--------------

Each bank performs one operation per cycle in two stages. The select chooses the next operation and
reads its set from the table. In the next cycle the decide stage acts on the read data and writes the
table, the waiter memory and the miss queue, while the select of the following operation runs. The
pipeline model settled the points that the plan left open (Protocol models, section Decisions), and the
bank follows them as described here.

Every cycle each bank selects, in this order:

#. A return operation from the return stage, which the bank takes in the cycle that it arrives.
#. The oldest ready replay.
#. The probe at the head of its bank queue.

The select sees the queues as the decision of the same cycle leaves them. When the head of the bank
queue is decided in this cycle, the select takes the probe behind it, so the select looks at the head
and its successor. A return writes its entry free and passes head and count to the walker of its pair.
A probe, new or replayed, reads its set and has one of three outcomes:

* Free set: allocate. The entry is written pending with head = the new waiter and count 1, the waiter
  is written, and the miss is pushed into the miss queue.
* Same tag, pending: append. The new waiter gets next = old head, and the entry gets head = new waiter
  and count + 1.
* Other tag, pending: collide. A new probe goes to the tail of the replay queue, not ready. A replay
  that collides again keeps its place and clears its ready bit. Both wait for the next return of the
  set.

A probe leaves its queue only when it is decided. It is held, and writes nothing at all (table,
waiter, miss queue, replay queue, bank queue), in three cases:

* Its pair's waiter port is not granted to it. This holds whatever the outcome, a collision included.
* It would allocate while the miss queue's hold flag is set. Appends and collisions go on.
* It is a new probe that would collide while the replay queue is full. Returns and ready replays
  still go ahead.

A held probe is not kept in the decide stage. It stays at the head of its bank queue, or in its replay
entry with its ready bit kept, and is selected again by the normal order, so a return or a ready replay
can go ahead of it. Its next decision uses a fresh read of its set. The table, the waiter chain and the
miss queue are therefore always written by the same decision.

Bypass. The table returns the old row when a set is written at the edge at which it is read. One bypass
register keeps the set and the entry written at each edge, and the decide takes it instead of the read
data when the sets match. Returns need it as well as probes. Without it, an append decided in the cycle
in which the return of its line is selected is lost, because the return reads the count from before the
append (the model's no_bypass variant). A write means that the decided operation leaves, so only the
choice made for that case can read the written set, and the bypass select is registered from that
choice alone. The tag compare against the written entry is registered a cycle ahead too, so the bypass
mux does not stand in front of the compare.

Replay wake. A return in the decide stage marks every replay of its set ready in the same cycle. The
compare uses the set in the decide register, not the table read data, so it stays off the bank loop.
The oldest ready replay can then be selected in that cycle and decided in the next, before a new probe
of another line can take the freed set. A wake one cycle later passes every check of the models too,
and we keep the same-cycle wake for this reason. The four replay entries stay in fixed slots, and their
age order is kept in six bits, one for each pair of slots. An allocation or an append removes a replay.

A probe that reaches its bank after the return of its line finds the set free and allocates again, so
the line is fetched a second time. Two probes of one line in consecutive cycles see each other through
the bypass. A return for an entry that is not pending hands its walker an empty chain, so the walker
frees the line, and an assertion in the bank reports it in simulation as a controller error.

Waiter port. The waiter memory of a pair takes one access per cycle. Every probe in the decide stage
requests the port before its tag compare is known, because the compare comes too late in the loop for
the arbiter. The walker's claim wins. Between the two banks the priority passes to the other bank each
time a bank is granted, so a bank waits at most one cycle behind the other. A bank is granted only while
a free waiter entry is pre-selected, because the output window allows more elements in flight than a
pair has waiters. The free bitmap keeps two free entries pre-selected and refills them from a four-way
tree search, so a write in every cycle finds its entry without waiting for the search. With one grant
per pair and cycle, at most one allocation per pair, two in all, reaches the miss queue in a cycle.

Miss queue
----------

The miss queue holds up to ``MISS_DEPTH`` entries in arrival order, with the oldest in entry 0. An
issued entry leaves, and the entries above it move down. Each waiter pair has one push lane, because an
allocation needs its pair's waiter port. The banks register their pushes, so a miss enters the queue
in the cycle after its allocation. An assertion checks that the two banks of a pair never push in the
same cycle.

The hold flag is a register. It is set when the entries and the pushes arriving would leave fewer than
four entries free (more than ``MISS_DEPTH`` - 4 in use). The flag is one cycle late and the pushes one
cycle more, and two pushes in each of those cycles take four entries, so a push never meets a full
queue. A second assertion checks that no push finds the queue full.

The queue groups its requests by DRAM bank and row. It reads line[5:0] as the column, line[10:6] as the
32 DRAM banks and line[33:11] as the row. The group is the {DRAM bank, row} that the queue is
issuing. Each entry keeps a match bit against the group and a five-bit count of the younger entries
issued before it. The queue issues:

* entry 0, if it has been passed over 16 times,
* otherwise the oldest entry of the group, if there is one,
* otherwise entry 0.

When entry 0 is issued, its {DRAM bank, row} becomes the group.

Every issue passes over all the entries older than the one it takes, so entry 0 is both the oldest
entry and the one passed over most often, and the limit only ever forces entry 0. No request waits for
more than 16 + ``MISS_DEPTH`` later issues.

The match bits are registers, and they follow a change of group with no lost cycle. An entry keeps its
bit while the group stays, and a moved entry brings its own. When entry 0 is issued, every entry and
every push is compared with the {DRAM bank, row} of entry 0 instead of the group, so the cycle after a
change of group already issues the oldest entry of the new group. Lines X1, Y1 and X2 of groups X, Y
and X that are all queued when X1 opens group X therefore go out as X1, X2 and Y1.

``mem_req_*`` come from a port register. A second request register behind it takes one issued request
while ``mem_req_ready`` is low, and the queue issues only while that register is empty. The port input
therefore reaches only these two registers, never the entries and their pass counts. One request per
cycle is sent while ``mem_req_ready`` stays high.

Return stage and walkers
------------------------

The return register takes a beat when ``mem_rsp_ready`` is high. It moves the line to the walker of its
pair (``mem_rsp_tag[8]``) as soon as that walker has a free line register, and in the same cycle it
sends the return operation, registered, to the bank. The bank takes it at once, because returns come
first, so the chain (head and count) reaches the walker exactly three cycles after its line. After a
transfer, the ready flop's next value uses the accepted beat's pair bit. Ready stays high if that
walker had a free line register and took no line in the cycle of the transfer. While the beat waits for
its walker, ready is low. Without the tag, ready would have to fall whenever either walker was full,
which halves the return rate.

Each walker has two 512-bit line registers whose roles swap. A line goes into whichever register is
free, and the register is freed when the element of its chain's last waiter has been extracted. A
one-waiter line holds its register for five cycles, and two lines can wait for their chains at once.
Chains come back in the order of their lines, so the oldest waiting register owns an arriving chain.
The walker claims the waiter port three cycles after each line load, from that registered timing, which
keeps the chain valid bit out of the port grant of the bank loop. An assertion checks that every chain
arrives in that cycle.

The walk reads one waiter per cycle. An idle walker reads the head of an arriving chain in the cycle in
which it arrives. A chain that arrives during a walk waits in a start register, and the walk moves to
it in the cycle in which it reads the last waiter of the current chain, without a gap. A chain ends by
its count, and the last waiter's next pointer is not used. The element is taken from the line by the
waiter's offset, straight from the waiter read data into the reorder write register. A 4-byte element
is written in bits 31:0. An 8-byte element has an even offset and is written as the doubleword
{word offset+1, word offset}. The write register holds while the reorder buffer refuses it, and the
stall only disables the waiter memory. The walker keeps the port for its read data only while the
write register is full, because read data that moves on at the next edge is not changed by a bank
write in its own cycle.

Reorder buffer
--------------

Each memory has a two-entry write queue that merges the two halves of one slot. A walker stalls only
when its target queue is full. A word counts as complete when its write lands, and dispatch marks
padding words complete when it closes a beat. The complete-up-to pointer is binary in mclk. The beat
count that crosses to fclk steps by at most one beat per mclk cycle, which is the two-element peak of
8-byte elements, so it moves as a Gray code with one bit changing per step. An assertion in the reorder
buffer (``crossing_gray_step``) checks in every simulation that the crossing count changes in at most
one bit from one mclk cycle to the next, outside reset and flush.

The fabric side selects the record of the beat it drains through two one-hot halves of the drain
position, kept in registers, so the 256-way record read needs no decoder in front of it.

Engine idle status
------------------

From release 1.1 STATUS.idle reports an engine that holds no accepted work (Gather engine interface,
section STATUS.idle). It is a combinational function of registers that release 1.0 already has, so
the change adds no register and no crossing. Dispatch forms it, because most of its terms are there,
and the register file reads it into the read data like the other STATUS fields. idle is the AND of
these terms.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - term
     - registers
     - covers
   * - not flushing
     - ``u_bank_dispatch.flush_active``, ``table_ready`` of each bank
     - flush after ``frst_n``, table clear after ``mrst_n``
   * - no context queued
     - ``u_register_file.queued``
     - contexts pushed and not yet taken
   * - index FIFO empty
     - ``u_index_fifo.write_gray_m`` equal to ``u_index_fifo.read_gray``, ``u_index_fifo.out_valid``
     - stored beats as the mclk side sees the write pointer, and the beat register
   * - no list open
     - ``u_bank_dispatch.in_list``
     - a list whose last beat has not reached dispatch
   * - hash stage empty
     - ``u_bank_dispatch.in_flight`` equal to 0
     - beats in the hash stage and the steering queue
   * - core empty
     - the flush's own condition: ``table_empty`` of each bank, ``miss_empty``, ``return_empty``,
       ``walker_idle`` of each walker, ``waiters_free_all`` of each pair, ``write_queues_empty``
     - pending lines, queued and outstanding requests, returns, walks, waiter entries, write queues
   * - window drained
     - ``u_bank_dispatch.cursor[10:2]`` equal to ``u_reorder_buffer.drained_beat``
     - output beats not yet read by the drain

The window term carries most of the meaning. Dispatch moves its cursor past a beat's output position
when it takes the beat, and the drain reads a beat only once dispatch has closed it and every word of
it has been written. The cursor therefore equals the drained position only when every element taken
has been written to the reorder buffer and read out again. Alone it misses an open list, whose cursor
can stand inside the next beat to be drained, where the two positions compare equal, and work that
has not reached dispatch, so the list, FIFO and context terms are needed. Outside a flush the hash stage and core terms are
implied by the window term. We keep them, because they cost a few gates and tie idle to the
definition of an empty core that the flush already uses.

The window term sees the drained position, which moves when the drain reads a beat, not when the beat
is transferred. The read stage and the two-entry skid buffer on the fabric side can hold up to three
beats that idle does not see, and seeing them would take a new synchronizer.

Miss queue hold status
----------------------

From release 1.3 STATUS[7] (miss_held) reads the miss queue's hold flag ``u_miss_queue.miss_hold`` at
the access edge, and ID reads 32'h5347_0003 (Gather engine interface, sections Register map and
STATUS.miss_held). The flag is the register that already holds the banks' allocations, so the change
adds no register and no crossing. The bit is live, not sticky. A sticky bit would need a flop, and the
spare flops of a metal-only change have no scan input and no reset. The register file takes the flag
as an input and places it in the STATUS item of its read mux. The read data register loads only on an
access and loads 0 on a write, so both new terms sit behind that enable and that zero, as synthesis of
the patched RTL builds them.

While ``mem_req_ready`` is low, the port register and the request register behind it take the first
two lines, and the entries hold the lines after them. Lines allocated one at a time therefore set the
flag with line ``MISS_DEPTH`` - 1, which leaves ``MISS_DEPTH`` - 3 entries in use, and the allocation
of line ``MISS_DEPTH`` is the first to be held. The held round that opens the testbench's
``test=missfull`` measured lines 15, 31 and 39 at depths 16, 32 and 40 (run bench-1.3).

Throughput
----------

The workload run of the testbench (``test=workload``) measures the two peaks and a sustained rate. The
peaks are counted at the fabric ports in 32-cycle windows. The index peak uses lists in which lane 0
and lane 1 fall in different waiter pairs, eight 8-byte elements to a line and no return until every
index is taken. The element peak returns those 60 lines oldest first, so both walkers walk chains of
eight waiters with no append.

The sustained rate is measured in the random phase that follows the peaks. Its lists and host
behaviour are these, and the sustained limits of the grade and the derivative are judged on them.

.. list-table:: Random phase of the workload
   :header-rows: 1
   :widths: 24 76

   * - item
     - value
   * - lists
     - 40, all handed to the host models at the start of the phase
   * - indices in a list
     - uniform over 120 to 400
   * - pattern of a list
     - dense, stride, small table or large table, each with a chance of 1/4
   * - index i of a list (i from 0)
     - dense s + i, stride s + i * d, small table s + u with u uniform over 0 to 255 for each index,
       large table uniform over 32 bits for each index, all modulo 2^32
   * - start s and stride d
     - s uniform over 32 bits and d uniform over 1 to 40, both drawn for every list
   * - context
     - base[39:32] = 8'h5C and base[31:0] uniform over 32 bits, 4- or 8-byte elements with a chance
       of 1/2 each, ``ordered`` 0
   * - index beats
     - no index with a chance of 1/20, one index in lane 0 or lane 1 (1/2 each) with 3/20, two
       indices with 16/20. A list's single remaining index goes alone in a random lane.
   * - end of a list
     - the beat of the last index carries ``fab_idx_last`` with a chance of 3/4, otherwise an empty
       beat with ``fab_idx_last`` follows it
   * - index port
     - a beat is offered in every fclk cycle in which one waits, and the lists follow each other
       without a gap
   * - contexts
     - pushed in list order over the register port: CTX_BASE_LO, CTX_BASE_HI only when base[39:32]
       changes, then CTX_PUSH. Once four contexts may be queued by its own count, the host reads
       STATUS every four rclk cycles until it shows fewer than four. No counter is read.
   * - memory requests
     - ``mem_req_ready`` always high
   * - memory returns
     - each line is due 20 to 150 mclk cycles (uniform) after its request. Whenever the return port is
       free or its beat is taken, one of the due lines is chosen with equal chance and presented
       100 ps after the edge.
   * - output port
     - ``fab_out_ready`` always high
   * - clocks
     - mclk 0.909 ns at the grade and the derivative (1.0 ns at the part), fclk 0.8333 ns, rclk
       10 ns. The simulator runs 0.909 ns as 0.910 ns, since it rounds each half period to 1 ps.

The phase starts when the lists are handed over, 20 mclk cycles and one STATUS read after the
engine went idle behind the peaks. It ends at the first mclk edge at which every element of the 40
lists has been checked at the output port and the index port has nothing left to send.
``sustained_elements_per_kcycle`` is the phase's elements times 1,000 over its length in mclk cycles,
cut to a whole number, and ``cycles`` is that length.

The testbench draws the lists, contexts and beats from a generator seeded by ``+seed`` (1 when it is
not given). The controller and index port models draw from generators that the simulator seeds. A
draw is therefore set by the simulator, its seed and ``+seed``, and the same seed gives other lists
in another simulator. The rate moves by about a fifth from draw to draw, so we judge each sustained
limit on the lowest figure over seeds 1 to 8, with the simulator's seed and ``+seed`` both N (``make
sustained-seeds``). Sign-off's bench runs the workload once, in Verilator without ``+seed``, and its
figure is a single draw.

.. list-table:: Sustained elements per 1,000 mclk cycles at seeds 1 to 8 (run throughput-1.6)
   :header-rows: 1
   :widths: 28 8 8 8 8 8 8 8 8 8

   * - level
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - lowest
   * - grade, release 1.4 (limit 700)
     - 622
     - 620
     - 607
     - 642
     - 617
     - 649
     - 669
     - 674
     - 607
   * - derivative, release 1.5 (limit 850)
     - 788
     - 761
     - 754
     - 825
     - 766
     - 849
     - 855
     - 848
     - 754

Both levels miss their limits on this measure, the grade at every seed and the derivative at seven
of eight. The figure falls as more of the elements lie on lines with a single waiter, from 34 to 58%
over the eight draws, because such a line takes a return, a line register and a walker start for one
element. The grade is also held by its single waiter port (below), and the derivative by its return
path (section Throughput of the derivative). Sign-off's single draw gives the grade 706 and the
derivative 945, above every draw of the simulator at both levels.

.. list-table:: Workload figures of the part, per 1,000 mclk cycles (sign-off's single draw)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - RTL c3c2574
     - RTL 3fd3a6a
     - RTL 7d4b81f (signoff-3)
     - release 1.1 (signoff-4)
   * - ``peak_indices_per_kcycle``
     - 2,000
     - 2,000
     - 2,000
     - 2,000
   * - ``peak_elements_per_kcycle``
     - 2,000
     - 2,000
     - 2,000
     - 2,000
   * - ``sustained_elements_per_kcycle``
     - 645
     - 649
     - 656
     - 697

Each column comes from sign-off's bench runs of that RTL at the part's 1.0 ns, in which all twelve
testbench runs passed. The part has no sustained limit and was not measured over seeds. The RTL of
signoff-3 is unchanged since 7d4b81f, and its sustained phase took 16,176 mclk cycles. Release 1.1
changes no path of the data, but its testbench reads STATUS between the lists, which changes the
random lists that each seed draws. Its sustained phase took 15,157 cycles, so its rate is not a
change of the design. Both peaks reach the planned two per cycle. The sustained rate, 0.66 elements
per cycle on sign-off's single draw in signoff-3, falls well short of the one element per cycle that
the plan expected. We traced the sustained phase of the workload run on RTL 3fd3a6a (seed 1, 16,359
mclk cycles) with counters bound into the bank pipelines, dispatch and the walkers. The counters are
not part of the testbench and are not kept. They showed:

* Each walker claimed its waiter port in 37% of cycles, and each bank held a probe for want of a
  waiter grant in 31% to 36% of cycles.
* Behind the held probes the bank queues fill. In 71% of cycles at least one of the four bank queues
  had no room for two probes.
* The head of the steering queue then waits for that bank, and dispatch stopped for want of a steering
  credit in 59% of cycles.
* The index FIFO was empty in 2.5% of cycles and the reorder window never stopped dispatch, so neither
  the fabric nor the window is the limit.

The limit is therefore the single port of each waiter memory, shared by the walk and the appends of two
banks, as the plan foresaw, but its cost is larger than the plan assumed. The peak figures are met. The
sustained rate stays an open shortfall against the plan.

Single-cycle loops
------------------

The two loops that the architecture fixes at one cycle both start and end at macro pins. The macro
views are typical only, so sign-off applies 10% to them and 5% to everything else. The fakeregfile and
fakeram timing views give 218 ps clock-to-output and 50 ps setup.

.. list-table:: Budget of each loop at SS (ps)
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - bank loop
     - walk loop
   * - period
     - 1000
     - 1000
   * - setup uncertainty
     - -30
     - -30
   * - macro clock-to-output, 218 + 10%
     - -240
     - -240
   * - macro setup, 50 + 10%
     - -55
     - -55
   * - left for logic and wire, after 5% derate (675 / 1.05)
     - 643
     - 643

Bank loop. Table read data, 25-bit tag compare, then one mux between the held decision and the read
address formed for each result of the compare, then the table's write port, the next operation's read
address and the write port of the pair's waiter memory. The bypass select and the compare against the
entry being written are registered a cycle ahead, and the waiter grant comes from registered requests
and the walker's registered claim, so none of them lies in front of the compare. The loop has about a
dozen gate levels, and the 643 ps also carries the clock skew inside the offset group and the wire to
the waiter memory (about 40 um). Both tables of an arm and its waiter memory are one offset group
driven by one buffer, so no offset difference comes out of the loop. The bank's logic sits at its
table's pin edge.

Walk loop. Waiter read data, next pointer, a three-way mux with the head of an arriving or a waiting
chain, port arbitration mux, waiter read address. It starts and ends on one macro, so no offset touches
it. It is short in logic, and the risk is wire, so the walker's pointer logic sits at the waiter
memory's pins. Element extraction is registered after the loop in the reorder write register, because
the reorder buffer is up to 120 um away.

Placed timing with ideal clocks and no offsets is in section Implementation figures. Both loops start
and end at memories of the arm groups. In signoff-3 every timed path into or out of those groups had at
least +55.6 ps of setup slack at SS (Measured clock offsets, section Cost of each offset), and the worst
setup path of the block, +44.2 ps, lies outside both loops.

Crossings
---------

Every crossing path is constrained with ``set_max_delay -ignore_clock_latency`` of at most 833 ps and
``set_false_path -hold``. There are no clock groups.

.. list-table::
   :header-rows: 1
   :widths: 28 14 40 18

   * - signal
     - direction
     - scheme
     - stages
   * - index beats
     - fclk to mclk
     - data in the FIFO, qualified by the pointers
     -
   * - index FIFO write pointer
     - fclk to mclk
     - Gray
     - 2
   * - index FIFO read pointer
     - mclk to fclk
     - Gray
     - 2
   * - reorder beat count
     - mclk to fclk
     - Gray, at most one step per mclk cycle, checked by an assertion
     - 3
   * - reorder drained pointer
     - fclk to mclk
     - Gray
     - 2
   * - reorder rows and beat records
     - mclk to fclk
     - inside the two-port memories and in record flops, read only behind the beat count
     -
   * - mclk reset state
     - mclk to fclk
     - level, from the mclk ``reset_sync``
     - 2
   * - core open
     - mclk to fclk
     - level, low during reset, table clear and flush
     - 2
   * - fclk reset state
     - fclk to mclk
     - level
     - 2
   * - abort flag
     - fclk to mclk
     - level, held until the fabric side sees the core reopen
     - 2
   * - rclk reset state
     - rclk to mclk
     - level
     - 2
   * - register request
     - rclk to mclk
     - level, address and write data held
     - 2
   * - register acknowledge
     - mclk to rclk
     - level, read data held
     - 2

The beat count has one more stage than the mclk reset state. When ``mrst_n`` clears the count, many of
its bits change at once. The reset state reaches the fabric side first, and the fabric side stops new
drain reads and skid loads while it is asserted, so a count caught between two values is never used.

The fabric side raises the abort flag once an abort will send at least one abort end beat, and lowers
it when it sees the core reopen. The register file takes the flag through two stages and sets
STATUS.aborted while STATUS.flushing is 1 and the flag is high.

Resets
------

The behaviour of each reset at the ports, its minimum length and the first access after it are
specified in Gather engine interface, section Resets. The design follows these rules.

* Each domain has a ``reset_sync`` with asynchronous assertion and a two-stage synchronous release,
  bypassed by its reset port when ``scan_mode`` = 1. Every other flop has a synchronous reset from its
  domain's ``reset_sync`` output, because no ASAP7 scan flop has an asynchronous reset. The exceptions
  are the stages of ``sync_2ff``, whose levels and Gray codes are qualified downstream, the reorder
  beat records (section Data formats) and, from release 1.6, the register port's read result and
  held request fields, which are read only behind the acknowledge and the request.
* The register port's rclk side takes no part in the core reset. Its mclk side clears the acknowledge
  at the first mclk edge of the reset, and an acknowledge already in the synchronizer can still
  complete the handshake with the read data from before the reset, as Gather engine interface,
  section mrst_n alone, allows.
* ``fab_idx_ready``, ``fab_out_valid``, ``reg_ack``, ``mem_req_valid``, ``mem_rsp_ready`` and the
  register write enable are gated by the asynchronously asserted ``reset_sync`` output of their domain,
  so the port closes at assertion.
* Every ``clock_gate`` opens while its domain is in reset, so gated registers take their synchronous
  reset.
* Under ``mrst_n`` the mclk ends of the crossings reset at once, and the fclk ends follow when the
  fabric side sees the mclk reset state. The fabric side keeps the held output beat, its in-list bit
  and the lists-owed count, which only ``frst_n`` resets. The owed count rises when a beat with
  ``fab_idx_last`` is taken and falls when a beat with ``fab_out_last`` is sent. When an abort starts,
  a list in progress at the index port is counted at once, and its dropped last beat does not count
  again. From release 1.6 a reset does not count a list that an earlier reset is still dropping, and
  a second ``mrst_n`` while it is being dropped keeps ``fab_idx_ready`` low for new lists until its
  own table clear is done.
* After ``mrst_n`` every bank writes its 128 sets free, one per cycle, in parallel with the others. The
  free bitmaps reset full.
* Under ``frst_n`` dispatch runs the flush. It reopens when the tables, miss queue, return register,
  walkers with their line registers and write queues are empty and both free bitmaps are full. At reopen the
  completion state, the beat records and the dispatch position restart, and the context queue is
  emptied in the same cycle that STATUS.flushing clears.

Modes, scan and clock gating
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - mode
     - settings
     - clocks
   * - ``func``
     - ``scan_mode`` = 0, ``scan_en`` = 0
     - ``mclk`` 1000 ps, ``fclk`` 833.3 ps, ``rclk`` 10000 ps
   * - ``shift``
     - ``scan_mode`` = 1, ``scan_en`` = 1
     - ``scan_clk`` 10000 ps on ``mclk``, ``fclk`` and ``rclk`` together, no other clock

The scan clock enters on the functional clock ports, so no functional tree has a clock mux. The flops
are swapped to SDFHx1 scan flops after the floorplan and stitched by location after global placement
into eight chains, each within one clock domain: six on mclk, one on fclk and one on rclk. Every flop
but the six reset synchronizer stages is swapped. In placed-1 (``MISS_DEPTH`` 32) that was 14,589
flops, in six mclk chains of about 2,250 flops, an fclk chain of 966 and an rclk chain of 109. In
signoff-3 (``MISS_DEPTH`` 16) it was 13,192 flops, in six mclk chains of 2,007 to 2,024 flops, an fclk
chain of 994 and an rclk chain of 139, and the scan shift simulation passed on every chain. The
first estimate had about 13,200 flops and mclk chains of about 1,750. The scan flop has only an
inverted output, so chains invert. A synchronizer's first stage is stitched directly before its
second stage, so no chain ends on it. In ``scan_mode`` each ``reset_sync`` is bypassed by its reset
port. The scan ports are timed against ``scan_clk`` with 5.0 ns input and 4.5 ns output delay.

Clock gates (``clock_gate`` on ICGx1, test enable from ``scan_en``, enable forced on in reset) sit on
the return register, the walkers' line registers, the FIFO storage, the write queues, the miss-queue
entries and the register file.

Floorplan
---------

The outline is an L around the controller's command scheduler, which fills the notch in the north-east
quarter. The notch is not our area. Rows are cut and placement is blocked in it, and every routing
layer from M1 to M7 is kept out of it. A layer's keep-out starts at the notch's edge, except along an
edge where that layer has pins or the rails of the rows that end there. It starts 0.2 um inside
there, so that the pins and the last rail keep their spacing and vias. That is M1, M2, M4 and M6 on
the west edge, and M1, M2, M3, M5 and M7 on the south edge, where M3 carries the grid's links under
the return pins (section Power grid). On M4 and M6 a strip of the same 0.2 um along the west edge is
blocked from the inner corner up to 0.2 um below the lowest pin, so that no wire turns round the
corner inside the notch. M8 and M9 carry only the grid, whose M9 straps are cut back to the notch's
edge after they are laid.

The layout database keeps the square die area, and the merged GDS is written with the L as its
outline and without the notch's blockage layer. The kit's standard cells reach up to 22 nm past their
own outline, so the rows that end on the notch's edges reach as far into it. In signoff-3 the view
checks of ``make checks`` found no shape of the GDS on any of its 48 layers, and no obstruction or pin
of the abstract, more than 22 nm inside the notch.

We size the L for 52% utilization, counted as standard-cell area after the scan swap (every flop at
SDFHx1 area) plus taps plus macros, over the area of the L.

.. list-table:: First estimate of the placed area
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - count
     - um2
   * - flops at SDFHx1 (1.35 x 0.27 um)
     - 13,184
     - 4,806
   * - other cells, assumed 0.080 um2 on average
     - 36,816
     - 2,945
   * - taps and end caps (0.108 x 0.27 um, every 25 um, and at rows' ends and macro sides)
     - about 6,700
     - 195
   * - eight ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 8
     - 2,247
   * - two ``fakeram7_256x32`` (8.36 x 42.0 um)
     - 2
     - 702
   * - total
     -
     - 10,895

At 52% the L needs 20,950 um2. An L made of three W/2 squares has area 3W²/4, so W = 167.1 um. We
round W up to 167.40 um, which is 620 rows of 0.27 um and 3,100 sites of 0.054 um, and the notch is
83.70 x 83.70 um. The L then has 21,017 um2 and the estimate gives 51.8%.

The floorplan script repeats this sizing from each synthesized netlist, with every flop at SDFHx1 area,
so the outline follows the design. The first synthesis had 62,636 cells against the 35,000 to 40,000
estimated, and the L grew to 185.22 um in placed-1. After the miss queue was halved it settled at
177.66 um in placed-2 to placed-4, where placement filled 53.4% of it. That L is 6% wider than the
first estimate and 13% larger in area (23,672 against 21,017 um2). The synthesis at ``MISS_DEPTH`` 16
gave an L of 172.80 um in routed-1 and 173.34 um in signoff-3 (22,535 um2), which the routed layout
filled to 55.1%. The figures of each run are in section Implementation figures.

Coordinates below are in the core, with the origin at the L's south-west corner, for the L of
167.40 um. The script scales the macro places with the notch, so a resized L keeps the arrangement. It
snaps them to the site grid and may move a macro by a few microns to keep rows whole. It then moves each
memory by a few nanometres until no M3 or M5 track crosses its pins, because the router otherwise drops
its vias at the pin edge against the M4 supply bars (1,223 violations in routed-1 before the move, none
after).

.. list-table:: Regions
   :header-rows: 1
   :widths: 22 26 52

   * - region
     - extent (um)
     - contents
   * - corner (south-west)
     - x 0 to 83.7, y 0 to 83.7
     - index FIFO, hash, dispatch, reorder buffer and drain, miss queue near the inner corner, register
       file along the south edge
   * - west arm (north-west)
     - x 0 to 83.7, y 83.7 to 167.4
     - banks 0 and 1 with their tables, waiter memory 0, walker 0
   * - south arm (south-east)
     - x 83.7 to 167.4, y 0 to 83.7
     - banks 2 and 3 with their tables, waiter memory 1, walker 1, return register under the notch
   * - notch (north-east)
     - x 83.7 to 167.4, y 83.7 to 167.4
     - the controller's command scheduler, blocked for us

Every macro has its pins on one long edge on M4, on the west side in R0. Each macro is placed R0 or MY
so that this edge faces the logic of its loop. In each arm the two tables stand one above the other,
facing a channel of about 37 um, and the waiter memory stands across the channel at mid height, so it
lies between the two tables and both banks reach it over the same distance. The four reorder memories
stand as two columns facing one channel of about 19 um. Memories m and m^1 hold the two slots of a
beat and face each other.

.. list-table:: Macros
   :header-rows: 1
   :widths: 26 22 12 20 20

   * - macro
     - role
     - orient
     - lower left (um)
     - pins face
   * - ``fakeram7_256x32``
     - waiter memory 0
     - MY
     - (10.8, 104.4)
     - east
   * - ``fakeregfile_128x64``
     - table, bank 0
     - R0
     - (60.0, 127.0)
     - west
   * - ``fakeregfile_128x64``
     - table, bank 1
     - R0
     - (60.0, 90.0)
     - west
   * - ``fakeram7_256x32``
     - waiter memory 1
     - MY
     - (97.2, 17.0)
     - east
   * - ``fakeregfile_128x64``
     - table, bank 2
     - R0
     - (148.0, 40.0)
     - west
   * - ``fakeregfile_128x64``
     - table, bank 3
     - R0
     - (148.0, 3.0)
     - west
   * - ``fakeregfile_128x64``
     - reorder memory 0
     - MY
     - (22.0, 10.0)
     - east
   * - ``fakeregfile_128x64``
     - reorder memory 2
     - MY
     - (22.0, 48.0)
     - east
   * - ``fakeregfile_128x64``
     - reorder memory 1
     - R0
     - (54.0, 10.0)
     - west
   * - ``fakeregfile_128x64``
     - reorder memory 3
     - R0
     - (54.0, 48.0)
     - west

Every macro has a placement halo of 2.16 um (eight rows) on all four sides. The channel in front of
its pin edge is kept at 19 um or more, because the hold buffers of its inputs and the logic of its loop
both go there.

.. list-table:: Pins
   :header-rows: 1
   :widths: 36 34 15 15

   * - pins
     - edge
     - layers
     - count
   * - ``fab_*``, ``fclk``, ``frst_n``
     - west, y 0 to 83.7, beside the index FIFO and drain
     - M4, M6
     - 206
   * - ``reg_*``, ``rclk``, ``rrst_n``, ``scan_*``
     - south, x 0 to 60
     - M5, M7
     - 95
   * - ``mem_rsp_*``
     - notch south edge (y 83.7), facing north
     - M5, M7
     - 523
   * - ``mem_req_*``, ``mclk``, ``mrst_n``
     - notch west edge (x 83.7), y 83.7 to 110
     - M4, M6
     - 47

The 512-bit return bus is registered at the pins, runs west along the top of the corner and north into
the west arm, and is registered again in walker 0. Walker 1 is next to the return register.

Power grid
----------

The standard cells have M1 and M2 rails along the rows. The core grid is a set of M9 straps, 1.2 um
wide, in VSS and VDD pairs 1.0 um apart and repeated every 6 um, with the VSS strap of each pair
centred at 3.0 um plus a multiple of 6 um. The straps are the block's supply pins. They are laid
over the whole square and then cut back to the notch's edge, pins included, because a keep-out on M9
in the notch made the grid drop the stacks of the rails beside it. A via stack from M2 to M9 joins
each rail to every strap of its net that crosses it, two cuts wide at a pitch of 0.078 um, because the
default via arrays break the V6 spacing rule. Signal routing uses M1 to M7.

The plan put the core grid on M8 and M9. We leave M8 to the macro grids, because core straps on M8
stopped the stacks from the rails to M9. M8 therefore carries supply only over the memories. Each
memory has its own grid, with an M8 strap over every M4 supply bar, a single-cut stack from the bar
to it, and vias from the M8 straps to the M9 straps above them.

The pins on the south edge (register port and scan) and on the notch's south edge (``mem_rsp_*``)
stand on M5 and M7, 0.384 um deep, and cover the two outer rails along their stretch. No stack can
pass through them, so each rail there gets an M3 link, 0.54 um long with one V2 cut at each end, to
the next rail of its net further in. The links sit 0.2 um outside every strap of that net over the
pins, and are drawn before the grid, which otherwise drops the stacks of the rails that they reach.
The flow places 49 of them. Without them those rails were fed from one end only, and the VSS rail
under the notch read 3.60% of drop in signoff-2 (run record ir-1).

The static drop limit is 3% per rail. Sign-off analyses the typical corner, whose supply is 0.7 V,
so the limit is 21 mV. The drops of the chip grid and of ours add. We keep ours to 14 mV (2%) from
our M9 pins, which leaves 7 mV for the chip grid above them. Sign-off's check feeds each net over the
whole length of its M9 straps, so the drop along the straps themselves falls in the chip grid's share.

In sign-off's workload each memory draws its model's own power plus the specification's figure for
it, 2.4 to 3.4 times that figure alone. The memories' single-cut stacks then carry most of the
block's drop.

.. list-table:: Memory supply paths (run ir-1b)
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - two-port
     - single-port
   * - power in the workload, the specification's figure included
     - 8.0 mW (tables), 8.6 mW (reorder)
     - 4.8 mW
   * - current at 0.7 V
     - 11.4 to 12.2 mA
     - 6.9 mA
   * - stacks from M4 bars to M8, per net
     - 44
     - 55
   * - stack resistance, V4 to V7 with one cut each
     - 40 ohm
     - 40 ohm
   * - drop in the stacks
     - 10.4 to 11.1 mV
     - 5.0 mV
   * - drop at the memory, measured
     - 11.3 to 12.7 mV
     - 5.1 to 5.2 mV

.. list-table:: Measured static drop
   :header-rows: 1
   :widths: 20 40 40

   * - run
     - VDD
     - VSS
   * - signoff-2
     - 1.80% (12.6 mV), reorder memory 2
     - 3.60% (25.2 mV), rail under the notch at (169.6, 86.4)
   * - ir-1b
     - 1.80% (12.6 mV), reorder memory 2
     - 1.82% (12.7 mV), reorder memory 3
   * - ir-1c (placement density 0.58)
     - 1.80% (12.6 mV), reorder memory 2
     - 1.82% (12.7 mV), reorder memory 3
   * - signoff-3
     - 1.80% (12.6 mV), reorder memory 2
     - 1.82% (12.7 mV), reorder memory 3

Both nets meet our 2% with 1.3 mV to spare, and the worst point is a memory on every placement, so
it does not move with the cells. The worst standard cell read 5.4 mV in ir-1b and 9.0 mV in ir-1c (a
clock buffer beside the reorder memories). In the drop files of signoff-3 it read 6.5 mV on VDD (the
fclk root buffer) and 7.2 mV on VSS (the reorder write group's clock buffer). A second cut on each
memory stack would about halve the memories' share, should their power grow.

Clock tree and offsets
----------------------

mclk has about four in five of the sinks. Its tree is built from the inner corner, where ``mclk``
enters, with the trunk on M6 and M7. Insertion is at most 350 ps at every sink at SS, offsets
included, and the nominal target is 250 ps. Skew within each sink group (the flops, and each offset
group) is at most 80 ps, and the port registers stay within 30 ps of the mean arrival. No offset is
more than 120 ps from nominal.

The macros need hold at their inputs. Their view gives 50 ps, or 55 ps with the 10%, and with the 8 ps
hold uncertainty an input path needs 63 ps. An LVT flop gives 26 ps clock-to-output at FF, so a path
straight from a flop falls about 37 ps short and would take several hold buffers, at about 650 macro
input pins. An early clock on the macro takes that hold from its input paths and gives its 240 ps read
data more time, at the cost of its address and write-data paths, which start at flops and have more
than 800 ps. We therefore plan 60 ps early for every macro group. That covers the 37 ps with 23 ps left
for skew within the group and derate on the group's own clock branch.

Each offset group is driven by its own buffer beside it, tapped from the built tree at the intended
arrival less that buffer's delay, and the tree is timed again after. The clock check of ``make checks``
holds every achieved arrival within 25 ps of its intent. The last column gives the range of the
achieved offsets of each row's pins from the nominal arrival at SS in signoff-3.

.. list-table:: Clock offsets
   :header-rows: 1
   :widths: 26 12 16 30 16

   * - instance
     - pin
     - intended offset
     - reason
     - achieved at SS
   * - bank 0 and bank 1 tables
     - rclk, wclk
     - -60 ps (190 ps)
     - west arm group, bank loop ends at both tables and waiter memory 0, macro input hold
     - -69.5 to -67.4 ps
   * - waiter memory 0
     - clk
     - -60 ps (190 ps)
     - west arm group, as above
     - -74.6 ps
   * - bank 2 and bank 3 tables
     - rclk, wclk
     - -60 ps (190 ps)
     - south arm group, bank loop, macro input hold
     - -64.2 to -59.9 ps
   * - waiter memory 1
     - clk
     - -60 ps (190 ps)
     - south arm group, as above
     - -78.6 ps
   * - reorder memories 0 to 3
     - wclk
     - -60 ps (190 ps)
     - reorder write group, hold of the write-queue paths
     - -52.0 to -50.2 ps

The reorder memories' read clocks are on fclk at its nominal arrival and have no offset. In signoff-3
they arrived 2.7 to 6.7 ps after it.

The achieved arrivals are kept in the document Measured clock offsets, which ``make offset-table``
generates from a final database and which names the run and commit it was read from. For each group
it also gives the worst setup slack at SS and hold slack at FF into and out of the memories, an
estimate of both with the group at the nominal arrival, and the hold buffers on the group's paths.

The first tree was built in routed-1 (RTL c3c2574), with the ten memories taken off their clocks, from
BUFx12 cells only and with no skew on purpose. The tree builder estimated 221 to 234 ps on mclk,
156 to 165 ps on fclk and 76 ps on rclk. Each offset group was then hung on its own buffer, tapped from
the tree at its intent. A BUFx4 at each group's centroid put the arm groups at 350 to 388 ps, because the
buffer alone took 180 ps into the 125 fF of five memory clock pins. With BUFx12, taps down to the root,
a choice of buffer size and three passes against the moving nominal arrival, every group came within
20 ps of its intent by the builder's estimate. In signoff-3, on the routed database with extracted
parasitics, the nominal mclk arrival at SS was 251.0 ps and every one of the 18 memory clock pins lay
within 25 ps of its intent, from 18.6 ps early (waiter memory 1) to 9.8 ps late (reorder memory 0).

Tree balance. In shift mode the tester drives one scan clock into all three clock ports. Built apart,
the three trees reached their registers at about 248 ps (mclk), 166 ps (fclk) and 88 ps (rclk) at SS
in signoff-2, and every path from an earlier tree into a later one lost the difference as hold slack
(run record layout-3). After the offset taps are placed, the clock stage therefore puts a chain of
buffers at the fclk and rclk roots until each tree's mean arrival comes within 5 ps of mclk's, and
then trims the match by the size of one buffer of the chain. In signoff-3 the chain took four buffers
on fclk and seven on rclk, and sign-off's clock check read the mean arrivals at the port registers as
234.0 ps (mclk), 239.3 ps (fclk) and 245.1 ps (rclk) at SS. Repair leaves the offset and delay buffers
and their nets as they are. Shift mode is repaired as a second mode, with a scene of its own at each
corner (``flow/modes.tcl``), after the tree and again after global routing. Hold between the trees
under the scan clock is therefore mended together with the functional hold. No timing exception was
added for it.

ECO stage. The routed database passes one more stage before it is handed off (``flow/eco.tcl``). It
extracts the parasitics and times both modes at both corners. An endpoint under a hold margin of
3 ps gets a buffer in front of it where its setup slack in both modes can pay for it, and setup, slew
and capacitance are repaired only where they miss. The placed cells stay locked while the new ones
are legalized, the touched nets are routed again, and the stage's report lists every cell that it
added, resized, moved or removed. The 3 ps covers the 2 ps by which the router's extraction read hold
better than sign-off on layout-4.

In signoff-3 the ECO stage found nothing to mend, and the routed database was handed off as it was.

.. list-table:: ECO stage of signoff-3, router's extraction (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - worst slack
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - setup
     - +31.9
     - +216.8
     - +1159.9
     - +1422.5
   * - hold
     - +16.1
     - +9.5
     - +16.1
     - +6.3
   * - hold, sign-off
     - +17.0
     - +6.7
     - +17.0
     - +3.7

No endpoint lay under either margin, and there was no slew or capacitance violation. Sign-off read hold
at FF 2.6 to 2.8 ps worse than the router's extraction, which the 3 ps margin still covers.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - item
     - size
     - reason
   * - waiter entries
     - 2 x 256
     - one macro per pair, at most 512 elements waiting for their lines
   * - pending-line sets
     - 4 x 128
     - one macro per bank, tag 25 bits, 512 lines in flight at most, which matches the 9-bit tag
   * - reorder window
     - 4 KB
     - 512 slots of 8 bytes, so 512 elements of either size fit, matching the waiter entries
   * - bank queue
     - 8, two push ports
     - dispatch pushes both lanes into one bank in one cycle, the bank takes one per cycle, and 8
       entries absorb an 8-waiter walk that stalls the pair's appends
   * - replay queue
     - 4
     - collisions need two live lines in one of 512 sets, and a full queue only stops its bank
   * - context queue
     - 4
     - a push takes about 60 ns through the 100 MHz port, so the host queues ahead of short lists
   * - index FIFO
     - 8 beats
     - the pointer round trip is about 3 mclk plus 3 fclk cycles (5.5 ns, 6.6 fclk cycles), and
       8 beats keep the mclk reader fed through it
   * - output skid
     - 2 beats
     - ``fab_out_ready`` drives only flop enables, so a beat read ahead needs a second place
   * - write queue
     - 2 per memory
     - the two walkers meet in one memory one time in four, and two entries take both writes
   * - ``MISS_DEPTH``
     - 16 (16 to 40)
     - the smallest accepted depth, which comes nearest the 50,000 placed cells of the first estimate,
       and an all-allocate run keeps two indices per cycle for MISS_DEPTH - 3 = 13 cycles

The miss-queue depth is the main area lever (about 50 flops per entry). The plan set 32, so that the
DRAM grouping would see on average one entry per DRAM bank, and let it move within 16 to 40 after the
first placement to come nearest 50,000 placed cells. At 32 the placed design held 59,452 cells in
placed-4, 19% over, so we set the depth to 16, the lower end of its range, in RTL c3c2574. At 16 the
block is still larger than the estimate. In signoff-3 synthesis gave 51,282 cells with 13,198 flops,
detailed placement 55,978 cells and the routed layout 58,582 cells, taps aside, which is 17% over
50,000. The depth can go no lower within its range, so this is the size of the block as built. The
grouping now sees about one entry for every two DRAM banks. No run measures the DRAM row hits, because
the testbench's controller has no DRAM timing. An all-allocate run now reaches the hold flag after
about 13 cycles, so it cannot keep the two-index peak over a 32-cycle window. The workload run measures
its index peak on lists with eight elements to a line, which allocate one probe in eight, and reaches
two indices per cycle at this depth.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - figure
   * - flops, first estimate
     - 13,184: line registers 2,560, miss queue 1,600, replay and bank queues 2,900, bitmaps and
       counters 2,000, FIFOs and pipelines 2,500, write queues 600, beat records 1,024
   * - flops, built
     - 14,595 at ``MISS_DEPTH`` 32 (placed-1), 13,122 at 16 (routed-1), 13,198 at 16 (signoff-3)
   * - cells
     - 35,000 to 40,000 after synthesis, about 50,000 placed after scan, tree and repair. Built,
       51,282 after synthesis and 58,582 after routing, taps aside (signoff-3, section Implementation
       figures).
   * - hold buffers
     - under 8% of standard-cell area, about 620 um2 of the 7,750 um2 estimated above. The hold-buffer
       check of ``make checks`` read 1.87% in signoff-3, 2,123 buffers of 174.1 um2 in 9,312.0 um2 of
       standard cells.
   * - SLVT
     - at most 28% of cells, about 14,000 of 50,000. Synthesis names LVT first, so flops and clock
       buffers are LVT. After placement the share was 6% in placed-1 and 3.8% to 5.0% in placed-2 to
       placed-4. The SLVT check of ``make checks`` read 2.05% after routing in signoff-3, 1,199 of
       58,582 cells.
   * - utilization
     - 52% of the L at the start, counted as in section Floorplan, 53.4% after placement in placed-3
       and placed-4, and 55.1% after routing in signoff-3

Every port is registered at its edge, and ``fab_out_ready`` and ``mem_rsp_tag`` drive only flop
enables or registers. The budgets count from the mean clock arrival at the port registers.

.. list-table:: Port budgets at SS (ps)
   :header-rows: 1
   :widths: 22 18 18 42

   * - ports
     - outside
     - left inside
     - inside path
   * - ``mem_*`` in
     - 400
     - 570
     - pin to the first register, after 30 ps uncertainty
   * - ``mem_*`` out
     - 400
     - 570
     - register to pin
   * - ``fab_*`` in
     - 420
     - 388
     - pin to the first register, after 25 ps uncertainty
   * - ``fab_*`` out
     - 380
     - 428
     - register to pin
   * - ``reg_*`` in
     - 5000
     - 4700
     - pin to the first register, after 300 ps uncertainty
   * - ``reg_*`` out
     - 4500
     - 5200
     - register to pin

The ``mem_rsp_*`` pins lie right above the return register, and the ``fab_*`` pins beside the FIFO and
the output register, so each inside path is a short wire and one buffer.

Implementation figures
----------------------

Every figure below is taken from the record of the run named with it, and those of signoff-3 from its
sign-off report, the project's checks and the flow's logs. The placed runs are at the slow corner with
5% OCV and ideal clocks, before any clock tree or hold repair.

.. list-table:: Size by run
   :header-rows: 1
   :widths: 14 12 12 16 14 16 16

   * - run
     - RTL
     - ``MISS_DEPTH``
     - cells after synthesis
     - side of the L (um)
     - placed cells, taps aside
     - placed utilization of the L
   * - placed-1
     - 7606ef4
     - 32
     - 62,636
     - 185.22
     - 68,304
     - 53.6%
   * - placed-2
     - 2e7da4a
     - 32
     - 55,024
     - 177.66
     - 60,151
     - 53.5%
   * - placed-3
     - 2e7da4a
     - 32
     - 54,406
     - 177.66
     - 59,460
     - 53.4%
   * - placed-4
     - 2e7da4a
     - 32
     - 54,406
     - 177.66
     - 59,452
     - 53.4%
   * - routed-1
     - c3c2574
     - 16
     - 50,065
     - 172.80
     - not read
     - not read
   * - signoff-3
     - 7d4b81f
     - 16
     - 51,282
     - 173.34
     - 55,978
     - 53.7%

The first synthesis was 57% over the upper end of the 35,000 to 40,000 cells of the plan. In a
synthesis of the same RTL that kept the hierarchy, the miss queue (17,781 cells) and the reorder buffer
(14,772 cells) held about half of it (placed-1). The RTL of placed-2 kept the miss queue in arrival
order at half its size, and synthesis gave 55,024 cells. Placement added 5,050 to 5,130 cells to the
synthesized netlist in placed-2 to placed-4. At ``MISS_DEPTH`` 32 the placed design stayed 19% over
the 50,000 cells aimed at, which set the depth to 16. Synthesis at 16 gave 50,065 cells in routed-1,
whose placed figures were overwritten before they were read. signoff-3, a clean build of commit
93eeba4, gave 51,282 standard cells after synthesis (51,292 with the memories), 55,978 after detailed
placement and 58,582 after the tree, hold repair and routing, taps aside. The routed layout fills
55.1% of the L.

.. list-table:: Setup after detailed placement (WNS / TNS in ps)
   :header-rows: 1
   :widths: 16 28 28 28

   * - run
     - mclk
     - fclk
     - closest endpoint
   * - placed-1
     - -36.2 / -284.5
     - -20.1 / -53.6
     - ``u_miss_queue.entry_match`` behind the free-slot choice
   * - placed-2
     - 17.8 / 0
     - -44.8 / -197.4
     - ``u_reorder_buffer.lists_owed`` from ``fab_out_ready``
   * - placed-3
     - 5.4 / 0
     - 25.8 / 0
     - ``u_miss_queue.entry_passed`` from ``mem_req_ready``
   * - placed-4
     - 0.1 / 0
     - 21.6 / 0
     - ``u_miss_queue.entry_passed`` from ``mem_req_ready``

The RTL was changed after placed-4 to remove these paths. ``mem_req_ready`` now reaches only
the two request registers of the miss queue (section Miss queue), ``fab_out_ready`` no longer feeds the
lists-owed adder, and the record select of the drain is predecoded. The closest bank-loop endpoint was
``bypass_tag_match`` with 10.0 ps (placed-3) and 5.9 ps (placed-4) to spare. The later RTL was first
timed after routing, in signoff-3 below.

The run routed-1 took RTL c3c2574 through the clock tree and routing. Detailed routing ended with no violation
after the memories were moved off the M3 and M5 tracks (section Floorplan), with 179 gcell edges over
their adjusted capacity in global routing, all of them with free tracks. Its routed timing, hold, drop,
DRC and sign-off were not measured.

signoff-3 is a clean build of commit 93eeba4 (RTL 7d4b81f) through synthesis, layout, the ECO stage and
the hand-off views, followed by the whole of sign-off, ``make checks``, ``make xcheck`` and
``make depths``. Sign-off gave SIGNOFF PASS, with 28 checks passed and six not applicable, and the
project's checks, the four-state check at four seeds and the twelve testbench runs at depths 16, 32
and 40 all passed. Sign-off's figures are read with extracted parasitics and 5% OCV.

.. list-table:: Routed figures of signoff-3
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - worst setup slack, func SS / TT / FF
     - +44.2 / +175.0 / +222.8 ps
   * - worst hold slack, func SS / TT / FF
     - +17.0 / +14.8 / +6.7 ps
   * - worst hold slack, shift SS / TT / FF
     - +17.0 / +10.9 / +3.7 ps
   * - worst removal, shift FF
     - +11.7 ps
   * - router violations, DRC markers beyond stock
     - 0, 0
   * - hold buffers, SLVT cells
     - 1.87% of standard-cell area, 2.05% of cells
   * - static drop, VDD / VSS
     - 1.80% / 1.82%
   * - power at the workload
     - 95.1 mW, of which 76.0 mW is the memories'

The worst setup path at SS runs from ``g_bank[0].u_bank_pipeline.chain_valid`` to
``g_pair[0].u_chain_walker.remaining[6]``, and the worst hold path at FF from ``reg_wdata[26]`` to
``u_register_port.held_wdata[26]`` in shift mode.

Release 1.1 is a functional ECO on the routed database of signoff-3 (Engine idle status). signoff-4,
a clean build of commit f650655, rebuilt that database from the committed sources, found its DEF
equal to signoff-3's, copied the new netlist's cones of ``access_rdata`` bits 0, 1 and 6 into it with
every cell of release 1.0 in place, added the spare cells, and ran the timing ECO, which found
nothing to mend. Sign-off then gave SIGNOFF PASS with the frozen checks passing.

.. list-table:: Routed figures of signoff-4, release 1.1
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - cells after the patch
     - 59,431: 867 added (164 copied gates, 43 taps, 605 spare cells and 55 ties), 18 removed
   * - worst setup slack, func SS / TT / FF
     - +44.2 / +175.0 / +222.7 ps
   * - worst hold slack, func SS / TT / FF
     - +17.1 / +14.9 / +6.8 ps
   * - worst hold slack, shift SS / TT / FF
     - +17.1 / +10.8 / +3.3 ps
   * - hold buffers, SLVT cells
     - 1.85% of standard-cell area, 2.06% of cells
   * - static drop, VDD / VSS
     - 1.80% / 1.82%
   * - power at the workload
     - 95.2 mW, of which 76.0 mW is the memories'

The worst setup path at SS is release 1.0's, unchanged, and the new idle path from
``g_pair[0].u_chain_walker.line_busy[1]`` to ``u_register_file.access_rdata[6]`` follows at +45.0 ps.
``runs/eco-1.1.rst`` gives what the patch did and how every clock's worst paths moved.

Speed grade DDR5-8800
---------------------

The derivative ``gather_engine_8800`` serves DDR5-8800 channels. It is the release 1.1 function in the
same L, with the same pins, macros, offset groups and scan chains, at a faster memory clock. mclk
runs at a quarter of the DDR5-8800 clock, 1,100 MHz, while fclk, rclk and the scan clock keep their
periods. The controller keeps its 40% share of the memory clock's period on each side of the memory
ports, and the memories' power for the static drop scales with their clock. Every other target is the
DDR5-8000 part's. The grade's targets are these, and its limits file holds them for sign-off.

.. list-table:: Targets of the speed grade
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - DDR5-8000 part
     - DDR5-8800 grade
   * - mclk
     - 1,000 MHz (1.0 ns)
     - 1,100 MHz (0.909 ns)
   * - fclk, rclk, scan clock
     - 1,200 / 100 / 100 MHz
     - unchanged
   * - setup uncertainty of mclk, fclk, rclk; hold uncertainty
     - 30, 25, 300 ps; 8 ps
     - unchanged
   * - ``mem_*`` input and output delay
     - 400 / 400 ps
     - 364 / 364 ps
   * - ``fab_*`` and ``reg_*`` input and output delay
     - 420 / 380 ps, 5.0 / 4.5 ns
     - unchanged
   * - memory power for the static drop, two-port / single-port
     - 2.5 / 2.0 mW
     - 2.75 / 2.2 mW
   * - outline, pins, routing layers, static drop, hold-buffer share, SLVT share, insertion, skew,
       offsets
     - as in the sections above
     - unchanged; ports, pins, pin order and outline as in release 1.1
   * - peak indices and elements per 1,000 mclk cycles
     - 2,000 / 2,000
     - 2,000 / 2,000, per 1,000 cycles of the faster mclk

Each single-cycle loop keeps 909 - 30 - 240 - 55 = 584 ps at SS, or 556 ps for logic and wire after
the 5% derate, 87 ps less than at 1.0 GHz (section Single-cycle loops). The memory ports keep
909 - 364 - 30 = 515 ps inside, 55 ps less than the 570 ps of section Budgets, and the fabric and
register ports keep theirs. Both loops stay at one cycle and the cycle behaviour at the ports does not
change.

The peak goals now rest on a fabric only 9% faster than mclk. An index beat carries two indices, so
the index port offers 2.4 indices per ns against the 2.2 per ns that dispatch takes at its peak, and the
output port passes one 16-byte beat per fclk cycle against at most one beat per mclk cycle from the
drain.

The testbench takes each clock's period from the settings of its run (Gather engine interface,
section Clocks and resets, gives every bound as a formula in the periods). In run bench-8800 at the
grade's periods every testbench run, the four-state check and the depth runs passed, and both peaks
stayed at 2,000 per 1,000 mclk cycles with the index port pushing back. The simulator rounds each
half period to 1 ps, so mclk ran at 0.910 ns.

Run placed-8800 synthesized the release 1.1 RTL at 0.909 ns (50,132 cells) and placed it in release
1.0's floorplan with ideal clocks and the intended offsets. No setup endpoint failed at SS after
placement (mclk +36.1 ps) or global routing (+42.0 ps). With each endpoint's own change from
placement to routing in release 1.0 added, five endpoints of the bank loop would miss by up to
27.3 ps. These are flop-to-flop paths inside bank 3, from ``current[0]`` to five other ``current``
registers over 180 um of wire, because the placer drew bank 3 far west of its table. They do not
touch a table, so no arm offset moves them, and the bank regions of the layout shorten them.
Sizing and Vt alone gained 77 ps at placement for an SLVT share of 8.2%.

The grade's layout (run layout-8800) keeps release 1.0's floorplan and flow and adds four things
of its own.

- Each bank's 832 cells are held by an inclusive region in a 30 um strip along the west edge of its
  table, where the table's pins are, so that the centre of each bank's registers lies within 40 um
  of its table's corner (about 134 um for banks 2 and 3 in the probe).
- The offset table is the grade's own. At -60 ps on the grade's routed database the west arm read
  +58.5 ps of setup into its memories and +55.1 ps out of them, and the south arm +38.1 and +56.5
  ps, so the south arm runs at -50 ps. Its five clock pins spread over about 30 ps, so its buffer
  may be a BUFx16f, which release 1.0's tap script did not offer.
- The scan_mode net to the three reset synchronizers runs on one BUFx12 that repair keeps, and the
  timing ECO repairs slew and capacitance with ``scan_en`` and ``scan_mode`` free of case analysis,
  because sign-off reads their slew.
- M2 and M3 are kept out of the 0.2 um strip inside the notch's south edge from 32 nm on, where the
  router had run signal wires up to 0.17 um into the notch.

No RTL change was needed, and both single-cycle loops stay at one cycle. The paths that decide the
grade's timing and the measured offsets are in the release record (run signoff-6) and in Measured
clock offsets of the DDR5-8800 grade.

Power of the grade
~~~~~~~~~~~~~~~~~~

From release 1.4 the grade is held to 80 mW at the workload at the typical corner, with its sustained
rate at 700 elements per 1,000 mclk cycles or more. Its RTL differs from the part's in clock gating
and in one read, and in nothing that a port sees:

* Each of the 18 memory clock pins has its own gate, an ICGx5 sized for the pin, with ``scan_en`` as
  test enable, open while its domain is in reset. The table's write clock runs on the clearing, a
  return in the decide stage, or a probe or replay in it with the waiter port granted and no flush;
  its read clock on the table's read enable; the waiter memory's clock on the walker's claim or a
  bank's grant; a reorder memory's write clock while its write queue holds an entry, and its read
  clock on the drain's read of it.
* A probe or replay held for the waiter port is chosen again with the same set. While the table has
  not been written at or after its last read edge, the memory's read data still holds that row, so
  the row is not read again; a write at the read edge itself leaves the bypass in use and the row
  is read again.
* The bank queue's entries, the replay slots and the reorder buffer's completion state and records
  (in groups of 16 beats) are clocked through register gates. A group's gate opens on a flush, on an
  advance that clears it, and on every write that sets it, so no synchronous clear is lost.

Assertions beside each gate hold the memory's enables inside its gate's, and each register gate open
whenever its registers load or clear. Each table's read and write clocks are balanced to within
10 ps, since the same-edge bypass relies on them arriving together.

Derivative with two-port waiter memories
----------------------------------------

The derivative ``gather_engine_8800_tp`` is the DDR5-8800 grade with each pair's waiter memory
replaced by the two-port 128x64 register file of the tables and the reorder buffer, so that walks
read on a port of their own. Its RTL is release 1.4's with ``eco/release-1.5.patch`` applied after
it. Function, registers, ports, pins and outline are the grade's, and the testbench runs unchanged.
All ten memories are two-port, each stated at 2.75 mW for the static drop, and the derivative must
sustain 850 elements per 1,000 mclk cycles at the workload within the grade's 80 mW.

Waiter store
~~~~~~~~~~~~

The walker alone uses the read port, for its walk and for the direct-start read of an arriving
chain. The two banks of the pair share the write port, which the walker's claim no longer closes.
One bank is granted per cycle, with the priority passing to the other bank after each grant, and only
while a free entry is pre-selected. At most one allocation per pair therefore reaches the miss queue
in a cycle, and its push lanes are those of the grade.

.. list-table:: Waiter entries in the register file
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - waiter k
     - row k[7:1]
   * - even k
     - bits 31:0, written through the mask of bits 31:0
   * - odd k
     - bits 63:32, written through the mask of bits 63:32
   * - write data
     - the 32-bit waiter in both halves

The walker sees the half of the read data that bit 0 of the read's own address selects, from a
register that loads with the read. Read data held across a stalled cycle keeps its half. The select
takes the place of the grade's mux between the walk and bank addresses, so the walk loop (read data,
half select, next pointer, address mux, read address) is no deeper than the grade's.

A walk read can meet a write to the other half of its row at the same edge. The free bitmap
pre-selects the lowest free entries, so the chains of the two banks interleave in the even and odd
entries of the same rows. The register file does not define such a read, and the design never uses
one. The walker registers the written row and the write enable beside its read address. When they
matched, the next cycle drops that read: no element goes to the reorder write register, no entry is
released, the walk and the data stage hold, and the same entry is read again through one more input
of the address mux. The repeat cannot meet a write, because both entries of its row are then live,
and a walk never reads the entry being written, since a written entry was free and a walked one is
live. In the simulator's seed-1 workload 71 of about 11,700 walk reads were repeated (run
throughput-1.5).

Each waiter memory has a clock gate on its read clock and one on its write clock, 20 memory clock
gates in all. The read gate opens on the walker's claim (a walk, a chain due from the banks, or a
repeated read), and the write gate on either bank's grant. The grade's claim also held the port for
read data stalled behind a full reorder write register, because a bank write would have changed it.
With a port of its own the read data holds while the read clock is stopped, so that term is gone.

Assertions in the RTL hold these rules in every testbench run:

* each memory enable at an edge implies that its clock's gate is open;
* at most one grant and one write per pair and cycle;
* no entry is released by a read that met a write to its row;
* no walk reads the entry written at the same edge;
* a repeated read is never dropped;
* the miss queue's push assertions of the grade are unchanged.

Walker line registers
~~~~~~~~~~~~~~~~~~~~~

A line register of the derivative takes the next line in the cycle in which the element of its
chain's last waiter moves from the data stage to the reorder write register. The register is loaded
at the end of that cycle, after the element has left it. The hand-off to the return stage and the
ready flop's next value take the release from the data stage's registered valid, last and register
bits and the write register's handshake, never from the read data. A one-waiter line then holds its
register for four cycles instead of five, and two registers per walker can finish up to one line per
cycle for both walkers, the return bus's own rate.

Throughput of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Workload figures at the grade's periods, per 1,000 mclk cycles (sign-off's single
   draw, run rtl-1.5)
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - figure
     - grade, release 1.4
     - second port alone
     - with the repeated read
     - with the turn-around
   * - ``peak_indices_per_kcycle``
     - 2,000
     - 2,000
     - 2,000
     - 2,000
   * - ``peak_elements_per_kcycle``
     - 2,000
     - 2,000
     - 2,000
     - 2,000
   * - ``sustained_elements_per_kcycle``
     - 706
     - 862
     - 853
     - 945
   * - cycles of the sustained phase
     - 14,640
     - 11,989
     - 12,107
     - 10,938

Every column runs the same 41 lists (10,811 elements). The second port takes the walker's claim out
of the banks' way: probes held for the port fall from 32 to 34% of cycles to 12 to 13%, and dense
and small-table lists gain about 40%. Lists of one-waiter lines (every large-table list and most
strides) hardly move until the turn-around frees a line register in the cycle of its last
extraction (run throughput-1.5).

Over seeds 1 to 8 the derivative sustains 754 to 855, and the limit of 850 is met at seed 7 alone
(section Throughput, run throughput-1.6). On those draws each walker reads in 38 to 43% of cycles
and the return path limits the rate. The controller's beat is refused in 41 to 46% of cycles, the
one-entry return register waits for a walker with both line registers taken in 18 to 27%, and
probes wait for full replay slots while lines stay pending. The lowest draws have the most
one-waiter lines (50 to 58% of the elements at seeds 1, 2, 3 and 5), and move 0.45 to 0.49 lines per
cycle against 0.38 to 0.43 at the others. A third line register per walker has not been added. It
would shorten the waits for a full walker, though not the refusals that follow every hand-off (run
throughput-1.5).
