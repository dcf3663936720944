Gather engine interface
=======================

The gather engine takes lists of 32-bit indices from the fabric, reads the 64-byte lines they point to
through the memory controller, and returns the elements densely packed and in index order. Each list
uses a context {base, element size, ordered} that the host queues through the register port beforehand.
This document gives everything that is seen at the ports and registers. The design behind it is in the
specification, and the physical side (pin placement, port timing, power) in the integration notes.

Ports
-----

Every port but the clocks, resets and scan ports is synchronous to the clock in the table. Port timing
budgets are in the integration notes, section Port timing.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 54

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``mclk``
     - in
     - 1
     -
     - memory clock, 1000 MHz, from the controller
   * - ``fclk``
     - in
     - 1
     -
     - fabric clock, 1200 MHz, asynchronous to mclk
   * - ``rclk``
     - in
     - 1
     -
     - register clock, 100 MHz, asynchronous to both
   * - ``mrst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``frst_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``rrst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``mem_req_valid``
     - out
     - 1
     - mclk
     - line request offered
   * - ``mem_req_ready``
     - in
     - 1
     - mclk
     - controller takes the request
   * - ``mem_req_addr``
     - out
     - 34
     - mclk
     - line address (byte address bits 39:6)
   * - ``mem_req_tag``
     - out
     - 9
     - mclk
     - request tag {bank[1:0], set[6:0]}
   * - ``mem_rsp_valid``
     - in
     - 1
     - mclk
     - line return offered
   * - ``mem_rsp_ready``
     - out
     - 1
     - mclk
     - engine takes the return (register output)
   * - ``mem_rsp_tag``
     - in
     - 9
     - mclk
     - tag of the request being answered
   * - ``mem_rsp_data``
     - in
     - 512
     - mclk
     - the line, word w in bits 32w+31:32w, bytes little-endian
   * - ``fab_idx_valid``
     - in
     - 1
     - fclk
     - index beat offered
   * - ``fab_idx_ready``
     - out
     - 1
     - fclk
     - engine takes the index beat
   * - ``fab_idx_data``
     - in
     - 64
     - fclk
     - two indices, lane 0 in bits 31:0, lane 1 in bits 63:32
   * - ``fab_idx_keep``
     - in
     - 2
     - fclk
     - bit i set: lane i holds an index
   * - ``fab_idx_last``
     - in
     - 1
     - fclk
     - last beat of a list
   * - ``fab_out_valid``
     - out
     - 1
     - fclk
     - output beat offered
   * - ``fab_out_ready``
     - in
     - 1
     - fclk
     - fabric takes the output beat
   * - ``fab_out_data``
     - out
     - 128
     - fclk
     - packed elements, word 0 in bits 31:0
   * - ``fab_out_keep``
     - out
     - 4
     - fclk
     - valid 32-bit words, contiguous from bit 0
   * - ``fab_out_last``
     - out
     - 1
     - fclk
     - last beat of a list
   * - ``reg_req``
     - in
     - 1
     - rclk
     - register access request (four-phase)
   * - ``reg_ack``
     - out
     - 1
     - rclk
     - register access done
   * - ``reg_write``
     - in
     - 1
     - rclk
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - rclk
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - rclk
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - rclk
     - read data, valid while ``reg_ack`` is high and held until the next access
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - scan chain outputs (0 in the RTL, the chains are stitched after placement)

The port list of the top module ``gather_engine`` follows the order of this table. Its one parameter is
``MISS_DEPTH`` (default 16), which changes nothing that is seen at the ports but the point at which
an all-allocate run is held (section Throughput) and the line that sets STATUS.miss_held (section
STATUS.miss_held).

Clocks and resets
-----------------

The three clocks are asynchronous to each other and have a 50% duty cycle. We write T_m, T_f and T_r
for the periods of ``mclk``, ``fclk`` and ``rclk``. Every bound below that depends on them is given at
the nominal periods of this table and as a formula in T_m, T_f and T_r, which also holds at other
periods. The register port's bounds in rclk cycles are the exception. They hold for T_r of at least
10 T_m, as at the nominal periods. A figure at the nominal periods is rounded to 10 ps in the direction
in which it still holds.

.. list-table::
   :header-rows: 1
   :widths: 12 14 20 54

   * - clock
     - period
     - source
     - domain
   * - ``mclk``
     - 1000 ps
     - memory controller
     - index hashing, banks, miss queue, walkers, reorder writes, registers, context queue, counters
   * - ``fclk``
     - 833.3 ps
     - fabric
     - index port and the write side of the index FIFO, reorder drain, output port
   * - ``rclk``
     - 10000 ps
     - sideband
     - register port handshake
   * - ``scan_clk``
     - 10000 ps
     - tester
     - shift mode only, driven on ``mclk``, ``fclk`` and ``rclk`` together

