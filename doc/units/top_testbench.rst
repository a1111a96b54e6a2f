Top-level testbench
===================

The testbench ``tb_top`` (``tb/top/``) drives ``msckf_top`` only at its ports,
with the ECP5 simulation models of ``sim/ecp5/``. A host model sends frames
on the two LVDS pairs with a forwarded clock that drifts against the
oscillator, a decoder turns the engine's transmit pairs back into checked
frames, ``tb_imu_slave`` answers the SPI bursts, four strobes are pulsed and
``hyperram_model`` stands in for the device. Every case prints ``PASS`` or
``FAIL`` with its name and the run ends with the usual summary line. The one
look inside is a watch on the ports of the seven FIFOs (``crossing_watch``),
which counts every word written while the FIFO's read side is in reset and
every word read while its write side is, because the flush drops such a word
and the ports cannot tell it from a word lost by design.

The filter core is connected, so the engine sends a pose for every IMU
sample and an announcement for every frame, logs its streams and snapshots
to the HyperRAM, and updates the filter from the tracks that the host sends.
The testbench writes everything it sent and received into a record file, and
``tb/top/scenario.py`` checks the poses, announcements and log dumps of that
file against the bit-exact model.

``make tb-top`` runs, on two workers of one core each:

* the scenario generator, which writes the motion stimulus;
* one Verilator build (``--binary --timing``);
* seed 1 with every case, the motion frames included;
* seeds 2 and 3 without the motion frames (``+short``), which run the two
  cut-batch cases instead;
* Icarus with the four-state check, cut to the link start-up and one pose
  (``+brief``), because Icarus takes about 8 minutes a simulated millisecond
  of the whole design;
* the model check of the record of seed 1.

The motion frames take 28 ms of simulated time, about 3.5 minutes in
Verilator, so only one seed runs them in CI to keep ``make tb-top`` near
5 minutes. ``SEEDS`` and ``SHORT_SEEDS`` choose the seeds of both kinds.

``make tb-top-long`` runs the Verilator build at the real sensor rates with a
36 ms soak and without the motion frames, outside CI. It leaves out the
cut-batch cases too, whose outages of one and two frame periods would take
about 0.2 s of simulated time there. It has not been run since the core was
connected.

Stimulus
--------

.. table:: Port stimulus

   ================  ==============================================================
   Ports             Stimulus
   ================  ==============================================================
   osc_clk           25 MHz, exact, so it is the reference for every ppm figure
   reset_n           low for 300 to 500 ns from time zero, then high
   link_rx_clk,      a byte queue sent two pairs at 400 Mb/s, pair 0 bits 7 to 4,
   link_rx_data      the 200 MHz clock edge in the middle of each bit, idle byte
                     0xC5 between frames and one idle byte after every frame
   imu_*             ``tb_imu_slave``, data-ready every 250 µs in CI and every
                     1 ms in the long run, at rest (below) until the motion starts
   cam_strobe        cameras 0 to 3 in turn, 1.5 to 4.5 µs apart, one group every
                     frame period (1 ms in CI, 33.3 ms in the long run) starting
                     125 µs after a data-ready edge, and camera 2 a second time
                     in every third group
   hram_*            ``hyperram_model`` with its default tCKD of 3 ns, 256 KiB
                     stored
   ================  ==============================================================

The host link starts 0 to 5 ns after time zero and in a random bit slot of
its first byte (0 to 3), so the byte boundary at the receiver depends on the
seed and the receiver must find it from the idle stream. The bit period is
2.5 ns / (1 + ppm · 10⁻⁶). Edge times are accumulated as real numbers, so an
offset below the 1 ps resolution still adds up. The offset starts at a random
value within ±199 ppm and then wanders between −250 and +250 ppm at 10 ppm a
microsecond. That slope is far above any oscillator's, and we use it so that
a run of about a millisecond crosses the whole range several times.

The CI rates are set by the core. The IMU unit takes 9,506 core cycles
(106 µs) for a sample and 10,440 for a frame event, so data-ready comes every
250 µs, and the 50 µs of the unconnected top level would overrun the event
FIFO. A frame with an update takes about 76,000 cycles (0.84 ms) from its
frame event to its snapshot in the sequencer's timeline example, so the
frames come every 1 ms. The strobe window is set to 2,500 ticks (50 µs) before
the strobes start. The late-batch limit is scaled with the frame period from
10 ms to 0.3 ms: the testbench sets the ``LATE_CYCLES`` parameter of
``msckf_top`` to 27,000.

