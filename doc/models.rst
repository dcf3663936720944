Protocol models
===============

The coalescing protocol is checked by two Murphi models in ``model/``, run by the explicit-state
checker Rumur. The message model follows an index through probe, miss, return, walk and output with
every unit taking its messages in any order. The pipeline model runs the bank pipeline cycle by cycle,
with its tables, queues and the one bypass that the plan states. Both are kept at the smallest size at
which requests collide, and both finish in about a minute together.

Both models check the same four properties:

* Ownership. Every pending-line entry has exactly one miss in flight (in the miss queue, at the
  controller, in the return register or as a return op), and a free entry has none. Every allocated
  waiter entry is on exactly one chain, owned by a table entry, a walk in flight or the walker, and no
  free entry is on a chain. Both are invariants over every state.
* Data. Every element is taken from the line of its own index, and no position is written twice.
* Order. The output is drained in index order, each element equal to its index's line.
* Deadlock. Every list completes. The checker reports a state with no move out of it, and a liveness
  property requires that the end of the list can be reached from every state. When a list ends, the
  model checks that every table, queue and waiter is empty and starts again from reset.

Each model also holds cover statements for the cases that it is meant to reach (a held probe, a replay
that collides again, a line fetched a second time and so on). A cover that is never reached fails the
run, so a size cut that loses one of these cases is seen at once.

Message model
-------------

``model/messages.m`` has one pair of banks, one waiter memory and one walker. Lines 0 and 1 map to the
one set of bank 0 and line 2 to bank 1. Each step of the model is one unit taking one message:

* Dispatch gives each index the next position of the output window and queues the probe at its bank.
  It holds while the window is full.
* A bank takes a return op, a woken replay or its next probe, in any order. A probe allocates, appends
  or collides, and an allocation writes the entry, the waiter and the miss queue in one step. A probe
  without a free waiter entry, or an allocation while the hold flag is set, stays where it is.
* The miss queue issues its entries in any order, and the controller returns outstanding lines in any
  order.
* The return stage moves a line into the walker's staging register and sends the return op to the
  bank, which frees the entry and sends the walk (head and count) to the walker.
* The walker reads one waiter per step and sends the element to its position. The reorder buffer
  takes elements in any order and the output drains them in index order.

A message that its receiver does not expect is an error: a return op for a free entry or another line,
a walk without a staged line, a second walk before the first is taken, a request for a tag already
outstanding, a read of a free waiter, or an element for a position that holds no index or is already
written.

.. list-table:: Message model sizes
   :header-rows: 1
   :widths: 50 20 30

   * - item
     - model
     - design
   * - indices in one list
     - 4
     - any
   * - output window, positions
     - 3
     - 1,024 words
   * - lines, sets
     - 3 lines, 2 sets
     - 2^34 lines, 512 sets
   * - banks, waiter pairs
     - 2, 1
     - 4, 2
   * - waiter entries
     - 2
     - 256 per pair
   * - bank queue, replay queue
     - 2, 1
     - 8, 4
   * - miss queue, hold below
     - 2, 2 free
     - ``MISS_DEPTH``, 4 free

The replay queue has one entry here, because with a window of three positions a second entry could
never fill.

Pipeline model
--------------

``model/bank_pipeline.m`` is one rule per mclk cycle. The environment chooses, in each cycle, how many
indices dispatch pushes and to which lines, whether the miss queue issues and which entry, and which
outstanding line the controller returns. Lines 0 to 2 map to the one set of bank 0 and line 3 to bank 1,
so bank 0 sees allocations, appends, collisions and a replay that collides again, and bank 1 competes
for the waiter port. In each cycle the model does, in this order:

#. Waiter port arbitration between the walker and the two banks.
#. The walker's read of one waiter, and the move of a staged line into the walker.
#. The decision of the operation that each bank read in the cycle before.
#. Each bank's select of its next operation, with the table read at the clock edge.
#. The dispatch push, the miss-queue issue and push with its flag, the return register and the drain.

