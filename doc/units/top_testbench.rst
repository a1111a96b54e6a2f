Top-level testbench
===================

The testbench ``tb_top`` (``tb/top/``) drives ``msckf_top`` only at its ports,
with the ECP5 simulation models of ``sim/ecp5/``. A host model sends frames
on the two LVDS pairs with a forwarded clock that drifts against the
oscillator, a decoder turns the engine's transmit pairs back into checked
frames, ``tb_imu_slave`` answers the SPI bursts, four strobes are pulsed and
``hyperram_model`` stands in for the device. Every case prints ``PASS`` or
``FAIL`` with its name and the run ends with the usual summary line.

``make tb-top`` builds the testbench with Verilator (``--binary --timing``)
and runs every case on seeds 1, 2 and 3, then runs the same cases once more
in Icarus, where the four-state check of the control outputs is added.
``make tb-top-long`` runs the Verilator build at the real sensor rates with a
36 ms soak at the end, outside CI.

The filter core (track store, triangulation, builders, projection, QR array,
covariance unit, IMU propagation, frame sequencer) is not yet connected in
the top level. No pose, frame announcement or log record is produced, so the
testbench sees register responses, log status messages and idle bytes on the
engine's link, and it checks nothing that depends on the core.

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
   imu_*             ``tb_imu_slave``, new random data for every burst,
                     data-ready every 50 µs in CI and every 1 ms in the long run
   cam_strobe        cameras 0 to 3 in turn, 1.5 to 4.5 µs apart, every 330 µs in
                     CI and every 33.3 ms in the long run, and camera 2 a second
                     time in every third frame
   hram_*            ``hyperram_model`` with its default tCKD of 3 ns
   ================  ==============================================================

The host link starts 0 to 5 ns after time zero and in a random bit slot of
its first byte (0 to 3), so the byte boundary at the receiver depends on the
seed and the receiver must find it from the idle stream. The bit period is
2.5 ns / (1 + ppm · 10⁻⁶). Edge times are accumulated as real numbers, so an
offset below the 1 ps resolution still adds up. The offset starts at a random
value within ±199 ppm and then wanders between −250 and +250 ppm at 10 ppm a
microsecond. That slope is far above any oscillator's, and we use it so that
a run of about a millisecond crosses the whole range several times.

The data-ready period of CI (50 µs, 20 kHz) is shortened from the 1 kHz of
the IMU to get about 20 samples into a run. It stays below the 68 kHz that
the SPI master can take without overruns. With the CI strobe period, the
strobe window is set to 2,500 ticks (50 µs) before the strobes start, and
the long run keeps the 2 ms default.

Engine link decoder
~~~~~~~~~~~~~~~~~~~

The decoder samples both pairs on both edges of ``link_tx_clk``, which is
shifted half a bit from the data. It locks on the first bit slot that shows
16 idle bytes in a row and never unlocks, so a slip of the engine's gearing
would show as framing errors. Frames are parsed as the interface
specification gives them. Every frame must have a good CRC and a length of
at most 500, and its sequence number must be one more than the previous
frame's. A sequence that restarts at zero is accepted only where the case
expects a tx reset. A frame of any type other than 0x83 (response), 0x84
(log data) and 0x85 (log status) is an error, because nothing else is
connected yet.

Cases that run now
------------------

Register accesses wait up to 100 µs for their response and match it by tag.
The read streams of the lone reset cases post reads of ``ID`` with fresh
tags, one every microsecond and back to back (one 19-byte frame every
190 ns) from 17 µs to 26 µs after the reset request's response, so that one
read is in flight on the link whenever the reset is released. The control
unit executes nothing from the end of the reset request until 64 control
cycles after its pulse. The earliest access after a reset that the ports can
show is therefore the read held in the register handshake, which is executed
when that hold ends.

