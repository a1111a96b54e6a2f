Bit-exact engine against float64, first run
===========================================

Purpose
-------

Check the requirement that the position RMS error of the bit-exact fp36
model stays within 5 % of the float64 reference on at least nine of the ten
trajectories, and measure the model's time per full-load frame and the share
of the three-product Givens form.

Commit
------

Uncommitted working tree on top of 76b7eea4948b6044406431bedd6fa6a644f972b4
for the full-length run (``model/engine.py``, ``model/fastfp.py``,
``model/imu.py``, ``model/triangulation.py`` and ``model/builder.py`` new and
not committed). The reduced-length run below is on top of 30d0ab9, after the
row record was changed to put each clone's position columns first.

Commands::

    python3 -m model.engine --out build/engine/accuracy/accuracy-full.txt
    python3 -m model.engine --variants scaled --reuse build/engine/accuracy/accuracy-full.json \
        --out build/engine/accuracy/accuracy-full-scaled.txt
    python3 -m model.engine --seconds 10 \
        --variants engine,engine-slot,reference,schedule,scaled,scaled-position-first \
        --out build/engine/accuracy/accuracy-10s.txt

``make accuracy`` itself was not used, because ``model.accuracy`` runs a
backend inside the plain schedule model, which gives a backend no access to
the clone quaternions and camera indices that the fp36 camera pose table
needs. ``python3 -m model.engine`` runs the same trajectories with the
engine's own subclass of the schedule model and prints the same kind of
table.

Full-length result
------------------

All ten trajectories at full length (30 s to 45 s), with the engine as it
was at the start of the run: clone columns in slot order (orientation before
position) and the vectoring d' = d + δ (c_x x_k). ``scaled`` is the float64
schedule model with the scaled factor and the same uninformed-pivot
threshold in the same slot order::

    trajectory       float64  schedule   ratio    scaled   ratio      fp36   ratio   5% fp36/scl
    walk              0.2189    0.2196   1.003    0.2069   0.945    0.2218   1.013  yes    1.072
    head_turns        0.1003    0.1005   1.002    0.1022   1.019    0.1882   1.877   no    1.842
    standing          0.0106    0.0100   0.944    0.0110   1.039    0.0085   0.807  yes    0.777
    fast_rotation     0.1150    0.1150   1.001    0.1149   1.000    0.1149   1.000  yes    1.000
    crouch_stand      0.0181    0.0181   1.000    0.0170   0.939    0.0184   1.013  yes    1.080
    stairs            0.0388    0.0399   1.028    0.0361   0.932    0.0410   1.057   no    1.134
    slow_pan          0.0089    0.0089   1.006    0.0088   0.992    0.0089   1.011  yes    1.019
    figure_eight      0.0220    0.0221   1.004    0.0221   1.003    0.0222   1.009  yes    1.005
    glide             0.5263    0.5238   0.995    0.5067   0.963    0.6154   1.169   no    1.215
    mixed             0.2437    0.2466   1.012    0.2398   0.984    0.3514   1.442   no    1.466

    fp36 engine within 5 % of float64 on 6 of 10 (bar 9): NOT met

The bar is not met. The misses are head_turns (1.877), stairs (1.057),
glide (1.169) and mixed (1.442). Both float64 schedule models are within
5 % on all ten, so the misses come from the fp36 engine and not from the
schedule. The saturation flag was set in the head_turns run and in no other.

.. table:: Full-load frames (figure_eight, 2,784 rows), from the same run

   ======================================  ==================================
   Figure                                  Value
   ======================================  ==================================
   Full-load frames folded                 1,090
   Model time per full-load frame          3.22 s (fold 2.85 s, update
                                           0.17 s, projection 0.13 s,
                                           triangulation 0.06 s)
   Three-product form, pivots              408,902 of 237,837,496 (0.172 %)
   Three-product form, pair cycles         21.4 M of 10,584 M (0.202 %)
   Pair-cycle share per frame              0.142 % to 0.285 %, median 0.204 %
   Whole run                               4,218 s on 15 processes
   ======================================  ==================================

The three-product form takes 0.20 % of the pair cycles, a tenth of the
2 % that the frame budget allows. The model times are wall-clock times of
one process on a machine that other jobs shared (load average 15 to 45 on
15 cores), so they are upper bounds. The run took 70 minutes, the longest
job being figure_eight.

Cause
-----

The float64 factor in slot order already loses a little information on every
frame, because the three directions of a common rotation of all clones end
up as pivots in mid-row (the pivot order run has the per-frame figures). In
float64 those pivots come out with a d_k near 10⁻¹⁶ of the others and are
left out by the uninformed-pivot threshold. In fp36 they come out near
10⁻⁸ of the others, which can be above the absolute threshold, so the update
takes rounding noise as information about a direction the measurement cannot
see. A row that passes such a pivot also keeps a tiny weight and a huge
x_k, so that x_k² overflows in the earlier vectoring order, which is the
likely source of the saturation in head_turns. Both were changed in the
specification while this run was going: each clone's position columns now
come first in the row record, and the vectoring forms t = δ x_k first. The
engine model follows both from now on (``EngineBackend(slot_order=True)``
keeps the earlier order for comparison). Which part of the misses each
change removes is what the reduced-length run below is for; the cause above
is not yet proved.