Each reset is asserted asynchronously and released synchronously inside its own domain through a
two-stage synchronizer. A port whose handshake output belongs to a domain closes as soon as that
domain's reset is asserted, not at the next clock edge (``mem_req_valid``, ``mem_rsp_ready``,
``fab_idx_ready``, ``fab_out_valid`` and ``reg_ack`` fall at once). A domain learns of another
domain's reset only through a synchronizer, so ``reg_ack`` can still rise for a short time after
``mrst_n`` falls (section mrst_n alone). What each reset clears, what the host sees and how long it
must be held are given in section Resets.

Index stream
------------

The index stream carries lists of 32-bit unsigned indices, two lanes per beat.

* A beat is transferred on an fclk edge where ``fab_idx_valid`` and ``fab_idx_ready`` are both high.
* The fabric must hold ``fab_idx_data``, ``fab_idx_keep`` and ``fab_idx_last`` stable while
  ``fab_idx_valid`` is high and the beat has not been taken, and must not lower ``fab_idx_valid``
  before then. ``fab_idx_valid`` must not depend on ``fab_idx_ready``.
* ``fab_idx_ready`` may be high without a beat offered, and may stay low for any number of cycles.
* Any keep pattern is legal. The valid lanes of a beat are taken in lane order, lane 0 first.
  A beat with keep ``00`` adds no index.
* ``fab_idx_last`` ends the list. A beat with keep ``00`` and last set ends a list too, so the fabric
  can close a list without a final index. A list of no index at all is a single beat {keep ``00``,
  last 1}.
* Every list, including an empty one, takes one context from the context queue at its first beat.
  A list whose first beat arrives while the queue is empty waits there, and the index port fills and
  stops until a context is queued.

Output stream
-------------

The output stream returns each list as a run of 16-byte beats, in the order in which the lists were
taken and with the elements in index order.

* A beat is transferred on an fclk edge where ``fab_out_valid`` and ``fab_out_ready`` are both high.
  The engine holds the beat stable until it is taken. ``fab_out_ready`` may stay low for any number
  of cycles. Once the reorder window is full, the engine then stops taking index beats.
* Every list starts on a new beat and ends with exactly one beat that has ``fab_out_last`` set.
* 4-byte elements fill four words per beat: element 4b+k of a list is word k of its beat b.
* 8-byte elements fill two per beat: element 2b+j is words 2j (low half) and 2j+1 (high half) of
  beat b.
* ``fab_out_keep`` marks the valid words and is always ``1111``, ``0111``, ``0011``, ``0001`` or
  ``0000``. Only the last beat of a list can be partly filled. Words outside the keep mask are zero.
* An empty list returns one beat {keep ``0000``, last 1}.
* An abort end beat is also {keep ``0000``, last 1, data 0}. It closes a list that a core reset cut
  short (section Resets). A host tells the two apart by the list it sent and by STATUS.aborted.

An element is taken from the line returned for it. A 4-byte element at byte address a is word a[5:2]
of the line, and an 8-byte element is words a[5:2] (low half) and a[5:2]+1.

Address formation
-----------------

For each index i of a list with base B and element size E (4 or 8 bytes), the byte address is
a = B + i x E modulo 2^40. The base is aligned to the element size when the context is queued
(bits 1:0 cleared for 4-byte, bits 2:0 for 8-byte elements), so an element never crosses a line. The
line address is a[39:6], and it is what ``mem_req_addr`` carries.

The line is hashed to a bank and set. The host needs the hash only to predict collisions and rates.

* fold[8:0] = line[8:0] ^ line[17:9] ^ line[26:18] ^ {00, line[33:27]}
* pair = fold[0] (waiter memory and walker), sub = fold[1], bank = {pair, sub}, set = fold[8:2]
* The table keeps tag = line[33:9], and ``mem_req_tag`` is {bank, set}.

Two lines collide when they have the same bank and set but different tags. Lines L and L+1 differ in
fold[0] unless the carry from L to L+1 reaches bit 9 but not bit 18, or reaches bit 27 (lines 0x1FF
and 0x200 have the same fold[0]). A dense list therefore alternates between the two walkers except at
those steps.

Memory controller interface
---------------------------

The engine sends one request for each line that it allocates, and the controller answers each request
with exactly one return.

* A request is transferred on an mclk edge where ``mem_req_valid`` and ``mem_req_ready`` are both high.
  The engine holds ``mem_req_addr`` and ``mem_req_tag`` stable until the request is taken.
* The tag is the {bank, set} of the pending-line entry. A tag is never reused while its request is
  outstanding, so at most 512 requests are outstanding. A line address is never requested again
  until the return of its previous request has been taken.
* The controller returns each request once, with the same tag and the whole 64-byte line, at any
  time after the request was taken and in any order. A return is transferred on an mclk edge where
  ``mem_rsp_valid`` and ``mem_rsp_ready`` are both high. The controller holds tag and data stable
  until then.