.. table:: Cases of tb-top

   ===============================  =========================================  ==============================================
   Case                             Stimulus                                   Expected result
   ===============================  =========================================  ==============================================
   register_read_id                 read ``ID`` every 5 µs from 150 µs         first answer after the 163.84 µs clock check,
                                    after reset until one is answered          ``ID`` 0x4D53_434B, status 0
   status_link_up                   read ``STATUS``                            bit 0 set, no unknown bit
   register_write_parameter         read the defaults, write                   defaults of the register map, a write returns
                                    ``STROBE_WINDOW``, the low word of         the old value, a staged low word is not read
                                    ``PIXEL_WEIGHT`` alone, then its high      back until the high word is written
                                    word, and restore it
   register_unmapped_and_refused    read 0x0160, write ``ID``, write a         status 1 with data 0, status 2 with the
                                    counter, operation 2                       contents of ``ID``, status 2, status 2 and
                                                                               ``STROBE_WINDOW`` unchanged
   repeated_register_tag            write 500 to ``STROBE_WINDOW`` with tag    second response equals the first,
                                    t, then 777 with tag t                     ``STROBE_WINDOW`` is 500, ``REPEATED_TAGS``
                                                                               steps once
   crc_dropped_host_frame           write with one CRC bit flipped             no response, register unchanged,
                                                                               ``RX_CRC_ERRORS`` and ``RX_SEQUENCE_GAPS``
                                                                               step once
   log_dump_complete                ``CONTROL`` 0x300 (log enable, dump)       one log status, complete, ring offset 0, no
                                                                               log data, ``CONTROL`` reads 0x100, at least
                                                                               129 HyperRAM transactions (calibration)
   repeated_reset_request           ``CONTROL`` 0x106 (hram and tx reset)      one RESET# pulse, the response to the repeat
                                    with tag t, the same request again         is the kept one and is the first frame after
                                    60 µs later                                the tx reset (sequence 0), no second RESET#
                                                                               pulse or sequence restart in the next 60 µs,
                                                                               ``REPEATED_TAGS`` steps once
   lone_reset_core                  five reads, then ``CONTROL`` 0x101 and a   no read answered twice, every answer is
                                    read stream of 32 µs                       ``ID``, no read that ended before response
                                                                               + 19 µs is answered, every read that ended
                                                                               after response + 24 µs is answered, the
                                                                               answered reads form a tail of the stream,
                                                                               each lost tag is answered when repeated, no
                                                                               sequence restart or bad frame on TX
   lone_reset_tx                    a dump and three reads, then ``CONTROL``   every read answered once, one sequence
                                    0x104 and a read stream of 32 µs           restart, after response + 19 µs, no bad frame
   lone_reset_hram                  a dump, then ``CONTROL`` 0x102, a dump     every read answered once, RESET# low 1.5 to
                                    request queued right behind it, and a      1.7 µs starting after response + 19 µs, at
                                    read stream of 32 µs                       least 129 transactions after it, one log
                                                                               status, complete at offset 0
   rx_clock_stop_relock             write ``STROBE_WINDOW``, stop the host     the cut write is not executed, the read at
                                    clock 8 bytes before the end of that       100 µs gets no answer, ``ID`` reads at 170 µs,
                                    frame for 5 µs, restart at +200 ppm,       ``RX_CLOCK_LOSSES`` steps once, ``RX_FRAMES``
                                    read ``ID`` 100 µs and 170 µs later, then  reads 3, ``RX_CRC_ERRORS`` and
                                    the counters; again at −200 ppm            ``RX_LOCK_LOSSES`` read 0, no reset request
   imu_and_strobes                  sensors run from after the CRC case to     ``IMU_SAMPLES`` equals the data-ready edges,
                                    the end                                    ``IMU_OVERRUNS`` 0, ``FRAMES`` and
                                                                               ``STROBE_DUPLICATES`` equal the groups and
                                                                               repeats sent, the slave sees one correct
                                                                               burst an edge
   engine_link_stream               the whole run                              one decoder lock, no bad CRC, length,
                                                                               sequence or type, ``TX_ABORTS`` 0
   hyperram_device_rules            the whole run                              no error counted by the device model
   four_state_outputs               the whole run, Icarus only                 from 200 ns after reset_n is high and both
                                                                               PLLs have locked, no X or Z on imu_sclk,
                                                                               imu_cs_n, imu_mosi, link_tx_clk,
                                                                               link_tx_data, hram_ck, hram_cs_n or
                                                                               hram_reset_n, and no engine frame with
                                                                               unknown bits
   long_soak                        long run only, 36 ms of reads of ``ID``    every read answered with the right value
                                    and ``STROBE_WINDOW`` 20 to 80 µs apart
   ===============================  =========================================  ==============================================

