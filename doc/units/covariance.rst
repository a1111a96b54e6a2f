Covariance store and update
===========================

The covariance unit holds the 111 × 111 covariance as a packed upper triangle
in two banks and runs every pass that changes it: initialization, sync and
augmentation, update and marginalization. Each pass reads one bank and writes
the other. Its ports are fixed; the operation, order of arithmetic and memory
map sections follow.

.. table:: Ports of cov_unit (core clock)

   ==================  ====  ====  ====================================================
   Port                Dir   Bits  Meaning
   ==================  ====  ====  ====================================================
   clk                 in    1     core clock
   rst                 in    1     synchronous reset, active high
   cmd_valid           in    1     command valid
   cmd_ready           out   1     command accepted (high only while idle)
   cmd_op              in    3     0 init, 1 sync and augment, 2 update, 3 marginalize
   cmd_slot            in    4     clone slot to augment, or to marginalize
   cmd_anchor          in    4     next anchor slot (marginalize)
   cmd_first           in    1     sync and augment: first clone, it becomes the anchor
   done                out   1     pulse when a command's pass has finished
   init_valid          in    1     init: 15 IMU diagonal variances, indices 0..14
   init_ready          out   1
   init_data           in    36
   held_read           out   1     read strobe to the IMU unit's held pair
   held_addr           out   9     0..224 Φ_held row-major (15i + j),
                                   225..449 Q_held row-major
   held_data           in    36    two cycles after held_read
   factor_read         out   1     read port of the QR array (see its ports)
   factor_row          out   7
   factor_col          out   7
   factor_data         in    36    two cycles after factor_read
   factor_ready        in    1     the factor may be read
   dx_valid            out   1     update: correction, 111 words in state order,
   dx_ready            in    1     absolute form (anchor δp added back)
   dx_data             out   36
   dx_last             out   1
   snap_request        in    1     log snapshot of the last finished bank
   snap_valid          out   1     6,216 words, packed row-major upper triangle
   snap_ready          in    1
   snap_data           out   36
   snap_last           out   1
   update_rejected     out   1     pulse: a pivot of S was not positive, P kept
   sat_flag            out   1     sticky saturation, cleared by init
   ==================  ====  ====  ====================================================

The packed index of element (i, j), i ≤ j, is 111i − i(i − 1)/2 + (j − i).
A pass in progress has priority over the snapshot on a bank's read port.

Order of arithmetic
-------------------

The bit-exact model follows the order below, so the RTL must produce the same
sequence of rounded operations for every element. The lanes may work on
different elements in any order, but the chain of one element is fixed.
Products with an exact zero factor may be skipped, because adding +0 leaves a
value unchanged. P(i, j) reads the stored element (min(i, j), max(i, j)).
C = 15 is the first clone index.

Update
~~~~~~

The informed pivots K are the k in 0..95 with d_k ≠ 0 and d_k ≥ UPDATE_DMIN,
in ascending order, and m = |K|. With m = 0 the update does nothing. Index q
runs over positions in K.

1. A = P Hᵀ, 111 × m. For k = K[q]: acc = P(i, C + k), then for j = k + 1 .. 95
   acc = add(acc, mul(P(i, C + j), r̄_kj)). A[i][q] = acc.
2. S, upper triangle q ≤ q'. For k = K[q]: acc = A[C + k][q'], then for
   j = k + 1 .. 95 acc = add(acc, mul(r̄_kj, A[C + j][q'])). If q = q',
   acc = add(acc, recip(d_k)). S[q][q'] = acc.
3. S = L D Lᵀ, left-looking. For q = 0 .. m − 1 and q' = q .. m − 1:
   t = S[q][q'], then for p = 0 .. q − 1 t = sub(t, mul(U[q'][p], L[q][p])).
   D_q = t for q' = q. If D_q is zero or negative the update is rejected, P is
   written unchanged to the other bank and no correction is sent.
   Otherwise g_q = recip(D_q), and for q' > q U[q'][q] = t and
   L[q'][q] = mul(t, g_q).
4. B = A L⁻ᵀ. For each i and q ascending: t = A[i][q], then for p = 0 .. q − 1
   t = sub(t, mul(B[i][p], L[q][p])). B[i][q] = t.
5. P' = P − B D⁻¹ Bᵀ. W[i][q] = mul(B[i][q], g_q). For i ≤ j:
   acc = mul(W[i][0], B[j][0]), then for q = 1 .. m − 1
   acc = add(acc, mul(W[i][q], B[j][q])). P'(i, j) = sub(P(i, j), acc).
6. Correction. y_q = r̄_{K[q], 96}, then for p = 0 .. q − 1
   y_q = sub(y_q, mul(L[q][p], y_p)). z_q = mul(y_q, g_q).
   δx̃_i = mul(B[i][0], z_0), then for q = 1 .. m − 1
   δx̃_i = add(δx̃_i, mul(B[i][q], z_q)).
7. Absolute form. For each axis α and every position index u of axis α other
   than the anchor's (the IMU's and every live clone's),
   δx_u = add(δx̃_u, δx̃_{a,α}). Terms of free slots are sent as zero.

Sync and augmentation
~~~~~~~~~~~~~~~~~~~~~

The IMU block indices are 0..14. Φ and Q are the held pair.

1. T[i][j] = Σ_k mul(Φ[i][k], P(k, j)) for i, j in 0..14, accumulated from
   k = 0 upwards (the first product starts the sum).
2. P'(i, j) = add(Σ_k mul(T[i][k], Φ[j][k]), Q[i][j]) for i ≤ j in 0..14,
   with the sum accumulated from k = 0 upwards and Q added last.
3. P'(i, c) = Σ_k mul(Φ[i][k], P(k, c)) for every IMU index i and clone index
   c, accumulated from k = 0 upwards. The clone block is copied.
4. Augmentation into slot s copies, exactly, IMU orientation rows 0..2 to
   15 + 6s .. 17 + 6s and IMU position rows 12..14 to 18 + 6s .. 20 + 6s, in
   rows and columns, with the new clone's own 6 × 6 block taken from the IMU
   pose block.
5. If the command is the first clone, slot s becomes the anchor, and the IMU
   position rows and columns 12..14 are then written as zero, because the IMU
   position relative to a clone copied from it is exactly known.

Marginalization
~~~~~~~~~~~~~~~

Marginalizing slot a with next anchor b (b ≠ a) re-anchors and frees slot a.
For each axis α, let a_α = 18 + 6a + α, b_α = 18 + 6b + α, and let Pos_α hold
the IMU position index 12 + α and the position index of every live clone other
than a and b.

1. Rows: R(u, y) = sub(P(u, y), P(b_α, y)) for u in Pos_α,
   R(b_α, y) = add(P(b_α, y), P(a_α, y)), and R(u, y) = P(u, y) otherwise.
2. Columns, for the stored elements u ≤ v:
   P'(u, v) = sub(R(u, v), R(u, b_α)) for v in Pos_α,
   P'(u, b_α) = add(R(u, b_α), R(u, a_α)), and P'(u, v) = R(u, v) otherwise.
3. Every row and column of slot a is written as zero.

With b = a the last clone goes and the IMU position returns to absolute form:
R(u, y) = add(P(u, y), P(a_α, y)) and P'(u, v) = add(R(u, v), R(u, a_α)) for u
and v in Pos_α, then slot a is zeroed.