* ``mem_rsp_ready`` comes from a register and does not depend on ``mem_rsp_valid`` or ``mem_rsp_tag``
  in the same cycle. The controller may offer a return without waiting for ready.
* Each walker has two line registers. After a return is taken, ready stays high only if the
  walker of that return's pair (``mem_rsp_tag[8]``) had a free line register and took no line in
  the cycle of the transfer. While a taken return waits for its walker, ready is low, and it rises
  in the cycle after the return moves on, so it can be low for several cycles while a walker is
  busy.
* ``mem_rsp_ready`` is low while ``mrst_n`` is asserted and in the first mclk cycle after the core
  leaves reset. It rises at the third mclk edge after the release of ``mrst_n``.
* The controller must drop every outstanding request when ``mrst_n`` is asserted. No return for a
  request made before an ``mrst_n`` may arrive after it.

Register port
-------------

The register port uses a four-phase handshake on rclk.

#. The host sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. It holds them
   stable while ``reg_req`` is high.
#. The engine performs the access exactly once in the mclk domain and raises ``reg_ack``. For a read,
   ``reg_rdata`` carries the value from the first cycle in which ``reg_ack`` is high. A write
   returns ``reg_rdata`` = 0.
#. The host lowers ``reg_req``. The engine then lowers ``reg_ack`` and holds ``reg_rdata``.
#. The host may raise ``reg_req`` for the next access once ``reg_ack`` is low.

While no reset is asserted, ``reg_ack`` rises at most 8 rclk cycles after ``reg_req`` and falls at
most 8 rclk cycles after ``reg_req`` falls. ``reg_ack`` never falls while ``reg_req`` is high, except
when ``rrst_n`` is asserted.

The access is performed at one mclk edge, the access edge R. Outside resets it is found from the rclk
edge r0 at which the port takes the request:

* r0 is the first rclk edge at which ``reg_req`` is high, but no earlier than the third rclk edge
  after the edge at which ``reg_ack`` rose for the previous access. A host that waits for ``reg_ack``
  to be low and then raises ``reg_req`` at an rclk edge always meets the second condition, so r0 is
  then the rclk edge after the one at which it raised ``reg_req``. After ``rrst_n`` is released, r0 is
  no earlier than the third rclk edge after the release.
* R is the sixth or seventh mclk edge after r0. The request synchronizer decides which, so the host
  must accept both. R therefore lies more than 5 T_m (5.0 ns) and at most 7 T_m (7.0 ns) after r0.
* A read returns the state in the mclk cycle that ends at R, which is the state left by the mclk edge
  before R. All fields of one register come from that cycle. A write takes effect at R, so every
  later access sees it.

Register map
------------

All registers, the context queue and the counters are in the mclk domain and are reset by ``mrst_n``.
Unmapped addresses read 0 and ignore writes. Unused bits read 0. Writes to read-only registers are
ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 18 12 62

   * - addr
     - name
     - access
     - fields
   * - 0x00
     - ID
     - RO
     - 32'h5347_0003 from release 1.3 (revision 3 in bits 15:0; release 1.1 reads 32'h5347_0002 and
       release 1.0 32'h5347_0001)
   * - 0x08
     - CTX_BASE_LO
     - RW
     - base[31:0] of the next context (staging, reset 0)
   * - 0x0C
     - CTX_BASE_HI
     - RW
     - [7:0] base[39:32] of the next context (staging, reset 0)
   * - 0x10
     - CTX_PUSH
     - WO, reads 0
     - a write queues a context with the staging base (aligned), esize = wdata[0] (0 for 4 bytes,
       1 for 8 bytes) and ordered = wdata[1]
   * - 0x14
     - STATUS
     - RO, [5:4] W1C
     - [2:0] contexts queued (0 to 4), [3] flushing, [4] aborted (sticky), [5] ctx_overflow (sticky),
       [6] idle (from release 1.1), [7] miss_held (from release 1.3, live)
   * - 0x20
     - INDEX_COUNT
     - RO
     - indices taken by dispatch
   * - 0x24
     - ELEMENT_COUNT
     - RO
     - elements written to the reorder buffer
   * - 0x28
     - MISS_COUNT
     - RO
     - line requests transferred on ``mem_req``
   * - 0x2C
     - HIT_COUNT
     - RO
     - probes appended to a pending line
   * - 0x30
     - COLLISION_COUNT
     - RO
     - probes that found another live line in their set, counted again at every replay that collides
   * - 0x34
     - LIST_COUNT
     - RO
     - lists closed by dispatch, empty lists included

The counters wrap modulo 2^32 and reset to 0. MISS_COUNT counts a request transferred at mclk edge E
in every read whose access edge R (section Register port) is the second mclk edge after E or later.
The staging registers read back what was written, without alignment. Elements that an ``frst_n``
flush walks without writing are not counted in ELEMENT_COUNT. When STATUS.idle reads 1 and no
``frst_n`` has occurred since the last ``mrst_n``, INDEX_COUNT = ELEMENT_COUNT = HIT_COUNT +
MISS_COUNT, because every index ends as exactly one append or one allocation and every allocation
sends one request.

