QR Givens array
===============

The array folds every projected row of a frame into the 96 × 97 factor with
the Givens fold of the engine specification. Its ports are fixed; the
operation, schedule and memory map sections follow.

.. table:: Ports of qr_array (core clock)

   ===================  ====  ====  ===================================================
   Port                 Dir   Bits  Meaning
   ===================  ====  ====  ===================================================
   clk                  in    1     core clock
   rst                  in    1     synchronous reset, active high
   frame_start          in    1     pulse while idle: clear the factor for a new frame
   idle                 out   1     high when no row is in flight and no clear runs
   row_valid            in    1     row stream word valid
   row_ready            out   1     row stream word accepted
   row_data             in    36    fp36 word of a 98-word row record
   row_last             in    1     last word (residual) of a row record
   rows_done            in    1     pulse: no more rows this frame
   factor_ready         out   1     level: every row folded, factor may be read
   factor_read          in    1     read strobe, accepted only while factor_ready
   factor_row           in    7     pivot row k, 0..95
   factor_col           in    7     column j, 0..96 (96 is the residual)
   factor_data          out   36    two cycles after factor_read: d_k if j = k,
                                    r̄_kj if j > k, zero if j < k
   sat_flag             out   1     sticky saturation, cleared by frame_start
   second_form_count    out   24    pivots that used the three-product form, this frame
   row_error            out   1     sticky: row_last was not on word 97 of a record,
                                    cleared by frame_start
   ===================  ====  ====  ===================================================

A row record is the weight δ followed by the 96 clone columns and the
residual. rows_done may come at any time after the last row's final word,
including in the same cycle. factor_ready drops at the next frame_start.

.. table:: Parameters

   =========  =======  ==================================================
   Parameter  Default  Meaning
   =========  =======  ==================================================
   LANES      10       pair lanes, 10 to 16, 14 for the grade 7 image
   SLOT_BITS  5        rows in flight are 2^SLOT_BITS (32)
   =========  =======  ==================================================

Operation
---------

The array holds the factor as LANES column banks. Lane l owns every rotated
column j (1 ≤ j ≤ 96) with (j − 1) mod LANES = l, both its factor elements
r̄_kj (k < j) and the words x_j of the rows in flight. Column j belongs to
group g = (j − 1) div LANES, so one group is a set of LANES columns that the
lanes can rotate in one cycle. There are GROUPS = ⌈96 / LANES⌉ groups, and
the group number is ⌈log2 GROUPS⌉ bits wide: 4 bits for the 10 groups of
10 lanes and the 9 of 11 lanes, 3 bits for the 8 of 12 lanes and the 7 of 14
lanes. With 10 lanes, column 40 is in lane 9 and group 3, and the residual
(column 96) is in lane 5 and group 9, a last group of only six columns.
Column 0 is never rotated, only vectored, so it has no lane.

A row record arrives as δ, x_0 .. x_95 and the residual. The loader takes a
free slot, keeps δ and x_0 in the slot's own words, and gathers the other 96
words a group at a time. A full group is written into the row memories of all
lanes in one cycle, at a cycle in which no rotation writes x back (a bubble
that the issue stage leaves when a group is waiting). After the last group
the row asks for vectoring at pivot 0. The loader counts the 98 words of a
record and does not use row_last to end it, so row_ready never depends on the
word that is offered. It only compares row_last with its count: a word taken
with row_last high anywhere but at word 97, or low at word 97, sets row_error,
which stays high until the next frame_start. The row is still taken as 98
words, so a stream that has lost or gained a word is folded wrongly from that
point on, and row_error tells the sequencer so.

For every pivot k a row goes through two steps:

1. Vectoring, on the shared pipeline, from x_k and δ and the stored d_k. It
   returns c_x, s̄, coef(c̄), the form and δ', and writes d' back. When x_k or
   δ is zero the pipeline is not used. The row then gets identity
   coefficients (zero c_x and s̄) at once, and d_k is left alone.
2. Rotation, a burst of group issues from the group of column k + 1 to the
   last group. In the first group the lanes that hold columns ≤ k stay idle.
   An identity step issues only its first group, with no write-back, because
   all it has to do is pass x_{k+1} on.

