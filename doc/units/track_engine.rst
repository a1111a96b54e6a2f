Track engine
============

The track engine takes one finished track at a time, triangulates its feature
as the triangulation section describes and, if the track is used, sends the
track's builder row records to its projection unit. Two instances sit in the
core, each feeding one ``null_proj``. At the start of a batch each instance
forms its own camera pose table from the 16 clone poses, so both hold the same
table. Every fp36 result equals the word of ``model.triangulation`` and
``model.builder``.

The engine is a small microcoded datapath in the manner of the IMU unit. A
sequencer issues one operation a cycle to one ``fp36_mul``, one ``fp36_add``
and one ``fp36_recip``. Operands come from a register file with three read
ports and from the pose table, and every result is written back through one
write port. The programs are generated, statically scheduled for the pipeline
depths of ``rtl/arith/fp36_latency.vh``, and held in a ROM. The row emitter is
not a program. It streams the 101-word records out of a copy of the row
words, inserting the zeros, while the next track is received and triangulated.

Ports
-----

.. table:: Ports of track_engine (core clock)

   ================  ====  ====  ================================================================
   Port              Dir   Bits  Meaning
   ================  ====  ====  ================================================================
   clk               in    1     core clock
   rst               in    1     synchronous reset, active high
   pixel_weight      in    36    fp36 PIXEL_WEIGHT, stable from the table load to the end of the
                                 batch. Written into the register file at the table load and
                                 taken by the emitter when a track's rows start.
   anchor_slot       in    4     anchor clone slot, taken when a track's rows start
   clone_valid       in    1     clone table, 16 slots × 7 words in slot order (q w, x, y, z,
   clone_ready       out   1     then p x, y, z), as imu_prop's clone port gives them at
   clone_data        in    36    address 8s + w
   clone_last        in    1     on word 111; the engine then forms the pose table
   table_done        out   1     the pose table is formed and no track is being received,
                                 triangulated or built (rows may still be going out)
   track_valid       in    1     one beat per observation, up to 16, in the order of the
   track_ready       out   1     track store
   track_x, track_y  in    24    signed fixed point, 21 fraction bits, converted exactly
   track_camera      in    2     camera 0 to 3
   track_slot        in    4     clone slot of the observation's frame
   track_live        in    1     0: the observation is not valid
   track_last        in    1     last observation of the track (the 16th beat ends it too)
   row_valid         out   1     builder row records, 101 words each, to null_proj's in port
   row_ready         in    1
   row_data          out   36
   row_last          out   1     word 100 of every record
   row_track_last    out   1     word 100 of the track's last record
   status_valid      out   1     one-cycle pulse per track after its triangulation
   status_code       out   3     0 used, 1 few, 2 singular, 3 depth, 4 reprojection
   busy              out   1     a table load, a track or a row record is in progress
   sat_flag          out   1     sticky saturation of any issued operation, cleared by rst
   ================  ====  ====  ================================================================

Operation
---------

A table load is accepted whenever no track is being received or computed.
The clone words go into the clone area of the pose memory. After clone_last
the engine writes pixel_weight into the register file and runs the POSE
program, and table_done rises when it ends, about 3,540 cycles after the
last clone word. A clone word is preferred to a first beat offered in the same cycle, and
track_ready is low while clone_valid is high in that state.

Beats are accepted while table_done is high and, within a track, one every
five cycles. One converter of three register stages (magnitude, leading one,
shift) serves both coordinates of a beat: x enters it in the first cycle
after the beat and y in the second, and the two words are written through the
single write port in the fourth and fifth. The conversion is exact. A beat
with track_live low is stored with the slot, camera and coordinates of beat
0, as the model does for observations that are not valid, so that its lanes
compute the same finite values as observation 0.
Such an observation contributes nothing: the observation sums, the depth test
and the largest reprojection error skip it (their operations are predicated
on the live bit), and it emits no rows. The model's rows for it are zero with
weight zero, and the model drops zero-weight rows before the projection, so
not sending them gives the same projected rows and saves 202 cycles. Beat 0 is
always the anchor, live or not. A track with fewer than two live beats ends
with code 1, but its program still runs to the status word, so the
saturation flag sees the same operations as the model.

