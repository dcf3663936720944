signoff-7: release 1.3, the part's metal-only change and the revised DDR5-8800 grade
===================================================================================

Commit 4154f00 adds STATUS[7] miss_held and ID 32'h5347_0003 to the part by a metal-only change of
release 1.1's routed database, and lays out the DDR5-8800 grade again from the same RTL. It was
cloned into an empty folder beside the locked limits, with ``build/`` an empty cache folder, and
built by ``make signoff SIGNOFF_ARGS="-j 5 --record"``. make ran for 111 minutes and exited
with 0: every own check of both parts passed.

An earlier attempt of the same run, from commit 0d315dd, stopped short: ``make signoff`` did not
build the 1.3 synthesis, which the part's sign-off reads as the reference of its equiv and gatesim
checks, and those and the size check failed for want of the file while the other 26 passed. Commit
4154f00 adds the synthesis to ``make signoff`` and ``make``, and the run below started again from an
empty folder.

::

   build/gather_engine/final/gather_engine.def: OK                 (make base-check)
   build/release-1.1/final/gather_engine.def: OK                   (make release11-check)
   SIGNOFF PASS gather_engine: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gather_engine_8800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       18 of 18 items passed                         (the part against release 1.1)
   PASS  frozen       4 of 4 items passed                           (the grade against release 1.1)
   depth 16: missfull miss_held: set by line 15, allocation of line 16 held
   depth 32: missfull miss_held: set by line 31, allocation of line 32 held
   depth 40: missfull miss_held: set by line 39, allocation of line 40 held
   every arc of the slow model within 1.0 ps of the timing session (0 outside)  PASS   (grade)
   5 of 12 listed paths judged against build/signoff/gather_engine_8800, 0 failures

.. list-table:: What the run built and checked
   :header-rows: 1

   * - item
     - result
   * - release 1.0 DEF, MD5
     - 395d9f5a2ac61f763908287cb75b5be4, as in signoff-3 to signoff-6
   * - release 1.1 DEF, MD5
     - 0a11cfd92a682b5ddfed7ad5a15499db, as in signoff-4 to signoff-6
   * - release 1.3 DEF, MD5
     - 656b1b5c4bbb741563308b12df035eb6, equal to a build of the working tree
   * - grade DEF, MD5
     - 1f23a0fab5682039d353b36355a30d82, equal to run g13-c's
   * - release 1.3 sign-off
     - SIGNOFF PASS; frozen 18 of 18 against release 1.1 (ports, pins, pin order, outline, base
       layers, clock tree and the 12 held layers V4 to M9, V9 and Pad); cells added, removed,
       resized and moved 0, nets rerouted 15; 19 figures written to ``runs/signoff.csv``
   * - release 1.3 own checks (``make metal13-checks``)
     - pass: insertion, skew, offsets, hold-buffer and SLVT shares, utilization, scan shift through
       all eight chains, the views and the 1.3 spare list with six used spares
   * - four-state check and depth runs on the 1.3 sources
     - 4 seeds; 36 of 36 runs, with the hold point of each depth
   * - broken copies of the held round (``make miss-held-copies``)
     - the unbroken RTL passes 12 of 12 runs, and each copy fails the held round: bit 7 stuck at 1
       (12 of 12 runs fail), the ID term outside the write zero (2 of 12, a write to ID returns
       00000001), bit 7 set one line early (1 of 12, first read 1 after line 14)
   * - worst paths against release 1.1, mask report
     - listed (below); M2, V1, V2, M3, V3 and M4 changed, every other layer the same
   * - grade sign-off
     - SIGNOFF PASS; frozen 4 of 4 (ports, pins, pin order, outline against release 1.1); 19
       figures written to ``runs/signoff.csv``
   * - grade own checks (``make grade-signoff-checks``)
     - pass: layout checks with both timing models within 1.0 ps on every arc, floorplan against
       release 1.0, stage constraints, four-state check (4 seeds), depth runs (36 of 36), broken idle
       copies as listed, fabric margin, worst paths against sign-off (5 of 12 judged, 0 failures)

Both parts
----------

Sign-off's figures of both parts from this run, and the project's own figures from its checks on
the same databases.

