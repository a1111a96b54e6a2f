Clock and reset plan
====================

Every clock of the engine comes from the 25 MHz oscillator through two PLLs,
except the link receive clock, which the host forwards with its data and
which drifts against the oscillator. PLL A makes the link transmit and
HyperRAM clocks, PLL B the filter core and control clocks. The link runs its
pins on 200 MHz edge clocks and its logic on the 100 MHz clocks that the edge
clock dividers make. Six clock domains carry logic: core, ctrl, tx, rx, hram
and, for one I/O register only, hram_q.

Clocks
------

The clock names are the net names in ``msckf_top`` and in the constraint
file.

.. table:: Clocks

   ==============  ==========  ==========  ===================================  ===============================
   Clock           Grade 8     Grade 7     Source                               Used by
   ==============  ==========  ==========  ===================================  ===============================
   clk_osc         25 MHz      25 MHz      pin A6                               both PLLs
   clk_core        90 MHz      75 MHz      PLL B CLKOP                          filter units, dispatcher
   clk_ctrl        50 MHz      50 MHz      PLL B CLKOS                          registers, SPI, timestamps
   clk_tx_edge     200 MHz     200 MHz     PLL A CLKOP, bank 7 ECLK1            TX data ODDRX2F
   clk_tx_edge_90  200 MHz     200 MHz     PLL A CLKOS at 90°, bank 7 ECLK0     TX clock ODDRX2F
   clk_tx          100 MHz     100 MHz     CLKDIV_L1 of bank 7 ECLK1            ``link_tx``, TX FIFO read sides
   clk_rx_edge     200 MHz     200 MHz     pin G2 (PCLKT6_1), bank 6 ECLK0      RX IDDRX2F
   clk_rx          100 MHz     100 MHz     CLKDIV_L0 of bank 6 ECLK0            ``link_rx``, RX FIFO write side
   clk_hram        100 MHz     100 MHz     PLL A CLKOS2                         HyperRAM controller and I/O
   clk_hram_q      100 MHz     100 MHz     PLL A CLKOS3 at 90°                  HyperRAM CK register only
   ==============  ==========  ==========  ===================================  ===============================

PLL settings
~~~~~~~~~~~~

PLL A runs its VCO at 600 MHz and gives 200, 200 at 90°, 100 and 100 at 90°.
Its dividers are exactly the output of ``ecppll -i 25 -o 200 --clkout1 200
--phase1 90 --clkout2 100 --clkout3 100 --phase3 90``. A phase step of one
CPHASE is one VCO period (1.667 ns) and one FPHASE an eighth of it, so the
90° of a 200 MHz clock (1.25 ns) is FPHASE 6 and the 90° of a 100 MHz clock
(2.5 ns) is one CPHASE and four FPHASE more than CLKOS2.

PLL B needs 90 MHz and exactly 50 MHz, because the timestamps count 20 ns
ticks. ``ecppll -i 25 -o 90 --clkout1 50`` chooses a 630 MHz VCO and then
offers only 52.5 MHz on CLKOS, and its ``--feedback_clkout`` option gives
a feedback divider that does not match the chosen path. We therefore set
PLL B by hand from the divider that ecppll found for CLKOP alone (CLKI_DIV 5,
CLKFB_DIV 18, phase detector at 5 MHz) with a 450 MHz VCO, so that CLKOP
divides by 5 and CLKOS by 9. For grade 7 ecppll gives an exact answer with a
600 MHz VCO (``ecppll -i 25 -o 75 --clkout1 50``). All three sets lie inside
the VCO range of 400 to 800 MHz and above the 3.125 MHz phase detector
minimum. nextpnr derives the same output periods from these dividers, and
the primitive testbench measures them in simulation.

.. table:: PLL dividers

   ==========  ====  =====  ===  =====  =====  ======  ======  =======  =======
   PLL         CLKI  CLKFB  VCO  CLKOP  CLKOS  CLKOS2  CLKOS3  CPHASE   FPHASE
   ==========  ====  =====  ===  =====  =====  ======  ======  =======  =======
   A           1     8      600  3      3      6       6       1/1/1/2  0/6/0/4
   B, grade 8  5     18     450  5      9      .       .       2/2      0/0
   B, grade 7  1     3      600  8      12     .       .       4/4      0/0
   ==========  ====  =====  ===  =====  =====  ======  ======  =======  =======

