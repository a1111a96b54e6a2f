Host link
=========

The link logic sits in three clock domains. The receiver (``link_rx``) runs
on the rx clock recovered from the host, aligns the byte stream, checks every
frame and passes whole checked messages into the rx-to-core FIFO. The
dispatcher (``msg_dispatch``) runs on the core clock and splits those messages
into an observation stream, a batch stream and register requests. The
transmitter (``link_tx``) runs on the tx clock, takes messages from four source
FIFOs in priority order and frames them. Framing, message types and payloads
are those of the interface specification. This section gives what the
interface specification leaves to the implementation.

Receiver
--------

Bit alignment
~~~~~~~~~~~~~

The PHY delivers the two pair nibbles of each rx cycle unaligned, so the byte
boundary can sit at any of four bit offsets. We keep the previous nibble of
each pair and form the four candidate bytes, one per offset, every cycle. A
counter per offset counts consecutive candidates equal to the idle byte 0xC5.
The receiver locks on the offset whose count reaches 16 and from then on takes
its bytes from that offset only. Both pairs always use the same offset,
because pair 1's idle nibble (0101) alone cannot tell two offsets apart.

Lock is lost in either of these cases:

* four frames in a row are dropped for a CRC, type or length error, with no
  good frame between them
* 1,024 bytes other than the idle byte are seen while hunting for a sync,
  counted since the last idle byte or good frame

A receiver that has slipped a bit sees a constant non-idle byte between
frames and so loses lock within 10.24 µs. The longest legal frame is 779
bytes, so hunting through the payload of a frame that was dropped for its type
never reaches the 1,024-byte limit. After loss of lock the offset counters
start again, and a frame in progress is dropped without being counted. An rx
reset also clears the lock. The ``locked`` output is the link-down indication
(low means down). The control domain combines it with its rx clock monitor.

Frame checks
~~~~~~~~~~~~

The parser waits for 0xD5 followed by 0x3C, then reads type, length, sequence,
payload and the four CRC bytes. A frame is dropped at the first check it
fails:

.. table:: Receive checks

   ===================================  ==========  ========================
   Check                                When        Counted as
   ===================================  ==========  ========================
   type is 0x01, 0x02 or 0x03           type byte   type error
   observation length is exactly 11     length      length error
   register length is exactly 8         length      length error
   batch length is 2 to 769             length      length error
   the message fits in the ring         CRC bytes   ring overflow
   CRC matches                          CRC bytes   CRC error
   batch length equals 2 + 3 · count    CRC bytes   length error
   ===================================  ==========  ========================

After a type or length error the parser hunts for the next sync at once.
After the payload has started it always reads to the frame's end, because the
length is known. A good frame whose sequence is not one more than that of the
previous good frame counts a sequence gap. Frames dropped in between make gaps
too, so the gap count is a count of events, not of lost frames. The first good
frame after lock is not compared.

Commit before release
~~~~~~~~~~~~~~~~~~~~~

The parser packs the payload into message words and writes them into a ring
of 1,024 words (two EBR) as they arrive. A write pointer advances with each
word and a commit pointer marks the end of the last good message. Only when
the last CRC byte has checked does the commit pointer move over the new
message. A dropped frame rewinds the write pointer to the commit pointer. The
drain reads the ring up to the commit pointer only and copies words into the
rx-to-core FIFO, so the core never receives a word of a message whose CRC has
not checked.

When the core does not read, the FIFO and then the ring fill up, and a frame
that does not fit is dropped and counted as a ring overflow. The size comes
from the case of a batch held while both finished-track buffers are busy. The
largest batch (256 words) and a full frame of 256 observations behind it
(768 words) need 1,024 words, and the ring and the 32-word FIFO hold 1,056.

While the FIFO flushes (``msg_flush``, raised when either side is in reset),
the drain drops every message committed before or during the flush and keeps
its read pointer at the commit pointer. The first word that the core sees
afterwards is therefore the start word of a message committed after the
flush. A frame still being received when the flush ends is kept if it
checks.

