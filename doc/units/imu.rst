IMU propagation
===============

The IMU unit integrates the mean state at every sample, sends the pose, and
then forms the transition Φ and the discrete noise Q_d of the same step and
folds them into the running pair. At a frame event it takes the clone pose,
closes the running pair with a partial step and moves it to the held pair,
which the covariance unit reads for the sync. After an update it carries the
IMU correction to the present and injects it. Every result is an fp36 word,
and this section gives the order of every rounded operation, so that the RTL
and the bit-exact model (``model.imu``) produce the same words. The ports are
not fixed yet.

A product that names a constant such as 0.5 or 2 is an ordinary ``mul`` with
the constant's word. A chain ``a + b + c`` is evaluated from the left, as
``add(add(a, b), c)``, and a chain of products starts from the first product.
Products that have an exact zero factor may be skipped, because adding +0
leaves a word unchanged. The multiply counts below count only the products
that are not known to be zero.

State and constants
-------------------

.. table:: Mean state words

   =====  =============================  ================================
   Word   Content                        Note
   =====  =============================  ================================
   0-3    quaternion q = [w, x, y, z]    body to world, Hamilton
   4-6    velocity v                     world frame, m/s
   7-9    position p                     world frame, m
   10-12  gyro bias b_g                  rad/s
   13-15  accelerometer bias b_a         m/s²
   16-24  R(q), row-major                formed at the end of each step
   =====  =============================  ================================

R(q) is kept with the state because the next step needs the rotation of its
start quaternion. After an injection changes q, R(q) is formed again before
the next step. Forming it twice gives the same words, so the model may
recompute it at any time.

.. table:: Constant words, each rounded once from its real value

   ===========  ====================================================
   Name         Value
   ===========  ====================================================
   HALF         0.5
   ONE          1
   TWO          2
   THREE        3
   SIXTH        1/6
   TICK         2 × 10⁻⁸ s, one count of the 50 MHz timestamp
   G            (0, 0, −9.81) m/s²
   GYRO_SCALE   π / (180 · 16.4) rad/s a count, word 0x3_A8B7_D787
                (1.06422515 × 10⁻³)
   ACCEL_SCALE  9.80665 / 2048 m/s² a count, word 0x3_B9CE_809D
                (4.78840331 × 10⁻³)
   N_0..N_14    Q_d densities: gyro noise², gyro bias walk²,
                accelerometer noise², accelerometer bias walk²
                (three words each), then 0 for position
   ===========  ====================================================

A sample's gyro and accelerometer words are the IMU's 16-bit signed counts,
converted exactly, times GYRO_SCALE or ACCEL_SCALE. The two scale words
assume the IMU is set to ±2000 °/s (16.4 counts per °/s) and ±16 g (2048
counts per g of 9.80665 m/s²), so that full scale is 34.9 rad/s and
156.9 m/s². The scale words are not short binary fractions, so the product
is rounded, and a sample word lies within about 2⁻²⁷ (relative) of count
times scale.

We chose the usual top setting because its cost is small. The
trajectories reach 6.5 rad/s (fast_rotation) and 15.4 m/s² (mixed) on one
axis, which leaves a margin of five on the gyro and ten on the
accelerometer. One count is 1.06 × 10⁻³ rad/s or 4.8 × 10⁻³ m/s². Rounding
to it adds noise of a count over √12, which is 5 % and 2 % of the white
noise of one 1 kHz sample in the trajectories' IMU model (6.3 × 10⁻³ rad/s
and 6.3 × 10⁻² m/s²). The total noise grows by about 0.1 %, and that
white noise, at six counts and more, keeps the rounding error uncorrelated.
±1000 °/s and ±8 g would halve a rounding noise that is already far below
the sensor noise, at half the margin. The bit-exact model rounds each float
sample of a trajectory to the nearest count, clips it to −32,768 .. 32,767
as the IMU does, and converts the count as above (``model.imu.counts`` and
``model.imu.sample_words``).

