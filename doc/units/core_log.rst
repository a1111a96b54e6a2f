Core log-record source
======================

``core_log`` turns what the core sees and sends into the log records of the
HyperRAM section and writes them into the record FIFO (``core_to_hram_fifo``).
It listens on four taps (the event stream from the control domain, the
received-message words that the dispatcher takes, and the words written into
the pose and frame FIFOs) and takes the state and covariance snapshot on two
streams of its own. The taps never wait, so every tap first writes its record
into a buffer that belongs to that tap alone. The snapshot streams may wait,
and they are packed into a staging ring. One reader then copies whole,
committed records into the record FIFO, one record at a time, so the FIFO
never sees two records interleaved and the log writer's checks always hold.

The unit runs on the core clock with the synchronous core reset. It has no
parameter.

Buffers
-------

Each tap has its own buffer with its own write port, so taps that fire in the
same cycle never compete. A record is committed only when its last word has
arrived in the expected place, and the reader sees committed records only.

.. table:: Buffers of core_log

   ================  ============  ===============  ==========================================
   Buffer            Words × bits  Built from       Holds
   ================  ============  ===============  ==========================================
   sample slots      16 × 32       one DP16KD       two sample records of 6 words
   pose slot         16 × 32       one DP16KD       the 16 payload words of one pose
   frame slot        8 × 32        one DP16KD       the 7 payload words of one frame
                                                    announcement
   message ring      512 × 36      one DP16KD       raw message words (below)
   stamp queue       16 × 48       LUT RAM          event stamps of queued messages, 14 new
   snapshot ring     512 × 36      one DP16KD       finished state and chunk records, two
                                                    chunks of 255 words
   ================  ============  ===============  ==========================================

The sample records are written in their final form, header and stamp first,
because the event record brings its stamp in its first two words. The pose
and frame stamps are known only late (the pose's sample time sits in its
first two payload words, the frame time is the earliest strobe), so their
slots hold the payload only, and the stamp is kept in a register of the tap.
The reader forms the header and stamp words from that register. A slot is
full from its last word until the reader has read it, and the stamp register
does not change while the slot is full.

Received messages are kept as they arrive, one ring entry a word, because
their record is three words longer than the message and the dispatcher can
deliver a word every cycle. The reader adds the header, stamp and kind words
on the way out. The stamp is 48 bits wide and would not fit a ring entry, so
it goes into the stamp queue, and only when it has changed since the last
queued message.

.. table:: Message ring entry

   =======  ==========================================================
   Bits     Content
   =======  ==========================================================
   35       first word only: this message takes the next stamp from
            the stamp queue, otherwise it reuses the stamp of the
            message before it
   34       last word of the message
   33:32    message kind as received (1 observation, 2 batch,
            3 register request)
   31:0     data as received
   =======  ==========================================================

The snapshot writer packs state and covariance values straight into the
snapshot ring and writes the header, stamp and frame words first, because all
three are known when the record starts. It starts a record only when the ring
has room for the whole record (147 words for the state, 255 or 192 for a
chunk), so it never has to undo a record for lack of space.

Records
-------

Every record follows the record layout of the HyperRAM section: a header
with the type in bits 31:24, the count of words after the header in 23:16 and
the timestamp bits 47:32 in 15:0, then the timestamp bits 31:0, then the
payload. Bit 35 (start) is set on the header, bit 34 (last) on the final
word, and bits 33:32 are zero. All stamps are 48-bit control timestamps
(20 ns ticks).

.. table:: Records written by core_log

   ====  =================  =====  ===========================  ==================================
   Type  Record             Words  Timestamp                    Payload after the timestamp
   ====  =================  =====  ===========================  ==================================
   0x01  IMU sample         6      data-ready stamp of the      gyro x, y | gyro z, accel x |
                                   sample record                accel y, z | temperature, zero
   0x02  frame              9      earliest non-zero strobe     announcement payload words 1-7 as
                                   time of the announcement     written to the frame FIFO
   0x03  received message   n + 3  stamp of the last event      kind word, then the n message
                                   record seen before the       words (bits 31:0)
                                   message's first word
   0x04  pose               18     sample time of the pose      pose payload words 1-16 as written
                                   (payload bytes 0-5)          to the pose FIFO
   0x05  state snapshot     147    ``snapshot_time``            frame word, 144 packed words
   0x06  covariance chunk   255,   ``snapshot_time``            frame and chunk word, 252 (last
                            192                                 chunk 189) packed words
   ====  =================  =====  ===========================  ==================================