The first group of pivot k holds column k + 1, so the word x'_{k+1} that the
next vectoring needs is the first one rotated. The lane that holds it hands it
to the slot (capture) as it is written back, and the row asks for vectoring at
pivot k + 1 while the rest of its burst is still in the lanes.

In the second form each group is issued twice in a row. The first pass forms
x' = x − c_x r̄ as usual and s̄ x with the old x. The second pass runs
coef(c̄) r̄ on the first multiplier, and the lane puts that product in place of
r̄ in its delay line, so the adder of the first pass forms
coef(c̄) r̄ + s̄ x. Nothing of the second pass is written back.

A row leaves its slot when its last pivot (95, on the residual column alone)
has been written back.

The factor memories are never cleared. Instead the array keeps one bit a
pivot row that says whether a rotation burst has written that row in this
frame. The first burst at pivot k that is not an identity step writes every
r̄_kj (j > k), so until then the row is all zero. A burst reads its pivot's
bit when it is taken and passes it to the lanes with the issue, and a lane
then holds the output of its factor block at zero through the block's
synchronous output reset, exactly as if the row had been cleared. The factor
read port does the same. The bit is set two cycles after the take, through a
registered write, and the row behind reads it no sooner than COOL cycles
after the burst. frame_start clears the 96 weights and the 96 bits in 512
cycles, during which idle is low and row_ready stays low. The clear writes go
through the same registers, a cycle behind the clear counter. The clear is
kept at 512 cycles, so the port timing is that of a full clear.

Lane pipeline
~~~~~~~~~~~~~

Every lane runs the same fixed pipeline. The issue stage broadcasts the
controls of each stage (coefficients, write enables and the read and write
addresses) at the stage where they are used, so the lane keeps only its data.
The write enables travel in flip-flops with a reset. Of the words that only
travel with them, the slot, group, pivot and capture lane number to stage 15
are in distributed-memory delays. The row word address (to stage 5), the
group and pivot on to stage 26, s̄ and the slot in the COOL line are in
flip-flop lines, which cost no logic cells. The word x'_{k+1} is taken from the
capture lane by a multiplexer over the lanes behind the registered lane
number, and the factor read word is an OR of the lanes and of d_k, which are
zero unless selected.

Each lane registers its own copy of the issue group and pivot (stage 1) and
of the write-back group and pivot (stage 27), and forms the factor addresses
behind these copies straight into its block. The copies are kept apart, as
are the coefficient registers, because Yosys otherwise merges them and
shares the lanes' base tables across the device. The factor read port keeps
a table and adder of its own, because with one adder for both the read
select ahead of it was merged across the lanes in the same way.

The lane reads r̄_kj at issue and x_j five cycles later, so that x_j comes out
of its block just in time for the subtractor at stage 8 and needs no delay
line. The later read cannot see a newer write to the same word. The only
issue that writes x_j of a row before the row's next read of it is the
row's own previous pivot, which issued at least 27 cycles earlier (COOL and
the pick pipeline) and wrote at its stage 15. The x' of the issue itself is
written at stage 15, after the read. The loader writes only slots that hold
no row, and a slot is freed no sooner than COOL cycles after its row's last
issue, long after that issue's read at stage 7.

Three data delays are left in each lane. The old x_j for the second form
(stage 8 to 15) and r̄ on its way to the adder (stage 9 to 20) each take a
DP16KD in 512 x 36 pseudo dual-port mode, of which they use 8 and 16 words.
Behind the block a fabric register keeps the output registered. r̄ from its
fabric register to the inject point (stage 3 to 9) is a line of six
flip-flop stages, which costs no logic cells.

