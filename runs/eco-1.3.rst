eco-1.3: metal-only change of release 1.3 on release 1.1's layout
=================================================================

Release 1.3 adds STATUS[7] miss_held, the live value of the miss queue's hold register, and ID
32'h5347_0003 (Gather engine interface, sections Register map and STATUS.miss_held). The part takes
them as a metal-only change of release 1.1's routed database: six spare cells and their wiring, no
cell added, removed, resized or moved. The figures below come from ``make metal13``,
``metal13-final``, ``metal13-views``, ``metal13-checks``, ``metal13-paths``, ``metal13-masks`` and
``metal13-terms`` with the terms in spare group 29, and from the sign-off runs r13-frozen
(frozen, equiv, rtl, routing, drc, lvs) and r13-timing (the timing group) on that layout, at
commit dfa6db5.

Start
-----

The start is release 1.1's DEF, held by ``make release11-check`` to the digest of signoff-4's DEF
(``eco/release-1.1.md5``, 0a11cfd92a682b5ddfed7ad5a15499db). ``release11-check-bad`` was seen to
fail on two copies, one with ``spare_30_nand_0`` given a NOR2x1 master and one with it moved by one
site. The stage reads release 1.1's final DEF and the constraints of its final stage, and no file
that release 1.1's build reads was changed.

The terms
---------

``access_rdata`` loads only on an access and loads 0 on a write, with a synchronous reset. Synthesis
kept no clock gate on it, so in release 1.1 each bit's D pin is an OAI21 whose inputs are the flop's
own QN, the load condition (access or reset) and a read-data term that is 1 except on a read access
that selects a 1. That term is ORed with "not a read access", where a read access is
``access and not access_write`` with the reset released, so it is 1 on every write and in reset.

.. list-table:: Release 1.1's D logic of the two bits
   :header-rows: 1

   * - bit
     - D gate
     - read-data term (net, driver)
     - word decode of release 1.1 read by the change
   * - 0
     - ``eco11_cell_0`` (OAI21x1)
     - ``eco11_net_10``, AO32x1 ``eco11_cell_10``
     - ``eco11_net_49``, word 0 (ID), AND3x1 ``eco11_cell_49``
   * - 7
     - ``_070455_`` (OAI21x1)
     - ``_032376_``, AO21x1 ``_070454_``
     - ``_025905_``, word 5 (STATUS), AND4x1 ``_064049_``

The read access is ``_032305_`` (AND2x2 ``_070383_``) and its complement ``_032306_``. In release
1.1 both terms already give 0 on bit 0 for ID and on bit 7 for STATUS: ``make metal13-terms``
evaluates release 1.1's D cone with the kit's Liberty functions on 4,096 random states, and of the
133 (bit 0, word 0) and 121 (bit 7, word 5) that are read accesses, D was 0 in all. The same check
fails on bit 1 of ID (``metal13-terms-bad``), which is 1.

Each new term is therefore taken out of the read-data term, in front of the OAI21, and so sits behind
the enable and the write zero as synthesis of the 1.3 RTL builds it: the read-data term becomes
``term and not (read access and select)``. ORed at the D pin instead, the term would set bit 0 on
every access to word 0 (the word after reset and after every ID access), so a write to ID would
return 1, and a write to STATUS would return 0x80 while the queue is held.

.. list-table:: Used spares (build/release-1.3/final/spares.tsv)
   :header-rows: 1

   * - spare
     - function
   * - ``spare_29_inv_0`` (INVx2)
     - bit 0: the read-data term inverted
   * - ``spare_29_aoi_0`` (AOI21x1)
     - bit 0: the term, cleared on a read of ID (A1 read access, A2 word 0, B the inverted term),
       into ``eco11_cell_0``/B
   * - ``spare_35_buf_0`` (BUFx2)
     - miss_hold branch from its last tree inverter to the register file
   * - ``spare_29_nand_0`` (NAND2x1)
     - bit 7: not (word 5 and miss_hold)
   * - ``spare_29_oai_0`` (OAI21x1)
     - bit 7: the inverted term, cleared on a read of STATUS while held (A1 not a read access, A2 the
       NAND, B the term)
   * - ``spare_29_inv_1`` (INVx2)
     - bit 7: the term, into ``_070455_``/B

Every other input of groups 29 and 35 stays on its group's tie, and the used inputs left it.

The miss_hold branch
--------------------

``u_miss_queue.miss_hold`` drives a chain of inverters, ``_058596_`` and ``rebuffer2601`` to
``2605``, which taps each bank's hold logic on its way. The inverter of the chain nearest the
register file is ``rebuffer2604`` at (71.8, 35.4) um, whose output ``net2604`` (miss_hold's
polarity) runs on M1 to M7 to banks 2 and 3. The branch is the input of ``spare_35_buf_0``, 4.9 um
away, so the tree takes one BUFx2 input and a short stub and the flop's own net ``_012489_`` takes
nothing. The buffer drives the wire of about 55 um to group 29.

