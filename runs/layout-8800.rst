layout-8800: laying out and closing the DDR5-8800 grade
=======================================================

The DDR5-8800 grade, ``gather_engine_8800``, is the release 1.1 RTL at mclk 909 ps with 364 ps memory
port budgets, laid out in release 1.0's L with the same pins, memory places and scan. These runs took
it from the probe of run placed-8800 to a routed layout that sign-off's timing, electrical, power,
IR and DRC checks pass. Each run is ``make grade-final`` on the commit's sources, 8 threads, followed
by ``signoff run signoff/gather_engine_8800.toml`` on its DEF, either whole or with ``--only``. The
whole flow from synthesis to GDS takes about three minutes, so every fix below was judged on a
routed layout and on sign-off's own reports. The release run that signs the grade off is
signoff-6.

Flow
----

- Synthesis: the release 1.1 RTL at 909 ps, 16 miss-queue entries, 50,132 cells.
- Floorplan: release 1.0's L. ``flow/notch.tcl`` now holds the notch, row and keep-out steps that
  both parts call, and release 1.0 rebuilt with it to its recorded DEF digest
  (395d9f5a2ac61f763908287cb75b5be4, ``make base-check``), release 1.1 to
  0a11cfd92a682b5ddfed7ad5a15499db.
- Hooks: every stage reads the constraints and the offset table through the flow settings, which
  the grade sets to ``constraints/gather_engine_8800.func.sdc`` and
  ``flow/clock_offsets_8800.csv``. ``make grade-stage-sdc`` shows mclk at 909 ps and 364 ps on all
  523 memory inputs and 45 memory outputs in the constraints that the tree and global-route stages
  saved, and fails on release 1.0's (1,000 and 400 ps).
- Placement: an inclusive region for each bank's 832 cells, a 30 um strip along the west edge of
  its table (``flow/bank_regions.tcl``), filled to 26%.
- Scan, trees, spares, routing on M2 to M7, the timing ECO and the views as in release 1.0. The 55
  spare groups of release 1.1 (660 cells with their ties) are placed by the same script before
  global routing and locked.

Bank places
-----------

``checks/unit_places.py`` gives the distance from the centre of each unit's registers to the corner
of its memory in the placed DEF of 8800-g (below). The probe had banks 2 and 3 at about (64, 87) and (77, 66) um,
some 80 um west of their tables at x = 153 um.

.. list-table:: Centre of each unit's registers, placed grade (um)
   :header-rows: 1

   * - unit
     - centre
     - memory corner
     - distance
   * - bank 0
     - (44.6, 154.3)
     - (62.3, 132.1)
     - 39.9
   * - bank 1
     - (44.6, 107.8)
     - (62.3, 93.8)
     - 31.7
   * - bank 2
     - (132.9, 61.3)
     - (153.4, 42.0)
     - 39.7
   * - bank 3
     - (132.8, 20.5)
     - (153.4, 3.7)
     - 37.4
   * - walker 0
     - (122.4, 64.3)
     - (11.4, 108.9)
     - 155.6
   * - walker 1
     - (125.0, 59.3)
     - (100.8, 18.4)
     - 65.2

Both walkers sit beside the return stage in the south arm. Walker 1 is now 65 um from its waiter
memory (172 um of path in the probe). Walker 0 is far from its memory in the west arm, and its walk
loop paths are the ones to watch: at global route in 8800-g the walk loop's worst path was +36.3
ps, from waiter memory 0 to walker 0. No region was given to the walkers, since no walk loop path
fails.

.. list-table:: Endpoint classes at global route, 8800-g (``make grade-checks``, SS, ps)
   :header-rows: 1

   * - class
     - endpoints under 150 ps
     - worst
     - worst path
   * - bank loop
     - 135
     - +20.1
     - bank 3 ``current[13]`` to ``current[33]``
   * - walk loop
     - 20
     - +36.3
     - waiter memory 0 ``rd_out[9]`` to walker 0 ``rob_write_data[11]``
   * - across the L
     - 209
     - +15.1
     - ``u_reorder_buffer.elements_written[0]`` to ``u_register_file.element_count[28]``
   * - fclk
     - 135
     - +29.4
     - ``fab_out_ready`` to ``u_reorder_buffer.skid_entry[130]``
   * - other
     - 34
     - +17.5
     - ``u_register_file.miss_count[1]`` to ``miss_count[31]``

