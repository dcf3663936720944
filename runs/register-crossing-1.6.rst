register-crossing-1.6: the register port's read result under a core reset, with the crossing paths apart
========================================================================================================

The register port answers a read with the level ``acknowledge`` and the word ``result``, both
launched by mclk flops. The rclk side samples ``result`` in every waiting cycle and hands on the
sample taken at the rclk edge at which the acknowledge synchronizer's first stage caught the
acknowledge. Up to release 1.5 the core reset cleared ``result`` at the same mclk edge as the
acknowledge. The two paths are bounded only by the 833 ps of the crossing constraints, so the
acknowledge can arrive up to 833 ps after the result. An rclk edge that falls between the cleared
result's arrival and the acknowledge's fall, or a first stage that catches the falling acknowledge and
settles to 1, then pairs a high acknowledge with a cleared sample, and ``reg_ack`` rises with
``reg_rdata`` = 0. Gather engine interface, section mrst_n alone, allows only the value before the
reset or the value after it.

Release 1.6 takes the reset off ``result``. It changes only in the RESULT state, a cycle before the
acknowledge rises, so any sample behind a caught acknowledge holds the read data.

Testbench
---------

``eco/register_crossing_tb.sv`` drives the register port alone. ``eco/sync_2ff_settle.sv`` stands in
for the synchronizer. It delays its input by a path delay given per instance and, when the input
changed within 20 ps of a clock edge, lets the first stage settle to the old value, the new value or a
random value per bit. The result reaches the rclk flops at the mclk edge, and the acknowledge is
delayed by the difference of the two paths. Because the mclk phase is swept, only that difference
matters.

Each trial reads a random word whose register holds a random nonzero value before the core reset and
another one after it. The mclk phase against rclk moves in 25 ps steps over one mclk cycle, half a
step off the rclk edges. The core reset's first edge is placed from 2 cycles before to 9 cycles after
the edge at which the acknowledge rises, and mrst_n falls 25 ps after the edge before it. The reset
lasts 30 ns, and the read is then completed. Three pairs of path delays (result, acknowledge) are run,
each with the three settling rules: 50 and 300 ps, 0 and 833 ps, 300 and 300 ps. A read fails when
``reg_rdata`` is neither value, when ``reg_ack`` rises in the reset with anything but the value before
it or later than the third rclk edge after the fall, or when a handshake does not end.

* ``make register-crossing`` runs it on the release 1.6 sources at the part's mclk period (1.0 ns) and
  at the grade's (0.909 ns). The grade's and the derivative's ``register_port.sv`` and ``sync_2ff.sv``
  are the same files as release 1.6's.
* ``make register-crossing-bad`` runs it on the release 1.3 sources and succeeds only if the bench
  fails with a read of 0.

All runs are with seed 1. The runs of release 1.6 with both register port mends and the late
acknowledge bound are from the commit that adds ``register-held-late-bad``.

Results
-------

Wrong reads per 480 trials at the part's period.

=====================  ==========  ===========  ===========
result, acknowledge    settles to  release 1.3  release 1.6
=====================  ==========  ===========  ===========
50 ps, 300 ps          old         11           0
50 ps, 300 ps          new         9            0
50 ps, 300 ps          random      12           0
0 ps, 833 ps           old         34           0
0 ps, 833 ps           new         33           0
0 ps, 833 ps           random      33           0
300 ps, 300 ps         old         1            0
300 ps, 300 ps         new         0            0
300 ps, 300 ps         random      1            0
total                              134 of 4320  0 of 4320
=====================  ==========  ===========  ===========

Release 1.6 at 0.909 ns gave 0 wrong reads of 3888. In both releases 2653 reads of 4320 were
acknowledged before the reset ended and 1667 after it. The first failure of release 1.3::

   register_crossing: wrong reads 134 of 4320, acknowledged before the reset ended 2653, after it 1667
   BENCH FAIL read of word 11 returned 00000000, before the reset 0cafee1d, after f94b126e (trial 352,
   result 0.050 ns, acknowledge 0.300 ns, settle old, phase 0.7375 ns, reset edge 2)

A failure without a settling decision, from the waveform of trial 880 (50 and 300 ps, settles to the new
value). In the simulation the result's path counts as 0 and the acknowledge's as 250 ps. The
acknowledge rises at 102293.137 ns, and the reset's first mclk edge at 102295.137 ns clears
it and ``result``. The rclk edge at 102295.300 ns sees the cleared result, which has arrived, and the
acknowledge still high, 87 ps before its fall arrives. Two rclk edges later ``reg_ack`` rises with
``reg_rdata`` = 0.

With the ideal synchronizer of the RTL, release 1.3 passes this bench (0 wrong reads of 4320), so the
fault is seen only with the path delays and the settling first stage.

Late acknowledge
~~~~~~~~~~~~~~~~

Gather engine interface, section mrst_n alone, gave 2 T_r + T_m (21 ns) from the fall of mrst_n as
the latest rise of ``reg_ack``. With the delays of this bench, 125 reads of release 1.6 rose later
than 21 ns, the latest at 21.813 ns (and 129 reads later than 20.909 ns at the grade's period, the
latest at 21.743 ns), every one at the third rclk edge after the fall or earlier. The bound left out
the acknowledge's crossing path and the first stage's aperture, up to 833 ps and 20 ps here. With
the ideal synchronizer (release 1.3) the latest rise is 20.963 ns. The interface now gives
2 T_r + T_m + 0.86 ns (21.86 ns), and the bench fails a read acknowledged later than that
(``late_ack_ns``). ``make register-late-ack-bad`` holds release 1.6 to 2 T_r + T_m alone and must see
the bench fail::

   BENCH FAIL reg_ack rose 21.237 ns after mrst_n fell (trial 352, result 0.050 ns, acknowledge
   0.300 ns, settle old, phase 0.7375 ns, reset edge 2)

