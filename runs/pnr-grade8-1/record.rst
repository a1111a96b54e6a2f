First place and route of the top level, grade 8
===============================================

Purpose
-------

The first ``make pnr`` of msckf_top on the LFE5U-85F-8 in CABGA381, to see
the I/O, PLL and edge-clock placement, the clock figures and the crossing
check on real routing. Only the I/O, link, control and HyperRAM domains are
connected. The filter units are not in the top level, so the core domain
holds only the dispatcher and the FIFO sides.

Commit
------

The netlist was synthesized from 2461bc7 with the HyperRAM unit connected in
the working tree (committed in 50a8228 and 387a90e). ``summary.txt`` names
the commit at the time the record was written.

Result
------

::

    Clock                         seed 1      seed 2      seed 3      seed 4   target
    clk_core                      149.79      170.65      169.35      176.68    90.00
    clk_ctrl                      120.41      123.70      124.22      129.67    50.00
    clk_hram                       96.92      106.36      105.35      101.24   100.00
    clk_rx                        156.84      143.06      127.19      144.24   100.00
    clk_tx                        119.49      122.23      124.81      121.88   100.00
    hold violations                    0           0           0           0
    result                          FAIL        FAIL        FAIL        FAIL

Seed 1 uses 5,015 LUT4, 3,644 TRELLIS_FF, 6 DP16KD and both PLLs A and B.

Cause and fix
-------------

The committed seed missed clk_hram (96.92 MHz). Its worst path is the hram
reset net from the reset synchronizer to the reset input of the CK-enable
register that runs on the falling edge, a half period with 4.48 ns of routing
across the device::

    clk-to-q  0.40  0.40 Source core_to_hram_fifo.flush.rd_rst_TRELLIS_FF_Q.Q
    routing   4.48  4.87 Net hram_reset (40,23) -> (124,44)
    setup     0.29  5.16 Source hram_io.ck_enable_fall_TRELLIS_FF_Q.LSR

That register needs no reset, because ck_enable is low throughout an hram
reset, so the reset was removed.

Every seed also failed the crossing check. 335 routed crossing paths were in
no row of the crossing list: the register request fields that the dispatcher
holds stable into the control registers (clk_core to clk_ctrl, worst 7.31 ns
against the 39 ns of the held-data rule), two reset paths whose last flop
Yosys names after a FIFO net, and the hram to hram_q CK enable, whose sink is
named after the I/O cell. Rows for them were added to ``flow/crossings.tsv``,
and the check on seed 2's report then found no unlisted path.

Seventeen rows still match no routed path: the pose, frame and core-to-hram
FIFOs and the core status, whose core side is not connected yet; four reset
rows whose flop names Yosys merged; five rows into the edge clocks, which
nextpnr does not time; and the PLL A lock synchronizer. The check fails on
them, as it must, until the core is connected and the patterns are fixed.

Before and after
----------------

No run after the fixes yet.

Not checked
-----------

The grade 7 image, the timing of the DDR gearing on the edge clocks (nextpnr
does not time them), and the filter units, which are not placed here.