Samples
~~~~~~~

Only sample records (kind 1) of the event stream become log records. The
header takes the stamp's high bits from bits 31:16 of event word 0, and the
stamp word is event word 1. The payload holds the seven counts in the order of
the HyperRAM section, two to a word, high half first, with zero in the low
half of the last word. The sample number and the missed flag are not logged.
A missed sample shows as a gap of the sample period in the stamps.

For example, a sample stamped 0x0001_2345_6789 with temperature 0x0A0B, gyro
1, 2, 3 and accelerometer 0x11, 0x12, 0x13 arrives as the event words
0x9_0001_xxxx, 0x0_2345_6789, 0x0_0A0B_0001, 0x0_0002_0003, 0x0_0011_0012 and
0x0_0013_0000 and is logged as 0x8_0105_0001, 0x0_2345_6789, 0x0_0001_0002,
0x0_0003_0011, 0x0_0012_0013, 0x4_0A0B_0000.

Frame events and frame reports on the event stream are not logged. They only
move the message stamp (below), and the frame record comes from the frame
announcement.

Received messages
~~~~~~~~~~~~~~~~~

The core has no stamp for a received message, so we use the stamp of the last
event record (sample, frame event or frame report) whose second word was
tapped before the message's first word. An event record whose second word is
tapped in the same cycle as the message's first word counts as later. Stamps
along the event stream never decrease, so message stamps never decrease
either. After a core reset the stamp is zero until the first event record.

The word after the stamp carries the message kind in bits 31:24 (0x01
observation, 0x02 batch, 0x03 register request, the values of the link
message types) and zero below. It is needed because the kind is not in the
message words, and an observation and a two-entry batch, or a register
request and a one-entry batch, have the same length. This makes every message
record one word longer than the HyperRAM section's table counts (an
observation takes 6 words, 24 bytes, and 7,680 observations a second take
184 kB/s instead of 154 kB/s). The log then runs at about 1.16 MB/s before
block fill.

For example, the observation of slot 17, generation 5, frame 7, camera 2,
x = 0x123456, y = 0xABCDEF (words 0x9_0011_0507, 0x1_0212_3456,
0x5_ABCD_EF00), taken after an event record stamped 0x0000_0123_4567, is logged
as 0x8_0305_0000, 0x0_0123_4567, 0x0_0100_0000, 0x0_0011_0507, 0x0_0212_3456,
0x4_ABCD_EF00.

A batch of c entries has 1 + c message words and a count of 3 + c. The count
field holds at most 255, so a batch of more than 252 entries is not logged.

Poses and frames
~~~~~~~~~~~~~~~~

The pose and frame records carry the payload words of the message as they
were written to their FIFO, without the message header word. The pose stamp
is the pose's sample time (bytes 0 to 5 of the payload). The frame stamp is
the frame time, which is the strobe time of the camera that opened the frame
and so the earliest of the four strobe times. Cameras that did not strobe
carry zero and are left out. If all four are zero, the stamp is zero.

Snapshots
~~~~~~~~~

A ``snapshot_start`` pulse latches ``snapshot_frame`` and ``snapshot_time``
for the records that follow. The state record holds the 128 values of the
state stream, and the covariance stream is cut into 28 chunks, 27 of 224
values and one of 168. The word after the stamp holds the frame id in bits
31:24 and, in a chunk, the chunk index (0 to 27) in bits 23:16, zero below.

Values are packed eight to nine words, most significant bit first. Word j of
a group (j = 0 to 7) is bits 4j + 3 to 0 of value j − 1 followed by bits 35 to
4j + 4 of value j, and word 8 is the low 32 bits of value 7. For example,
values 0xA_BCDE_F012 and 0x3_4567_89AB at the start of a group give the words
0xABCD_EF01 and 0x2345_6789. The ninth word of every group costs a cycle in
which no value is taken, so the streams run at eight values in nine cycles
while the ring has room, plus three cycles for the header words of each
record.

The writer counts values and does not rely on the last flags for the record
boundaries. A last flag on the final value of a record ends the snapshot
there, and the next value starts chunk 0 again. A last flag earlier in a
record drops that record and ends the snapshot. If the last record ends
without a last flag, the writer takes and discards values until it sees one.
``snapshot_start`` must not come before the last covariance value of the
previous snapshot has been taken, because the records still to come would
carry the new frame and time.

