IMU count scales for ±2000 °/s and ±16 g, accuracy on the count path
====================================================================

Purpose
-------

The ROM's scale words (2⁻¹⁴ rad/s and 2⁻¹¹ m/s² a count) gave a 16-bit
count a range of ±2 rad/s and ±16 m/s², below the trajectories' motion, and
the engine model fed float samples straight into fp36. Decide the scale
words and measure the accuracy with every sample taken through counts.

Commit
------

3da52cc with the new scale words in ``rtl/imu/imu_microcode.py`` and
``model/imu.py`` and the count path in ``model/engine.py``, as committed
with this record. Command, from a copy of that ``model/`` tree::

    python3 -m model.trajectory --out TRAJ --jobs 4
    python3 -m model.engine --folder TRAJ --variants engine,reference --jobs 3 --out accuracy.txt

2,981 s on three processes. ``accuracy.txt`` here is its output. The copy
differed from the committed ``model/imu.py`` in one line: its ``counts``
returned the rounded counts as floats instead of int64, which gave
bit-identical positions on a 3 s cut of fast_rotation (9,003 values).

Result
------

::

    stairs            0.0388    0.0474  1.221   no
    glide             0.5263    0.5729  1.089   no
    fp36 engine within 5 % of float64 on 8 of 10 (bar 9): NOT met

The test ``test_trajectory_samples_through_counts`` (``tests/engine``)
failed on the old words, ``fast_rotation gyro: 37689 of 90003 values
clipped ... peak 6.5102 against a full scale of 1.9999``, with head_turns,
stairs and mixed clipping too, and passes on the new ones.

Cause and fix
-------------

The new words assume an IMU set to ±2000 °/s and ±16 g, 34.9 rad/s and
156.9 m/s² at full scale, a margin of five and ten over the trajectories'
largest axis values (6.51 rad/s on fast_rotation, 15.40 m/s² on mixed). The
rounding to a count adds noise of 5 % and 2 % of the trajectories' white
noise per 1 kHz sample. The model rounds every sample to a count, clips it
and multiplies it by the scale word as the MEAN program does.

Before and after
----------------

Ratio of position RMS to the float64 reference, against ``runs/accuracy-1.rst``:

=============  ======  =====
Trajectory     Before  After
=============  ======  =====
walk           0.819   1.039
head_turns     1.003   1.016
standing       0.880   1.027
fast_rotation  1.005   1.006
crouch_stand   0.996   0.965
stairs         1.029   1.221
slow_pan       1.010   1.011
figure_eight   1.002   1.002
glide          1.074   1.089
mixed          1.009   0.990
=============  ======  =====

The model of 3da52cc reran walk, head_turns, mixed, stairs and
fast_rotation with the figures of the "before" column (stairs 1.030).

Stairs was looked at with scripts outside the repository. The float64
reference on counts gives 1.022. The engine of 3da52cc, with its float
samples moved by uniform noise of up to half a count at these scales, gave
1.204, 1.129 and 0.964 on three seeds, and 1.070 and 0.956 with noise of
half that size. The float64 scaled fold with positions first stayed between
0.91 and 1.02 under the same noise. The engine's stairs figure therefore
scatters by about 25 % under changes of the samples far below their noise,
so the miss is put down to the engine's sensitivity, the suspected cause of
the glide miss too, not to the scale. Counts at ±1000 °/s and ±8 g gave
1.006 on stairs in one run, which within that scatter says nothing for the
smaller range.

Not checked
-----------

``make accuracy`` itself was not used, because its engine step reads the
trajectories from ``build/reference`` of the checkout. The float64 schedule
and scaled variants were not rerun over all ten trajectories. The full-load
frames of figure_eight were unchanged (1,090 frames, three-product form on
0.203 % of the pair cycles).