The divider columns give CLKI_DIV, CLKFB_DIV and the output dividers, the VCO
is in MHz, and CPHASE and FPHASE list CLKOP, CLKOS, CLKOS2 and CLKOS3 in that
order.

Both PLLs feed back from CLKOP, so CLKOP is in phase with the oscillator.
The grade is chosen by the ``CORE_MHZ`` parameter of ``msckf_top`` (90 or
75), which selects PLL B's dividers and nothing else.

Edge clocks and gearing
~~~~~~~~~~~~~~~~~~~~~~~

Each link direction has its clock and both data pairs in one bank, so one
edge clock reaches all three pins. In transmit, two ODDRX2F send the data on
edge clock 1 of bank 7, and a third ODDRX2F sends a constant 1010 pattern on
edge clock 0, which carries the 90° copy of the same 200 MHz. The forwarded
clock therefore changes 1.25 ns, half a bit, after the data, and the host
samples in the middle of the eye. That third ODDRX2F takes its SCLK from the
data divider, which is harmless because its data never change.

In receive, the host's clock enters on the primary clock pin G2 and drives
edge clock 0 of bank 6 through an ECLKSYNCB. The data pass a DELAYG in
ECLK_CENTERED mode, which delays them by about the insertion delay of the
edge clock, and two IDDRX2F deliver one nibble per pair and rx cycle. The
link receiver finds the byte boundary among the four bit rotations, so no
ALIGNWD is used.

Which edge clock carries which signal is fixed by the two dividers on the
left side: CLKDIV_L0 takes only edge clock 0 of bank 6 or 7, and CLKDIV_L1
only edge clock 1. nextpnr hands out a bank's edge clocks in order of first
use, so the receive clock, the only one in bank 6, becomes ECLK0 and uses
CLKDIV_L0, and transmit data must then take ECLK1 of bank 7 with CLKDIV_L1.
With the instance names in ``link_phy_tx`` the clock gearing is met first
and takes ECLK0. The place and route log confirms the assignment. When we
swapped the order in a trial, packing failed with
``failed to route bank 6 ECLK0 to X0/Y46/CLKDIV0.CLKI``.

An edge clock and its divider must start together, or the divided clock can
come up in either phase of the edge clock and the gearing transfers at the
wrong point. ``edge_clock_start`` runs the start-up from the control domain:
stop the edge clock (ECLKSYNCB STOP), reset the divider and the gearing,
release that reset while the edge clock is stopped, and restart the edge
clock. Each step lasts 8 control cycles (160 ns). The transmit sequence
starts when PLL A reports lock. The receive sequence starts when the control
unit's clock monitor reports that the host clock runs. Until then the
receive edge clock and divider run freely, because the monitor watches the
divided clock and would never see the host clock come back through a stopped
edge clock. The whole receive sequence stops the clock for 24 control cycles
(three steps of eight), well inside the monitor's 64-cycle loss limit.

HyperRAM clock
~~~~~~~~~~~~~~

DQ and RWDS leave through ODDRX1F on clk_hram, the first byte of a cycle
while clk_hram is high. CK leaves through an ODDRX1F on clk_hram_q with D0
equal to the CK enable and D1 zero, so CK is high in the first half of every
enabled clk_hram_q cycle. Its edges fall 2.5 ns after the data edges, in the
middle of each 5 ns byte. The controller presents the CK enable and the data
of one cycle together, and both reach the pins in the same clk_hram cycle.
Read data return through a DELAYF and an IDDRX1F on clk_hram, and the
controller steps the DELAYF to calibrate the capture point.

Clock crossings
---------------

Every crossing is listed here and, machine-readable, in
``flow/crossings.tsv``, which names the first flop of each synchronizer and
the bound on its routed delay. The report checker compares those bounds with
the delays in nextpnr's routed report. nextpnr ignores false paths, so no
crossing relies on one.

