Synthetic trajectories
======================

The accuracy runs use ten synthetic trajectories that model/trajectory.py
generates from fixed integer seeds. Each one holds a smooth ground truth, the
1 kHz IMU samples that a headset IMU would give along it, the four camera
strobes of every frame, and the finished feature tracks that a host tracker
would send. The generator is deterministic, so a trajectory is rebuilt
bit for bit from its name and seed:

.. code-block:: sh

   python3 -m model.trajectory                      # all ten, into build/reference/trajectories
   python3 -m model.trajectory walk glide           # some of them
   python3 -m model.trajectory kilometre --length 1000   # the long walk

Motion
------

Each trajectory is written as analytic functions of time. A walking path is
given by its speed and heading, and its horizontal position is integrated
with Simpson's rule at the sample times (error far below a micrometre). The
other channels (height, sway, figure-eight position) are sums of sines and of
smootherstep ramps, so velocity and acceleration are exact. The body frame
has x forward, y left and z up, and the head orientation is
R = Rz(yaw) Ry(pitch) Rx(roll), with the body rate taken from the analytic
angle rates.

.. table:: The ten trajectories

   ==============  =====  ======  ======================================================
   Name            Seed   Length  Motion
   ==============  =====  ======  ======================================================
   walk            1101   40 s    1 s standing, then a 1.3 m/s loop with head motion
   head_turns      1102   40 s    slow shuffle, head turns of up to 2.3 rad at 4.8 rad/s
   standing        1103   35 s    standing with a few centimetres of sway
   fast_rotation   1104   30 s    head shaking in place, yaw rate up to about 6 rad/s
   crouch_stand    1105   36 s    crouching from 1.65 m to 1.05 m every 3 s
   stairs          1106   40 s    three flights of 2.8 m with turning landings
   slow_pan        1107   40 s    standing, slow pan of ±1.4 rad, full load
   figure_eight    1108   40 s    figure eight of 8 m × 4 m at about 1.3 m/s, full load
   glide           1109   40 s    vehicle-like glide at 4 m/s with gentle curves
   mixed           1110   45 s    standing, walking, turns, crouches and a shaking burst
   ==============  =====  ======  ======================================================

The long walk (name ``kilometre``, seed 1199) meanders at 1.4 m/s. Its length
is set with ``--length`` in metres and defaults to 1,000 m (714 s). It is
meant for studies of covariance precision and is not one of the ten.

Sensors
-------

Timestamps are counts of the 50 MHz control clock. The first sample falls at
a random count between 2³² and 2⁴⁴, so the counts use the upper bits of the
48-bit field. The IMU runs at 1 kHz from its own clock, with a rate error of
up to ±30 ppm, so sample intervals are 50,000 ± 2 counts. The IMU model is
the one of the engine specification, with white noise and bias random walk
of the densities below. The initial biases are drawn once per trajectory.

.. table:: IMU noise

   ===============================  ======================  =================
   Term                             Density                 Initial sigma
   ===============================  ======================  =================
   gyro white noise                 2.0e-4 rad/s/√Hz
   gyro bias random walk            2.0e-5 rad/s²/√Hz       3.0e-3 rad/s
   accelerometer white noise        2.0e-3 m/s²/√Hz
   accelerometer bias random walk   3.0e-4 m/s³/√Hz         5.0e-2 m/s²
   ===============================  ======================  =================

A sample carries white noise of the density divided by the square root of the
sample period. Samples are stored as float32, whose rounding is far below
that noise.

The four cameras are rigidly mounted. Each frame has four strobes, a fixed
offset of up to 300 µs per camera plus 1 µs of jitter apart, and the frame
time is the first strobe of the group. Frames follow at 30 Hz from a camera
clock with its own rate error of up to ±30 ppm. Each camera sees the scene at
its own strobe time, while the filter takes the whole frame at the frame time,
which is the rule of the specification.

The cameras sit as in the camera rig of the interface section (messages). The
image is 640 × 480 pixels at a focal length of 500 pixels, so a landmark is
seen when its normalized coordinates lie within ±0.64 and ±0.48 and its depth
is between 0.4 m and 15 m. Observations carry white noise of 0.002 in
normalized units (1 pixel) on each coordinate.

Scene and tracks
----------------

The trajectories that stay in place (standing, fast_rotation, crouch_stand
and slow_pan) are set in a room of 8 m × 8 m × 3 m, with landmarks on its
walls, floor and ceiling, 10 per square metre (40 for slow_pan). The others
scatter landmarks uniformly in 4 m voxels around the path, 0.3 per cubic
metre (1.5 for figure_eight). The room keeps most features within 4 m, so a
few centimetres of sway still give enough parallax to triangulate them. The
host tracker is simulated frame by frame, as follows:

* A track follows one landmark in one camera and takes one observation a
  frame. It ends when the landmark leaves the view, when the tracker loses it
  (2 % a frame), or when it reaches its target length. Half of the targets
  are 16 observations and the rest are drawn from 3 to 15.