STATUS bits:

* contexts queued counts the contexts waiting in the queue. A context leaves the queue when the
  first beat of its list reaches dispatch.
* flushing is 1 while an ``frst_n`` flush or the table clear after ``mrst_n`` is in progress. A
  CTX_PUSH written while it is 1 is dropped and sets ctx_overflow.
* aborted is set after an ``mrst_n`` that closed at least one list with an abort end beat (section
  Resets). Writing 1 clears it.
* ctx_overflow is set by a push to a full queue and by a push while flushing. Writing 1 clears it.
* idle (from release 1.1) is 1 when the engine holds no accepted work and is not flushing. Work is a
  queued context, an index beat that the index port has stored and dispatch has not yet taken, a list
  whose first beat has reached dispatch and whose last beat has not, and every output beat of the
  lists taken until the drain has read it out of the reorder buffer. The elements in between (in the
  hash stage, the bank and replay queues, pending lines with their queued or outstanding requests,
  returns not yet walked and walks in progress) all keep idle at 0. idle is 0 whenever flushing is 1.
  Section STATUS.idle gives when a read sees it change.
* miss_held (from release 1.3) is 1 while the miss queue holds the banks' allocations. It is read-only
  and live, not sticky, and a read returns the miss queue's hold flag at its access edge R. A read that
  shows idle = 1 shows miss_held = 0. Section STATUS.miss_held gives the point at which it is set.

STATUS.idle
~~~~~~~~~~~

idle is formed in the mclk domain and sees the fabric side only through two synchronizers: the index
FIFO write pointer, which shows that an index beat has been stored, and the drained position of the
reorder buffer, which shows that the drain has read an output beat. The bounds are given for the
access edge R and the request edge r0 of the STATUS read (section Register port), first at the nominal
clock periods. A read between the two columns may show either value.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - event at time t
     - reads that do not show it yet
     - reads that show it
   * - an index beat is transferred on ``fab_idx`` at fclk edge t and stored
     - R earlier than t + 3.83 ns
     - R later than t + 5.0 ns, which holds for every r0 at or after t (idle = 0)
   * - the beat with ``fab_out_last`` of the last list is transferred at fclk edge t, no context is
       left queued and no index beat follows
     - R earlier than t + 1.33 ns, if ``fab_out_ready`` has been high at every fclk edge at which
       ``fab_out_valid`` was high (idle = 0)
     - R later than t + 3.0 ns, which holds for every r0 later than t - 2.0 ns (idle = 1)
   * - a CTX_PUSH queues a context
     - accesses before it
     - every later access (idle = 0)
   * - ``frst_n`` is asserted at time t
     - none, R up to t + 4.0 ns may show either value
     - R later than t + 4.0 ns (flushing = 1, idle = 0)

In the clock periods the same bounds are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - event at time t
     - reads that do not show it yet
     - reads that show it
   * - index beat stored
     - R earlier than t + T_f + 3 T_m
     - R later than t + T_f + 4 T_m, or t + 5 T_m where that is later
   * - last output beat, no context queued and no index beat after it
     - R earlier than t + 3 T_m - 2 T_f
     - R later than t + 4 T_m - 2 T_f, or t + 3 T_m where that is later
   * - ``frst_n`` asserted
     - none
     - R later than t + 4 T_m

The bounds follow from the synchronizers and the drain pipeline:

* An index beat first passes the input register of the port, so the write pointer moves one fclk
  cycle after the transfer, at t + T_f. The mclk side takes it after one edge that may be lost to
  metastability, two synchronizer stages and one more register, so at the third or fourth mclk edge
  after t + T_f. That edge is later than t + T_f + 2 T_m and no later than t + T_f + 4 T_m (2.83 and
  4.83 ns). A read shows the beat when R is a later mclk edge, which every R later than
  t + T_f + 4 T_m is, and no R earlier than t + T_f + 3 T_m is. The table takes 5 T_m where that is
  later (5.0 ns at the nominal periods), because every R is more than 5 T_m after its r0, so every
  r0 at or after t gives a read that shows the beat.
* The drain reads a beat out of the reorder buffer at least two fclk cycles (2 T_f, 1.67 ns) before
  the beat can be transferred, because it passes the read stage and the output skid buffer. The
  drained position reaches the mclk side through the same three stages, at the third or fourth mclk
  edge after the read, so no later than t + 4 T_m - 2 T_f (2.33 ns). The table takes 3 T_m where that
  is later (3.0 ns), which every r0 later than t - 2 T_m gives. If ``fab_out_ready`` has never held a
  beat back, the skid buffer never holds more than one beat and every beat is transferred exactly two
  fclk cycles after its read. The mclk side then sees the read of the last beat no earlier than the
  third mclk edge after it, which is later than t + 2 T_m - 2 T_f (0.33 ns), so no R earlier than
  t + 3 T_m - 2 T_f (1.33 ns) shows it.
