Filter core and frame sequencer
===============================

The filter core ``msckf_core`` holds every unit of the core clock domain
except the message dispatcher: the IMU unit, the covariance unit, the track
store, two engine paths (a track engine feeding its own null-space
projection), the QR array and the core log. The frame sequencer runs each
frame through these units in the order of the engine specification's frame
schedule, and the bit-exact engine model (``model.engine`` on the schedule of
``model.schedule``) follows the same order.

.. table:: Blocks of msckf_core

   ================  ====================  ====================================================
   Instance          Module                Job
   ================  ====================  ====================================================
   ``imu``           ``imu_prop``          mean, poses, running and held pairs, injection
   ``cov``           ``cov_unit``          init, sync and augmentation, update, marginalization
   ``store``         ``track_store``       observations, finished-track buffers, slot walk
   ``path[p]``       ``track_engine``,     triangulation and rows of the tracks t with
                     ``null_proj``         t mod 2 = p, then their projection
   ``qr``            ``qr_array``          fold of the projected rows
   ``log``           ``core_log``          log records of the core's streams and snapshots
   ``sequencer``     ``frame_sequencer``   start-up, frame order, clone table, counters
   ``tap``           ``event_tap``         fields of frame events and frame reports
   ``feeder``        ``track_feeder``      tracks from the head buffer to the engines
   ``merge``         ``row_merge``         projected rows into the array in track order
   ``announce``      ``frame_announce``    frame announcements into the frame FIFO
   ================  ====================  ====================================================

Every unit is reset by the core reset ``rst``. The parameter ``LATE_CYCLES``
(900,000, which is 10 ms at 90 MHz) sets the late-batch limit and must be
750,000 in the 75 MHz image.

Ports
-----

.. table:: Ports of msckf_core (core clock)

   ===================  ====  ====  =====================================================
   Port                 Dir   Bits  Meaning
   ===================  ====  ====  =====================================================
   clk, rst             in    1     core clock, core reset (synchronized, active high)
   event_valid          in    1     read side of the ctrl-to-core FIFO, records of the
   event_ready          out   1     control unit section (Event stream)
   event_data           in    36
   event_flush          in    1     the FIFO flushes, a record in progress is dropped
   obs_*                            observation stream as ``msg_dispatch`` drives it
   batch_*                          batch stream as ``msg_dispatch`` drives it
                                    (``batch_count`` is not used)
   message_tap          in    1     rx-to-core word taken by the dispatcher, for the log
   message_data         in    36
   pose_valid           out   1     write side of the pose FIFO, imu_prop's pose
   pose_ready           in    1     messages
   pose_data            out   36
   pose_flush           in    1
   frame_valid          out   1     write side of the frame FIFO, frame announcements
   frame_ready          in    1
   frame_data           out   36
   frame_flush          in    1
   record_valid         out   1     write side of the core-to-hram FIFO, log records
   record_ready         in    1
   record_data          out   36
   record_flush         in    1
   link_up              in    1     asynchronous, synchronized by two flops
   core_status          out   3     bit 0 inertial-only, bit 1 saturation, bit 2 running
   core_count_gray      out   96    counters 0x012C to 0x0140, 16 bits each, Gray coded,
                                    lowest address in bits 15:0
   ===================  ====  ====  =====================================================

Start after a reset
-------------------

After a reset the sequencer first writes the initial mean state into the IMU
unit (16 words on its init port) and then runs the covariance unit's init
pass with the 15 IMU variances, before any event record is taken. The event
stream's ``event_ready`` stays low until the init pass has finished, which
takes about 6,240 cycles, and ``core_status`` bit 2 (running) then rises. The
model must be started from the same words.

.. table:: Init words

   ==========  =====  ============================================================
   Port        Words  Content
   ==========  =====  ============================================================
   imu init    16     q w = 1 (0x3F8000000), q x, y, z = 0, v, p, b_g, b_a = 0
   cov init    15     σ² of ``model.trajectory.INITIAL_SIGMA``, each rounded once:
                      0x37D1B7176 (indices 0, 1), 0x38D1B7176 (2), 0x3716FEB4A
                      (3 to 5), 0x39D1B7176 (6 to 8), 0x3B23D70A4 (9 to 11),
                      0x368637BD0 (12 to 14)
   ==========  =====  ============================================================