.. table:: Crossings

   ============  =========  =======================================  =================  ==========================
   From          To         Traffic                                  Method             Instance
   ============  =========  =======================================  =================  ==========================
   rx            core       checked messages                         FIFO, Gray         ``rx_to_core_fifo``
   core          tx         poses                                    FIFO, Gray         ``pose_fifo``
   core          tx         frame announcements                      FIFO, Gray         ``frame_fifo``
   core          tx         register responses                       FIFO, Gray         ``response_fifo``
   hram          tx         log data and log status                  FIFO, Gray         ``log_fifo``
   ctrl          core       IMU samples and frame events             FIFO, Gray         ``ctrl_to_core_fifo``
   core          hram       log records                              FIFO, Gray         ``core_to_hram_fifo``
   core, ctrl    ctrl,      register request and response            four-phase, data   ``dispatch``,
                 core                                                held               ``control.regs``
   rx, core, tx  ctrl       event counters                           Gray counters      ``control.count_sync``
   rx, core      ctrl       rx locked, core status                   two-flop           ``control.status_sync_bits``
   ctrl          core       link up                                  two-flop           ``core.link_sync``
   rx            ctrl       divide-by-16 of clk_rx                   two-flop           ``control.monitor``
   ctrl          hram       log enable, dump toggle                  two-flop           ``hram.control_sync``
   pins          ctrl       data ready, strobes                      two-flop           ``control.spi``,
                                                                                        ``control.strobes``
   PLL A         ctrl       lock                                     two-flop           ``pll_a_lock_to_ctrl``
   any           any        reset assertion and release              reset_sync         ``*_reset_sync``
   ctrl          core, tx,  lone reset notices                       two-flop           ``reset_notice_to_*``
                 hram, rx
   ctrl          tx_edge,   ECLKSYNCB stop, divider and gearing      sequenced, static  ``*_edge_start``
                 rx_edge    reset
   hram          hram_q     CK enable                                falling edge       ``hram_io.ck_gear``
   ============  =========  =======================================  =================  ==========================

Each FIFO instance contains four crossings: the write pointer into the read
domain, the read pointer back, and the two flags of the flush handshake.

Delay bounds
~~~~~~~~~~~~

nextpnr reports a crossing path as launch clock-to-out, routing and the
capture setup, without the two clocks' insertion delays. We keep a margin of
1.0 ns below each window for what the report leaves out: the skew of the
launching flops on their clock tree (up to 0.3 ns, assumed), the skew of the
capturing flops on theirs (up to 0.3 ns, assumed) and the setup and hold
window of the capture flop (0.3 ns, assumed), 0.9 ns in all.

Gray pointers and Gray counters. A destination samples a pointer correctly as
long as the bits of one pointer value arrive within one source clock period
of each other, so that it never sees a bit of a value older than the one
before the current value. The skew between the bits is at most the largest
bit delay, so we bound every Gray bit below the source period less the
margin. We take the smaller of the source and destination periods, which
also holds every pointer to one destination cycle of latency and keeps the
order with the flush flags below. For example rx to core at grade 8 gives
min(10.0, 11.1) − 1.0 = 9.0 ns, and ctrl to core gives
min(20.0, 11.1) − 1.0 = 10.1 ns (12.3 ns at grade 7).

Two-flop flags. A level passed through a two-flop synchronizer has no
partner bits, so its bound only keeps the first flop close to the source and
the latency to one destination cycle: destination period less the margin,
9.0 ns into a 100 MHz domain, 10.1 ns into core and 19.0 ns into ctrl. The
reset releases of ``reset_sync`` are bounded the same way, and so are the
pin inputs into ctrl.

Held data. The register request and response words are loaded before their
request or acknowledge flag changes and stay unchanged until the flag has
crossed and been answered. The far side reads them at least two of its own
cycles after the flag's first flop, so their bound is twice the destination
period less the margin (39.0 ns into ctrl, 21.2 ns into core).

Sequenced controls. The ECLKSYNCB stop and the divider and gearing reset
change only while the edge clock is stopped or its logic is held, and each
stays put for 8 control cycles. We still bound them, so they remain short and
predictable: the paths to ECLKSYNCB and CLKDIVF, which nextpnr leaves
unclocked, by one control period less the margin (19.0 ns), and the gearing
reset, which nextpnr times into clk_tx or clk_rx, by that clock's period less
the margin (9.0 ns).