Bank 3's ``current`` registers, the probe's five projected misses, read +20.1 ps at worst at global
route, on a path from ``current[13]`` with 147 um of wire. No memory port path comes within 150
ps. Global routing ended with its overflow on edges that still had free tracks.
The check fails a copy of the placed DEF with bank 2's registers moved to (64, 87) um.

Runs
----

.. list-table:: Routed runs of the grade (sign-off figures, ps)
   :header-rows: 1

   * - run
     - change
     - setup
     - hold
     - what failed
   * - 8800-a
     - the flow above, all offsets -60 ps
     - +28.1
     - +9.0
     - slew at ``u_mclk_reset.u_bypass/A1``, 347 ps against 320, on the scan_mode net
   * - 8800-b
     - south arm at -50 ps
     - +30.8
     - +6.5
     - nothing in timing and electrical (the scan_mode net came out differently)
   * - 8800-c
     - scan_mode on one BUFx12 kept from repair
     - 
     - 
     - slew of the scan enable's tree (10 pins, 338 ps); power and IR could not find the workload
       run; see the note below on the layout that this run read
   * - 8800-d
     - M2 and M3 kept out of the notch's south strip from 22 nm; the router's repair with the
       case-analysis ports included, before global routing
     - 
     - 
     - slew of the scan enable's tree (49 pins, up to 713 ps); five V1.M2.EN.2 markers at
       y = 86.67 um
   * - 8800-e
     - the keep-out from 32 nm; the ECO repairs slew and capacitance with the test controls free
     - +35.4
     - +6.7
     - nothing in timing, electrical, power (103.4 mW), IR and DRC
   * - 8800-f
     - 8800-e built again from an empty grade folder, after the fault below was fixed; whole
       sign-off and the own layout checks
     - +35.4
     - +6.7
     - sign-off: 29 checks passed, only ``record`` not run (no ``--record``). Own checks: the
       south arm's arrivals up to 28.9 ps late of their intent, against 25; the clock-to-output
       arcs of ``mem_req_valid`` and ``mem_rsp_ready`` 2.2 to 2.5 ps early in the slow model and
       1.2 to 1.8 ps in the fast one, against 1.0
   * - 8800-g
     - offset buffers may be BUFx16f and BUFx24 (commit be04952)
     - 
     - 
     - own checks: the south arm within -13.4 and +11.9 ps of its intent; the same two ports'
       arcs 1.1 to 1.2 ps early in the slow model, the fast model within 1 ps. The release run
       is signoff-6

A fault of the grade's make rules spoiled part of 8800-c and 8800-d. The grade's layout is the
rules of release 1.0 run by a second make, which an option kept from synthesizing. The makes that
the own checks start do not inherit that option, so they synthesized the release 1.0 RTL at 1.0
GHz into the grade's netlist and laid it out again. The whole sign-off of 8800-c and the
``--only`` run of 8800-d ran while such a make was rewriting the layout, so their figures are not
kept, and the own checks of 8800-c (below, Notch edge) read a layout of the release 1.0 netlist.
Since commit 4d2cc8a only the part's own layout make synthesizes. 8800-e ran with no check
beside it, and 8800-f, built from an empty folder with the fault fixed, gave the same sign-off
figures and DEF, so 8800-e's figures stand. The findings of 8800-c and 8800-d were each met
again or kept for their own reason: the scan enable's slew in 8800-e's ECO (17 violations found
and mended), the keep-out from 22 nm by its DRC markers.

Offsets
-------

An arm's offset moves setup between the paths into its memories and those out of them, and their
sum is fixed, so it was chosen on the grade's own routed database. In 8800-a, with every arm at -60
ps, the grade's offset table read:

.. list-table:: Worst setup into and out of each arm at SS, run 8800-a (ps)
   :header-rows: 1

   * - group
     - offset at SS
     - setup into
     - setup out of
   * - west arm
     - -64.3
     - +58.5
     - +55.1
   * - south arm
     - -58.6
     - +38.1
     - +56.5

The west arm is balanced within 3.4 ps and stays at -60. The south arm moves 10 ps later, to -50,
which should read about +48 ps on each side. Neither side is the block's worst path, so the offsets
are not what limits the grade. The worst input into the west arm starts at a bank's ``replay``
register, not at ``u_bank_dispatch.flush_active`` as in release 1.1, and in 8800-g no path from
``flush_active`` lies within 150 ps of failing at global route. The measured table of the release
run is Measured clock offsets of the DDR5-8800 grade.