.. table:: Lane stages, counted from issue

   =======  ==============================================================
   Stage    Work
   =======  ==============================================================
   0        issue: slot, group, pivot, pass
   1        factor memory address, lane of column k + 1 decoded
   2        first group: lanes below column k + 1 dropped from the enables
   2        factor block output
   3        r̄_kj in a fabric register
   6        row memory address
   7        row block output
   8        x_j in a fabric register
   3 - 8    rmul A: c_x r̄ (coef(c̄) r̄ in the second pass)
   8 - 15   sub: x' = x − c_x r̄
   9        second form: the second pass's product replaces r̄
   15       x' written to the row memory, and captured if j = k + 1
   15 - 20  rmul B: s̄ x' (s̄ x in the second form)
   20 - 27  add: r̄' = r̄ + s̄ x' (coef(c̄) r̄ + s̄ x)
   27       r̄' written to the factor memory
   =======  ==============================================================

The block outputs are registered once more in the fabric (stages 3 and 8),
because the DP16KD output delay of about 4.3 ns leaves too little of a
120 MHz cycle for the multiplier's operand logic behind it.

Vectoring pipeline
~~~~~~~~~~~~~~~~~~

The vectoring takes a row every third cycle and has two full multipliers,
whose operands are chosen by the cycle phase (start in phase 0), through
select flip-flops that are decoded from the phase a cycle ahead. Each
multiplier is used once in each phase, so the six products of a vectoring
never collide. The rmul c_x x_k runs on a full multiplier with the coefficient
padded by ten zero bits, which gives the same rounded result.

.. table:: Vectoring stages, counted from start

   =======  ==============================================================
   Stage    Work
   =======  ==============================================================
   0 - 2    coef(x_k) = c_x, written to the slot at stage 2
   0 - 6    multiplier B: t3 = δ x_k
   2 - 8    multiplier A: t1 = c_x x_k
   9 - 15   multiplier A: t2 = δ t1
   15 - 22  add: d' = d_k + t2, d_k read at 14 and d' written at 22
   22 - 52  recip: g = 1/d'
   52 - 58  multiplier A: c̄ = d_k g, multiplier B: t4 = t3 g
   58 - 60  coef(t4) = s̄ and coef(c̄), form from the exponent of c̄
   59 - 65  multiplier B: δ' = δ c̄
   65       s̄, coef(c̄), form and δ' written to the slot
   =======  ==============================================================

Products and weights that a later stage needs again are kept by slot in
distributed memory, because a slot has at most one row in the pipeline. The
exception is t3 for its first use at stage 9, three cycles after it is
formed, which a register line carries more cheaply than a second read port.

Schedule
--------

Up to 32 rows are in flight, one per slot, kept in arrival order in a ring
from the head (the oldest row). A row may work on pivot k only in step with
the row ahead of it, by two rules:

* Vectoring at pivot k starts only after the row ahead has written its d_k
  back (its count of vectored pivots is above k). The write comes at stage 22
  of the row ahead, at least five cycles before the new row starts, and the
  new row reads d_k at its stage 14.
* Rotation at pivot k starts only after the row ahead has finished pivot k
  and COOL = 22 cycles have passed since its last issue. The pick pipeline
  adds five more, so the new row's first issue comes 27 or more cycles after
  the last issue of the row ahead. Its first read, a cycle after the issue,
  then follows the last r̄ write of the row ahead, which lands 27 cycles after
  that row's issue. The same wait covers a row's own next pivot, whose x reads
  must follow the x write at stage 15.

A row skipped at pivot k (zero x_k or δ) still waits for both rules before it
passes the pivot, so that a younger row can never overtake an older one at the
same pivot. These rules give every factor element and every d_k the same
sequence of updates as folding the rows one after another, so the result is
exactly that of the sequential fold.

Each slot keeps its next pivot, the pivot that the row behind may rotate up to
(done_next) and its count of vectored pivots. After a burst the slot's number
goes down a COOL-cycle delay line, whose last stage decodes it one-hot, and at
its end done_next takes the slot's pivot. Because a row never gets ahead of
the row in front of it, the rules reduce to compares for inequality between
neighbouring slots (done_next of the row ahead against the pivot, and the two
vectoring counts). A vectoring writes its count back as the pivot it started
with plus one, from the vectoring pipeline or from the skip, with the sum
formed in a register ahead of the write, so no count is read back through a
slot multiplexer. The two writes never fall in the same cycle (a skip is
written in phase 1 and d_k never is), and qr_vector does not elaborate with
latencies that would break this.

