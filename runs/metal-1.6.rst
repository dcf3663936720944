metal-1.6: metal-only change of release 1.6 on release 1.3's layout
===================================================================

Release 1.6 carries the reset mends of ``eco/release-1.6.patch``: ``drop`` and ``list_owed_inc`` of
the index port take the abort entry of the list in progress only while ``drop`` is low, and the
register port's read ``result`` (32 flops on mclk) and held request fields (``held_write``,
``held_word`` and ``held_wdata``, 39 flops on rclk) lose their resets. The part takes them as a
metal-only change of release 1.3's routed database: three spare cells, one spare tie and their
wiring, with no cell added, removed, resized or moved. The figures below come from ``make metal16``,
``metal16-views``, ``metal16-checks``, ``release16-check``, ``release16-check-bad``,
``metal16-paths``, ``metal16-masks``, ``metal16-equiv``, ``metal16-equiv-bad``, ``release16-xcheck``,
``release16-depths`` and ``release16-held-copies``, and from the whole sign-off run part16
(``signoff run signoff/gather_engine_16.toml -j 5``), all on the layout of commit cf53bec.

Start
-----

The start is release 1.3's DEF, held by ``make release13-check`` to the digest of signoff-7
(656b1b5c4bbb741563308b12df035eb6) before the change is made. Release 1.3's scripts of its change
are unchanged. The spare picture, the change table and the broken copies' rule gained options whose
defaults keep release 1.3's use.

The changes
-----------

Each D gate below was found in release 1.3's netlist by tracing the flops' D pins back to
registers and ports. ``eco/metal_1.6.tcl`` checks every net that it reads or cuts by its driver's
name and master, and every moved pin by the net that it is on, before anything changes.

.. list-table:: D logic of release 1.3 and the change
   :header-rows: 1

   * - flops
     - D logic in release 1.3
     - change
   * - ``drop``, ``list_owed_inc``
     - OA331 ``_070251_`` (B1) and AO32 ``_070254_`` (B2) take ``_025838_``, the AND3 of
       ``abort_entry`` and ``in_list``
     - B1 and B2 take that term ANDed with drop's QN (``_012597_``) in ``spare_28_ao_0``, whose two
       terms are alike, since the groups have no AND2. A1 of the OA331 stays, because (term and
       not drop) or drop equals term or drop
   * - ``result[31:0]``
     - OAI22 per bit; the load term ``_031421_`` comes from OR3 ``_069513_`` and the keep term
       ``_031422_`` from OAI21 ``_069514_``, both with the core reset (``net4720``, ``net4859``)
     - the two gates lose their outputs; ``spare_31_nor_0`` of the same two state terms drives
       ``_031422_`` and ``spare_31_inv_0`` drives ``_031421_``
   * - ``held_write``, ``held_word[5:0]``, ``held_wdata[31:0]``
     - AO32 per bit; A1 the load term ``_031387_`` (OR2x4 ``_069479_`` of the reset and the load
       condition), A2 the reset's release ``net3001`` (37 bits) or ``net3002`` (2 bits), B2 the
       keep term
     - ``_069479_``/A and the inverter ``rebuffer3001``/A go to group 31's tie, so ``net3001`` is
       constant high; its 8 other loads move to ``net3002``, and the 2 bits on ``net3002`` join
       ``net3001``

The reset nets ``net4720`` and ``net4859`` run up to M6 and M5, so their pins stay, and the result's
two gates give up their outputs instead. ``_031421_`` also reaches ``state[0]``'s AO21 ``_069690_``,
which takes the reset on its B input as well, so the reset term is not missed there.

.. list-table:: Used spares (build/release-1.6/final/spares.tsv)
   :header-rows: 1

   * - spare
     - function
   * - ``spare_28_ao_0`` (AO22x1)
     - drop and list_owed_inc: abort entry of the list in progress, only while drop is low
   * - ``spare_31_nor_0`` (NOR2x1)
     - result: load on the RESULT state without the core reset, into the keep term of the 32 bits
   * - ``spare_31_inv_0`` (INVx2)
     - result: the load inverted, into the read-data term of the 32 bits
   * - ``spare_31_tie`` (TIELOx1)
     - its net ``spare_31_low`` also takes ``_069479_``/A and ``rebuffer3001``/A

Every other input of groups 28 and 31 stays on its group's tie. Release 1.3's six used spares keep
their functions in the list. The list has no row for the tie's two new loads, which are not spares.

Routing
-------

``eco/metal_route.tcl`` holds every other net as in release 1.3 (special wiring within 10 um of the
change) and routes the change. A net whose wiring stays on the change's layers is routed anew, and
the script stops on any net with wiring above them that would lose a pin. ``net3001`` runs on M5
and loses 8 pins, so the change is routed on M2 to M5::

   patched 26 pins: 1 new nets, 11 nets routed again, 0 kept with a stub ()
   held window: -2.818 -9.73 51.526 49.69 um
   held as special wiring: 282302 shapes of 7308 nets near the change
   router violations on the routed nets: 0 (of 6, the rest on held wiring), M2 to M5
   every routed shape lies inside the held window
   no routed wire comes near the dropped shapes of another net (0 shapes)

