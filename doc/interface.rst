Interface specification
=======================

The engine talks to the host over a source-synchronous LVDS link, reads the
IMU over SPI, timestamps four camera strobes and logs to a HyperRAM. This
document gives what is seen at the ports: pins, link framing, messages,
registers, and the outcome wherever two requests can meet on one address or
resource. The filter itself is in the engine specification.

Top-level ports
---------------

Differential pairs are named by their true pin, and the complement pin is
implied by the I/O standard. Pin numbers and banks come from the pin and bank
plan.

.. table:: Ports of msckf_top

   ==================  =====  ====  =====  ===========  =========================
   Port                Dir    Bits  Bank   Standard     Use
   ==================  =====  ====  =====  ===========  =========================
   osc_clk             in     1     0      LVCMOS33     25 MHz oscillator
   reset_n             in     1     0      LVCMOS33     board reset, active low
   imu_sclk            out    1     1      LVCMOS33     SPI clock, 50 MHz / 6
   imu_cs_n            out    1     1      LVCMOS33     SPI chip select
   imu_mosi            out    1     1      LVCMOS33     SPI data to the IMU
   imu_miso            in     1     1      LVCMOS33     SPI data from the IMU
   imu_drdy            in     1     1      LVCMOS33     data ready, rising edge
   cam_strobe          in     4     1      LVCMOS33     exposure strobes
   link_rx_clk         in     1     6      LVDS25       host forwarded clock
   link_rx_data        in     2     6      LVDS25       host data pairs
   link_tx_clk         out    1     7      LVDS25       engine forwarded clock
   link_tx_data        out    2     7      LVDS25       engine data pairs
   hram_ck             out    1     2      LVCMOS18D    HyperRAM clock CK/CK#
   hram_cs_n           out    1     2      LVCMOS18     HyperRAM chip select
   hram_reset_n        out    1     2      LVCMOS18     HyperRAM reset
   hram_rwds           inout  1     2      LVCMOS18     read/write data strobe
   hram_dq             inout  8     2      LVCMOS18     HyperRAM data
   ==================  =====  ====  =====  ===========  =========================

Link framing
------------

Each direction carries a forwarded 200 MHz clock and two data pairs at
400 Mb/s, double data rate. The clock edges are centred in the data eye at the
receiver. In every 10 ns, pair 0 carries bits 7 to 4 of one byte and pair 1
bits 3 to 0, most significant bit first, so the link moves one byte each cycle
of the 100 MHz link clock.

Between frames the sender transmits the idle byte 0xC5. Its nibbles 1100 and
0101 give a pattern that matches only one of the four bit rotations, so the
receiver finds the byte boundary from the idle stream. The receiver is aligned
after 16 idle bytes in a row at one rotation, and loses alignment after a
framing error rate that the RX unit section gives.

A frame is:

.. table:: Frame layout

   ==========  =====  ==============================================
   Field       Bytes  Content
   ==========  =====  ==============================================
   sync        2      0xD5, 0x3C
   type        1      message type
   length      2      payload bytes, big-endian
   sequence    1      sender's frame count, modulo 256
   payload     n      message fields, big-endian
   crc         4      CRC-32 over type to payload, least significant byte first
   ==========  =====  ==============================================

The CRC is the IEEE 802.3 CRC-32 (reflected polynomial 0xEDB88320, initial
value 0xFFFFFFFF, final inversion). A frame whose type is unknown, whose
length exceeds its type's maximum, or whose CRC fails is dropped and counted,
and the receiver hunts for the next sync. There is no replay at the link
layer.

A sender that must end a frame early (a flush of its source after a reset)
sends the remaining length as zero bytes followed by the inverted CRC, so the
receiver drops the fragment and no later message is read as its payload.

Messages
--------

Numbers are big-endian. An fp36 value takes five bytes with the 36 bits right
aligned. Image coordinates are undistorted normalized coordinates (x/z, y/z)
as signed 24-bit fixed point with 21 fraction bits, in the frame of the camera
that saw them.

The image assumes the camera rig below, and the host must match it. The body
frame has x forward, y left and z up, and a camera frame has x to the right,
y down and z along the optical axis. A camera's rotation into the body is
R_bc = Rz(yaw) Ry(pitch) B, where B takes camera x to body −y, y to body −z
and z to body x. The rig is fixed in the image.

.. table:: Camera rig (body frame)

   ======  =============  ==========  ====================
   Camera  Yaw            Pitch down  Position (m)
   ======  =============  ==========  ====================
   0       35°            10°         (0.08, 0.05, 0.02)
   1       −35°           10°         (0.08, −0.05, 0.02)
   2       100°           25°         (0.02, 0.09, 0.00)
   3       −100°          25°         (0.02, −0.09, 0.00)
   ======  =============  ==========  ====================