A step length comes from timestamps: the interval in counts n (an integer
below 2²⁸) is converted exactly and dt = n · TICK.

Mean integration
----------------

One step runs from the previous sample (ω₀, a₀) to the new one (ω₁, a₁)
over dt. R₀ is the stored R(q).

1. h = dt · HALF.
2. For each axis i: ω_i = (ω₀ᵢ + ω₁ᵢ) · HALF − b_gi, and φ_i = ω_i · h,
   the half rotation angle.
3. s = φ₀² + φ₁² + φ₂².
4. The small rotation is δq = [w, u] with w = ONE − s · HALF and
   u_i = φ_i · (ONE − s · SIXTH). These are the first terms of cos a and
   (sin a)/a, with a the length of φ. At 10 rad/s and 1 kHz the next terms are below 3 × 10⁻¹¹,
   far under the fp36 step of 7.5 × 10⁻⁹ at 1.
5. q' = q ⊗ δq, each component a chain of four products in the order of
   the quaternion's terms q_w, q_x, q_y, q_z:

   * w' = q_w w − q_x u_x − q_y u_y − q_z u_z
   * x' = q_w u_x + q_x w + q_y u_z − q_z u_y
   * y' = q_w u_y − q_x u_z + q_y w + q_z u_x
   * z' = q_w u_z + q_x u_y − q_y u_x + q_z w

   A term with a minus sign is subtracted, which equals adding its negation.
6. Normalisation without a square root, one Newton step: n = w'² + x'² +
   y'² + z'², f = (THREE − n) · HALF, q₁ = q' · f (each component). A
   quaternion that is 10⁻⁶ off unit length comes out about 10⁻¹² off, and
   every step applies it, so the length never drifts.
7. R₁ = R(q₁), see below.
8. f₀ = R₀ (a₀ − b_a) and f₁ = R₁ (a₁ − b_a), each row a chain over the
   columns 0, 1, 2. The world specific force is f_i = (f₀ᵢ + f₁ᵢ) · HALF.
9. The acceleration is α_i = f_i + G_i, with k₂ = (dt · dt) · HALF:
   p₁ᵢ = (p_i + v_i · dt) + α_i · k₂ and v₁ᵢ = v_i + α_i · dt.
10. The new state is q₁, v₁, p₁ with the biases unchanged, and R₁ is stored.
    The pair (R₀, f) goes on to the transition of the same step.

The pose is sent as soon as step 10 is done.

.. table:: Rotation from a quaternion, R(q)

   =========  ===============================  ==========================
   Element    Value                            Products
   =========  ===============================  ==========================
   R00        ONE − (yy + zz) · TWO            yy = y·y, zz = z·z
   R01        (xy − wz) · TWO                  xy = x·y, wz = w·z
   R02        (xz + wy) · TWO
   R10        (xy + wz) · TWO
   R11        ONE − (xx + zz) · TWO
   R12        (yz − wx) · TWO
   R20        (xz − wy) · TWO
   R21        (yz + wx) · TWO
   R22        ONE − (xx + yy) · TWO
   =========  ===============================  ==========================

The nine products xx, yy, zz, xy, xz, yz, wx, wy, wz are formed once.

Transition and noise of one step
--------------------------------

From R = R₀, the force f and the step length dt:

* k₂ = (dt · dt) · HALF and k₃ = ((dt · dt) · dt) · SIXTH;
* [f]× is the skew matrix with rows (0, −f₂, f₁), (f₂, 0, −f₀),
  (−f₁, f₀, 0), built without rounding;
* M = [f]× R, each element a chain over k = 0, 1, 2 of [f]×_ik · R_kj.