Search for the same pattern
---------------------------

We looked in the release 1.6, 1.4 and 1.5 sources for any register whose data crosses beside its
qualifier and is cleared by the same reset at the same edge. The crossings are those of the
specification's section Crossings and the ``[[crossing]]`` entries of the part's sign-off
configuration. The releases share ``register_port.sv``, ``index_fifo.sv`` and ``register_file.sv``, and
their reorder buffers differ only in clock gates.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - data and qualifier
     - reset
     - outcome
   * - register port ``held_write``, ``held_word``, ``held_wdata`` beside ``request`` (rclk to mclk)
     - ``rrst_n``
     - The pattern held up to release 1.6's first form, and a wrong write could be performed. Mended
       in release 1.6. See below.
   * - ``result`` beside ``acknowledge`` (mclk to rclk)
     - ``mrst_n``
     - Mended in release 1.6 (this run).
   * - index FIFO entries beside the write pointer and its Gray code (fclk to mclk)
     - ``frst_n``
     - The pattern holds. The first fclk edge of the reset clears the entries and the pointer
       together, and the core side reads entries behind its old view of the pointer until the fclk
       reset state reaches it (two stages, up to about 4 ns). The beats it loads then are cleared
       ({keep ``00``, last 0}, which adds no index) or, when a load edge meets the clear, a mix of old
       and cleared bits. Dispatch can take them until its flush starts one cycle after the reset
       state arrives. They belong to lists that ``frst_n`` loses, the flush empties the hash stages
       and the steering queue, and the counters are held to no identity after ``frst_n``. We found no
       value at an interface that the specification defines which they change. This was not simulated.
   * - index FIFO entries beside the write pointer
     - ``mrst_n``
     - Not the pattern. The core reset clears the pointers but not the entries, and the core side
       reads nothing until the table clear after the reset has ended.
   * - reorder buffer rows and beat records beside the beat count (mclk to fclk)
     - ``mrst_n``, flush
     - Not the pattern. The rows are in the memories and the records have no reset in every release,
       so only the count is cleared.
   * - abort flag ``lists_aborted_f`` (fclk to mclk)
     - ``frst_n``
     - Not the pattern. It is a single level with no data beside it, and the register file reads it
       only while flushing.

A write in flight when ``rrst_n`` is asserted
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rclk side clears ``request`` and the held fields at the first rclk edge of ``rrst_n``. The mclk side
captures the fields at the edge at which it first sees the request in IDLE and performs the access two
edges later, if the request sampled at that same capture edge was high. With equal paths the pairing
holds. The paths are bounded only by the crossing constraints, however. If the write flag and the word
arrive later than the data, the request later still, and the register reset state later than all of
them (it is asserted shortly before the clearing edge), then a capture edge between these arrivals
takes the host's write flag and word with cleared data and confirms them. The access is performed
before the reset state reaches the state machine. This needs the capture edge less than the crossing
bound (833 ps) after the clearing rclk edge, which happens when a write waits through a core reset and ``rrst_n`` is
asserted just before the first rclk edge after the core's release. That is the window that
``make tp-register-reset`` sweeps with ideal synchronizers.

``make register-held-late`` runs that testbench on a copy of the port whose held write flag and word
reach the mclk side 600 ps after the held data (``eco/held_fields_late_1.6.patch``), with the request
synchronizer's input 600 ps late and the register reset state's 800 ps late, and with the release's
phase stepped by 50 ps. On the sources with only the read result mended it failed::

   register_reset: 800 trials, write performed in 790, performed twice in 0, wrong data in 15
   BENCH FAIL write of word 5 with 00000000, the host held word 5 with 4ce31379

In the first failing trial, rrst_n falls at 94245.100 ns and the rclk edge at 94245.300 ns clears the
fields. The capture edge at 94245.515 ns takes the data as 0, and the write flag, word 5 and the
request at their old values. The state machine enters ACCESS at 94247.335 ns, the edge at which the
register reset state falls at its synchronizer's output, and the write is taken at the next edge,
94248.245 ns. Gather engine interface, section rrst_n alone, allows a write in flight to be performed
once or not at all. Here it wrote 0 in place of the host's data, and with the word's bits apart a
write could also land on another word (STATUS, 0x14, becoming CTX_PUSH, 0x10). With the same request
and reset delays but equal field paths the bench passed (0 wrong of 775 performed writes), because
all fields arrived cleared and the access became a read of word 0.

Release 1.6 therefore also takes the reset off the held fields. They change only when a request is
raised, so a capture behind a request seen high takes the host's fields, and the write is performed
once with its own data or not at all. On release 1.6, ``make register-held-late`` passes::

   register_reset: 800 trials, write performed in 790, performed twice in 0, wrong data in 0

and ``make register-held-late-bad`` runs it on release 1.3 and must see it fail with the write of 0
above.

Not run
-------

* The result bus with different delays per bit, and an acknowledge faster than the result. The bench
  can delay only the synchronizer's input. With the acknowledge first, every sample paired with a
  caught acknowledge is taken before the result changes.
* The data flops' own aperture. Only the synchronizer's first stage settles either way, and the rclk
  edges are kept 12.5 ps off the result's changes.
* Seeds other than 1, release 1.3 at the grade's period, and a gate-level run. The bench does not run in
  Verilator.
* The index FIFO under ``frst_n`` and the reorder buffer were reasoned from the RTL, not simulated.