The TRACK program runs after the last beat. Its STATUS word pulses
status_valid with the code of the triangulation section. A track with a code
other than 0 ends there, sends no row and the engine takes the next track.
A used track continues with the ROWS word, which waits until the emitter has
finished reading the previous track's row words, starts the emitter, and runs
the row loop. The emitter sends observation n's two records once the loop has
written its row words, so the first record leaves about 265 cycles after
status_valid.

The order at the ports is fixed as follows. Status pulses come in track
order. A track's status comes before its first row word. The status of the
next track may come while the rows of the previous one are still going out,
because the next track is received and triangulated during its predecessor's
emission. Rows of different tracks never interleave.

While rst is high clone_ready, track_ready and row_valid are low, and
status_valid is low from the first clock edge with rst high. The pose table,
the track in progress and its rows are lost, and the engine takes a table load
first. The constants are ROM contents of the register file and survive a
reset. The result lines have no reset and drain during it, and the register
file's write port is closed while rst is high, so no result or load reaches
the memories then.

Datapath
--------

An operation issued in cycle t has its fields registered at the end of t, its
observation index, predicate and addresses at the end of t + 1, and its
operands from the block RAMs in cycle t + 4. Operand c of a multiply-add is
read six cycles later, so that it meets the rounded product at the adder.

.. table:: Operations and their write cycles (issue in cycle t)

   =====  ============================================  ============  ===========
   Op     Result                                        Write         Adder input
   =====  ============================================  ============  ===========
   MUL    a · b                                         t + 10
   ADD    a + b                                         t + 11        t + 4
   FMA    c + a · b, the product rounded first          t + 17        t + 10
   RECIP  recip(a)                                      t + 34
   SEL    flag ? a : b                                  t + 5
   CMP    flag ← a > b or a ≠ b, set, AND or OR         t + 5 (flag)
   =====  ============================================  ============  ===========

Either operand of any operation may be negated on the way in, and the
negation leaves a zero word unchanged. A subtraction is therefore an ADD with
b negated and c − a · b an FMA with a negated. FMA is not a fused operation.
It saves the issue slot and the write of the product, which the model rounds
anyway. A result written in cycle w is seen by a read edge after w, the read
edge of a and b being t + 2 and of c being t + 8. The scheduler never puts two
writes or two adder inputs in one cycle, so the hardware has no scoreboard and
the ROM must be generated again whenever a latency changes.

The compare takes the value order of the two words (zero is neither positive
nor negative), which matches the model's tests on values. Its result is
registered and updates the flag at the end of cycle t + 5, and a select reads
its flag in cycle t + 4 of its own issue, so a select follows its compare by
at least two cycles. Eight flags hold
the pivot tests, the sticky singular, depth and reprojection results and the
per-observation selects. The status word reads them through a register that
is formed every cycle.

Microcode
---------

The ROM holds 1,024 words of 72 bits, of which 560 are used.

.. table:: Microcode word

   =======  =========  ===============================================================
   Bits     Field      Meaning
   =======  =========  ===============================================================
   71:69    op         0 control, 1 MUL, 2 ADD, 3 FMA, 4 RECIP, 5 CMP, 6 SEL
   68:67    mark       control words only: 1 END, 2 LOOP, 3 STATUS
   66, 65   na, nb     negate operand a, operand b
   64:63    kind       0 no observation, 1 observation obs, 2 loop observation k − obs,
                       3 as 2 and only for a live observation
   62:59    obs        observation, or the loop stage of the operation
   58:56    flag       flag of CMP and SEL, or the control operation
   55:43    a          operand a (mode 2 bits, field 11 bits)
   42:30    b          operand b
   29:17    c          operand c of FMA
   16:4     d          destination; for CMP bits 7:4 hold the relation (bit 7 ≠ instead
                       of >, bit 6 invert, bits 5:4 set, AND, OR)
   3:0      fetch      control words only: bit 0 NEXT, bit 1 AGAIN, bit 2 ROWS, bit 3 a WAIT
                       whose value is not 0
   =======  =========  ===============================================================