After the reset no clone is live, the live range is empty, the last applied
frame id is 0xFF and the inertial-only flag is set until the first applied
update.

Event stream
------------

The IMU unit reads the event stream and keeps its own rules: it integrates
samples, takes the clone and the held pair at a frame event, holds a frame
event at the head of the stream while its held pair or pending clone is still
in use, and drops frame reports. The tap watches the words that are taken and
picks out two kinds of record:

* a frame event, once its sixth word is taken. Its frame id, its 48-bit
  frame time and the copies of ``PIXEL_WEIGHT`` and ``UPDATE_DMIN`` belong to
  that frame. A frame event before the first sample after the reset is
  ignored, because the IMU unit drops it as well.
* a frame report, once its tenth word is taken. It becomes a frame
  announcement.

A report waits at the head of the stream while the previous announcement is
still being written, so that its fields are never overwritten. The frame
event waiting at the head of the stream (its first word offered but not
taken) is also seen by the sequencer, for the missed-batch rule below.

Clone slots and the live range
------------------------------

Clone slots are taken in turn, 0, 1, .. 15, 0, so the slot of the n-th frame
after the reset is n mod 16. The oldest live clone is the anchor. The window
holds 16 clones, and the oldest clone is marginalized when a frame closes
with all 16 slots live. The sequencer keeps a table of the frame id of every
live slot.

The track store's live range runs from the oldest live clone's frame to the
newest frame event, including a frame whose clone is still pending:
``live_first`` is the oldest frame id and ``live_count`` is newest − oldest +
1, at most 17 in normal operation. Both are registered, and a freed frame
leaves the range two cycles before its ``free_valid`` rises.

Order of operations
-------------------

Once the frame event of frame k has been taken, the IMU unit computes its
clone and held pair (about 10,800 cycles), and frame k is pending. The open frame is the
last augmented frame whose batch has not been processed. What happens next
depends on the open frame k − 1:

* no open frame: frame k is synced and augmented at once;
* open, batch not arrived: frame k − 1 is closed without an update and
  counted in ``BATCHES_MISSED``, then frame k is synced and augmented;
* open, batch arrived or being processed: frame k waits until frame k − 1 has
  been updated and closed.

Sync and augmentation of frame k:

1. Wait until the IMU unit shows ``held_valid`` and ``pending_valid``.
2. Covariance command 1 (sync and augment) with the next slot s and
   ``cmd_first`` when no clone is live. The unit reads the held pair straight
   from the IMU unit.
3. After ``done``: ``held_release`` pulse, then the IMU augmentation into slot
   s. Frame k is now open and takes slot s in the table.

A batch is processed when the head finished-track buffer is full and holds
the open frame's batch:

1. ``frame_start`` to the QR array once it is idle.
2. Clone table load: the 112 words of imu_prop's clone port (address 8s + w,
   slot order, w = 0 .. 6) go to both engines, with ``clone_last`` on word
   111. Both engines get ``PIXEL_WEIGHT`` of frame k's own frame event and
   the anchor slot, which stay stable until the batch ends.
3. Tracks: the feeder reads track t of the buffer, one observation at a time
   in the store's order, translates its frame id to the slot of that frame
   and hands it to engine t mod 2. An observation of a frame without a live
   clone goes out with ``track_live`` low. When every track has been handed
   out, the buffer is released.
4. Rows: the merge takes track 0, 1, 2 .. in batch order. For track t it waits
   for engine t mod 2's status. A track with a status code other than 0 has
   no rows and is skipped. Otherwise the rows of that path's projection go to
   the array until the word with ``out_track_last``, and the projection's
   status closes the track (a status before any row closes a track without
   rows). The other path stalls meanwhile, so the array sees the rows in
   exactly the order of the model.
5. ``rows_done`` to the array. If no track had status 0, the frame is closed
   without an update.
6. Covariance command 2 (update) with ``UPDATE_DMIN`` of frame k. The unit
   reads the factor and sends the correction straight to imu_prop's dx port,
   with ``live_slots`` from the slot table.
7. Wait until imu_prop is idle, which is the end of the injection when a
   correction was sent. If one was sent, frame k then becomes the last
   applied frame, and a late batch is counted and flagged. A rejected update,
   or one with no informed pivot, sends no correction and changes neither.