The state record always comes first. The writer starts no chunk until the
state stream of the snapshot has ended (its last value taken, whether or not
the state record was kept), and until then the covariance stream waits, even
when its values arrive before the first state value. The covariance unit
holds its words and loses none, but its next command after a bank change
waits until the snapshot has ended (covariance section, snapshot). A core
reset or a ``snapshot_start`` pulse makes the chunks wait for the next state
stream.

Reader and order
----------------

The reader serves one source at a time, in this priority: sample slots, pose
slot, frame slot, message ring, snapshot ring. Taps come first because they
cannot wait, so a snapshot record waits while tap records are pending. In
normal traffic that is one or two short records, and even at the full link
rate the received messages give only about one record word in three cycles.
Each source keeps its own order, but records of different sources are not in
stamp order in the log.

Because the sample and pose slots are served first, a committed pose waits
only for the record being read (a chunk of 255 words at most) and for up to
two sample records, about 290 words. Even at a quarter of a word a cycle,
which is about what the log writer takes during a dump, that is under
1,300 cycles, against 90,000 cycles between poses. One pose slot is therefore
enough, but a stimulus that sends poses a few hundred cycles apart behind a
chunk will see poses dropped.

The reader has three stages: stage 1 chooses the source and reads the buffer,
stage 2 holds the buffers' read registers and forms the word, and stage 3 is
the register that drives the FIFO. A new record starts only when stages 2 and
3 are empty, which costs two or three cycles between records. A message takes
one more cycle to bring its first word into the block RAM's register, because
its header is formed from that word. With the FIFO always ready the reader
writes one word a cycle within a record.

Drops
-----

A record that cannot be kept is dropped whole and counted once in
``dropped`` (16 bits, saturating, cleared by the core reset, counted one cycle
after the drop).

.. table:: Drop rules

   ======================================  =============================================
   Case                                    Effect
   ======================================  =============================================
   sample record while both sample slots   dropped
   are full
   pose or frame message while its slot    dropped
   is full
   message whose words do not fit the      dropped, its words are ignored up to the
   free space of the ring, or whose new    next first word
   stamp finds the stamp queue full
   batch of more than 252 entries          dropped
   record cut by a new first word          the cut record is dropped, the new one is
                                           taken as usual
   message, pose or frame whose last flag  dropped
   comes early or late, sample with fewer
   than six words
   snapshot record ended early by a last   dropped, the snapshot ends
   flag
   record in flight when the FIFO flushes  dropped (below)
   ======================================  =============================================

Words outside a record (no first word seen), event records other than
samples, and first message words of kind 0 are ignored and not counted. A message's
free-space check uses a count one cycle old and keeps one word in hand, so a
message can be refused with one word still free.

Flush and reset
---------------

While ``record_flush`` is high the FIFO takes nothing. If a record is in
flight when the flush is seen (the reader is inside a record, or stage 2 or 3
holds a word), that record is dropped and counted. The reader runs through
the rest of it without writing, at a word a cycle, and then waits for the
flush to end. Records that had not started stay in their buffers and follow
after the flush, so the first word that the FIFO takes after a flush is always
a header. The taps and the snapshot writer go on filling their buffers during
the flush.

The core reset empties every buffer, clears ``dropped`` and the message
stamp, and sets the chunk index to 0. Nothing is taken from the snapshot
streams while the reset is high, and ``record_valid`` is low.

Ports
-----

.. table:: Ports of core_log (core clock)

   =================  ====  ====  ====================================================
   Port               Dir   Bits  Meaning
   =================  ====  ====  ====================================================
   clk                in    1     core clock
   rst                in    1     synchronous reset, active high
   event_tap          in    1     a word of the ctrl-to-core event stream is taken
   event_data         in    36    that word
   message_tap        in    1     a word of the rx-to-core FIFO is taken by
                                  ``msg_dispatch``
   message_data       in    36    that word
   pose_tap           in    1     a word is written into the pose FIFO
   pose_data          in    36    that word
   frame_tap          in    1     a word is written into the frame FIFO
   frame_data         in    36    that word
   snapshot_start     in    1     pulse, a snapshot follows (state values, then
                                  covariance values)
   snapshot_frame     in    8     frame id of the snapshot, valid with the pulse
   snapshot_time      in    48    frame time of the snapshot, valid with the pulse
   state_valid        in    1     128 nominal state values, type 0x05
   state_ready        out   1
   state_data         in    36
   state_last         in    1     on value 127
   cov_valid          in    1     ``cov_unit``'s snapshot stream, 6,216 values,
   cov_ready          out   1     type 0x06
   cov_data           in    36
   cov_last           in    1     on value 6,215
   record_valid       out   1     write side of the record FIFO
   record_ready       in    1
   record_data        out   36    record word
   record_flush       in    1     the record FIFO is flushing
   dropped            out   16    records dropped, saturating
   =================  ====  ====  ====================================================

