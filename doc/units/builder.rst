Residual and Jacobian builder
=============================

The builder turns a triangulated track into its row records for the
projection: two rows for each live observation, in observation order, each with the
weight, the three feature columns, the 96 clone columns and the residual.
Rows are not whitened. Every row carries the weight δ = PIXEL_WEIGHT, so the
Givens fold applies the pixel noise without a square root or a division. At
the start of each batch the builder also forms the camera pose table, which
the triangulation unit reads as well. The order of every rounded operation is
given below and is followed by ``model.builder``. The builder is part of the
track engine, whose section gives its ports and timing. Sums and products
follow the rules of the IMU section (chains from the
left, products over the inner index ascending).

Camera pose table
-----------------

After the pending clone has been augmented and before the first track of a
batch, the builder forms, for each clone slot s and camera c:

1. R_wb = R(q_s), the rotation of the clone's quaternion, by the table of
   the IMU section.
2. R_wc = R_wb R_bc, each element the chain over m of R_wb(i, m) · R_bc(m, j).
3. p_wc = p_s + R_wb p_bc, the lever R_wb p_bc as a chain over m, added last.

R_bc and p_bc are the rig's calibration words, rounded once. The table holds
64 entries of 12 words (R_wc row-major, then p_wc), and the clone positions
p_s are read from the clone table directly. Slots that are not live are
formed too and never read. Forming the table takes 2,736 products.

Rows of one observation
-----------------------

For observation n with slot s, camera c, coordinates (u, v) and the feature
f from the triangulation unit:

1. The feature in the camera: x = R_wcᵀ (f − p_wc), the difference first,
   then x_i as the chain over j of R_wc(j, i) · (f − p_wc)_j.
2. g = recip(x_z), z_u = x_x · g, z_v = x_y · g.
3. Residuals r_u = u − z_u and r_v = v − z_v.
4. The feature Jacobian H_f = P R_wcᵀ with P = [[g, 0, −z_u g],
   [0, g, −z_v g]]. With k_u = −(z_u · g) and k_v = −(z_v · g):
   H_f(0, j) = g · R_wc(j, 0) + k_u · R_wc(j, 2) and
   H_f(1, j) = g · R_wc(j, 1) + k_v · R_wc(j, 2).
5. The lever l = f − p_s (the clone's body position, not the camera's).
6. The orientation columns H_θ = H_f [l]×, for each row:

   * H_θ(·, 0) = H_f(·, 1) · l₂ − H_f(·, 2) · l₁
   * H_θ(·, 1) = −(H_f(·, 0) · l₂) + H_f(·, 2) · l₀
   * H_θ(·, 2) = H_f(·, 0) · l₁ − H_f(·, 1) · l₀

7. The position columns are −H_f, an exact negation.

.. table:: Row record as the builder sends it

   ==============  ===============================================
   Word            Content
   ==============  ===============================================
   0               δ = PIXEL_WEIGHT
   1..3            H_f row
   4 + 6s ..       −H_f row (position of slot s), or zero when s is
   6 + 6s          the anchor slot
   7 + 6s ..       H_θ row (orientation of slot s)
   9 + 6s
   100             residual r_u or r_v
   ==============  ===============================================

Row 2n is the u row and row 2n + 1 the v row. A slot's position columns
come before its orientation columns, the reverse of the state layout, for
the reason given with the row record in the specification. Every clone
column of a slot that the observation does not use is zero, so a row has at
most nine non-zero clone columns. The anchor's position columns are zero in
every row because the measurement does not depend on a common translation,
and the anchor's own position error stays absolute (see the anchor-relative
positions of the specification). A track's observations of the same slot
would share columns, which the host never sends.

Example
-------

A feature 4 m straight ahead of a camera at the anchor clone's origin, seen
at (u, v) = (0.001, 0) with z = (0, 0), gives g = 0.25, r_u = 0.001 and
H_f(0, ·) = 0.25 · (first column of R_wc)ᵀ. With R_wc = I and l = (0, 0, 4),
the u row holds H_θ(0, ·) = (0, −1, 0) and −H_f(0, ·) = (−0.25, 0, 0), the
latter zeroed if this is the anchor slot.

Work
----

An observation takes 37 products, 26 additions and one reciprocal, so a
track of 16 takes 592 products, and a full-load frame 57,000 on the two
builders' 16 multipliers (four fp36 multipliers), about 0.16 ms.

Checks
------

``python3 -m tests.engine.run`` runs the engine model checks in under two
minutes. The triangulation and builder check runs both units on fp36 words
straight from ``model.fp36`` and on the float64 carriers that the accuracy
runs use, and requires the same words. It also compares them with the
float64 reference filter (status codes, features, and rows within 2 × 10⁻⁶
of the largest row entry).
