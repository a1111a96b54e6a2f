Full-load frames through the filter core
========================================

Purpose
-------

Measure, in real time at 90 MHz, how long a full-load frame takes through
``msckf_core`` from its frame event to the applied update, and check every
pose and snapshot of those frames against the bit-exact model. This is the
full-load run of design review row 1 (``full_load_frame``) at the core's
ports, with the host's assumed 10 ms.

Commit
------

6d088c1, with ``tb/core_full/`` and ``tb/core_full.mk`` of the commit that
follows this record. The core's sources (``rtl/core``, ``rtl/eng``,
``rtl/imu``, ``rtl/cov``, ``rtl/qr``, ``rtl/proj``, ``rtl/track``,
``rtl/arith``, ``rtl/common``, ``rtl/link``) are unchanged up to ae1cde2.

Command::

    make BUILD=build/corefull tb-core-full

It runs six full-load frames (``FRAMES=6``), Verilator 5.046, one thread.

Set-up
------

The stimulus is a trajectory built with ``model.trajectory.generate`` from a
motion of the testbench's own (``sway``, seed 1207). It uses the room of
slow_pan (40 landmarks a square metre) and the full-load host tracker, so every
batch from frame 15 on lists 96 tracks of 16 observations. The motion starts
at rest in the core's reset orientation and sways by up to 0.25 m, because the
core cannot be started from any other state. Slow_pan itself was tried first.
It starts moving at 0.05 m/s, and without a start-up update its clone poses
drift by a few centimetres against a baseline of about as much. In the
bit-exact model its triangulation kept only 21 of the 96 tracks of frame 15
(609 rows), so it was not run on the core.

Frames 0 to 13 and their samples are sent as fast as the core takes them,
and from frame 14 on every record goes at its stamp converted to core cycles.
A frame event is offered at its first strobe, a sample record 1,307 cycles
(14.5 µs of SPI burst) after its data-ready stamp. The host sends the newer
eight observations of each listed track 6 ms after the frame event, the batch
so that its last beat is taken 10.001 ms after the frame event, and the older
eight observations of the next frame's tracks right after the batch. The
tracks of frame k take slots 96 k to 96 k + 95 modulo 256, so at most 192
slots are active and every slot is reused with a new generation. Frames 0 to
14 have no batch and are closed as missed. Every FIFO write side is always
ready.

The applied update is the cycle in which the sequencer's ``snapshot_start``
(hierarchical probe ``dut.sequencer.snapshot_start``) rises, which is the end
of the injection. The QR figures are from ``dut.qr``: from ``frame_start``
taken while ``idle`` to the rise of ``factor_ready``, and the cycles in that
span with ``idle`` low. Pose latency runs from the cycle in which a sample
record's first word is offered to the cycle in which the last word of its
pose is written into the pose FIFO.

Result
------

``13 passed, 0 failed`` in 13 min 40 s (build about 60 s, 26.06 M cycles
simulated in 709 s, model replay and check about 60 s). A second run with the
final files gave the same figures in 14 min 24 s (795 s of simulation).

=====  ==================  ==================  ==================  =========  ====  ============
Frame  Frame event to      Batch to applied    QR frame_start to   QR busy    Rows  Worst pose
       applied update      update              factor_ready        cycles           latency
=====  ==================  ==================  ==================  =========  ====  ============
15     2,516,251 (27.96)   1,616,158 (17.96)   1,207,468 (13.42)   1,193,519  2784  371
16     2,408,684 (26.76)   1,508,591 (16.76)   1,099,271 (12.21)   1,085,322  2784  371
17     2,327,233 (25.86)   1,427,140 (15.86)   1,017,208 (11.30)   1,003,259  2784  371
18     2,271,124 (25.23)   1,371,031 (15.23)   960,505 (10.67)     946,465    2784  371
19     2,239,568 (24.88)   1,339,475 (14.88)   928,373 (10.32)     914,424    2784  371
20     2,233,081 (24.81)   1,332,988 (14.81)   921,328 (10.24)     907,379    2784  371
=====  ==================  ==================  ==================  =========  ====  ============

Cycles, with ms at 90 MHz in parentheses. The limit is 2,997,000 cycles
(33.3 ms) from the frame event. From ``factor_ready`` to the applied update
(update and injection) took 407,147 to 410,117 cycles (4.52 to 4.56 ms) in
every frame.

From the output::

    PASS frame 15: frame event to applied update 2516251 cycles (27.96 ms), batch to applied 1616158 cycles
      (17.96 ms), QR 2784 rows in 1207468 cycles (13.42 ms), 1193519 busy, 96 of 96 tracks used, 2784 rows,
      snapshot checked, 33 poses checked, worst latency 371 cycles (sample 514)
    PASS 21 frame announcements equal the model
    PASS counters equal the model (obs_not_live 0, missed 15, late 0, tracks_rejected 0, updates_rejected 0,
      entries_dropped 0)
    PASS pose latency, first record word offered to last pose word written: worst 371 cycles of 400 budget
      over 235 real-time samples
    PASS pose path, data-ready to last pose word written: worst 1678 cycles (18.6 us) of 200 us
    13 passed, 0 failed

Every pose (715), announcement (21) and the six snapshots (128 state and
6,216 covariance values each) are equal to the model word for word.

What it showed
--------------

Every update of the six frames is applied within the deadline, the worst
27.96 ms after its frame event, which leaves 5.3 ms. The first frame's QR
time, 1,207,468 cycles, is close to the 1,187,950 measured for the array
alone, and it falls to 921,328 cycles by frame 20 with the same 2,784 rows.
We have not looked into why. The update and injection take a steady 4.5 ms.

The pose latency stayed at 371 cycles, inside the 400-cycle budget. The
known misses of 419 to 817 cycles were not seen, but the schedule never put a
sample where they occur: the nearest sample was offered 17,293 cycles after a
frame event was taken and 258 cycles after an injection ended. So this run
neither confirms nor clears them.

A first attempt failed from frame 17 on with snapshot and pose mismatches.
The cause was in the testbench: its two script processes called one static
handshake task at the same time, so an observation offered in the cycle in
which an event record started was taken twice and the track's last
observation was lost as the 17th. The tasks are now automatic, and the
testbench counts every transfer at the rising edge and fails the run if the
count differs from its scripts'.

Checked against a broken input
------------------------------

The checker was run on the same output with ``--break``, which flips one bit
in a covariance word of the first snapshot and in one pose word after it and
moves the first applied update 1.5 M cycles later::

    FAIL frame 15: frame event to applied update 4016251 cycles (44.63 ms), ...
      update applied 4016251 cycles (44.63 ms) after the frame event, limit 2997000 (33.3 ms)
      snapshot: covariance value 2: expected 32dd69a4d got 32dd79a4d
      pose 543 word 4: expected 003e00695 got 003e00694
    FAIL log pose and announcement records carry the messages sent
    11 passed, 2 failed

Not checked
-----------

* 75 MHz (grade 7, ``LATE_CYCLES`` 750,000 and the widened array and update).
* The link, the dispatcher and the control domain's crossing: the core's
  ports are driven directly, and the observations come one every 20 cycles.
* Random stalls on the pose, frame and record FIFOs, which are always ready
  here, and the HyperRAM drain of the log.
* 256 active tracks: at most 192 slots hold a track at once.
* Frames 0 to 14 run without updates and faster than real time, so the first
  full-load frame meets a covariance that has grown for 0.5 s.
* A sample meeting a frame event or an injection (see above), a late batch, a
  missed batch at full load, and a batch while the previous frame is still in
  work.
* The message log records (type 0x03) are produced but not compared.
