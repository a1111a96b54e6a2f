Units out of context after the reset gating and the snapshot hold
=================================================================

Purpose
-------

Check whether the ``rst`` gating of the write ports and the cleared stream
bits (``runs/reset-state-1``) and the snapshot changes cost the covariance
unit, the track engine or the IMU unit their clock, against the same seeds
before the changes.

Commit
------

After: 3fb11cb. Before: 3da52cc, cov_unit and track_engine only. Command,
seeds 1 to 3 side by side, each in its own build folder::

    make ooc UNIT=cov_unit PNR_SEED=1 BUILD=build/ooc-s1

``after.txt`` and ``before.txt`` hold the resource and clock lines of each
summary.

Result
------

====================  ======================  ======================
Unit, logic cells     3da52cc, MHz            3fb11cb, MHz
====================  ======================  ======================
cov_unit              111.32, 97.30, 105.33   101.18, 105.72, 103.20
                      (14,989)                (15,080)
track_engine          125.57, 128.07, 119.22  120.03, 116.90, 129.70
                      (2,983)                 (2,988)
imu_prop              not run                 121.01, 125.38, 126.50
                                              (2,993)
====================  ======================  ======================

Target 120 MHz. Hold violations: 0 in every run.

Cause and fix
-------------

The changes add 91 logic cells to the covariance unit and 5 to the track
engine. The seed-to-seed spread of one netlist is 14 MHz for the covariance
unit and 9 MHz for the track engine, and the means moved by 1.3 and 2.1 MHz,
so no loss is shown. The worst paths are those of the earlier runs: the
covariance unit's sequencer loop registers (``u``, ``v``, ``pivots``), 8 ns
of routing in 9.9 ns, and the track engine's microcode block RAM into its
own address. The track engine missed 120 MHz on one seed before (119.22)
and after (116.90). The covariance unit at 3da52cc does not repeat the
108.25, 113.38 and 110.86 MHz of ``runs/cov-area-3`` (9b84aae), whose
netlist had 15,079 logic cells.

Not checked
-----------

The IMU unit at 3da52cc, and ``core_log``, whose figures are in
``runs/snapshot-order-1``.
