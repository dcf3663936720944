layout-1.6: the grade and the derivative laid out on release 1.6's reset mends
==============================================================================

The DDR5-8800 grade ``gather_engine_8800`` and the derivative ``gather_engine_8800_tp`` were laid
out again from synthesis, because their sources now carry release 1.6's reset mends
(``eco/release-1.6.patch`` at commit e475d79: the index FIFO's list count and drop, the register
port's read result, and the register port's held request fields). The grade's sources are release
1.6's with ``eco/release-1.4.patch``, and the derivative's are the grade's with
``eco/release-1.5.patch``. Floorplan, pins, memory places, bank strips, offset tables and flow
settings are those of release 1.4's grade and release 1.5's derivative. One change was made to the
flow of both, for the timing models (row tp-liberty-arcs, run record liberty-arcs-1.5).

The final databases are g16-b (grade, DEF MD5 0aac0cf662545fd7e33e708f4f27d66b) and tp16-b
(derivative, DEF MD5 cb310cbcee4178dc9e5f4f8d17abc5f2), built from the content of commit 8be9ba9
on 4 threads each, side by side.

Buffer on the bypass select
---------------------------

Static timing takes the slew of the constant ``scan_mode`` net into the disabled arcs of the mclk
reset synchronizer's bypass (``u_mclk_reset.u_bypass``) as the bypass's output slew, and the timing
model writer does not. With one BUFx12 driving the whole net, the bypass's A1 saw about 140 ps, and
the derivative's models came out up to 1.74 ps early at the late arcs of ``mem_req_valid`` and
``mem_rsp_ready``.