Two arbiters pick the oldest eligible row: one for rotation bursts (one pick a
cycle, through a candidate and a next register) and one for vectoring (one
start every third cycle). Both isolate the first eligible slot at or after
the head with one 64-bit carry chain over the requests after the head
followed by all requests, rather than a priority chain. The vectoring
search is registered one-hot, and the candidate's slot number, pivot and
zero flag are formed from that register in the next cycle, so a start in
phase 0 takes the search of phase 1. Eligibility only grows between the
search and the start, except through the start itself, and the slot started
last is masked out of the search, so the candidate is still eligible when it
starts. The extra cycle delays a row's vectoring by one cycle a pivot on
average. The identity and form flags of each slot's coefficients are kept in
flip-flops and selected with the rotation candidate, so the length of a burst
is known when it is taken, without a read of the coefficient memory. An
identity step never reads s̄ or coef(c̄), so a skip writes only the flags.

The result is a wavefront. One pivot of one row takes at least about 90 cycles
from the first issue of the previous pivot (15 to the capture, four to six in
the vectoring arbiter, 66 in the vectoring pipeline, 5 in the pick), so a row
needs at least 8,600 cycles to cross all 96 pivots. The lanes, on the other
hand, finish a row's work in about 530 cycles at 10 lanes (420 at 12), so some
16 rows at different pivots are needed to keep them busy. The early pivots
give each row long bursts (ten groups at pivot 0 with 10 lanes) and the late
pivots short ones (one group from pivot 90 on), so rows near the end of the
factor fill the gaps that rows near the start leave. In a full-load run at 12
lanes the ring held 31 or 32 rows throughout, and a row stayed about 13,700
cycles, the rest being the wait for the lanes.

Memory map
----------

.. table:: Memories

   ================  =====================  ==========  ======================
   Memory            Place                  Words       Address
   ================  =====================  ==========  ======================
   factor r̄_kj       DP16KD, one per lane   ≤ 510       base(g) + k
   row words x_j     DP16KD, one per lane   512         2^G slot + g
   lane delays       DP16KD, two per lane   8 and 16    write and read pointer
   d_k               distributed, vector    96          k, six banks of 16
   pivot written     distributed, 2 copies  96 bits     k
   x_k, δ            distributed, slots     32 each     slot
   c_x, s̄, coef(c̄)   distributed, slots     32 each     slot
   t3, d_k, δ held   distributed, vector    32 each     slot
   ================  =====================  ==========  ======================

The factor columns are packed one after another in each lane, column j with
its j elements for k = 0 .. j − 1, so column group g of lane l starts at
base(g) = LANES g(g − 1)/2 + g(l + 1), which each lane builds as a table of
GROUPS entries. With 10 lanes, lane 9 holds columns 10, 20 and 30 ahead of
column 40 (group 3), so column 40 starts at address 60 and r̄_17,40 is at
address 77.

.. table:: Fullest lane's factor words

   =======  ======  ====  =====
   Lanes    Groups  Lane  Words
   =======  ======  ====  =====
   10       10      5     510
   11       9       7     468
   12       8       11    432
   14       7       11    378
   =======  ======  ====  =====

One 512 x 36 block a lane is therefore enough from 10 lanes up. Nine lanes
would need 561 words in lane 5, and qr_lane does not elaborate when a lane's
factor exceeds 512 words (it instantiates a module that does not exist, which
stops Yosys and Verilator alike). qr_array stops the same way above 16 lanes,
where the four-bit lane numbers end. The factor read port uses the same
address through the lane's read port, while the array is idle.

The row memory is addressed by slot and group, the group in the low G bits
(G = 4 at 10 and 11 lanes, 3 at 12 and 14). That is 512 words at 10 and 11
lanes and 256 at 12 and 14, one block either way.

Both memories of a lane need one read and one write a cycle, so each is one
DP16KD in its 512 x 36 pseudo dual-port mode, and with the two delay lines a
lane takes four blocks. That is 40 blocks at 10 lanes, 48 at 12 and 56 at 14.

