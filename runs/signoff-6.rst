signoff-6: release 1.2, the DDR5-8800 grade beside release 1.1
===============================================================

Commit be04952 lays out the DDR5-8800 grade, ``gather_engine_8800``, and adds it to ``make signoff``
with its own checks. It was cloned into an empty folder beside the locked limits, with ``build/``
an empty cache folder, and built by ``make signoff SIGNOFF_ARGS="-j 5 --record"``. make ran for
104 minutes and exited with an error, because two of the grade's own checks failed. Both sign-off
runs passed.

::

   build/gather_engine/final/gather_engine.def: OK                 (make base-check)
   SIGNOFF PASS gather_engine: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gather_engine_8800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed                          (the grade against release 1.1)
   liberty_arcs_slow: FAIL (exit 1, log in build/gather_engine_8800/checks/liberty_arcs_slow.log)
   4 of 11 listed paths judged against build/signoff/gather_engine_8800, 1 failures

.. list-table:: What the run built and checked
   :header-rows: 1

   * - item
     - result
   * - release 1.0 DEF, MD5
     - 395d9f5a2ac61f763908287cb75b5be4, as in signoff-4 and signoff-5
   * - release 1.1 DEF, MD5
     - 0a11cfd92a682b5ddfed7ad5a15499db, as in signoff-4 and signoff-5
   * - grade DEF, MD5
     - 9697d97bab61c87c96f5acc7f1693608, equal to a build of the same commit in the working tree
   * - release 1.1 sign-off, figures
     - SIGNOFF PASS, frozen 7 of 7; the 19 figures in ``runs/signoff.csv`` unchanged
   * - release 1.1 own checks, four-state check, depth runs, worst paths against the base
     - pass; 4 seeds; 36 of 36 runs; 1,591 endpoints lost more than 5 ps, as in signoff-4
   * - grade sign-off
     - SIGNOFF PASS, frozen (ports, pins, pin order, outline) 4 of 4 against release 1.1; 19 figures
       written to ``runs/signoff.csv``
   * - grade layout checks
     - pass, except the slow timing model (below)
   * - grade floorplan against release 1.0, constraints of the tree and global-route stages
     - pass (die, 2,119 rows, 873 pins, 10 memories; mclk 909 ps, 364 ps on 523 inputs and 45
       outputs)
   * - four-state check, depth runs and broken idle copies at the grade's periods
     - 4 seeds; 36 of 36 runs; every copy as listed (ten fail a run, the FIFO-empty copy passes as
       its known miss)
   * - fabric margin
     - control 2000 / 2000; with 95% fabric rates 2062 / 2000, 2000 / 2125, 2000 / 2000,
       2000 / 2062 at seeds 1 to 4
   * - own worst paths against sign-off
     - fail: one endpoint of shift mode at FF not in the own table (below)

Release 1.1 beside the grade
----------------------------

Sign-off's figures of both parts from this run, and the project's own figures from its checks on
the same databases. Release 1.1's equal signoff-4's.

.. list-table:: signoff-6, release 1.1 and the DDR5-8800 grade
   :header-rows: 1

   * - figure
     - release 1.1 (1,000 ps)
     - grade (909 ps)
   * - setup, func, SS / TT / FF (ps)
     - +44.2 / +175.0 / +222.7
     - +26.2 / +139.5 / +200.4
   * - hold, func, SS / TT / FF (ps)
     - +17.1 / +14.9 / +6.8
     - +21.6 / +15.3 / +4.6
   * - hold, shift, SS / TT / FF (ps)
     - +17.1 / +10.8 / +3.3
     - +21.6 / +15.3 / +4.6
   * - worst setup path, func SS
     - ``g_bank[0].u_bank_pipeline.chain_valid`` to a walker's ``remaining``
     - ``fab_out_ready`` to ``u_reorder_buffer.skid_entry[130]`` (fclk port path); mclk's worst
       +27.1, ``u_register_file.miss_count[31]``
   * - SLVT share
     - 2.06% (1,222 of 59,431)
     - 2.05% (1,226 of 59,850)
   * - standard-cell leakage at SS, and what the flow's Vt changes gave
     - 0.219 mW; 6,129 cells changed Vt, -0.030 mW
     - 0.235 mW; 6,832 cells changed Vt, -0.012 mW
   * - power at the workload, TT
     - 95.2 mW
     - 103.3 mW
   * - hold buffers
     - 2,123, 174.1 um2, 1.85%
     - 3,202, 261.4 um2, 2.74%
   * - cells after synthesis, placed, standard-cell area
     - 51,239; 59,431; 9,396.5 um2
     - 50,132; 59,850; 9,526.4 um2
   * - static drop, VDD / VSS
     - 1.80% / 1.82%
     - 1.91% / 1.93%
   * - offsets achieved against intent, SS
     - -18.7 to +9.7 ps
     - -14.1 to +11.9 ps (Measured clock offsets of the DDR5-8800 grade)