.. table:: Host to engine

   ======  ===========  ======================================================
   Type    Name         Payload
   ======  ===========  ======================================================
   0x01    observation  slot (2), generation (1, low 5 bits), frame id (1),
                        camera (1), x (3), y (3). 11 bytes.
   0x02    batch        frame id (1), count (1), then count entries of
                        slot (2) and generation (1, low 5 bits). At most
                        2 + 3·255 bytes.
   0x03    register     tag (1), operation (1: 0 read, 1 write),
                        address (2), data (4). 8 bytes.
   ======  ===========  ======================================================

.. table:: Engine to host

   ======  ===========  ======================================================
   Type    Name         Payload
   ======  ===========  ======================================================
   0x81    pose         sample time (6), sample count (2), flags (2), last
                        applied frame id (1), reserved (1, zero), position (3 × 5),
                        quaternion w, x, y, z (4 × 5), velocity (3 × 5).
                        62 bytes.
   0x82    frame        frame id (1), camera mask (1), status (1), last
                        applied frame id (1), strobe time of cameras 0 to 3
                        (4 × 6). 28 bytes.
   0x83    response     tag (1), status (1), address (2), data (4). 8 bytes.
   0x84    log data     ring offset (4), data (up to 496). At most 500 bytes.
   0x85    log status   dump status (1), ring offset (4). 5 bytes.
   ======  ===========  ======================================================

The engine sends at most 510 bytes in one frame, so a pose waits at most
5.1 µs behind a log frame.

Pose flags: bit 0 inertial-only (the link is down or no update has been
applied for two frames), bit 1 saturation seen since the last pose, bit 2 an
update was injected since the last pose, bit 3 a late update was applied,
other bits zero.

Frame status: bits 3:0 the strobes of a camera that came twice inside the
grouping window (saturating at 15), bit 4 inertial-only as in the pose flags
when the announcement is written, other bits zero. The last applied frame id
is 0xFF until the first update after a core reset.

Registers
---------

Registers live in the control domain. Register messages reach it through the
core, and every response returns through the core and the TX arbiter. A
register holds 32 bits. An fp36 parameter takes two registers, low word first,
and takes effect when its high word is written.

.. table:: Register map

   =======  ================  ====  ============================================
   Address  Name              Mode  Content
   =======  ================  ====  ============================================
   0x0000   ID                R     0x4D53_434B
   0x0004   CONTROL           W     reset requests: bit 0 core, bit 1 hram,
                                    bit 2 tx; bit 8 log enable, bit 9 dump start
   0x0008   STATUS            R     bit 0 link up, bit 1 inertial-only,
                                    bit 2 saturation, bit 3 filter running
   0x0010   STROBE_WINDOW     RW    strobe grouping window in 20 ns ticks,
                                    default 100000 (2 ms)
   0x0020   PIXEL_WEIGHT      RW    fp36 1/σ² of a coordinate, two words,
                                    default 250,000 (σ = 0.002)
   0x0028   UPDATE_DMIN       RW    fp36 pivot threshold of the update, two
                                    words, default 0 (every pivot used)
   0x0100+  counters          R     listed in the control unit section
   =======  ================  ====  ============================================

Parameters used by the core are copied into it at each frame event, so a
register write during an update takes effect at the next frame and never in
the middle of a pass.

Where requests meet
-------------------

The cases below are the ones where two requests can reach one resource. Each
rule is checked by a named testbench case.

* An observation for a slot whose batch is being copied: the batch copy takes
  the slot's observations as they were when the batch message was read, and
  the observation is stored after the copy of that slot, in the slot's new
  generation if it carries one.
* A batch while both finished-track buffers are busy: the batch is held in the
  RX message FIFO, and the observations behind it wait, until a buffer frees.
  A batch still waiting at the next strobe of its frame's successor is
  dropped and counted as missed.
* A register write during an update takes effect at the next frame event.
* The log snapshot against the next covariance pass: the pass has priority on
  the bank's read port and the snapshot waits.
* A dump against the log writer's wrap: if the writer overtakes the dump
  pointer, the dump ends with the overrun status.
* A repeated register request tag: the control domain keeps the last tag and
  its response. A request with the same tag is answered with the kept
  response and not executed again.
* A reset request: its response is queued before the reset asserts, and a
  core reset asserts only after the TX unit has taken the response out of the
  core-to-TX FIFO, because the reset's flush would otherwise discard it.
* A batch that entered the RX message FIFO before the frame event that ends
  its frame is accepted. It is dropped as missed only if it is still waiting
  at the following frame event.
* A batch arriving while the previous batch is still being copied waits, with
  the messages behind it, until the copy has finished and a buffer is free.
* A batch entry for an empty slot is dropped and counted like one with the
  wrong generation.
* The host starts at most one new track in a slot in one frame.
