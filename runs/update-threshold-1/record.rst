Update pivot threshold: accuracy on the count path
===================================================

Purpose
-------

Find why the bit-exact engine's position error moved by about 25 % under
changes of the IMU samples far below their noise, which left it within 5 % of
float64 on eight of ten trajectories on the count path, and check the mend
with the whole accuracy run.

Commit
------

Before: b2c673e (``UPDATE_DMIN`` default 1e-3). After: 0019967, whose only
model change is the default of ``UPDATE_DMIN`` (zero, in
``model/schedule.py`` and the register's reset value). Command of the after
run, on a checkout of 0019967 whose README differed::

    make accuracy

``accuracy.txt`` here is its engine table (``build/engine/accuracy/accuracy.txt``,
1,894 s on 15 processes) and ``float64.txt`` the float64 variants' table that
the same target prints first (``build/reference/accuracy/accuracy.txt``
without its per-job lines). The search for the cause used scripts outside the repository, which
ran ``model.engine.EngineBackend`` with a float64 arithmetic object in chosen
stages, ``model.schedule.Float64Backend`` with chosen thresholds, and added
uniform noise of up to half a count to the float samples (seeds 1 and 2). The
figures from those scripts below are ratios to ``model.reference`` run on the
same samples.

Result
------

::

    stairs            0.0388    0.0407  1.050   no
    glide             0.5263    0.5276  1.003  yes
    fp36 engine within 5 % of float64 on 9 of 10 (bar 9): met

Cause and fix
-------------

We first replaced the fp36 arithmetic by float64 stage by stage. No single
stage removed the scatter, and the engine with float64 arithmetic in every
stage scattered as much as the fp36 one (glide 1.165, 1.367 and 1.191 on the
float samples and two noise seeds, stairs 0.931 to 0.997), while the float64
schedule model stayed within 1.03 on both. The sensitivity was therefore in
the engine's filter structure, not its number format. The one structural
difference left was the pivot threshold: the update skipped every pivot with
d_k below ``UPDATE_DMIN`` (1e-3), about five pivots a frame on stairs.

Those pivots are not uninformed. When the first row to reach pivot k has a
very small x_k, the rest of the row is absorbed into that pivot with a small
d_k = δx_k², and its r̄ row carries the row's information on every later
column. Skipping it throws that information away, and whether a pivot falls
below a fixed threshold flips with tiny changes of the inputs. Of the pivots
below 1e-3 on stairs, 1,147 were not among the last three of their frame,
with d_k down to 1e-14. Thresholds of 1e-6 and 1e-9 were no better (mixed
1.064 and 1.274). With the threshold at zero, every pivot whose d_k is not
zero is used, as the float64 filters use every row, and the scatter is gone.

The mend sets the default of ``UPDATE_DMIN`` to zero in the register map and
the model. The covariance unit already compared d_k with a zero threshold
correctly, so no other RTL changed. The positions-first row order stays
needed: the float64 scaled fold with orientation first and a zero threshold
diverged (stairs and mixed), because rows are then absorbed mid-row into the
rounding-size pivots of the common rotation.

Before and after
----------------

Ratio of the fp36 engine's position RMS to the float64 reference on the
count path, before from ``runs/imu-scale-1``, after from this record's
``accuracy.txt``:

=============  ======  =====
Trajectory     Before  After
=============  ======  =====
walk           1.039   1.011
head_turns     1.016   1.000
standing       1.027   1.026
fast_rotation  1.006   1.003
crouch_stand   0.965   0.979
stairs         1.221   1.050
slow_pan       1.011   1.011
figure_eight   1.002   0.998
glide          1.089   1.003
mixed          0.990   0.940
=============  ======  =====

Scatter under count-level noise of the samples (outside scripts; the
before column of stairs is from ``runs/imu-scale-1``):

=============  ===================  ===================
Trajectory     Threshold 1e-3       Threshold 0
=============  ===================  ===================
stairs         0.96 to 1.22         1.031 to 1.050
glide          1.089 (one run)      0.981 to 1.010
mixed          0.990 (one run)      0.940 to 1.010
=============  ===================  ===================

The float64 scaled fold with positions first, in the same ``make accuracy``
run (``float64.txt``), went from 7 of 10 within 5 % (``runs/pivot-order-1``,
glide 1.117, mixed 1.174, stairs 1.052) to 10 of 10 (0.995, 1.010, 1.049).

Not checked
-----------

Stairs stays the one miss, at 1.0504 against 1.05. The float64 schedule
model gives stairs 1.028, so about 2 % of the stairs figure belongs to the
engine's own fold and rounding, which was not taken apart further. The
full-load frames and the RTL were not rerun for accuracy; ``make test``
checks the RTL against the model bit-exactly with the new default. The
outside script that ran ``Float64Backend`` with the scaled fold, positions
first and a zero threshold gave stairs 1.029, where ``make accuracy``'s
variant with the same options gives 1.049; the difference was not looked
into.