The host times of the design review cases are scaled by the same factor,
1 ms / 33.3 ms. A batch at strobe + 29 ms goes out 0.871 ms after its strobe,
and 0.5 ms between two batches becomes 15 µs. The two late batches at strobe +
30 ms are sent at 0.8 ms, a little ahead of the 0.9 ms that the factor gives.
The core is not scaled, so an update of three to six tracks still takes 0.6
to 1.4 ms from its batch, about one CI frame period.

At rest the IMU reads zero rate and +9.81 m/s² on z (20,091 counts), each count
with a random offset of −4 to +4, and a random temperature. The core starts
at rest in its reset state, so its mean stays close to rest until the motion
starts.

Motion and tracks
~~~~~~~~~~~~~~~~~

The motion starts on the data-ready edge 1 µs before a frame period boundary,
some time after the lone reset cases. From there the body turns at a constant
rate of (0.3, 1.5, −0.8) rad/s and accelerates at (6, −4, 2) m/s² in the world
frame, starting from rest, and the IMU reads the counts of that motion
(``scenario.py generate`` writes them as a table, one entry a data-ready
period). The camera rig of ``model.trajectory`` turns the rotation into a
baseline of about 0.3 mm over three frames, through the lever arms of the
cameras.

Sixteen landmarks are placed 1.5 to 3 m in front of cameras 0 and 1. The host
sends the noise-free projection of a landmark (rounded to the 21 fraction
bits of the message) for every observation, once the announcement of the
frame has arrived, so that the observation carries the frame id that the
engine gave. A baseline of 0.3 mm fails the depth-spread test of the
triangulation with the default pixel noise, so ``PIXEL_WEIGHT`` is set to
10¹⁰ (σ = 10⁻⁵) before the motion starts.

.. table:: Motion frames (frame 0 is the first after the motion start)

   =====  ==========================================  ============================================
   Frame  Host messages                               Purpose
   =====  ==========================================  ============================================
   0-2    slots 40-43, generation 1, batch of frame   update in time; the strobes of frames 1 and
          2 after 250 µs, and slot 17, generation 1,  2 come 1 µs after a data-ready edge
          in frame 2 only
   3      none                                        host clock stopped after the update
   4-6    slots 50-53, generation 1, batch of frame   batch lost
          6 with a corrupted CRC
   7-9    slots 50-52, generation 2 (slot 53 keeps    slots reused, stale entry of slot 53
          its old track), batch of frame 9 listing
          50-53 with generation 2
   10-12  slots 60-63, generation 1, batch of frame   late batch, update overlapping the sync
          12 after 0.8 ms                             of frame 13
   13     none                                        dumps
   14-15  slots 80-83, generation 1                   tracks started before the link is lost
   16     none                                        host clock stopped for 0.5 ms across the
                                                      strobe
   17     slots 80-83, 90 and 91, batch of frame 17   first frame after the relock, late batch
          (slots 80-83) after 0.8 ms
   18     slots 90, 91, 94 and 95, slot 17 with       observations while the update of frame 17
          generation 17                               runs, frame 2 still live
   19     slots 17, 20-22, 90, 91, 94 and 95          frame event held until frame 18 is open
   20     slots 17, 20-22, 30-31, 90, 91, 94 and 95,  update in time of the tracks observed in
          batch of frame 20 (90, 91, 94, 95) after    frame 18
          250 µs
   21     slots 17, 20-22 and 30-31, batch of frame   late batch of three tracks
          21 (slots 20-22) after 0.871 ms
   22     strobe 4 µs after that batch, slots 17,     both finished-track buffers busy, slots
          30-31 and 20-22 with generation 2 sent      restarted at once
          4 µs after the strobe, batch of frame 22
          (slots 30-31) 15 µs after the batch of 21
   23-24  strobes 400 and 650 µs into the period,     restarted tracks batched
          slots 17 and 20-22, batch of frame 24
          (slots 20-22 and 17) after 250 µs
   25-26  none, the strobe of 26 650 µs into the      update of frame 24 applied, dump
          period
   =====  ==========================================  ============================================

In each of frames 3 to 17 the host also starts a new track in slot 17, with
generation 2 in frame 3 up to 16 in frame 17, and sends its one observation
with a corrupted CRC. The one of frame 16 goes out while the receiver is
still held after the clock stop.

The strobe of frame 22 comes 0.875 ms after the strobe of frame 21, and the
host sends the observations of frame 22 before its announcement, with the
frame id that the announcement will carry. The frame event is taken at once,
because the strobe falls in the IMU unit's idle time between two samples.
A frame event that finds the frame before it still pending is held at the
head of the event stream, and so is the announcement behind it. The core then
counts a late batch from the later moment, while the model counts from the
strobe, and a batch of a pending frame's successor would be held as well,
which the model check does not follow. Frame 23 therefore strobes 400 µs and
frames 24 and 26 650 µs into their period, in later idle times of the IMU
unit, so that the frame before is open when they come, and the update in time
is batched in frame 20 and not in frame 19, whose frame event waits for frame
18 to open.

