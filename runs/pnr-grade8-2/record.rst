Second place and route of the top level, grade 8
================================================

Purpose
-------

Check the fixes of the first run (the CK-enable reset and the crossing rows)
on the same partial top level: I/O, link, control and HyperRAM domains, with
the filter units not yet connected.

Commit
------

b56bb00 (the summary's "local changes" are the run record files being
written).

Result
------

::

    Clock                         seed 1      seed 2      seed 3      seed 4   target
    clk_core                      171.82      154.46      158.40      167.93    90.00
    clk_ctrl                      132.80      118.61      130.06      127.80    50.00
    clk_hram                      131.03      130.36      133.24      132.71   100.00
    clk_rx                        143.62      142.84      140.35      133.82   100.00
    clk_tx                        134.43      137.65      131.44      141.52   100.00
    hold violations                    0           0           0           0
    result                          FAIL        FAIL        FAIL        FAIL

Every clock and hold is met on all four seeds. Each seed still fails the
crossing check.

Cause and fix
-------------

One more reset path was unlisted on every seed: the asynchronous assertion of
the tx reset, whose last synchronizer flop Yosys names after the frame FIFO's
flush input (``frame_fifo.flush.rd_rst``). A row was added, and the check of
all four reports then finds no unlisted path.

Seventeen listed crossings match no routed path, and the check fails on them
as it must:

* the pose, frame and core-to-hram FIFO pointers and the core status bits,
  whose core side is not connected yet;
* five reset rows and the PLL A lock row, whose first flops are merged or
  renamed by Yosys, so the patterns must follow the netlist's names;
* five rows into the 200 MHz edge clocks, which nextpnr does not time.

Before and after
----------------

=====================================  ===========  ===========
Figure (committed seed 1)              pnr-grade8-1 pnr-grade8-2
=====================================  ===========  ===========
clk_hram achieved                      96.92 MHz    131.03 MHz
unlisted crossing paths                335          2, then 0
LUT4                                   5,015        4,639
=====================================  ===========  ===========

Not checked
-----------

The filter units (not in the top level), the grade 7 image and the DDR
gearing on the edge clocks.