Slew on the test controls
-------------------------

Sign-off reads slew on every net, and the functional constraints hold ``scan_en`` and ``scan_mode``
at 0. The router's repair reads no slew on a net that case analysis holds constant, and neither
did the ECO's count. In 8800-a repair had shrunk the scan_mode buffer to BUFx2 on the net to all
three reset synchronizers:

::

   u_mclk_reset.u_bypass/A1                0.320000    0.346975   -0.026975 (VIOLATED)
   u_mclk_reset.u_select_invert/A          0.320000    0.346970   -0.026970 (VIOLATED)

and in 8800-c it drove the scan enable's tree through an inverter whose nine loads saw 338 ps. In
another build, repair had also driven three of the scan_mode pins through inverters behind one
synchronizer's own inverter. Two fixes followed. After the chains are stitched,
``flow/test_controls.tcl`` replaces the buffers between the scan_mode port and its six pins by one
BUFx12 that repair must keep. The ECO (``flow/eco.tcl``) counts and repairs slew and capacitance
with both test controls free of case analysis and restores them after. In 8800-e it found 17
violations, added one buffer and resized two inverters:

::

   slew and capacitance violations with the test controls free: 17
   added 1: load_slew11746
   resized 2: {rebuffer1647 INVx1_ASAP7_75t_R INVx1_ASAP7_75t_L} {rebuffer1655 INVx1_ASAP7_75t_R INVx1_ASAP7_75t_SL}

The ECO now also keeps the flow's dont-use list, which it had not read: its first repair in 8800-e
picked an INVxp33. Release 1.0's and 1.1's ECOs find no violation with the test controls free,
and both DEFs keep their digests.

Notch edge
----------

The notch keep-outs leave a 0.2 um strip inside the notch's edges on the layers that have pins or
rails there. In the own checks of 8800-c the router had run signal wires along the notch's south
edge in that strip, and the GDS check found M2, V2 and M3 up to 0.167 um into the notch, against
the 22 nm that a cell's shapes may cross:

::

   20/0 (M2): 55 shapes in the notch, 3.826 um2, reaching 0.162 um
   30/0 (M3): 62 shapes in the notch, 0.049 um2, reaching 0.167 um

Twelve nets did so, among them ``mem_rsp_data[123]``, whose pins lie on that edge. That layout
was the release 1.0 netlist laid out in the grade's flow (above), so the finding is the router's
and not the grade's netlist's, and the keep-out stays against it. Release 1.0 had no wire there.
The grade's floorplan now also keeps M2 and M3 out of the south strip. A keep-out from
22 nm inside the edge left the vias on the rails at the edge without room for their M2 enclosure
(five V1.M2.EN.2 markers at y = 86.67 um in 8800-d). From 32 nm the M2 track nearest the edge
stays usable with its wire 18 nm inside, and DRC passed in 8800-e.

Not run, and weaknesses
-----------------------

- The figures of 8800-a, 8800-b and 8800-e come from sign-off runs with ``--only`` slack and
  electrical (8800-e also power, IR and DRC), and 8800-f's from a whole run without ``--record``.
  The layouts were not kept. The release run is signoff-6.
- The slow timing model gives the clock-to-output arcs of ``mem_req_valid`` and ``mem_rsp_ready``
  1.1 to 1.2 ps earlier than the timing session of the routed layout in 8800-g, against the check's
  1 ps. Both ports end the mclk reset synchronizer's cone, and a report of that path in both timers
  gives the same stage delays. Three attempts, each on 8800-g's sources in a folder of its own,
  missed: the model written by the open timer (2,528 arcs outside, since it counts port and clock
  settings otherwise), a 60% slew margin in every repair of the grade (1.3 to 1.4 ps, the fast
  model within), and the writer's default of a gate's inputs switching together (25 arcs outside,
  mostly hold at the memory inputs). It stays open as row grade-liberty-arcs.
- Walker 0 is placed far from its waiter memory. Its paths meet timing, but a later change of the
  walker may need a region.
- The notch keep-out is the grade's own. Release 1.0 keeps the 0.2 um strip open and had no wire in
  it, which another placement of the part need not repeat.