8. Snapshot, after every update pass (a rejected one and one with no
   informed pivot included): ``snapshot_start`` to the log with frame k's id
   and time, and the 128 state words (IMU q, v, p, b_g, b_a, then the 16
   clone slots of 7 words, zero for a slot without a live clone) from the
   clone port. Once the log has taken the first state word,
   ``snap_request`` goes to the covariance unit, whose words follow from its
   snap port. The log writes the state record first, and the covariance unit
   keeps its bank held while its snapshot waits, so it is asked only then.
9. Close frame k.

The 16 IMU words of the snapshot must all be the state after the injection.
From the first correction word (or from ``done`` when none is sent) until
the last of them has been read, the sequencer holds ``imu_state_hold``, and
the core closes the event stream while the hold is set and imu_prop is idle.
The IMU words are read in 16 consecutive cycles into a buffer of the
sequencer and go to the log from there, so the stream is closed for at most
18 cycles, and a sample that arrives meanwhile runs its MEAN that much later.

Closing a frame:

1. If 16 clones are live, covariance command 3 marginalizes the oldest slot
   a with the next oldest slot, (a + 1) mod 16, as the new anchor.
2. Slot a leaves the table and the live range, and ``free_frame`` starts the
   track store's walk of a's frame.
3. A pending frame is then synced and augmented.

A full buffer whose frame is neither the open frame nor the pending frame is
released at once without processing. A buffer of the pending frame waits
until that frame is open.

Late and missed batches
-----------------------

A batch has arrived once its header has been on the batch stream, whether the
store took it or it is still waiting for a buffer, or once a buffer holds it.
A cut batch (``batch_cut``) counts as not arrived.

* A frame event closes the open frame as missed if its batch has not
  arrived.
* If the batch has arrived but its processing has not started when the next
  frame event after that waits at the head of the event stream, the frame is
  closed as missed then. Its buffer is later released unprocessed.
* A batch whose header first appears ``LATE_CYCLES`` or more cycles after its
  frame event was taken is processed, and when its correction is applied it
  steps ``LATE_UPDATES`` and sends the ``late_update`` pulse that sets bit 3
  of the next pose's flags.

If the batch of frame k is still being processed at frame event k + 2, frame
k + 1 is still pending, and the IMU unit holds frame event k + 2 at the head
of the stream, with every sample behind it, until frame k + 1 has been
augmented. No pose goes out while this lasts. The frame deadline keeps it
from happening at full load.

Link loss needs no rule of its own. While the link is down no batch comes,
every frame is closed as missed at the next frame event and the window keeps
sliding. The first batch after relock is processed like any other.

Status and counters
-------------------

The inertial-only flag (pose flag bit 0, ``core_status`` bit 0, bit 4 of the
announcement status) is high while the synchronized ``link_up`` is low or
while two frame events have been taken since the last applied update. The
count restarts at 0 when a correction is applied, and it is 2 after a reset.
Saturation (``core_status`` bit 1) is sticky until the core reset and
collects the flags of the IMU unit, the covariance unit, the QR array, the
engines and the projections, and the QR array's ``row_error`` (a row whose
``row_last`` does not fall on its 98th word).

.. table:: Core counters in core_count_gray

   ======  =======  ====================  =============================================
   Bits    Address  Name                  Steps on
   ======  =======  ====================  =============================================
   15:0    0x012C   OBS_NOT_LIVE          observation of a frame not live (track store)
   31:16   0x0130   BATCHES_MISSED        frame closed without its batch
   47:32   0x0134   LATE_UPDATES          correction applied from a late batch
   63:48   0x0138   TRACKS_REJECTED       track whose projection reported rank below 3
   79:64   0x013C   UPDATES_REJECTED      update pass with a non-positive pivot of S
   95:80   0x0140   ENTRIES_DROPPED       batch entry dropped (track store)
   ======  =======  ====================  =============================================

Tracks that the triangulation rejects are not counted in a register. Rows
of a track with rank below 3 still go to the array, as the engine
specification requires.

Frame announcement
------------------

Every frame report becomes one message of type 0x82 in the frame FIFO, eight
words written in consecutive cycles while the FIFO has room. A flush of the
FIFO drops the message in progress.