.. list-table:: signoff-7, release 1.3's part and the DDR5-8800 grade
   :header-rows: 1

   * - figure
     - part (1,000 ps)
     - grade (909 ps)
   * - setup, func, SS / TT / FF (ps)
     - +42.4 / +175.0 / +222.7
     - +51.6 / +161.8 / +217.5
   * - hold, func, SS / TT / FF (ps)
     - +17.1 / +14.9 / +6.8
     - +25.1 / +16.7 / +8.4
   * - hold, shift, SS / TT / FF (ps)
     - +17.1 / +10.8 / +3.3
     - +25.1 / +16.7 / +8.4
   * - mclk insertion at the flops, skew
     - 242.2 to 258.4 ps, 16.2 ps
     - 246.6 to 274.5 ps, 27.9 ps
   * - offsets achieved against intent, SS
     - -18.7 to +9.7 ps
     - -12.7 to +12.6 ps
   * - hold buffers, SLVT cells
     - 1.85% (2,123), 2.06%
     - 2.36% (2,793), 2.37%
   * - cells after synthesis, placed, standard-cell area
     - 51,177 (the reference, not laid out); 59,431; 9,396.5 um2
     - 49,891; 59,308; 9,466.1 um2
   * - static drop, worst rail
     - 1.82%
     - 1.93%
   * - power at the workload, TT
     - 95.2 mW
     - 103.0 mW
   * - coverage, lines / branches; mutants, all / control
     - 99.1% / 99.0%; 29 of 30 / 17 of 20
     - the same RTL and testbench, the same figures
   * - peak indices and elements, sustained, per 1000 mclk cycles
     - 2000, 2000, 697
     - 2000, 2000, 706

The part's figures equal release 1.1's in signoff-4 but for setup at SS, where the path from
``g_pair[0].u_chain_walker.line_busy[1]`` into ``u_register_file.access_rdata[6]`` lost 1.9 ps and
is now the worst. None of its nets is a net of the change, and ``runs/eco-1.3.rst`` puts the loss
down to coupling with the new wires by the parasitics' totals. Shift-mode hold at FF stays +3.3 ps
at ``reg_wdata[26]``.

The part's own timing against release 1.1 (``make metal13-paths``, 5% variation, one session a
mode and corner) gave these lines for the change, in ps:

::

   miss_hold  _076725_/B2  func setup SS  250.6  250.6  g_bank[0].u_bank_pipeline.current[44]/D
   miss_hold  _080589_/A2  func setup SS  237.4  237.4  g_bank[1].u_bank_pipeline.current[33]/D
   miss_hold  _078192_/A2  func setup SS  181.7  177.7  g_bank[3].u_bank_pipeline.current[41]/D
   miss_hold  _071558_/B2  func setup SS  136.0  132.1  g_bank[2].u_bank_pipeline.current[45]/D
   read_data  access_rdata[0]/D  func setup SS  324.2  255.8
   read_data  access_rdata[7]/D  func setup SS  400.0  283.9
   miss_hold  _080589_/A2  func hold FF  105.5  105.5  g_bank[1].u_bank_pipeline.miss_tag[7]/D

The grade's arms on this database (Measured clock offsets of the DDR5-8800 grade, written from run
g13-c, whose DEF is the same): the west arm at -48 ps reads +71.6 ps of setup into its memories and
+78.0 ps out of them, and the south arm at -23 ps +65.1 and +70.5 ps. Both timing models are within
1.0 ps of the timing session on every arc (largest gap 0.59 ps at SS), so the grade's model row of
signoff-6 is closed.

Not run
-------

- The broken idle copies at the nominal periods are not part of ``make signoff``. At the grade's
  periods they ran on the release 1.1 RTL and testbench, because three of their locked patches no
  longer apply to the 1.3 register file (row grade-idle-copies).
- Sign-off's drc ran its deck on 65 of each die's 324 windows, as it samples them, and nothing made
  sure the change's windows of the part were among them. asap7 has no LVS deck, so lvs traced the
  GDS's metal and vias to the cells' pins.
- The own worst-path comparison of the grade leaves out port paths, and no path of shift mode at SS
  is compared.