Message words
-------------

The rx-to-core FIFO is 36 bits wide. Every word carries:

.. table:: Received message word

   =======  =========  ===============================================
   Bits     Field      Meaning
   =======  =========  ===============================================
   35       start      first word of a message
   34       last       final word of a message
   33:32    kind       1 observation, 2 batch, 3 register request
   31:0     data       payload bytes, first byte in bits 31:24
   =======  =========  ===============================================

Payload bytes fill a word from bits 31:24 downwards and unused low bytes are
zero. Observations and register requests take four bytes a word. A batch puts
its frame id and count in the first word and each entry in a word of its own,
so the dispatcher needs no byte shifter. The sync, type, length, sequence and
CRC are not passed on.

.. table:: Message word layouts

   ============  ====  ===============================================
   Message       Word  Content
   ============  ====  ===============================================
   observation   0     slot 31:16, generation byte 15:8, frame id 7:0
   observation   1     camera 31:24, x 23:0
   observation   2     y 31:8
   batch         0     frame id 31:24, count 23:16
   batch         1+n   entry n: slot 31:16, generation byte 15:8
   register      0     tag 31:24, operation 23:16, address 15:0
   register      1     data
   ============  ====  ===============================================

For example the observation of slot 17, generation 5, frame 7, camera 2,
x = 0x123456 and y = 0xABCDEF arrives as 0x9_0011_0507, 0x1_0212_3456 and
0x5_ABCD_EF00.

Dispatcher
----------

The dispatcher handles one message at a time. It starts a message only at a
start word. A word without the start flag while it is idle, and a message cut
short by a start word or a flush, is a fragment: it is dropped and counted
once per run. The generation field of every stream carries the low five bits
of the generation byte.

An observation is collected in full (three words) and then offered on the
observation stream as one transfer. A batch is streamed as it is read: a
header transfer with ``batch_header`` high, then one transfer per entry, with
``batch_last`` on the final one (on the header if the count is zero). If the
rx FIFO flushes or a start word appears before the batch's last entry, the
dispatcher ends the record with one extra transfer that has ``batch_last`` and
``batch_cut`` high and no entry, and counts a cut batch. The frame sequencer
must drop a batch that ends with ``batch_cut``.

While the batch stream is not ready the dispatcher stops reading, so a batch
that the frame sequencer cannot take yet stays in the rx FIFO with everything
behind it, including register requests.

Register handshake
~~~~~~~~~~~~~~~~~~

A register request is handed to the control domain by a four-phase exchange.
The dispatcher waits until ``reg_ack`` (synchronized) is low, sets the request
fields and then raises ``reg_req``, and it holds the fields until ``reg_req``
has fallen again. The control domain executes the request, sets the response
fields and then raises ``reg_ack``, holding them until it has seen
``reg_req`` fall. On seeing ``reg_ack`` high the dispatcher writes the
response message into the response FIFO (three words, below), then lowers
``reg_req`` and waits for ``reg_ack`` to fall before it takes the next
message. The response is therefore in the FIFO before the control domain
knows that the exchange is over, which is the order that a reset request
relies on.

If the response FIFO flushes while the response is being written (a tx
reset), the dispatcher abandons the response and finishes the exchange. The
host recovers it by repeating the tag. A core reset lowers ``reg_req`` at once,
and the control domain then ends the exchange on its side.

The request fields settle a core cycle before ``reg_req`` rises and the
response fields a control cycle before ``reg_ack`` rises. Each side reads the
other side's fields no earlier than two of its own cycles after the first flop
of its synchronizer has taken the flag, which is what the delay bound of the
held data in the clock and reset plan assumes.

Transmitter
-----------

Sources and priority
~~~~~~~~~~~~~~~~~~~~