.. table:: Frame announcement words

   ====  ==========================================================================
   Word  Content
   ====  ==========================================================================
   0     0x8_8200_001C: start, type 0x82, length 28
   1     frame id 31:24, camera mask 19:16, status 15:8, last applied frame id 7:0
   2     strobe time of camera 0, bits 47:16
   3     camera 0 bits 15:0 in 31:16, camera 1 bits 47:32 in 15:0
   4     camera 1 bits 31:0
   5     camera 2 bits 47:16
   6     camera 2 bits 15:0 in 31:16, camera 3 bits 47:32 in 15:0
   7     camera 3 bits 31:0, with ``last`` (bit 34)
   ====  ==========================================================================

The status byte carries the report's duplicate count in bits 3:0 and the
inertial-only flag in bit 4, and its other bits are zero. The last applied
frame id and the flag are taken when the report's last word is read.

Resets and flushes
------------------

The core reset resets every unit, empties the slot table and the live range
and restarts the init. No port of the core takes a transfer while ``rst`` is
high, and after the reset the event stream stays closed until the init has
finished. An event FIFO flush drops the tap's record in progress. Pose, frame
and record flushes are handled by the IMU unit, the announcement writer and
the log as partial messages that are dropped.

Timeline example
----------------

The figures below come from a simulation of the core with behavioural
stand-ins for the track engine and the log (every track of n observations is
accepted after 40 cycles and gives 2n rows), three tracks of four
observations in the batch of frame 16, and 16 clones live when frame event 16
arrives. Cycles count from the cycle in which the frame event's last word
was taken.

.. table:: Frame 16 with a full window

   ======  ========================================================================
   Cycle   Step
   ======  ========================================================================
   0       frame event 16 taken, frame 15 has no batch
   2       frame 15 closed as missed
   3       marginalize slot 0 (frame 0), new anchor slot 1
   7,930   free_frame 0 to the track store
   10,789  IMU unit done with the frame event, sync and augment into slot 0
   25,583  held release and IMU augmentation, frame 16 open
   25,631  QR array frame_start (the batch of frame 16 is already in a buffer)
   26,082  clone table loaded, tracks start
   27,102  every track handed out, buffer released
   32,086  rows_done after 24 rows, update command
   75,250  update done (111 correction words)
   75,808  injection finished, snapshot starts
   ======  ========================================================================

Differences from the model
--------------------------

* The model drops the rows of a track whose projection has rank below 3. The
  core sends them to the array as the engine specification and the
  projection unit do.
* With m = 0 informed pivots the model injects a zero correction, which
  renormalizes the quaternions. The covariance unit sends no correction, so
  the core leaves the state as it is.
* The model counts an update as late when it completes more than 33.3 ms
  after its frame time. The core counts a batch whose header comes
  ``LATE_CYCLES`` after the frame event, as the specification says.
* The model judges a batch by its arrival time alone. The core also accepts a
  batch that waits on the batch stream at the frame event, which stands in
  for the specification's batch in the RX message FIFO. A batch that is
  already in the RX FIFO but not yet on the batch stream at that moment is
  judged missed.
* The model gives an observation that is not live two rows of weight zero
  and leaves them out before the projection. The track engine sends no row
  for it, so the projection and the array see the same rows as the model.
* The model has no frame event before the first sample. The IMU unit drops
  one, and so does the sequencer.

Resources
---------

Each block was synthesized alone with ``synth_ecp5`` (Yosys 0.69), and the
whole core with the track engines and the core log left as black boxes.
LUT4 counts exclude the CCU2C carry cells, which are listed apart.

.. table:: Synthesis results

   ===================  =======  =======  =======  =====  ======  ==========
   Block                LUT4     CCU2C    FF       EBR    DPR16   MULT18X18D
   ===================  =======  =======  =======  =====  ======  ==========
   frame_sequencer      853      65       771      0      9       0
   track_feeder         259      9        86       0      0       0
   row_merge            183      4        81       0      0       0
   event_tap            52       0        379      0      0       0
   frame_announce       384      0        221      0      0       0
   msckf_core           66,463   10,221   62,522   121    1,281   100
   ===================  =======  =======  =======  =====  ======  ==========