The HyperRAM CK enable. The CK enable is launched on the falling edge of
clk_hram, at 5.0 ns in a cycle that starts at 0. clk_hram_q rises at 2.5 ns
and 12.5 ns, so the enable has 12.5 − 5.0 = 7.5 ns of setup to the ODDRX1F
and is launched 2.5 ns after the clk_hram_q edge before it, which is its hold
margin. With the 1.0 ns margin the setup bound is 6.5 ns, and the hold check
asks for a delay of at least −2.5 + 1.0 = −1.5 ns, which any real path meets.
A rising-edge launch would give either 2.5 ns of setup or, one cycle later, a
hold requirement of 2.5 ns, and both are worse. Both PLL outputs come from
one VCO, so the 2.5 ns phase between them does not drift.

Resets
------

Three conditions reset everything: the board reset pin, either PLL out of
lock, and power-up. The flops power up in their reset state (every
synchronizer and ``reset_sync`` chain has an initial value), and
``system_reset`` is the OR of ``!reset_n`` and both PLL lock outputs. It
asserts every domain's reset at once, without a clock, and each domain leaves
reset on the third rising edge of its own clock after the cause is gone. The
core domain leaves it on the 64th edge instead, because its delay lines of
valid bits (up to about 40 deep, behind the reciprocals) have no reset of
their own and are cleared by the idle inputs they see during the reset. They
must be empty when the units start. While they drain, the reset gates off
every memory write that they carry, except into scratch words that are
written again before they are read. Valid and last bits that shift only
inside one phase of a unit, such as the stages of the covariance unit's sync
output stream, are cleared on entry to that phase. Every other control
register uses its domain's reset synchronously or is loaded when its state
is entered, and data registers have no reset.

.. table:: Reset sources of each domain

   ======  ===========================================================  ===========================
   Domain  Reset input of its ``reset_sync``                            Lone reset
   ======  ===========================================================  ===========================
   ctrl    ``system_reset``                                             none
   core    ``system_reset``, CONTROL bit 0 after the lead               register request
   hram    ``system_reset``, CONTROL bit 1 after the lead               register request
   tx      ``system_reset``, CONTROL bit 2 after the lead, TX edge      register request
           start not finished
   rx      ``system_reset``, RX edge start not finished                 loss of the host clock
   hram_q  none, it holds only the CK ODDRX1F fed from hram             .
   ======  ===========================================================  ===========================

A CONTROL write that asks for a reset is answered first. The control unit
queues the response and waits 1,024 control cycles (20.5 µs) before it
asserts the request for 64 control cycles, so the response has left the
response FIFO even behind a full 510-byte frame (5.1 µs). The request is
announced to the crossings 8 control cycles before it reaches the domain's
``reset_sync`` (see the flush of a crossing below). A repeated request tag
is answered from the kept response and does not reset again.

The rx domain. The control unit declares the host clock lost after 64
control cycles without an edge of the divided rx clock, and running again
after 8,192 control cycles (164 µs) of steady edges. The loss is announced
like a CONTROL reset. The rx domain's reset follows the notice by 9 control
cycles (the lead and one cycle of the receive edge start) and lasts until the
clock has run that long and the receive edge start has finished (40 control
cycles more). The word aligner then relocks on the idle stream.

Flush of a crossing
~~~~~~~~~~~~~~~~~~~

A lone reset must not leave the other side of a FIFO with a pointer that no
longer matches. Resetting only one side's Gray pointer would make the other
side see stale entries as valid. Every ``async_fifo`` therefore runs a flush
handshake (``flush_control``) whenever either side is in reset or halted, and
both sides leave it together. ``handshake_sync``, a one-word crossing of the
common blocks, runs the same handshake, but ``msckf_top`` does not instantiate
it: the register exchange is the four-phase handshake of ``msg_dispatch`` and
``ctrl_regs``. The handshake runs as follows:

1. The write side raises ``request`` while it is in reset, while
   ``wr_halt`` is high or while it sees the read side's hold flag, which the
   read side raises in reset and while ``rd_halt`` is high. From then on the
   write side ignores the read pointer.
2. The read side sees ``request``, clears its pointer and output words, and
   raises ``acknowledge``. From then on it ignores the write pointer.
3. The write side sees ``acknowledge`` and clears its own pointer.
4. When neither side is in reset or halted any more and the write pointer
   reads zero, the write side drops ``request``. The cleared pointer was
   launched at least one write cycle earlier, so it arrives first.
5. The read side sees ``request`` drop and drops ``acknowledge``. It leaves
   the flush.