The mark and fetch bits repeat what op, sub and value say, and they are zero
in every operation word. The sequencer reads a control word from them alone
and never decodes op or sub, because the ROM output is not registered, comes
out of the block RAM about 4.1 ns after the clock edge, and the next address
must be ready in the same cycle. Operations therefore carry no wait of their
own, and every idle cycle comes from a WAIT word (an operation followed by n
idle cycles is the operation and a WAIT of n − 1).

An operation of kind 1 to 3 issues only for an observation below the track's
count, and kind 3 only for a live one. Otherwise its cycle passes with no
effect, so the timing of the program never changes.

.. table:: Control operations (operand a field holds the value)

   =======  =================================================================
   Op       Action
   =======  =================================================================
   END      the program ends
   WAIT     idle for value cycles after this word (at most 1,023)
   LOOP     k = 0, the loop runs count + stages − 1 passes (16 for the pose table)
   NEXT     k + 1, and back to word value while passes remain
   AGAIN    back to word value four times (the five iterations)
   STATUS   status_valid with the code; the program ends unless the code is 0
   ROWS     waits for the emitter to be free and starts it
   =======  =================================================================

The number of passes is formed in the cycle after the LOOP word, so a LOOP
word is never followed at once by its NEXT word. The generator refuses such a
program.

.. table:: Address modes of an operand field

   ======  ===========================================================================
   Mode    Address
   ======  ===========================================================================
   0       field, 0 to 1023 in the register file, 1024 and up in the pose memory
   1       observation area: 32n + field
   2       temporaries: 512 + 64 (n mod 4) + field
   3       pose memory: entry of observation n (12 (4 slot + camera), field up to 47),
           or with field bit 6 the clone row of its slot (8 slot + field bits 2:0).
           For the pose table, n is the clone slot and its entry is 48n.
   ======  ===========================================================================

Operands a and c read the register file only. Operand b and the destination
may name the pose memory.

.. table:: Memory map

   ===========  ====================================================================
   Address      Content
   ===========  ====================================================================
   0-511        observation areas of 32 words: u, v, A(i, m) at 2 + 3i + m, b at
                11-13, row words at 16-29 (H_f u row, H_f v row, H_θ u row,
                H_θ v row, r_u, r_v)
   512-767      temporaries of the loops, four rotating sets of 64
   768-822      constants (ZERO, ONE, TWO, the initial inverse depth, 10⁻⁹, the
                spread 0.25, the reprojection limit 64, and R_bc, p_bc of the
                four cameras), loaded as block RAM contents
   823-852      weight, α, β, ρ, R_0, c_0, the nine observation sums, the largest
                reprojection error, d₂ and the feature
   853-1023     temporaries of straight-line code
   1024-1791    pose table, 48 words a clone slot: R_wc row-major then p_wc per camera
   1792-1919    clone table, 8 words a slot
   ===========  ====================================================================

Every write to an observation area word with address bit 4 set is also written
into the row buffer (observation n, word − 16), which only the emitter reads.
The spread constant is the model's (the depth spread 0.5 squared).

Programs
--------

The generator ``rtl/eng/track_microcode.py`` writes ``track_microcode.vh`` (the
ROM) and ``track_constants.vh`` (the constant words), both marked as generated.
Each program is written as the model computes it, operation for operation:
``pose_slot`` follows ``builder.camera_poses`` and ``model.imu.rotation``, the
triangulation blocks follow ``triangulation.triangulate`` and ``solve3``, and
``row_values`` follows ``builder.build_rows``. A data-dependent choice of the
model becomes a CMP and a SEL (the reciprocal of a pivot that is not positive,
the linear start, the zero step of a singular system, the largest error).