The sequencer's own blocks are about 1,730 LUT4. The core total is set by
the QR array, the covariance unit and the two projections. Its 66,463 LUT4
and 10,221 CCU2C (two LUT4 positions each) come to about 86,900 LUT4
positions, more than the device's 83,640, before the engines and the log are
added, so the core does not fit the device as it stands. DPR16 counts the
TRELLIS_DPR16X4 distributed memories.

Checks
------

Verilator lint (``-Wall``) passes for ``msckf_core``, with a stand-in for the
track engine, and for each of its own blocks alone. The core has also been
run in a smoke simulation in Verilator, outside the repository's test
targets, with behavioural stand-ins for the two track engines and the real
``core_log``. It ran the init, 28 samples (26 poses), two frame reports, 20
frame events with 15 frames closed as missed, the window filling to 16 clones
and then sliding with marginalization, re-anchoring and the slot walk
request, and three batches of three tracks (15, 9 and 3 projected rows). Two
updates sent corrections of 111 words and one had no informed pivot. Three
snapshots reached the log, a batch of a closed frame was released
unprocessed, a batch that was still waiting on the batch stream at the next
frame event was processed, a run with ``LATE_CYCLES`` lowered to 20,000
counted both corrections as late, and a core reset in the middle of a frame
was followed by a new init. The link-up input was dropped once, which set the
inertial-only flag two cycles later and cleared it again at relock. The run
checks 14 of these outcomes (counters, flags, row, word and record counts)
and reads the rest from its log. The comparison with the bit-exact model is
the testbench's, below.

Testbench
---------

The core testbench (``tb/core/``, ``make tb-core``) runs ``msckf_core`` alone in
Verilator. It was written from this section, the engine specification and the
unit sections, without reference to the RTL. A Python generator runs a short
motion that starts at rest in the reset state (identity, origin, zero
velocity) and turns its body rates and specific forces into IMU counts with
the scale words of the IMU unit. The samples are 10 ms apart in their stamps,
so that a few frames give the tracks a usable baseline, although the records
follow each other as fast as the core takes them. Sixteen landmarks 1.5 m to
3 m in front of cameras 0 and 1 give the observations, projected with the rig
of ``model.trajectory`` and a noise of 0.0005. The generator runs the
bit-exact model (``model.imu``, ``model.covupdate``, ``model.triangulation``,
``model.builder`` and the projection and fold of ``model.engine``) from the
reset state on the same records in the same order, and writes the command
script and every expected output.

The testbench changes its inputs only at the falling clock edge and reads
valid and ready a delta later, so that it sees each transfer exactly as the
rising edge takes it. The pose, frame and record FIFO sides are ready in 70 %
of the cycles at random. After a batch the script holds the event stream
until the state snapshot record has left the core, so that the model knows
which samples come before the injection.

The checker compares every pose message and every frame announcement word for
word, checks that the log's pose and frame records carry the payloads of the
messages sent, and unpacks the state and covariance records of every update
pass and compares all 128 and 6,216 values with the model. The seven state
words of a clone slot without a live clone must be zero instead of the
model's. At the end of every case the six counters of
``core_count_gray`` must equal the model's counts. No port may be ready while
``rst`` is high, and no control output may be unknown after the first reset.

.. table:: Cases of the core testbench

   ======================  ==========================================================
   Case                    Content
   ======================  ==========================================================
   samples_only            reset state and six samples (the first only loads): 5 poses
   frames_without_batches  18 frame events with reports and two samples between, no
                           batch, so the window fills and slots 0 and 1 are
                           marginalized; camera masks 0xF and 0x7, one duplicate:
                           37 poses, 18 announcements
   one_batch               four tracks of 4, 5, 6 and 5 observations over six frames
                           and the batch of the sixth frame: update, snapshot and the
                           poses after the injection, then two poses with the link
                           down (inertial-only) and one after it is up again; an
                           older track cleared by a new generation, an observation of
                           a marginalized frame, and batch entries for an empty slot
                           and with a stale generation
   late_and_missing        a batch whose update ends after the next frame event (Φ_held
                           path, pending clone corrected), a frame without a batch, a
                           batch sent after its frame was closed (released), a batch
                           of the pending frame that waits in the second buffer while
                           the previous one is processed, a batch 910,000 cycles
                           after its frame event with two of four tracks rejected by
                           the triangulation (late flag on the next pose), and an
                           update pass with ``UPDATE_DMIN`` above every pivot (no
                           correction, snapshot taken)
   reset_and_restart       a core reset 3,000 cycles into a sample's fold with an event
                           offered in the first cycle after it, a fresh start with
                           samples and frames, and a second reset 20,000 cycles into a
                           batch's processing followed by samples and a frame
   ======================  ==========================================================

