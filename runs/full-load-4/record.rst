Full-load frames through the core after the reset-state and snapshot changes
============================================================================

Purpose
-------

Check that the full-load frames still meet their deadline and match the
model after the reset gating, the snapshot hold and the strict check of the
clone words of slots that are not live.

Commit
------

3fb11cb. Command::

    make tb-core-full

Six full-load frames, Verilator 5.046, one thread, beside other runs on the
same machine, 440 s.

Result
------

``13 passed, 0 failed``. Every pose, announcement, snapshot and counter
equals the bit-exact model.

=====  ==================  ==================  ==================  ==================
Frame  Frame event to      Batch to applied    QR frame_start to   full-load-3
       applied update      update              factor_ready        (73ab204)
=====  ==================  ==================  ==================  ==================
15     2,825,448 (31.39)   1,925,355 (21.39)   1,515,018 (16.83)   2,825,496 (31.39)
16     2,686,729 (29.85)   1,786,636 (19.85)   1,375,669 (15.29)   2,686,897 (29.85)
17     2,581,956 (28.69)   1,681,863 (18.69)   1,270,284 (14.11)   2,581,983 (28.69)
18     2,501,925 (27.80)   1,601,832 (17.80)   1,189,659 (13.22)   2,501,964 (27.80)
19     2,459,332 (27.33)   1,559,239 (17.32)   1,140,472 (12.67)   2,459,332 (27.33)
20     2,436,294 (27.07)   1,536,201 (17.07)   1,122,894 (12.48)   2,436,654 (27.07)
=====  ==================  ==================  ==================  ==================

Cycles, with ms at 90 MHz in parentheses. The worst update lands 31.39 ms
after its frame event, as in ``runs/full-load-3``. The worst pose latency is
371 cycles of the 400 budget over 235 real-time samples, and the worst
data-ready to pose time 1,678 cycles (18.6 µs) of 200 µs, as before.

Not checked
-----------

The core at 75 MHz and the link and control domain around it, as in the
earlier full-load runs.
