Gather engine specification
===========================

The gather engine sits beside one DDR5-8000 channel of the CXL memory-expansion controller. The host
streams lists of 32-bit indices in. The engine turns each index into a 64-byte line read, merges
indices that fall in a line already being fetched, and streams the elements back densely packed and in
index order. It is one flat level, ``gather_engine``, in ASAP7 at 1.0 GHz, with about 50,000 placed
cells and ten SRAM macros. We keep it flat because both single-cycle loops start and end at macros and
the return bus serves both arms of the L, so any partition boundary would cut one of them.

What is seen at the ports and registers, including every reset, is specified in the document Gather
engine interface. This document is the design behind it.

Data flow
---------

An index beat enters through an asynchronous FIFO from fclk to mclk. The hash stage forms two byte
addresses per cycle and folds each line address to a waiter pair, a bank and a set. Dispatch attaches
the list's context, gives every element its output position and steers the two probes into the four
bank queues.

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
       window and element limits, ORDERED hold, steering into the bank queues, flush and table-clear
       control
   * - ``bank_pipeline`` x4
     - mclk
     - bank queue (8 entries, two push ports), replay queue (4 entries), one table operation per cycle
   * - ``waiter_store`` x2
     - mclk
     - one single-port waiter memory shared by two banks and one walker, port arbitration, free bitmap
       of 256 bits with two pre-selected free entries
   * - ``miss_queue``
     - mclk
     - ``MISS_DEPTH`` entries of {line, tag}, four push ports, hold flag, DRAM grouping, ``mem_req_*``
       from a register
   * - ``return_stage``
     - mclk
     - one-entry return register at the pins, hand-off to the walkers' staging registers and to the
       banks as return operations, ``mem_rsp_ready`` register
   * - ``chain_walker`` x2
     - mclk
     - current and staged 512-bit lines, walk of one waiter per cycle, element extraction, reorder write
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
#. Address: a = base + (index << 2 or 3), 40 bits.
#. Hash: fold, set, bank, tag, word offset.
#. Dispatch: context, positions, beat record, window check, push into the bank queues when every target
   bank shows ``probe_space``.
#. Bank cycle: the selected operation reads its set. In the next cycle the bank loop decides and writes
   the table, the waiter memory and the miss queue, and reads the set of the next operation.
#. Miss queue to the ``mem_req`` register.
#. Return register, then staging register of the walker and return operation in the bank.
#. Walk loop, then a register stage for element extraction, then the reorder write queue.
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
The records of the 256 beats are 1,024 flops.

Reorder window. An output position pos[9:0] is a word of the 4 KB window (1024 words, 512 slots of
8 bytes, 256 beats of 16 bytes). Slot s = pos[9:1] lives in memory
m = s[1:0] ^ s[3:2] ^ s[5:4] ^ s[7:6] ^ {0, s[8]} at row s[8:2], and pos[0] selects the half of the
row (write mask bits 31:0 or 63:32). The two slots of one beat differ only in s[0], so they always lie
in different memories, and the drain reads a beat from two memories in one cycle. The fold also spreads
the two walkers' writes, which meet in one memory one time in four.

Miss queue entry: {line[33:0], tag[8:0]} and an age count. DRAM grouping reads line[5:0] as the column,
line[10:6] as the 32 DRAM banks and line[33:11] as the row.

Bank operation
--------------

Every cycle each bank selects one operation, in this order:

#. A return for one of its sets, from the return stage.
#. The oldest replay whose set has been freed since it collided.
#. The probe at the head of its bank queue.

A return reads the entry, writes it free in the next cycle and passes head and count to its walker. A
probe reads its set and, in the next cycle, takes one of three outcomes:

* Free set: allocate. The entry is written pending with head = the new waiter and count 1, the waiter
  is written, and the miss is pushed into the miss queue.
* Same tag, pending: append. The new waiter gets next = old head, and the entry gets head = new waiter
  and count + 1.
* Other tag, pending: collide. The probe goes to the replay queue, and the set is watched for its
  return. A full replay queue stops the bank until an entry leaves.

A probe is held in place, and the table is not written in that cycle, when its waiter write is not
granted (the walker of the pair wins the port) or when it would allocate while the miss queue's hold
flag is set. The table, the waiter chain and the miss queue therefore always change in the same cycle.
A held probe is decided again in the next cycle on a fresh read of its set.