.. table:: Results of the core testbench (Verilator)

   ======  ====================  ==================================================
   Seed    Result                Update of one_batch (4 tracks, 28 rows)
   ======  ====================  ==================================================
   3141    5 passed, 0 failed    batch to state snapshot 131,800 cycles (1.46 ms)
   (make)
   2       5 passed, 0 failed    131,916 cycles
   1       5 passed, 0 failed    131,843 cycles
   ======  ====================  ==================================================

A run takes about 3.8 M cycles and 60 to 95 s of simulation after a build of
about 50 s. Every pose (158), announcement (50) and snapshot (6) is equal to the
model's word for word. The state snapshot record leaves the core about
171,000 cycles after the frame event of the batch's frame was offered, which
includes the samples and observations that the script sends before the
batch.

Not covered: a batch that waits on the batch stream while the next frame event
waits at the head of the event stream, a batch while both finished-track
buffers are busy, cut batches, a slot that reaches 16 observations, frame ids
that wrap, a rejected update, a track of rank below 3, saturation, flushes of
the pose, frame and record FIFOs outside a reset, and a run in Icarus.

Review cases
------------

A second testbench at the same ports (``tb/core_cases/``, ``make
tb-core-cases``) runs the design review cases of the top-level testbench
section and the counterexamples of the protocol models that reach the core.
It drives the core testbench's module with its own command script and takes
the scenario, the core model and the checker from the core testbench. The
model gets one change of its own: a batch of more than 96 entries clears the
slots of its cut entries, which the core model leaves untouched. The eight
cases run in one simulation without a reset between them, so the counters are
cumulative and all six are compared with the model at the end of every case.
Frames are as short as their records allow, as in the core testbench.

Every case also checks, from marks in the output, that its stimulus reached
the state it was written for, so a change of the core's timing shows as a
failure rather than as a case that no longer tests anything.

.. table:: Review cases

   ==================================  ==========================================================
   Case                                Stimulus (checked state in parentheses)
   ==================================  ==========================================================
   batches_0p5ms_apart                 batch k of six tracks 910,000 cycles after its frame
                                       event (late), frame event k + 1 at once, its six slots
                                       restarted with new generations, batch k + 1 45,000 cycles
                                       after batch k (45,000 ± 1,000, and taken before the state
                                       snapshot of k), the restarted tracks batched three frames
                                       later
   generation_wrap                     slot 17 observed in frame k, a new generation in each of
                                       frames k + 1 to k + 16 with only the last observation
                                       sent, the update of k + 15 running while frame k + 16
                                       starts (its observations and batch taken before the
                                       snapshot of k + 15); slot 120 observed in frames k to
                                       k + 16, so the copy holds 16; slot 5 observed in frames
                                       k and k + 1 and listed after frame k has left the window
   late_batch_next_frame_observations  frame event k + 1 and observations of k + 1 for four
                                       continued and two new tracks while the update of k runs
                                       (taken before its snapshot), all six batched two frames
                                       later
   both_buffers_busy                   batch k of eight tracks, frame event k + 1, batch k + 1,
                                       then a batch of a closed frame (held at least 1,000
                                       cycles) with new tracks in its slots right behind it
   store_pipeline                      in consecutive transfers: two observations of slot 11,
                                       an observation of slot 3, a batch listing slots 9, 11
                                       and 3, two observations of slot 9 with a new generation
                                       and 14 observations of other slots; the new tracks are
                                       batched three frames later
   cut_batch_and_drops                 a batch of 100 entries (four tracks, a stale generation,
                                       91 empty slots, then four tracks past the 96th), two
                                       observations of frames that are not live, and the four
                                       cut slots listed again two frames later
   sample_at_injection_end             a sample offered as soon as the IMU unit has taken the
                                       last correction word, so that it waits at the head of
                                       the event stream while the injection ends, and in the
                                       next update a sample offered 6 cycles after
                                       ``snapshot_start`` (both offered before the state
                                       record); the model folds both after the injection, so
                                       the 16 IMU words of each state record must be the
                                       injected state
   batch_held_over_two_frames          the header of frame k's batch taken and its entries held
                                       back over frame events k + 1 and k + 2, with k + 2
                                       offered 40,000 cycles after k + 1 (held at the head of
                                       the stream at least 5,000 cycles, so frame k was still
                                       open); frame k is closed while k + 2 waits and k + 1 at
                                       k + 2's event, so ``BATCHES_MISSED`` must step by
                                       exactly 2
   ==================================  ==========================================================

