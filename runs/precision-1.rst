Kilometre precision study
=========================

Purpose
-------

Decide whether the covariance can be held in fp36 with absolute position
errors, or whether it needs the anchor-relative form of the specification
(design review row 12). After a long walk every position variance is tens of
square metres while the clones are known to about a centimetre relative to
each other, so the question is how much of S = H P Hᵀ + noise survives the
27-bit fraction.

Commit
------

Uncommitted working tree on top of 76b7eea4948b6044406431bedd6fa6a644f972b4
(``model/precision.py``, ``model/fastfp.py``, ``model/engine.py`` and the IMU,
triangulation and builder models are new and not committed).

Commands::

    python3 -m model.trajectory kilometre --out build/engine/trajectories
    python3 -m model.precision --out build/engine/precision/kilometre-full.txt
    python3 -m model.precision --engine --seconds 60 --out build/engine/precision/engine-60s.txt

Method
------

The first command builds the long walk (seed 1199, 1,000 m at 1.4 m/s,
714 s, 21,427 frames, 24 finished tracks a frame on average). The second
runs the float64 schedule model four times, in the absolute and in the
anchor-relative form, each once in float64 and once with every covariance
word rounded to fp36 after each pass (sync, augmentation, update,
marginalization). The rounded run carries a float64 shadow covariance that
takes the same passes with the same transitions and Jacobians, so each
update's S can be factored twice, from the stored and from the shadow
covariance. This isolates the storage precision from every other fp36
effect. The factor here has unit noise, so the smallest pivot of S is close
to 1.

``worst ratio`` is the smallest, over the pivots q of one update and over
the updates of the bin, of pivot_q(stored) / pivot_q(shadow). ``max |dp|``
is the largest distance between the positions of the rounded run and of the
float64 run of the same form. ``max var`` is the largest clone position
variance in the shadow covariance (in the anchor form, the anchor's own
absolute variance).

Result
------

From ``build/engine/precision/kilometre-full.txt``::

    absolute form: position RMS against truth, float64 2.6539 m, fp36 storage 2.6036 m
       metres  updates  rejected  worst ratio    min pivot   max |dp| m     max var m2
       0-100      2162         0     0.999129       0.9998     0.000988          0.484
     300-400      2121         0     0.940647       0.9628       0.0322           7.62
     600-700      2122         0     0.905723       0.9068        0.746           23.2
     800-900      2121         0     0.719483       0.7196        0.714           39.3
     900-1000     2122         0     0.769242       0.7733         1.37           49.2
    total: 21409 updates, 0 rejected, worst pivot ratio 0.719, max |dp| 1.37 m

    anchor form: position RMS against truth, float64 2.6539 m, fp36 storage 2.6540 m
       metres  updates  rejected  worst ratio    min pivot   max |dp| m     max var m2
       0-100      2162         0     0.999989            1     1.65e-05          0.479
     300-400      2121         0      0.99998            1     0.000117           7.61
     600-700      2122         0     0.999979            1     0.000241           23.2
     800-900      2121         0      0.99998            1     0.000293           39.9
     900-1000     2122         0      0.99998            1     0.000492           50.9
    total: 21409 updates, 0 rejected, worst pivot ratio 1, max |dp| 0.000492 m

.. table:: Summary over the kilometre

   =============================  ===============  ================
   Figure                         Absolute form    Anchor form
   =============================  ===============  ================
   Largest position variance      49 m²            51 m²
   Worst pivot ratio of S         0.72             0.99998
   Rejected updates               0 of 21,409      0 of 21,409
   Position off float64, 0-100 m  1.0 mm           0.017 mm
   Position off float64, 900 m    1.37 m           0.49 mm
   =============================  ===============  ================

What it showed
--------------

In the absolute form the storage error of P grows with the variance. At
900 m a clone position variance of about 45 m² is stored to about
45 × 2⁻²⁷ ≈ 3.4 × 10⁻⁷ m², while the variance of one clone's position
relative to the anchor is about 3.3 × 10⁻⁶ m² (median over the window, from a
40 s float64 run of the anchor form; the largest is 5.6 × 10⁻⁵ m²). The
measurement sees only these differences, so a tenth of them is rounding, and
the smallest pivot of S loses 28 % of its value. No pivot went negative and
no update was rejected, because the unit measurement noise keeps every pivot
near 1, but the filter no longer follows float64: the position drifts 1.4 m
away from the float64 run of the same form. In the anchor-relative form the
pivots stay within 2.4 × 10⁻⁵ of float64 over the whole kilometre and the
position stays within half a millimetre.

The anchor-relative form therefore stands. The failure that design review
row 12 predicted is confirmed as a loss of precision (pivot and position),
not as the negative pivot that it named, which did not occur up to 1 km in
this run.

The full bit-exact engine
-------------------------

The third command runs the whole fp36 engine (``model.engine``, still with
clone columns in slot order and the earlier vectoring, see the first
accuracy run) in both forms over the first 60 s (84 m) of the same walk, beside the float64
schedule model with the same scaled factor and uninformed-pivot threshold.
Here ``worst ratio`` compares the smallest LDLᵀ pivot of S in the engine's
update with the smallest pivot of the float64 run's S at the same sample,
and ``max |dp|`` is the distance between the two runs' positions::

    absolute form: position RMS against truth, float64 0.3692 m, fp36 engine 0.4023 m
       metres  updates  rejected  worst ratio       median   max |dp| m
       0-20        467         0     0.387064      1.00003       0.0911
      20-40        424         0     0.996137     0.999999       0.0412
      60-80        424         0     0.999241     0.999999       0.0673

    anchor form: position RMS against truth, float64 0.5029 m, fp36 engine 0.4094 m
       metres  updates  rejected  worst ratio       median   max |dp| m
       0-20        463         0     0.221318     0.999999       0.0514
      20-40        424         0     0.999801      0.99999       0.0914
      60-80        424         0     0.998223     0.999998        0.154

No update was rejected in either form. After the first 20 m the engine's
smallest pivot stays within 0.4 % of float64 (median within 10⁻⁵). In the
first 20 m the two runs take different tracks (the windows are still short
and a track near a rejection threshold goes one way or the other), so their
S are not the same matrix and the ratio means little there. At 84 m the
position variances are below 0.5 m², where storage is no concern in either
form, so this run checks the engine's pivots and rejections at short range
and does not decide between the forms. The engine's positions are 4 to 16 cm from
float64. We have not separated the cause of that. For scale, the two float64
runs (whose forms are equal in exact arithmetic but not with the
uninformed-pivot threshold) already differ by 0.13 m in RMS on this walk.

Not run
-------

The bit-exact engine over the whole kilometre was not run (about a day of
model time). Only one seed of the long walk was run, and the absolute form
was not taken beyond 1 km, where the design review expects the first
negative pivot.
