Null-space projection
=====================

The projection unit takes one track's builder rows at a time, folds the three
feature columns into pivots 0, 1 and 2 of a small factor of its own with the
Givens fold of the engine specification, and passes the rows that are not
absorbed on to the QR array without their feature columns. The engine has two
units, each fed by its own builder. Each unit clears its factor for every
track.

.. table:: Ports of null_proj (core clock)

   ===================  ====  ====  ===================================================
   Port                 Dir   Bits  Meaning
   ===================  ====  ====  ===================================================
   clk                  in    1     core clock
   rst                  in    1     synchronous reset, active high
   in_valid             in    1     builder row stream word valid
   in_ready             out   1     word accepted when in_valid and in_ready are high
   in_data              in    36    fp36 word of a 101-word builder row record
   in_last              in    1     last word (residual) of a row record
   in_track_last        in    1     with in_last: this row is the track's last row
   out_valid            out   1     projected row stream word valid
   out_ready            in    1     word taken when out_valid and out_ready are high
   out_data             out   36    fp36 word of a 98-word projected row record
   out_last             out   1     last word (residual) of a row record
   out_track_last       out   1     with out_last: last output row of the track
   status_valid         out   1     one-cycle pulse, once per track
   status_rows          out   6     rows of the track that were output
   status_rejected      out   1     fewer than three rows of the track were absorbed
   status_sat           out   1     an operation on the track's rows saturated
   ===================  ====  ====  ===================================================