The FIFO pointers are not read from inside the design. The testbench counts
the words that must have passed each FIFO since its last flush (two a
request, three a response, three a log status) and prints them before each
lone reset. On seed 1 they were 28 words (rx to core) and 24 (response)
before the core reset, 4 (response) and 3 (log) before the tx reset and 3
(log) before the hram reset, so each FIFO that the reset flushes holds
non-zero pointers when it comes.

Design review cases
-------------------

The design review table names these top-level cases. Most of them need the
filter core in the top level.

.. table:: Design review cases

   ====================================  =================================================  ==============================================  ===========================
   Case                                  Stimulus                                           Expected result                                 State
   ====================================  =================================================  ==============================================  ===========================
   full_load_frame                       30 Hz frames of 96 finished tracks of 16           every update applied within 33.3 ms of its      waits for the filter core
                                         observations out of 256 active, each batch at      strobe, every pose within 200 µs of its         and frame sequencer
                                         strobe + 10 ms, IMU at 1 kHz, at ``CORE_MHZ`` 90   data-ready edge, poses equal to the
                                         and 75                                             bit-exact model
   batch_30ms_after_strobe               batch of frame k 30 ms after its strobe            batch accepted, late update applied and         waits for the filter core
                                                                                            counted (``LATE_UPDATES``, pose flag bit 3),
                                                                                            poses bit-exact against the model
   batches_0p5ms_apart                   batch k at strobe + 29 ms, batch k + 1 0.5 ms      both batches take a finished-track buffer,      waits for the track store
                                         later, slots of batch k reused at once             both updates applied, no entry dropped,         and frame sequencer
                                                                                            result equal to the model
   late_batch_after_relock               host clock stopped across a strobe, relock, the    inertial-only flag during the outage, the       waits for the filter core;
                                         batch of the first frame after relock sent late    first batch after relock updated within two     the link part runs in
                                         while the previous frame is still in work          frames, no reset                                rx_clock_stop_relock
   crc_dropped_batch_slot_reuse          batch with a bad CRC, its slots restarted with     ``RX_CRC_ERRORS`` steps, frame closed           waits for the track store
                                         new generations in the next frame                  without update, no old observation in a new
                                                                                            track, stale entries counted
   lone_reset_core                       register request in mid-traffic                    see the table above; with the core in place     runs now, extension waits
                                                                                            also poses and frame announcements in flight,
                                                                                            each cut frame ending with zero bytes and an
                                                                                            inverted CRC
   lone_reset_tx                         register request in mid-traffic                    see the table above; with poses in flight a     runs now, extension waits
                                                                                            cut pose fails its CRC on the host side
   lone_reset_hram                       register request in mid-traffic                    see the table above; with log records the       runs now, extension waits
                                                                                            writer restarts at offset 0
   repeated_reset_request                see the table above                                see the table above                             runs now
   rx_clock_stop_relock                  see the table above                                see the table above; with the IMU unit also     runs now, pose flag waits
                                                                                            every pose flagged inertial-only while down
   strobe_1us_after_drdy                 strobe 1 µs after a data-ready edge                sample record ahead of the frame event, no      waits for the IMU unit
                                                                                            negative propagation interval, clone equal
                                                                                            to the model
   snapshot_during_sync                  update finishing while the next frame's sync       pass first, the snapshot no more than about     waits for the covariance
                                         pass starts                                        0.1 ms behind it, the dumped snapshot equal     unit and record source
                                                                                            to the bank
   lone_reset_hram_during_dump           hram reset while a dump streams log data           log frame in flight ends with zero bytes and    waits for the record
                                                                                            an inverted CRC (``TX_ABORTS`` steps), then     source
                                                                                            status 2 with the offset of the last whole
                                                                                            message, a later dump completes
   generation_wrap                       slot 17 observed in frame k, a new track in it     the batch holds only the last track             waits for the track store
                                         in each of frames k + 1 to k + 16, all but the
                                         last observation corrupted, update of k + 15
                                         held back
   late_batch_next_frame_observations    batch k applied about 44 ms after its strobe,      observations of k + 1 stored and used,          waits for the track store
                                         observations of frame k + 1 by 43.3 ms             ``OBS_NOT_LIVE`` unchanged                      and frame sequencer
   ====================================  =================================================  ==============================================  ===========================