``flow/bypass_select.tcl`` now runs after ``flow/test_controls.tcl`` in the grade's hook after global
placement (``flow/stitch_8800.tcl``), so the grade and the derivative both take it, and
``tools/grade.mk`` lists it among the placement stage's inputs. It finds the net on the bypass's A1,
stops unless exactly two pins of ``u_mclk_reset`` hang on it (the bypass's A1 and the select
inverter's A), and puts a BUFx2 before those two pins at the bypass's place. The buffer and its
output net are dont_touch, and the detailed placer legalizes it. Release 1.0's flow reads neither
file, and ``make base-check release11-check release13-check`` gave ``OK`` for all three DEFs.

::

   [INFO FLW-0795] scan_mode drives 6 pins through one BUFx12 in place of 1 buffers
   [INFO FLW-0802] scan_mode reaches u_mclk_reset.u_select_invert/A, u_mclk_reset.u_bypass/A1 through scan_mode_mclk_bypass6448

In the final DEFs the buffer stands 2.1 um (grade) and 2.4 um (derivative) from the bypass, and its
net reaches only the two pins. Repair made the bypass an AO22x2 (SLVT) in both. The latest path to
both ports still starts at ``u_mclk_reset.stage2`` and passes the bypass in both levels, and at SS
the bypass's A1 now sees 18.1/15.9 ps (derivative) and 19.3/17.7 ps (grade), rise/fall.

.. list-table:: Late arcs of the two ports, model against the check's timing session at 4.0 fF (ps)
   :header-rows: 1

   * - arc
     - derivative, tp-d (release 1.5)
     - derivative, tp16-b
     - grade, g16-b
   * - slow, mem_req_valid late rise
     - 585.34 / 586.71 (-1.37)
     - 643.80 / 644.02 (-0.22)
     - 542.87 / 542.65 (+0.21)
   * - slow, mem_req_valid late fall
     - 595.86 / 597.61 (-1.74)
     - 643.54 / 643.46 (+0.08)
     - 545.89 / 545.69 (+0.20)
   * - slow, mem_rsp_ready late rise
     - 579.90 / 581.24 (-1.34)
     - 641.83 / 642.06 (-0.23)
     - 576.73 / 576.62 (+0.11)
   * - slow, mem_rsp_ready late fall
     - 597.09 / 598.77 (-1.68)
     - 641.85 / 641.77 (+0.08)
     - 574.77 / 574.59 (+0.17)
   * - fast, mem_req_valid late fall
     - 334.06 / 335.34 (-1.27)
     - 363.81 / 363.77 (+0.04)
     - 310.41 / 310.22 (+0.19)
   * - fast, mem_rsp_ready late fall
     - 334.71 / 335.96 (-1.25)
     - 363.58 / 363.54 (+0.04)
     - 326.50 / 326.37 (+0.13)
   * - arcs outside 1.0 ps, slow / fast
     - 4 / 2
     - 0 / 0
     - 0 / 0

The largest gap of any arc is 0.55 ps in the derivative's slow model (``mem_req_tag[1]`` early fall)
and 0.59 ps in the grade's (``reg_rdata[10]`` late fall).

Runs
----

The first start of both levels stopped at global placement, because the script looked for the
scan_mode buffer by the name given to ``insert_buffer``, which the layout tool extends with a number
(``FLW-0801``). It now takes the net from the bypass's pin. The register port's held-field mend came
into the sources while the next runs went on, so each level was laid out a second time.

.. list-table:: Runs (ps; overflow in tracks over the adjusted capacity at global route)
   :header-rows: 1

   * - run
     - sources
     - global route mclk WNS, hold WNS
     - overflow
     - routed worst setup SS, hold FF (flow's ECO report)
     - DRC
   * - g16-a
     - before the held-field mend
     - not read
     - not read
     - -2.6 mended to +1.1 (bank 3's ``current`` loop), +8.3
     - 0
   * - g16-b
     - release 1.6 with the grade's patch
     - -9.4 (2 endpoints), +11.2
     - 2,238
     - +12.5, +8.4
     - 0
   * - tp16-a
     - before the held-field mend
     - not read
     - not read
     - not read (laid out again at once)
     - not read
   * - tp16-b
     - release 1.6 with both patches
     - +13.5, +10.1
     - 2,019
     - +24.0, +9.5
     - 0

Synthesis gives 50,412 cells for the grade and 50,646 for the derivative by sign-off's count (50,504
and 50,314 in releases 1.4 and 1.5). g16-a (DEF eec4a2522c123b18ceaf4eabf252694f) was not checked
further. In g16-b the ECO stage resized four inverters and added no cell, in tp16-b it resized one.
Both arms kept their offsets (grade -32 and -38 ps, derivative -4 and -38 ps).

Layout checks
-------------

``make grade-layout-checks grade-final-floorplan grade-stage-sdc grade-memory-clocks`` and the same
four ``tp-`` targets passed on g16-b and tp16-b, every item.

.. list-table:: Layout figures, each level against its last release (SS unless named)
   :header-rows: 1

   * - figure
     - grade, release 1.4 (signoff-8)
     - grade, g16-b
     - derivative, release 1.5 (signoff-9)
     - derivative, tp16-b
   * - mclk insertion at the flops (ps)
     - 259.3 to 301.6
     - 256.1 to 309.6
     - 250.2 to 301.8
     - 262.1 to 309.9
   * - mclk insertion at the memories (ps)
     - 215.6 to 242.5
     - 205.2 to 235.3
     - 208.4 to 261.0
     - 204.9 to 263.2
   * - fclk at the reorder reads (ps)
     - 296.9 to 298.8
     - 287.8 to 289.4
     - 296.3 to 297.4
     - 292.2 to 293.7
   * - skew, mclk flops; worst offset group (ps)
     - 42.3; 3.1
     - 53.6; 2.7
     - 51.6; 2.6
     - 47.8; 2.9
   * - memory arrivals against intent (ps)
     - -3.7 to +3.6
     - -4.9 to +2.4
     - within 5.4
     - -7.2 to +4.0
   * - hold buffers
     - 3,054, 240.1 um2, 2.50%
     - 2,737, 216.2 um2, 2.26%
     - 3,295, 257.1 um2, 2.66%
     - 3,529, 269.3 um2, 2.80%
   * - SLVT cells
     - 2,327 of 60,468, 3.85%
     - 1,594 of 60,134, 2.65%
     - 2,532 of 60,533, 4.18%
     - 2,477 of 61,055, 4.06%
   * - utilization of the L
     - 56.3%
     - 56.1%
     - 56.0%
     - 55.9%

The offset tables were written from the final databases (``make grade-offset-table RUN=g16-b``,
``make tp-offset-table RUN=tp16-b``). Worst setup at SS into and out of the arms' memories is +42.2
and +31.5 ps (grade west), +36.5 and +36.3 ps (grade south), +47.5 and +41.7 ps (derivative west)
and +41.4 and +41.8 ps (derivative south). The derivative's element paths read +45.4 and +49.1 ps
(+34.3 and +35.0 in tp-d). Hold into the arms at FF is +34.8, +36.3, +30.1 and +23.7 ps.

Sign-off
--------

``signoff run signoff/gather_engine_8800.toml -j 4 --record --out build/signoff/gather_engine_8800``
and ``make tp-signoff SIGNOFF_ARGS="-j 4 --record"`` (``--out build/signoff/gather_engine_8800_tp``)
ran side by side, in 67 and 69 minutes, and ``runs/signoff.csv`` now holds their figures.

::

   PASS  frozen       4 of 4 items passed, 236 s       (grade against release 1.1)
   PASS  slack        45 of 45 items passed, 1066 s
   PASS  power        5 of 5 items passed, 2965 s      (57.55 mW)
   PASS  ir           2 of 2 items passed, 3146 s
   PASS  mutants      2 of 2 items passed, 4026 s      (28 of 30, 16 of 20)
   SIGNOFF PASS gather_engine_8800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed, 176 s       (derivative against release 1.1)
   PASS  slack        45 of 45 items passed, 1313 s
   PASS  power        5 of 5 items passed, 2684 s      (68.15 mW)
   PASS  mutants      2 of 2 items passed, 4134 s      (26 of 30, 17 of 20)
   SIGNOFF PASS gather_engine_8800_tp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, each level against its last release (ps unless named)
   :header-rows: 1

   * - figure
     - grade, signoff-8
     - grade, g16-b
     - derivative, signoff-9
     - derivative, tp16-b
   * - setup, func SS / TT / FF
     - +39.6 / +158.8 / +215.2
     - +27.5 / +170.8 / +219.9
     - +27.0 / +166.6 / +217.6
     - +30.8 / +173.3 / +224.5
   * - hold, func SS / TT / FF
     - +11.4 / +11.4 / +8.9
     - +25.2 / +17.6 / +9.4
     - +20.5 / +15.0 / +5.4
     - +22.8 / +15.7 / +9.3
   * - hold, shift SS / TT / FF
     - +11.4 / +11.4 / +8.9
     - +25.2 / +16.4 / +6.9
     - +20.5 / +15.0 / +5.4
     - +22.8 / +15.7 / +9.3
   * - power at the workload, TT (mW)
     - 57.7
     - 57.6
     - 68.2
     - 68.1
   * - sustained elements per 1,000 cycles
     - 706
     - 706
     - 945
     - 945
   * - static drop, worst rail
     - 1.14%
     - 1.05%
     - 1.34%
     - 1.34%
   * - coverage, lines / branches
     - 99.1% / 99.0%
     - 99.1% / 99.0%
     - 99.6% / 99.2%
     - 99.6% / 99.2%
   * - mutants, all / control
     - 28 of 30 / 16 of 20
     - 28 of 30 / 16 of 20
     - 26 of 30 / 16 of 20
     - 26 of 30 / 17 of 20
   * - cells by synthesis, placed
     - 50,504, 60,468
     - 50,412, 60,134
     - 50,314, 60,533
     - 50,646, 61,055
   * - cell area (um2), wire length (um)
     - 9,595.7, 527,716
     - 9,557.5, 521,071
     - 9,662.0, 532,776
     - 9,635.1, 528,985

The grade's worst setup moved from a memory port path to ``u_address_hash.address[39]`` and the
derivative's to ``u_register_file.miss_count[31]``. The worst hold at FF is a scan input in both: in the grade a
replay slot of ``g_bank[0]`` (func) and ``u_register_port.result[5]`` (shift), in the derivative a
replay slot of ``g_bank[2]`` in both modes. The derivative's
survivors are 13, 15, 16, 31, 90, 91 and 98, where release 1.5's list has 30 in place of 31 (bank
0's ``replay_wake[2]`` held at 1). We did not trace whether that is the same mutant renumbered, and
no own check was run against it.

``make grade-signoff-checks`` and ``make tp-signoff-checks`` (3 threads each) started beside the
sign-off runs. Every own check passed but two of each level. The worst-path comparison and the power
table read sign-off's ``report.json``, which did not exist yet. Run again after sign-off, the worst
paths passed (``12 of 12 listed paths judged against build/signoff/gather_engine_8800, 0 failures``,
11 of 11 for the derivative). The power table then failed on cells that it could not classify
(``unclassified cell scan_mode_mclk_bypass6778``, and ``wire9327``, a buffer that repair put on a
long wire, of which the grade has two and the derivative one). ``checks/power_table.py`` now counts the new buffer with the test control
buffers and repair's ``wire`` buffers with repair, and both tables passed (57.553 mW against sign-off's
57.553 mW, 68.145 against 68.145). ``make grade-power-table-bad tp-power-table-bad`` still fail on a
truncated instance table, as they must.

Not done
--------

* The grade's DEF no longer has signoff-8's digest (``eco/release-1.4.md5``), so that check left
  the build. It runs at commit 15cc97d.
* The own checks were not run again as a whole after the power table's change, only the two that
  had failed.
* The fclk and rclk bypasses still share the BUFx12 of ``scan_mode``. No model arc runs through
  them.
* The grade's first complete run g16-a and the derivative's tp16-a were not kept, and tp16-a was
  not read.
* Global routing ended with 2,238 (grade) and 2,019 (derivative) tracks of overflow along the bank
  strips, as before, and detailed routing was started with it and ended clean.
* Derivative survivor 31 against release 1.5's survivor 30, above.
