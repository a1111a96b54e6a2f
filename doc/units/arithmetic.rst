fp36 arithmetic primitives
==========================

Every fp36 operation of the engine specification is built as one pipelined
primitive. A primitive takes a new operation every cycle, has no clock enable
and no reset, registers its operands on entry and its result on exit, and
raises ``sat`` in the cycle in which ``y`` carries a saturated result. The
depths are collected in ``rtl/arith/fp36_latency.vh`` so that users can align
their own pipelines to them.

.. table:: Primitives

   ==========  ===============================  =======  ==========  =====  =====  =====
   Module      Ports                            Latency  MULT18X18D  LUT4   CCU2C  FF
   ==========  ===============================  =======  ==========  =====  =====  =====
   fp36_add    clk, a[35:0], b[35:0], y, sat    7        0           344    63     383
   fp36_sub    same as fp36_add                 7        0           346    63     383
   fp36_mul    clk, a[35:0], b[35:0], y, sat    6        4           118    75     430
   fp36_rmul   clk, c[25:0], a[35:0], y, sat    5        2           114    55     266
   fp36_recip  clk, a[35:0], y, sat             30       0           81     441    2,272
   fp36_coef   clk, a[35:0], y[25:0], sat       2        0           50     16     65
   ==========  ===============================  =======  ==========  =====  =====  =====

The latency counts clock edges from the edge that samples the operands to the
edge that registers ``y``. An operand presented in cycle t therefore gives its
result in cycle t + latency. The cell counts are from synth_ecp5 of the module
alone. For fp36_add, fp36_sub and fp36_recip they are those of the synthesis
step of ``make ooc UNIT=name``, which reads every source of ``rtl/files.f``
and flattens the unit. A CCU2C takes the place of two LUT4, so the adder comes
to 470 LUT4 equivalents and the reciprocal to 963. ABC maps the adder
differently when unrelated lines change (we saw 616 to 650 for the same
logic), so a figure a few per cent under a budget is no margin.

Rounding and range
------------------

All primitives end the same way. The exact result is reduced to a 28-bit
significand (18 bits for the coefficient), a round bit and a sticky bit, and
is rounded once to nearest with ties to even. A carry out of the rounding
raises the exponent by one. Only then is the range applied: a biased exponent
of 255 or more gives the largest magnitude with the exact result's sign and
sets ``sat``, and a biased exponent of 0 or less gives +0 with no flag. Any
zero result is written as all zeros. An operand with exponent 255 is read as
the largest finite magnitude of its sign.

To keep the last stage short, the stage before it prepares the range verdict
for both outcomes of the rounding (with and without the carry). The last stage
is then the fraction increment and a choice between two flags.

Adder
-----

The adder orders its operands by magnitude with one 35-bit compare of the raw
exponent and fraction fields, and shifts the smaller significand right into a
31-bit field that keeps a guard, a round and a sticky bit below the larger
one. One carry chain adds or subtracts. The sum is normalized by whole
nibbles in one stage and by up to three more places in the next two, and the
rounding stage follows.

An exponent of 255 is read as 254 with every fraction bit set, but only after
the compare: the swap forces the fraction bits to one and the exponent
distance uses 254. The raw compare still orders every pair that matters,
because a pair it orders the wrong way round has equal values (exponent 255
against 254 with all fraction bits set, or two words with exponent 255). A zero
operand likewise keeps its fraction bits through the compare. As the smaller
operand it is cleared at the input of the shifter. When both operands are zero
the larger one gets no hidden bit, its stray fraction bits land below the
range and the result is flushed to +0.

Each shift step ORs the bits it drops into bit 0, so the sticky bit is formed
from the bits shifted out. In a subtraction this keeps the lowest bit of the
difference set whenever bits were lost, so a result that lies just below a
tie is never rounded as a tie. A distance of 32 or more clears the field and
sets the sticky bit alone, which is what the shift would give. When the
exponents differ by one or less nothing is lost and the difference is exact,
however many leading zeros it has. Three or more leading zeros occur only
then, and the two lowest sum bits are clear, so the count leaves them out.