The table read returns the row as it was before the write at the same edge, and the decision uses the
entry being written instead when the bypass is on (``BYPASS``).

.. list-table:: Pipeline model sizes
   :header-rows: 1
   :widths: 50 20 30

   * - item
     - model
     - design
   * - indices in one list, per beat
     - 4, up to 2
     - any, up to 2
   * - lines, sets
     - 4 lines, 2 sets
     - 2^34 lines, 512 sets
   * - banks, waiter pairs, walkers
     - 2, 1, 1
     - 4, 2, 2
   * - waiter entries
     - 3
     - 256 per pair
   * - bank queue, replay queue
     - 2, 2
     - 8, 4
   * - miss queue, hold below
     - 2, 2 free
     - ``MISS_DEPTH``, 4 free

Dispatch pushes a beat only into a bank queue with room for two, as in the design, so with two entries
a bank queue takes a beat only when it is empty.

Decisions
---------

The plan leaves these points open. The pipeline model settles them, and the bank pipeline must follow
them.

* The select runs in the same cycle as the decision of the operation before it and sees the queues as
  that decision leaves them. When the bank queue head completes, the select takes the entry behind it,
  so the select sees both the head and its successor.
* A probe leaves the bank queue only when it is decided (allocated, appended or pushed into the replay
  queue). A held probe is not kept in the decide stage. It stays at the head of its bank queue, or in
  its replay entry with its ready bit kept, and is selected again by the normal order. A return or a
  ready replay can therefore go ahead of it, and its next read is fresh.
* One bypass register holds the set and the entry written at each edge. Returns use it as well as
  probes.
* Every probe in the decide stage requests the waiter port, before its tag compare is known, because
  the compare comes too late in the loop for the arbiter. The walker's read wins. Between the two
  banks the priority passes to the other bank each time a bank is granted. There is no grant without a
  pre-selected free waiter entry, because the output window allows more elements in flight than one
  pair has waiters.
* A probe without a grant is held whatever its outcome, a collision included, and writes nothing.
* The hold flag is registered from the free count after the cycle's issue and pushes. It holds only
  allocations, while appends and collisions go on.
* A new probe that collides goes to the tail of the replay queue, not ready. With the replay queue full
  the probe is held at the bank queue head, and returns and ready replays still go ahead.
* A return decided in cycle N marks every replay of its set ready in cycle N. The compare uses the set
  in the decide register, not the table read data, so it is off the bank loop. The oldest ready replay
  can then be selected in cycle N and decided in cycle N+1, before any new probe.
* A replay that collides again keeps its place in the queue, clears its ready bit and waits for the
  next return of its set. An allocation or append removes it, and the queue closes up in order.
* A return op is selected only when the walker's staging register is free. The line enters staging at
  the select, and head and count follow at the decision. The walker can start a staged line in the
  cycle after that decision at the earliest, and it moves to the staged line in the cycle in which it
  reads the last waiter of its current line. A chain ends by its count, and the last waiter's next
  pointer is not used.

Two points differ from the text of the specification, section Bank operation. A held probe is decided
again in the next cycle only when no return or ready replay is selected ahead of it. And because an
allocation needs the waiter port, at most one allocation per pair, so two per cycle in all, reaches
the miss queue. The hold flag at four free entries is therefore conservative.

A replay that is woken one cycle later passes every check as well (``make -C model late-wake``,
115,292 states in 61 s). We keep the same-cycle wake because it lets a replay take its freed set before
a new probe of another line does.

Results
-------

The figures below are from one ``make model`` run, which runs ``make -C model all`` from a clean
build folder. Both verifiers are built for four threads, and the variants below for one thread, so that
their traces repeat. Rumur is the Debian package, version 2025.02.02-1.

.. list-table:: make model
   :header-rows: 1
   :widths: 30 20 20 15 15

   * - model
     - states
     - rules fired
     - time (s)
     - result
   * - bank_pipeline
     - 106,705
     - 234,056
     - 42
     - pass
   * - messages
     - 41,075
     - 105,432
     - 1
     - pass