The cases of the protocol models document (``link_*`` and ``store_*``) wait
for the track store and frame sequencer in the same way.

Since the core sends no log records, the ring stays empty, and a dump ends
with its status at once, even during the calibration that follows an hram
reset (a dump queued behind the reset reported its status 1.3 µs after RESET#
rose). An hram reset therefore never meets an open dump, and neither the
overrun nor the aborted status can be provoked at the ports yet.

Results
-------

Run on a shared 15-core machine. The Verilator build takes about 50 s.

.. table:: Runs

   ==============================  ==========  ============  ========  =============
   Run                             Seeds       Simulated     Time      Result
   ==============================  ==========  ============  ========  =============
   tb-top, Verilator               1, 2, 3     1.08 ms each  5 s each  15 passed
   tb-top, Icarus, four-state      1           1.18 ms       30 s      14 passed,
                                                                       2 failed
   tb-top-long, Verilator          11          38.1 ms       160 s     16 passed
   ==============================  ==========  ============  ========  =============

Seeds 4 to 7 were also run once in Verilator and passed. ``make tb-top`` takes
about 90 to 110 s of wall time in all.

Two cases fail in Icarus. ``STATUS`` bits 1 to 3 come from ``core_status``,
which nothing drives in the top level yet, so a ``STATUS`` response carries
unknown bits and its CRC goes out unknown on ``link_tx_data``
(status_link_up, four_state_outputs). Verilator reads the undriven wire as
zero and passes. ``link_tx_data`` is also unknown for about 10 ns at
1.415 µs, when the transmit edge clock first starts and the ODDRX2F takes
``tx_byte`` before the first tx clock edge has reset it. The same undriven
core outputs (``pose_valid``, ``pose_data``, ``frame_valid``,
``frame_data``, ``observation_ready``, ``batch_ready``, ``core_event_ready``,
``core_count_gray``) float in Icarus,
and the Verilator lint of ``msckf_top`` reports each of them.

A copy of the testbench whose decoder starts its CRC at 0xFFFFFFFE instead of
0xFFFFFFFF fails every case that waits for a response, hits the time limit and
exits non-zero (0 passed, 16 failed over both simulators).

Not covered
-----------

* Nothing that needs the filter core: poses, frame announcements, log
  records, observations and batches. An observation or batch sent now would
  stall the dispatcher for good, because its streams have no reader.
* The overrun and aborted dump status, and a dump with log data.
* The rx domain's lone reset other than by the clock stop, and a loss of
  word alignment with the clock running.
* Real I/O timing. The models are zero-delay apart from the device model's
  tCKD and the delay taps, and the host's clock is centred in every bit.
* The four-state check runs on seed 1 only, and Icarus sees no X inside
  the design that does not reach a checked port.