Frame budget
------------

A dense row issues sum over k of (groups left at pivot k) groups: 546 at 10
lanes, 492 at 11, 432 at 12 and 390 at 14, against an ideal 466, 424, 388
and 333 for 4,656 pairs. Ten lanes lose the most to rounding, because their
last group holds only six columns and every burst ends with it. A zero
pivot (the anchor's three position columns, which every row has) issues one
group instead, and the loader costs one bubble per group. Second-form pivots
issue each group twice. With the three anchor pivots a row costs
546 − 27 + 10 = 529 issue cycles at 10 lanes, 492 − 24 + 9 = 477 at 11,
432 − 21 + 8 = 419 at 12 and 390 − 18 + 7 = 379 at 14.

A full-load frame of 2,784 random rows with the anchor columns zero (216
second-form pivots) was run through the array in Verilator at 10, 11 and 12
lanes, from frame_start to factor_ready, with the row stream never stalling.
Every factor word, sat_flag and second_form_count matched the sequential fold
at each lane count. The committed testbench holds at most 65,536 row words
and ends a frame after 500,000 cycles, so these runs used a copy of it with
both limits raised and a print at factor_ready. The 14-lane row is from an
earlier frame of the same kind with 265 second-form pivots, which measured
time only.

.. table:: Full-load frame

   =======  ==========  ===============  =========  ==============
   Lanes    Clock       Cycles           Time       Lane use
   =======  ==========  ===============  =========  ==============
   10       90 MHz      1,495,429        16.62 ms   81.5 %
   11       90 MHz      1,349,719        15.00 ms   82.1 %
   12       90 MHz      1,187,596        13.20 ms   85.6 %
   14       75 MHz      1,075,255        14.34 ms   81.0 %
   =======  ==========  ===============  =========  ==============

Lane use is the useful pair count (4,656 less the 276 of the anchor pivots, a
row) over lanes times cycles. The counts are 1.5 % (10 lanes), 1.6 % (11),
1.8 % (12) and 1.9 % (14) above 2,784 rows times the issue cycles of a row. The
difference is the time the first row needs to cross all pivots and the last
one to drain, and the second-form passes. Against the plan's dense figure of
12.96 M pairs the 12-lane frame runs at 91 % and the 10-lane frame at 87 %.
The 12-lane count is the same before and after the delay lines were changed,
cycle for cycle. The counts predate the registered vectoring search, which
delays each vectoring start by a cycle on average, and were not run again. In
the core's full-load frames the array then took at most 0.1 % more cycles
than in the earlier full-load run (1,515,066 against 1,514,877 in the longest
frame).

A row needs 96 vectorings, which take 288 cycles of the pipeline at one start
every third cycle, so the pipeline is about 70 % busy at full load and does
not limit the frame.

Multipliers
~~~~~~~~~~~

Each lane has two rotation multiplies of two MULT18X18D. The vectoring has
two full multipliers of four, 48 in all at 10 lanes and 56 at 12 lanes.
The budget's single multiplier for the vectoring cannot keep up: a vectoring
has six products, and a frame has 2,784 x 96 = 267,264 vectorings, so one
multiplier would need 1.6 M cycles, more than the whole lane time. Two
multipliers need 0.8 M cycles and stay below the lanes. At 14 lanes the array
uses 64 (grade 7 total 152 of 156 with the other units as planned).

Resources and timing
--------------------

The 10-lane array was synthesized alone with the build flow's recipe (Yosys
0.69 synth_ecp5, adders of up to 8 bits in LUTs) and packed with
nextpnr-ecp5 0.11.1 --pack-only, out of context on the LFE5U-85F. The middle
column is the same RTL at 10 lanes with the delay lines as they were at 12
lanes (four distributed-memory delays a lane and the row word read at
stage 1), which separates the lane count from the delay lines.

.. table:: qr_array, packed out of context

   ==============  ==========  ============  ==========
   Resource        12 lanes    10 lanes,     10 lanes
                               old delays
   ==============  ==========  ============  ==========
   TRELLIS_COMB    34,435      30,542        27,154
   TRELLIS_FF      27,548      24,088        26,032
   DP16KD          24          20            40
   MULT18X18D      56          48            48
   DPR16X4         657         585           204
   ==============  ==========  ============  ==========