.. table:: Φ, 15 × 15, by 3 × 3 blocks (rows, then columns: δθ, δb_g, δv, δb_a, δp)

   ==========  ============  ======================  ========  ===============  ====
   Rows        δθ            δb_g                    δv        δb_a             δp
   ==========  ============  ======================  ========  ===============  ====
   δθ          I             R · (−dt)               0         0                0
   δb_g        0             I                       0         0                0
   δv          [f]× · (−dt)  M · k₂                  I         R · (−dt)        0
   δb_a        0             0                       0         I                0
   δp          [f]× · (−k₂)  M · k₃                  dt · I    R · (−k₂)        I
   ==========  ============  ======================  ========  ===============  ====

Each block entry is one product of the element and the named word (the
negations are exact). Q_d is diagonal, with Q_ii = N_i · dt.

Running and held pairs
~~~~~~~~~~~~~~~~~~~~~~

The running pair starts as Φ_run = I and Q_run = 0. Every step folds its Φ
and Q_d in:

1. T = Φ [Φ_run | Q_run], 15 × 30, each element a chain over k = 0 .. 14
   of Φ_ik · X_kj.
2. Φ_run ← the first 15 columns of T.
3. Q_run(i, j) for i ≤ j is the chain over k = 0 .. 14 of
   T(i, 15 + k) · Φ_jk, and Q_ii is added last. The lower triangle is the
   mirror of the upper one.

At a frame event at time t_f, with the last sample at t_s:

1. The clone pose is the mean integrated from t_s to t_f with both samples
   taken as the last one (ω₀ = ω₁, a₀ = a₁). The mean state itself is not
   changed.
2. The running pair is folded once more with Φ and Q_d of that partial step
   (R₀, f of the clone step, length t_f − t_s) and moved to the held pair.
3. A new running pair starts at t_f. The step of the next sample t_n keeps
   the mean integration over t_n − t_s, and folds Φ and Q_d over
   t_n − t_f with the R₀ and f of that step.

The held pair stays until the covariance unit has run the sync, which reads
Φ_held row-major at addresses 0..224 and Q_held at 225..449.

Correction
----------

A correction δx_I arrives in state order (δθ, δb_g, δv, δb_a, δp, absolute
form). It is carried to the present by Φ δ, each element a chain over
k = 0 .. 14 of Φ_ik δ_k: first by Φ_held when the next frame event has
already passed (the pending clone then takes the pose rows 0..2 and 12..14
of that result), then by Φ_run.

Injection into the mean:

1. u_i = δθ_i · HALF.
2. q' = [ONE, u] ⊗ q, each component starting from the q term and adding the
   three u products in order:

   * w' = q_w − u_x q_x − u_y q_y − u_z q_z
   * x' = q_x + u_x q_w + u_y q_z − u_z q_y
   * y' = q_y − u_x q_z + u_y q_w + u_z q_x
   * z' = q_z + u_x q_y − u_y q_x + u_z q_w

3. q₁ is q' after one Newton step, as in the mean integration. The small
   angle form is off by about θ³/12 in angle (θ the size of δθ), 10⁻⁷ rad
   for a correction of 0.01 rad.
4. v, p, b_g and b_a each add their correction term.

A clone pose takes its six correction terms the same way (quaternion by
steps 1 to 3, position by an add).

Multiply budget
---------------

.. table:: Work of one sample (products not known to be zero)

   ==================================  ============  ============
   Step                                Multiplies    Adds
   ==================================  ============  ============
   Mean integration                    126           95
   Φ and Q_d                           83            9
   Pair fold (T, then Q_run)           2,445         1,932
   Total                               about 2,650   about 2,040
   ==================================  ============  ============

The pair fold is counted with Φ_run in its usual block structure (75
non-zero words, like Φ) and a full Q_run. The mean count includes both
products of every rotation entry, of which the unit needs only nine. Of the
pair fold, 570 products have a factor of exactly 1 (the diagonal of Φ) and
may be replaced by a copy. With 12 MULT18X18D, that is three fp36
multipliers, a sample takes about 880 multiplier cycles, or 9.8 µs at
90 MHz, against 1 ms between samples and within the budget of about 10,000
multiply-adds. The pose waits only for the mean integration, whose 126
products take about 42 multiplier cycles. Its latency is set by the
dependency chain and is not measured yet.

