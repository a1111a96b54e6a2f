Full-load frames through the filter core, 10 QR lanes
======================================================

Purpose
-------

Measure the frame time at full load after the QR array was cut from 12 to
10 lanes (review row 22), with the same stimulus as ``runs/full-load-1``, and
check that every update still lands inside its 33.3 ms frame.

Commit
------

b393eaf. Command::

    make tb-core-full

Six full-load frames (``FRAMES=6``), Verilator 5.046, one thread, on the
shared machine beside four place-and-route runs. The set-up, the stimulus and
the probes are those of ``runs/full-load-1``.

Result
------

``13 passed, 0 failed`` in about 15 minutes. Every pose, announcement,
snapshot and counter equals the bit-exact model.

=====  ==================  ==================  ==================  ==================
Frame  Frame event to      Batch to applied    QR frame_start to   12 lanes,
       applied update      update              factor_ready        full-load-1
=====  ==================  ==================  ==================  ==================
15     2,823,953 (31.38)   1,923,860 (21.38)   1,514,877 (16.83)   27.96, QR 13.42
16     2,685,330 (29.84)   1,785,237 (19.84)   1,375,624 (15.28)   26.76, QR 12.21
17     2,580,551 (28.67)   1,680,458 (18.67)   1,270,233 (14.11)   25.86, QR 11.30
18     2,500,016 (27.78)   1,599,923 (17.78)   1,189,104 (13.21)   25.23, QR 10.67
19     2,459,332 (27.33)   1,559,239 (17.32)   1,140,112 (12.67)   24.88, QR 10.32
20     2,434,250 (27.05)   1,534,157 (17.05)   1,122,204 (12.47)   24.81, QR 10.24
=====  ==================  ==================  ==================  ==================

Cycles, with ms at 90 MHz in parentheses. The last column gives the frame
event to applied update and the QR time of the same frame with 12 lanes.
The worst frame lands 31.38 ms after its frame event, 1.9 ms inside the
33.3 ms deadline, and 21.38 ms after its batch against the engine's 23.3 ms.
The QR array took 25 % longer than with 12 lanes in frame 15 and 22 % longer
in frame 20. The worst pose latency is unchanged at 371 cycles of 400, and
the worst data-ready to pose path is 1,678 cycles (18.6 µs) of 200 µs.

From the output::

    PASS frame 15: frame event to applied update 2823953 cycles (31.38 ms), batch to applied 1923860 cycles
      (21.38 ms), QR 2784 rows in 1514877 cycles (16.83 ms), 1500925 busy, 96 of 96 tracks used, 2784 rows,
      snapshot checked, 33 poses checked, worst latency 371 cycles (sample 514)

Not run
-------

75 MHz, and the run through the link and control domains, as in
``runs/full-load-1``. The fall of the QR time over the six frames with the
same row count is still not explained.