* The core sees ``frst_n`` within 3 mclk cycles (section frst_n alone), and the bound after ``frst_n``
  is one mclk cycle more, 4 T_m.
* From the edge at which the mclk side sees a stored index beat or a queued context, idle stays 0
  until the drain has read the last output beat of the lists taken. It does not return to 1 while the
  beat moves from the FIFO through dispatch and the core to the reorder buffer.
* idle covers an output beat up to the drain's read of it, not up to its transfer. While
  ``fab_out_ready`` is low, idle can read 1 with up to three beats not yet transferred (the read stage
  and the two skid entries). A host that must know that the output is complete also counts the beats
  with ``fab_out_last``.

Around the resets:

* ``frst_n``: the fabric side resets the drained position, which can cross in a mixed state before the
  core starts to flush, so reads whose R is no later than t + 4 T_m (4.0 ns) may show idle at either
  value.
  Later reads show flushing = 1 and idle = 0 until the flush ends. The first read that shows
  flushing = 0 shows idle = 1, unless the host has queued a context or sent an index beat since the
  flush ended.
* ``mrst_n``: no access is performed while it is asserted, and a read acknowledged shortly after its
  assertion carries the state from before the reset (section mrst_n alone). After release the reads
  show flushing = 1 and idle = 0 during the table clear, and the first read that shows flushing = 0
  shows idle = 1 under the same condition as after ``frst_n``. idle does not count the abort end beats
  still owed at the output port or a list that is being dropped at the index port, so it can read 1
  before they are done. A beat that the index port drops is never stored.
* ``rrst_n`` does not affect idle.

STATUS.miss_held
~~~~~~~~~~~~~~~~

The miss queue holds every bank's allocations while fewer than four of its ``MISS_DEPTH`` entries are
free (Gather engine specification, section Miss queue). A held allocation waits in its bank, so the
bank stops, and appends to lines already pending in the other banks go on. miss_held shows this flag.

While ``mem_req_ready`` is low, the first two lines that the engine allocates leave the queue for the
port register and the request register behind it, and the following lines stay in the entries. When
the host starts from an empty queue and sends lines that each allocate, one at a time and each after
the one before has reached the queue, line ``MISS_DEPTH`` - 1 fills ``MISS_DEPTH`` - 3 entries. Its
allocation sets miss_held, and the allocation of line ``MISS_DEPTH`` is the first to be held.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``MISS_DEPTH``
     - line whose allocation sets miss_held
     - first line whose allocation is held
   * - 16 (built)
     - 15
     - 16
   * - 32
     - 31
     - 32
   * - 40
     - 39
     - 40

In traffic the controller takes requests while lines allocate, so the point at which miss_held rises
depends on both rates. A run in which both lanes allocate sets it after about ``MISS_DEPTH`` - 3
cycles (section Throughput), and a STATUS read taken in such traffic can show it. Once
``mem_req_ready`` is high again the queue sends one request per cycle, and miss_held reads 0 from the
cycle after no more than ``MISS_DEPTH`` - 4 entries are in use.

Like every write, a write to ID or to STATUS returns ``reg_rdata`` = 0, also while miss_held is 1.

Context queue
-------------

The context queue holds four contexts {base[39:0], esize, ordered}. A CTX_PUSH copies the staging
registers, clears the low base bits for the element size and appends the context. Dispatch takes the
oldest context at the first beat of each list and holds the index stream while the queue is empty. The
staging registers can be written again at once, also while lists run, because a queued context never
changes.

A list whose context has ordered = 1 is held at its first beat until every element dispatched before
it has been written to the reorder buffer. The list then finds no line of an earlier list pending, so
every one of its elements comes from a request issued after its CTX_PUSH. A host write that completed
before that CTX_PUSH is therefore seen by the whole list. The flag costs the time to drain the engine
in front of the list.

Without the flag, an index may append to a line that an earlier list requested, and its element then
carries the line as that earlier request read it. Such an element may be older than a host write that
completed before the list's own CTX_PUSH. The request that serves it was either issued after that
CTX_PUSH or still outstanding when it was made. A location that the host does not write while lists
are in flight always returns its current value.

Throughput
----------

The engine's peak is two indices in and two elements out per mclk cycle. Two indices per cycle are
taken by dispatch while the two lanes of each beat fall in different waiter pairs (fold[0] differs),
each finds its set free (it allocates) or its line pending (it appends), the miss queue is not held
and neither walker is walking. Every allocation queues a request and the controller takes at most one
per cycle, so a run in which both lanes allocate grows the miss queue by one entry per cycle. The
queue holds allocations once fewer than four entries are free, which such a run reaches after about
MISS_DEPTH - 3 cycles (13 at the depth of 16 that is built). Two elements per cycle are written to
the reorder buffer while both walkers walk chains of eight or more waiters, no append is made and no
reorder write queue is full. The fabric ports are not the limit (2.4 G indices per second in, one
16-byte beat per fclk cycle out), but the drain passes at most one beat per mclk cycle to fclk.