A correction costs 75 products for each Φ it passes, and an injection 24.

Datapath
--------

The unit (``imu_prop``) has one fp36 multiplier and one fp36 adder, and two
controllers that take turns on them. The sequencer runs straight-line
programs from a 512-word microcode ROM: the mean integration, Φ and Q_d, the
injections and a few copies. The loop engine runs the regular work: the pair
fold, the move to the held pair, the products Φ δ and the memory fills. Every
request (sample, frame event, correction, augmentation, init) is a fixed list
of programs and engine jobs, run one after the other. The one exception, a
sample that runs its mean integration in the middle of a frame event's fold,
is described under Schedule.

The programs read their operands from a register file of 512 words, built as
two block RAMs that are always written together. That gives two read ports
and one write port, enough to issue one multiply or one add every cycle. The
b operand can also come from a table of 14 constant words. Either operand may
be negated on the way in, which covers every neg and every sub of the
operation order (a sub is an add with b negated, and ONE − x is taken as
(−x) + ONE, which rounds to the same word).

The programs are generated by ``rtl/imu/imu_microcode.py`` into
``rtl/imu/imu_microcode.vh``. The generator traces the operation order of the
sections above, step for step as ``model.imu`` computes it, and lists each
program's operations in dependency order. It then schedules them for the
pipeline depths of ``rtl/arith/fp36_latency.vh`` and gives every
intermediate result a register. The hardware has no scoreboard, so the ROM
must be generated again whenever a latency changes. A result written in cycle
w can be read by an operation issued in cycle w + 1 or later, and the
scheduler never puts two writes in one cycle. The mean integration is
scheduled with the operations that feed the pose first.

.. table:: Microcode word

   =======  =========  ==========================================================
   Bits     Field      Meaning
   =======  =========  ==========================================================
   35:34    op         0 wait (a = cycles, d bit 8 ends the program), 1 mul,
                       2 add, 3 emit register a as pose word d
   33, 32   na, nb     negate operand a, operand b
   31, 30   rel        add the slot base to a, to d
   29       const      b is constant-table entry b
   28:27    wait       idle cycles before the next word
   26:18    a          register of operand a
   17:9     b          register or constant of operand b
   8:0      d          destination register
   =======  =========  ==========================================================

A relative address is a word offset below 8 and a slot base is a multiple of
8 (a clone slot, the IMU state or the pending clone), so the base is ORed in.

.. table:: Programs (cycles from the first issue to the end word)

   ===========  ==========  ======  =================================================
   Program      Operations  Cycles  Work
   ===========  ==========  ======  =================================================
   MEAN         182         334     mean integration of one step, pose words last
   PHI          107         116     Φ entries and the diagonal of Q_d over the fold interval
   COMMIT       25          34      new mean state and samples over the old ones
   PREPARE      6           15      clone step: both ends take the last sample
   PENDING      7           16      clone pose into the pending clone
   INJECT_POSE  43          119     [1, δθ/2] ⊗ q, normalization and p + δp at a slot base
   IMU_ROWS     6           15      δθ and δp rows of the propagated IMU correction
   HELD_ROWS    21          30      the same rows for the pending clone, Φ_held δx back
                                    into the input of the Φ_run pass
   IMU_REST     39          49      velocity and bias corrections, R(q) again
   ROTATION     30          43      R(q) after init
   ===========  ==========  ======  =================================================

The ROM holds 505 of its 512 words. The MEAN count includes the products
that scale the counts of both samples and the step length n · TICK. The
scale words and the four noise densities are generator options
(``--gyro-scale``, ``--accel-scale`` and ``--noise``, with the scales of the
constant table above as defaults) and are fixed in the ROM's constant table.