``state_ready`` and ``cov_ready`` come from registers and do not depend on
``record_ready``. ``record_data`` is a register, and ``record_valid`` is a
register gated by the reset.

Resources and timing
--------------------

``core_log`` was synthesized alone with ``synth_ecp5`` and placed and routed
with ``nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8
--freq 120`` (a third above the 90 MHz core clock) on four seeds.

.. table:: core_log alone, grade 8

   =====  ===========  ====  ====  =======  ==========
   Seed   Total LUT4   FF    EBR   Asked    Achieved
   =====  ===========  ====  ====  =======  ==========
   1      1,583        582   2     120 MHz  126.7 MHz
   2      1,583        582   2     120 MHz  130.2 MHz
   3      1,583        582   2     120 MHz  134.5 MHz
   4      1,583        582   2     120 MHz  125.1 MHz
   =====  ===========  ====  ====  =======  ==========

Of the 1,583 LUT4, 1,107 are logic, 260 carry and 216 LUT RAM (36
TRELLIS_DPR16X4 with their write ports). This misses the 1,000 LUT4 that the
unit was given. Synthesis runs with one part taken out put the packer (a
nine-way selection of 32 bits) at about 230 logic LUT4 and the frame-time
minimum at about 85 logic LUT4 and 24 CCU2C. The LUT RAM of the small taps and
the stamp queue and the reader's word selection are the other large parts.
Moving the sample, pose and frame slots into the snapshot block RAM behind
one write port, so that a record is dropped whenever two of those taps write
in one cycle, and taking the frame time from the frame event instead of the
minimum might save 300 to 400 LUT4. That was not tried, because we wanted
taps that fire together never to lose a record.

On seed 1 the slowest path (7.89 ns) runs from the packer's phase through the
snapshot writer into the snapshot ring's write address. The block RAM outputs
(about 4.1 ns clock to output) feed only registers and the word selection, so
the message header is formed from registers loaded a cycle after the first
word is read. The free space of both rings and the room in the stamp queue
are registered as well, which keeps the message acceptance check short.

The figures above are from before three later changes. The sample, pose and
frame slots moved from LUT RAM (24 TRELLIS_DPR16X4, each six logic cells in
nextpnr) into a block RAM each. The reader reads all three together into the
block RAMs' output registers, where the LUT RAM was read into one register,
and stage two picks the word, so the record timing is unchanged. The slots
are never read and written at one address in the same cycle (a slot is
written only while it is not full and read only while it is), so the blocks
carry ``no_rw_check``. The free space of each ring, 512 − (head − tail), is
formed as (tail − head) with bit 9 flipped, which is the same modulo 1024 and
takes one subtractor instead of two. The snapshot writer's room checks (more
than 147 words, more than a chunk) test bits 9 and 8 and compare only the low
byte, so they are built from LUTs and not from carry chains.

.. table:: core_log, Makefile synthesis recipe and nextpnr --pack-only --out-of-context

   ======================  ============  ==========  ============  ======
   Version                 TRELLIS_COMB  TRELLIS_FF  TRELLIS_RAMW  DP16KD
   ======================  ============  ==========  ============  ======
   before                  1,651         582         36            2
   free space, compares    1,559         582         36            2
   slots in block RAM      1,413         585         12            5
   ======================  ============  ==========  ============  ======

The recipe maps adders and compares of up to 8 bits to LUTs. No cycle
changed, and the stamp queue stays in LUT RAM (12 TRELLIS_DPR16X4). Placed
and routed again on seed 1 (``make ooc UNIT=core_log``), the unit reached
122.9 MHz against the 120 MHz asked, with no hold violation. The slowest path
(8.14 ns) now runs from the sample slot's block RAM output through stage two
into the output word register.

Verification
------------

