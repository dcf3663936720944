Gather engine design review
===========================

The plan was reviewed before any design work, on the requirements and the plan alone, by working
concrete cases through it. A second review covered the resets, the context queue and read ordering.
Every finding below has its failing case, and the plan now carries its fix. No target was eased.

The last column names the test (a testbench run, by its plusargs) or the flow run that is meant to
cover the finding. All of them are planned. None has passed yet, and the table is updated as each one
passes.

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
     - test=returns, oldest line returned last, with an assertion on single-bit steps of the crossing
       count (planned)
   * - R2
     - Padding words at a list end are never written (three 8-byte elements leave slot 3 empty), so
       completion stops and the engine hangs. One end marker cannot describe several lists in flight.
     - Serious
     - Dispatch writes a record {last, words} for each beat it closes and marks padding complete.
     - test=smoke, lists of every length from 0 to 9 of both sizes back to back (planned)
   * - R3
     - Base and size written through the slow register port have no defined place in the index
       stream, so a list can be hashed with the previous list's base, and a walker cannot tell an
       element's size.
     - Serious
     - Four-entry context queue popped at each list's first beat, ingress held while empty, element
       size carried with every element.
     - test=contexts, back-to-back lists with different bases and sizes while earlier lines are
       outstanding (planned)
   * - R4
     - With ``mem_req_ready`` low the miss queue fills, an allocation writes its entry pending but
       loses its miss, its waiters never return and the window fills.
     - Serious
     - Four push ports and a registered hold flag at fewer than four free entries. Table, waiter and
       push change in the same cycle.
     - test=missfull, long ``mem_req_ready`` stall under allocation load (planned)
   * - R5
     - The ``frst_n`` flush reopened while a long chain was still being walked and a replayed probe
       could allocate afterwards, and stale completion state and positions broke the next list.
     - Serious
     - The flush drops all that is not in a table, walks without writing, and reopens only when the
       core is empty. Completion state, records and positions restart at reopen.
     - test=freset, a probe in a replay queue and a long chain in walk at the reset, then a list in the
       first cycle after (planned)
   * - R6
     - ``mrst_n`` alone cleared the held output beat and the configuration, so the rest of a half-sent
       list came out as a new list with a default base, and the host saw a wrong length with no sign.
     - Serious
     - fclk port state under ``frst_n``. Index beats dropped through the next last, an offered beat
       held until taken, the list closed by an abort end beat, STATUS.aborted set.
     - test=mreset, ``mrst_n`` alone in the middle of both streams (planned)
   * - R7
     - The bank loop also ends at the pair's waiter memory, so different offsets on a table and its
       waiter memory take their difference out of the loop's 643 ps.
     - Serious
     - Each arm's two tables and its waiter memory form one offset group with one intended offset.
     - offset script on the routed database, and routed timing of the bank loops (planned)
   * - R8
     - A bank taken from the top of the fold is the same across an 8 KB block, so a gather over a small
       table uses one bank, one waiter memory and one walker.
     - Moderate
     - Waiter pair from fold[0], bank within the pair from fold[1], set from fold[8:2].
     - test=workload, dense and strided lists and the throughput figures (planned)
   * - R9
     - The two walkers' writes meet in one reorder memory one time in four, so the walk stalls, and
       4-byte pairs in one slot always meet.
     - Moderate
     - Two-entry write queue per memory that merges the halves of a slot. A walker stalls only on a
       full queue.
     - test=workload, peak_elements_per_kcycle (planned)
   * - R10
     - Two hits in banks of one pair need the one waiter memory in the same cycle, so "no bank
       collision" still gives one index per cycle.
     - Moderate
     - The peak conditions name different waiter pairs, free or pending sets and idle walkers for
       indices, and long chains without appends for elements.
     - test=workload, peak_indices_per_kcycle (planned)
   * - R11
     - A register behind a clock gate that is closed during reset never takes its synchronous reset and
       stays unknown in four-state simulation.
     - Moderate
     - Every clock gate opens while its domain is in reset.
     - four-state reset simulation (planned)
   * - R12
     - A handshake flop with synchronous reset stays high until the next edge after an asynchronous
       reset, so a beat can be accepted and lost, and a register write can land while the rclk side
       is in reset.
     - Moderate
     - Port handshakes and the register write enable are gated by the asynchronously asserted reset.
     - test=resets_min, each reset at its minimum length in every cycle of a transfer (planned)
   * - R13
     - A registered ``mem_rsp_ready`` that cannot see the tag must close whenever either walker has a
       staged line, which halves the return rate.
     - Moderate
     - The ready flop's next value uses the accepted beat's pair bit, ``mem_rsp_tag[8]``.
     - test=workload, return rate with one walker in a long chain (planned)
   * - R14
     - Sizing the L from the netlist before the scan swap starts placement near 57%, because scan flops
       are larger.
     - Moderate
     - The L is sized from the scan-swapped flop area plus taps plus macros.
     - floorplan check in CI, utilization of the L (planned)
   * - R15
     - Hanging a table's clock pins on a built tree node slows that node by 25 to 65 ps and every sink
       below it.
     - Moderate
     - Each offset group has its own buffer beside it, tapped at the intended arrival less its delay,
       and the tree is timed again.
     - clock scripts for insertion, skew per sink group and offsets (planned)
   * - R16
     - The flow's drop analysis stops on M8 and M9, which have no resistance, and one via stack
       (40 ohm) to a macro's M4 bars is far above the path that 3.6 mA allows.
     - Moderate
     - A stack on every macro supply bar, layer RC for M8 and M9 set in the flow, ``-cut_pitch`` on
       upper connections, grid sized with sign-off's drop check.
     - sign-off drop check on the placed and final databases (planned)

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
     - test=freset, contexts queued before the reset, new lists after flushing clears (planned)
   * - S2
     - ``mrst_n`` closed only one output list, so with several lists in flight the host waited for the
       others forever.
     - Serious
     - An fclk count of lists owed, reset only by ``frst_n``, and one abort end beat for each owed list.
     - test=mreset, several lists in flight at the reset (planned)
   * - S3
     - Clearing the beat count on ``mrst_n`` changes many bits at once, and the fclk drain could read
       stale memory rows into the skid buffer before it saw the reset.
     - Serious
     - The count has one more fclk synchronizer stage than the mclk reset state, and the reset state
       stops drain reads and skid loads.
     - test=resets_min, ``mrst_n`` at its minimum length in every cycle of the count's crossing
       (planned)
   * - S4
     - A list sent after a completed host write appends to a line that an earlier list is still
       fetching and returns the data from before the write.
     - Serious
     - ORDERED context flag, which holds the list until every earlier element is written. Without
       it, the older data is allowed and specified.
     - test=contexts, a list with and without the flag behind an outstanding miss of the same line
       after a write to it (planned)
   * - S5
     - With an unaligned base an 8-byte element can cross a line boundary, and only one of its lines is
       fetched.
     - Moderate
     - The base is aligned to the element size when the context is queued.
     - test=contexts, unaligned bases for both sizes (planned)
