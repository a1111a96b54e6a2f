Control domain
==============

The control domain runs at 50 MHz and is the one domain that a lone reset
never touches. It holds the 48-bit timestamp, the register bank, the IMU SPI
master, the camera strobe grouping and the merge of samples and frame events
into the core. It also watches the rx clock and issues the per-domain reset
requests. The top module is ``ctrl_top``, built from ``ctrl_regs``,
``imu_spi``, ``strobe_group``, ``event_merge`` and ``clock_monitor``.

Every timestamp is the count of the control clock since the control reset.
Strobes and data-ready edges pass a two-flop synchronizer and an edge
register before they are stamped, so a stamp lags its pin edge by two to three
control cycles (40 to 60 ns). The lag is the same for both inputs, so their
order is kept.

Register access
---------------

Requests arrive from the core dispatcher over the four-phase exchange of the
host link section, and the response goes back on the acknowledge. The control
domain synchronizes ``reg_req``, reads the request fields, sets the response
fields one cycle before it raises ``reg_ack``, and lowers ``reg_ack`` when it
sees ``reg_req`` low. An address that is not a multiple of four is unmapped.

.. table:: Response status

   ======  ========  ==========================================================
   Status  Name      Meaning
   ======  ========  ==========================================================
   0       done      read or write carried out
   1       unmapped  no register at the address, data is zero
   2       refused   write to a read-only register (including the counters),
                     or an operation other than 0 and 1, nothing written
   ======  ========  ==========================================================

A read returns the register's contents. A write returns the contents from
before the write, and a refused write returns the current contents. An
operation other than 0 and 1 is refused (2) at any address, mapped or not,
and returns data zero. A read
of ``CONTROL`` returns the log enable in bit 8 and zero elsewhere.

Repeated tags
~~~~~~~~~~~~~

The bank keeps the tag and the full response (tag, status, address, data) of
the last request that it executed. A request whose tag equals the kept tag is
answered with the kept response and not executed, whatever its operation,
address or data, and the repeated-tag counter steps. Only the last tag is
kept, so a request that repeats an older tag is executed again. The kept tag
is cleared by the control reset alone, so the first request after power-up is
always executed. For example, after a write of 500 to ``STROBE_WINDOW`` with
tag 3, a write of 777 with tag 3 leaves the register at 500 and returns the
first write's response.

Parameters
~~~~~~~~~~

A write to ``STROBE_WINDOW`` applies from the next cycle, also to a window
that is already open. ``PIXEL_WEIGHT`` and ``UPDATE_DMIN`` are fp36 values.
Writing the low word (0x0020, 0x0028) only stages it. Writing the high word
(0x0024, 0x002C, bits 3:0) makes the staged low word and the new high bits
the value. Reads return the value in use, never a staged low word. Both values
travel to the core inside every frame event, so a write takes effect at the
next frame event. After a control reset ``PIXEL_WEIGHT`` is 250,000
(0x4_8742_4000, a pixel noise of 0.002 in normalized coordinates) and
``UPDATE_DMIN`` is zero, the defaults of the register map, and the staged low
words are the defaults' low words (0x8742_4000 and zero).

Reset requests
~~~~~~~~~~~~~~

Bits 0 to 2 of a ``CONTROL`` write request a reset of the core, hram and tx
domains. The response is written into the response FIFO before the exchange
ends (host link section). The bank waits 1,024 control cycles (20.48 µs) after
the exchange has ended and then raises the requested reset outputs together
for 64 control cycles (1.28 µs). The delay lets the response leave the tx
arbiter before the reset flushes its FIFO. The top level takes these
outputs as notices to the far sides of the domain's crossings and delays
each into the domain's reset by 8 control cycles (clock and reset plan,
flush of a crossing). A response has been sent, its own
18-byte frame included, after at most a frame in progress (510 bytes and an
idle byte, 5.11 µs), one pose (0.73 µs) and one frame announcement (0.39 µs),
about 6.4 µs in all. No other request is executed from the end of the
exchange until 64 control cycles after the pulse, by when the flushes that the
reset started are over. A request that arrives meanwhile waits, and a core
reset discards it with the core's state, so the host repeats it. If the
response is lost
all the same (the tx domain was already in reset), the host repeats the tag
and receives the kept response without a second reset.