At 10 lanes the changes save 3,388 logic cells for 20 blocks and 1,944
flip-flops. The lane delays give 2,476 cells for 1,305 flip-flops (x_delay_a
gone, two block delays and one flip-flop line a lane). The array's own short
lines (the r̄ write address, s̄, the COOL line and c_x in the vectoring
pipeline, moved from distributed memory to flip-flops) give 166 cells for
634 flip-flops. The vectoring candidate's slot number, encoded ahead of its
register (see below), gave 746 cells for 5 flip-flops in this run, more than
the encoder itself, so part of it is Yosys mapping the neighbouring logic
differently. The 204 distributed memories left are the per-slot words of
qr_array and qr_vector, the d_k banks, the pivot-written bits and the two
15-stage broadcast delays.

The build flow's run (``make ooc UNIT=qr_array``, nextpnr-ecp5 0.11.1, static
placer, 120 MHz, synthesis without wide LUTs and with sync resets folded)
placed and routed the 10-lane array on three seeds. The table gives the
array before and after the timing changes of the critical path table below
(the rows from 99.67 on), which cost 124 logic cells (24,651 to 24,775) and
205 flip-flops (25,927 to 26,132).

.. table:: qr_array, 10 lanes, out of context

   ====  ========  ========  =================================================
   Seed  Before    After     Limiting path after
   ====  ========  ========  =================================================
   1     105.04    123.44    factor read: block output, group OR, final OR
   2     99.67     122.17    the same
   3     108.01    118.55    the same
   ====  ========  ========  =================================================

After the changes the factor read port is the worst endpoint on every seed,
at 8.10 to 8.44 ns, of which 4.26 ns is the block's output delay. The next
endpoints are at 7.88 to 8.12 ns, in the rounding of the fp36 rotation
multiply. With the earlier recipe (wide LUTs, no reset folding) the array
before these changes reached 122.70, 114.89 and 110.05 MHz, limited by the
vectoring search. The array meets the 90 MHz core clock on every seed. The
26,000 flip-flops placed without trouble.

Twelve lanes
~~~~~~~~~~~~

The figures from here to the critical paths were measured on the 12-lane
array before the lane count and the delay lines changed.

The array was synthesized with Yosys 0.69 (synth_ecp5) and placed and routed
alone with nextpnr-ecp5 0.11.1, out of context on the LFE5U-85F (CABGA381,
grade 8) against a 120 MHz clock, seed 1. The current figures come from a
run of the array's own sources with the fp36 primitives as they were before
the smaller adder and reciprocal, so that they compare with the earlier run
(the per-lane copies of the QR timing run record, seed 1).

.. table:: qr_array, 12 lanes, out of context

   ==============  ==========  ==========  ====================================
   Resource        Now         Before      Note
   ==============  ==========  ==========  ====================================
   TRELLIS_COMB    43,992      46,458      now 27,680 LUT4, 4,900 CCU2C,
                                           657 DPR16X4
   TRELLIS_FF      27,564      28,230
   DP16KD          24          24          12 factor and 12 row memories
   MULT18X18D      56          56          48 in the lanes, 8 in the vectoring
   Fmax (MHz)      116.74      112.13      limited by the factor read port
   ==============  ==========  ==========  ====================================

The smaller own logic saves less after flattening than the separate
measurement below suggests (2,466 logic cells against 3,666 LUT4
equivalents), because the flattened synthesis had already merged part of it,
for example the lanes' AND gates into the OR trees behind them.

With the current, smaller fp36 primitives the build flow's own run
(``make ooc UNIT=qr_array``, seed 1) gives 34,729 logic cells (21,023 LUT4,
3,975 CCU2C, 657 DPR16X4), 27,556 flip-flops and 121.49 MHz, again limited
by the factor read port. Only seed 1 was run, so the spread over seeds, which
was about 3 MHz before, is not known for this version.

