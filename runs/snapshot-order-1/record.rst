Log snapshot order and the IMU words of a state record
======================================================

Purpose
-------

Decide whether a log snapshot always writes its state record first and its
28 covariance chunks in order, and whether the 16 IMU words of a state
record come from one state, then check the mends.

Commit
------

Before: 3da52cc with the new cases and no RTL change.
After: the commit that carries this record, in ``make test``. Commands::

    make tb-core-log
    make tb-core-cases

``state_held_back`` (``tb-core-log``) holds a snapshot's state values back
9,500 cycles and then 1 cycle while its covariance values are ready from
the first cycle. ``sample_at_injection_end`` (``tb-core-cases``) offers a
sample as the injection of an update ends, and in a second update 6 cycles
after ``snapshot_start``, and compares both state records with the model's
state after the injection.

Result
------

Before the mends::

    FAIL state_held_back: snapshot record 0: word 0 expected 805920abd got 806fe0abd
    snapshot: 1 of 58 records missing
    sample_at_injection_end: snapshot 0 state value 7: expected 3eb428476 got 3eb1dc1e5
    sample_at_injection_end: snapshot 1 state value 9: expected 3c06d3131 got 3c15b0da3

After: ``tb-core-log`` 12 passed, 0 failed, and ``sample_at_injection_end``
passes in ``tb-core-cases`` (16 passed, 0 failed).

Cause and fix
-------------

``core_log`` began a chunk whenever the state stream happened not to be
valid, and restarted the chunk index after the state record, so a late
state stream put chunk 0 first, shifted every later chunk by one and
dropped the last. The writer now starts no chunk before the snapshot's
state stream has ended. The covariance unit keeps its words in its snapshot
FIFO meanwhile, and only its next command after a bank change waits.

The sequencer read the 16 IMU words one at a time through ``imu_prop``'s
clone port, and a sample's COMMIT could land between two reads. The
sequencer now raises ``imu_state_hold`` with the first correction word (or
at the end of a pass that sends none), the core closes the event stream
while the hold is set and ``imu_prop`` is idle, and the 16 words are read
back to back into a buffer once the injection is over. A sample waits at
most 18 cycles for the hold (16 when it arrives as the injection ends), in
a throwaway variant of ``tb-core`` that offers a sample during every
injection. The covariance snapshot is requested once the log has taken the
first state word.

``core_log`` alone at 120 MHz, seeds 1 to 4 (``make ooc UNIT=core_log``):
125.9, 126.8, 120.8 and 127.7 MHz before, 127.4, 120.05, 125.8 and 123.3
after, the worst path the reader's slot block RAM in every run.

Not checked
-----------

The reported 75 MHz case at the top level was not rerun; ``tb-top`` runs at
90 MHz. A ``snapshot_start`` pulse during a snapshot was not tried. The
18-cycle hold adds to the pose latency of a sample that arrives right after
a correction, which ``tb-imu`` (the IMU unit alone) does not show.
