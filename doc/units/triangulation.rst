Feature triangulation
=====================

The triangulation unit finds each finished track's feature by Gauss-Newton
in inverse-depth form, anchored in the camera of the track's first
observation. The unknowns are the feature's normalized coordinates (α, β) in
that camera and its inverse depth ρ. The unit runs a fixed number of
iterations, so every track takes the same time, and then applies the
rejection rules. Its fp36 operation order is given below and is followed by
``model.triangulation``. The unit is part of the track engine, whose section
gives its ports and timing.

Inputs and outputs
------------------

A track arrives as up to 16 observations in the order the host sent them.
Observation n carries its clone slot, its camera, the coordinates (u_n, v_n)
as fp36 words (the link's fixed-point values, converted exactly) and a valid
bit. Observation 0 must be valid. The camera pose of each observation,
R_n = R_wc and c_n = p_wc, is read from the camera pose table of the builder
section. An observation that is not valid adds nothing to any sum. The model
gives it observation 0's pose and coordinates, so that its lanes hold
finite values.

The unit returns the feature position in the world frame (three words) and a
status code.

.. table:: Status codes

   ======  ==============  ===================================================
   Code    Name            Rule (checked in this order, the first one counts)
   ======  ==============  ===================================================
   0       used            none of the rules below
   1       few             fewer than two valid observations
   2       singular        a pivot of the normal matrix is not positive or
                           not above 10⁻⁹ times its largest diagonal entry, in
                           any iteration; or the depth spread test fails
   3       depth           ρ ≤ 0, or a valid observation has h_z ≤ 0 at the
                           result
   4       reprojection    the largest squared reprojection error times
                           PIXEL_WEIGHT exceeds 64 (8 pixel sigmas)
   ======  ==============  ===================================================

Thresholds are words of the unit: 10⁻⁹, 0.25 (the spread 0.5 squared),
64, and the initial inverse depth 0.2 m⁻¹. PIXEL_WEIGHT is the register
value 1/σ², so σ never has to be divided by.

Operation order
---------------

Sums over observations run over n = 0 .. 15, each observation's u term
before its v term, starting from the first valid term. Vector and matrix
products are chains over the inner index ascending.

Anchor frame
~~~~~~~~~~~~

1. A_n = R_nᵀ R_0: element (i, m) is the chain over j of R_n(j, i) · R_0(j, m).
2. b_n = R_nᵀ (c_0 − c_n): the difference first, then the chain over j of
   R_n(j, i) · (c_0 − c_n)_j.

For a point with anchor coordinates (α, β, 1)/ρ, observation n sees
h_n = A_n (α, β, 1) + ρ b_n, evaluated as
h_i = ((A_i0 · α + A_i1 · β) + A_i2) + ρ · b_i.

Linear start
~~~~~~~~~~~~

With α = u_0 and β = v_0, let a_n = A_n (α, β, 1) (the h above without the
ρ term). For each valid observation, e_u = a_x − u · a_z,
e_v = a_y − v · a_z, d_u = b_x − u · b_z and d_v = b_y − v · b_z. Then
num = Σ e d and den = Σ d d over the observations. If den > 0,
ρ = −(num · recip(den)), and if this ρ is not positive, or den is not
positive (no baseline), ρ = 0.2. No reciprocal is formed for a den that is
not positive.

Iterations
~~~~~~~~~~

Five times:

1. h_n as above, g_n = recip(h_z), z_u = h_x · g, z_v = h_y · g.
2. Residuals r_u = u − z_u and r_v = v − z_v.
3. Jacobian rows, for the columns m of (α, β, ρ) with
   k_0 = A(:, 0), k_1 = A(:, 1), k_2 = b:
   J_u(m) = (k_m,x − z_u · k_m,z) · g and J_v(m) = (k_m,y − z_v · k_m,z) · g.
4. The normal matrix N (entries 00, 01, 02, 11, 12, 22) and the right-hand
   side y, each a sum over the observations of J(m) · J(l) and J(m) · r.
5. The 3 × 3 solve below. A singular system leaves the step at zero in this
   and every later iteration.
6. α += step₀, β += step₁, ρ += step₂.

The 3 × 3 solve is an LDLᵀ factorization without pivoting:

1. g₀ = recip(N00), l₁₀ = N01 · g₀, l₂₀ = N02 · g₀.
2. d₁ = N11 − l₁₀ · N01, g₁ = recip(d₁).
3. t = N12 − l₂₀ · N01, l₂₁ = t · g₁.
4. d₂ = (N22 − l₂₀ · N02) − l₂₁ · t, g₂ = recip(d₂).
5. Forward: w₁ = y₁ − l₁₀ · y₀ and w₂ = (y₂ − l₂₀ · y₀) − l₂₁ · w₁.
6. Back: x₂ = w₂ · g₂, x₁ = w₁ · g₁ − l₂₁ · x₂ and
   x₀ = (y₀ · g₀ − l₁₀ · x₁) − l₂₀ · x₂.

The pivots are N00, d₁ and d₂. A pivot that is not positive has no
reciprocal formed (the lane uses ONE and the track is singular). The
relative test compares each pivot with 10⁻⁹ · max(N00, N11, N22), taking
the first of equal maxima.

Result and tests
~~~~~~~~~~~~~~~~

1. Depth spread: with d₂ of the last iteration,
   (((d₂ · ρ) · ρ) · 0.25) · PIXEL_WEIGHT must exceed 1. This is
   d₂ ρ² 0.5² > σ², the spread of ρ against the inverse depth itself.
2. h_n once more at the result. A valid observation with h_z ≤ 0, or
   ρ ≤ 0, fails the depth rule.
3. The reprojection error of each valid observation is
   e² = (u − h_x · g)² + (v − h_y · g)² with g = recip(h_z) (ONE if h_z is
   zero), each square a product and the two added in this order. The
   largest e² times PIXEL_WEIGHT is compared with 64.
4. The feature is f = c_0 + t · recip(ρ), where t = R_0 (α, β, 1) is
   ((R_i0 · α + R_i1 · β) + R_i2), and ρ is taken as ONE if it is not
   positive.

Example
-------

The model's check builds tracks of 16, 9, 4 and 1 observations along a
1.2 m walk, and a track seen 6 times from one pose, each with a feature 2 to
8 m ahead of its first camera and one pixel of noise. The unit and the
float64 reference filter give the same status codes (used, used, used, few,
singular), and the used features agree to 10 µm.

Work
----

A track of 16 observations takes 4,388 products, 3,675 additions and 113
reciprocals (all five iterations and the tests). At full load, 96 tracks
need 421,000 products a frame. With 12 MULT18X18D (three fp36 multipliers)
that is 140,000 multiplier cycles, 1.6 ms at 90 MHz, which overlaps the
QR array's 12 ms.