About half of the logic is the 25 fp36 adders (24 in the lanes and one in the
vectoring), each 744 LUT4 and 103 carry cells. The 24 rotation multiplies add
about 2,700 LUT4 and 1,300 carry cells and the reciprocal 843 and 456. The
lane delays are 432 distributed memories of 16 x 4 bits. The array is
therefore about three times the 15,000 LUTs that the requirements estimate for
it, and the adders alone exceed that estimate.

The first placement attempts kept the lane and vectoring delays in flip-flops
(43,000 of them) and failed to find a legal placement at about half of the
device. With the delays in distributed memory the flip-flop count fell to
about 27,000 and the array placed.

Own logic
~~~~~~~~~

The array's own logic, apart from the fp36 primitives, was measured with
``synth_ecp5 -noflatten`` as LUT4 plus two for each CCU2C and each
distributed-memory cell, with the primitives as they were before the smaller
adder and reciprocal. qr_array itself, qr_vector and the twelve lanes
(without their delays) took 10,422 (5,801, 1,081 and 12 × about 295) and
now take 6,799 (3,744 and 88 in its new delays, 843 and 12 × about 177),
35 % less. The flip-flops of qr_array and its delays fell from 4,483 to
3,754, while qr_vector gained 72 for the t3 line (1,185). The changes, with
the largest first:

* Factor memories are no longer cleared (see Operation). Each lane lost the
  write multiplexer of the clear and the AND gate of its factor read, whose
  zero now comes from the block's output reset, and the x' capture moved
  from an AND gate in every lane to one multiplexer behind a registered lane
  number. A lane's own logic fell from about 295 to about 177.
* The per-slot cool counters became one delay line of slot numbers. The
  slot state is written through one-hot head, tail, burst and skip words
  instead of binary decoders, and the vectoring count is written from the
  pivot carried down the vectoring pipeline rather than read back and
  incremented.
* The eligibility compares became compares for inequality.
* The loader gathers a group in a shift register, so the group reaches its
  lanes in order without a write decode or a multiplexer per lane.
* The weight memory d_k is six explicit banks of 16 words, and t3 takes a
  register line for its first use instead of a second slot-memory copy.
* The arbiters use one 64-bit carry chain each, and the group and lane
  decodes are tables.
* The broadcast words (slot, group, pivot, s̄, capture lane) travel in
  distributed-memory delays, which saves about 700 flip-flops for about 130
  LUT4 equivalents.

.. table:: Own logic by block, LUT4 equivalents (flip-flops)

   ==============================================  =============  =============
   Block                                           Before         After
   ==============================================  =============  =============
   slot state, per-slot words and their writes     2,718 (2,168)  1,333 (1,111)
   eligibility                                     1,053 (95)     496 (95)
   arbiters (oldest, encode, pick registers)       894 (151)      866 (190)
   loader                                          493 (0)        47 (864)
   capture and factor read                         469 (105)      287 (105)
   group and lane decodes, lane masks              380 (0)        290 (0)
   burst state and pivot-written bits              52 (102)       57 (128)
   broadcast lines and lane coefficient copies     28 (1,997)     54 (1,133)
   frame control                                   26 (14)        26 (14)
   cells without a source line                     419 (0)        964 (0)
   qr_vector (whole)                               1,081 (1,113)  843 (1,185)
   twelve lanes (without delays)                   3,540 (1,224)  2,124 (1,224)
   ==============================================  =============  =============

The cells without a source line are mostly the capture multiplexer and
the read multiplexers of the slot memories, which lose their source in
mapping. The flip-flops of the loader's group registers were counted with
the declarations before, which is why the loader row gains them.

The split keeps logic from being shared across blocks, so the blocks of
qr_array add up to more than the module (6,532 against 5,801 before, 4,420
against 3,701 after), and the figures show where the logic sits rather than
exactly what each change saved. The split was made before the factor read OR
was grouped, which added 43.

Critical paths
~~~~~~~~~~~~~~

Each path below limited a run and was then pipelined or restructured. The
4-lane array was used for quick runs, the 12- and 10-lane arrays for the
figures above.

