Units out of context, grade 8
=============================

Purpose
-------

Time every unit alone at about a third above its clock before it joins the
top level, as the flow requires: 120 MHz for 90 MHz core logic, 133 MHz for
the 100 MHz link and HyperRAM logic, 67 MHz for the 50 MHz control logic.

Commit
------

946994c for every unit but the fp36 primitives, which ran on ed0ed75 (their
sources are the same in both).

Command, one run per unit, ten side by side::

    make ooc UNIT=name

Result
------

``table.txt`` holds the figures from each unit's ``summary.txt`` (LUT4, logic
cells, FF, DP16KD, MULT18X18D, target and achieved MHz on seed 1). Fourteen of
sixteen units pass. The two that fail::

    qr_array:  posedge clk -> posedge clk: 10.65  lane[7].pair.rmul_b.c_sig_TRELLIS_FF_Q_7 -> lane[5].pair.rmul_b.high_TRELLIS_FF_Q_29
    cov_unit:  posedge clk -> posedge clk: 9.31   u_TRELLIS_FF_Q -> copy_bank_data_TRELLIS_FF_Q_2

Cause and fix
-------------

In the QR array, the coefficient register of one lane's s̄ multiplier feeds
another lane's multiplier: Yosys found the twelve operand registers equal and
kept one, so one register drives multipliers across the array. The array
reached 108.8 MHz in an earlier run of its own script and 93.91 MHz here,
so the placement of the merged register decides the figure. Per-lane copies
kept from merging are the fix being tried.

In the covariance unit the worst path runs from a sequencer index register to
the copy data path. Its author's own run reached 112.9 MHz with the same
options. The fix named in its section is to register the end-of-sweep
conditions a cycle ahead.

Both meet 90 MHz. The logic of the two units (46,177 and 29,692 cells) is
three to four times the requirements' estimates.

Before and after
----------------

No earlier run of the flow's own ``make ooc`` for these units.

Not checked
-----------

Seeds other than 1 (the unit authors ran seeds 2 to 4 for some units with
their own scripts), grade 7, and the 280-slot track store through the flow.
