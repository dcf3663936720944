grade-paths-7: own worst paths of signoff-7's grade against its sign-off reports
================================================================================

``make grade-paths`` times the grade's final database in four sessions of its own (functional
and shift mode, SS and FF) and compares the worst path of each path group in sign-off's timing
reports with the own slack of the same path. Up to signoff-7 it judged 5 of the 12 paths that it
takes from those reports. The port paths were left out, because own timing read the constraints
before the clocks were propagated, so every port budget started at the ideal clock edge, while
sign-off counts it from the register nearest the clock's mean arrival. Shift mode at SS lists
only port paths, so nothing of it was compared. The path of the path delay group was left out
too, because the own table kept one row per endpoint and that row came from another startpoint.

Commit 817abfc takes the clock tree as built before the constraints are read, so that their
``at_mean_arrival`` gives each port budget a reference register in own timing as well, and names
that register per clock in the session's summary. The own table keeps every row of an endpoint
(one per path group), and each listed path is matched to the own path from its startpoint. The
functional setup bound is raised from 400 ps to 10 ns for the register port's input paths.

We ran it on signoff-7's grade and reports (read-only), with the tables in a folder of our own::

   R=/var/cache/sardinella/release13
   VARS="GRADE_PATHS_DIR=build/paths-test \
     GRADE_PATHS_DEF=$R/gather_engine_8800/final/gather_engine.def \
     GRADE_PATHS_SPEF_SS=$R/gather_engine_8800/final/gather_engine.slow.spef \
     GRADE_PATHS_SPEF_FF=$R/gather_engine_8800/final/gather_engine.fast.spef \
     GRADE_SIGNOFF_DIR=$R/signoff/gather_engine_8800"
   make -j4 $VARS build/paths-test/{func,shift}.{SS,FF}.tsv     # 2 min 11 s
   make grade-paths $VARS
   make grade-paths-bad $VARS

::

   func SS setup: 5 of 5 listed paths judged
   func FF hold: 3 of 3 listed paths judged
   shift SS setup: 2 of 2 listed paths judged
   shift FF hold: 2 of 2 listed paths judged
   12 of 12 listed paths judged against /var/cache/sardinella/release13/signoff/gather_engine_8800, 0 failures
   grade-paths-bad: all seven copies failed as they must

Results
-------

The difference is own slack minus sign-off's, and the make file's tolerance is 5 ps above
sign-off's. Before is the comparison at commit 179ea77 on the same database and reports.

.. list-table:: Listed paths of signoff-7's grade (run grade-paths-7, commit 817abfc)
   :header-rows: 1

   * - mode, corner, group
     - path
     - sign-off (ps)
     - own (ps)
     - difference (ps)
     - before
   * - func SS fclk
     - fab_idx_valid to u_index_fifo.in_beat[43]
     - 51.6
     - 50.5
     - -1.1
     - left out (port)
   * - func SS mclk
     - mem_rsp_valid to u_return_stage.held_tag[6]
     - 52.5
     - 48.1
     - -4.4
     - left out (port)
   * - func SS mclk
     - u_bank_dispatch.hash_esize to u_address_hash.address[38]
     - 57.9
     - 55.4
     - -2.5
     - -2.5
   * - func SS path delay
     - u_reorder_buffer.records[633] to read_record[1]
     - 316.5
     - 311.5
     - -5.0
     - left out (other startpoint)
   * - func SS rclk
     - reg_req to u_register_port.held_wdata[17]
     - 4200.9
     - 4192.2
     - -8.7
     - left out (port, beyond the bound)
   * - func FF fclk
     - u_index_fifo.g_entry[1].entry[37] to g_entry[3].entry[65]
     - 10.6
     - 10.9
     - +0.3
     - +0.3
   * - func FF mclk
     - u_reorder_buffer.g_queue[2].data_stored[91] to g_queue[3].data_stored[91]
     - 8.4
     - 8.9
     - +0.5
     - +0.5
   * - func FF rclk
     - u_register_port.reg_rdata[30] to reg_rdata[29]
     - 17.4
     - 17.5
     - +0.1
     - +0.1
   * - shift SS asynchronous
     - frst_n to u_fclk_reset.stage2 (recovery)
     - 5500.4
     - 5500.1
     - -0.3
     - left out (port)
   * - shift SS scan_clk
     - rrst_n to reg_ack
     - 1289.7
     - 1283.8
     - -5.9
     - left out (port)
   * - shift FF asynchronous
     - mrst_n to u_mclk_reset.stage1 (removal)
     - 27.9
     - 29.8
     - +1.9
     - left out (port, -100.9 from the clock edge)
   * - shift FF scan_clk
     - u_reorder_buffer.g_queue[2].data_stored[91] to g_queue[3].data_stored[91]
     - 8.4
     - 8.9
     - +0.5
     - +0.5

In every mode and corner own timing picks another reference register than sign-off. Many
registers lie within a fraction of a picosecond of the mean, and own timing reads the flow's
extraction where sign-off extracts again, which we take to be the cause without having checked
it. The check lists both registers. On the two largest port differences a probe session showed how
little of them comes from the reference. For reg_req the own reference arrives 1.9 ps later,
the data path from the port takes 8.4 ps longer and the capture clock arrives 1.5 ps later.
For mem_rsp_valid the figures are 0.5, 4.9 and 0.5 ps.

The bad copies each fail with the expected line: the worst mclk path between registers, the
fclk input path, the scan_clk port path at SS and the path delay path, each with 50 ps less
slack in sign-off's report; the path delay path moved to a startpoint that the own table does
not list, with 250 ps less slack; an own summary without its reference registers; and the
shift-mode hold report cut short.

``make metal13-paths`` shares ``eco/worst_paths.tcl``. Run on signoff-7's part with its folders
named on the command line, it gave the same 14 tables, compare.txt and change.txt, byte for
byte, as signoff-7's own run. The part's rules do not take the reference registers.

Not checked
-----------

- The tolerance is one-sided. Own timing reads up to 8.7 ps below sign-off and no check bounds
  that side.
- Only the worst path of each group, and the worst path between registers where that one is a
  port path, are judged: 12 of the 55 paths that the four reports list. A probe over all 55
  found 54 with an own path from the same startpoint, all between -8.8 and +2.0 ps. The other
  (records[1022] to read_record[2], path delay group) has no such own row.
- A listed path whose startpoint the own table does not hold at its endpoint can only fail, by
  the endpoint's worst own slack. Otherwise it is left out and listed with its reason. None of
  the 12 was.
- The check holds that own timing counts each port budget from a register, not which one or
  when it is clocked.
- ``make release-paths`` was not run. Like metal13-paths, it does not take the reference registers.
