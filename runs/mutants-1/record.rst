Planted faults
==============

Purpose
-------

Show that the checks of ``make test`` catch faults planted in copies of the
design, at least three in all and one in the constraints or flow settings.

Commit
------

Run 1 on 946994c with the table as first drawn (M001 to M006). Run 2 on the
commit that listed M001 and M004 as equivalent and drew M007 and M008.

Command::

    python3 flow/mutate.py run --jobs 6

Result
------

Run 1 (``run1.txt``) caught four of six. Run 2 (``run2.txt``)::

    M002 CAUGHT   rtl/link/link_rx.v:235 off-by-one: make tb-link failed as it should
    M003 CAUGHT   rtl/ctrl/imu_spi.v:28 off-by-one: make tb-ctrl failed as it should
    M005 CAUGHT   constraints/msckf_top.lpf:21 lpf-locate: make pack failed as it should
    M006 CAUGHT   Makefile:13 flow-option: make pack failed as it should
    M007 CAUGHT   rtl/link/link_rx.v:88 invert-condition: make tb-link failed as it should
    M008 CAUGHT   rtl/arith/fp36_add.v:22 off-by-one: make tb-fp36 failed as it should
    M001 EQUIVALENT rtl/link/link_rx.v:230 off-by-one: listed, not run
    M004 EQUIVALENT rtl/arith/fp36_add.v:60 off-by-one: listed, not run
    6 passed, 0 failed

Cause and fix
-------------

M001 changes the value that ``batch_count_ok`` takes at the sequence byte.
Every frame that reaches its CRC as a batch has at least the two bytes of
frame id and count, because the length check drops shorter batches, and the
count byte always overwrites the flag, so the fault cannot change any output.
M004 changes ``b_minus_a > 31`` to ``b_minus_a > 32`` in the adder's alignment
distance. The two differ only for a distance of exactly 32, where both give a
shift of 32. Both are listed as equivalent and stay in the table, and two more
faults were drawn in their files.

Before and after
----------------

==================  ======  ======
Figure              Run 1   Run 2
==================  ======  ======
caught              4       6
survived            2       0
equivalent listed   0       2
==================  ======  ======

Not checked
-----------

Each RTL fault is judged by the testbench of its unit only, not by the whole
``make test``.
