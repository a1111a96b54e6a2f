Four small faults: staged parameter words, a sample behind a frame report, a double missed-batch count, a status bit into a synchronizer
=======================================================================================================================================

Purpose
-------

Show each fault with a test that fails before its mend, and check the
mends.

Commit
------

Before: 3da52cc with the new tests and no RTL change. After: the commit that
carries this record, in ``make test``. Commands::

    make tb-ctrl
    make tb-imu
    make tb-core-cases
    make tb-top
    make sync-inputs

Result
------

Before the mends::

    tb-ctrl: PIXEL_WEIGHT low 13579bdf after the default high word, expected 87424000
    tb-ctrl: PIXEL_WEIGHT low xxxxxxxx after its high word alone, expected 87424000
    tb-imu: FAIL latency sample_behind_frame_report_0: 1 of 3 poses over 400 cycles, worst 6321
    tb-imu: FAIL latency sample_behind_frame_report_1800: 1 of 3 poses over 400 cycles, worst 4521
    tb-top: BATCHES_MISSED 4 after the next frame, 1 before the batch, expected 3
    tb-core-cases, batch_held_over_two_frames, re-arm blocks removed: counter missed: expected 56 got 57
    sync-inputs: control.status_sync_bits.data_in[1]: driven by $logic_or ... net core_status[0], core.inertial_only

After: ``tb-ctrl`` 29 passed, ``tb-imu`` 32 passed with the two new cases at
382 and 372 cycles of 400, ``batch_held_over_two_frames`` passes with 56,
and ``sync-inputs`` passes on 42 synchronizers and 401 input bits. The
``tb-core-cases`` line was taken on the mended code with the two re-arm
blocks removed from a copy, because the case was written after the
crossing change below.

Cause and fix
-------------

``ctrl_regs`` kept the staged low words of ``PIXEL_WEIGHT`` and
``UPDATE_DMIN`` out of its reset. They now reset to the defaults' low words.

``imu_prop`` took frame report and stray words only from idle, so a report
ahead of a sample blocked it for the rest of a frame event's jobs (about
4,400 core cycles with a 50 µs strobe window). It now takes and drops them
during the jobs as well, and the sample behind them nests at once.

``frame_sequencer`` re-armed ``close_request`` in the cycle that took it
and in S_CLOSE, where ``open_valid`` was still set, so one frame was closed
twice and ``batch_missed`` pulsed twice. Neither re-arm can now fire while
the open frame is being closed.

``inertial_only`` was formed from three core flops and went straight into a
two-flop synchronizer of the control domain. The core now registers it
before the crossing.

The top-level cut-batch cases reached the double count because the
dispatcher held a cut batch open until the host clock returned. Since the
crossings' lone resets are announced (``runs/crossing-notice-1``), the loss
of the host clock flushes the core's side of the message FIFO at once, the
batch is cut before the outage's strobe, and these cases no longer reach the
fault. Their expected counts follow the new order (one more missed frame
after the relock with one strobe in the outage), and the core-level case
``batch_held_over_two_frames`` now shows the fault: the header of a batch of
frame k arrives, its entries are held back, and frame events k + 1 and
k + 2 follow 40,000 cycles apart, so k is closed while k + 2 waits.

Not checked
-----------

A report that waits behind a busy frame announcement (``announce_busy``)
still holds the samples behind it while the frame FIFO stays full. The
re-arm by a frame event (``open_valid && !open_started && !open_available``)
is blocked as well, but no test reaches it: removing that block alone left
``tb-core-cases`` passing.