6. The write side sees ``acknowledge`` drop and leaves the flush.

A side clears its pointer only while the other side ignores it, so the
multi-bit jump to zero is never sampled. ``wr_flush`` and ``rd_flush`` are high
from the start of a side's own reset or halt or its first sight of the
partner's flag until its last step, and while they are high ``wr_ready`` and
``rd_valid`` are low. The first cycle after a reset ends is still inside the
flush. Words that were in the FIFO are lost, which is the intent of a reset.

The partner's flag arrives through a synchronizer, up to four cycles after
that side's reset has begun, too late to stop a transfer in those cycles.
Every lone reset is therefore announced, and the halt inputs stop the far
side of each crossing before the reset begins. The control unit's reset
outputs (CONTROL bits 0 to 2 and the loss of the host clock) are notices.
``msckf_top`` passes each notice through a two-flop synchronizer into the
clocks of the far sides, where it drives their halt inputs. The domain's
reset request is the notice delayed by 8 control cycles (160 ns). Every
notice lasts 64 control cycles or more, so it is still high when the reset
rises. A system reset needs no notice, because it sets every ``reset_sync``
at once.

.. table:: Halt inputs

   =====================  ==============================  ==============================
   Crossing               ``wr_halt``                     ``rd_halt``
   =====================  ==============================  ==============================
   ``rx_to_core_fifo``    core notice, in rx              rx notice, in core
   ``pose_fifo``,         tx notice, in core              core notice, in tx
   ``frame_fifo``,
   ``response_fifo``
   ``log_fifo``           tx notice, in hram              hram notice, in tx
   ``ctrl_to_core_fifo``  core notice, in ctrl            none
   ``core_to_hram_fifo``  hram notice, in core            core notice, in hram
   =====================  ==============================  ==============================

A notice arrives at the first flop of its synchronizer within the two-flop
bound, less than one far-side period, and reaches the far side's logic one
or two edges later, or three if the first flop resolves late. The far side
therefore accepts nothing from four of its periods after the notice on,
53 ns into core at grade 7 and 40 ns into a 100 MHz domain, well inside the
160 ns lead. So a port never accepts a word while the logic on either side is
in reset. The one exception is a far side whose clock stops, which only the
rx clock does without a system reset. If the host clock pauses for less than
the loss limit across a core reset's lead and returns while the core is in
reset, ``link_rx`` can still write at the first two rx edges, and the flush
drops those words.

Each side uses its flush to drop a partial message. ``link_tx`` ends a frame
whose source flushes with zero bytes for the rest of the length and an
inverted CRC, so the host drops it. The dispatcher in the core and the parsers
of the log writer discard a fragment and wait for the next message start.

What each lone reset does
~~~~~~~~~~~~~~~~~~~~~~~~~

.. table:: Lone resets

   ======  ======================================  ===============================================
   Domain  In the domain                           Seen by the other domains
   ======  ======================================  ===============================================
   core    Filter units return to idle, the        rx: ``rx_to_core_fifo`` flushes and
           dispatcher drops any message in         ``link_rx`` drops every message committed
           progress.                               before or during the flush. tx: sources 0 to
                                                   2 flush, a frame in progress from one of
                                                   them ends with zero bytes and an inverted CRC.
                                                   ctrl: ``ctrl_to_core_fifo`` flushes and the
                                                   event merge drops what it holds or has half
                                                   written. The register request is withdrawn.
                                                   hram: the log record FIFO flushes and the log
                                                   writer drops a partial record.
   hram    Log writer restarts, a dump in          tx: source 3 flushes, a log frame in progress
           progress ends with the abort status     ends with zero bytes and an inverted CRC, and
           once the flush is over.                 the abort status follows as a new message.
                                                   core: the log record FIFO flushes and the
                                                   core's writer drops a partial record.
   tx      ``link_tx`` sends idle bytes, a frame   core: sources 0 to 2 flush and their writers
           in progress is cut. The forwarded       drop a partial pose, frame announcement or
           clock keeps running, because the        response. hram: source 3 flushes and the log
           gearing is reset only with its          reader drops a partial message. The host sees
           divider.                                a cut frame fail its CRC.
   rx      ``link_rx`` loses alignment and         core: ``rx_to_core_fifo`` flushes from the
           relocks after the reset. The ring is    notice on and ends the flush once the rx
           cleared.                                clock runs again. The words still queued
                                                   are dropped, and the dispatcher drops a
                                                   partial message. ctrl: link down, counters
                                                   of the rx domain stop.
   ctrl    Only with every other domain.           .
   ======  ======================================  ===============================================