The loop engine issues one multiply-add a cycle. It reads the two factors,
multiplies, reads the accumulator when the product comes out, adds, and
writes the sum back 15 cycles after the issue. A chain's first term is added
to +0, which leaves the product unchanged, and a copy is a product with ONE
added to +0. All engine jobs loop with the inner index fastest, and a chain
comes round again at the earliest 15 issues later, while it needs only 10, so
the engine never waits on its own results. Products with a structural zero
are not skipped: the engine runs the full 15 × 15 Φ, because adding +0 leaves
a word unchanged and the cycles are there.

The result lines of the sequencer and of the loop engine have no reset. They
drain during the core reset, and neither the register file nor the engine's
stores take a write while rst is high.

.. table:: Engine jobs

   ==========  ======  =============================================================
   Job         Issues  Work
   ==========  ======  =============================================================
   T           6,750   T = Φ [Φ_run | Q_run], loops k, i, j (k outermost)
   Q           1,800   Q_run(i, j), i ≤ j, chains over k of T(i, 15 + k) Φ(j, k)
   DIAG        15      Q_run(i, i) + Q_ii
   MIRROR      105     lower triangle of Q_run from the upper one
   COPY        225     Φ_run from T
   HOLD        450     running pair to the held pair
   RESTART     450     Φ_run = I, Q_run = 0
   VECTOR      225     Φ δ, with Φ_held (from the held pair) or Φ_run
   PHI_INIT    225     the Φ block of the register file to I
   AUGMENT     7       pending clone into its clone slot
   ==========  ======  =============================================================

Ports
-----

.. table:: Ports of imu_prop (core clock)

   ===============  ====  ====  ===========================================================
   Port             Dir   Bits  Meaning
   ===============  ====  ====  ===========================================================
   clk              in    1     core clock
   rst              in    1     synchronous reset, active high
   event_valid      in    1     sample and frame event records in the format of the control
   event_ready      out   1     domain's event stream. Frame reports and stray words are
   event_data       in    36    taken and dropped.
   init_valid       in    1     initial mean state, 16 words: q (w, x, y, z), v, p, b_g, b_a
   init_ready       out   1
   init_data        in    36
   pose_valid       out   1     pose messages for the pose FIFO, in its word format
   pose_ready       in    1
   pose_data        out   36
   pose_flush       in    1     the pose FIFO flushes, the message in progress is dropped
   pose_dropped     out   1     pulse when a pose is not sent because the last one is still going out
   inertial_only    in    1     pose flag bit 0, sampled when a pose starts
   late_update      in    1     pulse, sets pose flag bit 3 of the next pose
   last_frame       in    8     last applied frame id, sampled when a pose starts
   held_valid       out   1     the held pair is complete and not yet released
   held_release     in    1     pulse after the sync has read the held pair
   held_read        in    1     held pair read strobe, 0..224 Φ_held and 225..449 Q_held,
   held_addr        in    9     both row-major. The data follows two cycles later and the
   held_data        out   36    port never waits.
   pending_valid    out   1     a pending clone waits for its augmentation
   augment_valid    in    1     move the pending clone into clone slot augment_slot
   augment_ready    out   1
   augment_slot     in    4
   clone_read       in    1     clone pose read, address 8s + w for clone slot s (q w, x, y,
   clone_ready      out   1     z, then p), 128 + w for the IMU pose and 136 + w for the
   clone_addr       in    8     pending clone. A read is taken in a cycle with clone_ready
   clone_data       out   36    high, and its data follows two cycles later.
   dx_valid         in    1     correction, 111 words in state order, absolute form
   dx_ready         out   1
   dx_data          in    36
   dx_last          in    1     on word 110, and an earlier dx_last ends the correction there
   live_slots       in    16    clone slots that take their correction terms
   busy             out   1     a request is being served
   sat_flag         out   1     sticky saturation of any written result, cleared by init
   ===============  ====  ====  ===========================================================