Neither model found a fault in the protocol as decided above. Two cover statements were missed in
earlier, smaller versions: a replay that collides again needs a third line in bank 0's set of the
pipeline model, and a full replay queue needs a replay queue of one entry in the message model. Both
models were resized until every cover was reached.

Checks seen failing
-------------------

``make -C model broken`` builds variants that each change one line of a model and is expected to
fail. Each variant fails on the property in the table, and each trace below is a counterexample that
the testbench must reproduce against the RTL.

.. list-table:: make -C model broken
   :header-rows: 1
   :widths: 20 28 22 30

   * - variant
     - change
     - fails on
     - counterexample
   * - pipeline no_bypass
     - ``BYPASS`` false
     - waiter owned once (6,930 states)
     - Line A is allocated and its miss returns. A second probe of A appends in the cycle in which A's
       return op is selected, and the return reads the row from before the append, so the walker gets count 1
       and the new waiter is lost.
   * - pipeline no_miss_push
     - allocation does not push its miss
     - entry owned once (89 states)
     - The first allocation leaves a pending entry with no miss.
   * - pipeline wrong_line
     - walker takes line 0 for every chain
     - element taken from the wrong line (27,508 states)
     - The first chain of a line other than 0 gives wrong elements.
   * - pipeline hold_stuck
     - hold flag never clears
     - list completes (216 states)
     - Every allocation is held and the list never ends.
   * - messages window_overrun
     - dispatch takes one index beyond the window
     - element taken from the wrong line (8,025 states)
     - Indices 0 and 3 share position 0. The element of index 0 lands while index 3 owns the position.
   * - messages no_wake
     - a return does not wake the replays
     - deadlock (28,739 states)
     - Line B collides with pending line A. A returns, B's replay is never woken, and the list stops.

Each counterexample became a testbench case. The design review, section Cases from the protocol models (M1 to M5),
names the run that drives each one and what it leaves out.

.. list-table:: Testbench cases from the models
   :header-rows: 1
   :widths: 20 55 25

   * - source
     - case
     - run
   * - no_bypass
     - Two probes of one line into one bank on consecutive beats, with the controller returning that
       line so that its return op follows the second probe's append at once. Both elements must be
       output.
     - test=coalesce and test=collide make such meetings likely, but no run times them exactly (M1)
   * - no_miss_push, hold_stuck
     - A long ``mem_req_ready`` stall under allocation load. Every allocated line is requested
       exactly once, and allocations resume after the stall.
     - test=missfull (M2)
   * - wrong_line
     - Two lines of one pair returned back to back with chains of several waiters, so that the walker
       goes from one chain into the staged one without a gap.
     - test=workload, element peak (M3)
   * - window_overrun
     - A list longer than the output window with the oldest line returned last, so that dispatch must
       hold ingress on a full window.
     - test=window fills the window with the output held; the model's trace is not run as such (M4)
   * - no_wake
     - Two lines of one set of one bank interleaved, with returns out of order, so that every probe of
       the second line replays.
     - test=collide (M5)

What the models leave out
-------------------------

* One pair of banks with one set each. The other pair, the hash, and sets other than the colliding one
  are not modelled, and the pipeline model has two lines per beat at most.
* Element size, offsets in the line, the output beat format and padding records. Data is the line's
  number.
* The miss queue's DRAM grouping and age limit. Any entry can issue, which covers every issue order,
  but the age limit is not checked.
* The reorder buffer's write queues, the crossing to fclk and the drain rate. The output drains one
  element per cycle.
* Resets and the ``frst_n`` flush, the context queue and the ordered flag.
* Fairness is not checked. The liveness property shows that a list can always end, not that every
  probe is served within a bound, so starvation of one bank by the other is left to the round robin
  and to the testbench.
* At these sizes the miss queue cannot overflow even without the hold flag, because no more lines can
  be pending than the queue has entries. The flag's hold and release are reached, but the overflow
  assertion is not exercised.