The sustained rate on random lists is far below the peak, because each waiter memory has one port
and a walk stalls the appends of its two banks. The workload run of the testbench
(``test=workload``) prints the figures ``peak_indices_per_kcycle``, ``peak_elements_per_kcycle`` and
``sustained_elements_per_kcycle``. On the workload's random phase (the specification, section
Throughput) the grade sustains 607 elements per 1,000 mclk cycles, the lowest over seeds 1 to 8 (run
throughput-1.6). Sign-off's single draw gives 706 for the grade and 697 for the part (run
signoff-8).

The derivative with two-port waiter memories (``gather_engine_8800_tp``) has the same ports and
peaks. Its walks read on a port of their own and a line register is freed in the cycle of its last
extraction, so it sustains 754 elements per 1,000 mclk cycles on the same workload, the lowest over
seeds 1 to 8 (run throughput-1.6), and 945 on sign-off's single draw (run signoff-9). Lists whose
lines mostly carry one index each, such as random indices into a large table, stay near 0.55 to 0.65
elements per cycle (run throughput-1.5).

At most 512 elements wait for their lines at once, 256 in each waiter pair, and a bank holds its
probes while its pair has no free waiter entry. The reorder window holds 256 output beats, and
dispatch holds the index stream once 255 of them are in use, because one index beat can reach into
two output beats.

Requests that meet
------------------

This section gives the outcome wherever two requests can meet on one address or resource. Output
order and data never depend on these outcomes, only timing and the counters do. Where the order is
free, the host must accept every order listed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Two indices of one line in one beat
     - Both go to the same bank, lane 0 first. Lane 0 allocates (or appends), and lane 1 appends to the
       entry that lane 0 has just written. One request is sent, and both elements come from its return
       in lane order. The same index in both lanes gives the element twice.
   * - Index of a line whose return has been taken but not yet processed by its bank
     - The index appends to the pending entry and is served by that return.
   * - Probe behind the return of its line
     - The return frees the entry in the cycle that the bank processes it. A later probe of the same
       line allocates again and sends a second request for the line with the same tag. Which of two
       nearby indices is served by which request is free. MISS_COUNT and HIT_COUNT show the split.
   * - Probe that finds another live line in its set (collision)
     - The probe waits in its bank's replay queue and is replayed after that line's return frees the
       set. It then allocates or appends like a new probe. A replay that collides again waits again
       and counts again in COLLISION_COUNT. A full replay queue stops the bank, and the index stream
       stops when the bank's queue fills. The order in which a bank serves replays and new probes is
       free.
   * - Returns out of order
     - Allowed in any order. Each return is walked by the walker of its pair (tag[8]) and its elements
       go to their fixed output positions, so the output is still in index order.
   * - Two returns for one walker back to back
     - The walker holds two lines, one being walked and one waiting. ``mem_rsp_ready`` falls while
       a return could find its walker full, and the controller waits.
   * - CTX_BASE_LO or CTX_BASE_HI written between pushes
     - Changes only contexts pushed later. Queued contexts and running lists keep their base.
   * - CTX_PUSH while lists run
     - Appends to the queue. The next list to start takes the oldest context.
   * - CTX_PUSH to a full queue
     - Dropped, and ctx_overflow is set. A push that meets a pop in the same mclk cycle sees the queue
       as it was before the pop, so a push to a full queue is dropped even then.
   * - CTX_PUSH while STATUS.flushing is 1
     - Dropped, and ctx_overflow is set.
   * - STATUS write of 1 to bit 4 or 5 in the cycle that the bit is set again
     - The bit stays set.
   * - Counter read during traffic
     - Returns the value in the mclk cycle of the access.
   * - ORDERED list behind an outstanding miss of the same line
     - The list waits at its first beat until the earlier elements are written, so the earlier line has
       returned and its entry is free. The list's probe allocates the line again and sends a new
       request.
   * - List without the flag behind an outstanding miss of the same line
     - The index appends to the pending line and takes the data of the earlier request, which may be
       older than a host write that completed before the list's CTX_PUSH.

Resets
------