``link_tx`` has four source ports, each the read side of an asynchronous FIFO.
At every frame boundary it takes the lowest-numbered source that shows a start
word:

.. table:: Transmit sources

   =====  ==================  ============  ================================
   Index  Messages            Written by    FIFO (WIDTH, ADDR_BITS)
   =====  ==================  ============  ================================
   0      pose                IMU unit      36, 5
   1      frame announcement  frame unit    36, 4
   2      register response   dispatcher    36, 4
   3      log status and      log writer    36, 7
          log data
   =====  ==================  ============  ================================

Log status and log data share one FIFO and leave in the order written,
because a status ends the dump whose data precedes it.

Source words use the same bit positions as received words, with the kind
field unused (zero). The first word is a header with the message type in bits
31:24, zero in 23:16 and the payload length in 15:0. The payload follows four
bytes a word, first byte in bits 31:24, with ``last`` on the final word. A
writer writes the words of one message in consecutive cycles of its own clock
and stalls only while its FIFO is full.

Framing
~~~~~~~

The transmitter sends sync, type, length, its own sequence number (counting
every frame it sends, modulo 256), the payload and the CRC, one byte a cycle,
and at least one idle byte between frames. The idle byte is also sent during
a tx reset. The longest message is 500 payload bytes, a 510-byte frame, so a
pose that becomes visible during a frame waits at most 510 bytes and one idle
byte, 5.11 µs, plus the crossing of its FIFO.

A message is ended early when its source FIFO flushes, when the source has no
word at the moment the next payload word is needed (an underrun), or when
``last`` or a start word comes before the length is reached. The remaining
length is then sent as zero bytes followed by the inverted CRC, so the host
drops the frame, and the frame is counted as aborted. Words of that message
that are still queued behind it are dropped at the next frame boundary, since
they carry no start flag. A message longer than its length field is cut at
the length and the surplus words are dropped. A header whose length exceeds
500 is dropped with its message, unsent, and also counted as aborted.

FIFOs at the top level
----------------------

.. table:: Link FIFOs

   =================  ===========  =====  =========  ========================
   FIFO               Write clock  WIDTH  ADDR_BITS  Read by
   =================  ===========  =====  =========  ========================
   rx to core         rx           36     5          ``msg_dispatch``
   pose               core         36     5          ``link_tx`` source 0
   frame              core         36     4          ``link_tx`` source 1
   response           core         36     4          ``link_tx`` source 2
   log                hram         36     7          ``link_tx`` source 3
   =================  ===========  =====  =========  ========================

All are ``async_fifo`` instances. The pose FIFO holds two poses (17 words
each), and the log FIFO one full log data message (126 words).

Ports
-----

.. table:: Ports of link_rx (rx clock)

   ==============  ====  ====  ================================================
   Port            Dir   Bits  Meaning
   ==============  ====  ====  ================================================
   clk             in    1     rx clock
   rst             in    1     synchronous reset, active high
   rx_nibble0      in    4     pair 0 bits of this cycle, earliest in bit 3
   rx_nibble1      in    4     pair 1 bits of this cycle, earliest in bit 3
   msg_valid       out   1     write side of the rx-to-core FIFO
   msg_ready       in    1
   msg_data        out   36    message word
   msg_flush       in    1     FIFO flush in progress
   locked          out   1     aligned, low when the link is down
   count_gray      out   112   seven 16-bit Gray counters, 0x0100 to 0x0118
   ==============  ====  ====  ================================================

.. table:: Ports of link_tx (tx clock)

   ==============  ====  ====  ================================================
   Port            Dir   Bits  Meaning
   ==============  ====  ====  ================================================
   clk             in    1     tx clock
   rst             in    1     synchronous reset, active high
   src_valid       in    4     read sides of the source FIFOs, source i in
   src_ready       out   4     bit i and in bits 36i + 35 .. 36i of src_data
   src_data        in    144
   src_flush       in    4
   tx_byte         out   8     byte to link_phy_tx, bits 7:4 on pair 0
   count_gray      out   32    two 16-bit Gray counters, 0x0124 and 0x0128
   ==============  ====  ====  ================================================