Routing
-------

``eco/metal_1.3.tcl`` runs in laypnr on release 1.1's DEF. It checks every release 1.1 net that it
uses by its driver's name and master, connects the spares, and then holds everything else: within
10 um of the change's pins, 380,566 shapes of 9,538 nets become special wiring, and every other net
is made special without wires. The nets that lose a pin (the two read-data terms and the ties of
groups 29 and 35), the nets that gain one and have no wiring above M4, and the six new nets are
routed on M2 to M4. ``_025905_`` (up to M5) and ``net2604`` (up to M7) keep their wiring, and a
stub is routed from their driver to the new pin::

   patched 19 pins: 6 new nets, 7 nets routed again, 2 kept with a stub (_025905_ net2604)
   held as special wiring: 380566 shapes of 9538 nets near the change
   router violations on the routed nets: 0 (of 28, the rest on held wiring), M2 to M4
   every routed shape lies inside the held window
   no routed wire comes near the dropped shapes of another net (9 shapes)

The 28 other violations are among the held shapes: pieces cut at the window's edge and the remains
of each stub driver's shapes that were left out where its stub starts, all whole again in the final
layout. ``eco/splice_1.3.py`` puts the routed nets into release 1.1's DEF, and the final stage of flow
variant ``metal13`` writes the database and GDS. The router moved no other wire.

At first every net that gains a pin kept its wiring and got a stub. Sign-off's parasitics check then
failed on ``_032305_`` (1 of 60,016 loaded nets without full parasitics, at SS, TT and FF): its stub
began on the net's own M2 wire at the driver, and OpenROAD's extraction cut that loop, leaving the
stub to the AOI21 apart from the driver, although laypnr's extraction read the net whole. Stubs are
now kept to the nets that have wiring above the change's layers, and every one of the 15 nets
extracts whole in OpenROAD. Sign-off's routing check then found one cut short on V1 at (16.011,
11.763) um: the stub of ``_025905_`` began with the VIA12 that the net already had on its driver's
pin, so the splice now leaves out any stub path that the net already has (here 1 of 27).

Masks
-----

``make metal13-masks`` compares every layer and datatype of release 1.1's GDS with release 1.3's,
flattened (``build/release-1.3/final/masks.txt``):

.. list-table:: Masks that change
   :header-rows: 1

   * - layer
     - polygons added
     - polygons removed
     - area that differs (um2)
   * - M2 (20/0)
     - 44
     - 31
     - 0.297
   * - V1 (21/0)
     - 31
     - 24
     - 0.018
   * - V2 (25/0)
     - 63
     - 33
     - 0.031
   * - M3 (30/0)
     - 66
     - 17
     - 3.413
   * - V3 (35/0)
     - 77
     - 2
     - 0.034
   * - M4 (40/0)
     - 37
     - 1
     - 1.968

Every base layer, M1 and every layer from V4 up is unchanged. The sign-off configuration holds V4 to
M9, V9 and Pad in ``frozen``.

Sign-off of the change
----------------------

r13-frozen passed frozen (ports, pins, pin order, outline, base layers, clock tree and the 12 held
layers, each with 0 changes), equiv against the 1.3 netlist and rtl against the 1.3 RTL (13,198
registers and 1,254 macro inputs proved in each), and routing, drc and lvs::

   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=15
   router_violations=0 drc_violations=0

Sign-off's drc ran the deck on 65 of the die's 324 windows, as it samples them, and asap7 has no LVS
deck, so lvs traced the GDS's metal and vias to the cells' pins.

r13-timing passed every check of the timing group (parasitics, electrical, slack, corners,
constrained, clocks, exceptions, sdc). Against release 1.1 in signoff-6:

.. list-table:: Sign-off's worst slacks (ps)
   :header-rows: 1

   * - check
     - release 1.1
     - release 1.3
     - worst path of 1.3
   * - setup, func, SS
     - +44.2
     - +42.4
     - ``g_pair[0].u_chain_walker.line_busy[1]`` to ``u_register_file.access_rdata[6]``
   * - hold, func, FF
     - +6.8
     - +6.8
     - ``fab_idx_data[62]`` to ``u_index_fifo.in_beat[62]``, as in 1.1
   * - hold, shift, FF
     - +3.3
     - +3.3
     - ``reg_wdata[26]`` to ``u_register_port.held_wdata[26]``, as in 1.1
   * - hold, shift, TT
     - +10.8
     - +10.8
     - ``reg_wdata[27]`` to ``u_register_port.held_wdata[27]``, as in 1.1

