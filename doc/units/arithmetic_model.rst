Arithmetic model
================

The bit-exact model is the NumPy package ``model``. Three of its modules
mirror the hardware's arithmetic: ``model.fp36`` holds the number format and
its operations, ``model.givens`` the Givens fold of the projection and the QR
array, and ``model.covupdate`` the passes of the covariance unit. Every
function returns the same words, and the same saturation flag, that the
specification requires of the RTL, so a testbench can compare the RTL word for
word. The same modules drive the accuracy runs.

Number format
-------------

A word is an ``int64`` holding the 36-bit encoding, and every operation works
on arrays of words. Operands are decoded into sign, biased exponent and an
integer significand (28 bits, or 18 for a rotation coefficient). An exponent
of 255 is read as the largest finite magnitude and an exponent of 0 as zero.
The exact result is then formed with integers and rounded once by a single
routine, ``round_pack``, which applies ties to even, the carry into the
exponent, saturation and the flush to zero in that order.

.. table:: How each operation reaches its exact result

   ========  ==============================================================
   Operation Exact form before rounding
   ========  ==============================================================
   add, sub  larger operand shifted up by 30 guard bits, smaller one aligned
             to it; bits shifted out are kept as a sticky bit
   mul       28 × 28-bit integer product (56 bits)
   rmul      18 × 28-bit integer product (46 bits)
   recip     2⁵⁸ divided by the significand, 31 or 32 quotient bits, with the
             remainder as the sticky bit
   coef      the 28-bit significand itself, rounded to 18 bits
   ========  ==============================================================

A sticky bit is only set when the shifted-out part lies below the last kept
bit, and the routine then sees at least three bits below the rounding point,
so ties are never mistaken. Conversions from float64 and from integers go
through the same routine. Conversion to a fixed-point field rounds to nearest
even and saturates to the field's range.

``model.fp36.Unit`` wraps the operations with one sticky flag, as a unit holds
it. The scalar helpers ``word`` and ``value`` convert single Python floats.

Givens fold
-----------

``fold_row`` follows the fold of the specification step by step on one row:
vectoring with the coefficient c_x, the new weight d', the reciprocal, c̄ and
s̄, then the rotation of every column right of the pivot with either form of
r̄'. The form is picked from the exponent of c̄ (below 126 takes the
three-product form). The optional ``forms`` argument forces one form, and is
used only to study the error of the two-product form.

``fold_frame`` computes the same fold for a whole frame on anti-diagonals: row
n meets pivot k at step n + k, so all pairs of one step touch different pivots
and can be evaluated together. It gives exactly the words of row-by-row
folding (a check compares the two), and it is about ten times faster, so a
full-size frame of 2,784 rows takes under a minute. ``project_track`` folds a
track's three feature columns into a small factor of its own, drops the
absorbed rows and reports a rank-deficient track as rejected. Each fold also
returns counts of rows, vectorings, rotated pairs, absorbed rows and
second-form vectorings (the quantity that ``second_form_count`` of the array
reports).

Covariance passes
-----------------

``model.covupdate`` holds the bank as the packed row-major upper triangle of
6,216 words, together with the unit's own bookkeeping: the live clone slots
and the anchor. ``init``, ``sync_augment``, ``update`` and ``marginalize``
follow the order of arithmetic of the covariance unit section. Each element's
chain is kept in the stated order, while independent elements are computed
as one vector, which is allowed because the lanes may take elements in any
order. Products with a zero factor are not skipped. The model's chains
therefore contain additions of +0, which leave every word unchanged.

The update takes the informed pivots (d_k non-zero and at least the threshold)
and returns either the correction in absolute form or a rejection, in which
case the bank is left unchanged. The saturation flag is collected only from
operations that the specification performs. In the LDLᵀ step, for example,
the flags of the elements below a pivot count only once that pivot has been
accepted.

Each module also has a float64 mirror of its algebra (``fold_frame_float``,
``update_float``, ``sync_augment_float``, ``marginalize_float``), used to show
that the fp36 results agree with float64 to the level of fp36 rounding.

Checks
------

``python3 -m tests.arith.run`` runs the model checks in under a minute and
prints ``N passed, N failed``.

.. table:: Model checks

   ===============================  ===============================================
   Check                            What it compares
   ===============================  ===============================================
   fp36 operations                  30,000 operand pairs per operation against an
                                    exact rational reference written apart from
                                    the model (Python fractions), with random
                                    words over every bit pattern, close exponents,
                                    cancellation, sparse significands for ties,
                                    products that round onto 2⁻¹²⁶ or 2¹²⁸, and
                                    the edge words (zeros with stray bits,
                                    e = 255, the largest and smallest words)
   Named cases                      27 hand-picked results, such as a tie to even,
                                    a carry into the exponent, recip(0)
   Conversions                      float64, integer and fixed-point conversions
                                    against the rational reference
   Fold order                       anti-diagonal fold against row-by-row fold,
                                    every word, flag and count
   Fold against float64             120 rows: d, r̄ and the information R̄ᵀDR̄
   Projection                       projected rows against the Schur complement
                                    of the track's information, and a rank-2
                                    track that is rejected
   Small pivot                      the example below
   Covariance order                 update, sync and augmentation, and
                                    marginalization against scalar loops written
                                    from the unit section, with the rational
                                    reference for every operation
   Covariance against float64       sync, augmentation, re-anchoring and an
                                    update with 21 informed pivots
   ===============================  ===============================================

Small first pivot
~~~~~~~~~~~~~~~~~