The other domains' sides flush from the notice on, 8 control cycles before
the reset itself.

What was checked
----------------

The testbench ``tb/common/tb_common.v`` runs ``async_fifo`` and
``handshake_sync`` between two unrelated clocks in three period pairs
(10.0/13.3 ns, 17.0/7.0 ns and 10.0/10.1 ns) with random stalls on both
sides. It resets each side alone in mid-traffic with both pointers away from
zero and words in flight, announcing the reset to the other side's halt input
one cycle ahead, resets both sides together in the same instant, offers a
transfer in the first cycle after every reset, and checks order, loss only
across a flush, the flush and ready rules above and that the FIFO fills. Then
a word is offered in every write cycle and the reader is always ready, with
the write and read clocks at 11.1 and 10.0 ns and the other way round, and
each side is reset alone twelve times for one to six of its cycles, at points
spread over the other side's clock period. A single transfer at either port
while the other side is in reset fails the testbench, and it prints how many
words were taken that way. It also checks ``reset_sync``.
``tb/common/tb_ecp5_models.v`` checks the PLL settings above and the gearing
of both link PHYs in a loopback. The simulation is zero-delay, so it cannot
show a multi-bit pointer being sampled in mid-change. That part rests on the
delay bounds and the report checker.

``make sync-inputs``, part of ``make test``, flattens ``msckf_top`` with every
``sync_bit`` kept as a cell and traces each bit of its ``data_in`` to its
driver, which must be a flip-flop, a pin, a constant or the lock output of a
PLL. A gate in front of the first flop could pass a glitch, for example while
two of its inputs change in one launch cycle.

The top level, with the units that exist so far (link receiver and
transmitter, dispatcher, control unit), was synthesized with Yosys and placed
and routed with nextpnr for the LFE5U-85F, CABGA381, grade 8, on seeds 1 and
2, and once more on seed 1 after a last change to the FIFO's full
comparison that gives the same logic. Inputs of units that are not yet in the
top level were tied to zero for these runs only. Every run met every clock,
and the bitstream of the last run packed. The table below is from that run.
nextpnr's report gives only the worst path of each pair of clocks, and we
compared those by hand with the bounds of ``flow/crossings.tsv`` for seed 1.
The ctrl row to edge clocks and pins covers the ECLKSYNCB stop and divider
reset paths, which nextpnr counts as paths to unclocked ends.

.. table:: Worst crossing path of each clock pair, seed 1

   ========  ==========  =====  ==============  ===========================
   From      To          ns     Tightest bound  Path
   ========  ==========  =====  ==============  ===========================
   pins      ctrl        3.99   19.0            ctrl reset release
   pins      core        3.08   10.1            core reset release
   pins      hram        7.13   9.0             hram reset release
   pins      rx          3.97   9.0             rx reset release
   pins      tx          3.35   9.0             tx reset release
   core      ctrl        6.99   10.1            register words held
   core      rx          1.17   9.0             Gray read pointer
   core      tx          0.94   9.0             flush request
   ctrl      core        2.74   10.1            core reset request
   ctrl      hram        4.14   9.0             hram reset request
   ctrl      rx          1.77   9.0             RX gearing reset
   ctrl      tx          2.44   9.0             tx reset, edge start ready
   ctrl      edge, pins  2.05   19.0            IMU chip select pin
   hram      tx          0.94   9.0             flush request
   rx        core        1.13   9.0             Gray write pointer
   rx        ctrl        1.39   9.0             Gray counter
   tx        core        1.06   9.0             Gray read pointer
   tx        ctrl        1.36   9.0             Gray counter
   tx        hram        1.59   9.0             flush acknowledge
   ========  ==========  =====  ==============  ===========================

The worst path of every pair is shorter than the tightest bound that
``flow/crossings.tsv`` gives for that pair, so every crossing path of seed 1
meets its bound. A checker over the report is still needed for later runs.
The CK enable of the HyperRAM was not exercised, because without the
controller its enable is constant and the flop was removed.