Loops over observations are modulo scheduled. One observation's operations are
placed with a period P so that no two share an issue slot, a write cycle or an
adder input modulo P, and the observation sums, which are chains of FMAs over
the observations, meet their own results from the observation before. A pass
of the loop body handles stage s of observation k − s. Straight-line code is
list scheduled and drains before the next block starts.

.. table:: Programs (16 observations for the loops)

   =========  ==========  ======  ======  ======================================================
   Block      Operations  Period  Stages  Cycles
   =========  ==========  ======  ======  ======================================================
   pose       190         207     2       3,533 (16 slots), at the table load
   start      16                          29: R_0, c_0, α = u_0, β = v_0
   anchor     56          64      3       1,171: A_n, b_n and the linear-start terms
   linear     16                          69: linear start of ρ
   iteration  47          52      4       1,015 a pass
   solve      51                          236 a pass: LDLᵀ solve, pivot tests, step
   spread     7                           44: depth spread test
   result     24          35      4       682: depth and reprojection at the result
   feature    18                          69: the world position
   rows       46          52      4       1,014: residuals, H_f and H_θ
   =========  ==========  ======  ======  ======================================================

With row_ready high, measured in simulation from the first beat to the last
row word:

.. table:: Cycles per track

   ============  ==================  ===================  ==================
   Observations  status_valid        Last row word        At 90 MHz
   ============  ==================  ===================  ==================
   16            8,407               11,904               132 µs
   9             5,859               7,942                88 µs
   4             4,039               5,112                57 µs
   2             3,311               3,980                44 µs
   ============  ==================  ===================  ==================

A 16-observation track thus takes 11,904 cycles, of which 3,232 are the row
words at one a cycle. Because the next track is received and triangulated
while the rows go out, a stream of 16-observation tracks keeps an engine busy
about 9,400 cycles a track, and two engines deliver a track about every 4,700
cycles, well ahead of the QR array's 12,400. A track of 16 observations with
two of them not live took 11,502 cycles.

Checks
------

``python3 rtl/eng/track_microcode.py --check 51`` runs the generated ROM word
by word on a model of the issue, read and write cycles of the datapath, for the
tracks of the model's own triangulation and builder check (16, 9, 4, 1 and 6
observations), and compares status codes, features and row records with the
words of ``model.triangulation`` and ``model.builder``. It ends with the usual
summary line. The generator itself refuses a program whose mark and fetch bits
disagree with the op, sub and value fields of any word.

Resources
---------

.. table:: track_engine alone, Yosys synth_ecp5 and nextpnr out of context (grade 8, seed 1)

   ======  ======  =====  ======  ==========  ==================
   LUT4    CCU2C   FF     DP16KD  MULT18X18D  Fmax (target 120)
   ======  ======  =====  ======  ==========  ==================
   3,378   776     4,673  13      4           116.4 MHz
   ======  ======  =====  ======  ==========  ==================

The block RAMs are the three register file copies (six), the pose memory
(two), the row buffer (one) and the ROM (four, because 560 words do not fit
in 512). The multipliers are those of the one fp36_mul. The slowest path runs
from the operand registers through the negation into the compare, mostly in
routing. The unit meets the 90 MHz core clock but not the 120 MHz
out-of-context target.

The figures above are from before four later changes, none of which moves a
cycle, that made the unit smaller. Placed and routed again on seed 1 after
them, the unit reached 117.4 MHz, still short of the 120 MHz target and above
the core clock, with the slowest path (8.52 ns) from the ROM output into the
hold counter's zero flag. The x
and y coordinates of a beat share one converter (there were two, each with
its own negation, leading-one search and shifter). The addresses of operands
a and c leave out the pose memory and its adder, because the generator never
gives those operands a POSE field. The compare uses one magnitude comparator
and takes "below" as neither above nor equal. The pose row base 48 slot + 12
camera is formed as 4 (3 m) with m = 4 slot + camera, one adder of 8 bits.

