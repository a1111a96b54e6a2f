Tracking engine specification
=============================

The engine is a multi-state constraint Kalman filter on an LFE5U-85F in
CABGA381. Its error state has 15 IMU terms and 16 clone slots of 6 terms,
111 in all. Every IMU sample at 1 kHz propagates the mean and produces a pose
for the display. Once a frame (30 Hz) the four camera strobes add a clone of
the IMU pose, the host sends the finished feature tracks, and the engine
triangulates them, builds and projects their residuals, folds the projected
rows into a QR factor and updates the state and covariance. The oldest clone
is then marginalized.

This document gives the filter, its schedule, the number format and the
interfaces between units. The ports, link messages and registers seen from
outside are in the interface specification (doc/interface.rst), the clocks
and resets in the clock and reset plan (doc/clock_reset.rst) and the pins in
the pin and bank plan (doc/pinout.rst). Each unit has a section of its own
under doc/units/.

State and conventions
---------------------

Orientation is a Hamilton quaternion q = [w, x, y, z] that rotates the body
frame into the world frame. Gravity in the world frame is (0, 0, -9.81) m/s².
The IMU measures w_m = w + b_g + n_g and a_m = R_wbᵀ(a_w − g) + b_a + n_a.
The orientation error is a small rotation in the world frame,
R_true = Exp(δθ) R_est. Positions and velocities are in the world frame and
their errors are additive.

.. table:: Error state layout

   =========  ==========================================  ==================
   Index      Term                                        Size
   =========  ==========================================  ==================
   0-2        orientation δθ                              3
   3-5        gyro bias δb_g                              3
   6-8        velocity δv                                 3
   9-11       accelerometer bias δb_a                     3
   12-14      IMU position δp (anchor-relative)           3
   15+6s      clone slot s orientation δθ_s, s = 0..15    3
   18+6s      clone slot s position δp_s (anchor-rel.)    3
   =========  ==========================================  ==================

Clone slots are physical slots. A new clone takes the slot that the last
marginalization freed, so slot numbers rotate and the oldest clone is found by
frame id, not by slot number. Timestamps are 48-bit counts of the 50 MHz
control clock (20 ns), which wrap after 65 days.

Anchor-relative positions
~~~~~~~~~~~~~~~~~~~~~~~~~

Absolute position is unobservable, so its variance grows without bound while
the clones stay well known relative to each other. After a long walk every
position variance is near the same large value, and a 27-bit fraction can no
longer hold their differences. We therefore hold every position error relative
to the anchor, which is the oldest live clone. The anchor's own position error
stays absolute. With x̃ the stored error and a the anchor slot,

* x̃_p = δp_p − δp_a for the IMU position and every clone position except the
  anchor's, and x̃_a = δp_a;
* every other term is unchanged.

The measurement does not depend on a common translation, so the anchor's
three position columns of the measurement Jacobian are zero and the builder
writes them as zero. The IMU transition is unchanged by the transform because
the clone positions do not move between samples. A correction is turned back
into absolute terms by adding the anchor's δp to every other position
correction before injection.

When the anchor is marginalized, the covariance is re-anchored to the next
oldest clone b in the same pass. For each axis, every relative position
x̃_p (p ≠ a, b) becomes x̃_p − x̃_b, and x̃_b becomes x̃_b + x̃_a. The anchor
slot is then freed. The first clone after a reset becomes the anchor, and the
IMU position is made relative to it in the augmentation pass. The exact
operation order is in the covariance unit section.

Number format
-------------

Covariance, state, Jacobian, residual and factor words use one 36-bit
floating format (fp36).

=========  ========  =============================================
Bits       Field     Meaning
=========  ========  =============================================
35         s         sign
34:27      e         exponent, bias 127
26:0       f         fraction, hidden leading one
=========  ========  =============================================

A word with 1 ≤ e ≤ 254 has the value (−1)^s (1 + f·2⁻²⁷) 2^(e−127). A word
with e = 0 is zero whatever its other bits, and every zero that an operation
produces is written as all zeros (there is no negative zero). The exponent
255 is never produced. A unit that reads it treats it as the largest finite
magnitude of that sign.

Every operation computes its exact result and rounds it once to a 28-bit
significand, to nearest with ties to even. The exponent range is applied after
rounding:

* a rounded magnitude of 2¹²⁸ or more saturates to the largest finite
  magnitude (e = 254, f all ones) with the exact result's sign, and sets the
  unit's sticky saturation flag;
* a rounded magnitude below 2⁻¹²⁶ flushes to zero and sets no flag.

.. table:: Operations

   ============  ===========================================================
   Operation     Result
   ============  ===========================================================
   add(a, b)     round(a + b); an exact zero sum is +0
   sub(a, b)     add(a, neg(b)), where neg flips the sign of a non-zero word
   mul(a, b)     round(a × b)
   rmul(c, a)    round(c × a), where c is a rotation coefficient
   recip(a)      round(1 / a); recip(0) saturates to +max and sets the flag
   coef(a)       the rotation coefficient nearest to a (below)
   ============  ===========================================================

There is no fused multiply-add. A dot product is a chain of mul and add in the
order that the unit's section gives, starting from the first product, so the
bit-exact model can follow it.

Rotation coefficients are 26-bit words with a sign, the same 8-bit exponent and
a 17-bit fraction (an 18-bit significand). coef(a) rounds the 28-bit
significand of a to 18 bits, to nearest with ties to even, with the same
saturation rule. An rmul therefore multiplies an 18-bit significand by a
28-bit one, which takes two MULT18X18D, and a mul takes four.

Integer inputs (IMU counts, link coordinates) are converted with the exact
value rounded once in the same way. Conversions from fp36 to a fixed-point
field round to nearest with ties to even and saturate to the field's range,
setting the flag.

Givens arithmetic
-----------------

The null-space projection and the QR array use the same square-root-free
Givens fold. A row carries a weight δ and elements x_0 .. x_{n−1}. The factor
holds, for every pivot column k, a weight d_k and the elements r̄_kj (j > k) of
a unit upper-triangular row. A frame starts with every d_k = 0 and every
r̄_kj = 0.

A row is folded by running through the pivot columns in ascending order. At
pivot k, with the row's current x_k:

1. If x_k = 0 or δ = 0, the row passes the pivot unchanged.
2. Vectoring:

   * c_x = coef(x_k)
   * t = mul(δ, x_k)
   * d' = add(d_k, rmul(c_x, t))
   * g = recip(d')
   * c̄ = mul(d_k, g)
   * s̄ = coef(mul(t, g))
   * δ' = mul(δ, c̄)

   The weighted element t is formed first because a row that has passed a
   nearly uninformed pivot can carry a very small δ and a very large x_k.
   Forming x_k² first then overflows although δx_k² is moderate.

3. Rotation, for every column j > k of the row:

   * x_j' = sub(x_j, rmul(c_x, r̄_kj))
   * if c̄ ≥ 1/2: r̄_kj' = add(r̄_kj, rmul(s̄, x_j'))
   * if c̄ < 1/2: r̄_kj' = add(rmul(coef(c̄), r̄_kj), rmul(s̄, x_j))

4. d_k ← d', δ ← δ', and the row goes on to pivot k + 1 with the x_j'.

The two forms of r̄' are equal in exact arithmetic. The first takes two
products a pair, but when c̄ is small it subtracts two nearly equal terms and
loses the new row's information. The second takes a third product and is used
whenever c̄ < 1/2, which is decided from the exponent of c̄ alone (e < 126).
The first row of every pivot in a frame meets d_k = 0 and so always takes the
second form, and its weight δ' becomes zero: the row is absorbed into the
factor and leaves no output.

The recurrence d_k ← add(d_k, …) is the loop that bounds the array's clock.
A row can start its vectoring at pivot k only after the previous row's d_k has
been written back.

The projection folds the three feature columns of a track's stacked rows as
pivots 0, 1 and 2 of a small factor of its own, which is cleared for every
track. The three rows that are absorbed carry the feature and are dropped. The
other 2n − 3 rows leave with their weights and zero feature columns, and go on
to the QR array. A track whose feature columns have rank below 3 loses fewer
rows and is counted as rejected. Its other rows still go on to the array,
because every feature column that they still hold is zero in all of them,
so they constrain only the clones.

Compressed measurement
~~~~~~~~~~~~~~~~~~~~~~