The 12 nets are ``_025838_``, ``_012597_``, ``eco16_entry_not_dropping`` (new) and
``spare_28_low`` for the index port, ``_018632_``, ``_018834_``, ``_031421_`` and ``_031422_`` for
the result, ``_026571_``, ``net3001`` and ``net3002`` for the request fields, and ``spare_31_low``.
``eco/splice_1.3.py`` puts their wiring into release 1.3's DEF, and the final stage of flow variant
``metal16`` writes the database and GDS. The DEF's digest is ``eco/release-1.6.md5``
(7ceb629076db959d78393ad4e5b7317c). ``release16-check`` passes on it, and
``release16-check-bad`` was seen to fail on a copy with ``spare_31_nor_0`` moved by one site.

A first layout took only the index port and the result (routed on M2 to M4), as the patch stood
before the request fields' mend (commit e475d79). Its sign-off run was stopped before any result
once that mend was seen.

Masks
-----

``make metal16-masks`` compares every layer and datatype of release 1.3's GDS with release 1.6's,
flattened (``build/release-1.6/final/masks.txt``):

.. list-table:: Masks that change
   :header-rows: 1

   * - layer
     - polygons added
     - polygons removed
     - area that differs (um2)
   * - M2 (20/0)
     - 71
     - 122
     - 0.720
   * - V1 (21/0)
     - 57
     - 56
     - 0.037
   * - V2 (25/0)
     - 119
     - 127
     - 0.080
   * - M3 (30/0)
     - 109
     - 93
     - 1.056
   * - V3 (35/0)
     - 141
     - 57
     - 0.086
   * - M4 (40/0)
     - 105
     - 15
     - 4.134
   * - V4 (45/0)
     - 129
     - 1
     - 0.075
   * - M5 (50/0)
     - 48
     - 0
     - 1.703

Every base layer, M1 and every layer from V5 up is unchanged. The sign-off configuration holds V5 to
M9, V9 and Pad in ``frozen``.

Equivalence
-----------

``make metal16-equiv`` first runs ``release16-equiv``, which proved the 1.6 netlist (``make
release16-synth``) equal to the 1.6 RTL, and then proves the final netlist equal to the 1.6 netlist,
with the macros boxed as in the reference. Both ended EQUIVALENT (exit 0), with scan_en held at 0
from a reset, in 25 s together. ``metal16-equiv-bad`` runs the second job on release 1.3's final
netlist and was seen to fail: NOT-EQUIVALENT (exit 1), 73 points differ (``drop``,
``list_owed_inc``, the 32 result bits and the 39 request fields). Sign-off's equiv and rtl proved
the final netlist against the 1.6 netlist and the 1.6 RTL as well (lines below).

A proof of the final netlist straight against the RTL, with the 1.6 synthesis's hints, ended
undecided (exit 2) after 814 s: the hints do not fit the routed netlist, and the search named the
registers that no reset sets any more as a likely cause. No make target runs it. A first try of it,
on the first layout above, which lacked the request fields' mend, had run 30 minutes when it was
stopped.

Timing
------

Sign-off's slack check passed in every mode at SS, TT and FF. Against release 1.3 in run r13-timing
(signoff-9 gave the same +42.4 ps of setup and +3.3 ps of hold):

.. list-table:: Sign-off's worst slacks (ps)
   :header-rows: 1

   * - check
     - release 1.3
     - release 1.6
     - worst path of 1.6
   * - setup, func, SS
     - +42.4
     - +42.4
     - ``g_pair[0].u_chain_walker.line_busy[1]`` to ``u_register_file.access_rdata[6]``, as in 1.3
   * - hold, func, FF
     - +6.8
     - +6.8
     - ``fab_idx_data[62]`` to ``u_index_fifo.in_beat[62]``, as in 1.3
   * - hold, shift, FF
     - +3.3
     - +3.5
     - ``reg_wdata[28]`` to ``u_register_port.held_wdata[28]``
   * - hold, shift, TT
     - +10.8
     - +10.7
     - ``reg_wdata[27]`` to ``u_register_port.held_wdata[27]``, as in 1.3

The other worst slacks of release 1.6: setup +174.4 (func TT), +222.8 (func FF), +1199.4,
+1358.3 and +1445.0 ps (shift SS, TT, FF); hold +17.1 (func SS), +14.9 (func TT) and +17.1 ps
(shift SS). The part's smallest hold margin, shift mode at FF into the held request fields, is
the one that the change touched: their D gates now take a constant in place of the reset's
release, and the margin moved from ``held_wdata[26]`` at +3.3 ps to ``held_wdata[28]`` at
+3.5 ps.

``make metal16-paths`` times release 1.3 and release 1.6 in one OpenROAD session for each mode and
corner, with each layout's parasitics and 5% variation. No endpoint lost more than 5 ps, and the
worst path of each clock is unchanged (mclk at SS +28.7 ps, into ``access_rdata[6]``, in both). The
paths of the change:

.. list-table:: Paths of the change, release 1.3 and release 1.6 (ps)
   :header-rows: 1

   * - path
     - setup SS, 1.3
     - setup SS, 1.6
     - hold FF, 1.3
     - hold FF, 1.6
   * - through ``spare_28_ao_0`` into ``list_owed_inc``
     - none
     - +456.4
     - none
     - +85.2
   * - into ``drop``
     - +314.3
     - +314.0
     - -101.5
     - -101.5
   * - into ``list_owed_inc``
     - +309.1
     - +308.7
     - -108.7
     - -108.7
   * - into ``result[*]``
     - +423.2
     - +451.5
     - +27.3
     - +27.3
   * - through ``spare_31_nor_0`` (the keep term)
     - none
     - +434.9
     - none
     - +102.5
   * - through ``spare_31_inv_0`` (the load term)
     - none
     - +434.9
     - none
     - +140.2
   * - into ``state[0]``
     - +431.0
     - +434.9
     - +64.2
     - +64.2

The worst hold paths into ``drop`` and ``list_owed_inc`` start at the fabric ports, and this
timing hangs the port budgets on the ideal clock edge, where sign-off hangs them on the tree's mean
arrival, so those two figures read far below sign-off's. They are the same in both releases.
Shift-mode hold from the ports that the change passes (``reg_wdata``, ``reg_req``, ``fab_idx_*``)
moved by 0.2 ps at most in the same timing. The request fields' D paths now start at the ports and
the load condition alone. ``net3001`` is a constant into their 39 D gates, and ``net3002`` takes
every register of the port that keeps its reset, and one output gate.

Own checks
----------

.. list-table:: Own checks of release 1.6
   :header-rows: 1

   * - check
     - figure
   * - mclk insertion at SS, offsets included
     - at most 258.4 ps (limit 350)
   * - skew of the flops on mclk, fclk, rclk
     - 16.2, 5.5, 1.8 ps (limit 80)
   * - memory clock arrivals against their intended offsets
     - within -18.7 to +9.7 ps (limit 25)
   * - hold-buffer share
     - 1.85% (limit 8%)
   * - SLVT share
     - 2.06% (limit 28%)
   * - scan shift through each of the eight chains
     - 0 mismatches
   * - views: notch in the abstract and the GDS, Liberty arcs, hand-off constraints
     - pass
   * - release 1.6's spare list against the DEF
     - 660 spares and ties placed as listed, every unused spare on its tie, the 9 used ones off the
       ties and driving their nets; ``spare_list_1.6_bad`` fails on a copy that calls
       ``spare_31_nor_0`` unused
   * - four-state check on the 1.6 sources, seeds 1 to 4
     - XCHECK PASS at each seed, 35 to 40 lists
   * - depth runs at 16, 32 and 40
     - 36 of 36 PASS, miss_held set by lines 15, 31 and 39
   * - broken miss_held copies on the 1.6 RTL
     - the unbroken RTL passes 12 of 12 runs, and each of the three copies fails the held round

``miss-held-copies-bad`` still fails as it must on release 1.3, after the copies' rule took the
release as a parameter.

Sign-off
--------

Run part16 took 48 minutes and gave SIGNOFF PASS, with 30 checks passed and antenna, rebuilt,
levels and faults not applicable::

   PASS  frozen       16 of 16 items passed      (ports, pins, pin order, outline, base layers,
                                                   clock tree and the 10 held layers V5 to M9, V9 and Pad)
   PASS  equiv        6 of 6 items passed        (13198 registers, 213 outputs, 1254 macro inputs)
   PASS  rtl          6 of 6 items passed        (the same, against the 1.6 RTL)
   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed        (the deck on 65 of the die's 324 windows)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed        (29 of 30 caught, control 17 of 20)
   PASS  record       21 of 21 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=12
   router_violations=0 drc_violations=0 power_mw=95.203 setup_slack_ns=0.042402 hold_slack_ns=0.003543
   SIGNOFF PASS gather_engine: 30 passed; not applicable: antenna, rebuilt, levels, faults

Power is release 1.3's to the third decimal (95.203 mW), and the workload gives release 1.3's
figures (sustained 697, 15,157 cycles). The three surviving mutants lie at ``reset_sync.sv:28``,
``bank_pipeline.sv:264`` and ``miss_queue.sv:145``, three of the four lines of release 1.3's
survivors. asap7 has no LVS deck, so lvs traced
the GDS's metal and vias to the cells' pins.

Not checked
-----------

* The final netlist is proved against the RTL by our own tool only through the 1.6 netlist (see
  Equivalence).
* The bad inputs of the four-state check and the depth runs were not run again on the 1.6 sources,
  and that of the broken copies ran on release 1.3 only.
* The own timing leaves out port budgets as sign-off applies them (see Timing).
* The spare list check holds spares to their ties but does not look for other loads on a tie net,
  so group 31's two tied inputs of release 1.3 rest on the equivalence proofs alone.