Bit 8 sets the log enable level and a write with bit 9 set toggles
``dump_toggle``. Log enable is 0 after a control reset. The hram domain starts a dump on every change of the
synchronized toggle.

Counters
~~~~~~~~

Every counter is 16 bits wide, counts from zero after the reset of the domain
that keeps it, wraps, and reads zero-extended. Counters kept in another domain
arrive in Gray code and are synchronized here bit by bit. Such a counter steps
at most once per three cycles of its own clock in normal traffic, so a read
returns either the old or the new count. Only malformed traffic from inside
the engine (back-to-back over-long transmit headers, fragments after a flush)
can step faster, and a read during such a burst can be wrong for that read
alone.

.. table:: Counters

   =======  ===================  =======  =====================================
   Address  Name                 Domain   Steps on
   =======  ===================  =======  =====================================
   0x0100   RX_FRAMES            rx       good frame committed
   0x0104   RX_CRC_ERRORS        rx       frame dropped for its CRC
   0x0108   RX_TYPE_ERRORS       rx       frame dropped for its type
   0x010C   RX_LENGTH_ERRORS     rx       frame dropped for its length, or a
                                          batch count that does not match
   0x0110   RX_OVERFLOWS         rx       frame dropped, ring full
   0x0114   RX_SEQUENCE_GAPS     rx       good frame not following the last
                                          good frame's sequence
   0x0118   RX_LOCK_LOSSES       rx       alignment lost
   0x011C   RX_FRAGMENTS         core     run of words outside a message
   0x0120   BATCHES_CUT          core     batch ended by a flush
   0x0124   TX_FRAMES            tx       frame sent, aborted ones included
   0x0128   TX_ABORTS            tx       frame ended early, or over-long
                                          message dropped
   0x012C   OBS_NOT_LIVE         core     observation dropped, frame not live
   0x0130   BATCHES_MISSED       core     batch dropped at the next strobe
   0x0134   LATE_UPDATES         core     late update applied
   0x0138   TRACKS_REJECTED      core     track with feature rank below 3
   0x013C   UPDATES_REJECTED     core     update rejected, S not positive
   0x0140   ENTRIES_DROPPED      core     batch entry with a stale generation
   0x0144   IMU_SAMPLES          ctrl     SPI burst completed
   0x0148   IMU_OVERRUNS         ctrl     data-ready edge during a burst
   0x014C   FRAMES               ctrl     frame opened by a strobe
   0x0150   STROBE_DUPLICATES    ctrl     second strobe of a camera in a window
   0x0154   EVENTS_DROPPED       ctrl     record lost before the event FIFO
   0x0158   RX_CLOCK_LOSSES      ctrl     rx clock declared lost
   0x015C   REPEATED_TAGS        ctrl     request answered from the kept tag
   =======  ===================  =======  =====================================

Addresses from 0x0160 up are unmapped. The rx counters restart from zero at
every rx reset, which includes every loss of the rx clock.

IMU SPI master
--------------