An input record is δ, f0, f1, f2, the 96 clone columns and the residual (the
builder row of the specification's row record table). An output record is the
row's final weight δ, its 96 clone columns after the fold and the residual,
98 words. The unit counts the words of every input record and takes word 100
as its last, so in_last is not checked and in_ready never depends on the word
offered. in_ready can drop for single cycles inside a record (see
Operation). in_track_last is read only on word 100. A track has 2n rows with
n ≤ 16, so at most 32, and the unit handles any count from 1 to 32. The first
row after reset, and every row after one with in_track_last, starts a new
track.

A row is absorbed when it is vectored at a pivot whose d_k is zero (every
track's first row that reaches a pivot with x_k and δ non-zero). An absorbed
row leaves its weight at zero and is dropped. Every other row is output, in
input order, including rows whose weight was zero on input and rows of a
rejected track. A rank-deficient track thus leaves more than 2n − 3 rows, and
they are in the left null space of the columns that were absorbed, because
every pivot that absorbed nothing met x_k = 0 or δ = 0 on every row.

status_valid pulses in the cycle after the word with out_track_last has been
taken. For a track that outputs no row it pulses once the track's last row has
been folded. The status fields are valid only in that cycle, and status has no
ready, so the receiver must take every pulse. Statuses come in track order.
status_sat reports a saturation flag of any operation that belongs to one of
the track's rows, absorbed or not.

While rst is high in_ready, out_valid and status_valid are low, and a record
in progress on either stream is lost. The first word after rst falls is
taken as word 0 of a new record and of a new track.

Operation
---------

A row is loaded into one of four slots. The loader writes the whole record
into the slot's part of the input memory and keeps δ and the three feature
words beside the slot as well, because the vectoring reads them there. These
words have two writers, the loader and the pivots (the new δ of a vectoring,
the rotated x'_1 and x'_2), which can meet in one cycle on different slots.
They share one small distributed memory for δ and one for the features, each
with one write port. The pivots write from fixed pipeline stages, so the
loader gives way: in a cycle in which a vectoring ends, or a rotation writes
a feature word, in_ready is low if the next input word is δ or a feature
word. That costs the loader a cycle at most a few times a row. The skip test
reads zero flags that are written with the words. The slot then visits pivot 0, 1 and
2 in turn, and every pivot serves the slots in arrival order, one row at a
time. At its pivot a row is either skipped or folded:

1. If x_k or δ is zero the row passes the pivot unchanged at once. If it
   is the first row of its track, the pivot is marked empty, so that the next
   row of the track finds d_k = 0.
2. Otherwise the row is vectored in the order of the specification (c_x,
   t = δx_k, d' = d_k + c_x t, g, c̄, s̄ = coef(t g), δ' = δc̄) and then rotated,
   one column a cycle from column k + 1 to the residual (column 99).

The factor is never cleared. A pivot that is empty for the row's track
(first row of a track, or every earlier row of the track skipped it) reads
d_k as zero in the vectoring, and the rotation reads every r̄_kj of that pivot
as zero. The same row writes the new r̄_kj, so a later row of the track finds
them. A row that meets d_k = 0 is absorbed: its weight becomes zero, it skips
the pivots that follow and it is not output.

A rotation at pivot 0 or 1 writes every new word into the work memory, and
the feature words x'_1 and x'_2 into the slot registers too, because they are
the next pivots' x_k. At pivot 2 the words go into the output buffer, behind
the row's final δ. A row that is still live at pivot 2 but skips it is
copied to the output buffer without arithmetic. After pivot 2 the row waits
32 cycles for its last factor write and saturation flags and then frees its
slot.

Each finished row pushes an entry into a record queue of 16: one for every
output row, and one for a track's last row if that row was absorbed, so that
a track without an output row still gets its status. A row's last word
leaves only when the entry behind it is known, since that entry says whether
the row was the track's last output row. The track totals (rows out, rows
absorbed, saturation) are kept at the same point and travel with the entry.

Arithmetic and reservations
---------------------------

The unit has two full multipliers (fp36_mul, 8 MULT18X18D in all), one
subtractor, one adder, one iterative reciprocal (fp36_recip_iter) and three
coefficient roundings. The iterative reciprocal has the latency of the
pipelined one but takes a new operand only every 15 cycles, which costs
about 800 LUT4 and 2,100 flip-flops less. The
operands of multiplier A and the coefficient operand of multiplier B are
chosen a cycle ahead into registers, from the reservation of the next cycle,
so no select follows those registers. A multiplier result is only used in the
cycles reserved for it, so these registers are not cleared between users.
The other operands are ORed from one-hot selects, as the arithmetic results
they include cannot be registered ahead. Two
pair lanes of two rotation multiplies each, as in the QR array, would give
the same 8 MULT18X18D but could not vector, because the vectoring needs full
28 × 28 products. The two full multipliers do both.
A rotation multiply runs on a full multiplier with the coefficient padded by
ten zero bits, which gives exactly the rmul result. The cost is that the
rotation runs at one pair a cycle instead of two, which the budget below
shows to be enough.

The multipliers and the adder are shared by all three pivots through a
reservation table. It holds one bit per resource and future cycle (74 cycles
for multiplier A, 68 for B and 29 for the adder) and shifts by one every
cycle. Each cycle either one vectoring starts or one rotation column issues,
and only if every use it will make is free. Every vectoring starts its
reciprocal at stage 37, so a vectoring also waits until 15 cycles have passed
since the last vectoring start. Pivot 2 has priority over 1 and
1 over 0 for both. A vectoring makes its first product 16 cycles after its
start, later than any use of a rotation issued before it, so a vectoring
never waits for rotations. It blocks about six rotation issues.

.. table:: Rotation stages, cycles after issue

   =====  ===================================================================
   Stage  Work
   =====  ===================================================================
   0      issue: pivot, slot, column, form, write target
   1      input, work and factor memory addresses
   2      block outputs
   3      x_j and r̄_kj (zero for an empty pivot) in fabric registers,
          multiplier A: c_x r̄_kj
   9      subtractor: x_j − c_x r̄_kj
   16     x'_j written, multiplier B: s̄ x'_j (s̄ x_j in the second form),
          second form only, multiplier A: coef(c̄) r̄_kj
   22     adder: r̄_kj + s̄ x'_j, or coef(c̄) r̄_kj + s̄ x_j
   29     r̄'_kj written
   =====  ===================================================================

.. table:: Vectoring stages, cycles after start

   =====  ===================================================================
   Stage  Work
   =====  ===================================================================
   16     multiplier A: t = δ x_k, coefficient rounding: c_x = coef(x_k)
   22     multiplier A: c_x t (coefficient padded)
   28     adder: d' = d_k + c_x t, d_k read as zero for an empty pivot
   35     d' written, and registered twice more on its way to the reciprocal
   37     reciprocal: g = 1/d' (one start in 15 cycles)
   67     multiplier A: c̄ = d_k g, multiplier B: t g
   73     s̄ = coef(t g) and coef(c̄), form from the exponent of c̄,
          multiplier A: δ' = δ c̄
   79     δ' written, rotation may issue from the next cycle
   =====  ===================================================================

A rotation column that needs no arithmetic (the weight word at pivot 2, and
every column of a row that is copied) issues through the same stages but
reserves nothing. In the second form multiplier A is used twice, so a row in
that form issues 13 columns, then waits 13 cycles, and runs at half rate.

Schedule
--------

The order rules follow from the pivot being owned by one row from the start
of its vectoring to its last issue:

* A row starts at pivot k only after its own pivot k − 1 has issued its last
  column. The vectoring at k reads the feature word that pivot k − 1 wrote at
  stage 16 of its first issues, and its first rotation read comes at least 81
  cycles after the last issue of pivot k − 1, whose last write of x' is at
  stage 16.
* Row n + 1 starts pivot k only after row n has issued its last column there
  (or skipped it). Its first factor read then follows row n's last factor
  write, at stage 29, by at least 50 cycles. Its d_k read at stage 28 follows
  row n's write at stage 35 of a vectoring that started before row n's
  rotation.

Every factor word and every d_k therefore sees exactly the sequence of
updates of the sequential fold, row after row. The pivot coefficients (c_x,
s̄, coef(c̄)) are taken from the pivot memories at stages 3 and 16 of each
issue. The next row at the same pivot overwrites them from its stage 18 at
the earliest, after the last use.

The three pivots work as a pipeline, so a row at pivot 2, the next row at
pivot 1 and the one after at pivot 0 share the arithmetic. One pivot spends
at least 81 + (99 − k) cycles on a row, about 180. The multipliers need more.
A row that is not absorbed makes 99 + 98 + 97 = 294 rotation issues of two
products each and three vectorings of five, 603 products or 302 cycles of the
two multipliers. Second-form pivots add a product for each of their pairs.

Budget
------

At full load a frame has 96 tracks of 16 observations, 48 for each unit, so
a unit takes 1,536 builder rows and gives 48 × 29 = 1,392 projected rows.
A run of exactly that load in Verilator (48 random tracks of 16 observations,
clone columns of one slot for each observation, no stalls on either side,
325 second-form pivots, every output word compared with a bit-exact fold in
the specification's order) gave the following.

.. table:: One unit at full load

   ============================================  ============
   Quantity                                      Value
   ============================================  ============
   Cycles from first input word to last output   604,948
   Cycles per builder row                        394
   Cycles per projected row                      435
   First output row after the first input word   1,897 cycles
   ============================================  ============

Both units together give the array its 2,784 rows in about 0.60 M cycles,
or 6.7 ms at 90 MHz. The array needs 1.08 M cycles for them at its dense rate
(1.19 M in its own full-load run), so the units need 56 % of the array's time
and the array, not the projection, sets the frame time. In rows, the array
folds one row in about 427 cycles and the two units deliver one every 217.
The margin also covers the 394 cycles a row takes against the 302 that the
multipliers alone would allow, which come from the four slots and from the
pivots waiting for each other.

At 75 MHz (grade 7) the cycle counts are unchanged and the projection takes
8.1 ms against the widened array's 12.4 ms of dense work.

The full-load run above was made before the word delays moved into block
RAMs, the slot words into shared memories and the reciprocal became
iterative, and it has not been repeated. The last two changes can delay a
vectoring start or an input word. In the testbench (``make tb-proj``) the
cases took the following cycles, with random stalls drawn from the seed.

.. table:: Testbench cycles before and after the area changes

   ========================  ======  =========  =========  ======================
   Case                      Seed    Before     After      Change
   ========================  ======  =========  =========  ======================
   lengths_2_to_16           2718    107,381    107,614    +0.22 %
   lengths_2_to_16           1       107,543    107,807    +0.25 %
   all twelve cases          2718    261,214    263,264    +0.78 %
   all twelve cases          1       261,877    261,850    −0.01 %
   ========================  ======  =========  =========  ======================

Apart from long_stalls, whose long output stalls are drawn per cycle and so
move with any change of timing (+7.4 % with seed 2718, −1.8 % with seed 1),
every case changed by less than 0.4 % on both seeds. Through the core, the
six full-load frames of ``make tb-core-full`` took between 111 cycles less
and 390 cycles more from frame event to applied update (at most 0.02 %) than
the same sources without the change, and still passed, because the QR array
and not the projection sets the frame time.

Memory
------

.. table:: Memories

   ==================  ==========================  =====  ================
   Memory              Place                       Words  Address
   ==================  ==========================  =====  ================
   input rows          DP16KD                      404    128 slot + word
   work rows           DP16KD                      404    128 slot + j + 1
   factor r̄_kj         DP16KD                      294    128 k + j
   output buffer       DP16KD                      512    ring, 98 a row
   δ, f0..f2           distributed, one write      4 + 16
                       port each, per slot
   d_k, held d_k, t,   distributed, per pivot      18
   c_x, s̄, coef(c̄)
   record queue        distributed, two read       16
                       copies
   port ring           distributed memory          4      head, tail
   word delays         DP16KD, one a delay         8, 16  ring
   control delays      flip-flops                  6-32   shift register
   ==================  ==========================  =====  ================

The four word delays of the rotation (x_j to stages 9 and 16, r̄_kj to
stages 15 and 22) take a block RAM each, used as a ring with the block's
registered read and one fabric register behind it, so the block's slow
output never starts a path into the arithmetic. Distributed memory would
take 9 TRELLIS_DPR16X4 and about 54 logic cells a delay. The control word
delays and the 32-cycle row delay are shift registers, because flip-flops
are plentiful in the unit and cost no LUTs there.

Each of the four row blocks is used in its 512 x 36 pseudo dual-port mode with
one write and one read a cycle. A read and a write can meet on one address
only where the word read is not used, so the blocks are built without the
bypass that Yosys would otherwise add for that case. The loader writes the input memory, the
rotations read it or the work memory (one issue a cycle, so one read), and
write back into the work memory, the output buffer or the factor, each from
its own stage. With the delays a unit takes eight blocks, four more than
its budget.

The output buffer takes a row only when 98 words are free, and a row is
allocated at its pivot 2 start. It holds five rows, so the record of the last
row is always able to complete while the rows before it drain.

Resources and timing
--------------------

The unit was synthesized alone with synth_ecp5 (Yosys 0.69) and placed and
routed with nextpnr-ecp5 0.11.1, out of context, on the LFE5U-85F in
CABGA381 at speed grade 8 against 120 MHz, a third above the core clock, by
the out-of-context target of the build flow (seed 1). The run used the unit's
own sources with the fp36 primitives as they were before the smaller adder
and reciprocal, so that the figures show the unit's own logic against the
earlier run.

.. table:: Resources of one unit

   ==================  ==========  ==========  ============================
   Resource            Used        Before      Budget of one unit
   ==================  ==========  ==========  ============================
   LUT4 (placed)       7,111       8,404       3,000 (first estimate)
   of which CCU2C      951         948
   TRELLIS_FF          5,452       6,798
   DP16KD              4           4           4
   MULT18X18D          8           8           8
   TRELLIS_DPR16X4     184         73
   ==================  ==========  ==========  ============================

The placed LUT4 count includes the carry and distributed-memory cells. The
fp36 primitives alone (adder, subtractor, reciprocal, two multipliers and
three coefficient roundings) take about 2,700 LUT4, 870 CCU2C and 4,100
flip-flops by the arithmetic section's figures, the reciprocal being more
than half of the flip-flops. The first estimate of 3,000 LUTs a unit is
still exceeded by a factor of about 2.4, so the two units take about 14,200
LUT4 instead of 6,000.

Own logic
~~~~~~~~~

The unit's own logic, apart from the primitives, was measured with
``synth_ecp5 -noflatten``, as LUT4 plus two for each CCU2C and each
distributed-memory cell. It fell from 3,895 to 2,105 (null_proj 3,558 to
1,980, the four block memories 212 to 0, the delays 125), and its flip-flops
from 2,177 to 1,082 in null_proj and 332 to 0 in the memories. The figures
by block come from a copy of the unit in which each block was moved into a
submodule before mapping, so they add up to a little more than the whole.

.. table:: Own logic by block, LUT4 equivalents (flip-flops)

   =============================================  ===========  ===========
   Block                                          Before       After
   =============================================  ===========  ===========
   register arrays (slot words, record entries)   1,718 (798)  367 (96)
   operand selection of the shared arithmetic     999 (78)     550 (108)
   vectoring operand decode and registers         502 (109)    571 (77)
   pivot state machines and pivot words           334 (704)    399 (186)
   output side and record queue                   515 (139)    203 (81)
   block-memory read bypass (four memories)       212 (332)    0 (0)
   memory write ports                             86 (36)      398 (36)
   issue control word                             129 (0)      129 (0)
   all other blocks                               413 (522)    433 (555)
   =============================================  ===========  ===========

The split keeps logic from being shared across blocks, so the blocks of
null_proj add up to more than the module (4,696 against 3,558 before, 3,050
against 1,980 after), and the figures show where the logic sits rather than
exactly what each change saved. The bypass row is the four block memories'
own logic.

Three changes give most of it. The slot words and the per-pivot words moved
from flip-flops, written through a multiplexer for each word, into small
distributed memories (the slot words as a loader copy and a pivot copy with
a flag, as described above). The record queue moved into a distributed
memory with one read copy for the head entry and one for the entry behind
it. The four block memories lost the read bypass that Yosys builds when a
read and a write may meet, which the schedule never lets happen on a word
that is used. The operand registers of the multipliers take their vectoring
operands from a fetch stage three cycles ahead, which keeps the memory reads
off the operand path.

.. table:: Out-of-context timing, grade 8, 120 MHz target

   ======  ====  ==========  ==========================================================
   Design  Seed  Fmax (MHz)  Limiting path
   ======  ====  ==========  ==========================================================
   before  1     123.30      vectoring step decode into the multiplier A operand
   before  2     119.47      column test of pivot 2 through the issue choice into the
                             slot stage update
   before  3     121.17      the same path as seed 2
   after   1     117.10      vectoring count decode through the slot feature memory
                             into the multiplier A operand (first version)
   after   1     125.52      column of pivot 2 into the issue control word (c1)
   ======  ====  ==========  ==========================================================

The first placements reached 91 MHz, limited by the vectoring step decode
feeding the multiplier operand selection in the same cycle. The steps are now
decoded a cycle ahead into registers and the operands were ORed from one-hot
selects. The reciprocal then limited at 109 MHz, because the adder and the
reciprocal's first stage are placed far apart, and two registers were added on
that path (two cycles more of vectoring). A registered view of each pivot's
next row and of the record queue room removed the last control paths. The
reciprocal's own first stage, an operand select and a 28-bit subtraction
before its first register, still comes close in some placements, with most
of its 8.3 ns in routing. A version that also flagged the weight word and
the last column a column ahead placed worse on all three seeds (118.0,
114.3 and 105.6 MHz, the last two limited by that reciprocal path) and was
not kept.

The first version of the smaller unit read the feature memory in the cycle
before its use and reached 117.10 MHz. With the fetch stage the unit reaches
125.52 MHz on seed 1. With the current, smaller fp36 primitives the build
flow's own run (``make ooc UNIT=null_proj``, seed 1) gives 5,812 LUT4 (6,182
logic cells), 5,433 flip-flops and 135.17 MHz, limited by the column of pivot
2 into the slot stage update. Seeds 2 and 3 and grade 7 were not run on the
smaller unit.

Block RAM delays and iterative reciprocal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole design did not fit the device in logic cells while block RAMs were
spare, so the word delays moved into blocks, the control delays into
flip-flops, the two copies of δ and of the feature words into one memory
each, and the reciprocal became iterative. The figures below are the packer's
``Device utilisation`` lines of ``nextpnr-ecp5 --85k --package CABGA381
--speed 8 --out-of-context --pack-only`` on the unit synthesized alone with
the build flow's recipe (``synth_ecp5`` with adders of up to 8 bits in LUTs).

.. table:: One unit, packed alone

   ==================  ======  =====
   Resource            Before  After
   ==================  ======  =====
   TRELLIS_COMB        5,883   4,412
   TRELLIS_FF          5,433   3,746
   TRELLIS_RAMW        184     99
   DP16KD              4       8
   MULT18X18D          8       8
   ==================  ======  =====

By step, the delays saved 344 logic cells and added 421 flip-flops, the
iterative reciprocal saved 854 cells and 2,088 flip-flops, and the shared
slot memories saved 273 cells. Moving δ into flip-flops instead, with a
multiplexer for each reader and each word, was tried and saved 3 cells for
140 flip-flops, so it was not kept.

.. table:: Out-of-context timing after the change, grade 8, 120 MHz target

   ====  ==========  ==========================================================
   Seed  Fmax (MHz)  Limiting path
   ====  ==========  ==========================================================
   1     138.22      output buffer read pointer through the free-space test
                     into the state of pivot 2
   2     130.86      column of pivot 2 through the issue choice into the slot
                     stage update
   3     130.58      column of pivot 2 through the issue into the slot stage
                     update
   ====  ==========  ==========================================================

Seed 1 is the build flow's ``make ooc UNIT=null_proj``. Seeds 2 and 3 were
placed and routed by hand from the same netlist with the same options. The
path of seeds 2 and 3 also limited the unit before the change, which reached
135.17 MHz on seed 1.

After the change ``make tb-proj`` passes its twelve cases with Verilator on
seeds 2718 and 1 and with Icarus on seed 2718.