After the last row the factor holds R̄ over the 96 clone columns, the residual
column r̄ (column 96) and D. The compressed measurement is R̄ δx_C = r̄ with
noise covariance D⁻¹. The update uses every pivot whose d_k is not zero.

A small d_k does not mean a row without information. When the first row to
reach pivot k has a very small x_k, the whole rest of that row is absorbed
there, so r̄_k holds the row's information on every later column and the
residual, scaled by 1/x_k, while d_k = δx_k² is small. Leaving such a row out
loses that information, and which rows fall below a fixed threshold changes
with inputs far below the sensor noise. The register ``UPDATE_DMIN`` can still
leave out the pivots below a given d_k, and its default is zero, which keeps
them all.

Unit streams
------------

Units in the core domain pass rows, tracks and corrections as streams with a
valid and ready pair. A word moves in a cycle in which both are high. A stream
that carries records also has ``last`` on the final word of each record. A
receiving unit may hold ``ready`` low for any number of cycles, and a sender may
drop ``valid`` between words, so every unit testbench applies random stalls on
both sides.

.. table:: Row record

   ========  =====================================================
   Word      Content
   ========  =====================================================
   0         weight δ
   1..3      feature columns f0, f1, f2 (builder to projection only)
   next 96   clone columns in slot order, slot s at 6s..6s+5
             (δp_s then δθ_s)
   last      residual
   ========  =====================================================

A builder row therefore has 101 words and a projected row 98.

Note that the row puts a clone's position before its orientation, the reverse
of the state layout. The measurement cannot see a common rotation of all
clones, so the clone columns have three dependent directions, and in exact
arithmetic the fold finds them at the last three columns in which every null
direction has an invertible block. Those are the orientation columns of the
last observed slot, and with positions first nothing informative follows
them. The three pivots then come out with a small d_k, which holds only what
the linearization at the clones' own estimates lets the rows say about a
common rotation, as it does in the float64 filter. With orientation first,
rows would be absorbed into such a pivot in mid-row, and the following
position columns would reach the update only through r̄ elements divided by
an x_k of rounding size. Factor column k therefore stands for state index C + k + 3 when
k mod 6 < 3 and C + k − 3 otherwise, with C = 15.

The builder writes each observation's two rows unwhitened, with δ = 1/σ² from
the register ``PIXEL_WEIGHT``, so no division by the pixel noise is needed. Columns of clone
slots that the track does not observe, and the anchor's three position
columns, are zero.

Frame schedule
--------------

The frame rules are collected here. Their message formats are in the interface
specification.

Camera strobes and frame events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame is defined by its first strobe. A strobe that arrives when no frame
has started within the grouping window (register ``STROBE_WINDOW``, default
2 ms) starts a new frame, and the frame time is that strobe's timestamp. A
strobe of another camera inside the window joins the frame. A second strobe of
the same camera inside the window is counted and ignored. When the window
closes, the frame announcement lists which cameras strobed and their
timestamps, and flags the missing ones. Only the frame event, stamped with the
first strobe's time, enters the core. It is the one event that closes the
running Φ/Q pair and the previous frame.

Samples and frame events enter the core through one crossing, merged in
timestamp order in the control domain. A frame event whose time falls inside
a sample's SPI burst waits until that sample has been queued.

Live frames and observations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame is live from its frame event until its clone is marginalized.
Observations are stored with their frame id, not their clone slot.
Observations whose frame id is not live are dropped and counted. The frame ids
are translated to clone slots only when a batch starts its processing, after
the pending clone has been added. This lets the observations of frame k + 1
arrive while frame k is still being updated.

The remaining rules (slot generations, the two finished-track buffers, cut,
late and missing batches, link loss) are in the frame path section below and
the message rules of the interface specification.

Sample path
-----------

Each IMU sample is read over SPI when data-ready rises and is stamped with the
rising edge's time. In the core it is used in a fixed order. The mean
(quaternion, velocity, position) is integrated first and the pose is queued
for the link, and only then are the transition Φ and the discrete noise Q_d of
the sample formed and folded into the running pair:

    Φ_run ← Φ Φ_run,  Q_run ← Φ Q_run Φᵀ + Q_d

