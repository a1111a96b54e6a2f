Units out of context, grade 8, after the area work
====================================================

Purpose
-------

Time the units that changed or were added since ``runs/ooc-grade8-1`` alone
at a third above the 90 MHz core clock, before they meet in the whole
design: the smaller fp36 adder and reciprocal, the iterative reciprocal, the
QR array, the covariance unit and the projection unit after their area
work, and the new track engine and core log. The IMU unit was run again
because it holds the adder.

Commit
------

8fe598a, every unit on seed 1. Command, ten side by side::

    make ooc UNIT=name

The covariance unit was then placed and routed on seeds 2 to 4, and the QR
array and the track engine on seeds 2 and 3, from the same netlists with the
flags of the ``ooc`` rule::

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 120 \
      --json build/ooc/cov_unit/unit.json --placer static --threads 1 --seed N

Result
------

``table.txt`` holds the figures from each unit's summary, and
``summaries.txt`` the summaries themselves.

===============  ======  ======  ===  ====  ==============================
Unit             LUT4    FF      EBR  MULT  Achieved MHz (target 120)
===============  ======  ======  ===  ====  ==============================
qr_array         32,938  27,556  24   56    118.46, 101.32, 111.12 (seeds 1-3)
cov_unit         20,061  14,881  56   24    85.80, 94.53, 87.54, 101.42 (seeds 1-4)
null_proj        5,812   5,433   4    8     135.17
track_engine     3,117   2,578   13   4     117.26, 115.15, 117.45 (seeds 1-3)
core_log         1,584   582     2    0     128.60
imu_prop         3,282   2,447   6    4     130.23
fp36_add         616     388     0    0     150.20
fp36_sub         615     388     0    0     143.14
fp36_recip       963     2,272   0    0     209.47
fp36_recip_iter  175     178     0    0     155.42
===============  ======  ======  ===  ====  ==============================

Against ``runs/ooc-grade8-1`` the QR array fell from 43,147 to 32,938 LUT4
and the projection unit from 8,404 to 5,812. The QR array misses 120 MHz on
every seed (101.32 to 118.46 MHz; its author's run of the same RTL reached
121.49 on seed 1), and its worst path on seed 1 is still the factor read
port::

    posedge clk -> posedge clk: 8.44  lane[7].pair.factor_mem.0.0 -> factor_data_TRELLIS_FF_Q_5

The covariance unit misses 90 MHz on two of four seeds. Its author measured
104.5 to 112.8 MHz on the RTL before one assignment was moved below the
declaration of its index for Icarus (``runs/cov-area-1``); the logic is the
same, so the difference is in how ABC and the placer take the netlist. The
worst path runs from the phase register through the logic that takes a new
command (LUTs fed by ``cmd_valid`` and ``cmd_op``) back into the phase
register, and spends 10 ns of 11.65 in routing::

    posedge clk -> posedge clk: 11.65  phase_TRELLIS_FF_Q_1 -> phase_TRELLIS_FF_Q_3

Only a few endpoints fail (the slack histogram has six bins below zero with
one to a few endpoints each). Registering the command before the phase
decision is the fix to try; it was not tried in this run.

Not run
-------

The other units ran on seed 1 only. Grade 7 was not run.
