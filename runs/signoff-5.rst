signoff-5: release 1.1 with the new testbench patches
=====================================================

Commit c0269fc adds two testbench patches to release 1.1 (clock periods of their own, and a
testbench that the simulator can flatten), the DDR5-8800 grade's configuration and the broken idle
copies. Nothing that release 1.0's or release 1.1's database depends on changed. To show that both
releases still build and sign off as before, c0269fc was cloned into an empty folder beside the
locked limits and built by ``make signoff SIGNOFF_ARGS="-j 5 --record"``. make exited 0 after 78
minutes, against 129 for signoff-4, because each of sign-off's testbench builds now takes about two
minutes.

::

   build/gather_engine/final/gather_engine.def: OK                 (make base-check)
   SIGNOFF PASS gather_engine: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed
   figures: cells_added=867 cells_removed=18 cells_resized=0 cells_moved=0 nets_rerouted=620

.. list-table:: signoff-4 and signoff-5
   :header-rows: 1

   * - item
     - signoff-4 (f650655)
     - signoff-5 (c0269fc)
   * - release 1.0 DEF, MD5
     - 395d9f5a2ac61f763908287cb75b5be4
     - the same
   * - release 1.1 DEF, MD5
     - 0a11cfd92a682b5ddfed7ad5a15499db
     - the same
   * - sign-off verdict
     - SIGNOFF PASS, 29 passed, frozen 7 of 7
     - the same
   * - figures written to ``runs/signoff.csv``
     - 19
     - the same 19 values, so the file is unchanged
   * - workload: peaks, sustained, cycles
     - 2000 / 2000, 697, 15,157
     - the same
   * - coverage, lines / branches; mutants, all / control
     - 99.1% / 99.0%; 29 of 30 / 17 of 20
     - the same, with the same four survivors
   * - own checks on the 1.1 layout, four-state check, depth runs, worst-path comparison
     - pass
     - pass; every report of the own checks and the path comparison equal to a build of f650655
       byte for byte, four seeds, 36 of 36 runs
   * - spare picture
     - 
     - equal to ``runs/spare_groups.png``

The broken idle copies (``make idle-copies``) are not part of ``make signoff``. They were run on
dad8848 at both sets of periods (``runs/bench-8800.rst``) and on c0269fc at the nominal periods,
where every copy did as listed. The DDR5-8800 grade is not built by ``make signoff``.