Most of the adder's logic is in its two shifters, and each of them makes its
last step on the inputs of the carry chain that follows it. A CCU2C half is a
LUT4 whose output is the propagate term, and its generate term is
``INIT[3:0]`` on A and B alone. With A as one addend, D as the select and B
and C as two neighbouring bits of the other addend, a half adds A to the bit
that D selects, and its function at C = D = 0 is still A, the right generate
term. The add chain so makes the alignment step by one place, and the
rounding chain makes the normalization step by one place. The exponent
distance takes the same trick the other way round. Its propagate term
depends only on the two raw exponents, whatever their order, so only the
generate term needs the larger exponent from the swap.

The exponent after normalization is kept one low, and the rounding chain
adds the one back at the hidden bit position, so the exponent stage needs a
single subtraction of the leading zero count and its sign is the flush
verdict. A sum at exponent 255 or more takes one more off in that
subtraction and has its fraction set to all ones in the rounding chain,
which leaves the largest magnitude. A flushed result clears every input of
the rounding chain, the hidden one included, so the output register has no
reset for it. Its only set and reset is the case of a sum that rounds up from
the largest magnitude: the rounding carry reaches exponent 255, and the
register writes the largest magnitude back and ``sat`` is raised. An exponent
of 0 or less before rounding is flushed. A rounding carry cannot lift such a
sum into the range, because a sum below 2⁻¹²⁶ is exact.

.. table:: Adder stages

   =====  ===========================================================
   Stage  Work
   =====  ===========================================================
   1      operand registers, exponent 0 and 255 flags
   2      magnitude compare, swap, exponent distance on one chain
   3      alignment shift by 16, 8, 4 and 2, sticky bit
   4      alignment step by 1 and 32-bit add or subtract on one chain
   5      leading zero nibbles, shift by whole nibbles, overflow
   6      shift by 2, exponent less the count, flush verdict, round bit
   7      shift by 1 and rounding increment on one chain, output register
   =====  ===========================================================

The subtractor is the adder with the sign of ``b`` flipped. That is exactly
the specification's neg, because a word with exponent 0 is zero whatever its
sign bit says.

Multipliers
-----------

A 28-bit significand is split into an 18-bit high part and a 10-bit low part.
The full multiply forms the four partial products high × high, high × low,
low × high and low × low, each in one MULT18X18D. The outer two do not overlap
and are simply concatenated, the two middle ones are added in stage 3 and the
sum is added in stage 4. Stage 5 normalizes by one place and stage 6 rounds.

The rotation multiply takes the 18-bit coefficient significand against the
high and low parts of the 28-bit operand, on two MULT18X18D, and has one stage
fewer. A coefficient padded with ten zero bits is an exact fp36 word, so the
full multiplier also computes rmul exactly. The vectoring pipeline of the QR
array uses that to run its rmul on a full multiplier.

The multipliers are inferred from 18 × 18, 18 × 10 and 10 × 10 products with
registered inputs and outputs. Yosys does not pack those registers into the
MULT18X18D, so the blocks run unregistered between fabric registers.

Reciprocal
----------

The reciprocal is a non-restoring division with one quotient bit per stage and
no multipliers. For a significand m = M·2⁻²⁷ with 2²⁷ ≤ M < 2²⁸ the quotient
2/m lies in (1, 2], so its leading bit is one and is not computed. Twenty-eight
stages then form the 27 fraction bits and one round bit. Each stage doubles the
partial remainder and subtracts M from it when it is not negative, or adds M
when it is, on one carry chain with the operation as a run-time control. A
negative partial remainder is the restoring remainder less M, so every stage
forms the same trial difference as a restoring stage, and the quotient bits
(the signs of the new remainders) are exactly those of restoring division. No
stage needs a remainder multiplexer. The first partial remainder, 2²⁹ − 3M, is
formed as M − 4·frac from the fraction field.

The remainder of 2⁵⁶ / M is never zero for 2²⁷ < M < 2²⁸ (only a power of two
divides 2⁵⁶), so the exact quotient is never a tie and always lies above the
truncated one. Rounding up exactly when the round bit is set is therefore
correctly rounded, and no remainder check or correction step is needed. For
M = 2²⁷ every quotient bit and the round bit come out set. The rounding
increment of exponent and fraction together then carries into the exponent
and gives the exact power of two, so this case needs no path of its own.