At a frame event the running pair is closed with a partial step from the last
sample to the frame time, moved into the held pair, and a fresh running pair
starts from the frame time with the rest of the interval. The covariance unit
reads only the held pair, through its own read port, so it never sees a pair
being rewritten. The sync applies the held pair once, after the previous
frame has been closed. This equals the per-sample propagation up to the frame
time, because the clone block does not change between frames.

The clone pose of frame k is the mean propagated to the frame time. It is
held as the pending clone until the covariance unit has augmented it.

Correction
~~~~~~~~~~

An update of frame k refers to frame time t_k. Its IMU correction δx_I is
therefore propagated to the present before it is injected between two
samples:

* if frame event k + 1 has not yet come, the injected correction is
  Φ_run δx_I;
* if it has, the injected correction is Φ_run Φ_held δx_I, and the pending
  clone of frame k + 1 is corrected by the pose rows of Φ_held δx_I before it
  is augmented.

Clone corrections are added to the clone poses directly. The correction
arrives in absolute form, so the anchor plays no part in injection.

Frame path
----------

A frame event starts frame k. Control assigns the 8-bit frame id and sends
the frame announcement when the grouping window closes. The core takes the
clone pose, and the covariance unit runs the sync and augmentation as soon as
the previous frame has been closed.

The host then sends the observations of frame k and a batch message that
lists up to 96 finished tracks. At the batch message the observations of the
listed tracks are copied into one of two finished-track buffers, so the host
may reuse those slots in any message after the batch. The second buffer takes
a batch that arrives while the previous frame is still being processed. A
batch that lists more than 96 tracks is cut to its first 96, and the slots of
the cut tracks are cleared and counted.

Slot generations
~~~~~~~~~~~~~~~~

Every observation and batch entry carries a 5-bit slot generation, which the
host advances each time it starts a new track in a slot. The host starts at
most one new track in a slot in one frame, so the first observation of a track
is of a later frame than the last observation of the slot's previous track.
Five bits are needed because a stale observation survives while its frame is
live, and up to 17 frames are live (16 clones and the frame being started).

* An observation with a generation other than the slot's clears the slot
  before it is stored, and the slot takes the new generation.
* A batch entry whose generation does not match the slot is dropped and
  counted.
* A slot that reaches 16 observations keeps the first 16 and counts the rest.

* A batch entry for an empty slot is dropped and counted like one with the
  wrong generation.
* When a frame's clone is freed, by its update or by closing the frame
  without one, every slot whose first stored observation is of that frame is
  cleared. The track store walks its slot table to do so.

A lost, cut or late batch therefore never joins two features in one slot.

Track store pipeline
~~~~~~~~~~~~~~~~~~~~

An observation is appended in three stages: R reads the slot state, D holds
it and W writes the observation and the new slot state. The batch copy moves
the listed slots into a finished-track buffer. The protocol models found that
these stalls are needed, and no others are assumed:

* Stage R waits while an observation of the same slot is in stage D or W
  (two cycles at most).
* The copy reads a slot only when no observation of that slot is in stage D
  or W, and clears the slot in a cycle in which stage W writes nothing,
  because the slot table has one write port.
* A slot's pending bit is set when its batch is accepted and cleared in the
  cycle of the copy's slot clear. Stage R waits while the bit is set.
* A batch is accepted when the copy of the previous batch has finished and a
  buffer is free. Until then the message stream behind it waits.

One observation takes 21 link cycles, so a two-cycle stall costs nothing at
the observation rate.

Per-track pipeline
~~~~~~~~~~~~~~~~~~

Each finished track flows through its own pipeline of units:

1. Triangulation. Inverse-depth Gauss-Newton over the track's observations,
   with a fixed number of iterations. A track with a non-positive depth, a
   large reprojection error or a singular normal matrix is rejected and
   counted.
2. Residual and Jacobian builder. Two rows an observation, with the 2 × 6
   clone Jacobian and the 2 × 3 feature Jacobian, unwhitened, with the weight
   PIXEL_WEIGHT. An observation of a frame without a live clone gives no row.
3. Null-space projection. The three feature pivots of the Givens fold, which
   leave 2n − 3 rows over the clone columns and the residual.
4. QR compression. The array folds every projected row into the factor.