Reduced-length result
---------------------

This run covers only the first 10 s of each trajectory, so it is no
substitute for the full-length check. It compares the engine in the
specification's new order (``engine``: positions first, t = δ x_k first)
with the earlier order (``engine-slot``) and with the float64 schedule model
in both orders::

    trajectory     reference  schedule  ratio    scaled  ratio scaled-position-first  ratio    engine  ratio engine-slot  ratio
    walk              0.0929    0.0932  1.003    0.0863  0.929                0.0863  0.929    0.0854  0.919      0.0977  1.051
    head_turns        0.0238    0.0239  1.006    0.0240  1.010                0.0237  0.996    0.0232  0.978      0.0238  1.004
    standing          0.0099    0.0100  1.018    0.0103  1.040                0.0101  1.029    0.0100  1.018      0.0092  0.930
    fast_rotation     0.0275    0.0277  1.004    0.0272  0.990                0.0275  0.999    0.0271  0.986      0.0269  0.976
    crouch_stand      0.0120    0.0121  1.014    0.0123  1.023                0.0121  1.008    0.0119  0.997      0.0116  0.964
    stairs            0.0532    0.0552  1.038    0.0518  0.974                0.0535  1.006    0.0528  0.993      0.0593  1.115
    slow_pan          0.0060    0.0062  1.030    0.0063  1.049                0.0062  1.030    0.0062  1.030      0.0062  1.031
    figure_eight      0.0201    0.0201  1.003    0.0201  1.002                0.0201  1.003    0.0201  1.003      0.0201  1.003
    glide             0.2837    0.2845  1.003    0.2695  0.950                0.2017  0.711    0.1618  0.570      0.1395  0.492
    mixed             0.4929    0.4997  1.014    0.4914  0.997                0.5990  1.215    0.4973  1.009      0.7341  1.489

Over 10 s the engine in the new order is within 5 % on all ten, and the
earlier order misses walk, stairs and mixed. The float64 model with positions
first misses mixed (1.215) where the fp36 engine does not, so the new order
is not yet equivalent to the square-root factor in float64 either. The
three-product form took 0.203 % of the pair cycles on the 258 full-load
frames of this run.

A separate float64 run (``python3 -m model.accuracy --variants
reference-perturbed``) moves every IMU sample by a relative 10⁻⁷ and gives
ratios of 1.000 on all ten, so the reference itself is not sensitive at the
level of the differences above. The scaled path is: the float64 scaled
schedule model on the first 10 s of mixed gives 0.4914 m with a
single-threaded BLAS and 0.4065 m with the library's default threads, which
only changes the order of float64 sums inside the QR and Cholesky calls. A
ratio on mixed, and probably on glide, therefore moves by more than the 5 %
bar for reasons that have nothing to do with the engine's word format. We
suspect the same near-threshold decisions (pivots near the uninformed
threshold) that the pivot order run points at, but did not show it.

Full length in the new order
----------------------------

Started after the reduced-length run, from the same working tree on top of
30d0ab9, with the float64 results of the first run reused::

    python3 -m model.engine --variants engine --reuse build/engine/accuracy/accuracy-full-scaled.json \
        --out build/engine/accuracy/accuracy-full-2.txt

.. table:: Position RMS at full length, engine in the new order

   ==============  =========  =========  =======  ======  ==========================
   Trajectory      float64    fp36       Ratio    5 %     Earlier order (first run)
   ==============  =========  =========  =======  ======  ==========================
   walk            0.2189     0.1794     0.819    yes     1.013
   head_turns      0.1003     0.1006     1.003    yes     1.877
   standing        0.0106     0.0093     0.880    yes     0.807
   fast_rotation   0.1150     0.1156     1.005    yes     1.000
   crouch_stand    0.0181     0.0180     0.996    yes     1.013
   stairs          0.0388     0.0399     1.029    yes     1.057
   slow_pan        0.0089     0.0089     1.010    yes     1.011
   figure_eight    0.0220     0.0221     1.002    yes     1.009
   glide           0.5263     0.5650     1.074    no      1.169
   mixed           0.2437     0.2459     1.009    yes     1.442
   ==============  =========  =========  =======  ======  ==========================

The figure_eight job of this run stopped before it finished, so
figure_eight was run again alone on ed0ed75 (engine sources as in 946994c)::

    python3 -m model.engine --trajectories figure_eight --variants reference,engine --jobs 2 \
        --out build/engine/accuracy/figure_eight-2.txt

Its table is ``accuracy-1/figure_eight-2.txt``: 0.0221 m against 0.0220 m,
ratio 1.002, 1,090 full-load frames, no saturation, and the three-product
form on 0.203 % of the pair cycles (0.129 % to 0.283 % per frame). With it,
nine of ten trajectories are within 5 %, which meets the bar of nine. No run
saturated.

Glide misses by 7.4 %. Its float64 scaled model gives 0.963 in slot order
and 1.117 with positions first (pivot order run), so the positions-first
order itself costs glide about as much as the engine loses. The miss is
listed with that cause suspected, not shown.

Not run
-------

``make accuracy`` was not used (see above). The saturation event in
head_turns was not traced to its operation; a traced rerun was started and
stopped to free the cores.