A probe that reaches its bank after the return of its line finds the set free and allocates again, so
the line is fetched a second time. Two probes of one line in consecutive cycles see each other through
the bypass from the entry being written.

The hold flag of the miss queue is a register that is set while fewer than four entries are free. Four
is the most that the four banks can push in one cycle, so a push never meets a full queue. The queue
issues the entry whose {DRAM bank, row} equals the last one issued, and otherwise the oldest. An entry
that has been passed over 16 times is issued next, so no entry waits forever.

Waiter port. The waiter memory takes one access per cycle. The walker's read wins, and otherwise the
two banks of the pair take turns when both want to write, so a bank waits at most one cycle behind the
other. A bank whose write is not granted holds its probe. The free bitmap keeps two free entries
pre-selected, so a write in every cycle finds its entry without waiting for the bitmap search.

Return stage and walkers. The return register takes a beat when ``mem_rsp_ready`` is high. The ready
flop's next value uses the accepted beat's pair bit (``mem_rsp_tag[8]``), so that a staged line on one
walker closes the port only when the next beat could be for that walker. Each walker holds its current
line and one staged line. The walk loop reads one waiter per cycle, and the 2:1 mux on the next pointer
starts the staged line's head right after the current line's last waiter, without a gap.

Reorder buffer. Each memory has a two-entry write queue that merges the two halves of one slot. A
walker stalls only when its target queue is full. A word counts as complete when its write lands, and
dispatch marks padding words complete when it closes a beat. The complete-up-to pointer is binary in
mclk. The beat count that crosses to fclk steps by at most one beat per mclk cycle, which is the
two-element peak of 8-byte elements, so it moves as a Gray code with one bit changing per step.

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

Bank loop. Table read data, bypass mux from the entry being written in the same cycle, 25-bit tag
compare, decision, next-entry select, then the table's write port, the next operation's read address
and the write port of the pair's waiter memory. The loop has about a dozen gate levels, and the
643 ps also carries the clock skew inside the offset group and the wire to the waiter memory (about
40 um). Both tables of an arm and its waiter memory are one offset group driven by one buffer, so no
offset difference comes out of the loop. The bank's logic sits at its table's pin edge.

Walk loop. Waiter read data, next pointer, 2:1 mux with the staged line's head, port arbitration mux,
waiter read address. It starts and ends on one macro, so no offset touches it. It is short in logic,
and the risk is wire, so the walker's pointer logic sits at the waiter memory's pins. Element
extraction and the reorder write are registered after the loop, because the reorder buffer is up to
120 um away.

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
     - Gray, at most one step per mclk cycle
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
     - fclk to mclk and back
     - level, held until its echo returns
     - 2 each way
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

The abort flag is raised by the fabric side when it starts an abort with at least one list owed. The
register file sets STATUS.aborted when it sees the flag outside reset and echoes it back. The fabric
side lowers the flag on the echo, and the echo falls when the flag is seen low.

Resets
------

The behaviour of each reset at the ports, its minimum length and the first access after it are
specified in Gather engine interface, section Resets. The design follows these rules.

* Each domain has a ``reset_sync`` with asynchronous assertion and a two-stage synchronous release,
  bypassed by its reset port when ``scan_mode`` = 1. Every other flop has a synchronous reset from its
  domain's ``reset_sync`` output, because no ASAP7 scan flop has an asynchronous reset.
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
  again.
* After ``mrst_n`` every bank writes its 128 sets free, one per cycle, in parallel with the others. The
  free bitmaps reset full.
* Under ``frst_n`` dispatch runs the flush. It reopens when the tables, miss queue, return register,
  staging registers, walkers and write queues are empty and both free bitmaps are full. At reopen the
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
into eight chains, each within one clock domain. With about 13,200 flops and four in five on mclk, we
plan six mclk chains of about 1,750 flops, one fclk chain and one rclk chain. The scan flop has only an
inverted output, so chains invert. No chain ends on the first stage of a synchronizer. In
``scan_mode`` each ``reset_sync`` is bypassed by its reset port. The scan ports are timed against
``scan_clk`` with 5.0 ns input and 4.5 ns output delay.

Clock gates (``clock_gate`` on ICGx1, test enable from ``scan_en``, enable forced on in reset) sit on
the return register, the walkers' line registers, the FIFO storage, the write queues, the miss-queue
entries and the register file.