A rising edge of ``imu_drdy`` is stamped and starts one burst: chip select
falls, the read command byte 0x9D (read bit 7 and start register 0x1D, with
the IMU's address auto-increment) goes out, and 14 bytes are read back. The
IMU register layout is assumed to be temperature, gyro x, y, z and
accelerometer x, y, z, two bytes each and big-endian. SCLK is 50 MHz / 6
(8.33 MHz) in SPI mode 3 (idle high, data changed on the falling edge).

.. table:: SPI timing (control cycles of 20 ns)

   ================================================  ========
   Interval                                          Cycles
   ================================================  ========
   chip select low to the first falling SCLK edge    4
   SCLK low, SCLK high                               3, 3
   MOSI change (falling edge) to rising edge         3
   rising SCLK edge to MISO sampled                  1
   last rising edge to chip select high              4
   chip select high between bursts, at least         7
   data-ready stamp to the sample's record           726
   data-ready stamp to the next burst possible       732
   ================================================  ========

MISO is taken into a plain register 20 ns after each rising SCLK edge (it is
synchronous to our own SCLK, so it needs no synchronizer). The IMU changes
MISO after the falling edge, 60 ns before the rising edge, so its output delay
plus board and pad delays must stay below 80 ns. A data-ready edge during a
burst is ignored and counted, and the record of that burst carries the missed
flag. Data-ready can therefore come at up to about 68 kHz without overruns.

Strobes and frames
------------------

The first strobe after a quiet window opens a frame with the strobe's stamp
as the frame time and the next frame id (zero after the control reset, then
counting modulo 256). The window is open while fewer than ``STROBE_WINDOW``
ticks have passed since the frame time. A strobe of another camera inside the
window joins the frame with its own stamp. A second strobe of a camera that
has already joined is counted and ignored. Strobes of several cameras in one
cycle are handled together, and if they open a frame they all join it.

The frame event is queued at the first strobe. When the window closes, a
frame report follows with the camera mask, the duplicate count and the four
strobe times (zero for a camera that did not strobe). A strobe in the cycle
in which a window closes opens the next frame. With the default window of
100,000 ticks a frame at 30 Hz closes 2 ms after its first strobe.

Event stream
------------

Samples, frame events and frame reports enter the core through one
``async_fifo`` (WIDTH 36, ADDR_BITS 4) as records of 36-bit words. Bit 35 is
set on the first word of a record only. The first word carries the record
kind in bits 34:32 and the high 16 bits of the record's stamp in 31:16. The
second word carries the stamp's low 32 bits. Later words have bits 35:32
zero.

.. table:: Event records

   ======  =============  ====  ===============================================
   Kind    Record         Word  Content
   ======  =============  ====  ===============================================
   1       sample         0     sample number 15:0 (from zero after the
                                control reset, modulo 65536)
                          1     data-ready stamp 31:0
                          2     temperature 31:16, gyro x 15:0
                          3     gyro y 31:16, gyro z 15:0
                          4     accel x 31:16, accel y 15:0
                          5     accel z 31:16, bit 0 missed flag
   2       frame event    0     frame id 15:8
                          1     frame time 31:0
                          2     ``PIXEL_WEIGHT`` 35:32 in 3:0
                          3     ``PIXEL_WEIGHT`` 31:0
                          4     ``UPDATE_DMIN`` 35:32 in 3:0
                          5     ``UPDATE_DMIN`` 31:0
   3       frame report   0     frame id 15:8, camera mask 7:4, duplicates
                                3:0 (saturating at 15)
                          1     window close stamp 31:0
                          2+2c  strobe time of camera c, bits 47:32 in 15:0
                          3+2c  strobe time of camera c, bits 31:0
   ======  =============  ====  ===============================================

The sample values are the IMU's raw signed counts. The frame event is the one
record that closes the running Φ/Q pair. The report carries what the frame
announcement needs and does not affect the filter.

Order
~~~~~

Each kind has a one-record holding register in front of the FIFO writer.
When the writer is free it takes the held record with the lowest stamp, and
on equal stamps the sample first, then the report, then the frame event. A
frame event or report stamped at or after the start of the SPI burst in
progress waits until that burst's sample is held, because the sample is
stamped at data-ready but complete only 726 cycles later. Stamps along the
stream therefore never decrease. For example, a strobe 1 µs after data-ready
gives the sample record (stamped at data-ready) about 13.5 µs after the strobe
and the frame event right behind it.

A record that arrives while its holding register is still full is dropped and
counted. While the FIFO flushes (a core reset), every held record, the record
being written and every record that arrives are dropped and counted, so the
first record that the core sees after its reset is complete and new.

RX clock monitor
----------------

The top level divides the raw rx clock (the CLKDIVF output, outside every
reset) by 16 and passes the 6.25 MHz square wave to ``rx_clock_div16``. It is
synchronized by two flops, and any change of level counts as an edge. Each
level lasts four control cycles, so no edge is missed.

.. table:: Clock monitor

   ==========  =============================  =======================
   Decision    Rule                           Time
   ==========  =============================  =======================
   clock lost  no edge for 64 control cycles  1.28 µs (8 periods)
   clock good  8,192 control cycles without   163.84 µs
               a loss
   ==========  =============================  =======================

``rx_reset`` is high from the control reset until the clock is good, and
again from every loss until the clock is good once more. The rx logic then
relocks on the idle stream without any other reset. ``link_up`` (and
``STATUS`` bit 0) is high when the clock is good, ``rx_reset`` is low and the
synchronized ``locked`` of the receiver is high. The core takes ``link_up``
through a two-flop synchronizer for the inertial-only pose flag.

Ports
-----

.. table:: Ports of ctrl_top (control clock)

   ====================  ====  ====  ==========================================
   Port                  Dir   Bits  Meaning
   ====================  ====  ====  ==========================================
   clk                   in    1     control clock, 50 MHz
   rst                   in    1     synchronous reset, active high
   reg_req               in    1     register exchange from msg_dispatch
   reg_tag               in    8
   reg_operation         in    8
   reg_address           in    16
   reg_wdata             in    32
   reg_ack               out   1
   reg_rsp_tag           out   8
   reg_rsp_status        out   8
   reg_rsp_address       out   16
   reg_rsp_data          out   32
   rx_locked             in    1     ``locked`` of link_rx, asynchronous
   core_status           in    3     bit 0 inertial-only, bit 1 saturation,
                                     bit 2 filter running (``STATUS`` bits
                                     1 to 3), asynchronous
   rx_count_gray         in    112   link_rx counters
   dispatch_count_gray   in    32    msg_dispatch counters
   tx_count_gray         in    32    link_tx counters
   core_count_gray       in    96    core counters 0x012C to 0x0140, lowest
                                     address in bits 15:0
   imu_sclk              out   1     SPI clock
   imu_cs_n              out   1     SPI chip select
   imu_mosi              out   1     SPI data to the IMU
   imu_miso              in    1     SPI data from the IMU
   imu_drdy              in    1     data ready, asynchronous
   cam_strobe            in    4     camera strobes, asynchronous
   rx_clock_div16        in    1     rx clock divided by 16, asynchronous
   event_valid           out   1     write side of the ctrl-to-core FIFO
   event_ready           in    1
   event_data            out   36
   event_flush           in    1
   link_up               out   1     rx clock good and receiver locked
   rx_reset              out   1     hold the rx domain in reset
   core_reset            out   1     reset pulse for the core domain
   hram_reset            out   1     reset pulse for the hram domain
   tx_reset              out   1     reset pulse for the tx domain
   log_enable            out   1     level for the log writer
   dump_toggle           out   1     toggles once per dump start
   ====================  ====  ====  ==========================================

The reset outputs are registered levels. The top level ORs each with the
power-on reset into the asynchronous input of that domain's reset
synchronizer.

Out-of-context result
---------------------

``ctrl_top`` was run alone through the project's out-of-context flow (``make
ooc UNIT=control``): ``synth_ecp5``, then ``nextpnr-ecp5 --out-of-context
--85k --package CABGA381 --speed 8`` on seed 1 at 67 MHz, a third above its
clock. It uses no EBR. About a quarter of its flip-flops are the two-flop
synchronizers of the 17 Gray counters.

.. table:: Control domain alone, grade 8

   ========  ====  ====  ===  ==========  ==========
   Unit      LUT4  FF    EBR  Asked       Achieved
   ========  ====  ====  ===  ==========  ==========
   ctrl_top  2220  2450  0    67 MHz      131.9 MHz
   ========  ====  ====  ===  ==========  ==========