.. table:: track_engine, Makefile synthesis recipe and nextpnr --pack-only --out-of-context

   =====================  ============  ==========  ============  ======
   Version                TRELLIS_COMB  TRELLIS_FF  TRELLIS_RAMW  DP16KD
   =====================  ============  ==========  ============  ======
   before                 3,320         2,578       10            13
   one converter          2,998         2,573       10            13
   a and c addresses      2,909         2,573       10            13
   one comparator         2,887         2,573       10            13
   pose row base          2,873         2,533       10            13
   =====================  ============  ==========  ============  ======

The recipe maps adders and compares of up to 8 bits to LUTs. The output
queue stays in ten TRELLIS_DPR16X4 (8 × 38), and the four multipliers are
unchanged. Three other changes measured larger and were left out: counting
the last live observation as the beats arrive, one register for both load
words and select results, and comparing the raw words with a both-zero
correction in place of the zeroed magnitudes.

With the synthesis recipe that maps without wide LUTs, the unit as described
so far reached only 108.93, 114.16 and 113.87 MHz on seeds 1 to 3. Its
slowest paths ran from the ROM output through five LUTs and the pc + 1 adder
into the next-address register, and through up to six LUTs into the hold flag
and the loop counters. The block RAM's output comes about 4.1 ns after the
clock edge, but the LUT mapper treats it like any register output and puts
the ROM bits at the start of long cones. We changed the sequencer as follows,
without moving a cycle:

* control words are read from the mark and fetch bits alone (see Microcode),
  and operations carry no wait field, so the ROM grew from 516 to 560 words in
  the same four block RAMs;
* pc + 1 is formed from the pc register instead of from the ROM address;
* the hold count is loaded from every word without a hold, and the hold flag
  follows from bit 3 (the count has 10 bits, and the generator refuses a
  longer WAIT);
* the number of passes of a loop is formed in the cycle after its LOOP word;
* the register terms of the fetch and of the control actions are kept as nets
  of their own, so that the ROM bits enter only the last LUTs.

.. table:: track_engine, Makefile synthesis recipe and nextpnr out of context (grade 8, 120 MHz)

   ==========  ============  =====  =====  ======  ==========  ========================
   Sequencer   TRELLIS_COMB  LUT4   FF     DP16KD  MULT18X18D  Seeds 1, 2, 3 (MHz)
   ==========  ============  =====  =====  ======  ==========  ========================
   before      3,131         3,049  2,530  13      4           108.93, 114.16, 113.87
   after       3,141         3,059  2,515  13      4           121.24, 122.47, 125.19
   ==========  ============  =====  =====  ======  ==========  ========================

The slowest path is now in the datapath again on all three seeds, from an
operand register through the operand select and negation and the magnitude
compare into the compare result (8.25 ns on seed 1), so that path sets the
margin for any later change. ``make tb-eng`` gives the same words, status
pulses and cycle counts per track on all three seeds as before the change.

Testbench
---------

``make tb-eng`` runs ``tb/track_engine/run.sh``, which was written from this
section's ports, the triangulation and builder sections and their models,
not from the RTL. ``gen_vectors.py`` builds two clone tables from the walk
trajectory (frames 0 to 15 and 8 to 23 at 30 Hz, two seconds into the walk)
and the camera rig, places features in front of the cameras and rounds their
projections with one pixel of noise to the 21-bit fixed point of the track
record. It runs ``model.builder.camera_poses``, ``model.triangulation`` and
``model.builder.build_rows`` on every track, once on float64 carriers and
once on ``model.fp36`` words (both must agree), and writes the expected status
code and, for a used track, every word of its row records with ``row_last``
and ``row_track_last``. ``model.builder`` gives an observation with
``track_live`` low two rows of weight zero, which the engine model leaves out
before the projection, so they are not expected from the unit.