* A new track takes the free slot that has waited longest, and that slot's
  4-bit generation advances. At most 40 tracks start in a frame.
* The batch of frame k lists the tracks that ended in frame k with at least
  two observations, the longest first, at most 96 of them. Their slots are
  free again from frame k + 1 on. A track that reaches its target is listed
  in the batch of its last observation's frame, and a lost track in the batch
  of the frame in which it was lost.

The full-load trajectories start 96 tracks a frame, each on a landmark that
stays in view for the next 16 frames, so from frame 15 on every batch lists
96 tracks of 16 observations (1,183 of 1,198 frames).

Note that this load cannot be held with 256 active tracks. A track of 16
observations holds its slot for 16 frames, so 96 of them finishing every frame
need 96 × 16 = 1,536 slots, while 256 slots give at most 256 observations a
frame against the 1,536 that such a frame consumes. The two full-load
trajectories therefore use 1,536 slots, which is stated in their files
(``slot_count``). They exercise the arithmetic of a full-load frame on every
frame, but their slot numbers do not fit the track store. The other eight
keep to 256 slots.

File format
-----------

A trajectory is a compressed NumPy archive (``numpy.load(path)``, no pickled
objects). N is the number of samples, F of frames, T of tracks (listed or
dropped), M of observations and L of landmarks. Units are SI, angles in
radians, quaternions Hamilton [w, x, y, z] from body to world.

.. table:: Arrays of a trajectory file

   ====================  ===========  =======  ================================================
   Array                 Shape        Type     Content
   ====================  ===========  =======  ================================================
   name                  ()           str      trajectory name
   seed                  ()           int64    seed of the generator
   tick_rate             ()           int64    50,000,000 counts a second
   gravity               (3,)         float64  (0, 0, −9.81) m/s²
   imu_tick              (N,)         int64    sample timestamps
   imu_gyro              (N, 3)       float32  measured rate, rad/s
   imu_accel             (N, 3)       float32  measured specific force, m/s²
   truth_p               (N, 3)       float64  true position at each sample
   truth_q               (N, 4)       float64  true orientation at each sample
   truth_v               (N, 3)       float64  true velocity at each sample
   truth_bg, truth_ba    (N, 3)       float32  true gyro and accelerometer biases
   strobe_tick           (F, 4)       int64    strobe timestamp of each camera
   frame_tick            (F,)         int64    frame time, the first strobe
   frame_truth_p         (F, 3)       float64  true position at the frame time
   frame_truth_q         (F, 4)       float64  true orientation at the frame time
   camera_rotation       (4, 3, 3)    float64  R_bc of each camera
   camera_position       (4, 3)       float64  p_bc of each camera, m
   gyro_noise_density    ()           float64  as in the IMU noise table
   accel_noise_density   ()           float64
   gyro_bias_walk        ()           float64
   accel_bias_walk       ()           float64
   pixel_sigma           ()           float64  observation noise, normalized units
   slot_count            ()           int64    slots used by the host
   init_p, init_v        (3,)         float64  initial estimate
   init_q                (4,)         float64  initial orientation estimate
   init_bg, init_ba      (3,)         float64  initial bias estimates (zero)
   init_sigma            (15,)        float64  initial standard deviations in error-state order
   landmark_p            (L, 3)       float64  landmark positions
   track_slot            (T,)         int16    slot of the track
   track_generation      (T,)         uint8    slot generation, 0 to 15
   track_landmark        (T,)         int32    index into landmark_p
   track_start           (T,)         int64    first observation of the track
   track_count           (T,)         int16    observations of the track, at most 16
   track_batch           (T,)         int32    frame whose batch lists it, −1 if dropped
   obs_frame             (M,)         int32    frame index of the observation
   obs_camera            (M,)         int8     camera, 0 to 3
   obs_xy                (M, 2)       int32    normalized (x/z, y/z), 21 fraction bits
   batch_start           (F + 1,)     int64    batch of frame k is
                                               batch_track[batch_start[k]:batch_start[k + 1]]
   batch_track           (B,)         int32    track indices in batch order
   dropped_tracks        ()           int64    ended tracks that no batch lists
   ====================  ===========  =======  ================================================

Observations are grouped by track in time order. The coordinates use the link
format of the interface specification (signed, 21 fraction bits), so x is
obs_xy / 2²¹. The frame id of the link is the frame index modulo 256.

The initial estimate is the truth at the first sample with an error drawn
from init_sigma in orientation (world frame), velocity and position, and zero
biases, so the bias errors are the true initial biases.

Committed case
--------------

tests/cases/trajectories/figure_eight_short.npz is a 2.2 s cut of the figure
eight (seed 2108) with at most 96 active tracks and only the landmarks that
its tracks use, about 320 kB. It is generated by

.. code-block:: sh

   python3 -m model.trajectory --case tests/cases/trajectories/figure_eight_short.npz
