Pivot order of the scaled fold
==============================

Purpose
-------

The measurement cannot see a common rotation of all clones, so the 96 clone
columns of a frame have three dependent directions. This run decided in which
order the fold meets the clone columns, so that no row is absorbed into a
pivot of rounding size and loses the information of the columns after it.

Commit
------

Working tree on top of 50a8228, with the ``position_first`` option added to
``model/schedule.py`` and the variant added to ``model/accuracy.py`` (both
committed with this record).

Commands::

    python3 -m model.accuracy --variants schedule,schedule-scaled,schedule-scaled-anchor-last,schedule-scaled-position-first --jobs 12
    python3 -m model.order_study walk     # and glide, mixed, figure_eight

Result
------

``per-frame.txt`` compares, frame by frame, the correction of the float64
scaled factor with that of the float64 square-root factor on the same rows,
as a relative norm of the difference:

=============  ==============  =========  =========  =======
Trajectory     Order           Median     90 %       Max
=============  ==============  =========  =========  =======
figure_eight   slot order      3.5e-4     2.8e-3     0.51
figure_eight   anchor last     1.9e-12    7.8e-12    3.8e-11
figure_eight   position first  1.9e-12    8.7e-12    4.2e-11
mixed          slot order      1.6e-3     0.19       34
mixed          anchor last     3.1e-12    0.17       34
mixed          position first  3.2e-12    0.16       52
=============  ==============  =========  =========  =======

``accuracy.txt`` has the position RMS of each variant. The square-root
schedule model and the scaled variants in slot order and with the anchor last
are within 5 % of the reference on all ten trajectories. The scaled variant
with positions first is within 5 % on seven: stairs 1.052, glide 1.117 and
mixed 1.174.

Cause and fix
-------------

In slot order the three dependent pivots are the orientation columns of the
last observed slot, which are followed by its position columns, so every
frame loses a little information (median 4e-4). Putting each slot's position
columns first, or moving the anchor slot to the end, brings the median to the
float64 rounding level. We chose positions first, because its column mapping
does not depend on the anchor slot, and wrote it into the engine
specification. The bit-exact engine's accuracy run (accuracy-1) then showed
the same effect in fp36. The covariance unit's RTL does not have the column
map yet, which is listed as a known issue.

Both fixed orders still leave about one frame in ten of the mixed trajectory
(standing, crouching) with deviations of 10 % and more, and a few start-up
frames of every trajectory with deviations above 100 %. These are frames with
more than the three rotation directions nearly unobservable, where a row is
still absorbed into a weak pivot in mid-row. The RMS misses of the
positions-first variant follow from those frames. A fix that makes the order
irrelevant, such as passing a row through a pivot whose δx_k² is below the
uninformed threshold, was not tried.

Not checked
-----------

The bit-exact engine was not run with either order in this run. The other six
trajectories were not run through the per-frame comparison.
