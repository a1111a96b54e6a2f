HyperRAM controller and log
===========================

The HyperRAM unit (``hram_unit``) runs on the 100 MHz hram clock. It holds
three blocks. The controller (``hram_ctrl``) runs one HyperBus transaction at a
time on the 128 Mbit x8 device through ``hram_phy``. The log writer
(``log_writer``) takes records from the core through the record FIFO and
writes them into a ring over the whole 16 MB device. The dump reader
(``log_dump``) streams the ring to the host as log data messages when the host
asks for a dump. Both share the controller's command port, and the writer
always goes first.

Controller
----------

Transactions
~~~~~~~~~~~~

A command gives a read or write, a word address (23 bits, 16-bit words) and a
length of 1 to 255 words. The controller then drives one whole transaction and
takes no other command until CS# has been high again. Every output of the
controller is a register, and ``hram_phy`` adds one more register stage, so all
pins of one clock (CK enable, CS#, DQ, RWDS and their drivers) change in the
same hram cycle. CK is high in the first half of an enabled cycle, and its
edges fall in the middle of the two bytes of that cycle.

.. table:: One transaction, counted in CK clocks

   ==================  ========================================================
   Clock               Pins
   ==================  ========================================================
   lead                CS# low, CK stopped
   1 to 3              command-address word, 16 bits a clock, bits 47:32 first
   4 to 2 + 2L         latency, and in a write the host drives RWDS low in the
                       last of these clocks
   3 + 2L onwards      one data word a clock, first byte on the rising edge
   trail               CS# still low, CK stopped, drivers off
   gap                 CS# high for ``CS_HIGH`` clocks at least
   ==================  ========================================================

L is the device's latency count (parameter ``LATENCY``, default 6). The device
is used with its default configuration, fixed latency, so every access waits
2L clocks counted from the third command-address clock. No configuration
register is written. The command-address word is:

.. table:: Command-address word

   =======  ===============================================
   Bits     Content
   =======  ===============================================
   47       1 read, 0 write
   46       0, memory space
   45       1, linear burst
   44:16    word address bits 22:3 (upper bits zero)
   15:3     zero
   2:0      word address bits 2:0
   =======  ===============================================

Byte 2w of the ring is the first byte of word w, so a word reads big-endian
like the link. In a write RWDS is the byte mask, high for a byte that is not
written. The writer never masks, but the controller passes a mask per word.

The write data are taken from the requester two clocks before they reach the
pins, into a register of the controller, so the writer's block RAM output is
not on the pin path.

Read capture
~~~~~~~~~~~~

Read data return through the DELAYF and IDDRX1F of ``hram_phy`` as two bytes a
cycle, each with its RWDS sample. The device drives RWDS high with the first
byte of every word and low with the second, so RWDS is used as data valid: a
word is taken wherever a byte with RWDS high is followed by one with RWDS low.
Depending on the device's clock-to-output time the pair arrives in one cycle
(rising-edge sample first) or straddles two cycles (falling-edge sample of one
cycle, rising-edge sample of the next), and both are accepted. The capture
window opens with the first data clock, so the RWDS level that the device
drives during the command-address phase is never read as data. It closes when
the requested number of words has arrived or ``READ_TIMEOUT`` cycles after the
trail clock, in which case ``read_short`` is set.

Calibration
~~~~~~~~~~~

The device's clock-to-output time spans more than a byte over voltage and
temperature, so the capture point is set at start-up, as the timing budget of
the external interfaces asks. After the reset recovery the controller writes
an 8-word pattern (0xFF00, 0x00FF, 0xA55A, 0x5AA5, 0x0FF0, 0xF00F, 0x3CC3,
0xC33C) at word 0 and reads it back at each of the 128 DELAYF taps, stepping
the tap up with a MOVE pulse (two cycles high, two low) between reads. A tap
is good when all eight words come back and match. The controller then reloads
the tap with LOADN and steps up to the middle of the longest run of good taps,
reports it on ``delay_tap``, and only then raises ``initialized``. With no
good tap it uses tap 64 and sets ``calibration_failed``. Both capture
alignments are accepted at every tap, so a run of good taps is broken only
where the sampling edge falls on a data change.

The whole sweep takes 129 transactions, about 53 µs. Users see none of its
commands or data. The log writer starts at ring offset 0 afterwards and
overwrites the pattern. The calibration runs after every reset of the hram
domain and at no other time, so the tap does not yet follow temperature, and
``delay_limit`` is unused.

Start-up
~~~~~~~~

.. table:: Start-up and timing parameters of ``hram_ctrl``

   ==================  =======  =========  ======================================
   Parameter           Default  Time       Device figure it covers
   ==================  =======  =========  ======================================
   ``POWER_UP``        15,000   150 µs     tVCS, power-up to first access
                                           (assumed 150 µs)
   ``RESET_PULSE``     25       250 ns     tRP, RESET# low (assumed 200 ns)
   ``RESET_RECOVERY``  25       250 ns     tRH, RESET# high to CS# low
                                           (assumed 200 ns)
   ``CS_HIGH``         1        20 ns      tCSHI, CS# high between
                                           transactions (assumed 10 ns)
   ``LATENCY``         6        12 clocks  default initial latency, fixed 2x
   ``READ_TIMEOUT``    16       160 ns     read data later than the trail clock
   ``CALIBRATE``       1        .          0 skips the calibration
   ==================  =======  =========  ======================================

After power-up the controller waits ``POWER_UP`` cycles with RESET# high, then
pulses RESET# low for ``RESET_PULSE`` cycles and waits ``RESET_RECOVERY``
cycles, and then calibrates before it accepts a command. The flag that
records the power-up wait has no reset, so after a lone hram reset only the
pulse, the recovery and the calibration are repeated. ``hram_phy`` holds RESET# low for the whole hram reset as well. The
longest transaction, 255 words, keeps CS# low for 271 clocks (2.7 µs), inside
a tCSM of 4 µs (assumed). The device refreshes itself while CS# is high, so no
refresh is scheduled.

Log records
-----------

The core writes records into the record FIFO (36 bits wide). Each word uses the
bit positions of the link message words:

.. table:: Record FIFO word

   =======  =========  ===============================================
   Bits     Field      Meaning
   =======  =========  ===============================================
   35       start      first word of a record (the header)
   34       last       final word of a record
   33:32    .          zero
   31:0     data       header, timestamp or payload
   =======  =========  ===============================================

.. table:: Record layout

   ======  ==========================================================
   Word    Content
   ======  ==========================================================
   0       type 31:24, count 23:16, timestamp bits 47:32 in 15:0
   1       timestamp bits 31:0
   2..     payload
   ======  ==========================================================

The count is the number of words after the header, 1 to 255, so a record
takes at most 1,024 bytes. The timestamp is the 48-bit control timestamp (20 ns
ticks) of the event the record describes. fp36 values are packed eight to nine
words, most significant bit first, so a snapshot needs no 36-bit memory word.

.. table:: Record types and their share of the log at full load

   ====  =====================  ====================================  =====  ==========  =========
   Type  Record                 Payload                               Words  Rate        kB/s
   ====  =====================  ====================================  =====  ==========  =========
   0x01  IMU sample             gyro x, y, z, accelerometer x, y, z,  6      1,000/s     24.0
                                temperature, 16 bits each
   0x02  frame event            frame id, camera mask, status, last   9      30/s        1.1
                                applied frame, four strobe times
   0x03  received message       a kind word, then the message words   6      7,680/s     184.3
                                as received, observation (3 words)
   0x03  received message       batch (up to 97 words)                100    30/s        12.0
   0x04  pose                   the 62-byte pose payload, padded      18     1,000/s     72.0
   0x05  state snapshot         frame id, 128 nominal state values    147    30/s        17.6
                                packed (144 words)
   0x06  covariance chunk       frame id and chunk index, then up to  255    28 × 30/s   849.2
                                224 packed values (252 words)
   ====  =====================  ====================================  =====  ==========  =========

The 6,216 covariance words of the upper triangle take 28 chunks, 27 full ones
and one of 168 values, 28,308 bytes a snapshot. In all this is 1,160 kB/s. The
block fill described below adds about 1 %, so the log runs at about 1.17 MB/s,
and 10 s take 11.7 MB. The kind word of a received message carries the link
message type in bits 31:24, because the message words alone do not tell an
observation from a short batch.

Ring and blocks
---------------

The ring covers the whole device, 16 MiB, and restarts at offset 0 after every
hram reset. It is divided into 4 KiB blocks, and a record never crosses a block
boundary. When the next record does not fit in the rest of the block, the
writer fills the rest with zero words first. Every block therefore starts with
a record header, and a zero word where a header is due means that the rest of
the block is fill. A host that reads from any block boundary can follow the
record chain from there. With the chunk records four fit in a block and 16
bytes are fill, and the small records lose half a record a block on average.

Writer
------

The writer checks every record against its header. A record is taken into a
staging buffer of 1,024 words (two EBR) and committed only when its last word
arrives exactly at its count. A record that ends early, runs past its count,
is cut by a new start word or by a flush of the record FIFO, or has a count of
zero, is dropped and counted in ``dropped``. Words outside a record are
dropped and counted as well. While log enable is low, whole records are read
and dropped, so the core is never held.

Committed words are written in bursts of 64 staging words (128 HyperRAM words,
256 bytes) that stop at a block boundary, so a burst never crosses the end of
the ring. When no record is arriving, a shorter burst writes whatever is
committed, so records reach the ring within a few microseconds. The staging
buffer index equals the ring word offset modulo 1,024, which is how the writer
knows the position inside the block without a second counter.

The writer passes two figures to the dump reader: the ring offset of the next
burst and the number of valid bytes behind it, which counts up from zero
after a restart and stops at the dump span (ring size less the guard).

Dump
----

A dump starts on every change of ``dump_toggle`` (written by CONTROL bit 9 in
the control domain, two-flop synchronized here). A change that arrives while
a dump is still open starts one more dump when the open one has ended. The
dump covers the ring from the first block boundary at least the guard distance
(``GUARD_BYTES``, 1 MiB) ahead of the write offset, up to the write offset at
the start. Records still in the staging buffer at that moment are not part of
the dump. Before the ring has wrapped the dump starts at offset 0. With the
guard of 1 MiB the dump holds 15 MiB less at most one block, about 13.4 s of
log at 1.17 MB/s, which covers the 10 s that the specification asks for.

The reader fetches one 496-byte message (two read bursts of 248 bytes) into one
half of a two-message buffer (one EBR) while the other half is copied into the
log FIFO. A message is only started once it is whole in the buffer, and its
words go into the FIFO in consecutive cycles, stalling only while the FIFO is
full, so the transmitter never runs dry inside a log frame. The last message
may be shorter. The dump ends with one log status message. Read bursts stop at
the end of the ring as well.

.. table:: Log data and log status words in the log FIFO

   =======  ====  ===============================================================
   Message  Word  Content
   =======  ====  ===============================================================
   0x84     0     start, type 0x84 in 31:24, zero in 23:16, length 4 + n in 15:0
   0x84     1     ring offset of the first data byte (32 bits)
   0x84     2..   data, first byte in 31:24, ``last`` on the final word
   0x85     0     start, type 0x85, length 5
   0x85     1     status in 31:24, ring offset bits 31:8 in 23:0
   0x85     2     ring offset bits 7:0 in 31:24, ``last``
   =======  ====  ===============================================================

.. table:: Dump status

   ======  =========  ===========================================================
   Status  Meaning    Ring offset in the status
   ======  =========  ===========================================================
   0       complete   the end of the dump, the write offset at the start
   1       overrun    the end of the last data message queued
   2       aborted    the end of the last data message queued before the reset
   ======  =========  ===========================================================

For example, a dump of a ring that holds 30,000 bytes from offset 0 sends 61
log data messages with offsets 0, 496, 992 and so on, the last with 240
bytes, then a status of 0 with offset 30,000.

Overrun
~~~~~~~

The writer keeps writing during a dump. The reader keeps a margin, the number
of bytes that the writer may still write before it reaches a byte that has not
yet been read. The margin starts at the ring size less the dump length (at
least the guard), grows with every read burst and shrinks with every write
burst. Reads and writes never overlap on the device, so a byte that a read
burst has fetched is safe. If a write burst is larger than the margin when the
controller accepts it, the dump stops reading, drops the message that it was
filling, sends the whole messages that it holds, and ends with the overrun
status. The write burst is never delayed.

Arbitration and bandwidth
-------------------------

The controller accepts a new command only between transactions. The writer's
burst request wins over the reader's. Both requests are registered and are
withdrawn for two cycles after each accepted burst, so that the length they
offer always matches their pointers. A write burst of 256 bytes takes 146
cycles from command to command (1.46 µs, 175 MB/s) and a read burst of 248
bytes about 147 cycles (169 MB/s), both measured in the unit testbench.

A record therefore waits for at most one read burst and one write burst ahead
of it, about 3 µs. Even with a dump reading at full speed the writer gets one
256-byte burst in every 2.9 µs, 88 MB/s, against a log of 1.2 MB/s at full
load, which takes 0.7 % of the write rate alone. During those 3 µs the core can
deliver at most 1,080 bytes at one word a 90 MHz cycle, well within the 4 KiB
staging buffer, so the record FIFO never backs up because of a dump. The dump
itself is limited by the link: a 496-byte message takes 5.1 µs on the line and
2.9 µs to read, so a dump of 15 MiB takes about 0.16 s. An overrun needs the
host to stop reading for the time the log takes to fill the guard, about
0.9 s.

Resets
------

All logic of the unit uses the hram reset synchronously, with three
exceptions that keep their value through a lone hram reset: the power-up flag
of the controller, and the dump's open flag and position. While the reset is
asserted ``rec_ready`` and ``log_valid`` are low, ``hram_phy`` holds RESET# low
and the drivers off, and both boundary FIFOs flush on both sides by the flush
handshake of the clock and reset plan.

.. table:: Lone hram reset

   ============================  =====================================================
   Part                          Effect
   ============================  =====================================================
   controller                    RESET# pulse, recovery and calibration again, no
                                 power-up wait
   writer                        restarts the ring at offset 0 with an empty history,
                                 a staged record is lost
   record FIFO                   flushes, the core's writer drops a partial record
   dump in progress              ends with the aborted status once the log FIFO flush
                                 is over, as a new message
   log FIFO                      flushes, ``link_tx`` ends a frame in progress with
                                 zero bytes and an inverted CRC
   dump request                  a toggle seen after the reset starts a dump after
                                 the aborted status
   ============================  =====================================================

A flush of the log FIFO from the tx side (a tx reset) in the middle of a log
message restarts that message from its header once the flush is over, so the
host receives it whole. A message that was already complete in the FIFO when
the flush came is lost, and the host sees the gap in the ring offsets. A flush
of the record FIFO from the core side drops the record being staged.

Ports and parameters
--------------------

.. table:: Ports of hram_unit (hram clock)

   =====================  ====  ====  ===============================================
   Port                   Dir   Bits  Meaning
   =====================  ====  ====  ===============================================
   clk                    in    1     hram clock
   rst                    in    1     synchronous reset, active high
   log_enable_async       in    1     ``log_enable`` of the control unit,
                                      synchronized inside
   dump_toggle_async      in    1     ``dump_toggle`` of the control unit,
                                      synchronized inside
   rec_valid              in    1     read side of the record FIFO
   rec_ready              out   1
   rec_data               in    36
   rec_flush              in    1
   log_valid              out   1     write side of the log FIFO
   log_ready              in    1
   log_data               out   36
   log_flush              in    1
   dump_open              out   1     a dump or its status is pending
   dropped                out   16    records and stray words dropped by the writer
   initialized            out   1     the device is ready and calibrated
   delay_tap              out   7     DELAYF tap chosen by the calibration
   calibration_failed     out   1     no tap read the pattern back
   ck_enable ...          .     .     to ``hram_phy``, one for one with its ports
   delay_limit            in    1
   =====================  ====  ====  ===============================================

.. table:: Parameters of hram_unit

   ===============  =========  ====================================================
   Parameter        Default    Meaning
   ===============  =========  ====================================================
   ``RING_BITS``    24         ring size as a power of two in bytes (16 MiB)
   ``GUARD_BYTES``  1 MiB      dump start distance ahead of the write offset
   ``LATENCY``      6          device latency count
   ``POWER_UP``     15,000     power-up wait in hram cycles
   ===============  =========  ====================================================

At the top level the unit needs the record FIFO (``async_fifo``, WIDTH 36,
ADDR_BITS 5, core to hram), the existing log FIFO (WIDTH 36, ADDR_BITS 7, hram
to tx) and the two control levels from ``ctrl_top``, whose two-flop
synchronizer is ``hram_unit.control_sync``.

Verification
------------

The device model (``tb/hram/hyperram_model.v``) is written from the HyperBus
protocol as it is commonly documented. It is a behavioural model, not one of a
particular part. It decodes the command-address word, counts the fixed double
latency from the third command-address clock, writes with the RWDS mask, and
returns read data and RWDS a set tCKD after each CK edge, unknown for 0.3 ns
either side of each change, so that a capture point too close to a change
reads X and the calibration has an eye to find. It counts as errors
an access before the power-up wait or within tRH of RESET#, a short RESET#
pulse, a short CS# high time, CS# low beyond tCSM, CK high at CS# fall, a
register-space or wrapped access, out-of-range address bits and unknown DQ.

.. table:: Testbench results (``make tb-hram``)

   ============  =========  ========  ========================================================
   Testbench     tCKD (ns)  Checks    Content
   ============  =========  ========  ========================================================
   controller    0.5, 1.0,  272 each  start-up wait, calibration (taps 34, 100, 72 and 34,
                 2.4, 5.5             1.15, 1.00, 1.70 and 1.15 ns from a data change, at
                                      least 0.9 ns required), 120 random bursts at random
                                      addresses (1 to 128 words, 255 words in every tenth, and
                                      every tenth ending at the top of the device) with random
                                      masks on a third, each read back, 26 older ones read
                                      again, one unwritten range. At 0.5 ns the words
                                      straddle two cycles, at the others they arrive
                                      rising-edge sample first.
   unit          0.5, 4.5   56 each   64 KiB ring, 8 KiB guard: empty ring, 30 KB logged and
                                      dumped, a record while logging is disabled, a wrapped
                                      ring, an overrun with a slow host, a core reset in
                                      mid-record with a record offered in the first cycle
                                      after it, an hram reset in mid-message of a dump with
                                      records arriving, and a dump requested and a record
                                      offered in the first cycle after that reset
   ============  =========  ========  ========================================================

The unit testbench compares every data message byte for byte with an expected
log that it builds from the records it sent, placed as the writer places them,
checks the offsets, message lengths, ``last`` flags and status of every dump,
that no word is read outside or across a message, that no control output is
unknown after the first reset, that the unit's ports take nothing during the
hram reset, and that the partner sides of both FIFOs (the core side of the
record FIFO and the tx side of the log FIFO) take nothing from the arrival of
the hram reset notice in their own clock, or from the first cycle of the reset
if that comes earlier, until their flush ends. Records arrive on the core side
throughout the notice and the reset, and every word taken in that window is
counted and printed. The lone core and hram resets are made as in the top
level: a notice in a 50 MHz control clock drives the far sides' halt inputs
through two-flop synchronizers, and the reset request follows 8 control cycles
later. The tx side is a word-level parser, not ``link_tx``.

Not covered: the real DELAYF tap delays and I/O timing (the simulation models
are zero-delay apart from the model's tCKD and the DELAYF model's 25 ps a tap),
a device that pauses a linear read at a row boundary (the model never pauses,
and the controller would end such a read short), the hram side of the record
FIFO during the core reset (the FIFO is empty by then), a tx reset during a
dump, the full 16 MiB ring (the unit testbench uses 64 KiB), and Verilator runs
of these testbenches.

Out-of-context result
---------------------

``make ooc UNIT=hram`` synthesizes ``hram_unit`` alone and places and routes it
with ``nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8`` at
133 MHz, a third above the hram clock. ``hram_phy`` and the two FIFOs are not
part of it. The controller, writer and reader together take 1,737 LUTs and 3
block RAMs, under the 1,800 LUTs and 4 RAMs that the requirements estimate for
the unit.

.. table:: hram_unit alone, grade 8, synthesis without wide LUTs and with folded resets

   ==========  ============  =====  ===  ===  =======  ======  ======  ======
   Unit        TRELLIS_COMB  LUT4   FF   EBR  Asked    Seed 1  Seed 2  Seed 3
   ==========  ============  =====  ===  ===  =======  ======  ======  ======
   hram_unit   1,871         1,737  896  3    133 MHz  154.54  159.77  151.68
   ==========  ============  =====  ===  ===  =======  ======  ======  ======

Achieved MHz. Four decisions are taken from registers rather than from the
pointer and counter arithmetic of the same cycle, and none of them moves a
cycle at the unit's ports:

.. table:: Registered decisions

   ===========  ===============  ===================================================
   Block        Register         Holds
   ===========  ===============  ===================================================
   writer       ``full``         head minus tail is 1,024, worked out for each of
                                 the head's three moves (hold, advance, back to the
                                 last commit) from compares on the present pointers
   writer       ``final_due``    the record's next body word is its last
   controller   ``at_last`` ...  the clock number decodes of the clock being set up,
                                 loaded one clock ahead
   reader       ``half_last``    the last word index of each half of the buffer
   ===========  ===============  ===================================================

The writer's ``full`` flag is what keeps the 11-bit pointer subtraction out
of the loop from the head pointer through the staging write decision back
into itself. The worst paths now are the block fill compare into the head
pointer (seeds 1 and 3, 6.47 and 6.59 ns) and the burst length into the
writer's offer (seed 2, 6.26 ns).