The leakage figures come from ``make release-vt-cost`` and ``make grade-vt-cost``, run on this
run's databases after it ended. Each puts every cell whose Vt the flow changed back at its
synthesized Vt at its laid-out size, and reads the standard cells' leakage at SS again. In both
parts the flow's Vt changes lowered the leakage on balance, because its power recovery moves
more cells to a higher Vt than its repair moves to a lower one. The trial repair of run
placed-8800, which sized the whole netlist at placement, had raised it to 0.439 mW.

The grade's thinnest shift-mode hold at FF is +4.6 ps, on a scan hop from
``g_pair[1].u_waiter_store.live_count[7]`` to a ``stored`` bit of walker 0 (QN straight to SI, on
two clock leaves), which functional mode times as well. Release 1.1's was +3.3 ps at the register
port input ``reg_wdata[26]``. In the grade the port inputs have more (+6.9 ps at
``fab_idx_data[62]``), and the chain hops come closest to the margin that the ECO keeps (3 ps),
because their data path is a single wire that hold repair can only pad with buffers.

The offsets on this database: the west arm reads +58.3 ps of setup into its memories and +58.7
ps out of them, balanced as intended, while the south arm reads +55.9 ps into and +25.4 ps out.
Its worst path out starts at bank 2's table, the latest of its five pins (-38 ps against -50),
and ends at bank 2's ``current[41]``. The south arm's -50 ps was chosen on run 8800-a's database,
where its sides read +38.1 and +56.5 ps at -60 ps. Moving it about 15 ps later would leave about
+40 ps on each side. Neither side limits the grade, whose worst paths are +26.2 ps (fclk) and
+27.1 ps (mclk) elsewhere, so the table was left as signed off.

G3's registers: bank 3's ``current`` registers read +43.2 ps at worst in the own routed timing (a
path from ``current[13]``), and the five that the probe projected to miss read +56.3 to +88.1 ps.

Lines 90 to 93 of the grade's functional constraints, the bounds on the scan ports, matched no
path on the synthesized netlist, whose chains are not yet stitched. Sign-off's exceptions check on
this run's routed layout gives "0 of 18 exceptions match no path in any mode", so each of them
matches on the scan-stitched netlist.

Failed checks
-------------

The grade's slow timing model gives four clock-to-output arcs 1.13 to 1.24 ps earlier than the
timing session of the routed layout, against the check's 1.0 ps:

::

   mem_rsp_ready late fall: model 568.05, session 569.29 ps
   mem_req_valid late fall: model 569.54, session 570.72 ps
   mem_req_valid late rise: model 569.60, session 570.74 ps
   mem_rsp_ready late rise: model 568.32, session 569.45 ps

Both ports end the mclk reset synchronizer's cone. Three attempts missed it (``runs/layout-8800.rst``,
section Not run, and weaknesses), and it stays open as row grade-liberty-arcs.

The comparison of own worst paths with sign-off's fails on shift mode at FF. Sign-off's worst hold
path there ends at ``g_pair[0].u_chain_walker.g_line[1].stored[407]``, which is clocked through a
clock gate. The shift constraints hold the gate's test enable at 1, and the open timer that the own
timing uses then passes no clock edge through it, so the own shift-mode table leaves every register
behind a clock gate untimed and has no such endpoint. Sign-off times them. The comparison is right
to fail, since own shift-mode timing could not be held against sign-off's there. After the run,
commit 83c87af holds every clock gate's test enable at 0 in the own timing, which lets the clock
by. ``make grade-paths`` on this run's database and sign-off reports then judged 5 of 11 worst paths
with no failure, and the shift-mode hold path into ``stored[407]`` read +4.6 ps in both. make
signoff was not run again with the change, so row grade-paths-shift stays, with that figure.

Not run
-------

- The broken idle copies at the nominal periods are not part of ``make signoff``. They ran at the
  grade's periods in this run.
- Coverage and mutants were run by both sign-off runs on the same release 1.1 RTL and testbench
  (99.1% / 99.0%; 29 of 30 and 17 of 20 caught).
