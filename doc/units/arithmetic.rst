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
   fp36_add    clk, a[35:0], b[35:0], y, sat    7        0           744    103    386
   fp36_sub    same as fp36_add                 7        0           733    108    386
   fp36_mul    clk, a[35:0], b[35:0], y, sat    6        4           118    75     430
   fp36_rmul   clk, c[25:0], a[35:0], y, sat    5        2           114    55     266
   fp36_recip  clk, a[35:0], y, sat             30       0           843    456    2,302
   fp36_coef   clk, a[35:0], y[25:0], sat       2        0           50     16     65
   ==========  ===============================  =======  ==========  =====  =====  =====

The latency counts clock edges from the edge that samples the operands to the
edge that registers ``y``. An operand presented in cycle t therefore gives its
result in cycle t + latency. The cell counts are from synth_ecp5 of the module
alone.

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

The adder orders its operands by magnitude, compares exponents and fraction in
one 36-bit compare, and shifts the smaller significand right into a 31-bit
field that keeps a guard, a round and a sticky bit below the larger one. The
sticky bit is found without a wide shifter, from the trailing zero count of
the smaller significand (bits are lost exactly when that count plus three is
below the shift distance). The sum or difference is formed on 32 bits, its
leading zeros are counted in one stage and removed in the next, and the
rounding stage follows.

The sticky bit is ORed into the lowest bit of the shifted operand. In a
subtraction this keeps the lowest bit of the difference set whenever bits were
lost, so a result that lies just below a tie is never rounded as a tie. When
the exponents differ by one or less nothing is lost and the difference is
exact, however many leading zeros it has.

.. table:: Adder stages

   =====  ===========================================================
   Stage  Work
   =====  ===========================================================
   1      operand registers, exponent 255 read as the largest magnitude
   2      magnitude compare, swap, exponent distance, trailing zeros
   3      alignment shift, sticky bit
   4      32-bit add or subtract
   5      leading zero count
   6      normalization shift, exponent, range verdicts
   7      rounding increment, saturation or flush, output register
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

The reciprocal is a restoring division with one quotient bit per stage and no
multipliers. For a significand m = M·2⁻²⁷ with 2²⁷ < M < 2²⁸ the quotient 2/m
lies strictly between 1 and 2, so its leading bit is one and is not computed.
Twenty-eight stages then form the 27 fraction bits and one round bit. The
remainder of 2⁵⁶ / M is never zero for such an M (only a power of two divides
2⁵⁶), so the exact quotient is never a tie and always lies above the truncated
one. Rounding up exactly when the round bit is set is therefore correctly
rounded, and no remainder check or correction step is needed. A significand of
exactly one is handled apart, as an exact power of two.

The result exponent is 253 − e, or 254 − e for a power of two. Results below
2⁻¹²⁶ flush to +0 (e ≥ 253, or e = 254 for a power of two). recip(0) gives
+max and sets ``sat``. No non-zero operand can saturate.

The division costs 843 LUT4, 456 CCU2C and 2,302 flip-flops, mostly the
remainder and divisor registers of the 28 stages. A seed table with two Newton
steps would need four to six more multipliers per instance, and the array has
one reciprocal against a tight multiplier budget, so we spend fabric instead.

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
seed 1, after synthesis with Yosys 0.69.

.. table:: Out-of-context maximum frequency, grade 8

   ==========  ==========  ==================================================
   Module      Fmax (MHz)  Limiting path
   ==========  ==========  ==================================================
   fp36_add    177.7       exponent distance, stage 2
   fp36_sub    172.2       exponent and range verdicts, stage 6
   fp36_mul    173.5       MULT18X18D partial product
   fp36_rmul   176.7       MULT18X18D partial product
   fp36_recip  194.7       result exponent into the flush reset, stage 30
   fp36_coef   229.6       rounding carry into the output, stage 2
   ==========  ==========  ==================================================

The first versions rounded and applied the range in one stage after the
product. The multiplier then reached 115.2 MHz, with the exponent carry feeding
the flush reset of the output register. Preparing both range verdicts a stage
earlier gave the figures above.
