Full-load frames through the filter core after the QR and covariance changes
============================================================================

Purpose
-------

Check the frame time at full load after the QR array's vectoring search
moved its schedule (``runs/qr-timing-2``) and the covariance unit took the
iterative reciprocal (``runs/cov-area-3``), with the stimulus of
``runs/full-load-1``.

Commit
------

73ab204. Command::

    make tb-core-full

Six full-load frames, Verilator 5.046, one thread, beside other runs on the
same machine.

Result
------

``13 passed, 0 failed``. Every pose, announcement, snapshot and counter
equals the bit-exact model.

=====  ==================  ==================  ==================  ==================
Frame  Frame event to      Batch to applied    QR frame_start to   full-load-2
       applied update      update              factor_ready        (b393eaf)
=====  ==================  ==================  ==================  ==================
15     2,825,496 (31.39)   1,925,403 (21.39)   1,515,066 (16.83)   2,823,953 (31.38)
16     2,686,897 (29.85)   1,786,804 (19.85)   1,375,837 (15.29)   2,685,330 (29.84)
17     2,581,983 (28.69)   1,681,890 (18.69)   1,270,311 (14.11)   2,580,551 (28.67)
18     2,501,964 (27.80)   1,601,871 (17.80)   1,189,698 (13.22)   2,500,016 (27.78)
19     2,459,332 (27.33)   1,559,239 (17.32)   1,140,670 (12.67)   2,459,332 (27.33)
20     2,436,654 (27.07)   1,536,561 (17.07)   1,123,254 (12.48)   2,434,250 (27.05)
=====  ==================  ==================  ==================  ==================

Cycles, with ms at 90 MHz in parentheses. The worst update lands 31.39 ms
after its frame event, 1.9 ms inside the 33.3 ms deadline, 1,543 cycles
later than in ``runs/full-load-2``. The worst pose latency is 371 cycles of
the 400 budget over 235 real-time samples, and the worst data-ready to
pose time 1,678 cycles (18.6 µs) of 200 µs, as before.

Not checked
-----------

The core at 75 MHz and the link and control domain around it, as in the
earlier full-load runs.