Seed 2718 passes all eight. Every pose (238), announcement (74) and snapshot
of the 17 update passes is equal to the model word for word. The run takes
6.7 M cycles, 85 to 100 s of simulation and 2.2 to 2.5 minutes in all with
the build. In ``store_pipeline`` the core took the second observation of slot
11 in the cycle after the first, the batch header in the cycle after the
observation of slot 3, and the last 14 observations in consecutive cycles
while the copy ran.

The same simulation binary then runs two more command scripts. The first
places a core reset of 64 cycles in the covariance unit's sync output stream
(``P_SYOUT``), with its first edge in the last, the second last and the third
last cycle of the stream, and 3,000 cycles before its end. The testbench
measures the length of the stream on a sync pass before the first reset,
recognizes the stream by the covariance unit's phase register, and reports an
error when it cannot place a reset. Each of these cases begins with a plain
reset. After the placed reset the core must take five frames of four tracks
and a batch, with every pose, announcement and snapshot equal to the model
started from the reset state. The second script runs two updates after a
reset of 64 cycles, with every flop and memory of the design given a random
start value (``--x-initial unique``, ``+verilator+rand+reset+2``) on the
Verilator seeds 1 to 4 (``START_SEEDS``). Every output must equal the model's,
so both updates must be applied whatever the start state. The two scripts run
beside the review cases, on a second core.

Not covered here: a batch that waits on the batch stream at a frame event,
since the command script drives one stream at a time; a track of rank below 3
(``TRACKS_REJECTED``) and an update with a non-positive pivot of S
(``UPDATES_REJECTED``), for which we found no stimulus that the triangulation
accepts and the core model does not stop on; and the counts of cut tracks and
of observations beyond the 16th, which have no register, so that only their
effect on later batches is seen.

Full-load run
-------------

A release run (``tb/core_full/``, ``make tb-core-full``) puts full-load
frames through the core in real time. Its stimulus is a trajectory that
``model.trajectory`` builds with the full-load host tracker in slow_pan's
room, from a motion that starts at rest in the reset state. From frame 15 on,
every batch lists 96 tracks of 16 observations. Samples come at 1 kHz and
frame events at 30 Hz in real time, each at its stamp converted to core
cycles, and the batch's last beat is taken 10 ms after its frame event. The
tracks of frame k take slots 96 k to 96 k + 95 modulo 256 with a new
generation, so every slot is reused. Two processes drive the event stream and
the host streams side by side. The checker replays the bit-exact model on the
inputs in the order in which the core took them, completes each update before
the sample whose pose carries the injected flag, and compares every pose,
announcement, snapshot and counter, as the core testbench does.

The applied update is read from ``sequencer.snapshot_start``, which rises
when the injection has ended. A frame fails if that comes more than 2,997,000
cycles (33.3 ms) after its frame event was offered, and the run fails if a
sample's pose is written into the pose FIFO more than 400 cycles after the
sample record's first word was offered.

.. table:: Full-load run, six frames (90 MHz)

   ======  ======================  ======================  =================  =====
   Frame   Frame event to applied  Batch to applied        QR array (ms)      Rows
           update (ms)             update (ms)
   ======  ======================  ======================  =================  =====
   15      27.96                   17.96                   13.42              2784
   16      26.76                   16.76                   12.21              2784
   17      25.86                   15.86                   11.30              2784
   18      25.23                   15.23                   10.67              2784
   19      24.88                   14.88                   10.32              2784
   20      24.81                   14.81                   10.24              2784
   ======  ======================  ======================  =================  =====

The run passes (13 checks) and takes about 14 minutes. The worst pose latency
was 371 cycles, but no sample arrived right behind a frame event or during an
injection, so the known latency misses were not exercised. The run covers
neither 75 MHz nor the link and control domains, and the FIFO write sides are
always ready.