The pose message is the header word (type 0x81, length 62) and 16 payload
words. The sample time is the sample's 48-bit stamp and the sample count the
record's sample number. Flag bit 1 reports a saturation since the last pose,
bit 2 an injection since the last pose.

Schedule
--------

The unit serves one request at a time. From idle it takes, in this order of
priority, the init, an augmentation, a correction and the next event record.

A sample record is read in six cycles. Its six counts and the two step
lengths (sample to last sample, and sample to the start of the running pair)
are converted exactly and loaded, and MEAN starts. The pose message follows
MEAN, and then PHI, COMMIT and the fold jobs run. The first sample after init
only loads its counts and its time, and sends no pose.

.. table:: One sample, cycles from the record's first word

   ======================================  ======
   Point                                   Cycle
   ======================================  ======
   first pose word offered                 355
   last pose word, FIFO never full         371
   unit idle again                         9,506
   ======================================  ======

The pose latency of the specification allows 400 cycles for the crossing and
the mean integration, and the unit takes 371 of them. A sample spends about
106 µs of its 1 ms in the unit.

A frame event runs PREPARE, MEAN (no pose), PENDING and PHI over the partial
interval, folds, moves the running pair to the held pair and restarts the
running pair, 10,440 cycles in all. It then raises held_valid and
pending_valid. A frame event that arrives while either is still high waits
at the head of the event stream, with every record behind it, until
held_release and the augmentation have come (in either order), because the
held pair and the pending clone may not be rewritten before the sync has
used them. The frame deadline keeps the two apart. A frame event before the
first sample after init is dropped, because there is no sample to propagate
from.

A sample that arrives during a frame event's engine jobs does not wait for
them. The engine stops issuing, and once its last product has been written
(17 cycles, which the record's reading and loading cover) the sample's MEAN
runs and its pose goes out as usual. The frame event's jobs then finish, and
the sample's PHI, COMMIT and fold follow. MEAN touches neither Φ, Q_d, the
running pair nor T, and the frame's step lengths have been used by then, so
both results are those of the two requests in order. Frame reports and stray
words are taken and dropped while the jobs run, as from idle, so that one
ahead of a sample does not hold it back. The frame event's four
programs take about 440 cycles, and a sample that arrives within them waits
for the first engine job. The control domain queues a frame event stamped
before a sample's data-ready edge at least one SPI burst (14.5 µs, 1,300 core
cycles) ahead of that sample, so this happens only when records have queued
up in the event FIFO. The
testbench case of a sample 60 cycles behind a frame event took 811 cycles to
its last pose word.

A correction is taken word by word. Words 0 to 14 go to the input of the
VECTOR job. After the six words of every live clone slot, INJECT_POSE runs on
that slot while dx_ready is low. Between clone slots the unit may serve a
waiting sample and then go on, which is the same as injecting after that
sample, because a clone does not move between samples and Φ_run then includes
the sample. After word 110:

* with held_valid, VECTOR with Φ_held, HELD_ROWS, INJECT_POSE on the pending
  clone, then VECTOR with Φ_run, IMU_ROWS, INJECT_POSE on the IMU state and
  IMU_REST, about 1,270 cycles from the first word with one live slot;
* otherwise the same from the Φ_run pass, about 800 cycles with two live slots.

The Φ_held pass reads the held pair through the same port as the covariance
unit, and it stops in every cycle in which held_read is high. A sample that
arrives after word 110 waits for the end of the correction, at most about 840
cycles, and its pose then misses the 400-cycle budget by that much. In the
core it can wait up to 18 cycles more, while the sequencer reads the IMU
state for the log snapshot.

An augmentation copies the pending clone into its slot and clears
pending_valid. Init writes the 16 state words, fills the Φ block of the
register file and the running pair, and runs ROTATION.

