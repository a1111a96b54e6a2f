Design review table
===================

The plan was reviewed against the requirements by working concrete cases
through it: rates, buffer depths, clock crossings, resources and pins. Each
row below is a fault that a case showed, with its severity, the change made
and the test or run that covers it. A test named here that does not exist yet
is listed in the README's known issues until it does.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The frame budget ran from batch arrival. With 9 QR lanes and 4 update
       lanes the engine needed 26.3 ms after the batch, so a host that takes
       12 ms from strobe to batch lands every update 5 ms into the next frame.
     - high
     - The deadline runs from the strobe, with 10 ms for the host (assumed)
       and 23.3 ms for the engine. Grade 8 uses 12 QR lanes and 6 update
       lanes, grade 7 14 and 8. Row 22 later cut grade 8 to 10 QR lanes.
     - Top-level full-load run, strobe to applied update with the host at
       10 ms, at 90 MHz and at 75 MHz (``full_load_frame``). Run at the
       core's ports at 90 MHz (``tb-core-full``, runs/full-load-1); 75 MHz
       and the top level are open
   * - 2
     - A single Φ/Q accumulator pair cannot be cut at the strobe. With a late
       batch, clone k got the covariance of a pose 5 ms later than its mean,
       and the sync read the pair while it was being rewritten.
     - high
     - A running pair is closed at the frame event with a partial step and
       moved to a held pair, and the sync reads only the held pair.
     - Top-level case ``batch_30ms_after_strobe``, checked bit-exactly
   * - 3
     - The update's IMU correction refers to the strobe time but was injected
       later without propagation, and a clone taken after that strobe never
       received it.
     - high
     - The correction is propagated (Φ_run Φ_held δx_I or Φ_run δx_I) and
       the pending clone is corrected by the pose rows of Φ_held δx_I. The
       accuracy reference applies each update at its strobe, with a float64
       model of the engine schedule beside it.
     - ``make accuracy`` on ten trajectories, and ``batch_30ms_after_strobe``
   * - 4
     - One finished-track buffer is overrun by legal batches (batch k at
       strobe + 29 ms, batch k + 1 at strobe + 38.3 ms, about 48 tracks of
       frame k still unread while the host reuses their slots).
     - high
     - Two finished-track buffers and one queued batch.
     - Top-level cases ``batches_0p5ms_apart`` and ``late_batch_after_relock``
   * - 5
     - A lost, cut or late batch never frees its slots, so a reused slot
       appends a new feature to the old one and triangulates a mixture.
     - high
     - A 4-bit slot generation in every observation and batch entry. A new
       generation clears the slot, a mismatched batch entry is dropped, the
       slots of cut tracks are cleared.
     - Murphi model of the link rules, and top-level case
       ``crc_dropped_batch_slot_reuse``
   * - 6
     - A lone core reset cleared only the core's Gray read pointer, so the rx
       side saw stale entries as valid, replayed old observations and the
       reset request, and the reset's response was lost.
     - high
     - A lone reset flushes both sides of every FIFO and handshake on its
       boundary, left by handshake. The reset response is queued before the
       reset, and a repeated tag is answered without being executed.
     - FIFO testbench resets in mid-traffic, top-level cases
       ``lone_reset_<domain>`` and ``repeated_reset_request``
   * - 7
     - The rx clock monitor was held in reset by its own verdict and never saw
       the clock return, and a 50 MHz toggle sampled at 50 MHz aliases.
     - medium
     - A divide-by-16 of the raw rx divided clock, outside every reset,
       counted in the control domain.
     - Top-level case ``rx_clock_stop_relock`` at ±200 ppm
   * - 8
     - A strobe 5 µs after data-ready was queued before the sample stamped at
       0 µs, so the core cut the propagation on stale rates and integrated a
       negative interval.
     - medium
     - Samples and frame events are merged in timestamp order in the control
       domain, and a frame event inside a burst waits for its sample.
     - Control testbench and top-level case ``strobe_1us_after_drdy``
   * - 9
     - The log snapshot and the next covariance pass both read the finished
       bank through one read port.
     - medium
     - The pass has priority and the snapshot waits.
     - Covariance unit testbench, top-level case ``snapshot_during_sync``
   * - 10
     - On the left side CLKDIV_L0 takes only edge clock 0 of banks 6 and 7,
       and CLKDIV_L1 only edge clock 1.
     - medium
     - The plan put RX on edge clock 1 of bank 6, but nextpnr gives a bank
       its edge clocks in order of first use, so RX, alone in bank 6, always
       gets edge clock 0. The assignment is mirrored: RX on edge clock 0 of
       bank 6 with CLKDIV_L0, TX data on edge clock 1 of bank 7 with
       CLKDIV_L1, and the shifted TX clock on edge clock 0 of bank 7.
     - Place and route of the top level, checked on the promotion lines of
       the nextpnr log
   * - 11
     - Every frame starts with d = 0, so the first row of a pivot sets the
       column scale. With x_k = 0.00001 then x_k = 3 the two-product update
       gives r̄' = 0.31 instead of 0.50, and the bit-exact model agrees with
       the RTL, so comparison cannot see it.
     - high
     - The fold uses r̄' = c̄ r̄ + s̄ x (three products, one more lane cycle)
       whenever c̄ < 1/2, decided from c̄'s exponent.
     - Model test ``small_first_pivot`` against float64, and the QR array
       testbench case of the same rows
   * - 12
     - Absolute position variance grows without bound. After about a
       kilometre every clone position variance is near 64 m², where a 27-bit
       fraction steps by 4.8e-7 m², while relative clone variances are near
       1e-8 m², so S can get a negative pivot.
     - high
     - Positions are held relative to an anchor clone, the oldest live one,
       which keeps its absolute error and is re-anchored at marginalization.
       Measurement columns of the anchor position are zero.
     - Kilometre model run of the absolute and the anchored forms, and the
       anchor-equivalence test of the float64 schedule model
   * - 13
     - A lone reset flushes a FIFO in mid-message. TX then waits inside a
       log frame for bytes that never come and every pose waits behind it,
       and on receive the core takes new messages as the rest of an old batch.
     - high
     - Every flush aborts the partner's partial message. TX ends the frame
       with zero bytes and an inverted CRC, and the core and log parsers
       discard the fragment and wait for a message start.
     - FIFO testbench flush cases, link testbench ``tx_flush_mid_frame``,
       top-level ``lone_reset_hram_during_dump``
   * - 14
     - Crossings checked against the destination period pass paths that
       fail. At grade 7 a Gray bit of the rx to core pointer can take 13 ns
       against a 10 ns source period, so the core reads an unwritten entry.
       The CK enable from hram to hram_q was not listed and has 2.5 ns.
     - high
     - Gray-bit skew is bounded below the source period. The hram to hram_q
       enable is launched on hram's falling edge and checked against 7.5 ns
       with hold.
     - Crossing check of the routed delays in ``make pnr``
   * - 15
     - The plan did not say how four camera strobes form one frame, so a
       second strobe could overwrite the held pair or close the frame, and a
       count of four regroups every later frame after one missed exposure.
     - high
     - The first strobe after a quiet window defines the frame and its time,
       others join within the window, missing cameras are flagged, and only
       the frame event closes pairs and frames.
     - Control testbench cases ``strobe_group`` and ``strobe_missing_camera``
   * - 16
     - After a late batch (applied at about 44 ms) the next frame's clone is
       still pending, so its observations, which reach the engine by 43.3 ms,
       were dropped as having no live clone.
     - high
     - A frame is live from its frame event. Observations are stored by frame
       id and translated to clone slots when the batch starts processing.
     - Murphi model of the track-store pipeline and top-level case
       ``late_batch_next_frame_observations``
   * - 17
     - The protocol model of the link rules wrapped a 4-bit generation: a
       stale observation of a slot survives while its frame is live, and up
       to 17 frames are live, so an old feature's observation joined a new
       track of the same generation value.
     - high
     - The slot generation has 5 bits, carried in the low bits of the
       generation byte, and the host starts at most one new track in a slot
       in one frame.
     - ``make model`` (link_rules), top-level case ``generation_wrap``
   * - 18
     - The protocol model showed that a core reset flushes the core-to-TX
       FIFO and with it the reset request's own response.
     - medium
     - A core reset asserts only after the TX unit has taken the response out
       of the FIFO. The control unit now waits a fixed 20.48 µs instead,
       which is listed as a known issue.
     - ``make model`` (link_rules), control testbench
       ``repeated_reset_request``
   * - 19
     - The track-store pipeline model found that an append that reads the
       slot state while an earlier append or the batch copy of the same slot
       is in flight stores against stale state, and that the copy's slot
       clear can be lost against an append's write.
     - high
     - The stalls of the track store pipeline section of the engine
       specification, with a pending bit per slot and a slot walk that clears
       the slots of a freed frame.
     - ``make model`` (track_pipeline), top-level cases of the protocol
       models document
   * - 20
     - On a full-size model frame a row that had passed a pivot of rounding
       size carried δ ≈ 5e-38 and x_k ≈ 5e20. The fold formed x_k² first,
       which saturated, although δx_k² was only 1.3e4.
     - high
     - The vectoring forms t = δ x_k first, and takes d' from rmul(c_x, t)
       and s̄ from mul(t, g). The latency is unchanged.
     - Model test and QR array testbench frame with a small-δ row
   * - 21
     - The measurement cannot see a common rotation of all clones. With the
       clone columns in state order (orientation first) the three dependent
       pivots fell in mid-row, rows were absorbed into pivots of rounding
       size, and the float64 model of the scaled fold moved the correction by
       up to 4.6 % on a full-load frame and by more on sparse start-up frames.
     - high
     - A row record puts each clone's position columns before its
       orientation columns, so the dependent pivots are the orientation
       columns of the last observed slot, after which nothing informative
       follows, and the covariance unit maps factor column k to its state
       index. The map is not yet built in the covariance unit's RTL, which
       is listed as a known issue.
     - Float64 scaled-fold comparison on full-load and start-up frames
       (the pivot-order run record), and ``make accuracy``
   * - 22
     - With 12 QR lanes the whole filter needs 92,763 logic cells after
       synthesis and packing, against the 83,640 of the LFE5U-85F
       (runs/synth-whole-1), so it cannot be placed. A lane takes about
       2,900 logic cells (two fp36 adders, two coefficient multipliers and
       four 36-bit delay lines), and the array about 34,400 against the
       requirements' estimate of 15,000 LUTs.
     - high
     - Grade 8 uses 10 QR lanes. A dense row then takes 529 lane groups
       instead of 419, because the last of ten groups holds six columns, so
       a dense full-load frame takes 1.50 M cycles (16.6 ms) instead of
       1.19 M. The delay lines moved into block RAM and flip-flops, and
       adders of up to 8 bits into LUTs. Grade 7 cannot widen the array on
       this device, so its frame budget stays open.
     - ``tb-qr`` at 10, 11, 12 and 14 lanes, the full-load run at the core's
       ports (runs/full-load-2) and synthesis and packing
       (runs/synth-whole-2)