The path into ``access_rdata[6]`` lost 1.9 ps and is now the part's worst setup path. Release 1.1's
worst, ``g_bank[0].u_bank_pipeline.chain_valid`` to ``g_pair[0].u_chain_walker.remaining[6]``, stays
at +44.2 ps. None of its
nets is a net of the change: its gates sit beside the new wires from the read-access and decode
drivers up to group 29, and the loss is coupling to those wires. Sign-off reads the two changed bits
at +272.3 ps (bit 0) and +294.3 ps (bit 7) of setup at SS.

Choice of group
---------------

The terms were first built in group 32, on the bottom row 10 um from the read-data register, with the
same stage. frozen, equiv and rtl passed, and sign-off's setup figures were those of release 1.1, but
the branch ran on M4 along the south edge beside the register port, and hold in shift mode at FF fell
from +3.3 to +2.7 ps (``reg_wdata[28]``), the part's smallest hold margin. Group 29, 20 um above the
register, keeps that margin at +3.3 ps and costs the 1.9 ps of setup above, so the stage uses it.
No violation arose either way, so nothing was mended.

Timing of the change
--------------------

``make metal13-paths`` times release 1.1 and release 1.3 in one OpenROAD session for each mode and
corner, with each layout's extracted parasitics and 5% variation. Its slacks lie near sign-off's but
are not its figures (it reads the worst mclk path at +31.2 ps where sign-off reads +44.2 ps).

.. list-table:: Paths of the change, release 1.1 and release 1.3 (ps)
   :header-rows: 1

   * - path
     - setup SS, 1.1
     - setup SS, 1.3
     - hold FF, 1.1
     - hold FF, 1.3
   * - miss_hold into bank 0 (``_076725_``/B2)
     - +250.6
     - +250.6
     - +110.6
     - +110.6
   * - miss_hold into bank 1 (``_080589_``/A2)
     - +237.4
     - +237.4
     - +105.5
     - +105.5
   * - miss_hold into bank 2 (``_071558_``/B2)
     - +136.0
     - +132.1
     - +139.8
     - +141.7
   * - miss_hold into bank 3 (``_078192_``/A2)
     - +181.7
     - +177.7
     - +152.4
     - +154.3
   * - miss_hold through ``spare_35_buf_0`` into ``access_rdata[7]``
     - none
     - +450.3
     - none
     - +156.2
   * - into ``access_rdata[0]``
     - +324.2
     - +255.8
     - +41.6
     - +41.7
   * - into ``access_rdata[7]``
     - +400.0
     - +283.9
     - +36.2
     - +36.2

Banks 2 and 3 read miss_hold on ``net2604``, which took the buffer's input, and lost 3.9 and 4.0 ps
of setup. Banks 0 and 1 are ahead of the branch and kept their slack. The worst path of each clock is
unchanged but for mclk at SS, +31.2 to +28.7 ps on the ``access_rdata[6]`` path above. 31 endpoints
lost more than 5 ps: 28 behind the read access ``_032305_``, whose new wiring added 3.1 fF (largest
loss 49.2 ps, worst slack after +148.1 ps at ``access_rdata[28]``), ``access_rdata[0]`` and ``[7]``
behind their new terms (68.4 and 116.1 ps), and ``u_bank_dispatch.stat_list`` (5.2 ps, +356.0 ps
after), whose net ``net5549`` kept its wiring and gained 1.0 fF of coupling, which the comparison
script calls routed again.

Own checks
----------

``make metal13-checks`` passed every check of the part on the release 1.3 layout:

.. list-table:: Own checks of release 1.3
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
   * - release 1.3's spare list against the DEF
     - 660 spares and ties placed as listed, the 599 unused spares on their ties, the six used
       ones off them and driving their nets

Every clock sink's arrival at SS is within 0.1 ps of release 1.1's, read with the same script on
both layouts. Release 1.1's spare list check holds every spare to its tie, so it cannot pass a used
spare. ``eco/spare_check_1.3.py`` takes its place and was seen to fail on a copy of the list that
calls ``spare_29_aoi_0`` unused.

Not checked
-----------

* The whole sign-off was not run on release 1.3, nor its power, ir, placement, grid and structure
  checks, nor the testbench, four-state check or depth runs on the 1.3 sources.
* drc judged 65 of the die's 324 windows, and no run picked the windows of the change.
* The own timing leaves out port paths, and the miss_hold paths are timed through one pin of each
  bank, not every path from the flop.
* The coupling named as the cause of the ``access_rdata[6]`` and ``stat_list`` losses was read from
  the parasitics' totals, not traced wire by wire.