A reset returns the unit to idle, uninitialized, with held_valid and
pending_valid low, and no port takes a transfer while rst is high. Event
records are then taken and dropped until the next init. The block RAMs keep
their contents, and init rewrites every word that a request reads before
writing it (the clone table is read only after its slots have been
augmented again).

Memory
------

.. table:: Block RAMs (512 × 36 each)

   ================  ==========================================================
   Block             Contents
   ================  ==========================================================
   register file a   registers below, read by operand a and the engine's Φ reads
   register file b   the same words, read by operand b, the VECTOR accumulators
                     and the clone port
   running pair      Φ_run at 32i + j, Q_run at 32i + 15 + j
   product rows      T at 32i + j, j < 30
   held pair         Φ_held at 15i + j, Q_held at 225 + 15i + j
   microcode ROM     505 program words
   ================  ==========================================================

Every block has a registered address and a registered output, two cycles
from address to data. The blocks carry the ``no_rw_check`` attribute, so
synthesis adds no logic for a read and a write of one address in the same
cycle. None of the unit's own accesses does that (the scheduler and the
engine's chain spacing see to it). The clone port is closed while a program
or a job that writes the register file runs. The held port must be read only
while held_valid is high, when nothing writes the held pair.

The ten pose words (p, q, v) are held in a LUT RAM of 16 × 36 (nine
TRELLIS_DPR16X4), written as MEAN emits them. In the message each word takes
40 bits (four zero bits and the word), so a payload word from the fourth on
spans at most two pose words. The message reads the pose words in order, one
for each payload word, and keeps the one read before in a register, and each
payload word is cut from the two. The cuts repeat every five payload words,
which hold four pose words, and the ten pose words fill 13 payload words (the
last one padded with zeros). The read is combinational, so the message comes
out in the same cycles as before.