.. table:: Paths found and their fixes

   ======  ========  ===========================================  =============================================
   Lanes   Fmax      Path                                         Fix
   ======  ========  ===========================================  =============================================
   4       77.7      slot pick, a 32-deep priority chain          lowest set bit by carry chain, candidate register
   4       101.1     DP16KD output (4.3 ns) into the multiplier   a fabric register behind each block output
   4       104.5     per-slot distributed memory into a multiply  read a cycle ahead into registers
   4       112.7     take_next, fanning out to the burst state    last issue of a burst flagged a cycle ahead
   12      87.4      active lane mask from group and pivot        first-group masks formed when a burst loads
   4       115.8     delay-line read address into rmul operand    registered read pointer and output
   12      104.0     factor read: block output through a mux      one-hot lane select, OR of the lanes
   4       103.0     vectoring result into row_ready              δ and x_0 held until their port is free
   4       110.3     d_k in a block RAM, output into the adder    d_k kept in distributed memory
   12      101.1     idle into the frame_start clear fan-out      idle registered
   12      108.8     s̄ register shared by all lanes' rmul B       a kept copy per lane, fed a stage earlier
   12      108.98    group lane into row_ready and accept          loader flags computed a cycle ahead
   12      112.13    vectoring adder into the reciprocal           not yet fixed (needs a latency change)
   12      109.30    factor read: block output into the lane OR    not yet fixed (port latency)
   12      97.50     next_coef memory read into the write enable   pivot-written bit set a cycle after the
                     of the pivot-written bits                     take, from the cur registers
   12      108.73    factor read: block output through the lane    d_k reset off the diagonal inside
                     OR and the d_k select                         qr_vector, so only an OR is left
   12      99.83     factor read: the same OR, still three LUT     lanes ORed in kept groups of four,
                     levels, lanes placed far apart                two LUT levels
   12      116.74    factor read: block output, group OR, final    not fixed (port latency)
                     OR (4.1 ns block, 4.1 ns routing)
   10      111.23    vectoring candidate through the slot          slot number encoded ahead of the
                     encoder and slot memories into qr_vector      candidate register
   10      110.05    vector_ok through the oldest-slot chain and   search registered one-hot, slot number
                     the slot encoder                              formed from it a cycle later
   10      99.67     frame clear counter and burst take into the   write enable, address and value
                     write enable of the pivot-written bits        registered
   10      113.13    next pivot through the group and lane         lanes dropped at stage 2, lane decoded
                     decode into the first-group mask              from cur_pivot at stage 1
   10      123.21    phase compare into the vectoring operands     operand selects decoded a cycle ahead
   10      103.42    coefficient memory read into cur_last         identity and form flags in flip-flops
   10      110.64    count increment into the vectoring counts     count formed in a register ahead
   10      113.46    factor_ready into the d_k read address        read select from factor_ready alone
   10      122.85    COOL line slot compare into done_next         one-hot decode in the line's last stage
   10      111.35    issue group into the factor address, base     kept copies of group and pivot in each
                     tables shared across lanes                    lane, address formed behind them
   10      118.55    factor read: block output, group OR, final    not fixed (port latency)
                     OR
   10      123.17    rounding of an fp36 rotation multiply         not fixed (in the primitive)
   ======  ========  ===========================================  =============================================

The rows from 99.67 on were read from the ten worst endpoints of each run,
from the detailed timing report of nextpnr, so some of them were second or
third behind the worst path of their run (113.13, 123.21 and 122.85 MHz).
The last two rows are the worst endpoints left after the changes.

The per-lane copies of the coefficient and select registers, kept from
merging with a keep attribute on their always block, an r̄ write address
formed a stage ahead in each lane (stage 26) and loader flags computed a
cycle ahead brought the array to 109.30 to 112.13 MHz on three seeds with
46,458 logic cells and 28,230 FF (the QR timing run record), the column
before in the resource table. The smaller own logic, the d_k reset and the
grouped factor OR then gave 116.74 MHz on seed 1 with the same primitives,
and 121.49 MHz with the current ones. The rows above the 10-lane rows were
found from the worst path of each run alone.