The unit testbench (below) is written from this section and the HyperRAM
section. Before it existed, the unit was run in a smoke test in Icarus kept
outside the repository. It drove the four taps at once with random gaps (40 event
records, 120 messages with batches of up to 96 entries, 30 poses and 6 frame
announcements) and one full snapshot, with the FIFO ready in 3 % to 100 % of
the cycles and with a flush of nine cycles in mid-record. Every record was
compared word for word with records built in Python, every message stamp with
the event stamps tapped before the message, and the number of missing
records with ``dropped``. Only whole records reached the FIFO, apart from the
one cut by the flush. A directed set (a cut, a short and an overlong
observation, a kind-0 word, stray words, batches of 0 and 253 entries, a cut
sample, a short pose, a frame without strobes, and a covariance stream ended
after 3,000 values) gave exactly the seven drops expected. With the FIFO
ready in 10 % of the cycles or less, messages were refused both for a full
stamp queue and for a full ring, and the counts and stamps still matched. Two
runs with a
core reset in mid-traffic showed no unknown control output and only whole
records afterwards, but their counts were not compared, because the
stimulus kept running through the reset. Verilator lint with ``-Wall`` is
clean.

The smoke test did not run a last flag inside the state record, the
saturation of ``dropped`` or a ``snapshot_start`` during a snapshot.

Testbench
---------

The unit testbench (``tb/core_log/``, ``make tb-core-log``) was written from
this section and the HyperRAM section, without reference to the RTL. Its
Python generator builds the tap words, the snapshot values and the expected
records, with a packing of its own for the fp36 values. The Verilog bench runs
the four taps as independent streams with their own gaps, so taps often fire
in the same cycle. It offers the state and covariance values with random gaps
from the cycle after ``snapshot_start``, or holds the state values back for a
set number of cycles while the covariance values wait. It takes the record
FIFO words with a random ready, long full periods, a flush or a core reset.
The checker then parses every word that the FIFO took.

Every record must be whole, of a known type and equal word for word to the
next expected record of its own source. Each source must keep its order,
while records of different sources may interleave. A message record's stamp
must be that of the last event record whose second word was tapped before the
message's first word, or zero after a reset until the next event record.
Where drops are allowed, the logged records must still be an ordered
subsequence of the expected ones, no snapshot record may be missing, and
``dropped`` must have grown by the number of records not logged, up to its
saturation at 65,535. After a flush the FIFO may take only whole records, and
the record cut by the flush must be counted. After a reset every record whose
taps began once the reset was over must be logged, and ``state_ready`` and
``cov_ready`` must be low while ``rst`` is high. No output may be unknown
after the first reset.

.. table:: Cases of the core_log testbench

   ====================  ==============  ==============================================
   Case                  FIFO ready      Content
   ====================  ==============  ==============================================
   each_kind_alone       always          one record of each type alone, a frame event,
                                         a frame report and stray event words (none
                                         logged), one snapshot; no drop allowed
   paced_taps            70 %            samples and poses every 2,500 cycles,
                                         observations every 19 to 22 cycles in bursts,
                                         batches of 1 to 96 entries, register requests,
                                         one snapshot; no drop allowed
   taps_concurrent       70 %            the four taps at once with gaps inside
                                         records
   snapshot_with_taps    60 %            a snapshot with gaps while the taps run
   full_drops            90 %, full      4,000-cycle full periods every 6,000 cycles
                         periods
   snapshots_full        50 %, full      two snapshots back to back
                         periods
   state_held_back       always          two snapshots whose covariance values wait
                                         from the first cycle, the state values held
                                         back 9,500 cycles and 1 cycle; the state
                                         record must come first, then chunks 0 to 27;
                                         paced taps, no drop allowed
   flush_mid_chunk       80 %            a 12-cycle flush inside a chunk record
   flush_mid_batch       always          a 7-cycle flush inside a 90-entry batch
   oversize_batch        always          batches of 253 entries (dropped) and 252
   dropped_saturates     never           66,000 sample records, two kept, the
                                         counter stops at 65,535
   reset_mid_traffic     always          a core reset after 60 record words, an
                                         event record in the first cycle after it
   ====================  ==============  ==============================================

.. table:: Results of the core_log testbench

   ==========  ============  ======================
   Simulator   Seed          Result
   ==========  ============  ======================
   Verilator   4217 (make)   11 passed, 0 failed
   Verilator   1, 2, 3       11 passed, 0 failed
                             each
   Icarus      4217          11 passed, 0 failed
   ==========  ============  ======================

The snapshot values must come at least one cycle after ``snapshot_start``. A
state value offered in the same cycle as the pulse starts the record before
the pulse has latched the new time, so the records carry the previous
snapshot's stamp (the first snapshot after a reset carries zero in bits 47:32).
The sequencer's values always come later, so the testbench offers them from
the next cycle on.

Not covered: a full stamp queue with room left in the message ring, a last
flag inside a snapshot record, a ``snapshot_start`` during a snapshot, and a
flush while a snapshot record waits in the ring.