Floorplan
---------

The outline is an L around the controller's command scheduler, which fills the notch in the north-east
quarter. The notch is not our area, and rows, placement and routing on M1 to M7 are blocked in it.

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
83.70 x 83.70 um. The L then has 21,017 um2 and the estimate gives 51.8%. The floorplan script repeats
this sizing from the synthesized netlist, so the outline follows the first synthesis.

Coordinates below are in the core, with the origin at the L's south-west corner. The script snaps them
to the site grid and may move a macro by a few microns to keep rows whole.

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

The standard cells have M1 and M2 rails along the rows. The grid is on M8 and M9, joined to the rails by
via stacks, and signal routing uses M1 to M7 only. Each macro has its own grid, with an M8 strap over
every M4 supply bar and a via stack from the bar to it.

The static drop limit is 3% per rail. Sign-off analyses the typical corner, whose supply is 0.7 V, so
the limit is 21 mV. The drops of the chip grid and of ours add, and we size our grid for 14 mV (2%)
from our M9 pins, which leaves 7 mV for the chip grid above them. We give 7 mV to the M8 and M9 grid
from the pins to any stack and 7 mV to each stack and the rails below it.

.. list-table:: Macro supply paths
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - two-port
     - single-port
   * - power, from the specification's figures
     - 2.5 mW
     - 2.0 mW
   * - current at 0.7 V
     - 3.57 mA
     - 2.86 mA
   * - resistance for 7 mV
     - 1.96 ohm
     - 2.45 ohm
   * - single-cut stacks of 40 ohm (V4 to V7) needed
     - 21
     - 17
   * - M4 supply bars per net in the LEF
     - 45
     - 56
   * - stack on every bar
     - 0.89 ohm, 3.2 mV
     - 0.71 ohm, 2.0 mV

A stack from M4 to M8 is V4 + V5 + V6 + V7 = 11.8 + 11.8 + 8.2 + 8.2 = 40 ohm in the platform's via
resistances, so a stack on every bar meets the budget with about half of it to spare. The platform gives
M8 and M9 no resistance, so the flow sets their layer RC before its own drop analysis and uses
``-cut_pitch`` on the upper connections. The strap width and pitch on M8 and M9 are sized with sign-off's
drop check on the placed database.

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
arrival less that buffer's delay, and the tree is timed again after. The arrivals are checked by a
script against this table, which holds every achieved arrival within 25 ps of its intent. The script
fills the last column from the routed database.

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
     - not yet measured
   * - waiter memory 0
     - clk
     - -60 ps (190 ps)
     - west arm group, as above
     - not yet measured
   * - bank 2 and bank 3 tables
     - rclk, wclk
     - -60 ps (190 ps)
     - south arm group, bank loop, macro input hold
     - not yet measured
   * - waiter memory 1
     - clk
     - -60 ps (190 ps)
     - south arm group, as above
     - not yet measured
   * - reorder memories 0 to 3
     - wclk
     - -60 ps (190 ps)
     - reorder write group, hold of the write-queue paths
     - not yet measured

The reorder memories' read clocks are on fclk at its nominal arrival and have no offset.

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
     - one macro per pair, at most 512 elements in flight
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
     - 32 (16 to 40)
     - the DRAM grouping sees on average one entry per DRAM bank, and an all-allocate run keeps two
       indices per cycle for MISS_DEPTH - 3 cycles

The miss-queue depth is the main area lever (about 50 flops per entry). After the first placement it
may move within 16 to 40 to come nearest 50,000 placed cells. A depth of 36 or more would let an
all-allocate run hold the two-index peak over a whole 32-cycle window.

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
   * - cells
     - 35,000 to 40,000 after synthesis, about 50,000 placed after scan, tree and repair
   * - hold buffers
     - under 8% of standard-cell area, about 620 um2 of the 7,750 um2 estimated above
   * - SLVT
     - at most 28% of cells, about 14,000 of 50,000. Synthesis names LVT first, so flops and clock
       buffers are LVT.
   * - utilization
     - 52% of the L at the start, counted as in section Floorplan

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

Measured cell counts, area, utilization and timing come from the first synthesis and the runs after
it. They are entered here with the run that produced each figure. None has been produced yet.