.. table:: Ports of msg_dispatch (core clock)

   =================  ====  ====  =============================================
   Port               Dir   Bits  Meaning
   =================  ====  ====  =============================================
   clk                in    1     core clock
   rst                in    1     synchronous reset, active high
   rx_valid           in    1     read side of the rx-to-core FIFO
   rx_ready           out   1
   rx_data            in    36
   rx_flush           in    1
   obs_valid          out   1     observation stream, one transfer a message
   obs_ready          in    1
   obs_slot           out   16
   obs_generation     out   5
   obs_frame          out   8
   obs_camera         out   8
   obs_x              out   24    signed, 21 fraction bits
   obs_y              out   24    signed, 21 fraction bits
   batch_valid        out   1     batch stream, header then entries
   batch_ready        in    1
   batch_header       out   1     this transfer is the header
   batch_frame        out   8     frame id, valid on the header
   batch_count        out   8     entry count, valid on the header
   batch_slot         out   16    entry slot
   batch_generation   out   5     entry generation
   batch_last         out   1     final transfer of the batch
   batch_cut          out   1     the batch was cut, drop it
   reg_req            out   1     register exchange request
   reg_tag            out   8     request fields, held while reg_req is high
   reg_operation      out   8
   reg_address        out   16
   reg_wdata          out   32
   reg_ack            in    1     acknowledge from the control domain
   reg_rsp_tag        in    8     response fields, held while reg_ack is high
   reg_rsp_status     in    8
   reg_rsp_address    in    16
   reg_rsp_data       in    32
   rsp_valid          out   1     write side of the response FIFO
   rsp_ready          in    1
   rsp_data           out   36
   rsp_flush          in    1
   count_gray         out   32    two 16-bit Gray counters, 0x011C and 0x0120
   =================  ====  ====  =============================================

The counters, their addresses and the rule for reading them across the clock
domains are in the control unit section.

Resets
------

.. table:: Lone resets seen at the link

   ======  ==============================================================
   Reset   Effect
   ======  ==============================================================
   rx      Lock is lost, the ring is emptied and the rx counters restart
           from zero. The rx-to-core FIFO flushes and the dispatcher cuts
           a batch in progress.
   core    The rx-to-core FIFO flushes and the receiver drops every
           committed message. The pose, frame and response FIFOs flush,
           and a frame in progress from one of them is aborted.
   tx      Idle bytes go out on the line and the sequence restarts at zero.
           Every source FIFO flushes.
   hram    The log FIFO flushes and a log frame in progress is aborted.
   ======  ==============================================================

The flush of a FIFO runs on both of its clocks. When the host clock stops,
the loss is declared after 64 control cycles and announced. The core side of
the rx-to-core FIFO flushes from the notice, so the dispatcher cuts a batch in
progress then, and the rx reset follows 9 control cycles later.

Out-of-context results
----------------------

Each block was run alone through the project's out-of-context flow (``make
ooc UNIT=link_rx`` and likewise), which runs ``synth_ecp5`` and then
``nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8`` on seed 1
with the clock a third above its target. The FIFOs are not part of these
blocks.

.. table:: Link blocks alone, grade 8

   ============  ==========  ====  ===  ===  ==========  ==========
   Unit          Clock       LUT4  FF   EBR  Asked       Achieved
   ============  ==========  ====  ===  ===  ==========  ==========
   link_rx       rx, 100     806   609  2    133 MHz     161.5 MHz
   link_tx       tx, 100     596   225  0    133 MHz     194.9 MHz
   msg_dispatch  core, 90    230   303  0    120 MHz     203.7 MHz
   ============  ==========  ====  ===  ===  ==========  ==========