When the last row has been folded, the covariance unit runs the update, the
correction is injected, the oldest clone is marginalized and re-anchored, and
its slot is freed.

Deadlines and missing batches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frame deadline runs from the frame event. Every update must be applied
within 33.3 ms of it at full load. The host's share is at most 10 ms from the
frame event to the last byte of the batch, which is an assumed figure, and the
engine has the remaining 23.3 ms. A batch is accepted until the next frame
event, and a batch that entered the RX message FIFO before that frame event
is accepted too. It is dropped as missed only if it is still waiting at the
following frame event. A batch that arrives after its 10 ms is still processed and the late
update is counted. A frame whose batch has not arrived by the next frame event
is closed without an update, so the window keeps sliding while the link is
down.

Link loss
~~~~~~~~~

Loss of the rx clock or of word alignment marks the link down. The filter
keeps propagating, every pose is flagged inertial-only, and frames close
without updates. After relock the host resumes sending, and the first batch
after relock is updated normally, which is within two frames. No reset is
needed.

Budgets
-------

Frame budget
~~~~~~~~~~~~

At full load 96 tracks of 16 observations give 96 × (2 · 16 − 3) = 2,784
projected rows of 97 columns. Folding one row visits Σ_{k=0}^{95} (96 − k) =
4,656 element pairs, so a frame is 12.96 M pairs. At two products a pair this
is 25.9 M rotation products, and with an rmul taking two MULT18X18D, 51.9 M
multiplier operations, about 1.56 G a second at 30 Hz. The three-product form
adds a lane cycle to each pair of a pivot with c̄ < 1/2. It is budgeted at
2 % of the array time, and the share must be measured on full-load frames of
the model.

.. table:: Frame budget at full load, worst frame of the full-load run

   ===============================  ====================  =====================
   Stage                            Grade 8, 90 MHz,      Grade 7, 75 MHz,
                                    measured              same cycles
   ===============================  ====================  =====================
   QR array, 10 lanes, including    1.51 M cycles,        20.2 ms
   second-form pivots               16.8 ms
   Update, 6 lanes, inject,         0.41 M cycles,        5.5 ms
   marginalize, re-anchor           4.5 ms
   Batch to applied update          21.4 ms of 23.3 ms    25.7 ms of 23.3 ms
   Frame event to applied update,   31.4 ms of 33.3 ms    35.7 ms of 33.3 ms
   host at 10 ms (assumed)
   ===============================  ====================  =====================

The grade 8 column is the worst of six full-load frames through the core
(runs/full-load-2). The QR array's own cost is a dense row of 529 lane
groups with 10 lanes (ten groups, the last of six columns), against 419 with
12. Twelve lanes, which the plan sized from a use of 85 %, do not fit the
device together with the rest of the filter (review row 22). Grade 7 with the
same lanes misses the deadline by about 2.4 ms. Its widening to 14 QR lanes
would add about 11,000 logic cells and 16 block RAMs to a design that already
uses 89.7 % and 97.6 % of them (runs/synth-whole-2), so the grade 7 frame
budget is open.

Triangulation, the builders and the projection overlap the array, which
waits only for the first track, about 30 µs.

Pose latency budget
~~~~~~~~~~~~~~~~~~~

Measured from the data-ready edge to the last bit of the pose frame:

.. table:: Pose latency

   ================================================  ========
   Step                                              Time
   ================================================  ========
   SPI burst, 14 bytes at 8.33 MHz                   14.5 µs
   Merge crossing into the core, mean integration    4.4 µs
   (at most 400 cycles at 90 MHz, 480 at 75 MHz)     (6.4 µs at 75 MHz)
   Crossing to TX, wait behind one frame of 510 B    5.2 µs
   Pose frame, 72 bytes at 100 MB/s                  0.7 µs
   Total                                             about 25 µs (27 µs at
                                                     75 MHz) of 200 µs
   ================================================  ========

Resets
------

Power-on, PLL lock and reset_n reset every domain. Each domain also has a
reset of its own, whose effects on the other domains are given in the clock
and reset plan. While any domain is in reset, the FIFOs and handshakes on its
boundary accept nothing, the partner side sees an empty or not-ready port, and
the partner's partial message is aborted.
