Units out of context after the area work, grade 8
==================================================

Purpose
-------

Time the units whose RTL changed to make the whole design fit
(``runs/synth-whole-2``), each alone at 120 MHz, a third above the 90 MHz
core clock.

Commit
------

The RTL of a48d1f1 (QR array), 79a11d0 (covariance unit), fd4bbd1 (track
store, projection) and 55efac4 (IMU unit, track engine, core log), run
before those commits were made and with the synthesis recipe of be67561.
Command, per unit::

    make ooc UNIT=name

Seeds 2 and 3 were routed from the same netlist with the same nextpnr
options and ``--seed``. Their summaries are not kept, only the achieved
frequency from their logs. The ``.txt`` files are the seed 1 summaries.

Result
------

=============  =============  ======  ======  ===  ====  ===============  ==========
Unit           TRELLIS_COMB   LUT4    FF      EBR  MULT  Seeds 1, 2, 3    Before
=============  =============  ======  ======  ===  ====  ===============  ==========
qr_array       27,154         25,988  26,032  40   48    122.70, 114.89,  118.46,
                                                         110.05           101.32,
                                                                          111.12
cov_unit       18,428         17,570  15,305  69   24    109.57, 111.93,  103.47,
                                                         114.93           106.00,
                                                                          109.16
null_proj      4,412          4,266   3,746   8    8     138.22, 130.86,  135.17
                                                         130.58
track_store    3,028          2,986   1,451   29   0     132.75, 132.00,  126.86
                                                         125.98
imu_prop       3,128          3,022   2,126   6    4     130.60           130.23
track_engine   2,873          2,791   2,533   13   4     117.37           117.26
core_log       1,413          1,363   585     5    0     122.90           128.60
=============  =============  ======  ======  ===  ====  ===============  ==========

Achieved MHz against 120. "Before" is ``runs/ooc-grade8-2`` and
``runs/cov-timing-1``, with 12 QR lanes and the older synthesis recipe.

The QR array passes on seed 1 only. Its worst path on all three seeds runs
from the vectoring candidates through the oldest-slot chain and the slot
encoder (``vector_ok`` to ``vcand_slot``), none through the new lane delays.
The covariance unit's worst paths are in its sequencer (phase, pivot or
group into the issue registers). With the current recipe the covariance
unit's RTL before this change reached 114.67 and 119.49 MHz on seeds 1 and 2,
so part of the gain shown against ``runs/cov-timing-1`` is the recipe and
part of the change lost speed; the runs do not separate the two from
placement noise. The track engine still misses on the microcode ROM into
its hold counter. Every unit meets 90 MHz.

Not run
-------

Seeds 2 and 3 of the IMU unit, the track engine and the core log.