Normal bring-up asserts all three resets together. Each reset may also be asserted alone at any time,
including in the middle of traffic. The tables below give what each one clears, what stays, and what
the host sees. Lengths are counted from assertion to release of the reset port.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - reset
     - clears
     - keeps
   * - ``mrst_n``
     - the mclk domain: tables, queues, walkers, reorder writes, registers, staging, context queue,
       counters, the mclk end of the register handshake, and both ends of the index FIFO and reorder
       pointers (the fclk ends follow as soon as the fabric side sees the reset)
     - the fclk port state (a beat on ``fab_out``, the in-list bit of the index port, the count of
       lists owed at the output), the rclk side of the register handshake, the read data of the last
       access
   * - ``frst_n``
     - the fclk domain: index port, both ends of the index FIFO and of the reorder pointers, drain,
       skid buffer, lists owed. The mclk core flushes and, at the end of the flush, empties the
       context queue.
     - tables and outstanding requests (the flush finishes them), registers, staging, counters
   * - ``rrst_n``
     - the register handshake at both ends, ``reg_rdata``
     - everything else, configuration and context queue included

mrst_n alone
~~~~~~~~~~~~

The controller is reset with ``mrst_n`` and drops its outstanding requests. Every list that the
engine owes at the output is closed by one abort end beat, so the host never waits for a list that
was cut short.

The fabric side sees the mclk reset within 3 fclk cycles of its assertion. Until then both fabric
ports run as before, and the beats they pass are ordinary beats. When the fabric side sees it:

* The owed lists are counted: every list whose last index beat was taken but whose last output beat
  was not sent, plus one for a list whose first beat was taken and whose last beat was not, unless an
  earlier ``mrst_n`` is still dropping it.
* A beat that is on ``fab_out`` stays until it is taken. If it is the last beat of its list, it closes
  that list normally.
* One abort end beat {keep ``0000``, last 1, data 0} then follows for each list still owed, in list
  order. Beats that had not been offered are discarded. A list cut short therefore arrives as a prefix
  of its correct beats followed by an abort end beat.
* If a list is in progress at the index port, ``fab_idx_ready`` is high until the beat with
  ``fab_idx_last`` of that list, and every beat up to that one is taken and dropped. Its abort end
  beat may come before the host has finished sending it. The host must still end the list, and a
  beat {keep ``00``, last 1} is enough.
* For new lists, ``fab_idx_ready`` stays low until every abort end beat has been sent, the dropped
  list has ended and the table clear is done.

While ``mrst_n`` is asserted, ``mem_req_valid`` and ``mem_rsp_ready`` are low. The rclk side of the
register port learns of the core reset only through the acknowledge synchronizer, so an access that
the core finished just before the reset can still be acknowledged. ``reg_ack`` can therefore rise up
to 2 T_r + T_m + 0.86 ns (21.86 ns) after ``mrst_n`` falls, at most at the third rclk edge after the
fall, and it then carries the read data from before the reset. The 0.86 ns covers the acknowledge's
crossing path of up to 833 ps and the synchronizer's aperture. Later in the reset ``reg_ack`` does
not rise, and an access in flight stays pending until the core leaves reset. A ``reg_ack`` that is
already high stays high until the host lowers ``reg_req``.

After release, the mclk domain leaves reset on the second mclk edge and clears the four tables in 128
mclk cycles, with STATUS.flushing = 1. Flushing clears at most 131 mclk cycles after ``mrst_n`` rises.
STATUS.aborted is 1 from then on if this reset closed at least one list with an abort end beat, and 0
otherwise. After an ``mrst_n`` that comes before the previous one's abort end beats are sent and its
table clear is done, STATUS.aborted may read 0 or 1. The context queue is empty, so the host waits for
flushing to clear, queues its contexts and starts new lists.

A register access whose handshake overlaps ``mrst_n`` has one of these outcomes:

* A write either has no lasting effect (done before the reset and cleared by it) or takes effect
  once after the release.
* A CTX_PUSH never leaves a context. If it is performed after the release, it falls in the table
  clear, is dropped and sets ctx_overflow.
* A read returns the value before the reset or the value after it.

frst_n alone
~~~~~~~~~~~~

The fabric side, the index FIFO and the reorder pointers reset at once, and every list in flight in
either direction is lost without a closing beat. The fabric is expected to reset its own stream state
with ``frst_n``. The first beat taken afterwards starts a new list.

The mclk core sees the reset within 3 mclk cycles and flushes. STATUS.flushing is 1 from then until
the core reopens. During the flush the core drops every probe not yet in a table, keeps sending the
requests already queued, takes their returns and walks them without writing the reorder buffer.
``mem_req`` and ``mem_rsp`` therefore stay active for as long as the controller takes to return them.
The core reopens when nothing is pending and ``frst_n`` has been released. In that same cycle the
context queue is emptied, flushing clears and the output positions restart from zero. Contexts queued
before the reset, and pushes made while flushing, are lost. The host waits for flushing to clear, then
queues every context again and starts new lists.

While ``frst_n`` is asserted, ``fab_idx_ready`` and ``fab_out_valid`` are low. After release,
``fab_idx_ready`` stays low until the fabric side sees the core reopen (within 3 fclk cycles of
flushing clearing). ``fab_out_valid`` rises with the first beat of the first new list. The register
port is not affected.

rrst_n alone
~~~~~~~~~~~~

