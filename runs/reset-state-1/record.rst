Core results after a core reset and from an unknown start
=========================================================

Purpose
-------

Decide whether the filter's results depend on state from before a core
reset or from power-up, and check the mend.

Commit
------

Before: 3da52cc with the new cases of ``tb-core-cases`` added and no RTL
change. After: the commit that carries this record, in ``make test``.
Command::

    make tb-core-cases

The new ``sync_resets`` script places a core reset on the last, second-last
and third-last cycle of a sync pass's output stream in the covariance unit
and 3,000 cycles before its end, and follows each with five frames, a batch
and an update against the model. ``random_start`` runs two updates from
random flop and memory contents (Verilator ``--x-initial unique``,
``+verilator+rand+reset+2``, seeds 1 to 4) after the 64-cycle reset.

Result
------

Before the mend, ``10 passed, 6 failed``::

    reset_in_sync_output_second_last: snapshot 0 covariance value 0: expected 37cd36923 got 37cdbe408
    random_start, seed 2: frame announcement 5 word 1: expected 0060f0005 got 0060f10ff

``reset_in_sync_output_third_last`` and seeds 1 and 4 of ``random_start``
failed too. After the mend, ``16 passed, 0 failed``.

Cause and fix
-------------

In ``cov_unit`` the stage bits of the sync output stream (``ya_valid``,
``ya_last``, ``yb_valid``, ``yb_last``, ``y0_last``) had no reset and were
not cleared on entry to the stream, so a reset in the stream's last cycles
left a stale last bit that ended the first sync pass after the new init
before it wrote anything. They are now cleared on entry. In ``track_engine``
the register-file write enable came from result pipelines without reset and
wrote garbage words while the reset drained them, once over a camera
constant. The write port is now closed while ``rst`` is high.

The same rule was applied wherever a delay line without reset can write a
memory: the covariance unit's banks, workspace, small stores and FIFOs and
the branches on its copy, reciprocal and snapshot delays, and the register
file and three small stores of ``imu_prop``. The other units were read and
their valid bits either have a reset or only select operands. Each fault is
caught alone: with only the covariance unit mended, seeds 1 and 2 still
failed, and with only the track engine mended, seeds 2 and 4.

Not checked
-----------

Four random seeds only, and which seed meets which fault moves with every
RTL change. The clone words of slots that are not live are never written
after a reset, so a snapshot's state record shows what those words held
before it. The area and timing of the added ``rst`` terms were seen only in
the whole-design synthesis of ``make test`` (69,201 logic cells on a clean
clone of 3fb11cb with all of the session's changes, against 69,001 in
``runs/synth-whole-5``), not out of context. No four-state run of the core was made.