The testbench resets the engine before each case with the first clone word
and the first observation offered during the reset. It drops ``clone_valid``
and ``track_valid`` between words at random and holds ``row_ready`` low at
random, with the percentages of the table below. The script runs three seeds
(1, 2 and 3), each with its own geometry and stall pattern, and prints one
PASS or FAIL line per case and seed.

.. table:: Cases

   ======================  =============  ======  ====================================================
   Case                    Valid/ready %  Tracks  What it reaches
   ======================  =============  ======  ====================================================
   lengths_16_9_4_2        70/60          4       used tracks of 16, 9, 4 and 2 observations
   single_observation      60/50          3       status 1 (few) for one observation, no rows
   not_live_observations   75/60          4       ``track_live`` low in mid-track and at the end, and
                                                  a track left with one live observation
   rejections              70/60          7       status 2 (feature 3 km out), 3 (a camera behind the
                                                  feature), 4 (40-pixel outlier) and 1 between used
                                                  tracks
   behind_camera           80/70          2       a feature behind every camera, status 3
   anchor_observed         70/60          4       anchor slot 5 observed first, in mid-track and not
                                                  at all
   pixel_weight            70/60          3       PIXEL_WEIGHT 1/0.0015², with a 5-pixel outlier that
                                                  only this weight rejects
   back_to_back            100/100        4       no gaps and no stalls, cycles per track
   slow_rows               100/15         2       long row stalls
   slow_observations       10/100         2       long gaps between observations
   mixed_cameras           70/60          3       the observations of one track in several cameras
   new_batch               70/60          5       three table loads with other clones, weight and
                                                  anchor
   table_offered_early     90/40          4       the next table offered while the last track of the
                                                  batch before is still in progress
   depth_spread_margin     80/70          2       a used track that a spread constant of 0.09 instead
                                                  of 0.25 would reject
   saturation_unused_slot  80/70          2       a clone that no track reads overflows in the pose
                                                  table, so ``sat_flag`` must rise
   reset_in_observations   80/70          3       reset after 7 observations, then a new load
   reset_in_rows           90/60          3       reset after 1,047 row words, then a new load
   ======================  =============  ======  ====================================================

Besides the words, the testbench checks that:

* ``clone_ready``, ``track_ready``, ``row_valid`` and ``status_valid`` are low
  in every reset cycle, and no control output is unknown after reset;
* ``table_done`` is low in reset, from the cycle after the first clone word of
  a load to the cycle after ``clone_last``, and from a track's first
  observation taken to its status;
* no observation is taken after reset or after a load until ``table_done``
  has been seen high, and the first observation of every track is taken in a
  cycle with ``table_done`` high;
* one status comes for every track, in track order, after its last
  observation, and the rows of a used track come only after its status, so a
  rejected track has no rows;
* ``busy`` is high whenever ``row_valid`` is, and ``busy`` is low and
  ``table_done`` high 200 cycles after the last track of a case;
* ``sat_flag`` at the end of a case equals the model's saturation flag over
  the pose table and the used tracks.

A case fails on a timeout of 200,000 cycles without a transfer or 3,000,000
cycles in all. The cycles from the first observation taken to the last row
word (or to the status of a rejected track) are printed for every track and
are not checked.

``make tb-eng`` passes 51 of 51 (17 cases on each of three seeds). A 16-observation
track takes 11,904 cycles without stalls and up to 30,366 with them. A copy of
the expected words with one word changed fails its case, and so does a copy
of the RTL with one lever constant of camera 0 changed (10 passed, 7 failed
on seed 1). Not covered: ``track_live`` low on observation 0, tracks of more
than 16 beats, a reset during a table load, a change of ``pixel_weight`` or
``anchor_slot`` within a batch, and a saturation inside a used track.