``reg_ack`` falls at assertion, and ``reg_rdata`` is cleared to 0 at the first rclk edge after it.
The configuration, the context queue and all traffic are not affected. An access in flight has one
of two outcomes, and the host cannot tell which from the handshake:

* It was performed once (a read's data is lost with the handshake).
* It was not performed.

The host repeats a read. After a CTX_PUSH in flight, the host can read STATUS (contexts queued) while
no list is starting to learn whether it was taken.

After release, a ``reg_req`` raised in the first rclk cycle, or later, is served by one access.

Resets together
~~~~~~~~~~~~~~~

Each reset does what it does alone, and each must meet its own minimum length. The resets may be
released in any order.

* ``mrst_n`` with ``frst_n``: the lists-owed count is cleared by ``frst_n``, so no abort end beat is
  sent and STATUS.aborted stays 0. If ``frst_n`` is asserted while abort end beats are still owed,
  the rest are not sent. If ``frst_n`` is asserted after ``mrst_n`` has sent an abort end beat and
  before its table clear ends, STATUS.aborted may read 0 or 1. After both releases the core clears
  its tables, flushing clears, and the index port opens.
* ``mrst_n`` with ``rrst_n``: a register access in flight has one of the ``rrst_n`` outcomes, and a
  write that was performed is then cleared by ``mrst_n``.
* All three: the power-on case. After release, the host waits for STATUS.flushing to clear, queues
  contexts and sends lists.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Each reset must be held until every domain it clears has taken it, and until every handshake that
crosses from that domain has returned to its idle level at the far end. A two-stage synchronizer
passes a level within three cycles of its clock: one edge that may be lost to metastability and one
edge for each stage. The own domain takes its synchronous reset at its first clock edge after
assertion.

* ``mrst_n``: the reorder beat count is cleared at the first mclk edge (T_m) and then crosses three
  fclk stages (4 T_f), so it is settled at zero T_m + 4 T_f after assertion (1.0 + 3.33 = 4.33 ns).
  The mclk reset state reaches the fabric side earlier, through two stages (3 T_f, 2.5 ns), and keeps
  drain reads and skid loads stopped until the count has settled. The other pointers return to zero
  during the table clear and need no length.
* ``frst_n``: the mclk core must see the fabric reset (3 mclk cycles), close the index port at its next
  edge (1 mclk cycle), and that closed state must reach the fabric side through two fclk stages
  (3 fclk cycles), so the index port cannot reopen on the core's state from before the reset:
  4 T_m + 3 T_f (4.0 + 2.5 = 6.5 ns).
* ``rrst_n``: the mclk end must see the register reset (3 mclk cycles) and clear its acknowledge at
  its next edge (1 mclk cycle), and that must reach the rclk side through two stages (3 rclk cycles),
  so a request in the first rclk cycle after release is never answered by an old acknowledge:
  4 T_m + 3 T_r (4 + 30 = 34 ns). The rclk side itself needs one rclk edge.

Each sum is rounded up to whole cycles of the slowest clock in it. With T_s the longer of the two
periods in a sum, the minimum is ceil(sum / T_s) x T_s.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 14 14 32

   * - reset
     - minimum
     - mclk cycles
     - fclk cycles
     - rclk cycles
     - derived from
   * - ``mrst_n``
     - 5.0 ns
     - 5
     - 6.0
     - 0.5
     - T_m + 4 T_f = 4.33 ns
   * - ``frst_n``
     - 7.0 ns
     - 7
     - 8.4
     - 0.7
     - 4 T_m + 3 T_f = 6.5 ns
   * - ``rrst_n``
     - 40 ns
     - 40
     - 48
     - 4
     - 4 T_m + 3 T_r = 34 ns

Asserted together, the three resets need 40 ns at the nominal periods, the longest of the three.

First access after each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An access offered in the first cycle after a reset ends is held by the host until the port takes it.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 21 21

   * - after
     - index port
     - output port
     - register port
     - memory ports
   * - ``mrst_n``
     - takes a new list once abort end beats are sent and flushing has cleared
     - abort end beats, then the first new list
     - acknowledges the first access, which reads flushing as 1 and drops a CTX_PUSH
     - no request until a list is taken, no return can arrive, and ``mem_rsp_ready`` is low until the
       third mclk edge after release
   * - ``frst_n``
     - takes a new list once the core has reopened
     - the first new list
     - not affected, and flushing reads 1 until reopen
     - requests and returns of the flush continue
   * - ``rrst_n``
     - not affected
     - not affected
     - serves a request raised in the first rclk cycle
     - not affected

Scan
----

In functional operation ``scan_mode`` and ``scan_en`` are 0. In shift mode both are 1, ``scan_clk``
drives ``mclk``, ``fclk`` and ``rclk`` together, and the resets must be held high. The eight chains run
from ``scan_in[i]`` to ``scan_out[i]``, each within one clock domain. The scan flops have only an
inverted output, so a chain may invert the shifted data.