.. table:: Register file map

   =========  ===========================================================
   Address    Contents
   =========  ===========================================================
   0..127     clone slot s at 8s: q (w, x, y, z), p, one unused word
   128..134   IMU state q, p (slot base 128)
   136..142   pending clone q, p (slot base 136)
   144..161   v, b_g, b_a, R(q) row-major
   162..175   previous and current counts (gyro, accelerometer), the two
              step lengths in ticks
   176..197   next q, v, p, R, and the specific force f of the last step
   198..212   Q_d diagonal of the last step (kept through MEAN, so that a
              sample can run in the middle of a frame event's fold)
   213..248   correction: six clone terms, the VECTOR input and output
   249..286   intermediate results
   287..511   Φ of the last step, 15i + k
   =========  ===========================================================

Budget
------

A sample takes 8,895 engine multiply-adds (the pair fold on the full 15 × 15
Φ, 330 of them copies) and 314 program operations, against the budget of
about 10,000. With one multiplier the unit uses 4 of its 12 MULT18X18D. The pose
latency is set by the dependency chain of the mean integration, not by the
number of multipliers: MEAN needs 182 issues but 334 cycles, so more
multipliers would not shorten it without a second pair of read ports. The
other 8 MULT18X18D stay free.

Timing
------

The unit was placed and routed alone (``make ooc UNIT=imu_prop``), grade 8,
seed 1, at 120 MHz, a third above the core clock. The LUT4 figure is the one
nextpnr reports, which includes the carry chains. Synthesis alone gives 2,826
LUT4, 345 CCU2C and 434 PFUMX.

.. table:: imu_prop alone, grade 8

   ==========  =====  =====  ===  ==========  =========  ==========
   Unit        LUT4   FF     EBR  MULT18X18D  Asked      Achieved
   ==========  =====  =====  ===  ==========  =========  ==========
   imu_prop    3516   2445   6    4           120 MHz    139.8 MHz
   ==========  =====  =====  ===  ==========  =========  ==========

The limiting path runs from the activity register through the step list's
next-state logic (7.16 ns). The unit built from its own sources alone, with
the same tools, reached 128.1 MHz on seed 2, 118.9 MHz on seed 3 (limited by
the correction word counter into the same logic, 8.41 ns) and 130.7 MHz on
seed 4, all well above the 90 MHz core clock.

Earlier versions were slower. The first reached 71.8 MHz, because the 48-bit
subtraction of a step length and its conversion to an fp36 word shared one
cycle, so the subtraction, the leading-one search and the shift now have a
cycle each. The next reached 89.2 MHz, limited by the ROM, whose output comes
unregistered from the block RAM (4.3 ns) and fed the program end into the
step counter. The end is now registered, the fetch address no longer depends
on the ROM word, and relative addresses are ORed instead of added. Two runs
at 114.0 and 115.5 MHz were then limited by the engine's address arithmetic,
which also fed the read-during-write logic that synthesis had put around
every block. The ``no_rw_check`` attribute removed that logic, and the row
offsets 15i and 15j and the Φ column address are now counted in registers,
so no address takes more than one addition.

The timing figures above are from before the pose words moved into LUT RAM.
Placed and routed again on seed 1 after the change, the unit reached
130.6 MHz at the same 120 MHz asked, with no hold violation, and its slowest
path (7.66 ns) lies inside the fp36 adder. The pose words were held in 360
flip-flops, and the payload word was a 16-way selection of 32 bits from them.
The LUT RAM and the cut described under Memory replace that, and every cycle
count is unchanged (the testbench reports the same pose latencies to the
cycle).

.. table:: imu_prop, Makefile synthesis recipe and nextpnr --pack-only --out-of-context

   =======================  ============  ==========  ============  ======  ==========
   Version                  TRELLIS_COMB  TRELLIS_FF  TRELLIS_RAMW  DP16KD  MULT18X18D
   =======================  ============  ==========  ============  ======  ==========
   pose words in registers  3,376         2,447       0             6       4
   pose words in LUT RAM    3,128         2,126       9             6       4
   =======================  ============  ==========  ============  ======  ==========

The recipe maps adders and compares of up to 8 bits to LUTs. Three other
changes were tried and each came out larger, so they were left out: one
48-bit subtractor for both step lengths (3,193 cells), tables instead of
adders for the init, count and correction addresses (3,260), and a
leading-one search by halving (3,306).

Checks
------

The unit is checked by ``make tb-imu``, which is part of ``make test``. It is
an Icarus testbench of ``imu_prop`` against ``model.imu`` with the ROM's own
scale and noise words, and it runs 19 cases: clean and stalled sample streams,
frame events with frame reports and stray words dropped, a sample arriving 60,
1,200 and 6,000 cycles behind a frame event, corrections with and without the
held pair pending (the held port read at random while the Φ_held pass runs),
samples queued with a correction, right behind it and 40, 100 and 300 cycles
into it, heavy stalls, records queued back to back, a core reset in the middle
of a sample's fold followed by a record or an init, and a sample behind a frame
report (``sample_behind_frame_report``) at once and 1,800 cycles later. The
inertial-only, injected and late-update flags are checked in the pose words.

Every case compares each word of its pose messages, held pairs, pending clone
and clone slots with the model, and every case but ``queued_records`` also
checks the pose latency against the 400-cycle budget, 37 checks in all. Five
latency checks are known misses, each with a ceiling in
``tb/known_misses.tsv`` that ``flow/tb_verdict.py`` applies, so the target
fails when a miss grows past its ceiling. ``make test`` runs seed 1. Seeds 2
to 5 pass every word check, but on each of them the latency of
``sample_during_correction_100`` and ``sample_during_correction_300`` lies
above its ceiling (440 and 428 cycles on seed 2, against 431 and 419).
Flushes of the pose FIFO, saturation, dx_last before word 110 and the grade 7
clock are not run. The generated ROM is not run cycle by cycle against
``model.imu`` by any test target.