The result exponent is 253 − e before that carry, which makes 254 − e for a
power of two. Results below 2⁻¹²⁶ flush to +0 (e ≥ 254, or e = 253 unless the
operand is a power of two). The first stage prepares this verdict, so that
the last stage holds only the increment. An operand with exponent 255 flushes
like one with exponent 254, so its fraction bits are never read. recip(0)
gives +max and sets ``sat``. No non-zero operand can saturate.

The division costs 81 LUT4, 441 CCU2C and 2,272 flip-flops, almost all of it
the 28 carry chains and the remainder and divisor registers. A seed table with
two Newton steps would need four to six more multipliers per instance, and the
array has one reciprocal against a tight multiplier budget, so we spend
fabric instead.

Iterative reciprocal
--------------------

The covariance unit and the track engines need a reciprocal only now and
then, mostly one that depends on the last, so the 28 stages of fp36_recip
sit idle there most of the time. ``fp36_recip_iter`` gives the same results
with the same latency from one small datapath. It takes an operand only in
a cycle with ``start`` asserted, and a new one at most every 15 cycles.

.. table:: fp36_recip_iter ports

   =======  =========  =====  ==========================================================
   Port     Direction  Width  Function
   =======  =========  =====  ==========================================================
   clk      in         1      clock
   start    in         1      a is sampled in this cycle and a division begins
   a        in         36     operand, read only in a start cycle
   y        out        36     result, equal to fp36_recip's for the same operand
   sat      out        1      recip(0), as on fp36_recip
   idle     out        1      a start may be given in this cycle
   =======  =========  =====  ==========================================================

The division is the non-restoring one of fp36_recip, folded onto two 29-bit
``add_sub_chain`` instances in series, so each cycle makes two steps. We do
not form the first remainder 2²⁹ − 3M. The start loads the remainder with
2²⁷ instead, and the two steps from there subtract M twice and arrive at
exactly 2²⁹ − 3M. Their two quotient bits are dropped. Fifteen cycles make
30 steps, which gives the dropped pair, the 27 fraction bits and the round
bit, taken as the sign of the remainder after step 29. Every remainder and
quotient bit is therefore the one of the pipeline, and rounding, exponent,
flush and saturation follow fp36_recip unchanged.

.. table:: fp36_recip_iter schedule, start in cycle 0

   =====  =====================================================================
   Cycle  Work
   =====  =====================================================================
   0      ``start`` and ``a``, sampled at the end of the cycle
   1-15   two division steps a cycle, ``idle`` low in cycles 1 to 14
   15     last two steps, result written to the holding register, ``idle``
          high, a start may come in this cycle
   30     ``y`` and ``sat`` written, then held until the next result
   =====  =====================================================================

The holding register keeps sign, zero flag, flush verdict, exponent and the
28 quotient bits while the next operand is being divided. Rounding and the
range checks sit between it and ``y``, as in the last stage of fp36_recip.
With a start every 15 cycles two divisions overlap, and their outputs are 15
cycles apart.

A start is only allowed while ``idle`` is high. A start given in cycles 1 to
14 abandons the division in progress, and that result never appears. There
is no reset port, like on the other primitives. The step and output control
takes its configuration values (``idle`` high), and ``y`` and ``sat`` are
undefined until the first result.

One step a cycle would save a chain, but the 30 steps from 2²⁷ would then
end one edge too late for the latency, so the first remainder would need its
own subtractor again, and a start could come only about every 29 cycles. Two
steps a cycle fit the latency without it, and the two chains in series still
leave margin at 120 MHz. Three steps a cycle were not tried.

.. table:: fp36_recip_iter resources and timing, grade 8, out of context

   ================  =====  =====  ================  =====  ==========
   Module            LUT4   CCU2C  LUT4 equivalents  FF     Fmax (MHz)
   ================  =====  =====  ================  =====  ==========
   fp36_recip        81     441    963               2,272  209.5
   fp36_recip_iter   71     52     175               178    156.3
   ================  =====  =====  ================  =====  ==========

The iterative row is from synth_ecp5 of the module alone (Yosys 0.69) and
nextpnr-ecp5 0.11.1 at 120 MHz, seed 1. Seeds 2 to 4 gave 162.2, 154.7 and
159.1 MHz. The limiting path runs from the remainder sign through both
chains back into the remainder register. Thirty of the CCU2C are the two
chains, most of the rest the rounding increment. The fp36_recip row is the
one of the primitives table above.