The three-product form exists for this case. A first row with δ = 1,
x_k = 0.00001 and x_j = 1 is absorbed and leaves d_k = 10⁻¹⁰ and r̄ = 10⁵. A
second row with δ = 1, x_k = 3 and x_j = 1.5 then gives c̄ ≈ 10⁻¹¹. The exact
new r̄ is (x_k1 x_j1 + x_k2 x_j2)/(x_k1² + x_k2²) = 0.5000011111.

.. table:: New r̄ after the second row

   ============================  ==============  ===========
   Arithmetic and form           r̄'              Error
   ============================  ==============  ===========
   fp36, two-product form        0.3090820312    −0.19
   fp36, switch by exponent      0.5000020638    9.5 × 10⁻⁷
   float64, two-product form     0.5000011111    5.9 × 10⁻¹²
   float64, switch               0.5000011111    0
   ============================  ==============  ===========

With the two-product form the 18-bit s̄ multiplies x_j' ≈ −3 × 10⁵, and its
rounding error of about 4 × 10⁻⁶ relative is as large as the answer.

On full-size synthetic frames (96 tracks of 16 observations, projected by the
model, 2,784 rows) the second form was taken by 386 and 425 vectorings of
about 238,000. Apart from the first row of each pivot, which always takes it,
that is 0.12 % and 0.14 %. ``python3 -m tests.arith.givens_study`` repeats
this measurement in under two minutes.

Residue pivots
~~~~~~~~~~~~~~

The first of those two frames set the saturation flag. The clone columns of a
frame are nearly dependent (a track that does not see the anchor carries no
information on a common translation), so early rows leave rounding residues
where exact arithmetic would leave zeros. Such a residue becomes the first
entry of its pivot and gives a tiny d_k (down to 10⁻¹⁷ against about 10⁵ for
an informed pivot) with r̄ up to 10¹¹. The next row through that pivot leaves
with δ multiplied by c̄ ≈ 10⁻¹⁶ and its elements multiplied by about 10⁸.
After a few such pivots one row reached δ ≈ 5 × 10⁻³⁸ and x_k ≈ 5 × 10²⁰.
Its δx_k² is only 1.3 × 10⁴, but the vectoring forms rmul(c_x, x_k) = x_k²
first, and that product saturates. Forming the same product as
rmul(c_x, mul(δ, x_k)), which reuses the product that s̄ needs anyway, would
stay in range. The model follows the specification as written.

Testbenches
-----------

Each testbench reads vectors that its generator writes into ``build/arith/``
from a fixed seed, so nothing generated is kept in the repository. Each one
prints ``N passed, N failed`` and ends with ``$fatal`` on any mismatch, and
its script fails unless the summary line shows no failure and the simulator
exits cleanly. Every testbench runs under both Icarus Verilog and Verilator
(``SIM=icarus`` or ``SIM=verilator``). The QR array and the covariance unit
take more than nine minutes each under Icarus, so their scripts default to
Verilator, where each finishes in under two minutes including the build. The
primitive testbench defaults to Icarus and takes under a minute.

Stimulus from the testbenches' sequential code is driven one time step after
the clock edge (``<= #1``). Verilator runs a non-blocking assignment in an
``initial`` block as a blocking one, and without the delay the unit would see
its inputs change at the edge itself.

.. table:: Testbench commands

   ==============  ========================  =========================================
   Target          Command                   Content
   ==============  ========================  =========================================
   tb-fp36         ``tb/fp36/run.sh``        400,000 vectors through fp36_add, mul,
                                             rmul, recip and coef in parallel, one per
                                             cycle, compared after each primitive's
                                             latency from ``fp36_latency.vh``
   tb-qr           ``tb/qr_array/run.sh``    eight frames at full width: the small
                                             pivot, short frames with a zero-weight
                                             row, an empty row and skipped pivots, a
                                             60-row frame of projected tracks, a
                                             saturating frame and an empty frame
   tb-cov          ``tb/cov_unit/run.sh``    16 commands: init, four augmentations,
                                             two updates, re-anchoring, a rejected
                                             update, the last clone, a saturating
                                             sync
   ==============  ========================  =========================================

The QR testbench drops ``row_valid`` at random between words, raises
``rows_done`` either with the final word or up to 11 cycles later, reads every
factor word through the read port in ascending or descending order with random
gaps, and compares ``sat_flag`` and ``second_form_count`` per frame.

The covariance testbench holds the IMU unit's held pair and the array's factor
in behavioural memories with a two-cycle read. Each read returns its word in
exactly the second cycle after the strobe, and every other cycle drives
random noise on the data, so a read that is early or late is caught. A read
outside a pass that needs the memory, or one of the factor while
``factor_ready`` is low, counts as a failure. ``dx_ready`` and ``snap_ready``
stall at random, and after every command the finished bank is read as a
snapshot and compared word for word. During the first update a snapshot is
requested a few cycles into the pass, and the testbench expects the bank that
the pass reads (the last finished bank), after the pass or interleaved with
it.

Limits
------

The following is not checked:

* sub is not an RTL primitive, so it is checked only in the model;
* the testbench drives the covariance unit's ``update_dmin`` port with zero
  and uses factors whose d_k are either zero or far above any useful
  threshold, so a non-zero threshold was checked only in a scratch copy of the
  testbench (runs/cov-area-1);
* an update with no informed pivot is not exercised, because the specification
  does not say whether it sends a correction;
* the saturation flag of the covariance unit is compared only at the end of
  each command, and the saturating case is a sync;
* the model counts a second-form vectoring for every vectoring step with
  c̄ < 1/2, including the absorbing first row of each pivot.
