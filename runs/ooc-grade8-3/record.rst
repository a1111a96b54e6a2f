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

Not taken: a pipelined vectoring arbiter
----------------------------------------

A later version of the QR array registered the oldest-slot search before
the slot encoder, gave the lanes their own copies of the factor read select
and delayed the δ' zero flag by a cycle. Every QR and core testbench passed
with it and a full-load frame took 0.02 % more cycles. It reached 121.08,
123.69 and 111.09 MHz on seeds 1 to 3 (``qr_array-arbiter-pipelined.txt``
is seed 1; seed 3 was then limited by an fp36 adder spread over 16 rows),
but the flattened unit grew from 27,154 to 28,789 logic cells, although its
own logic synthesized without flattening was 98 LUTs smaller. The whole
design cannot be placed at its present size (``runs/pnr-grade8-3``), so the
change was left out.

Not taken: covariance unit sequencer variants
---------------------------------------------

Five variants of the covariance unit's sequencer were routed with the flags
of ``make ooc UNIT=cov_unit`` (achieved MHz, 120 MHz target). Each passed
``tb-cov`` bit for bit with the same cycle count for every command.

======================  ============  ========  ========  ========
Variant                 TRELLIS_COMB  Seed 1    Seed 2    Seed 3
======================  ============  ========  ========  ========
As built                18,428        109.57    111.93    114.93
A, one-hot phase        18,910        94.80     95.60     100.69
A                       18,781        95.42
B                       18,809        116.39    113.92
B2                      18,779        109.34    109.42    115.47
C                       18,826        117.88    107.72    112.30
======================  ============  ========  ========  ========

A loads the command registers on every idle cycle, clears the adder mode,
negation and x source outside issue cycles, and finds the lanes of steps 2
and 3 from a register that holds pivots minus the slot's first index. B
also loads the issue word's operand and destination fields on every cycle
of a phase. B2 adds a pivot check registered beside the serial read word,
and C is B2 with a one-hot phase. After each change the next worst path was
again in the sequencer (the issue word's operand, the next phase, the u, v
and setup counters, the copy address), at 8.5 to 9.3 ns with 6.8 to 7.8 ns
of routing. B and B2 differ by one register and one select and spread as
much as the seeds of one netlist, so no gain was separated from placement
noise, and none was kept. Only the worst path of each run was read, and
seeds 2 and 3 of A and seed 3 of B were not run.

Not run
-------

Seeds 2 and 3 of the IMU unit, the track engine and the core log.