fp36_recip_iter is not yet in the primitive testbench. It was compared with
fp36_recip cycle by cycle, with a start whenever ``idle`` allowed it. The
reciprocal vectors of that testbench and a set of corner operands were run
on the RTL and on the synthesized netlists of both units with the ECP5 cell
models. Every 27-bit fraction was run twice, on the RTL of both and on the
netlist of fp36_recip_iter against the RTL of fp36_recip.

Carry chain
-----------

Yosys maps an addition or subtraction chosen at run time to two carry chains
and a multiplexer, or to one chain behind a LUT a bit that inverts ``b``. The
CCU2C cell of the ECP5 can take that inversion on its C input, which Yosys
ties to a constant. ``add_sub_chain`` therefore places the CCU2C cells itself
and wires the control to C, and a dummy first bit with a = 1 and b = 0
supplies the carry in of the subtraction. The reciprocal uses one 29-bit chain
a stage.

The adder places its own chains with ``fp36_add_carry`` (Adder above). nextpnr
puts a cell in front of every chain to feed its constant carry in and one
behind it to bring the last carry out, four logic cells a chain. The first
half of each adder chain has a propagate term of 0 and ignores the carry that
comes in, so the compare and the exponent distance share one chain, and so
do the exponent subtraction and the rounding. The add chain stands alone. We
did not join chains further, because nextpnr times the carry through every
joined part, and a chain running through four stages took the unit from
161.5 to 132.9 MHz.

The cells sit under ```ifdef SYNTHESIS``, which Yosys defines, and simulation
and lint see the behavioural a ± b in their place. The primitive testbench
therefore does not exercise the cells. ``tb/fp36/netlist.sh`` runs the same
vectors through the netlists that synth_ecp5 writes for fp36_add and
fp36_recip, with the Yosys ECP5 cell models.

Coefficient
-----------

coef rounds the 28-bit significand to 18 bits with the same rule, in one stage
after the operand register. It saturates only when the rounding carries out of
exponent 254 (this includes an operand with exponent 255), and a non-zero
operand never flushes.

Timing
------

Each primitive was placed and routed alone with nextpnr-ecp5 (version 0.11.1,
out of context, LFE5U-85F, CABGA381, speed grade 8) against a 120 MHz clock,
seed 1, after synthesis with Yosys 0.69. The rows of fp36_add, fp36_sub and
fp36_recip were measured again with ``make ooc UNIT=name`` after their
reworks (last two paragraphs). The other rows were not rerun.

.. table:: Out-of-context maximum frequency, grade 8

   ==========  ==========  ==================================================
   Module      Fmax (MHz)  Limiting path
   ==========  ==========  ==================================================
   fp36_add    171.7       compare and exponent distance into s2_far, stage 2
   fp36_sub    166.9       compare and exponent distance into s2_far, stage 2
   fp36_mul    173.5       MULT18X18D partial product
   fp36_rmul   176.7       MULT18X18D partial product
   fp36_recip  209.5       last remainder sign into the rounding chain, stage 30
   fp36_coef   229.6       rounding carry into the output, stage 2
   ==========  ==========  ==================================================

The first versions rounded and applied the range in one stage after the
product. The multiplier then reached 115.2 MHz, with the exponent carry feeding
the flush reset of the output register. Preparing both range verdicts a stage
earlier gave the figures above.

The adder and the reciprocal were then made smaller with the same results and
latencies. The single add or subtract chain, the sticky bit taken from the
shifted-out bits and the one rounding increment took the adder from 950 to 616
LUT4 equivalents, and the non-restoring stages took the reciprocal from 1,755
to 963. The adder lost speed and still clears 120 MHz. It is now limited by
the compare chain that feeds the exponent distance in stage 2. The reciprocal
gained speed, because its flush verdict no longer waits for the rounding
carry.

The adder was reworked a second time, again with the same results and
latency. Shift steps made by the chain inputs, the nibble normalization with
its count taken into the one exponent subtraction, the distance on the
compare chain and the joined chains took it from 624 to 484 logic cells in
nextpnr (602 to 470 LUT4 equivalents) and from 388 to 383 flip-flops, and
from 142.7 to 171.7 MHz. The subtractor went from 627 to 486 logic cells and
from 148.7 to 166.9 MHz. Its stage 2 is again the limit.