Engine link decoder
~~~~~~~~~~~~~~~~~~~

The decoder samples both pairs on both edges of ``link_tx_clk``, which is
shifted half a bit from the data. It locks on the first bit slot that shows
16 idle bytes in a row and never unlocks, so a slip of the engine's gearing
would show as framing errors. Frames are parsed as the interface
specification gives them. Every frame must have a good CRC and a length of
at most 500, and its sequence number must be one more than the previous
frame's. A sequence that restarts at zero is accepted only where the case
expects a tx reset. A frame whose CRC is the inverted one is counted as ended
early by its sender, and every other bad CRC is an error, except for one frame
cut by each tx reset.

.. table:: Checks of the engine's messages

   ======  ============  ===============================================================
   Type    Message       Checked on arrival
   ======  ============  ===============================================================
   0x81    pose          length 62, flag bits 15 to 4 and the reserved byte zero, every
                         value within 36 bits, the sample count one more than the
                         previous pose's (a gap is allowed once per core reset), a
                         data-ready edge sent for that count, and the sample time
                         against that edge's time (below)
   0x82    frame         length 28, frame id of a strobe group sent, camera mask 0xF,
                         status bits 3 to 0 equal to the duplicates sent in that group
                         and bits 7 to 5 zero, each strobe time against the strobe's
                         pin time
   0x83    response      length 8, kept by tag
   0x84    log data      length 5 to 500 and a multiple of 4, first message of a dump
                         at offset 0, each offset the end of the previous message
   0x85    log status    length 5, complete: the offset equals the end of the data,
                         overrun or aborted: the offset at most one message beyond it
   ======  ============  ===============================================================

A stamp lags its pin edge by two to three control cycles. The testbench
forms pin time − 20 ns · stamp for every pose and every strobe and requires
all of them to lie within one control cycle (20 ns) of each other. At the end
of the run every data-ready edge must have had exactly one pose, except the
first sample after each init (it only loads) and samples whose data-ready edge
falls between 10 µs before a core reset's response and 120 µs plus one
data-ready period after it. Every strobe group must have had exactly one
announcement, with the same exception for the core reset.

Records and the model check
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The record file holds every data-ready edge with its time and the IMU data
served, every strobe group with its pin times and duplicates, every pose,
announcement and log message as received, every observation and batch as
sent, and the times of the core reset, the host clock stops and the
``PIXEL_WEIGHT`` write. ``scenario.py check`` drives the core model of the
core testbench (``CoreModel`` in ``tb/core/gen_vectors.py``, imported as it
is) and starts it from the reset state of the sequencer section (Start after
a reset): at power-up and again after the core reset, where it loads the
sample before the first pose that follows the reset.

.. table:: Model inputs taken from the record

   ===================  ==================================================================
   Input                Taken from
   ===================  ==================================================================
   sample stamp         data-ready time minus one offset; every data-ready edge has the
                        same phase against the control clock, so the offset is exact and
                        is taken from the poses (one offset for all, or the check fails)
   sample counts        the IMU data served for that edge
   frame event          frame id and the earliest strobe time of the announcement, with
                        ``PIXEL_WEIGHT`` as written before it
   frame report         the announcement's mask and duplicates, at the frame time plus
                        the strobe window
   observation, batch   the payload sent, at its send time; a batch sent 0.3 ms or more
                        after its frame time is late
   link down            from 3 µs after a host clock stop to 160 µs after its restart,
                        for a pose started 18 µs after its data-ready edge
   ===================  ==================================================================

The ports do not show when an update is injected, so the model injects it
before the first sample whose pose carries the injection flag (bit 2). A
batch of the next frame that arrives before that pose waits in the second
finished-track buffer in the model as in the core, and the next two flagged
poses go to the two batches in turn. A
batch with no such pose is completed at once, which leaves the state as a
rejected update does. When a frame event falls between that sample and the
one before it, the correction may have gone in before or after the frame
event. The model then runs both orders up to that sample and follows the one
whose pose matches. Near a host clock stop or restart the inertial-only flag
is taken from the engine, and everywhere else it is compared.

Every pose and every announcement is then compared byte for byte. Each
complete dump is walked as the HyperRAM section gives the log (records never
cross a 4 KiB block, a zero header means fill to the block end, type 1 to 6,
count 1 to 255). Sample records must carry the counts served at their stamp,
pose and frame records must equal a pose or announcement received, message
records carry a kind word of 1 to 3 and stamps that never decrease except to
zero after a core reset, and every state and covariance snapshot must equal
the model's snapshot of that frame value for value. The state words of a clone
slot without a live clone must be zero instead. A snapshot made after the
last complete dump is not in the log and is not asked for.

