Planted faults after the core was connected
===========================================

Purpose
-------

Run the planted faults of ``flow/mutations.tsv`` again after the adder
rewrite removed the lines of two of them and the frame sequencer joined the
design, and add faults in the sequencer.

Commit
------

Run 1 in ``make test`` from a clean clone of ae1cde2 (the table of d458cd1).
Run 2 in ``make test`` from a clean clone of 6250583 (the table of 61a9cbf).
Command, as ``make test`` calls it::

    python3 flow/mutate.py run

Result
------

Before these runs ``flow/mutate.py prune`` removed M004 (equivalent) and M008,
whose lines in the old adder are gone, and M009 was drawn from ``rtl/arith``.
The elaboration check of ``mutate.py`` had to read the ECP5 simulation cells
as well, because the hand-placed carry chain instantiates CCU2C; before that
fix a prune judged every RTL fault as not building, and its result was
thrown away.

Run 1 (``run1.txt``) caught six and failed on M011, which survived
``tb-core``. Run 2 (``run2.txt``)::

    M002 CAUGHT   rtl/link/link_rx.v:235 off-by-one: make tb-link failed as it should
    M003 CAUGHT   rtl/ctrl/imu_spi.v:28 off-by-one: make tb-ctrl failed as it should
    M005 CAUGHT   constraints/msckf_top.lpf:21 lpf-locate: make pack failed as it should
    M006 CAUGHT   Makefile:13 flow-option: make pack failed as it should
    M007 CAUGHT   rtl/link/link_rx.v:88 invert-condition: make tb-link failed as it should
    M009 CAUGHT   rtl/arith/fp36_mul.v:17 swap-equality: make tb-fp36 failed as it should
    M012 CAUGHT   rtl/core/frame_sequencer.v:340 drop-reset: make tb-core failed as it should
    7 passed, 0 failed

Cause and fix
-------------

M010 moves ``S_AUGMENT`` to an encoding that no other state uses, and every
transition names the state, so it is equivalent and was listed before any
run. M011 inverts the sequencer's wait for the covariance unit's command
ready in the start-up init. The unit is idle and ready whenever the
sequencer reaches that state, so the command is still taken in its first
cycle and only the move to the next state comes a cycle later; no output
changes, and it is listed as equivalent. This rests on reading the two units,
not on a proof.

M012, drawn after M011, drops the reset of ``close_request`` and survived
``tb-core`` when applied by hand, because no reset in that testbench met a
pending close. ``tb-core`` now also runs ``tb/core_reset``, which resets the
core in the cycle after a frame event has asked to close a frame without its
batch and checks that no frame is closed after the new init; the fault then
fails two of its seven checks, as run 2 shows.

Not checked
-----------

The faults sit in the link, the control domain, the arithmetic, the frame
sequencer and the constraints and flow settings. None sits in the QR array,
the covariance unit, the projection, the track store, the track engine or the
core log.