Cases
-----

Register accesses wait up to 100 µs for their response and match it by tag.
The read streams of the lone reset cases post reads of ``ID`` with fresh
tags, one every microsecond and back to back (one 19-byte frame every
190 ns) from 17 µs to 26 µs after the reset request's response, so that one
read is in flight on the link whenever the reset is released. The control
unit executes nothing from the end of the reset request until 64 control
cycles after its pulse. The earliest access after a reset that the ports can
show is therefore the read held in the register handshake, which is executed
when that hold ends. With the core connected a response can wait behind a log
frame, a pose and an announcement (6.4 µs in the control unit section), so a
reset may come 14 µs after its response arrives.

A reset asked for with ``CONTROL`` comes about 21 µs after the request's
last byte on the line. In the two message stream cases, which run after the
motion frames because a core reset empties the clone window that those frames
start from, the host sends observations of a frame that is not live, which
the core drops and logs, so
that words pass ``rx_to_core_fifo`` into the core and ``core_to_hram_fifo``
into the hram domain in bursts, one 22-byte frame every 220 ns. The stream
starts 30 ns later at each of the eight resets, so over the eight the reset
meets every point of that frame. Each reset is printed with its time and the
words taken across it.

The core reset is timed from two figures of the first runs. A pose ends on
the line 19.44 µs after its data-ready edge when nothing is queued ahead of
it, so it is on the line from 18.7 µs, and a reset comes 20.3 µs after its
response has arrived (RESET# of the hram reset). The testbench measures the
time from posting a read to its response just before, and posts the reset
request so that its response arrives 1.3 µs before a data-ready edge. The
reset then falls about 19.0 µs after that edge, in the middle of the pose.

.. table:: Cases of tb-top

   ==================================  =========================================  ==============================================
   Case                                Stimulus                                   Expected result
   ==================================  =========================================  ==============================================
   register_read_id                    read ``ID`` every 5 µs from 150 µs         first answer after the 163.84 µs clock check,
                                       after reset until one is answered          ``ID`` 0x4D53_434B, status 0
   status_link_up                      read ``STATUS``                            0xB: link up, inertial-only (no update since
                                                                                  the reset), filter running
   register_write_parameter            read the defaults, write                   defaults of the register map, a write returns
                                       ``STROBE_WINDOW``, the low word of         the old value, a staged low word is not read
                                       ``PIXEL_WEIGHT`` alone, then its high      back until the high word is written
                                       word, and restore it
   register_unmapped_and_refused       read 0x0160, write ``ID``, write a         status 1 with data 0, status 2 with the
                                       counter, operation 2                       contents of ``ID``, status 2, status 2 and
                                                                                  ``STROBE_WINDOW`` unchanged
   repeated_register_tag               write 500 to ``STROBE_WINDOW`` with tag    second response equals the first,
                                       t, then 777 with tag t                     ``STROBE_WINDOW`` is 500, ``REPEATED_TAGS``
                                                                                  steps once
   crc_dropped_host_frame              write with one CRC bit flipped             no response, register unchanged,
                                                                                  ``RX_CRC_ERRORS`` and ``RX_SEQUENCE_GAPS``
                                                                                  step once
   log_dump_complete                   ``CONTROL`` 0x300 (log enable, dump)       one log status, complete, ring offset 0, no
                                                                                  log data, ``CONTROL`` reads 0x100, at least
                                                                                  129 HyperRAM transactions (calibration)
   repeated_reset_request              ``CONTROL`` 0x106 (hram and tx reset)      one RESET# pulse, the response to the repeat
                                       with tag t, the same request again         is the kept one and is the first frame after
                                       60 µs later                                the tx reset (sequence 0), no second RESET#
                                                                                  pulse or sequence restart in the next 60 µs,
                                                                                  ``REPEATED_TAGS`` steps once
   lone_reset_core                     five reads, then ``CONTROL`` 0x101 timed   no read answered twice, every answer is
                                       so that the reset comes while a pose is    ``ID``, no read that ended before response
                                       on the line, and a read stream of 32 µs    + 14 µs is answered, every read that ended
                                                                                  after response + 24 µs is answered, the
                                                                                  answered reads form a tail of the stream,
                                                                                  each lost tag is answered when repeated, no
                                                                                  sequence restart or bad frame on TX, exactly
                                                                                  one pose or announcement cut, ending with a
                                                                                  zero byte and the inverted CRC, ``STATUS``
                                                                                  0xB 100 µs later
   lone_reset_tx                       a dump of the log, three reads, then       the dump complete with data, every read
                                       ``CONTROL`` 0x104 and a read stream of     answered once, one sequence restart, after
                                       32 µs                                      response + 13.5 µs, at most one frame cut
                                                                                  with a bad CRC
   lone_reset_hram                     a dump, then ``CONTROL`` 0x102, a dump     every read answered once, RESET# low 1.5 to
                                       request queued right behind it, and a      1.7 µs starting 13.5 to 21.5 µs after the
                                       read stream of 32 µs                       response, at least 129 transactions after it,
                                                                                  one log status for the queued dump, complete
                                                                                  with the ring restarted at offset 0
   rx_clock_stop_relock                write ``STROBE_WINDOW``, stop the host     the cut write is not executed, the read at
                                       clock 8 bytes before the end of that       100 µs gets no answer, ``ID`` reads at 170 µs,
                                       frame for 5 µs, restart at +200 ppm,       ``RX_CLOCK_LOSSES`` steps once, ``RX_FRAMES``
                                       read ``ID`` 100 µs and 170 µs later, then  reads 3, ``RX_CRC_ERRORS`` and
                                       the counters; again at −200 ppm            ``RX_LOCK_LOSSES`` read 0, no reset request,
                                                                                  every pose started with the link down flagged
                                                                                  inertial-only
   batch_update                        motion frames 0 to 2                       one pose with the injection flag, last applied
                                                                                  frame id of frame 2 in the poses,
                                                                                  ``LATE_UPDATES`` unchanged
   link_down_inertial_only             host clock stopped for 100 µs 0.3 ms       every pose started with the link down flagged
                                       after that update                          inertial-only, at least one such pose, and at
                                                                                  least one unflagged pose between the update
                                                                                  and the stop
   crc_dropped_batch_slot_reuse        motion frames 4 to 9                       ``RX_CRC_ERRORS`` steps once for every
                                                                                  corrupted frame sent (the batch and the
                                                                                  observations of slot 17), ``BATCHES_MISSED``
                                                                                  steps at the next frame event, no update from
                                                                                  the lost batch, one update from frame 9,
                                                                                  ``ENTRIES_DROPPED`` steps once (slot 53)
   batch_30ms_after_strobe             motion frames 10 to 12, batch 0.8 ms       one pose with the injection flag and one with
                                       after its strobe (late limit 0.3 ms)       the late flag, ``LATE_UPDATES`` steps once
   snapshot_during_sync                dump after that update                     dump complete, longer than one snapshot
                                                                                  (28,308 bytes); the snapshots in it are
                                                                                  compared by the model check
   lone_reset_hram_during_dump         the same log dumped again, ``CONTROL``     the log frame on the line ends with the
                                       0x102 50 µs into it, a dump 50 µs after    inverted CRC, one status, aborted, at most one
                                       the status                                 message beyond the data received, then the
                                                                                  later dump complete
   late_batch_after_relock             motion frames 14 to 18, host clock         every pose started with the link down flagged
                                       stopped for 0.5 ms across the strobe of    inertial-only, one pose with the injection
                                       frame 16                                   flag and one with the late flag, the flagged
                                                                                  sample's record (data-ready + 14.5 µs) before
                                                                                  the strobe of frame 19, ``LATE_UPDATES``
                                                                                  steps, ``STATUS`` 0x9 after the update, no tx
                                                                                  sequence restart
   late_batch_next_frame_observations  motion frames 17 to 20, observations of    the last observation of frame 18 on the line
                                       frame 18 for slots 90-91 (continued) and   2 µs or more before the injection of frame 17
                                       94-95 (new) sent on its announcement,      can have started (below), one pose with the
                                       all four batched with frame 20             injection flag and none with the late flag
                                                                                  from frame 20, ``OBS_NOT_LIVE`` unchanged
                                                                                  since the motion start, ``ENTRIES_DROPPED``
                                                                                  unchanged
   batches_0p5ms_apart                 motion frames 19 to 26, batch of frame 21  batch of 22 on the line 14 to 16 µs after the
                                       0.871 ms after its strobe, strobe of 22    batch of 21, strobe of 22 between them and at
                                       4 µs later, batch of 22 15 µs after the    least 4 µs ahead of the batch of 22, that
                                       batch of 21, slots 20-22 restarted in      batch on the line 2 µs or more before the
                                       frame 22 and batched with frame 24         injection of 21 can have started, two
                                                                                  injections, of 21 with the late flag and of
                                                                                  22 without, ``LATE_UPDATES`` steps once, one
                                                                                  injection from 24, ``ENTRIES_DROPPED``
                                                                                  unchanged by the batch of 24
   generation_wrap                     slot 17 observed in motion frame 2 with    the observation of frame 18 on the line 2 µs
                                       generation 1, then from frame 18 with      or more before the injection of frame 17 can
                                       generation 17, in the batch of frame 24,   have started, ``OBS_NOT_LIVE`` unchanged, a
                                       and a track in each frame between with     dump after the update of 24, complete
                                       its observation corrupted
   batch_cut_one_strobe_in_outage      seeds without the motion frames only: a    exactly one strobe group in the outage and
                                       batch of 255 entries for the open frame    none between the restart and the reads after
                                       300 µs after its strobe, the host clock    the relock, ``BATCHES_MISSED`` one more than
                                       stopped 1 µs after its last byte while     before the batch after the relock and two more 300 µs
                                       the entries drain, one strobe in the 1.1   after the next strobe, ``BATCHES_CUT`` one
                                       ms outage, relock, one more frame          more after the relock and after the next frame
   batch_cut_two_strobes_in_outage     the same for the frame of that next        two strobe groups in the outage,
                                       strobe, with two strobes in a 2.1 ms       ``BATCHES_MISSED`` two more than before the
                                       outage                                     batch after the relock and three more after
                                                                                  the next strobe, ``BATCHES_CUT`` one more
   core_resets_in_message_stream       after the motion frames, eight             every request answered, no word written into
                                       ``CONTROL`` 0x101 requests, each with      a FIFO whose read side is in reset and none
                                       observations of a frame that is not live   read from one whose write side is, ``ID``
                                       sent back to back from 17 µs to 26 µs      read 100 µs later
                                       after the request's last byte, the stream
                                       starting 30 ns later each time
   hram_resets_in_message_stream       the same with ``CONTROL`` 0x102            the same, and eight RESET# pulses
   imu_and_strobes                     sensors from after the CRC case to the     ``IMU_SAMPLES`` equals the data-ready edges,
                                       end                                        ``IMU_OVERRUNS`` 0, ``FRAMES`` and
                                                                                  ``STROBE_DUPLICATES`` equal the groups and
                                                                                  repeats sent, the slave sees one correct
                                                                                  burst an edge, the motion table not overrun
   pose_stream                         the whole run                              every pose well formed, one pose for every
                                                                                  data-ready edge and burst but those lost to
                                                                                  the core resets, no count gap elsewhere, all
                                                                                  stamps within one cycle
   frame_announcements                 the whole run                              one well-formed announcement for every strobe
                                                                                  group, with its mask, duplicates and strobe
                                                                                  times
   engine_link_stream                  the whole run                              one decoder lock, no bad CRC (one cut frame
                                                                                  per tx reset allowed), length, sequence, type
                                                                                  or log offset, ``TX_ABORTS`` equal to the
                                                                                  frames ended with the inverted CRC since the
                                                                                  last tx reset
   hyperram_device_rules               the whole run                              no error counted by the device model
   crossings_closed_in_reset           the whole run                              no word written into any FIFO whose read
                                                                                  side is in reset and none read from one
                                                                                  whose write side is
   brief_pose                          Icarus only, data-ready every 100 µs       the first pose arrives, none missing
                                       from the link start-up
   four_state_outputs                  Icarus only                                from 200 ns after reset_n is high and both
                                                                                  PLLs have locked, no X or Z on imu_sclk,
                                                                                  imu_cs_n, imu_mosi, link_tx_clk,
                                                                                  link_tx_data, hram_ck, hram_cs_n or
                                                                                  hram_reset_n, and no engine frame with
                                                                                  unknown bits
   long_soak                           long run only, 36 ms of reads of ``ID``    every read answered with the right value
                                       and ``STROBE_WINDOW`` 20 to 80 µs apart
   ==================================  =========================================  ==============================================

The model check adds four cases for each record: ``pose_bit_exact``,
``announcement_bit_exact``, ``log_records`` and ``snapshot_bit_exact``.

The ports show an injection only through the flag of the pose after it. The
pose before the flagged one went out without the flag, so the correction went
in after that sample's record was taken, 14.5 µs after its data-ready edge. A
host message whose last byte is on the line 2 µs before that time was taken
by the core while the update was still running, and the review cases use this
bound. Frame 2 holds the oldest of the 16 live clones while frame 17 is open
and leaves the window only when frame 17 closes, so with a 4-bit generation
the observation of frame 18 would have joined the old track of slot 17. The
track store would then clear the slot in the walk of frame 2, and the update
of frame 24 would differ from the model's, which keeps the 5-bit generation.

In the cut-batch cases the control unit declares the host clock lost 64
control cycles after the stop, and its reset notice flushes the core's side
of the message FIFO at once, so the dispatcher cuts the batch before the
first strobe of the outage. Every frame event then closes the frame before
it as missed, once: the open frame at the first strobe of the outage, the
next one at the second strobe or at the frame after the relock.

The FIFO pointers are not read from inside the design. The testbench counts
the words that must have passed each FIFO since its last flush (two a
request, three a response, three a log status) and prints them before each
lone reset, so each FIFO that the reset flushes is known to hold non-zero
pointers when it comes.

Design review cases
-------------------

.. table:: Design review cases

   ====================================  =================================================  ==================================================
   Case                                  Stimulus at full size                              State
   ====================================  =================================================  ==================================================
   full_load_frame                       30 Hz frames of 96 finished tracks of 16           not run here: a frame of full load takes about
                                         observations out of 256 active, each batch at      2.5 M core cycles, beyond a CI run; run at the
                                         strobe + 10 ms, IMU at 1 kHz, at ``CORE_MHZ`` 90   core's ports at 90 MHz by ``tb-core-full``
                                         and 75                                             (runs/full-load-1)
   batch_30ms_after_strobe               batch of frame k 30 ms after its strobe            runs with the late limit and frame period scaled
                                                                                            to 0.3 ms and 1 ms, bit-exact
   batches_0p5ms_apart                   batch k at strobe + 29 ms, batch k + 1 0.5 ms      runs scaled as motion frames 21 and 22 (0.871 ms
                                         later, slots of batch k reused at once             and 15 µs), the strobe of k + 1 between the two
                                                                                            batches, bit-exact
   late_batch_after_relock               host clock stopped across a strobe, relock, the    runs scaled, the late batch in the first frame
                                         batch of the first frame after relock sent late    after the relock; the frame before it has no
                                         while the previous frame is still in work          batch, so none is in work when it comes
   crc_dropped_batch_slot_reuse          batch with a bad CRC, its slots restarted with     runs, bit-exact
                                         new generations in the next frame
   lone_reset_core                       register request in mid-traffic                    runs, poses and announcements in flight
   lone_reset_tx                         register request in mid-traffic                    runs, poses and log data in flight
   lone_reset_hram                       register request in mid-traffic                    runs, with log records
   repeated_reset_request                see the table above                                runs
   rx_clock_stop_relock                  see the table above                                runs, with the inertial-only flag
   strobe_1us_after_drdy                 strobe 1 µs after a data-ready edge                runs as motion frames 1 and 2, whose clones the
                                                                                            update of frame 2 uses, bit-exact
   snapshot_during_sync                  update finishing while the next frame's sync       runs as the late update of frame 12; the dumped
                                         pass starts                                        snapshot is compared, the 0.1 ms is not seen
                                                                                            at the ports
   lone_reset_hram_during_dump           hram reset while a dump streams log data           runs
   generation_wrap                       slot 17 observed in frame k, a new track in it     runs with k = motion frame 2, the observations
                                         in each of frames k + 1 to k + 16                  of frames k + 1 to k + 15 corrupted, bit-exact
   late_batch_next_frame_observations    batch k applied about 44 ms after its strobe,      runs with k = motion frame 17: observations of
                                         observations of frame k + 1 by 43.3 ms             k + 1 by 0.12 ms after its strobe (0.3 ms
                                                                                            scaled), update of k applied 1.64 to 1.89 ms
                                                                                            after its strobe (1.32 ms scaled), bit-exact
   ====================================  =================================================  ==================================================

Results
-------

The runs below used the connected top level with both track engines and the
core log, on the shared 15-core machine with two workers of one core each,
and the sources as they stand, since the covariance unit now declares
``group`` before the ``kentry`` address that uses it, as Icarus 13 requires.

.. table:: make tb-top

   =========================================  ===========  ============  ==========  ===========================
   Run                                        Seeds        Simulated     Time        Result
   =========================================  ===========  ============  ==========  ===========================
   Verilator build                                                       75 s
   Verilator, with the motion frames          1            30.23 ms      194 s       27 passed
   Verilator, without the motion frames       2, 3         1.56 ms each  8, 9 s      17 passed each
   Icarus, four-state, brief                  2            0.34 ms       109 s       4 passed
   model check of the record                  1                          4 s         4 passed
   make tb-top in all                                                    4 min 51 s  69 passed, 0 failed
   =========================================  ===========  ============  ==========  ===========================

The Verilator build took 50 s before the core was connected and now takes 67
to 92 s, and a simulated millisecond takes 6 to 11 s in Verilator, depending
on the load of the machine, against about 5 s before. The model check
compared 116 poses, 29 announcements and all eight snapshots of 128 state and
6,216 covariance values, and all were equal to the model word for word. The
three review cases lengthen the run with the motion frames from 21.29 ms to
30.23 ms. Two runs before them took 128 and 159 s for that run and 3 min 40 s
and 4 min 18 s for ``make tb-top`` (66 passed), so they add about one minute,
depending on the load of the machine. Seed 2 with the motion frames passed on
this version as well (27 passed, and 4 passed in the model check), and it
passed on the version of the testbench before ``late_batch_after_relock`` was
added (23 passed, and 4 passed in the model check), and so did seeds 1 and 2
of an earlier version whose core reset was not timed.

``brief_pose`` failed in Icarus at first: no pose came. The covariance
unit's ``dx_valid`` was unknown after the reset, because the core left reset
three clock edges after the PLL started its clock, before the unit's delay
lines without a reset had been cleared. Its correction count then took an
unknown push, so the IMU unit's ``event_ready`` was unknown and it took no
event record. Verilator reads the unknown as zero and passed. The core's
reset is now held for 64 edges (clock and reset plan), and the case passes.

Failure demonstrations, each on a scratch copy:

* The decoder recorded every pose with bit 0 of payload byte 20 flipped and
  expected the camera mask 0x0E. Seed 3 without motion failed
  ``frame_announcements`` (16 passed, 1 failed, exit status 1), and the model
  check of its record failed ``pose_bit_exact`` (pose of sample 2, byte 20:
  expected fd67.., got fc67..) and ``log_records`` (a pose record matching no
  pose received).
* ``scenario.py`` flipped bit 0 of byte 30 of every expected pose.
  ``pose_bit_exact`` failed at the first pose compared (sample 2).
* A record with one bit flipped at ring offset 50,296 of the first long dump
  failed ``snapshot_bit_exact`` (frame 11, covariance value 2,489: expected
  2ffcbdc19, got 6ffcbdc19), 3 passed, 1 failed, exit status 1.
* With a stand-in track engine that rejects every track, ``pose_bit_exact``
  failed at the first pose after the model's first update (sample 21), and
  ``batch_update`` and the later update cases failed.
* With the device model storing 64 KiB, ``log_records`` failed on the first
  long dump (nine blocks read back as 0xEE, where later writes had replaced
  their tags). The model now stores 256 KiB.
* The batch of motion frame 22 sent 1 ms after the batch of frame 21 instead
  of 15 µs: ``batches_0p5ms_apart`` failed on the gap (999.97 µs), on the
  batch arriving after the update of frame 21 had gone in, and on a second
  late flag and ``LATE_UPDATES`` stepping twice (26 passed, 1 failed).
* The observations of motion frame 18 sent 1 ms after its strobe, after the
  update of frame 17 had gone in: ``late_batch_next_frame_observations``
  failed because they were not on the line when the update had gone in, and
  ``generation_wrap`` failed on the observation of slot 17 coming after it
  (25 passed, 2 failed). An earlier form of the first check took the time of an observation that
  had not been sent yet and passed, so the check now waits for the
  observation to go out.
* The model check of a passing record, with the model changed in a scratch
  copy: with a 4-bit generation ``pose_bit_exact`` failed at sample 111, the
  first pose after the update of motion frame 24 (byte 14), and
  ``snapshot_bit_exact`` failed on that update's snapshot. With observations
  of a frame whose clone is pending dropped as not live, as before row 16 of
  the design review, ``pose_bit_exact`` failed at sample 93, the first pose
  after the update of frame 20. With one finished-track buffer, so that the
  batch of frame 22 is lost, it failed at sample 104 (flags byte), and the
  snapshot of frame 22 was in the log but not in the model.

Not covered
-----------

* Full load, the frame deadline and the 200 µs pose latency at the real rates,
  and the 75 MHz image.
* ``full_load_frame``, and the ``link_*`` and ``store_*`` cases of the
  protocol models document.
* Whether a finished-track buffer still holds unread tracks, which the ports
  do not show. ``batches_0p5ms_apart`` shows that the batch of frame 22
  arrived 15 µs after that of frame 21 and before its update went in, and the
  model check that both were processed.
* The parts of the core's ``generation_wrap`` case with a slot of 16
  observations and a stale slot listed after its frame has left the window.
* The core reset is aimed at the middle of a pose from measured latencies.
  An announcement cut by the core reset, and cuts at other points of a
  frame, are not aimed at.
* The order of the snapshot and the next sync pass on the bank's read port,
  which the ports do not show, and the moment of an injection between two
  samples, which the model chooses from the two orders that the ports allow.
* The overrun dump status, the rx domain's lone reset other than by the
  clock stop, and a loss of word alignment with the clock running.
* Real I/O timing. The models are zero-delay apart from the device model's
  tCKD and the delay taps, and the host's clock is centred in every bit.
* The four-state check covers the link start-up and one pose only, on one
  seed, and Icarus sees no X inside the design that does not reach a checked
  port.
